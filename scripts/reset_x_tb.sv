`timescale 1ns/1ps

module reset_x_tb;

    localparam real PERIOD_NS = 8.0;
    localparam int RESET_EDGES = 4;
    parameter int GENERATORS = 8;
    localparam int ARM_LIMIT = 2000;
    localparam int SAMPLES = 1200;

    logic                  clk = 1'b0;
    logic                  rst_n = 1'b1;
    logic [31:0]           cin_tdata = 'x;
    logic                  cin_tvalid = 1'b0;
    wire                   cin_tready;
    wire  [31:0]           cout_tdata;
    wire                   cout_tvalid;
    logic                  cout_tready = 1'b1;
    logic [31:0]           pkt_tdata = 'x;
    logic                  pkt_tvalid = 1'b0;
    logic                  pkt_tlast = 1'b0;
    wire                   pkt_tready;
    logic                  burst_strobe = 1'b0;
    wire                   stat_armed;
    wire                   stat_rebuilding;
    wire                   stat_proto_loaded;
    wire  [GENERATORS-1:0] stat_gen_busy;
    wire  [6:0]            stat_flags;
    wire  [7:0]            scan_out;

    // the layout's netlist has its generator count built in
    cfr dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .cin_tdata         (cin_tdata),
        .cin_tvalid        (cin_tvalid),
        .cin_tready        (cin_tready),
        .cout_tdata        (cout_tdata),
        .cout_tvalid       (cout_tvalid),
        .cout_tready       (cout_tready),
        .pkt_tdata         (pkt_tdata),
        .pkt_tvalid        (pkt_tvalid),
        .pkt_tlast         (pkt_tlast),
        .pkt_tready        (pkt_tready),
        .burst_strobe      (burst_strobe),
        .stat_armed        (stat_armed),
        .stat_rebuilding   (stat_rebuilding),
        .stat_proto_loaded (stat_proto_loaded),
        .stat_gen_busy     (stat_gen_busy),
        .stat_flags        (stat_flags),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (8'd0),
        .scan_out          (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // every output but the composite data and the scan outputs must be known, and the composite data zero in an
    // invalid slot
    string phase = "before reset";
    bit checking = 1'b0;
    bit unknown_at_start = 1'b0;
    int unknowns = 0;
    int checked_edges = 0;
    bit seen_loaded = 1'b0;
    bit seen_armed = 1'b0;
    bit seen_busy = 1'b0;
    bit seen_valid = 1'b0;

    task automatic check_port(string name, logic [GENERATORS-1:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 20) begin
                $display("FAIL %s is %b at %0.3f ns, %0s", name, value, $realtime, phase);
            end
        end
    endtask

    always @(negedge clk) begin
        if (!checking && phase == "before reset") begin
            unknown_at_start |= $isunknown({cin_tready, cout_tvalid, pkt_tready, stat_armed, stat_rebuilding,
                                            stat_proto_loaded, stat_gen_busy, stat_flags});
        end
        if (checking) begin
            checked_edges++;
            check_port("cin_tready", cin_tready);
            check_port("cout_tvalid", cout_tvalid);
            if (cout_tvalid === 1'b0 && cout_tdata !== 32'd0) begin
                unknowns++;
                if (unknowns <= 20) begin
                    $display("FAIL cout_tdata is %h with cout_tvalid low at %0.3f ns, %0s", cout_tdata, $realtime, phase);
                end
            end
            check_port("pkt_tready", pkt_tready);
            check_port("stat_armed", stat_armed);
            check_port("stat_rebuilding", stat_rebuilding);
            check_port("stat_proto_loaded", stat_proto_loaded);
            check_port("stat_gen_busy", stat_gen_busy);
            check_port("stat_flags", stat_flags);
            seen_loaded |= (stat_proto_loaded === 1'b1);
            seen_armed |= (stat_armed === 1'b1);
            seen_busy |= (stat_gen_busy !== '0 && !$isunknown(stat_gen_busy));
            seen_valid |= (cout_tvalid === 1'b1);
        end
    end

    // packet words, with the data unknown whenever the word is not valid
    task automatic send_word(input logic [31:0] word, input bit last);
        bit taken;
        taken = 1'b0;
        while (!taken) begin
            @(negedge clk);
            pkt_tdata = word;
            pkt_tvalid = 1'b1;
            pkt_tlast = last;
            taken = (pkt_tready === 1'b1);
            @(posedge clk);
        end
        @(negedge clk);
        pkt_tdata = 'x;
        pkt_tvalid = 1'b0;
        pkt_tlast = 1'b0;
    endtask

    task automatic send_header(input logic [3:0] kind, input logic [15:0] length);
        send_word({8'hA5, kind, 4'h0, length}, 1'b0);
    endtask

    int wait_edges;
    int peak_index;

    initial begin
        // unknown state for a few cycles, then the shortest reset, asserted between edges
        repeat (3) @(posedge clk);
        #(PERIOD_NS / 4);
        rst_n = 1'b0;
        #1;
        checking = 1'b1;
        phase = "in reset";
        repeat (RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        phase = "after reset";

        // prototype: a ramp with its largest word at the centre
        phase = "prototype packet";
        send_header(4'd2, 16'd512);
        for (int n = 0; n < 512; n++) begin
            send_word({16'd0, 16'(n * 64)}, n == 511);
        end

        // settings: threshold 4000, no margin, no hold-off
        phase = "settings packet";
        send_header(4'd1, 16'd2);
        send_word({16'd0, 16'd4000}, 1'b0);
        send_word(32'd0, 1'b1);

        // hop set: three carriers
        phase = "hop-set packet";
        send_header(4'd3, 16'd24);
        for (int carrier = 0; carrier < 12; carrier++) begin
            send_word(carrier < 3 ? 32'(24'h020000 * (carrier + 1)) : 32'd0, 1'b0);
            send_word(carrier < 3 ? 32'd20000 : 32'd0, carrier == 11);
        end

        phase = "rebuild";
        wait_edges = 0;
        while (stat_armed !== 1'b1 && wait_edges < ARM_LIMIT) begin
            @(negedge clk);
            wait_edges++;
        end
        $display("armed %0d edges after the hop set, at %0.3f ns", wait_edges, $realtime);

        phase = "strobe";
        @(negedge clk);
        burst_strobe = 1'b1;
        @(negedge clk);
        burst_strobe = 1'b0;

        // samples: low noise with a peak every 300 samples
        phase = "samples";
        for (int sample = 0; sample < SAMPLES; sample++) begin
            cin_tvalid = 1'b1;
            peak_index = sample % 300;
            if (peak_index == 150) begin
                cin_tdata = {16'd0, 16'd20000};
            end else if (peak_index == 149 || peak_index == 151) begin
                cin_tdata = {16'd0, 16'd12000};
            end else begin
                cin_tdata = {16'($urandom_range(0, 400)), 16'($urandom_range(0, 400))};
            end
            @(negedge clk);
        end
        cin_tvalid = 1'b0;
        cin_tdata = 'x;
        repeat (20) @(negedge clk);
        checking = 1'b0;

        // the run must start unknown and reach every stage, or the check proves little
        if (!unknown_at_start) $display("FAIL no output was unknown before the reset");
        if (!seen_loaded) $display("FAIL stat_proto_loaded never rose");
        if (!seen_armed) $display("FAIL stat_armed never rose");
        if (!seen_busy) $display("FAIL no generator started");
        if (!seen_valid) $display("FAIL cout_tvalid never rose");
        $display("checked %0d edges from the reset on, %0d unknown outputs", checked_edges, unknowns);
        if (unknowns == 0 && unknown_at_start && seen_loaded && seen_armed && seen_busy && seen_valid) begin
            $display("RESET X PASS");
        end else begin
            $display("RESET X FAIL");
            $error("four-state reset check failed");
        end
        $finish;
    end

endmodule
