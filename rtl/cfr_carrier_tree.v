module cfr_carrier_tree (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        first,
    input  wire        last,
    input  wire        half,
    input  wire [87:0] lane_x,
    input  wire [87:0] lane_y,
    output reg         tap_write_en,
    output reg  [9:0]  tap_write_addr,
    output reg  [31:0] tap_write_data
);

    localparam [8:0] CENTRE = 9'd511;

    // rnd(value, 19) is value >>> 19 plus bit 18
    function [15:0] round_saturate;
        input signed [42:18] value;
        reg   signed [23:0]  rounded;
        begin
            rounded = value[42:19] + {23'd0, value[18]};
            if (rounded[23:15] != {9{rounded[23]}}) begin
                round_saturate = rounded[23] ? 16'h8000 : 16'h7FFF;
            end else begin
                round_saturate = rounded[15:0];
            end
        end
    endfunction

    // lane sum
    reg  signed [23:0] sum_x;
    reg  signed [23:0] sum_y;
    reg                sum_first;
    reg                sum_last;

    always @(posedge clk) begin
        sum_x <= {{2{lane_x[21]}}, lane_x[21:0]} + {{2{lane_x[43]}}, lane_x[43:22]} +
                 {{2{lane_x[65]}}, lane_x[65:44]} + {{2{lane_x[87]}}, lane_x[87:66]};
        sum_y <= {{2{lane_y[21]}}, lane_y[21:0]} + {{2{lane_y[43]}}, lane_y[43:22]} +
                 {{2{lane_y[65]}}, lane_y[65:44]} + {{2{lane_y[87]}}, lane_y[87:66]};
    end

    // three carrier groups a tap
    reg  signed [25:0] total_x;
    reg  signed [25:0] total_y;
    reg                total_last;

    always @(posedge clk) begin
        total_x <= sum_first ? {{2{sum_x[23]}}, sum_x} : total_x + {{2{sum_x[23]}}, sum_x};
        total_y <= sum_first ? {{2{sum_y[23]}}, sum_y} : total_y + {{2{sum_y[23]}}, sum_y};
    end

    // gain compensation, 39797 = 155 * 256 + 117
    reg  signed [33:0] partial_high_x;
    reg  signed [33:0] partial_high_y;
    reg  signed [33:0] partial_low_x;
    reg  signed [33:0] partial_low_y;
    reg                partial_last;
    reg  signed [42:0] scaled_x;
    reg  signed [42:0] scaled_y;
    reg                scaled_last;

    always @(posedge clk) begin
        partial_high_x <= total_x * 34'sd155;
        partial_high_y <= total_y * 34'sd155;
        partial_low_x <= total_x * 34'sd117;
        partial_low_y <= total_y * 34'sd117;
        scaled_x <= {{1{partial_high_x[33]}}, partial_high_x, 8'd0} + {{9{partial_low_x[33]}}, partial_low_x};
        scaled_y <= {{1{partial_high_y[33]}}, partial_high_y, 8'd0} + {{9{partial_low_y[33]}}, partial_low_y};
    end

    wire unused_scaled = ^{scaled_x[17:0], scaled_y[17:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            total_last <= 1'b0;
            partial_last <= 1'b0;
            scaled_last <= 1'b0;
        end else begin
            sum_first <= first;
            sum_last <= last;
            total_last <= sum_last;
            partial_last <= total_last;
            scaled_last <= partial_last;
        end
    end

    // broadcast registers, centre tap forced to 1 - 2^-15
    // the tap index wraps to zero after the 512th write of a rebuild
    reg [8:0] tap_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_index <= 9'd0;
            tap_write_en <= 1'b0;
        end else begin
            tap_write_en <= scaled_last;
            if (scaled_last) begin
                tap_index <= tap_index + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        tap_write_addr <= {half, tap_index};
        if (tap_index == CENTRE) begin
            tap_write_data <= {16'd0, 16'h7FFF};
        end else begin
            tap_write_data <= {round_saturate(scaled_y[42:18]), round_saturate(scaled_x[42:18])};
        end
    end

endmodule
