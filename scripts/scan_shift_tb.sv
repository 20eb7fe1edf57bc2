`timescale 1ns/1ps

package scan_shift_watch;
    int macros = 0;
    int edges = 0;
    int enable_faults = 0;

    function automatic void check(string where, string port, logic [6:0] enables);
        edges++;
        if (enables !== 7'd0) begin
            enable_faults++;
            if (enable_faults <= 10) begin
                $display("FAIL %s port %s: MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN = %b at %0t ns",
                         where, port, enables, $time);
            end
        end
    endfunction
endpackage

// The SRAM macros are replaced by watchers of their enables. Their outputs stay unknown, because a
// shift must never depend on what the arrays hold.
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [9:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [9:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    assign A_DOUT = 'x;
    assign B_DOUT = 'x;

    initial scan_shift_watch::macros++;

    always @(posedge A_CLK or posedge A_BIST_CLK) begin
        scan_shift_watch::check($sformatf("%m"), "A",
                                {A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
    end

    always @(posedge B_CLK or posedge B_BIST_CLK) begin
        scan_shift_watch::check($sformatf("%m"), "B",
                                {B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN});
    end

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    assign A_DOUT = 'x;

    initial scan_shift_watch::macros++;

    always @(posedge A_CLK or posedge A_BIST_CLK) begin
        scan_shift_watch::check($sformatf("%m"), "A",
                                {A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
    end

endmodule

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 40.0;
    // bits compared beyond the chain length, so that every flop passes a whole pattern on
    localparam int MARGIN = 64;

    int scan_flops;
    int macros;
    int limit;

    logic             clk;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    cfr dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .cin_tdata         (32'd0),
        .cin_tvalid        (1'b0),
        .cin_tready        (),
        .cout_tdata        (),
        .cout_tvalid       (),
        .cout_tready       (1'b0),
        .pkt_tdata         (32'd0),
        .pkt_tvalid        (1'b0),
        .pkt_tlast         (1'b0),
        .pkt_tready        (),
        .burst_strobe      (1'b0),
        .stat_armed        (),
        .stat_rebuilding   (),
        .stat_proto_loaded (),
        .stat_gen_busy     (),
        .stat_flags        (),
        .scan_en           (1'b1),
        .scan_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // pattern sources
    logic [30:0] lfsr [CHAINS];
    bit          sent [CHAINS][$];

    function automatic bit next_bit(int chain);
        bit value;
        value = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], value};
        return value;
    endfunction

    // results by chain
    int length [CHAINS];
    int carried [CHAINS];
    bit done [CHAINS];
    bit broken [CHAINS];

    int failures;
    int total;
    int cycle;
    bit all_done;

    initial begin
        if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("macros=%d", macros)) begin
            $display("FAIL +scan_flops and +macros must be given");
            $error("scan shift: missing plusargs");
            $finish;
        end

        // a chain cannot be longer than all scan flops together
        limit = 2 * scan_flops + MARGIN + 1;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h5;
            length[chain] = -1;
        end

        // start from unknown flops, so the first known bit at an output gives the chain's length
        clk = 1'b0;
        scan_in = 'x;
        #(PERIOD_NS / 2);

        for (cycle = 0; cycle < limit; cycle++) begin
            all_done = 1'b1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (done[chain]) continue;
                all_done = 1'b0;
                if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    length[chain] = cycle;
                end
                if (length[chain] >= 0) begin
                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
                        $display("FAIL chain %0d: scan_out[%0d] is %b after %0d shifts, bit %0d of the pattern was %b",
                                 chain, chain, scan_out[chain], cycle, cycle - length[chain],
                                 sent[chain][cycle - length[chain]]);
                        broken[chain] = 1'b1;
                        done[chain] = 1'b1;
                    end else begin
                        carried[chain]++;
                        if (carried[chain] >= length[chain] + MARGIN) done[chain] = 1'b1;
                    end
                end else if (cycle > scan_flops) begin
                    $display("FAIL chain %0d: scan_out[%0d] still unknown after %0d shifts", chain, chain, cycle);
                    broken[chain] = 1'b1;
                    done[chain] = 1'b1;
                end
            end
            if (all_done) break;

            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain].push_back(next_bit(chain));
                scan_in[chain] = sent[chain][cycle];
            end
            #(PERIOD_NS / 2) clk = 1'b1;
            #(PERIOD_NS / 2) clk = 1'b0;
        end

        // verdict
        failures = 0;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (broken[chain] || !done[chain]) begin
                failures++;
                $display("chain %0d: FAIL", chain);
            end else begin
                total += length[chain];
                $display("chain %0d: %0d flops, %0d bits carried from scan_in to scan_out", chain,
                         length[chain], carried[chain]);
            end
        end
        if (failures == 0 && total != scan_flops) begin
            failures++;
            $display("FAIL the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
        end
        if (scan_shift_watch::macros != macros) begin
            failures++;
            $display("FAIL %0d SRAM macros watched, %0d expected", scan_shift_watch::macros, macros);
        end
        if (scan_shift_watch::edges == 0) begin
            failures++;
            $display("FAIL no SRAM clock edge seen during the shift");
        end
        if (scan_shift_watch::enable_faults != 0) begin
            failures++;
            $display("FAIL %0d SRAM clock edges with an enable not low", scan_shift_watch::enable_faults);
        end
        $display("SRAM enables: %0d macros, %0d clock edges, %0d with an enable not low",
                 scan_shift_watch::macros, scan_shift_watch::edges, scan_shift_watch::enable_faults);

        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, total, cycle);
        end else begin
            $display("SCAN SHIFT FAIL: %0d faults", failures);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
