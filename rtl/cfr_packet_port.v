module cfr_packet_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [31:0]  pkt_tdata,
    input  wire         pkt_tvalid,
    input  wire         pkt_tlast,
    output reg          pkt_tready,
    input  wire         burst_strobe,
    output reg          strobe,

    output reg  [15:0]  shadow_threshold,
    output reg  [15:0]  shadow_margin,
    output reg  [9:0]   shadow_holdoff,

    output reg  [287:0] hop_frequency,
    output reg  [191:0] hop_weight,
    output wire         hop_request,
    output reg  [15:0]  proto_centre,
    output reg          proto_load_en,
    output reg  [8:0]   proto_load_addr,
    output reg  [15:0]  proto_load_data,

    input  wire         rebuild_done,
    input  wire         event_overrun,
    input  wire         event_peak_dropped,
    input  wire         event_strobe_unarmed,
    input  wire         event_late_arm,

    output reg          stat_rebuilding,
    output reg          stat_proto_loaded,
    output reg  [6:0]   stat_flags
);

    localparam [7:0] MARKER = 8'hA5;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] PAYLOAD = 2'd1;
    localparam [1:0] DISCARD = 2'd2;

    localparam [3:0] TYPE_SETTINGS  = 4'd1;
    localparam [3:0] TYPE_PROTOTYPE = 4'd2;
    localparam [3:0] TYPE_HOP_SET   = 4'd3;
    localparam [3:0] TYPE_CLEAR     = 4'd4;

    // pin registers
    reg  [31:0] pin_data;
    reg         pin_valid;
    reg         pin_last;
    reg         ready_delayed;

    always @(posedge clk) begin
        pin_data <= pkt_tdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_last <= 1'b0;
            strobe <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            pin_valid <= pkt_tvalid;
            pin_last <= pkt_tlast;
            strobe <= burst_strobe;
            ready_delayed <= pkt_tready;
        end
    end

    // skid register
    wire        pin_word = pin_valid & ready_delayed;
    reg  [31:0] hold_data;
    reg         hold_last;
    reg         hold_valid;
    wire        hold_valid_next;

    wire        busy = stat_rebuilding;
    wire        word_valid = hold_valid | pin_word;
    wire [31:0] word = hold_valid ? hold_data : pin_data;
    wire        word_last = hold_valid ? hold_last : pin_last;
    wire        take = word_valid & ~busy;

    assign hold_valid_next = busy & (hold_valid | pin_word);

    always @(posedge clk) begin
        if (busy && !hold_valid) begin
            hold_data <= pin_data;
            hold_last <= pin_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_valid_next;
        end
    end

    // ready is low while a word is held, so a second word never arrives behind it
    always @(posedge clk) begin
        if (pin_word) begin
            assert (!hold_valid)
                else $error("cfr_packet_port: word accepted while the skid register is full");
        end
    end

    // decoder
    reg  [1:0]  state;
    reg  [3:0]  kind;
    reg  [8:0]  index;
    reg         weight_seen;
    reg  [31:0] staged_limits;
    reg         release_pending;

    wire        header_ok = (word[31:24] == MARKER) && (word[19:16] == 4'd0) && !word_last &&
                            (((word[23:20] == TYPE_SETTINGS) && (word[15:0] == 16'd2)) ||
                             ((word[23:20] == TYPE_PROTOTYPE) && (word[15:0] == 16'd512)) ||
                             ((word[23:20] == TYPE_HOP_SET) && (word[15:0] == 16'd24)) ||
                             ((word[23:20] == TYPE_CLEAR) && (word[15:0] == 16'd1)));

    reg  [8:0]  final_index;

    always @(*) begin
        case (kind)
            TYPE_SETTINGS:  final_index = 9'd1;
            TYPE_PROTOTYPE: final_index = 9'd511;
            TYPE_HOP_SET:   final_index = 9'd23;
            default:        final_index = 9'd0;
        endcase
    end

    wire        in_header = take && (state == IDLE);
    wire        in_payload = take && (state == PAYLOAD);
    wire        at_final = (index == final_index);
    wire        payload_bad = in_payload && (word_last != at_final);
    wire        passed = in_payload && word_last && at_final;
    wire        header_bad = in_header && !header_ok;

    wire        settings_passed = passed && (kind == TYPE_SETTINGS);
    wire        clear_passed = passed && (kind == TYPE_CLEAR);
    wire        hop_passed = passed && (kind == TYPE_HOP_SET);
    wire        prototype_passed = passed && (kind == TYPE_PROTOTYPE);
    wire        prototype_word = in_payload && (kind == TYPE_PROTOTYPE);
    wire        hop_word = in_payload && (kind == TYPE_HOP_SET);

    wire        weight_nonzero = weight_seen | (word[15:0] != 16'd0);
    wire        centre_positive = !proto_centre[15] && (proto_centre != 16'd0);
    wire        hop_refused = hop_passed && !stat_proto_loaded;
    wire        hop_zero = hop_passed && stat_proto_loaded && !(weight_nonzero && centre_positive);
    wire        hop_accepted = hop_passed && stat_proto_loaded && weight_nonzero && centre_positive;

    // settings, hop set and prototype loads, clocked only while a payload word is taken
    wire payload_clk;

    cfr_clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (in_payload),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
    );

    // the rebuild registers the request and needs it one cycle early for stat_armed
    assign hop_request = hop_accepted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            kind <= 4'd0;
            index <= 9'd0;
        end else if (in_header) begin
            kind <= word[23:20];
            index <= 9'd0;
            if (header_ok) begin
                state <= PAYLOAD;
            end else if (!word_last) begin
                state <= DISCARD;
            end
        end else if (in_payload) begin
            index <= index + 9'd1;
            if (word_last) begin
                state <= IDLE;
            end else if (at_final) begin
                state <= DISCARD;
            end
        end else if (take && word_last) begin
            state <= IDLE;
        end
    end

    // settings
    always @(posedge payload_clk) begin
        if (in_payload && (kind == TYPE_SETTINGS) && (index == 9'd0)) begin
            staged_limits <= word;
        end
    end

    always @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_threshold <= 16'hFFFF;
            shadow_margin <= 16'd0;
            shadow_holdoff <= 10'd0;
        end else if (settings_passed) begin
            shadow_threshold <= staged_limits[15:0];
            shadow_margin <= staged_limits[31:16];
            shadow_holdoff <= word[9:0];
        end
    end

    // hop set, written as it arrives because the rebuild reads it only after a passing hop set
    genvar carrier;

    generate
        for (carrier = 0; carrier < 12; carrier = carrier + 1) begin : g_carrier
            localparam [8:0] FREQUENCY_INDEX = 2 * carrier;
            localparam [8:0] WEIGHT_INDEX = 2 * carrier + 1;

            always @(posedge payload_clk) begin
                if (hop_word && (index == FREQUENCY_INDEX)) begin
                    hop_frequency[carrier*24 +: 24] <= word[23:0];
                end
                if (hop_word && (index == WEIGHT_INDEX)) begin
                    hop_weight[carrier*16 +: 16] <= word[15:0];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_seen <= 1'b0;
        end else if (in_header) begin
            weight_seen <= 1'b0;
        end else if (hop_word && index[0]) begin
            weight_seen <= weight_nonzero;
        end
    end

    // prototype store writes
    // address and data are written to the store only with proto_load_en, one edge after a payload word
    always @(posedge payload_clk) begin
        proto_load_addr <= index;
        proto_load_data <= word[15:0];
        if (prototype_word && (index == 9'd511)) begin
            proto_centre <= word[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proto_load_en <= 1'b0;
            stat_proto_loaded <= 1'b0;
        end else begin
            proto_load_en <= prototype_word;
            if (prototype_passed) begin
                stat_proto_loaded <= 1'b1;
            end else if (prototype_word && (index == 9'd0)) begin
                stat_proto_loaded <= 1'b0;
            end
        end
    end

    // rebuild handshake
    wire busy_next = hop_passed | (busy & ~rebuild_done & ~release_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_rebuilding <= 1'b0;
            release_pending <= 1'b0;
            pkt_tready <= 1'b0;
        end else begin
            stat_rebuilding <= busy_next;
            release_pending <= hop_refused | hop_zero;
            pkt_tready <= ~busy_next & ~hold_valid_next;
        end
    end

    // sticky flags
    wire [6:0] events = {event_late_arm, hop_zero, hop_refused, header_bad | payload_bad,
                         event_peak_dropped, event_strobe_unarmed, event_overrun};
    wire [6:0] clear_mask = clear_passed ? word[6:0] : 7'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_flags <= 7'd0;
        end else begin
            stat_flags <= (stat_flags & ~clear_mask) | events;
        end
    end

endmodule
