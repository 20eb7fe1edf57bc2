module cfr_delay_line (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire [31:0] sample_data,
    input  wire        sample_taken,
    input  wire        sample_live,
    output reg  [31:0] delayed_data,
    output wire        delayed_valid,
    output reg         delayed_live
);

    // cycles from the edge that writes a word to the edge that reads it
    localparam DELAY = 529;
    // the valid bit runs beside the macro, from the write registers to the output register
    localparam VALID_STAGES = DELAY + 4;

    // write side, one word a sample
    reg        write_en;
    reg [9:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 1'b0;
            write_addr <= 10'd0;
        end else begin
            write_en <= sample_live;
            write_addr <= write_addr + {9'd0, write_en};
        end
    end

    always @(posedge clk) begin
        write_data <= sample_taken ? sample_data : 32'd0;
    end

    // read side, DELAY cycles behind and only over words written since reset
    reg       read_en;
    reg [9:0] read_addr;
    reg [9:0] fill_count;
    reg       read_live;
    reg       data_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 10'd0;
            read_en <= 1'b0;
            read_addr <= 10'd0;
            read_live <= 1'b0;
            data_live <= 1'b0;
            delayed_live <= 1'b0;
        end else begin
            if (write_en && !read_en) begin
                fill_count <= fill_count + 10'd1;
            end
            if (write_en && (fill_count == DELAY - 1)) begin
                read_en <= 1'b1;
            end
            read_addr <= read_addr + {9'd0, read_en};
            read_live <= read_en;
            data_live <= read_live;
            delayed_live <= data_live;
        end
    end

    wire [31:0] read_data;

    cfr_sram_2p u_sram (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (read_data)
    );

    // output register, so the composite path gains a cycle while the read offset stays at DELAY
    // the offset decides which word the macro holds while scan mode keeps its enables low, and that word reaches cout_tdata
    always @(posedge clk) begin
        delayed_data <= read_data;
    end

    reg [VALID_STAGES-1:0] valid_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_shift <= {VALID_STAGES{1'b0}};
        end else begin
            valid_shift <= {valid_shift[VALID_STAGES-2:0], sample_taken};
        end
    end

    assign delayed_valid = valid_shift[VALID_STAGES-1];

endmodule
