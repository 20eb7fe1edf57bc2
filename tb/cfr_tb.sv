`timescale 1ns/1ps

module cfr_tb;

  localparam int MAX_CYCLES = 131072;
  localparam int GENERATORS = 8;
  localparam int LATENCY = 542;
  localparam int CENTRE_TAP = 511;
  localparam int TAPS = 1023;
  localparam int DRAIN_CYCLES = 1100;
  localparam int ARM_CYCLES = 1589;
  localparam int FLAG_EDGES = 3;
  localparam int MAX_ERRORS = 10;

  localparam int OVERRUN = 0;
  localparam int STROBE_UNARMED = 1;
  localparam int PACKET_ERROR = 3;
  localparam int HOP_REFUSED = 4;
  localparam int ZERO_WEIGHT = 5;
  localparam int LATE_ARM = 6;

  localparam int OUTCOME_REBUILD = 0;
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_ZERO = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cin_tdata = '0;
  logic cin_tvalid = 1'b0;
  logic cin_tready;
  logic [31:0] cout_tdata;
  logic cout_tvalid;
  logic cout_tready = 1'b0;
  logic [31:0] pkt_tdata = '0;
  logic pkt_tvalid = 1'b0;
  logic pkt_tlast = 1'b0;
  logic pkt_tready;
  logic burst_strobe = 1'b0;
  logic stat_armed;
  logic stat_rebuilding;
  logic stat_proto_loaded;
  logic [GENERATORS-1:0] stat_gen_busy;
  logic [6:0] stat_flags;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cin_tdata(cin_tdata),
    .cin_tvalid(cin_tvalid),
    .cin_tready(cin_tready),
    .cout_tdata(cout_tdata),
    .cout_tvalid(cout_tvalid),
    .cout_tready(cout_tready),
    .pkt_tdata(pkt_tdata),
    .pkt_tvalid(pkt_tvalid),
    .pkt_tlast(pkt_tlast),
    .pkt_tready(pkt_tready),
    .burst_strobe(burst_strobe),
    .stat_armed(stat_armed),
    .stat_rebuilding(stat_rebuilding),
    .stat_proto_loaded(stat_proto_loaded),
    .stat_gen_busy(stat_gen_busy),
    .stat_flags(stat_flags),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [79:0] stimulus [0:MAX_CYCLES-1];
  logic [39:0] expected [0:MAX_CYCLES-1];
  logic [63:0] final_word [0:0];
  string test_name = "workload";
  real period_ns = 8.928;
  int cycles = 0;
  int edge_index = 0;

  // errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("edge %0d: %s", edge_index, message);
    if (errors <= MAX_ERRORS)
      $display("ERROR edge %0d: %s", edge_index, message);
  endfunction

  // packet queue
  logic [32:0] packet_queue [$];

  // samples at the current edge
  logic sample_rst_n;
  logic sample_cin_tvalid;
  logic sample_cin_tready;
  logic sample_strobe;
  logic sample_cout_tready;
  logic sample_cout_tvalid;
  logic [31:0] sample_cout_tdata;
  logic sample_pkt_tvalid;
  logic sample_pkt_tready;
  logic sample_pkt_tlast;
  logic [31:0] sample_pkt_tdata;
  logic sample_armed;
  logic sample_rebuilding;
  logic sample_proto_loaded;
  logic [GENERATORS-1:0] sample_busy;
  logic [6:0] sample_flags;

  // values at the previous edge
  logic previous_checked = 1'b0;
  logic previous_armed = 1'b0;
  logic [6:0] previous_flags = '0;
  logic [GENERATORS-1:0] previous_busy = '0;

  // reset
  logic reset_seen = 1'b0;
  int since_release = 0;

  // throughput and latency
  // samples_per_cycle covers the bursts, from the first strobe's edge up to the last strobe's edge
  int cycles_out_of_reset = 0;
  int samples_taken = 0;
  int strobes_seen = 0;
  int burst_cycles = 0;
  int burst_samples = 0;
  int cycles_at_strobe = 0;
  int samples_at_strobe = 0;
  logic previous_input_valid = 1'b0;
  logic previous_output_valid = 1'b0;
  int transition_edge [$];
  logic transition_level [$];
  int latency_measured = -1;

  // packet check
  int parse_state = 0;
  int packet_type = 0;
  int packet_length = 0;
  int payload_index = 0;
  int weight_sum = 0;
  logic [15:0] prototype_centre_pending = '0;
  logic [15:0] prototype_centre = '0;
  logic prototype_loaded = 1'b0;

  // flags
  int flag_due [7];
  logic [6:0] clear_allowed = '0;
  logic packet_error_deferred = 1'b0;

  // hop set hold
  logic hold_active = 1'b0;
  int hold_last_word = -1;
  int hold_outcome = OUTCOME_REBUILD;
  logic hold_flag_was_set = 1'b0;
  logic hold_ready_fell = 1'b0;
  int hold_words = 0;
  int hold_end = -1;
  int hold_release_due = -1;
  int rebuilding_low_from = 0;

  // rebuild and swap
  logic start_pending = 1'b0;
  int arm_edge = -1;
  int swap_edge = -1;
  logic armed_next = 1'b0;
  logic swapped_since_reset = 1'b0;
  int rebuild_longest = -1;
  int rebuilds_measured = 0;

  // generators
  int busy_rise [GENERATORS];
  int generator_starts = 0;
  int compared_edges = 0;
  int invalid_slots = 0;

  function automatic int expected_length(input int kind);
    case (kind)
      1: return 2;
      2: return 512;
      3: return 24;
      4: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic void flag_event(input int bit_index, input int due);
    if (flag_due[bit_index] < 0 || due < flag_due[bit_index])
      flag_due[bit_index] = due;
  endfunction

  function automatic void clear_bench_state();
    parse_state = 0;
    prototype_loaded = 1'b0;
    for (int b = 0; b < 7; b++)
      flag_due[b] = -1;
    clear_allowed = '0;
    packet_error_deferred = 1'b0;
    hold_active = 1'b0;
    hold_end = -1;
    rebuilding_low_from = 0;
    start_pending = 1'b0;
    arm_edge = -1;
    swap_edge = -1;
    armed_next = 1'b0;
    swapped_since_reset = 1'b0;
    for (int k = 0; k < GENERATORS; k++)
      busy_rise[k] = -1;
    transition_edge.delete();
    transition_level.delete();
    strobes_seen = 0;
    previous_input_valid = 1'b0;
    previous_output_valid = 1'b0;
  endfunction

  // hop set accepted at edge t
  function automatic void hop_set_accepted(input int t);
    if (hold_active) begin
      fail("hop set accepted while the previous one is still held");
      return;
    end
    if (sample_proto_loaded !== prototype_loaded)
      fail($sformatf("stat_proto_loaded is %0b at a hop set, the packets accepted give %0b",
                     sample_proto_loaded, prototype_loaded));
    hold_active = 1'b1;
    hold_last_word = t;
    hold_ready_fell = 1'b0;
    hold_words = 0;
    hold_end = -1;
    if (!prototype_loaded) begin
      hold_outcome = OUTCOME_REFUSED;
      hold_flag_was_set = sample_flags[HOP_REFUSED];
      flag_event(HOP_REFUSED, t + FLAG_EDGES);
    end else if (weight_sum == 0 || $signed(prototype_centre) <= 0) begin
      hold_outcome = OUTCOME_ZERO;
      hold_flag_was_set = sample_flags[ZERO_WEIGHT];
      flag_event(ZERO_WEIGHT, t + FLAG_EDGES);
    end else begin
      hold_outcome = OUTCOME_REBUILD;
      hold_flag_was_set = 1'b0;
      start_pending = 1'b1;
    end
  endfunction

  function automatic void packet_failed(input int t);
    if (hold_active && t > hold_last_word)
      packet_error_deferred = 1'b1;
    else
      flag_event(PACKET_ERROR, t + FLAG_EDGES);
    parse_state = 0;
  endfunction

  // packet check on each accepted word
  function automatic void accept_word(input int t, input logic last, input logic [31:0] data);
    case (parse_state)
      0: begin
        packet_type = int'(data[23:20]);
        packet_length = int'(data[15:0]);
        if (data[31:24] != 8'hA5 || data[19:16] != 4'd0 || expected_length(packet_type) != packet_length) begin
          if (last)
            packet_failed(t);
          else
            parse_state = 2;
        end else if (last) begin
          packet_failed(t);
        end else begin
          parse_state = 1;
          payload_index = 0;
          weight_sum = 0;
        end
      end
      1: begin
        if (packet_type == 2) begin
          if (payload_index == 0)
            prototype_loaded = 1'b0;
          if (payload_index == 511)
            prototype_centre_pending = data[15:0];
        end
        if (packet_type == 3 && payload_index % 2 == 1)
          weight_sum += int'(data[15:0]);
        if (last != (payload_index == packet_length - 1)) begin
          if (last)
            packet_failed(t);
          else
            parse_state = 2;
        end else if (last) begin
          parse_state = 0;
          case (packet_type)
            2: begin
              prototype_loaded = 1'b1;
              prototype_centre = prototype_centre_pending;
            end
            3: hop_set_accepted(t);
            4: clear_allowed |= data[6:0];
            default: ;
          endcase
        end else begin
          payload_index++;
        end
      end
      default: begin
        if (last)
          packet_failed(t);
      end
    endcase
  endfunction

  // inputs for line i, at the falling edge before edge i
  task automatic drive(input int i);
    logic [79:0] word;
    word = stimulus[i];
    rst_n = word[79];
    cin_tvalid = word[78];
    burst_strobe = word[77];
    cout_tready = word[74];
    scan_mode = word[73];
    cin_tdata = word[31:0];
    if (word[76])
      packet_queue.push_back({word[75], word[63:32]});
    if (packet_queue.size() > 0) begin
      pkt_tvalid = 1'b1;
      {pkt_tlast, pkt_tdata} = packet_queue[0];
    end else begin
      pkt_tvalid = 1'b0;
      pkt_tlast = 1'b0;
      pkt_tdata = '0;
    end
  endtask

  task automatic sample_ports();
    sample_rst_n = rst_n;
    sample_cin_tvalid = cin_tvalid;
    sample_cin_tready = cin_tready;
    sample_strobe = burst_strobe;
    sample_cout_tready = cout_tready;
    sample_cout_tvalid = cout_tvalid;
    sample_cout_tdata = cout_tdata;
    sample_pkt_tvalid = pkt_tvalid;
    sample_pkt_tready = pkt_tready;
    sample_pkt_tlast = pkt_tlast;
    sample_pkt_tdata = pkt_tdata;
    sample_armed = stat_armed;
    sample_rebuilding = stat_rebuilding;
    sample_proto_loaded = stat_proto_loaded;
    sample_busy = stat_gen_busy;
    sample_flags = stat_flags;
  endtask

  // the capture behind the port reads cout_tdata at every edge, valid or not
  function automatic void check_invalid_slot();
    if (sample_cout_tvalid !== 1'b1) begin
      invalid_slots++;
      if (sample_cout_tdata !== '0)
        fail($sformatf("cout_tdata %08h with cout_tvalid low, expected zero", sample_cout_tdata));
    end
  endfunction

  function automatic void check_expected(input int i);
    logic [39:0] word;
    word = expected[i];
    if (word[34]) begin
      compared_edges++;
      if (sample_cout_tvalid !== word[32] || sample_cout_tdata !== word[31:0])
        fail($sformatf("cout_tvalid %0b cout_tdata %08h, expected %0b %08h",
                       sample_cout_tvalid, sample_cout_tdata, word[32], word[31:0]));
    end
    if (previous_checked && (sample_armed && !previous_armed) !== word[35])
      fail($sformatf("armed rise %0b, expected %0b", sample_armed && !previous_armed, word[35]));
  endfunction

  function automatic void check_latency(input int i);
    logic input_valid;
    int level_edge;
    logic level;
    int latency;
    input_valid = sample_cin_tvalid && sample_cin_tready;
    if (input_valid != previous_input_valid) begin
      transition_edge.push_back(i);
      transition_level.push_back(input_valid);
    end
    previous_input_valid = input_valid;

    if (sample_cout_tvalid !== previous_output_valid) begin
      if (transition_edge.size() == 0) begin
        fail($sformatf("cout_tvalid went to %0b with no matching cin_tvalid change", sample_cout_tvalid));
      end else begin
        level_edge = transition_edge.pop_front();
        level = transition_level.pop_front();
        latency = i - level_edge;
        if (level !== sample_cout_tvalid)
          fail($sformatf("cout_tvalid went to %0b where cin_tvalid went to %0b", sample_cout_tvalid, level));
        else if (latency_measured < 0) begin
          latency_measured = latency;
          if (latency != LATENCY)
            fail($sformatf("latency %0d cycles, the specification's is %0d", latency, LATENCY));
        end else if (latency != latency_measured)
          fail($sformatf("latency changed from %0d to %0d cycles", latency_measured, latency));
      end
    end
    previous_output_valid = sample_cout_tvalid;
  endfunction

  function automatic void check_flags(input int i);
    for (int b = 0; b < 7; b++) begin
      if (sample_flags[b])
        flag_due[b] = -1;
      if (flag_due[b] >= 0 && i >= flag_due[b]) begin
        fail($sformatf("stat_flags[%0d] not set within %0d edges of its event", b, FLAG_EDGES));
        flag_due[b] = -1;
      end
      if (previous_flags[b] && !sample_flags[b]) begin
        if (clear_allowed[b])
          clear_allowed[b] = 1'b0;
        else
          fail($sformatf("stat_flags[%0d] cleared without a clear packet", b));
      end
    end
    if (sample_cout_tvalid && !sample_cout_tready)
      flag_event(OVERRUN, i + FLAG_EDGES);
  endfunction

  function automatic void check_generators(input int i);
    logic [GENERATORS-1:0] rising;
    logic [GENERATORS-1:0] falling;
    logic [GENERATORS-1:0] lower;
    if (!swapped_since_reset && sample_busy != '0)
      fail($sformatf("stat_gen_busy %b before any pulse was swapped in", sample_busy));
    rising = sample_busy & ~previous_busy;
    falling = previous_busy & ~sample_busy;
    if ($countones(rising) > 1)
      fail($sformatf("generators %b started at one edge", rising));
    for (int k = 0; k < GENERATORS; k++) begin
      lower = GENERATORS'((1 << k) - 1);
      if (rising[k]) begin
        if ((sample_busy & lower) != lower)
          fail($sformatf("generator %0d started while a lower one was free (busy %b)", k, sample_busy));
        busy_rise[k] = i;
        generator_starts++;
      end
      if (falling[k]) begin
        if (busy_rise[k] >= 0 && (i - busy_rise[k]) % TAPS != 0)
          fail($sformatf("generator %0d busy for %0d edges, not a whole number of %0d-tap pulses",
                         k, i - busy_rise[k], TAPS));
        busy_rise[k] = -1;
      end
    end
  endfunction

  function automatic void check_hold(input int i);
    logic flag_now;
    if (!hold_active || i <= hold_last_word)
      return;

    // end of the hold
    if (hold_end < 0) begin
      if (hold_outcome == OUTCOME_REBUILD) begin
        if (sample_armed && !previous_armed) begin
          hold_end = i;
          hold_release_due = i + FLAG_EDGES;
        end
      end else begin
        flag_now = hold_outcome == OUTCOME_REFUSED ? sample_flags[HOP_REFUSED] : sample_flags[ZERO_WEIGHT];
        // a flag that was already set cannot show the refusal, so allow for its latest time
        if (hold_flag_was_set || flag_now) begin
          hold_end = i;
          hold_release_due = hold_flag_was_set ? hold_last_word + 2 * FLAG_EDGES : i + FLAG_EDGES;
        end
      end
      if (hold_end == i && hold_outcome == OUTCOME_REBUILD) begin
        rebuilds_measured++;
        if (i - hold_last_word > rebuild_longest)
          rebuild_longest = i - hold_last_word;
      end
    end

    // pkt_tready
    if (i <= hold_last_word + 2 && !sample_pkt_tready)
      hold_ready_fell = 1'b1;
    if (i == hold_last_word + 2 && !hold_ready_fell)
      fail("pkt_tready did not fall within two edges of a hop set's last word");
    if (sample_pkt_tready && hold_ready_fell && hold_end >= 0) begin
      hold_active = 1'b0;
      rebuilding_low_from = hold_release_due;
      if (packet_error_deferred)
        flag_event(PACKET_ERROR, i + 8);
      packet_error_deferred = 1'b0;
    end else begin
      if (sample_pkt_tready && hold_ready_fell)
        fail("pkt_tready high again before the hop set was armed, refused or reported");
      if (sample_pkt_tvalid && sample_pkt_tready) begin
        hold_words++;
        if (hold_words > 2)
          fail($sformatf("%0d words accepted after a hop set's last word before it was armed", hold_words));
      end
      if (hold_end >= 0 && i >= hold_release_due) begin
        fail("pkt_tready not high within three edges of the hop set's end");
        hold_active = 1'b0;
        rebuilding_low_from = hold_release_due;
      end
    end

    // stat_rebuilding
    if (hold_outcome == OUTCOME_REBUILD && i >= hold_last_word + 2 && hold_end < 0 && !sample_rebuilding)
      fail("stat_rebuilding low while a hop set waits or is rebuilt");

    // no end in sight
    if (hold_active && hold_end < 0 && i > hold_last_word + DRAIN_CYCLES + ARM_CYCLES + 64) begin
      fail("hop set neither armed, refused nor reported");
      hold_active = 1'b0;
    end
  endfunction

  // checks at edge i
  task automatic check_edge(input int i);
    logic in_window;
    logic accepted;

    if (!sample_rst_n) begin
      reset_seen = 1'b1;
      since_release = -1;
    end else if (reset_seen && since_release < 1000) begin
      since_release++;
    end
    in_window = reset_seen && (!sample_rst_n || since_release < 3);

    if (!reset_seen)
      return;

    // reset and readiness
    if (sample_cin_tready !== !in_window)
      fail($sformatf("cin_tready %0b %s", sample_cin_tready, in_window ? "in reset" : "out of reset"));
    if (in_window) begin
      if (sample_pkt_tready !== 1'b0)
        fail("pkt_tready high in reset");
      if (sample_armed !== 1'b0 || sample_rebuilding !== 1'b0 || sample_proto_loaded !== 1'b0
          || sample_busy !== '0 || sample_flags !== '0)
        fail("status output not zero in reset");
      if (sample_cout_tvalid !== 1'b0)
        fail("cout_tvalid high in reset");
    end else if (since_release == 3 && sample_pkt_tready !== 1'b1) begin
      fail("pkt_tready not high at the third edge after reset");
    end

    check_invalid_slot();
    check_expected(i);

    if (in_window) begin
      clear_bench_state();
      previous_checked = 1'b1;
      previous_armed = sample_armed;
      previous_flags = '0;
      previous_busy = '0;
      return;
    end

    accepted = sample_pkt_tvalid && sample_pkt_tready;
    if (sample_strobe) begin
      if (strobes_seen > 0) begin
        burst_cycles += cycles_out_of_reset - cycles_at_strobe;
        burst_samples += samples_taken - samples_at_strobe;
      end
      strobes_seen++;
      cycles_at_strobe = cycles_out_of_reset;
      samples_at_strobe = samples_taken;
    end
    cycles_out_of_reset++;
    if (sample_cin_tvalid && sample_cin_tready)
      samples_taken++;

    check_latency(i);
    check_flags(i);
    check_generators(i);
    check_hold(i);

    if (!hold_active && i >= rebuilding_low_from && sample_rebuilding)
      fail("stat_rebuilding high with no hop set held");
    if (!hold_active && since_release > 3 && !sample_pkt_tready)
      fail("pkt_tready low with no hop set held");

    // armed against the rebuild timing
    // the strobe reaches the logic through its pin register, so a swap may show one edge late
    if (sample_armed !== armed_next && !(swap_edge == i - 1 && sample_armed))
      fail($sformatf("stat_armed %0b, the rebuild timing gives %0b", sample_armed, armed_next));

    // strobe first, then a rebuild start
    if (sample_strobe) begin
      if (armed_next) begin
        swap_edge = i;
        swapped_since_reset = 1'b1;
        armed_next = 1'b0;
      end else begin
        flag_event(STROBE_UNARMED, i + FLAG_EDGES);
      end
    end
    if (start_pending && i >= hold_last_word + 1 && (swap_edge < 0 || i >= swap_edge + DRAIN_CYCLES)) begin
      start_pending = 1'b0;
      arm_edge = i + ARM_CYCLES;
      armed_next = 1'b0;
      if (i > hold_last_word + 1)
        flag_event(LATE_ARM, i + FLAG_EDGES);
    end
    if (arm_edge == i + 1)
      armed_next = 1'b1;

    if (accepted)
      accept_word(i, sample_pkt_tlast, sample_pkt_tdata);

    previous_checked = 1'b1;
    previous_armed = sample_armed;
    previous_flags = sample_flags;
    previous_busy = sample_busy;
  endtask

  function automatic void check_end();
    logic [63:0] word;
    word = final_word[0];
    if (sample_flags !== word[6:0])
      fail($sformatf("stat_flags %07b at the end, expected %07b", sample_flags, word[6:0]));
    if (sample_proto_loaded !== word[8])
      fail($sformatf("stat_proto_loaded %0b at the end, expected %0b", sample_proto_loaded, word[8]));
    for (int b = 0; b < 7; b++)
      if (flag_due[b] >= 0)
        fail($sformatf("run ends before stat_flags[%0d] could be checked", b));
    while (transition_edge.size() > 0) begin
      if (transition_edge[0] + (latency_measured < 0 ? LATENCY : latency_measured) < cycles)
        fail($sformatf("cin_tvalid change at edge %0d never reached cout_tvalid", transition_edge[0]));
      void'(transition_edge.pop_front());
    end
  endfunction

  function automatic void print_figures();
    if (latency_measured < 0)
      fail("no latency measured");
    if (rebuilds_measured == 0)
      fail("no rebuild measured");
    if (burst_cycles == 0)
      fail("no whole burst between two strobes");
    else
      $display("FIGURE samples_per_cycle %0.4f", real'(burst_samples) / real'(burst_cycles));
    $display("FIGURE latency_cycles %0d", latency_measured);
    $display("FIGURE peak_to_tap_cycles %0d", latency_measured - CENTRE_TAP);
    $display("FIGURE rebuild_cycles %0d", rebuild_longest);
  endfunction

  function automatic logic load_vectors();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    foreach (stimulus[i])
      stimulus[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    final_word[0] = '0;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "final.hex"}, final_word);
    cycles = int'(final_word[0][63:32]);
    if (cycles <= 0 || cycles >= MAX_CYCLES) begin
      $display("BENCH FAIL %sfinal.hex missing or giving %0d cycles, the bench takes 1 to %0d", folder, cycles, MAX_CYCLES - 1);
      return 1'b0;
    end
    // unused bits are zero in every line read, and a line that was not read is all ones
    for (int i = 0; i <= cycles; i++) begin
      if ((stimulus[i][72:64] != '0) != (i == cycles)) begin
        $display("BENCH FAIL %sstimulus.hex missing or not %0d lines long (line %0d)", folder, cycles, i);
        return 1'b0;
      end
      if ((expected[i][39:36] != '0) != (i == cycles)) begin
        $display("BENCH FAIL %sexpect.hex missing or not %0d lines long (line %0d)", folder, cycles, i);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    clear_bench_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("cfr_tb: test %s, clock period %0.3f ns", test_name, period_ns);
    if (!load_vectors())
      $finish;

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(period_ns * (cycles + 100));
        $display("BENCH FAIL watchdog at %0t, edge %0d of %0d", $time, edge_index, cycles);
        $finish;
      end
    join_none

    for (int i = 0; i < cycles && errors < MAX_ERRORS; i++) begin
      if (i > 0)
        @(negedge clk);
      drive(i);
      #(period_ns * 0.45);
      edge_index = i;
      sample_ports();
      check_edge(i);
      if (sample_pkt_tvalid && sample_pkt_tready)
        void'(packet_queue.pop_front());
    end

    if (errors < MAX_ERRORS)
      check_end();
    if (test_name == "workload")
      print_figures();
    $display("cfr_tb: %0d edges, %0d out of reset, %0d samples, %0d outputs compared, %0d generator starts",
             cycles, cycles_out_of_reset, samples_taken, compared_edges, generator_starts);
    $display("cfr_tb: %0d rebuilds, longest %0d, latency %0d", rebuilds_measured, rebuild_longest, latency_measured);
    $display("cfr_tb: %0d samples in %0d cycles between the first and the last strobe", burst_samples, burst_cycles);
    $display("cfr_tb: %0d slots with cout_tvalid low, each checked for zero cout_tdata", invalid_slots);
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    $finish;
  end

endmodule
