module cfr_peak_detector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] sample_data,
    input  wire        sample_taken,
    input  wire        sample_live,
    input  wire        strobe,
    input  wire [15:0] shadow_threshold,
    input  wire [15:0] shadow_margin,
    input  wire [9:0]  shadow_holdoff,
    input  wire        active_half,
    input  wire        pulse_ready,
    output reg  [15:0] magnitude,
    output reg         peak_valid,
    output reg  [31:0] peak_data,
    output reg  [15:0] peak_threshold,
    output reg         peak_half,
    output reg         peak_ready
);

    // samples and their settings travel together from the power stage to the compare stage
    localparam SETTINGS_STAGES = 7;
    localparam DATA_STAGES = 7;
    localparam TAG_STAGES = 6;

    // the remainder never exceeds twice the root, so 18 bits hold it
    function [33:0] root_step;
        input [17:0] remainder;
        input [15:0] root;
        input [1:0]  pair;
        reg   [19:0] shifted;
        reg   [19:0] trial;
        begin
            shifted = {remainder, pair};
            trial = {2'b00, root, 2'b01};
            if (shifted < trial) begin
                root_step = {shifted[17:0], root[14:0], 1'b0};
            end else begin
                root_step = {shifted[17:0] - trial[17:0], root[14:0], 1'b1};
            end
        end
    endfunction

    // power
    wire signed [15:0] in_i;
    wire signed [15:0] in_q;
    wire signed [31:0] square_i;
    wire signed [31:0] square_q;
    wire        [31:0] power_sum;

    assign in_i = sample_data[15:0];
    assign in_q = sample_data[31:16];
    assign square_i = in_i * in_i;
    assign square_q = in_q * in_q;
    assign power_sum = square_i + square_q;

    reg [31:0] power;

    always @(posedge clk) begin
        power <= sample_taken ? power_sum : 32'd0;
    end

    // settings, captured at the strobe
    reg [15:0] threshold_pipe [0:SETTINGS_STAGES-1];
    reg [15:0] margin_pipe [0:SETTINGS_STAGES-1];
    reg [9:0]  holdoff_pipe [0:SETTINGS_STAGES-1];
    reg [SETTINGS_STAGES-1:0] live_pipe;
    integer    stage;

    // the pipes are clocked from a strobe until the new settings reach the last stage, and hold equal
    // values in between
    reg  [SETTINGS_STAGES-2:0] strobe_seen;
    wire                       settings_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_seen <= {(SETTINGS_STAGES-1){1'b0}};
        end else begin
            strobe_seen <= {strobe_seen[SETTINGS_STAGES-3:0], strobe};
        end
    end

    cfr_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (strobe | (|strobe_seen)),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < SETTINGS_STAGES; stage = stage + 1) begin
                threshold_pipe[stage] <= 16'hffff;
                margin_pipe[stage] <= 16'd0;
                holdoff_pipe[stage] <= 10'd0;
            end
        end else begin
            if (strobe) begin
                threshold_pipe[0] <= shadow_threshold;
                margin_pipe[0] <= shadow_margin;
                holdoff_pipe[0] <= shadow_holdoff;
            end
            for (stage = 1; stage < SETTINGS_STAGES; stage = stage + 1) begin
                threshold_pipe[stage] <= threshold_pipe[stage-1];
                margin_pipe[stage] <= margin_pipe[stage-1];
                holdoff_pipe[stage] <= holdoff_pipe[stage-1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_pipe <= {SETTINGS_STAGES{1'b0}};
        end else begin
            live_pipe <= {live_pipe[SETTINGS_STAGES-2:0], sample_live};
        end
    end

    // pulse half and ready, read while the sample is in its second stage
    reg [TAG_STAGES-1:0] half_pipe;
    reg [TAG_STAGES-1:0] ready_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < TAG_STAGES; stage = stage + 1) begin
                half_pipe[stage] <= 1'b0;
                ready_pipe[stage] <= 1'b0;
            end
        end else begin
            half_pipe[0] <= active_half;
            ready_pipe[0] <= pulse_ready;
            for (stage = 1; stage < TAG_STAGES; stage = stage + 1) begin
                half_pipe[stage] <= half_pipe[stage-1];
                ready_pipe[stage] <= ready_pipe[stage-1];
            end
        end
    end

    // sample words for the coefficient
    reg [31:0] data_pipe [0:DATA_STAGES-1];

    always @(posedge clk) begin
        data_pipe[0] <= sample_data;
        for (stage = 1; stage < DATA_STAGES; stage = stage + 1) begin
            data_pipe[stage] <= data_pipe[stage-1];
        end
    end

    // square root, one result bit a step
    // the first stage's steps start from zero and stay narrow, so it takes seven, and the later ones three or two
    reg  [17:0] root_remainder [0:3];
    reg  [15:0] root_value [0:3];
    reg  [17:0] power_low_first;
    reg  [11:0] power_low_second;
    reg  [5:0]  power_low_third;
    reg  [1:0]  power_low_fourth;
    reg  [33:0] step [0:15];
    integer     index;

    always @(*) begin
        step[0] = root_step(18'd0, 16'd0, power[31:30]);
        for (index = 1; index < 7; index = index + 1) begin
            step[index] = root_step(step[index-1][33:16], step[index-1][15:0], power[31-2*index -: 2]);
        end
        step[7] = root_step(root_remainder[0], root_value[0], power_low_first[17:16]);
        for (index = 8; index < 10; index = index + 1) begin
            step[index] = root_step(step[index-1][33:16], step[index-1][15:0], power_low_first[31-2*index -: 2]);
        end
        step[10] = root_step(root_remainder[1], root_value[1], power_low_second[11:10]);
        for (index = 11; index < 13; index = index + 1) begin
            step[index] = root_step(step[index-1][33:16], step[index-1][15:0], power_low_second[31-2*index -: 2]);
        end
        step[13] = root_step(root_remainder[2], root_value[2], power_low_third[5:4]);
        step[14] = root_step(step[13][33:16], step[13][15:0], power_low_third[3:2]);
        step[15] = root_step(root_remainder[3], root_value[3], power_low_fourth);
    end

    always @(posedge clk) begin
        root_remainder[0] <= step[6][33:16];
        root_value[0] <= step[6][15:0];
        power_low_first <= power[17:0];
        root_remainder[1] <= step[9][33:16];
        root_value[1] <= step[9][15:0];
        power_low_second <= power_low_first[11:0];
        root_remainder[2] <= step[12][33:16];
        root_value[2] <= step[12][15:0];
        power_low_third <= power_low_second[5:0];
        root_remainder[3] <= step[14][33:16];
        root_value[3] <= step[14][15:0];
        power_low_fourth <= power_low_third[1:0];
    end

    // last step and rounding
    // the largest magnitude, 46,341, fits 16 bits unsigned
    reg [15:0] candidate_magnitude;
    reg [15:0] earlier_magnitude;

    always @(posedge clk) begin
        magnitude <= step[15][15:0] + {15'd0, (step[15][33:16] > {2'd0, step[15][15:0]})};
        candidate_magnitude <= magnitude;
        earlier_magnitude <= candidate_magnitude;
    end

    // local maximum, threshold and hold-off window
    reg  [9:0]  window_count;
    reg  [15:0] window_base;
    wire [15:0] sample_threshold;
    wire [15:0] sample_margin;
    wire [9:0]  sample_holdoff;
    wire        sample_in_window;
    wire        local_maximum;
    wire [16:0] window_level;
    wire        above_level;
    wire        peak_found;

    assign sample_threshold = threshold_pipe[SETTINGS_STAGES-1];
    assign sample_margin = margin_pipe[SETTINGS_STAGES-1];
    assign sample_holdoff = holdoff_pipe[SETTINGS_STAGES-1];
    assign sample_in_window = window_count != 10'd0;
    assign local_maximum = (candidate_magnitude >= earlier_magnitude) && (candidate_magnitude > magnitude);
    assign window_level = {1'b0, window_base} + {1'b0, sample_margin};
    assign above_level = sample_in_window ? ({1'b0, candidate_magnitude} > window_level) : (candidate_magnitude > sample_threshold);
    assign peak_found = live_pipe[SETTINGS_STAGES-1] & local_maximum & above_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 10'd0;
            window_base <= 16'd0;
            peak_valid <= 1'b0;
            peak_threshold <= 16'd0;
            peak_half <= 1'b0;
            peak_ready <= 1'b0;
        end else begin
            if (peak_found) begin
                window_count <= sample_holdoff;
                window_base <= candidate_magnitude;
            end else if (sample_in_window) begin
                window_count <= window_count - 10'd1;
            end
            peak_valid <= peak_found;
            peak_threshold <= sample_in_window ? window_base : sample_threshold;
            peak_half <= half_pipe[TAG_STAGES-1];
            peak_ready <= ready_pipe[TAG_STAGES-1];
        end
    end

    always @(posedge clk) begin
        peak_data <= data_pipe[DATA_STAGES-1];
    end

endmodule
