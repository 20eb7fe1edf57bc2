module cfr_scaler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] magnitude,
    input  wire        peak_valid,
    input  wire [31:0] peak_data,
    input  wire [15:0] peak_threshold,
    input  wire        peak_half,
    input  wire        peak_ready,
    output reg         coefficient_valid,
    output reg  [31:0] coefficient,
    output reg         coefficient_half,
    output reg         coefficient_ready
);

    // the reciprocal starts on every magnitude and the peak decision catches up with it
    localparam WAIT_STAGES = 4;

    function [4:0] bit_length;
        input [15:0] value;
        integer position;
        begin
            bit_length = 5'd0;
            for (position = 0; position < 16; position = position + 1) begin
                if (value[position]) begin
                    bit_length = position[4:0] + 5'd1;
                end
            end
        end
    endfunction

    // a remainder below the divisor fits 17 bits, so the subtraction can drop the top bit
    function [17:0] divide_step;
        input [16:0] remainder;
        input [16:0] divisor;
        reg   [17:0] doubled;
        begin
            doubled = {remainder, 1'b0};
            if (doubled < {1'b0, divisor}) begin
                divide_step = {doubled[16:0], 1'b0};
            end else begin
                divide_step = {doubled[16:0] - divisor, 1'b1};
            end
        end
    endfunction

    // normalisation
    wire [4:0]  magnitude_length;
    wire [16:0] magnitude_shifted;

    assign magnitude_length = bit_length(magnitude);
    assign magnitude_shifted = {1'b0, magnitude} << (5'd17 - magnitude_length);

    reg [16:0] divisor [0:4];
    reg [4:0]  length [0:5];
    reg [5:0]  power_of_two;
    reg [16:0] remainder [1:4];
    reg [15:0] quotient [1:5];

    always @(posedge clk) begin
        divisor[0] <= magnitude_shifted;
        length[0] <= magnitude_length;
        power_of_two[0] <= magnitude_shifted == 17'h10000;
    end

    // restoring division of 2^33
    // quotient bit 16 is always one and leaves 2^17 less the divisor as the remainder
    wire [16:0] first_remainder;
    reg  [17:0] step [0:15];
    integer     index;

    assign first_remainder = 17'd0 - divisor[0];

    always @(*) begin
        step[0] = divide_step(first_remainder, divisor[0]);
        for (index = 1; index < 3; index = index + 1) begin
            step[index] = divide_step(step[index-1][17:1], divisor[0]);
        end
        step[3] = divide_step(remainder[1], divisor[1]);
        for (index = 4; index < 6; index = index + 1) begin
            step[index] = divide_step(step[index-1][17:1], divisor[1]);
        end
        step[6] = divide_step(remainder[2], divisor[2]);
        for (index = 7; index < 9; index = index + 1) begin
            step[index] = divide_step(step[index-1][17:1], divisor[2]);
        end
        step[9] = divide_step(remainder[3], divisor[3]);
        for (index = 10; index < 12; index = index + 1) begin
            step[index] = divide_step(step[index-1][17:1], divisor[3]);
        end
        step[12] = divide_step(remainder[4], divisor[4]);
        for (index = 13; index < 16; index = index + 1) begin
            step[index] = divide_step(step[index-1][17:1], divisor[4]);
        end
    end

    always @(posedge clk) begin
        remainder[1] <= step[2][17:1];
        quotient[1] <= {13'd0, step[0][0], step[1][0], step[2][0]};
        remainder[2] <= step[5][17:1];
        quotient[2] <= {quotient[1][12:0], step[3][0], step[4][0], step[5][0]};
        remainder[3] <= step[8][17:1];
        quotient[3] <= {quotient[2][12:0], step[6][0], step[7][0], step[8][0]};
        remainder[4] <= step[11][17:1];
        quotient[4] <= {quotient[3][12:0], step[9][0], step[10][0], step[11][0]};
        quotient[5] <= {quotient[4][11:0], step[12][0], step[13][0], step[14][0], step[15][0]};
        for (index = 1; index < 5; index = index + 1) begin
            divisor[index] <= divisor[index-1];
        end
        for (index = 1; index < 6; index = index + 1) begin
            length[index] <= length[index-1];
            power_of_two[index] <= power_of_two[index-1];
        end
    end

    wire [16:0] reciprocal;

    assign reciprocal = power_of_two[5] ? 17'h1ffff : {1'b1, quotient[5]};

    // peak waits for its reciprocal
    reg [WAIT_STAGES-1:0] wait_valid;
    reg [WAIT_STAGES-1:0] wait_half;
    reg [WAIT_STAGES-1:0] wait_ready;
    reg [31:0] wait_data [0:WAIT_STAGES-1];
    reg [15:0] wait_threshold [0:WAIT_STAGES-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < WAIT_STAGES; index = index + 1) begin
                wait_valid[index] <= 1'b0;
                wait_half[index] <= 1'b0;
                wait_ready[index] <= 1'b0;
            end
        end else begin
            wait_valid[0] <= peak_valid;
            wait_half[0] <= peak_half;
            wait_ready[0] <= peak_ready;
            for (index = 1; index < WAIT_STAGES; index = index + 1) begin
                wait_valid[index] <= wait_valid[index-1];
                wait_half[index] <= wait_half[index-1];
                wait_ready[index] <= wait_ready[index-1];
            end
        end
    end

    // data stages from the wait to the coefficient, clocked while any stage holds a valid peak; stages without
    // one carry stale data that no valid reads
    reg  ratio_valid;
    reg  factor_valid;
    wire decision_clk;

    cfr_clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (peak_valid | (|wait_valid) | ratio_valid | factor_valid),
        .scan_en   (scan_en),
        .gated_clk (decision_clk)
    );

    always @(posedge decision_clk) begin
        wait_data[0] <= peak_data;
        wait_threshold[0] <= peak_threshold;
        for (index = 1; index < WAIT_STAGES; index = index + 1) begin
            wait_data[index] <= wait_data[index-1];
            wait_threshold[index] <= wait_threshold[index-1];
        end
    end

    // threshold over magnitude
    reg        ratio_half;
    reg        ratio_ready;
    reg [32:0] ratio_product;
    reg [4:0]  ratio_length;
    reg [31:0] ratio_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_valid <= 1'b0;
            ratio_half <= 1'b0;
            ratio_ready <= 1'b0;
        end else begin
            ratio_valid <= wait_valid[WAIT_STAGES-1];
            ratio_half <= wait_half[WAIT_STAGES-1];
            ratio_ready <= wait_ready[WAIT_STAGES-1];
        end
    end

    always @(posedge decision_clk) begin
        ratio_product <= wait_threshold[WAIT_STAGES-1] * reciprocal + ({32'd0, 1'b1} << (length[5] - 5'd1));
        ratio_length <= length[5];
        ratio_data <= wait_data[WAIT_STAGES-1];
    end

    // one less the ratio
    reg        factor_half;
    reg        factor_ready;
    reg [16:0] factor;
    reg [31:0] factor_data;
    wire [32:0] ratio;

    assign ratio = ratio_product >> ratio_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_valid <= 1'b0;
            factor_half <= 1'b0;
            factor_ready <= 1'b0;
        end else begin
            factor_valid <= ratio_valid;
            factor_half <= ratio_half;
            factor_ready <= ratio_ready;
        end
    end

    // the threshold lies below the magnitude, so the ratio never passes 2^16 and the factor never goes below zero
    always @(posedge decision_clk) begin
        factor <= 17'h10000 - ratio[16:0];
        factor_data <= ratio_data;
    end

    // coefficient
    // the factor is at most 2^16, so the rounded product always fits 16 bits
    wire signed [15:0] peak_i;
    wire signed [15:0] peak_q;
    wire signed [17:0] factor_signed;
    wire signed [32:0] product_i;
    wire signed [32:0] product_q;

    assign peak_i = factor_data[15:0];
    assign peak_q = factor_data[31:16];
    assign factor_signed = {1'b0, factor};
    assign product_i = peak_i * factor_signed + 33'sd32768;
    assign product_q = peak_q * factor_signed + 33'sd32768;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_valid <= 1'b0;
            coefficient_half <= 1'b0;
            coefficient_ready <= 1'b0;
        end else begin
            coefficient_valid <= factor_valid;
            coefficient_half <= factor_half;
            coefficient_ready <= factor_ready;
        end
    end

    always @(posedge decision_clk) begin
        coefficient <= {product_q[31:16], product_i[31:16]};
    end

endmodule
