module cfr_sram_2p #(
    parameter GATED_READ = 0
) (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire        read_capture,
    input  wire        write_en,
    input  wire [9:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_en,
    input  wire [9:0]  read_addr,
    output reg  [31:0] read_data
);

    wire        a_enable;
    wire        b_enable;
    wire [31:0] macro_dout;
    wire [31:0] unused_a_dout;

    // enables held low in scan mode so that a shift never writes the array
    assign a_enable = write_en & ~scan_mode;
    assign b_enable = read_en & ~scan_mode;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b0),
        .B_REN       (b_enable),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read register at the macro's pins, clocked only at the edge after a read where the reader asks for it
    wire read_clk;

    generate
        if (GATED_READ) begin : g_read_gate
            cfr_clock_gate u_read_gate (
                .clk       (clk),
                .enable    (read_capture),
                .scan_en   (scan_en),
                .gated_clk (read_clk)
            );
        end else begin : g_read_clock
            assign read_clk = clk;
        end
    endgenerate

    always @(posedge read_clk) begin
        read_data <= macro_dout;
    end

    // the macro has no collision handling
    always @(posedge clk) begin
        if (a_enable && b_enable) begin
            assert (write_addr != read_addr)
                else $error("cfr_sram_2p: write and read on address %0d in one cycle", write_addr);
        end
    end

endmodule
