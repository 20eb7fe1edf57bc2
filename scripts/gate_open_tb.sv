`timescale 1ns/1ps

module gate_open_tb;

    localparam int GENERATORS = 8;
    localparam int GATES = 3 + 2 * GENERATORS;
    localparam int PAYLOAD = 0;
    localparam int SETTINGS = 1;
    localparam int DECISION = 2;
    localparam int INPUT = 3;
    localparam int READ = INPUT + GENERATORS;
    localparam int SETTINGS_EDGES = 6;
    localparam logic [1:0] DECODER_PAYLOAD = 2'd1;

    cfr_tb bench ();

    // gated clocks and the signals that the conditions read
    wire [GATES-1:0]      gated_clk;
    wire [GENERATORS-1:0] out_valid;
    wire [GENERATORS-1:0] read_valid;

    assign gated_clk[PAYLOAD] = bench.dut.u_packet_port.u_payload_gate.gated_clk;
    assign gated_clk[SETTINGS] = bench.dut.u_peak_detector.u_settings_gate.gated_clk;
    assign gated_clk[DECISION] = bench.dut.u_scaler.u_decision_gate.gated_clk;

    genvar k;

    generate
        for (k = 0; k < GENERATORS; k = k + 1) begin : g_generator
            assign gated_clk[INPUT + k] = bench.dut.u_reduction.g_input[k].u_input_gate.gated_clk;
            assign gated_clk[READ + k] = bench.dut.g_gen[k].u_pulse_buffer.g_read_gate.u_read_gate.gated_clk;
            assign out_valid[k] = bench.dut.g_gen[k].u_generator.out_valid;
            assign read_valid[k] = bench.dut.g_gen[k].u_generator.read_valid;
        end
    endgenerate

    // every rising edge of a gated clock, wherever it falls
    int pulses [GATES];

    generate
        for (k = 0; k < GATES; k = k + 1) begin : g_pulses
            always @(posedge gated_clk[k]) begin
                pulses[k]++;
            end
        end
    endgenerate

    function automatic string gate_name(input int gate);
        if (gate == PAYLOAD)
            return "payload";
        if (gate == SETTINGS)
            return "settings pipe";
        if (gate == DECISION)
            return "decision";
        if (gate < READ)
            return $sformatf("input %0d", gate - INPUT);
        return $sformatf("read %0d", gate - READ);
    endfunction

    function automatic string padded(input string text, input int width);
        padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
    endfunction

    // counts
    int open_edges [GATES];
    int expected_edges [GATES];
    int disagreeing_edges [GATES];
    int first_disagreement [GATES];
    string first_detail [GATES];
    int pulses_seen [GATES];
    int edge_number = 0;
    int checked_edges = 0;
    int first_checked = -1;
    bit reset_applied = 1'b0;

    // history, each value as it stood before its edge
    logic [SETTINGS_EDGES-1:0] strobe_history = '0;
    logic [GENERATORS-1:0]     out_valid_before = '0;
    logic                      reset_before = 1'b0;

    initial begin
        foreach (first_disagreement[gate])
            first_disagreement[gate] = -1;
    end

    // the conditions are read in the edge's own time step, before any register takes its new value, so they are
    // the values of the cycle that ends at the edge; each gated clock is read a quarter period later, while clk
    // is still high
    always @(posedge bench.clk) begin : watch
        logic [GATES-1:0] expected;
        logic             strobe;
        logic             reset;
        logic             observed;
        bit               checking;
        int               this_edge;
        int               new_pulses;

        strobe = bench.dut.strobe;
        reset = ~bench.dut.rst_n_sync;

        expected[PAYLOAD] = (bench.dut.u_packet_port.state == DECODER_PAYLOAD) & bench.dut.u_packet_port.take;
        expected[SETTINGS] = strobe | (|strobe_history);
        expected[DECISION] = bench.dut.peak_valid | (|bench.dut.u_scaler.wait_valid) |
                             bench.dut.u_scaler.ratio_valid | bench.dut.u_scaler.factor_valid;
        for (int g = 0; g < GENERATORS; g++) begin
            expected[INPUT + g] = out_valid[g] | out_valid_before[g] | reset | reset_before;
            expected[READ + g] = read_valid[g];
        end

        strobe_history = {strobe_history[SETTINGS_EDGES-2:0], strobe};
        out_valid_before = out_valid;
        reset_before = reset;

        // the bench holds rst_n low from time zero, so the asynchronous reset has no edge and first acts at a
        // clock edge; counting starts at the edge after the first one that sees the reset asserted
        this_edge = edge_number;
        edge_number++;
        checking = reset_applied;
        if (reset === 1'b1 && bench.rst_n === 1'b0)
            reset_applied = 1'b1;
        if (checking) begin
            checked_edges++;
            if (first_checked < 0)
                first_checked = this_edge;
        end

        #(bench.period_ns / 4.0);

        for (int gate = 0; gate < GATES; gate++) begin
            observed = gated_clk[gate];
            new_pulses = pulses[gate] - pulses_seen[gate];
            pulses_seen[gate] = pulses[gate];
            if (!checking)
                continue;
            if (observed === 1'b1)
                open_edges[gate]++;
            if (expected[gate] === 1'b1)
                expected_edges[gate]++;
            if (observed !== expected[gate] || $isunknown(expected[gate]) || new_pulses != (observed === 1'b1)) begin
                disagreeing_edges[gate]++;
                if (first_disagreement[gate] < 0) begin
                    first_disagreement[gate] = this_edge;
                    first_detail[gate] = $sformatf("open %b, expected %b, %0d pulses", observed, expected[gate],
                                                   new_pulses);
                end
            end
        end
    end

    final begin
        string failures;
        string reasons;
        int total_disagreeing;

        failures = "";
        reasons = "";
        total_disagreeing = 0;

        $display("gate-open: %0d edges checked, from edge %0d", checked_edges, first_checked);
        for (int gate = 0; gate < GATES; gate++) begin
            $display("gate-open: %s open %6d  expected %6d  disagree %6d  open fraction %7.3f%%%s",
                     padded(gate_name(gate), 13), open_edges[gate], expected_edges[gate], disagreeing_edges[gate],
                     checked_edges > 0 ? 100.0 * open_edges[gate] / checked_edges : 0.0,
                     first_disagreement[gate] < 0 ? "" :
                         $sformatf("  first at edge %0d (%s)", first_disagreement[gate], first_detail[gate]));
            if (disagreeing_edges[gate] > 0) begin
                total_disagreeing += disagreeing_edges[gate];
                failures = {failures, failures == "" ? "" : ", ",
                            $sformatf("%s at edge %0d", gate_name(gate), first_disagreement[gate])};
            end
        end

        if (!reset_applied)
            reasons = {reasons, "; the reset was never applied"};
        if (bench.test_name != "workload")
            reasons = {reasons, $sformatf("; run %s is not the workload", bench.test_name)};
        if (bench.cycles <= 0 || bench.edge_index != bench.cycles - 1)
            reasons = {reasons, $sformatf("; the run stopped at edge %0d of %0d", bench.edge_index, bench.cycles)};
        if (bench.errors != 0)
            reasons = {reasons, $sformatf("; the bench failed at %s", bench.first_error)};

        if (failures == "" && reasons == "")
            $display("gate-open: PASS (%0d gates agree with their conditions at %0d edges)", GATES, checked_edges);
        else if (failures == "")
            $display("gate-open: FAIL (%s)", reasons.substr(2, reasons.len() - 1));
        else
            $display("gate-open: FAIL (%0d disagreeing edges, first: %s%s)", total_disagreeing, failures, reasons);
    end

endmodule
