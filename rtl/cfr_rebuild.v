module cfr_rebuild (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         strobe,
    input  wire         hop_request,
    input  wire [287:0] hop_frequency,
    input  wire [191:0] hop_weight,
    input  wire [15:0]  proto_centre,
    input  wire         proto_load_en,
    input  wire [8:0]   proto_load_addr,
    input  wire [15:0]  proto_load_data,

    output reg          proto_write_en,
    output reg          proto_read_en,
    output reg  [8:0]   proto_addr,
    output reg  [15:0]  proto_write_data,
    output reg          rebuild_active,
    input  wire [15:0]  proto_read_data,

    output reg          active_half,
    output reg          pulse_ready,
    output reg          stat_armed,
    output reg          rebuild_done,
    output wire         event_strobe_unarmed,
    output wire         event_late_arm,

    output wire         tap_write_en,
    output wire [9:0]   tap_write_addr,
    output wire [31:0]  tap_write_data
);

    localparam [10:0] DRAIN_CYCLES = 11'd1100;
    localparam [10:0] ARM_CYCLES   = 11'd1589;

    // schedule, in cycles after the start edge
    localparam [10:0] DIVIDE_START = 11'd5;
    localparam [10:0] DIVIDE_STEPS = 11'd9;
    localparam [10:0] AMP_START    = 11'd14;
    localparam [10:0] TAP_START    = AMP_START + 11'd6;
    localparam [10:0] TAP_END      = TAP_START + 11'd1535;
    localparam [10:0] READ_START   = TAP_START - 11'd3;
    localparam [10:0] READ_END     = TAP_END - 11'd5;

    // burst sequencing
    reg         armed;
    reg         request;
    reg         pending;
    reg  [10:0] drain_count;
    reg  [10:0] timer;
    reg  [1:0]  slot;

    wire swap = strobe & armed;
    wire want = pending | request;
    wire start = want & ~swap & (drain_count == DRAIN_CYCLES);

    // a hop set accepted now starts at the next edge unless a swap intervenes, and only such a start can find
    // a pulse armed, so stat_armed is cleared one cycle ahead of armed to be sampled low right after the start
    wire drained_next = ~swap & (drain_count >= DRAIN_CYCLES - 11'd1);
    wire start_ahead = hop_request & drained_next;

    assign event_strobe_unarmed = strobe & ~armed;
    assign event_late_arm = request & ~start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            stat_armed <= 1'b0;
            active_half <= 1'b0;
            pulse_ready <= 1'b0;
            request <= 1'b0;
            pending <= 1'b0;
            drain_count <= DRAIN_CYCLES;
        end else begin
            if (swap) begin
                active_half <= ~active_half;
                pulse_ready <= 1'b1;
                drain_count <= 11'd1;
            end else if (drain_count != DRAIN_CYCLES) begin
                drain_count <= drain_count + 11'd1;
            end

            request <= hop_request;
            pending <= want & ~start;

            // stat_armed leads armed by one cycle, so a strobe sampled with stat_armed high swaps
            // a swap is seen only from the strobe's pin register, so stat_armed falls one edge after armed then
            if (swap || start) begin
                armed <= 1'b0;
            end else if (timer == ARM_CYCLES - 11'd1) begin
                armed <= 1'b1;
            end

            if (swap || start_ahead) begin
                stat_armed <= 1'b0;
            end else if (timer == ARM_CYCLES - 11'd2) begin
                stat_armed <= 1'b1;
            end
        end
    end

    // rebuild timer and phases, the timer is zero while idle
    reg load_phase;
    reg divide_init;
    reg divide_phase;
    reg amp_issue_phase;
    reg amp_write_phase;
    reg tap_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebuild_active <= 1'b0;
            timer <= 11'd0;
            slot <= 2'd0;
            rebuild_done <= 1'b0;
            load_phase <= 1'b0;
            divide_init <= 1'b0;
            divide_phase <= 1'b0;
            amp_issue_phase <= 1'b0;
            amp_write_phase <= 1'b0;
            tap_phase <= 1'b0;
        end else begin
            if (start) begin
                rebuild_active <= 1'b1;
                timer <= 11'd1;
            end else if (timer == ARM_CYCLES - 11'd1) begin
                rebuild_active <= 1'b0;
                timer <= 11'd0;
            end else if (rebuild_active) begin
                timer <= timer + 11'd1;
            end
            slot <= start ? 2'd2 : (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            rebuild_done <= (timer == ARM_CYCLES - 11'd3);
            load_phase <= start;
            divide_init <= (timer == DIVIDE_START - 11'd2);
            divide_phase <= (timer >= DIVIDE_START - 11'd1) && (timer <= DIVIDE_START + DIVIDE_STEPS - 11'd2);
            amp_issue_phase <= (timer >= AMP_START - 11'd1) && (timer <= AMP_START + 11'd1);
            amp_write_phase <= (timer >= AMP_START + 11'd3) && (timer <= AMP_START + 11'd5);
            tap_phase <= (timer >= TAP_START - 11'd1) && (timer <= TAP_END - 11'd1);
        end
    end

    // prototype store port, packet writes outside a rebuild
    reg [8:0] read_index;
    reg [1:0] read_delay;
    wire      read_next = (timer >= READ_START - 11'd1) && (timer <= READ_END - 11'd1) && (slot == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proto_write_en <= 1'b0;
            proto_read_en <= 1'b0;
            read_index <= 9'd0;
            read_delay <= 2'd0;
        end else begin
            proto_write_en <= proto_load_en;
            proto_read_en <= read_next;
            read_delay <= {read_delay[0], proto_read_en};
            if (read_next) begin
                read_index <= read_index + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        proto_addr <= rebuild_active ? read_index : proto_load_addr;
        proto_write_data <= proto_load_data;
    end

    // engine clock, open only while the rebuild runs
    wire engine_clk;

    cfr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rebuild_active),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    // normalising product, in two halves of the weight sum
    reg [19:0] weight_sum;
    reg [24:0] partial_low;
    reg [24:0] partial_high;
    reg [34:0] product;
    reg [5:0]  amplitude_shift;
    reg [16:0] divisor;

    function [5:0] bit_length;
        input [34:0] value;
        integer b;
        begin
            bit_length = 6'd0;
            for (b = 0; b < 35; b = b + 1) begin
                if (value[b]) begin
                    bit_length = b[5:0] + 6'd1;
                end
            end
        end
    endfunction

    wire [5:0]  product_length = bit_length(product);
    wire [51:0] product_aligned = {product, 17'd0} >> product_length;
    wire        unused_aligned = ^product_aligned[51:17];

    always @(posedge engine_clk) begin
        weight_sum <= {4'd0, hop_weight[15:0]} + {4'd0, hop_weight[31:16]} + {4'd0, hop_weight[47:32]} +
                      {4'd0, hop_weight[63:48]} + {4'd0, hop_weight[79:64]} + {4'd0, hop_weight[95:80]} +
                      {4'd0, hop_weight[111:96]} + {4'd0, hop_weight[127:112]} + {4'd0, hop_weight[143:128]} +
                      {4'd0, hop_weight[159:144]} + {4'd0, hop_weight[175:160]} + {4'd0, hop_weight[191:176]};
        partial_low <= {9'd0, proto_centre} * {15'd0, weight_sum[9:0]};
        partial_high <= {9'd0, proto_centre} * {15'd0, weight_sum[19:10]};
        product <= {partial_high, 10'd0} + {10'd0, partial_low};
        amplitude_shift <= product_length - 6'd1;
        divisor <= product_aligned[16:0];
    end

    // reciprocal, restoring division of 2^33 by the divisor, two quotient bits a cycle
    reg  [16:0] remainder;
    reg  [17:0] quotient;

    wire [17:0] trial_high = {remainder, 1'b0};
    wire [16:0] difference_high = trial_high[16:0] - divisor;
    wire        bit_high = (trial_high >= {1'b0, divisor});
    wire [16:0] remainder_high = bit_high ? difference_high : trial_high[16:0];
    wire [17:0] trial_low = {remainder_high, 1'b0};
    wire [16:0] difference_low = trial_low[16:0] - divisor;
    wire        bit_low = (trial_low >= {1'b0, divisor});
    wire [16:0] remainder_low = bit_low ? difference_low : trial_low[16:0];
    wire [16:0] reciprocal = quotient[17] ? 17'h1FFFF : quotient[16:0];

    always @(posedge engine_clk) begin
        if (divide_init) begin
            remainder <= 17'h08000;
            quotient <= 18'd0;
        end else if (divide_phase) begin
            remainder <= remainder_low;
            quotient <= {quotient[15:0], bit_high, bit_low};
        end
    end

    // prototype word, held for the three carrier groups of a tap
    reg [15:0] prototype;

    always @(posedge engine_clk) begin
        if (read_delay[1]) begin
            prototype <= proto_read_data;
        end
    end

    // lanes, lane l takes carriers l, l + 4 and l + 8
    wire [87:0] lane_x;
    wire [87:0] lane_y;

    genvar l;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            cfr_rotation_lane u_lane (
                .clk             (engine_clk),
                .load            (load_phase),
                .amp_issue       (amp_issue_phase),
                .amp_write       (amp_write_phase),
                .step            (tap_phase),
                .frequency       ({hop_frequency[(l+8)*24 +: 24], hop_frequency[(l+4)*24 +: 24], hop_frequency[l*24 +: 24]}),
                .weight          ({hop_weight[(l+8)*16 +: 16], hop_weight[(l+4)*16 +: 16], hop_weight[l*16 +: 16]}),
                .reciprocal      (reciprocal),
                .amplitude_shift (amplitude_shift),
                .prototype       (prototype),
                .x_out           (lane_x[l*22 +: 22]),
                .y_out           (lane_y[l*22 +: 22])
            );
        end
    endgenerate

    // group tags, delayed by the lane depth of 20 cycles
    localparam integer LANE_DEPTH = 20;

    reg [LANE_DEPTH-1:0] tag_first;
    reg [LANE_DEPTH-1:0] tag_last;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_first <= {LANE_DEPTH{1'b0}};
            tag_last <= {LANE_DEPTH{1'b0}};
        end else begin
            tag_first <= {tag_first[LANE_DEPTH-2:0], tap_phase & (slot == 2'd0)};
            tag_last <= {tag_last[LANE_DEPTH-2:0], tap_phase & (slot == 2'd2)};
        end
    end

    cfr_carrier_tree u_tree (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .first          (tag_first[LANE_DEPTH-1]),
        .last           (tag_last[LANE_DEPTH-1]),
        .half           (~active_half),
        .lane_x         (lane_x),
        .lane_y         (lane_y),
        .tap_write_en   (tap_write_en),
        .tap_write_addr (tap_write_addr),
        .tap_write_data (tap_write_data)
    );

endmodule
