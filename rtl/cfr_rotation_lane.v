module cfr_rotation_lane (
    input  wire               clk,
    input  wire               load,
    input  wire               amp_issue,
    input  wire               amp_write,
    input  wire               step,
    input  wire [71:0]        frequency,
    input  wire [47:0]        weight,
    input  wire [16:0]        reciprocal,
    input  wire [5:0]         amplitude_shift,
    input  wire [15:0]        prototype,
    output wire signed [21:0] x_out,
    output wire signed [21:0] y_out
);

    function [23:0] atan_step;
        input integer i;
        begin
            case (i)
                0:       atan_step = 24'd2097152;
                1:       atan_step = 24'd1238021;
                2:       atan_step = 24'd654136;
                3:       atan_step = 24'd332050;
                4:       atan_step = 24'd166669;
                5:       atan_step = 24'd83416;
                6:       atan_step = 24'd41718;
                7:       atan_step = 24'd20860;
                8:       atan_step = 24'd10430;
                9:       atan_step = 24'd5215;
                10:      atan_step = 24'd2608;
                11:      atan_step = 24'd1304;
                12:      atan_step = 24'd652;
                13:      atan_step = 24'd326;
                14:      atan_step = 24'd163;
                default: atan_step = 24'd81;
            endcase
        end
    endfunction

    function integer angle_width;
        input integer i;
        begin
            angle_width = (i <= 2) ? 22 : 24 - i;
        end
    endfunction

    function integer angle_offset;
        input integer i;
        integer j;
        begin
            angle_offset = 0;
            for (j = 0; j < i; j = j + 1) begin
                angle_offset = angle_offset + angle_width(j);
            end
        end
    endfunction

    // carrier ring, head in entry 0, one carrier a cycle
    // an amplitude issued from the head returns four cycles later, as its entry passes from 2 to 1
    reg  [23:0] ring_frequency [0:2];
    reg  [23:0] ring_phase [0:2];
    reg  [17:0] ring_amplitude [0:2];
    reg  [17:0] amplitude_result;

    integer k;

    always @(posedge clk) begin
        if (load) begin
            // tap 0 starts at phase -511 F
            for (k = 0; k < 3; k = k + 1) begin
                ring_frequency[k] <= frequency[k*24 +: 24];
                ring_phase[k] <= frequency[k*24 +: 24] - {frequency[k*24 +: 15], 9'd0};
                ring_amplitude[k] <= {2'd0, weight[k*16 +: 16]};
            end
        end else begin
            ring_frequency[0] <= ring_frequency[1];
            ring_frequency[1] <= ring_frequency[2];
            ring_frequency[2] <= ring_frequency[0];
            ring_phase[0] <= ring_phase[1];
            ring_phase[1] <= ring_phase[2];
            ring_phase[2] <= step ? ring_phase[0] + ring_frequency[0] : ring_phase[0];
            ring_amplitude[0] <= ring_amplitude[1];
            ring_amplitude[1] <= amp_write ? amplitude_result : ring_amplitude[2];
            ring_amplitude[2] <= ring_amplitude[0];
        end
    end

    // operands
    wire [23:0] phase_offset = ring_phase[0] + 24'h200000;
    reg  [17:0] operand_a;
    reg  [16:0] operand_b;
    reg  [1:0]  operand_quadrant;
    reg  [21:0] operand_angle;

    always @(posedge clk) begin
        operand_a <= amp_issue ? {1'b0, reciprocal} : ring_amplitude[0];
        operand_b <= amp_issue ? {1'b0, ring_amplitude[0][15:0]} : {prototype[15], prototype};
        operand_quadrant <= phase_offset[23:22];
        operand_angle <= {~phase_offset[21], phase_offset[20:0]};
    end

    // shared multiplier, weight by reciprocal first, then amplitude by prototype
    // the second operand is split in two halves so that each cycle holds half a multiplier
    reg  [26:0] partial_low;
    reg  [24:0] partial_high;
    reg  [1:0]  partial_quadrant;
    reg  [21:0] partial_angle;

    always @(posedge clk) begin
        partial_low <= operand_a * operand_b[8:0];
        partial_high <= $signed({1'b0, operand_a}) * $signed(operand_b[16:9]);
        partial_quadrant <= operand_quadrant;
        partial_angle <= operand_angle;
    end

    reg  [33:0] product;
    reg  [1:0]  product_quadrant;
    reg  [21:0] product_angle;

    always @(posedge clk) begin
        product <= {partial_high, 9'd0} + {7'd0, partial_low};
        product_quadrant <= partial_quadrant;
        product_angle <= partial_angle;
    end

    // amplitude, W * Y scaled by 2^(16 - e) and rounded half up as ((P * 2^16 >> (e - 1)) + 1) >> 1
    wire [48:0] amplitude_aligned = {product[32:0], 16'd0} >> amplitude_shift;
    wire        amplitude_over = (|amplitude_aligned[48:19]) | (&amplitude_aligned[18:0]);

    always @(posedge clk) begin
        amplitude_result <= amplitude_over ? 18'h3FFFF : amplitude_aligned[18:1] + {17'd0, amplitude_aligned[0]};
    end

    // tap amplitude and quadrant, rnd(P, 14) as P >>> 14 plus bit 13
    // A < 2^18 and |G| <= 2^15 keep v inside 20 bits, so it needs no saturation
    wire signed [19:0] rounded = product[33:14] + {19'd0, product[13]};
    wire signed [21:0] amplitude = {{2{rounded[19]}}, rounded};

    reg  signed [21:0] start_x;
    reg  signed [21:0] start_y;
    reg  signed [21:0] start_z;

    always @(posedge clk) begin
        case (product_quadrant)
            2'd0: begin
                start_x <= amplitude;
                start_y <= 22'sd0;
            end
            2'd1: begin
                start_x <= 22'sd0;
                start_y <= amplitude;
            end
            2'd2: begin
                start_x <= -amplitude;
                start_y <= 22'sd0;
            end
            default: begin
                start_x <= 22'sd0;
                start_y <= -amplitude;
            end
        endcase
        start_z <= product_angle;
    end

    // cordic rotation, one step a stage
    // the residual angle after step i lies within ATAN[i], so each stage keeps only the bits that it needs
    localparam integer ANGLE_BITS = angle_offset(16);

    wire signed [21:0]    chain_x [0:16];
    wire signed [21:0]    chain_y [0:16];
    wire [ANGLE_BITS-1:0] chain_z;

    assign chain_x[0] = start_x;
    assign chain_y[0] = start_y;
    assign chain_z[21:0] = start_z;

    genvar i;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_step
            localparam integer ANGLE_IN = angle_width(i);
            localparam integer ANGLE_OUT = angle_width(i + 1);
            localparam [23:0]  ANGLE_STEP = atan_step(i);

            wire [ANGLE_IN-1:0] z_in = chain_z[angle_offset(i) +: ANGLE_IN];
            reg  signed [21:0]  x;
            reg  signed [21:0]  y;

            // d = +1 for z >= 0: x - (y >>> i) and y + (x >>> i), by conditional negation
            wire               turn_up = ~z_in[ANGLE_IN-1];
            wire signed [21:0] y_shifted = chain_y[i] >>> i;
            wire signed [21:0] x_shifted = chain_x[i] >>> i;

            always @(posedge clk) begin
                x <= chain_x[i] + (y_shifted ^ {22{turn_up}}) + {21'd0, turn_up};
                y <= chain_y[i] + (x_shifted ^ {22{~turn_up}}) + {21'd0, ~turn_up};
            end

            assign chain_x[i+1] = x;
            assign chain_y[i+1] = y;

            if (i < 15) begin : g_angle
                reg [ANGLE_OUT-1:0] z;

                always @(posedge clk) begin
                    z <= z_in[ANGLE_OUT-1:0] + (turn_up ? -ANGLE_STEP[ANGLE_OUT-1:0] : ANGLE_STEP[ANGLE_OUT-1:0]);
                end

                assign chain_z[angle_offset(i + 1) +: ANGLE_OUT] = z;
            end
        end
    endgenerate

    assign x_out = chain_x[16];
    assign y_out = chain_y[16];

endmodule
