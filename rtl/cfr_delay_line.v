module cfr_delay_line (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire [31:0] sample_data,
    input  wire        sample_taken,
    input  wire        sample_live,
    output wire [31:0] delayed_data,
    output wire        delayed_valid,
    output reg         delayed_live
);

    // cycles from the edge that writes a word to the edge that reads it
    localparam DELAY = 529;
    // the valid bit runs beside the macro, from the write registers to the read register
    localparam VALID_STAGES = DELAY + 3;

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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 10'd0;
            read_en <= 1'b0;
            read_addr <= 10'd0;
            read_live <= 1'b0;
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
            delayed_live <= read_live;
        end
    end

    cfr_sram_2p u_sram (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .scan_en      (1'b0),
        .read_capture (1'b1),
        .write_en     (write_en),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_en      (read_en),
        .read_addr    (read_addr),
        .read_data    (delayed_data)
    );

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
