module cfr_reduction #(
    parameter NUM_GEN = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [NUM_GEN*20-1:0] generator_i,
    input  wire [NUM_GEN*20-1:0] generator_q,
    input  wire [NUM_GEN-1:0]    generator_valid,
    input  wire [31:0]           delayed_data,
    input  wire                  delayed_valid,
    input  wire                  delayed_live,
    output wire [31:0]           result_data,
    output wire                  result_valid
);

    // registers between the saturation and the east edge make up the fixed latency
    localparam OUTPUT_STAGES = 3;
    localparam LOWER_COUNT = NUM_GEN / 2;

    function [15:0] saturate_16;
        input signed [23:0] value;
        begin
            if (value > 24'sd32767) begin
                saturate_16 = 16'h7fff;
            end else if (value < -24'sd32768) begin
                saturate_16 = 16'h8000;
            end else begin
                saturate_16 = value[15:0];
            end
        end
    endfunction

    // generator outputs
    reg [NUM_GEN*20-1:0] input_i;
    reg [NUM_GEN*20-1:0] input_q;
    reg [31:0]           input_data;
    reg                  input_valid;
    reg                  input_live;

    always @(posedge clk) begin
        input_data <= delayed_data;
    end

    // A generator's output is zero while its valid is low, so its input registers are clocked only from its
    // valid to the edge after it falls. The flag resets to one so that they also load zero during a reset.
    genvar k;

    generate
        for (k = 0; k < NUM_GEN; k = k + 1) begin : g_input
            reg  input_loaded;
            wire input_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    input_loaded <= 1'b1;
                end else begin
                    input_loaded <= generator_valid[k];
                end
            end

            cfr_clock_gate u_input_gate (
                .clk       (clk),
                .enable    (generator_valid[k] | input_loaded),
                .scan_en   (scan_en),
                .gated_clk (input_clk)
            );

            always @(posedge input_clk) begin
                input_i[k*20 +: 20] <= generator_i[k*20 +: 20];
                input_q[k*20 +: 20] <= generator_q[k*20 +: 20];
            end
        end
    endgenerate

    // two partial sums
    reg signed [23:0] lower_sum_i;
    reg signed [23:0] lower_sum_i_next;
    reg signed [23:0] lower_sum_q;
    reg signed [23:0] lower_sum_q_next;
    reg signed [23:0] upper_sum_i;
    reg signed [23:0] upper_sum_i_next;
    reg signed [23:0] upper_sum_q;
    reg signed [23:0] upper_sum_q_next;
    reg        [31:0] partial_data;
    reg               partial_valid;
    reg               partial_live;
    integer           index;

    always @(*) begin
        lower_sum_i_next = 24'sd0;
        lower_sum_q_next = 24'sd0;
        for (index = 0; index < LOWER_COUNT; index = index + 1) begin
            lower_sum_i_next = lower_sum_i_next + {{4{input_i[index*20+19]}}, input_i[index*20 +: 20]};
            lower_sum_q_next = lower_sum_q_next + {{4{input_q[index*20+19]}}, input_q[index*20 +: 20]};
        end
        upper_sum_i_next = 24'sd0;
        upper_sum_q_next = 24'sd0;
        for (index = LOWER_COUNT; index < NUM_GEN; index = index + 1) begin
            upper_sum_i_next = upper_sum_i_next + {{4{input_i[index*20+19]}}, input_i[index*20 +: 20]};
            upper_sum_q_next = upper_sum_q_next + {{4{input_q[index*20+19]}}, input_q[index*20 +: 20]};
        end
    end

    always @(posedge clk) begin
        lower_sum_i <= lower_sum_i_next;
        lower_sum_q <= lower_sum_q_next;
        upper_sum_i <= upper_sum_i_next;
        upper_sum_q <= upper_sum_q_next;
        partial_data <= input_data;
    end

    // full sum
    reg signed [23:0] sum_i;
    reg signed [23:0] sum_q;
    reg        [31:0] sum_data;
    reg               sum_valid;
    reg               sum_live;

    always @(posedge clk) begin
        sum_i <= lower_sum_i + upper_sum_i;
        sum_q <= lower_sum_q + upper_sum_q;
        sum_data <= partial_data;
    end

    // subtraction from the delayed sample, in quarter LSBs
    reg signed [25:0] difference_i;
    reg signed [25:0] difference_q;
    reg               difference_valid;
    reg               difference_live;
    wire signed [15:0] sample_i;
    wire signed [15:0] sample_q;

    assign sample_i = sum_data[15:0];
    assign sample_q = sum_data[31:16];

    always @(posedge clk) begin
        difference_i <= {{8{sample_i[15]}}, sample_i, 2'b00} - {{2{sum_i[23]}}, sum_i};
        difference_q <= {{8{sample_q[15]}}, sample_q, 2'b00} - {{2{sum_q[23]}}, sum_q};
    end

    // rounding and saturation
    // samples leave as zero until the delay line holds words written since reset
    wire signed [25:0] rounding_i;
    wire signed [25:0] rounding_q;
    wire signed [23:0] rounded_i;
    wire signed [23:0] rounded_q;

    assign rounding_i = difference_i + 26'sd2;
    assign rounding_q = difference_q + 26'sd2;
    assign rounded_i = rounding_i[25:2];
    assign rounded_q = rounding_q[25:2];

    reg [31:0] output_data [0:OUTPUT_STAGES];
    reg [OUTPUT_STAGES:0] output_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_live <= 1'b0;
            partial_valid <= 1'b0;
            partial_live <= 1'b0;
            sum_valid <= 1'b0;
            sum_live <= 1'b0;
            difference_valid <= 1'b0;
            difference_live <= 1'b0;
            for (index = 0; index <= OUTPUT_STAGES; index = index + 1) begin
                output_data[index] <= 32'd0;
                output_valid[index] <= 1'b0;
            end
        end else begin
            input_valid <= delayed_valid;
            input_live <= delayed_live;
            partial_valid <= input_valid;
            partial_live <= input_live;
            sum_valid <= partial_valid;
            sum_live <= partial_live;
            difference_valid <= sum_valid;
            difference_live <= sum_live;
            output_data[0] <= difference_live ? {saturate_16(rounded_q), saturate_16(rounded_i)} : 32'd0;
            output_valid[0] <= difference_live & difference_valid;
            for (index = 1; index <= OUTPUT_STAGES; index = index + 1) begin
                output_data[index] <= output_data[index-1];
                output_valid[index] <= output_valid[index-1];
            end
        end
    end

    assign result_data = output_data[OUTPUT_STAGES];
    assign result_valid = output_valid[OUTPUT_STAGES];

endmodule
