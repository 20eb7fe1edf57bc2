module cfr #(
    parameter NUM_GEN = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [31:0]        cin_tdata,
    input  wire               cin_tvalid,
    output reg                cin_tready,
    output reg  [31:0]        cout_tdata,
    output reg                cout_tvalid,
    input  wire               cout_tready,
    input  wire [31:0]        pkt_tdata,
    input  wire               pkt_tvalid,
    input  wire               pkt_tlast,
    output wire               pkt_tready,
    input  wire               burst_strobe,
    output wire               stat_armed,
    output wire               stat_rebuilding,
    output wire               stat_proto_loaded,
    output reg  [NUM_GEN-1:0] stat_gen_busy,
    output wire [6:0]         stat_flags,
    input  wire               scan_en,
    input  wire               scan_mode,
    input  wire [7:0]         scan_in,
    output wire [7:0]         scan_out
);

    wire rst_n_sync;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    cfr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (rst_n_sync)
    );

    // composite input registers
    reg [31:0] cin_data_pin;
    reg        cin_valid_pin;
    reg        cin_accept;
    wire       sample_taken;

    always @(posedge clk) begin
        cin_data_pin <= cin_tdata;
    end

    // the ready seen by the upconverter at an edge is held beside the word taken at it
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            cin_valid_pin <= 1'b0;
            cin_tready <= 1'b0;
            cin_accept <= 1'b0;
        end else begin
            cin_valid_pin <= cin_tvalid;
            cin_tready <= 1'b1;
            cin_accept <= cin_tready;
        end
    end

    assign sample_taken = cin_valid_pin & cin_accept;

    // packet port and rebuild
    wire        strobe;
    wire [15:0] shadow_threshold;
    wire [15:0] shadow_margin;
    wire [9:0]  shadow_holdoff;
    wire        active_half;
    wire        pulse_ready;
    wire        tap_write_en;
    wire [9:0]  tap_write_addr;
    wire [31:0] tap_write_data;
    wire        proto_write_en;
    wire        proto_read_en;
    wire [8:0]  proto_addr;
    wire [15:0] proto_write_data;
    wire [15:0] proto_read_data;
    wire        rebuild_active;
    reg         event_overrun;
    wire        event_peak_dropped;

    wire         hop_request;
    wire [287:0] hop_frequency;
    wire [191:0] hop_weight;
    wire [15:0]  proto_centre;
    wire         proto_load_en;
    wire [8:0]   proto_load_addr;
    wire [15:0]  proto_load_data;
    wire         rebuild_done;
    wire         event_strobe_unarmed;
    wire         event_late_arm;

    cfr_packet_port u_packet_port (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .pkt_tdata            (pkt_tdata),
        .pkt_tvalid           (pkt_tvalid),
        .pkt_tlast            (pkt_tlast),
        .pkt_tready           (pkt_tready),
        .burst_strobe         (burst_strobe),
        .strobe               (strobe),
        .shadow_threshold     (shadow_threshold),
        .shadow_margin        (shadow_margin),
        .shadow_holdoff       (shadow_holdoff),
        .hop_frequency        (hop_frequency),
        .hop_weight           (hop_weight),
        .hop_request          (hop_request),
        .proto_centre         (proto_centre),
        .proto_load_en        (proto_load_en),
        .proto_load_addr      (proto_load_addr),
        .proto_load_data      (proto_load_data),
        .rebuild_done         (rebuild_done),
        .event_overrun        (event_overrun),
        .event_peak_dropped   (event_peak_dropped),
        .event_strobe_unarmed (event_strobe_unarmed),
        .event_late_arm       (event_late_arm),
        .stat_rebuilding      (stat_rebuilding),
        .stat_proto_loaded    (stat_proto_loaded),
        .stat_flags           (stat_flags)
    );

    cfr_rebuild u_rebuild (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .strobe               (strobe),
        .hop_request          (hop_request),
        .hop_frequency        (hop_frequency),
        .hop_weight           (hop_weight),
        .proto_centre         (proto_centre),
        .proto_load_en        (proto_load_en),
        .proto_load_addr      (proto_load_addr),
        .proto_load_data      (proto_load_data),
        .proto_write_en       (proto_write_en),
        .proto_read_en        (proto_read_en),
        .proto_addr           (proto_addr),
        .proto_write_data     (proto_write_data),
        .rebuild_active       (rebuild_active),
        .proto_read_data      (proto_read_data),
        .active_half          (active_half),
        .pulse_ready          (pulse_ready),
        .stat_armed           (stat_armed),
        .rebuild_done         (rebuild_done),
        .event_strobe_unarmed (event_strobe_unarmed),
        .event_late_arm       (event_late_arm),
        .tap_write_en         (tap_write_en),
        .tap_write_addr       (tap_write_addr),
        .tap_write_data       (tap_write_data)
    );

    cfr_sram_1p u_prototype_store (
        .clk            (clk),
        .scan_mode      (scan_mode),
        .rebuild_active (rebuild_active),
        .write_en       (proto_write_en),
        .read_en        (proto_read_en),
        .addr           (proto_addr),
        .write_data     (proto_write_data),
        .read_data      (proto_read_data)
    );

    // detection and coefficient
    wire [15:0] magnitude;
    wire        peak_valid;
    wire [31:0] peak_data;
    wire [15:0] peak_threshold;
    wire        peak_half;
    wire        peak_ready;
    wire        coefficient_valid;
    wire [31:0] coefficient;
    wire        coefficient_half;
    wire        coefficient_ready;

    cfr_peak_detector u_peak_detector (
        .clk              (clk),
        .rst_n            (rst_n_sync),
        .scan_en          (scan_en),
        .sample_data      (cin_data_pin),
        .sample_taken     (sample_taken),
        .sample_live      (cin_accept),
        .strobe           (strobe),
        .shadow_threshold (shadow_threshold),
        .shadow_margin    (shadow_margin),
        .shadow_holdoff   (shadow_holdoff),
        .active_half      (active_half),
        .pulse_ready      (pulse_ready),
        .magnitude        (magnitude),
        .peak_valid       (peak_valid),
        .peak_data        (peak_data),
        .peak_threshold   (peak_threshold),
        .peak_half        (peak_half),
        .peak_ready       (peak_ready)
    );

    cfr_scaler u_scaler (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .scan_en           (scan_en),
        .magnitude         (magnitude),
        .peak_valid        (peak_valid),
        .peak_data         (peak_data),
        .peak_threshold    (peak_threshold),
        .peak_half         (peak_half),
        .peak_ready        (peak_ready),
        .coefficient_valid (coefficient_valid),
        .coefficient       (coefficient),
        .coefficient_half  (coefficient_half),
        .coefficient_ready (coefficient_ready)
    );

    // allocation
    wire [NUM_GEN-1:0] generator_free;
    wire [NUM_GEN-1:0] generator_busy_next;
    wire [NUM_GEN-1:0] start;
    wire [31:0]        start_coefficient;
    wire               start_half;

    cfr_allocator #(
        .NUM_GEN (NUM_GEN)
    ) u_allocator (
        .clk                (clk),
        .rst_n              (rst_n_sync),
        .coefficient_valid  (coefficient_valid),
        .coefficient        (coefficient),
        .coefficient_half   (coefficient_half),
        .coefficient_ready  (coefficient_ready),
        .generator_free     (generator_free),
        .start              (start),
        .start_coefficient  (start_coefficient),
        .start_half         (start_half),
        .event_peak_dropped (event_peak_dropped)
    );

    // generators, each with its own pulse buffer
    wire [NUM_GEN*20-1:0] generator_i;
    wire [NUM_GEN*20-1:0] generator_q;
    wire [NUM_GEN-1:0]    generator_valid;

    genvar k;

    generate
        for (k = 0; k < NUM_GEN; k = k + 1) begin : g_gen
            wire        read_en;
            wire [9:0]  read_addr;
            wire [31:0] read_data;
            wire        read_valid;

            cfr_generator u_generator (
                .clk               (clk),
                .rst_n             (rst_n_sync),
                .scan_en           (scan_en),
                .start             (start[k]),
                .start_coefficient (start_coefficient),
                .start_half        (start_half),
                .free              (generator_free[k]),
                .busy_next         (generator_busy_next[k]),
                .read_en           (read_en),
                .read_addr         (read_addr),
                .read_data         (read_data),
                .read_valid        (read_valid),
                .out_i             (generator_i[k*20 +: 20]),
                .out_q             (generator_q[k*20 +: 20]),
                .out_valid         (generator_valid[k])
            );

            cfr_sram_2p #(
                .GATED_READ (1)
            ) u_pulse_buffer (
                .clk          (clk),
                .scan_mode    (scan_mode),
                .scan_en      (scan_en),
                .read_capture (read_valid),
                .write_en     (tap_write_en),
                .write_addr   (tap_write_addr),
                .write_data   (tap_write_data),
                .read_en      (read_en),
                .read_addr    (read_addr),
                .read_data    (read_data)
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            stat_gen_busy <= {NUM_GEN{1'b0}};
        end else begin
            stat_gen_busy <= generator_busy_next;
        end
    end

    // delay line and reduction
    wire [31:0] delayed_data;
    wire        delayed_valid;
    wire        delayed_live;
    wire [31:0] result_data;
    wire        result_valid;

    cfr_delay_line u_delay_line (
        .clk           (clk),
        .rst_n         (rst_n_sync),
        .scan_mode     (scan_mode),
        .sample_data   (cin_data_pin),
        .sample_taken  (sample_taken),
        .sample_live   (cin_accept),
        .delayed_data  (delayed_data),
        .delayed_valid (delayed_valid),
        .delayed_live  (delayed_live)
    );

    cfr_reduction #(
        .NUM_GEN (NUM_GEN)
    ) u_reduction (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .scan_en         (scan_en),
        .generator_i     (generator_i),
        .generator_q     (generator_q),
        .generator_valid (generator_valid),
        .delayed_data  (delayed_data),
        .delayed_valid (delayed_valid),
        .delayed_live  (delayed_live),
        .result_data   (result_data),
        .result_valid  (result_valid)
    );

    // composite output registers, zero data in an invalid slot
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            cout_tdata <= 32'd0;
            cout_tvalid <= 1'b0;
        end else begin
            cout_tdata <= result_valid ? result_data : 32'd0;
            cout_tvalid <= result_valid;
        end
    end

    // overrun when a valid sample meets a low ready
    reg cout_ready_pin;
    reg cout_valid_shown;

    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            cout_ready_pin <= 1'b0;
            cout_valid_shown <= 1'b0;
            event_overrun <= 1'b0;
        end else begin
            cout_ready_pin <= cout_tready;
            cout_valid_shown <= cout_tvalid;
            event_overrun <= cout_valid_shown & ~cout_ready_pin;
        end
    end

endmodule
