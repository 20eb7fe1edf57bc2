module cfr_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [31:0] start_coefficient,
    input  wire        start_half,
    output wire        free,
    output wire        busy_next,
    output reg         read_en,
    output wire [9:0]  read_addr,
    input  wire [31:0] read_data,
    output reg         read_valid,
    output reg  [19:0] out_i,
    output reg  [19:0] out_q,
    output reg         out_valid
);

    // tap addresses run from 0 to 511 and back to 0, conjugated on the way down
    reg               descending;
    reg        [8:0]  address;
    reg               half;
    reg        [31:0] issue_coefficient;
    wire              last_tap;
    wire              gate_enable;
    wire              gated_clk;
    reg               read_conjugate;
    reg        [31:0] read_coefficient;
    reg               data_valid;
    reg               data_conjugate;
    reg        [31:0] data_coefficient;
    reg               product_valid;
    reg               product_conjugate;
    reg signed [31:0] product_ii;
    reg signed [31:0] product_qq;
    reg signed [31:0] product_iq;
    reg signed [31:0] product_qi;

    assign last_tap = descending && (address == 9'd0);

    // a start granted while the last two taps issue still follows the last tap
    assign free = !read_en || (descending && (address[8:1] == 8'd0));
    assign busy_next = start || (read_en && !last_tap);
    assign read_addr = {half, address};

    // open while a tap is issued or still in the pipeline
    assign gate_enable = start | read_en | read_valid | data_valid | product_valid | out_valid;

    cfr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // issue
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            descending <= 1'b0;
            address <= 9'd0;
            half <= 1'b0;
        end else if (start) begin
            read_en <= 1'b1;
            descending <= 1'b0;
            address <= 9'd0;
            half <= start_half;
        end else if (read_en) begin
            if (last_tap) begin
                read_en <= 1'b0;
                descending <= 1'b0;
            end else if (!descending && (address == 9'd511)) begin
                descending <= 1'b1;
                address <= 9'd510;
            end else if (descending) begin
                address <= address - 9'd1;
            end else begin
                address <= address + 9'd1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (start) begin
            issue_coefficient <= start_coefficient;
        end
    end

    // coefficient and conjugate flag follow the tap through the read
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_conjugate <= 1'b0;
            data_valid <= 1'b0;
            data_conjugate <= 1'b0;
        end else begin
            read_valid <= read_en;
            read_conjugate <= descending;
            data_valid <= read_valid;
            data_conjugate <= read_conjugate;
        end
    end

    always @(posedge gated_clk) begin
        read_coefficient <= issue_coefficient;
        data_coefficient <= read_coefficient;
    end

    // products of the tap and the coefficient
    wire signed [15:0] tap_i;
    wire signed [15:0] tap_q;
    wire signed [15:0] coefficient_i;
    wire signed [15:0] coefficient_q;

    assign tap_i = read_data[15:0];
    assign tap_q = read_data[31:16];
    assign coefficient_i = data_coefficient[15:0];
    assign coefficient_q = data_coefficient[31:16];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_conjugate <= 1'b0;
        end else begin
            product_valid <= data_valid;
            product_conjugate <= data_conjugate;
        end
    end

    always @(posedge gated_clk) begin
        product_ii <= tap_i * coefficient_i;
        product_qq <= tap_q * coefficient_q;
        product_iq <= tap_i * coefficient_q;
        product_qi <= tap_q * coefficient_i;
    end

    // complex sum and rounding
    // the second half negates the tap's Q here at full width
    // two products of 16-bit words stay within 2^31, so the rounded sum always fits 20 bits
    wire signed [32:0] wide_ii;
    wire signed [32:0] wide_qq;
    wire signed [32:0] wide_iq;
    wire signed [32:0] wide_qi;
    wire signed [32:0] sum_i;
    wire signed [32:0] sum_q;

    assign wide_ii = {product_ii[31], product_ii};
    assign wide_qq = {product_qq[31], product_qq};
    assign wide_iq = {product_iq[31], product_iq};
    assign wide_qi = {product_qi[31], product_qi};
    assign sum_i = (product_conjugate ? wide_ii + wide_qq : wide_ii - wide_qq) + 33'sd4096;
    assign sum_q = (product_conjugate ? wide_iq - wide_qi : wide_iq + wide_qi) + 33'sd4096;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_i <= 20'd0;
            out_q <= 20'd0;
        end else begin
            out_valid <= product_valid;
            out_i <= product_valid ? sum_i[32:13] : 20'd0;
            out_q <= product_valid ? sum_q[32:13] : 20'd0;
        end
    end

endmodule
