module cfr_sram_1p (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        rebuild_active,
    input  wire        write_en,
    input  wire        read_en,
    input  wire [8:0]  addr,
    input  wire [15:0] write_data,
    output reg  [15:0] read_data
);

    wire        enable;
    wire        write_enable;
    wire        read_enable;
    wire [15:0] macro_dout;

    assign write_enable = write_en & ~scan_mode;
    assign read_enable = read_en & ~scan_mode;
    assign enable = write_enable | read_enable;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    always @(posedge clk) begin
        read_data <= macro_dout;
    end

    // a packet never writes the store while the rebuild reads it
    always @(posedge clk) begin
        if (write_enable) begin
            assert (!rebuild_active)
                else $error("cfr_sram_1p: write to address %0d during a rebuild", addr);
        end
        if (write_enable) begin
            assert (!read_en)
                else $error("cfr_sram_1p: read and write in one cycle");
        end
    end

endmodule
