module cfr_allocator #(
    parameter NUM_GEN = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               coefficient_valid,
    input  wire [31:0]        coefficient,
    input  wire               coefficient_half,
    input  wire               coefficient_ready,
    input  wire [NUM_GEN-1:0] generator_free,
    output reg  [NUM_GEN-1:0] start,
    output reg  [31:0]        start_coefficient,
    output reg                start_half,
    output reg                event_peak_dropped
);

    // a generator granted in the last cycle has not seen its start yet
    wire [NUM_GEN-1:0] available;
    wire               request;
    reg  [NUM_GEN-1:0] grant;
    integer            index;

    assign available = generator_free & ~start;
    assign request = coefficient_valid & coefficient_ready;

    // lowest-numbered free generator
    always @(*) begin
        grant = {NUM_GEN{1'b0}};
        for (index = NUM_GEN - 1; index >= 0; index = index - 1) begin
            if (available[index]) begin
                grant = {NUM_GEN{1'b0}};
                grant[index] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= {NUM_GEN{1'b0}};
            start_half <= 1'b0;
            event_peak_dropped <= 1'b0;
        end else begin
            start <= request ? grant : {NUM_GEN{1'b0}};
            start_half <= coefficient_half;
            event_peak_dropped <= request & ~|available;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            start_coefficient <= coefficient;
        end
    end

endmodule
