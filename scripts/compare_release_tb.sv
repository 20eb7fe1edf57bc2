`timescale 1ns/1ps

module compare_release_tb;

    parameter int GENERATORS = 8;
    localparam real PERIOD_NS = 8.0;
    localparam int MINIMUM_RESET = 4;
    localparam int LATENCY = 542;
    localparam int PORTS = 9;
    localparam int MAX_REPORTS = 10;

    localparam int OVERRUN = 0;
    localparam int STROBE_UNARMED = 1;
    localparam int PEAK_DROPPED = 2;
    localparam int PACKET_ERROR = 3;
    localparam int HOP_REFUSED = 4;
    localparam int ZERO_WEIGHT = 5;
    localparam int LATE_ARM = 6;

    localparam int SETTINGS = 1;
    localparam int PROTOTYPE = 2;
    localparam int HOP_SET = 3;
    localparam int CLEAR = 4;
    localparam int MALFORMED = 5;

    // inputs shared by both designs
    logic                  clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic [31:0]           cin_tdata = '0;
    logic                  cin_tvalid = 1'b0;
    logic                  cout_tready = 1'b1;
    logic [31:0]           pkt_tdata = '0;
    logic                  pkt_tvalid = 1'b0;
    logic                  pkt_tlast = 1'b0;
    logic                  burst_strobe = 1'b0;

    // outputs of the working RTL
    wire                   current_cin_tready;
    wire  [31:0]           current_cout_tdata;
    wire                   current_cout_tvalid;
    wire                   current_pkt_tready;
    wire                   current_stat_armed;
    wire                   current_stat_rebuilding;
    wire                   current_stat_proto_loaded;
    wire  [GENERATORS-1:0] current_stat_gen_busy;
    wire  [6:0]            current_stat_flags;
    wire  [7:0]            current_scan_out;

    // outputs of release 2.0
    wire                   released_cin_tready;
    wire  [31:0]           released_cout_tdata;
    wire                   released_cout_tvalid;
    wire                   released_pkt_tready;
    wire                   released_stat_armed;
    wire                   released_stat_rebuilding;
    wire                   released_stat_proto_loaded;
    wire  [GENERATORS-1:0] released_stat_gen_busy;
    wire  [6:0]            released_stat_flags;
    wire  [7:0]            released_scan_out;

    cfr #(
        .NUM_GEN (GENERATORS)
    ) current (
        .clk               (clk),
        .rst_n             (rst_n),
        .cin_tdata         (cin_tdata),
        .cin_tvalid        (cin_tvalid),
        .cin_tready        (current_cin_tready),
        .cout_tdata        (current_cout_tdata),
        .cout_tvalid       (current_cout_tvalid),
        .cout_tready       (cout_tready),
        .pkt_tdata         (pkt_tdata),
        .pkt_tvalid        (pkt_tvalid),
        .pkt_tlast         (pkt_tlast),
        .pkt_tready        (current_pkt_tready),
        .burst_strobe      (burst_strobe),
        .stat_armed        (current_stat_armed),
        .stat_rebuilding   (current_stat_rebuilding),
        .stat_proto_loaded (current_stat_proto_loaded),
        .stat_gen_busy     (current_stat_gen_busy),
        .stat_flags        (current_stat_flags),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (8'd0),
        .scan_out          (current_scan_out)
    );

    release_cfr #(
        .NUM_GEN (GENERATORS)
    ) released (
        .clk               (clk),
        .rst_n             (rst_n),
        .cin_tdata         (cin_tdata),
        .cin_tvalid        (cin_tvalid),
        .cin_tready        (released_cin_tready),
        .cout_tdata        (released_cout_tdata),
        .cout_tvalid       (released_cout_tvalid),
        .cout_tready       (cout_tready),
        .pkt_tdata         (pkt_tdata),
        .pkt_tvalid        (pkt_tvalid),
        .pkt_tlast         (pkt_tlast),
        .pkt_tready        (released_pkt_tready),
        .burst_strobe      (burst_strobe),
        .stat_armed        (released_stat_armed),
        .stat_rebuilding   (released_stat_rebuilding),
        .stat_proto_loaded (released_stat_proto_loaded),
        .stat_gen_busy     (released_stat_gen_busy),
        .stat_flags        (released_stat_flags),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (8'd0),
        .scan_out          (released_scan_out)
    );

    // compared ports
    // scan_out is left out: the chains are stitched in layout, so the RTL ties it to zero, and scan is held off here.
    string       port_name [PORTS] = '{"cin_tready", "cout_tdata", "cout_tvalid", "pkt_tready", "stat_armed",
                                       "stat_rebuilding", "stat_proto_loaded", "stat_gen_busy", "stat_flags"};
    int          port_width [PORTS] = '{1, 32, 1, 1, 1, 1, 1, GENERATORS, 7};
    logic [31:0] current_value [PORTS];
    logic [31:0] released_value [PORTS];
    int          mismatches [PORTS];
    int          first_mismatch [PORTS];
    int          total_mismatches = 0;

    // run
    int          cycles = 300000;
    int          seed = 1;
    int          edge_index = 0;
    logic [63:0] random_state;

    // xorshift draws, so that the traffic does not depend on the simulator's own generator
    function automatic logic [31:0] draw();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int below(input int limit);
        return int'(draw() % limit);
    endfunction

    function automatic int signed_half();
        logic [31:0] word;
        word = draw();
        return int'($signed(word[15:0]));
    endfunction

    // a payload word whose ignored upper half is random
    function automatic logic [31:0] upper_random(input logic [15:0] value);
        return (draw() & 32'hFFFF0000) | {16'd0, value};
    endfunction

    function automatic logic [15:0] saturate(input int value);
        if (value > 32767)
            return 16'sd32767;
        if (value < -32768)
            return 16'h8000;
        return 16'(value);
    endfunction

    // reset
    int next_reset = 0;
    int reset_left = 0;
    int resets = 0;
    int shortest_reset = 1 << 30;
    int longest_reset = 0;

    // composite stream
    logic        valid_run = 1'b0;
    int          run_left = 0;
    int          episode_left = 0;
    int          noise_level = 1000;
    int          spike_odds = 100;
    logic [31:0] spike_sample = '0;
    int          repeat_left = -1;
    int          follow_left = -1;
    logic [31:0] follow_sample = '0;
    int          ready_left = 0;

    // packets
    logic [31:0] packet_data [0:599];
    logic        packet_last [0:599];
    int          packet_size = 0;
    int          packet_position = 0;
    int          packet_kind = 0;
    int          packet_gap = 20;
    int          word_pause = 0;
    logic        word_taken = 1'b0;
    logic [15:0] settings_threshold = 16'hFFFF;

    // strobes
    int          strobe_edge = -1;
    logic        strobe_again = 1'b0;
    logic        armed_before = 1'b0;

    // activity
    int          sent [1:5];
    int          delivered [1:5];
    int          cut_by_reset = 0;
    int          strobes = 0;
    int          swaps = 0;
    int          unarmed_strobes = 0;
    int          hop_at_strobe = 0;
    int          armed_rises = 0;
    int          starts = 0;
    int          most_busy = 0;
    int          all_busy_edges = 0;
    int          flag_rises [7];
    int          invalid_slots = 0;
    int          overrun_edges = 0;
    int          unknown_edges = 0;
    int          valid_outputs = 0;
    int          since_ready = 0;
    logic        swapped_before = 1'b0;
    logic [GENERATORS-1:0] busy_before = '0;
    logic [6:0]  flags_before = '0;

    // packet words
    function automatic logic [31:0] header(input int kind, input int length);
        return {8'hA5, 4'(kind), 4'd0, 16'(length)};
    endfunction

    function automatic void add_word(input logic [31:0] data);
        packet_data[packet_size] = data;
        packet_last[packet_size] = 1'b0;
        packet_size++;
    endfunction

    function automatic void build_settings();
        int threshold;
        int margin;
        int holdoff;
        threshold = below(4) == 0 ? 1500 + below(6000) : 7000 + below(30000);
        margin = below(3) == 0 ? 0 : below(8000);
        holdoff = below(4) == 0 ? below(1024) : below(80);
        settings_threshold = 16'(threshold);
        add_word(header(SETTINGS, 2));
        add_word({16'(margin), 16'(threshold)});
        add_word((draw() & 32'hFFFFFC00) | 32'(holdoff));
    endfunction

    function automatic void build_prototype();
        int shape;
        int value;
        shape = below(4);
        add_word(header(PROTOTYPE, 512));
        for (int n = 0; n < 512; n++) begin
            if (shape == 0)
                value = signed_half();
            else
                value = (32767 * n / 511) * n / 511 + below(401) - 200;
            if (n == 511)
                value = below(12) == 0 ? -below(32768) : below(12) == 0 ? 0 : shape == 0 ? 1 + below(32767) : 32767;
            add_word(upper_random(saturate(value)));
        end
    endfunction

    // every weight zero, one carrier alone (with a weight of one bit now and then), or a random mix
    function automatic void build_hop_set();
        int shape;
        int alone;
        logic [15:0] weight;
        shape = below(10);
        alone = below(12);
        add_word(header(HOP_SET, 24));
        for (int carrier = 0; carrier < 12; carrier++) begin
            if (shape == 0)
                weight = 16'd0;
            else if (shape == 1)
                weight = carrier != alone ? 16'd0 : below(3) == 0 ? 16'h8000 : below(2) == 0 ? 16'd1 << below(15) : 16'(draw());
            else
                weight = below(3) == 0 ? 16'd0 : 16'(draw());
            add_word(draw());
            add_word(upper_random(weight));
        end
    endfunction

    function automatic void build_clear();
        add_word(header(CLEAR, 1));
        add_word(below(3) == 0 ? draw() | 32'h7F : draw());
    endfunction

    // a well-formed packet of a random kind, then broken in one of seven ways
    function automatic void build_malformed();
        int kind;
        int fault;
        int cut;
        kind = 1 + below(4);
        case (kind)
            SETTINGS: build_settings();
            PROTOTYPE: build_prototype();
            HOP_SET: build_hop_set();
            default: build_clear();
        endcase
        packet_last[packet_size - 1] = 1'b1;
        fault = below(7);
        case (fault)
            0: packet_data[0][31:24] = 8'hA5 ^ (8'd1 + 8'(below(255)));
            1: packet_data[0][23:20] = below(2) == 0 ? 4'd0 : 4'd5 + 4'(below(11));
            2: packet_data[0][19:16] = 4'd1 + 4'(below(15));
            3: packet_data[0][15:0] = packet_data[0][15:0] + (below(2) == 0 ? 16'd1 : 16'hFFFF);
            4: begin
                packet_size = 1;
                packet_last[0] = 1'b1;
            end
            5: begin
                cut = 1 + below(packet_size - 1);
                packet_last[packet_size - 1] = 1'b0;
                packet_size = cut;
                packet_last[cut - 1] = 1'b1;
            end
            default: begin
                packet_last[packet_size - 1] = 1'b0;
                cut = packet_size + 1 + below(3);
                while (packet_size < cut)
                    add_word(draw());
                packet_last[packet_size - 1] = 1'b1;
            end
        endcase
    endfunction

    function automatic void build_packet(input logic proto_loaded);
        int choice;
        packet_size = 0;
        packet_position = 0;
        choice = below(100);
        if (!proto_loaded && below(4) != 0)
            packet_kind = PROTOTYPE;
        else if (choice < 30)
            packet_kind = SETTINGS;
        else if (choice < 55)
            packet_kind = HOP_SET;
        else if (choice < 62)
            packet_kind = PROTOTYPE;
        else if (choice < 72)
            packet_kind = CLEAR;
        else
            packet_kind = MALFORMED;
        case (packet_kind)
            SETTINGS: build_settings();
            PROTOTYPE: build_prototype();
            HOP_SET: build_hop_set();
            CLEAR: build_clear();
            default: build_malformed();
        endcase
        if (packet_kind != MALFORMED)
            packet_last[packet_size - 1] = 1'b1;
        sent[packet_kind]++;

        // now and then a reset brought forward to land in this packet or in the rebuild after it
        if ((packet_kind == PROTOTYPE || packet_kind == HOP_SET) && below(10) == 0 && next_reset > edge_index + 2000)
            next_reset = edge_index + 1 + below(packet_kind == PROTOTYPE ? 700 : 1700);
    endfunction

    // composite samples: noise with spikes, some repeated (a flat top) or followed by a larger one
    function automatic logic [31:0] next_sample();
        int i;
        int q;
        int turned;
        int scale;
        if (episode_left == 0) begin
            episode_left = 2000 + below(8000);
            noise_level = 100 + below(6000);
            spike_odds = below(3) == 0 ? 15 + below(30) : 40 + below(800);
        end
        episode_left--;
        if (repeat_left == 0) begin
            repeat_left = -1;
            return spike_sample;
        end
        if (follow_left == 0) begin
            follow_left = -1;
            spike_sample = follow_sample;
            return follow_sample;
        end
        if (repeat_left > 0)
            repeat_left--;
        if (follow_left > 0)
            follow_left--;
        if (below(spike_odds) == 0) begin
            if (below(3) == 0) begin
                i = int'(settings_threshold) * (70 + below(40)) / 100;
                q = below(2000) - 1000;
            end else begin
                i = signed_half();
                q = signed_half();
            end
            if (below(2) == 0) begin
                turned = q;
                q = -i;
                i = turned;
            end
            spike_sample = {saturate(q), saturate(i)};
            if (below(12) == 0)
                repeat_left = 0;
            else if (below(4) == 0 && follow_left < 0) begin
                scale = 100 + below(25);
                follow_sample = {saturate(q * scale / 100), saturate(i * scale / 100)};
                follow_left = below(60);
            end
            return spike_sample;
        end
        return {16'(below(2 * noise_level + 1) - noise_level), 16'(below(2 * noise_level + 1) - noise_level)};
    endfunction

    // inputs for the coming edge, from release 2.0's registered outputs as they stand after the last edge
    function automatic void drive();
        int length;
        logic armed_first;
        logic hop_last_taken;

        // reset, in mid-traffic at random times
        if (reset_left == 0 && edge_index >= next_reset) begin
            length = below(3) == 0 ? MINIMUM_RESET : MINIMUM_RESET + below(60);
            reset_left = length;
            next_reset = edge_index + length + (below(5) == 0 ? 300 + below(4000) : 15000 + below(45000));
            if (edge_index > 0) begin
                resets++;
                if (length < shortest_reset)
                    shortest_reset = length;
                if (length > longest_reset)
                    longest_reset = length;
            end

            // a packet cut by the reset is resumed or dropped
            if (packet_position > 0 && packet_position < packet_size) begin
                cut_by_reset++;
                if (below(2) == 0) begin
                    packet_position = packet_size;
                    pkt_tvalid = 1'b0;
                end
            end
        end
        rst_n = reset_left == 0;
        if (reset_left > 0)
            reset_left--;

        // composite input, with data left random in gaps
        if (run_left == 0) begin
            valid_run = !valid_run;
            run_left = valid_run ? 1 + below(4000) : below(5) == 0 ? 1 + below(600) : 1 + below(20);
        end
        run_left--;
        cin_tvalid = valid_run;
        cin_tdata = valid_run ? next_sample() : draw();

        // predistorter ready
        if (ready_left == 0) begin
            cout_tready = !cout_tready;
            ready_left = cout_tready ? 1 + below(6000) : below(4) == 0 ? 1 + below(2000) : 1 + below(30);
        end
        ready_left--;

        // packet port, a word held until it is taken
        if (!pkt_tvalid || word_taken) begin
            pkt_tvalid = 1'b0;
            pkt_tlast = 1'b0;
            pkt_tdata = draw();
            if (packet_position == packet_size) begin
                if (packet_gap > 0) begin
                    packet_gap--;
                end else begin
                    build_packet(released_stat_proto_loaded);
                    packet_gap = below(3) == 0 ? 0 : below(3) == 0 ? below(2500) : below(150);
                end
            end
            if (packet_position < packet_size) begin
                if (word_pause > 0) begin
                    word_pause--;
                end else if (below(16) == 0) begin
                    word_pause = below(6);
                end else begin
                    pkt_tvalid = 1'b1;
                    pkt_tlast = packet_last[packet_position];
                    pkt_tdata = packet_data[packet_position];
                end
            end
        end
        word_taken = 1'b0;

        // strobes: random, on the edge at which armed rises, and on a hop set's last word
        armed_first = released_stat_armed && !armed_before;
        hop_last_taken = pkt_tvalid && pkt_tlast && released_pkt_tready && packet_kind == HOP_SET;
        burst_strobe = 1'b0;
        if (strobe_again || edge_index == strobe_edge)
            burst_strobe = 1'b1;
        else if (armed_first && below(4) == 0)
            burst_strobe = 1'b1;
        else if (hop_last_taken && below(6) == 0)
            burst_strobe = 1'b1;
        else if (below(6000) == 0)
            burst_strobe = 1'b1;
        if (armed_first && strobe_edge < edge_index)
            strobe_edge = edge_index + 1 + below(3000);
        strobe_again = burst_strobe && below(16) == 0;
    endfunction

    function automatic string show(input logic [31:0] value, input int width);
        string text;
        if (width > 16)
            return $sformatf("%08h", value);
        text = "";
        for (int b = width - 1; b >= 0; b--)
            text = {text, $sformatf("%b", value[b])};
        return text;
    endfunction

    function automatic void compare_ports();
        current_value = '{32'(current_cin_tready), current_cout_tdata, 32'(current_cout_tvalid),
                          32'(current_pkt_tready), 32'(current_stat_armed), 32'(current_stat_rebuilding),
                          32'(current_stat_proto_loaded), 32'(current_stat_gen_busy), 32'(current_stat_flags)};
        released_value = '{32'(released_cin_tready), released_cout_tdata, 32'(released_cout_tvalid),
                           32'(released_pkt_tready), 32'(released_stat_armed), 32'(released_stat_rebuilding),
                           32'(released_stat_proto_loaded), 32'(released_stat_gen_busy), 32'(released_stat_flags)};
        for (int p = 0; p < PORTS; p++) begin
            if (current_value[p] !== released_value[p]) begin
                if (mismatches[p] == 0)
                    first_mismatch[p] = edge_index;
                mismatches[p]++;
                total_mismatches++;
                if (total_mismatches <= MAX_REPORTS)
                    $display("compare-release: mismatch at edge %0d on %s: working RTL %s, release 2.0 %s", edge_index,
                             port_name[p], show(current_value[p], port_width[p]),
                             show(released_value[p], port_width[p]));
            end
        end
    endfunction

    // activity, read from release 2.0's ports as sampled at the edge
    function automatic void count_activity();
        int busy_count;
        logic swap;
        if (pkt_tvalid && released_pkt_tready) begin
            word_taken = 1'b1;
            packet_position++;
            if (packet_position == packet_size) begin
                delivered[packet_kind]++;
                if (packet_kind == HOP_SET && burst_strobe)
                    hop_at_strobe++;
            end
        end

        swap = 1'b0;
        if (burst_strobe && rst_n) begin
            strobes++;
            if (released_stat_armed && !swapped_before) begin
                swaps++;
                swap = 1'b1;
            end else begin
                unarmed_strobes++;
            end
        end
        swapped_before = swap;
        if (released_stat_armed && !armed_before)
            armed_rises++;
        armed_before = released_stat_armed;

        busy_count = $countones(released_stat_gen_busy);
        starts += $countones(released_stat_gen_busy & ~busy_before);
        busy_before = released_stat_gen_busy;
        if (busy_count > most_busy)
            most_busy = busy_count;
        if (busy_count == GENERATORS)
            all_busy_edges++;

        for (int b = 0; b < 7; b++)
            if (released_stat_flags[b] && !flags_before[b])
                flag_rises[b]++;
        flags_before = released_stat_flags;

        if ($isunknown({released_value[0], released_value[1], released_value[2], released_value[3],
                        released_value[4], released_value[5], released_value[6], released_value[7],
                        released_value[8]}))
            unknown_edges++;

        since_ready = released_cin_tready ? since_ready + 1 : 0;
        if (since_ready > LATENCY && !released_cout_tvalid)
            invalid_slots++;
        if (released_cout_tvalid)
            valid_outputs++;
        if (released_cout_tvalid && !cout_tready)
            overrun_edges++;
    endfunction

    function automatic string shortfall();
        string text;
        text = "";
        if (cut_by_reset < 3)
            text = {text, $sformatf(", %0d packets cut by a reset (3 wanted)", cut_by_reset)};
        if (resets < 3)
            text = {text, $sformatf(", %0d resets in mid-traffic (3 wanted)", resets)};
        if (shortest_reset != MINIMUM_RESET)
            text = {text, ", no reset of the minimum length"};
        if (starts < 100)
            text = {text, $sformatf(", %0d pulses started (100 wanted)", starts)};
        if (most_busy < GENERATORS)
            text = {text, $sformatf(", at most %0d generators busy at once", most_busy)};
        if (armed_rises < 5 || swaps < 5)
            text = {text, $sformatf(", %0d pulses armed and %0d swapped (5 each wanted)", armed_rises, swaps)};
        for (int b = 0; b < 7; b++)
            if (flag_rises[b] == 0)
                text = {text, $sformatf(", stat_flags[%0d] never set", b)};
        for (int kind = 1; kind <= 5; kind++)
            if (delivered[kind] < 3)
                text = {text, $sformatf(", %0d packets of kind %0d delivered (3 wanted)", delivered[kind], kind)};
        if (invalid_slots < 1000)
            text = {text, $sformatf(", %0d invalid slots (1000 wanted)", invalid_slots)};
        if (hop_at_strobe == 0)
            text = {text, ", no hop set ended at a strobe"};
        return text;
    endfunction

    task automatic report();
        string result;
        string missing;
        $display("compare-release: seed %0d, %0d edges, %0d generators", seed, cycles, GENERATORS);
        $display("compare-release: %0d resets in mid-traffic, %0d to %0d edges low, %0d packets cut by one", resets,
                 shortest_reset, longest_reset, cut_by_reset);
        $display("compare-release: packets sent and delivered: settings %0d/%0d, prototype %0d/%0d, hop set %0d/%0d, clear %0d/%0d, malformed %0d/%0d",
                 sent[SETTINGS], delivered[SETTINGS], sent[PROTOTYPE], delivered[PROTOTYPE], sent[HOP_SET],
                 delivered[HOP_SET], sent[CLEAR], delivered[CLEAR], sent[MALFORMED], delivered[MALFORMED]);
        $display("compare-release: %0d strobes, %0d swapping and %0d unarmed, %0d pulses armed, %0d hop sets ended at a strobe",
                 strobes, swaps, unarmed_strobes, armed_rises, hop_at_strobe);
        $display("compare-release: %0d pulses started at stat_gen_busy, at most %0d busy at once, all busy at %0d edges",
                 starts, most_busy, all_busy_edges);
        $display("compare-release: flag rises overrun %0d, strobe_unarmed %0d, peak_dropped %0d, packet_error %0d, hop_refused %0d, zero_weight %0d, late_arm %0d",
                 flag_rises[OVERRUN], flag_rises[STROBE_UNARMED], flag_rises[PEAK_DROPPED], flag_rises[PACKET_ERROR],
                 flag_rises[HOP_REFUSED], flag_rises[ZERO_WEIGHT], flag_rises[LATE_ARM]);
        $display("compare-release: %0d valid outputs, %0d invalid slots, %0d overrun edges, %0d edges with an unknown output bit",
                 valid_outputs, invalid_slots, overrun_edges, unknown_edges);
        for (int p = 0; p < PORTS; p++)
            if (mismatches[p] > 0)
                $display("compare-release: port %s differs at %0d edges, first at edge %0d", port_name[p],
                         mismatches[p], first_mismatch[p]);
        missing = shortfall();
        if (missing != "")
            $display("compare-release: traffic too weak: %s", missing.substr(2, missing.len() - 1));
        result = $sformatf("%0d edges, %0d resets, %0d pulses started, %0d armed, %0d swapped, %0d invalid slots", cycles,
                           resets, starts, armed_rises, swaps, invalid_slots);
        if (total_mismatches > 0)
            $display("compare-release: FAIL (%0d port mismatches, %s)", total_mismatches, result);
        else if (missing != "")
            $display("compare-release: FAIL (traffic too weak, %s)", result);
        else
            $display("compare-release: PASS (%s)", result);
    endtask

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
        for (int p = 0; p < PORTS; p++) begin
            mismatches[p] = 0;
            first_mismatch[p] = -1;
        end
        for (int kind = 1; kind <= 5; kind++) begin
            sent[kind] = 0;
            delivered[kind] = 0;
        end
        for (int b = 0; b < 7; b++)
            flag_rises[b] = 0;

        fork
            forever #(PERIOD_NS / 2.0) clk = ~clk;
        join_none

        for (edge_index = 0; edge_index < cycles; edge_index++) begin
            if (edge_index > 0)
                @(negedge clk);
            drive();
            #(PERIOD_NS * 0.45);
            compare_ports();
            count_activity();
        end

        report();
        $finish;
    end

endmodule
