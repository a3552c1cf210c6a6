// ---------------------------------------------------------------------------
// sarmiento_dpc.v  Flat-field correction and pixel repair engine
// ---------------------------------------------------------------------------

module sarmiento_dpc #(
    parameter FIFO_DEPTH = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [15:0] s_axis_tdata,
    input  wire [2:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,

    output wire [15:0] m_axis_tdata,
    output wire [3:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready
);

    // -----------------------------------------------------------------------
    // Nets
    // -----------------------------------------------------------------------

    // reset and clocks
    wire        reset_n;
    wire        clk_a;
    wire        clk_upd;
    wire        clk_b;
    wire        gate_a_enable;
    wire        gate_upd_enable;
    wire        gate_b_enable;

    // input register
    wire        in_valid;
    wire [15:0] in_data;
    wire [10:0] in_index;
    wire [1:0]  in_type;
    wire        in_first;
    wire        in_last;
    wire        in_error;
    wire        pkt_valid;
    wire [15:0] pkt_data;
    wire        pkt_last;
    wire        pkt_abort;
    wire        synchronized;
    wire        event_framing;
    wire        event_dropped;
    wire        event_overflow;
    wire        reply_done;

    // configuration
    wire [2:0]  shadow_control;
    wire [3:0]  shadow_shift_offset;
    wire [3:0]  shadow_shift_gain;
    wire [3:0]  shadow_shift_stats;
    wire [15:0] shadow_target;
    wire [7:0]  shadow_flag_on;
    wire [7:0]  shadow_flag_off;
    wire [14:0] shadow_flag_floor;
    wire [10:0] shadow_mean_limit;
    wire [7:0]  shadow_settle;
    wire [15:0] timeout;
    wire        host_req;
    wire        host_write;
    wire [10:0] host_index;
    wire [63:0] host_wdata;
    wire        host_ack;
    wire [63:0] host_rdata;
    wire        reply_valid;
    wire [15:0] reply_data;
    wire        reply_last;
    wire [5:0]  reply_length;
    wire        reply_ready;

    // coefficient store
    wire [63:0] coef_word;
    wire        table_ready;
    wire        sweep_busy;
    wire        fetch_start;
    wire [10:0] fetch_column;
    wire        fetch_stop;
    wire        fetch_valid;
    wire        fetch_flag;
    wire        fetch_ready;
    wire        fetch_active;

    // band A datapath
    wire [20:0] difference;
    wire [15:0] gain;
    wire        round_valid;
    wire [10:0] round_index;
    wire        round_last;
    wire        round_error;
    wire [15:0] corrected;
    wire [15:0] corrected_next;
    wire [15:0] gain_new;
    wire [19:0] offset_new;
    wire        wb_valid;
    wire [10:0] wb_index;
    wire [63:0] wb_word;
    wire        flags_judged;

    // crossing from band A to band B
    wire        xa_valid;
    wire        xa_first;
    wire        xa_last;
    wire        xa_error;
    wire [10:0] xa_index;
    wire [1:0]  xa_type;
    wire [15:0] xa_data;
    wire        xa_flag;

    // line store
    wire        store_rotate;
    wire [1:0]  store_write_buffer;
    wire        store_write_valid;
    wire [10:0] store_write_index;
    wire [15:0] store_write_data;
    wire        store_read_request;
    wire        store_read_previous;
    wire [8:0]  store_read_word;
    wire [1:0]  store_read_lane;
    wire [1:0]  store_line_buffer;
    wire [1:0]  store_previous_buffer;
    wire [15:0] store_line_sample;
    wire [15:0] store_previous_sample;
    wire        store_busy;

    // repaired stream
    wire        rp_valid;
    wire [15:0] rp_data;
    wire        rp_repaired;
    wire        rp_start;
    wire        rp_last;
    wire        window_active;
    wire        line_waiting_next;
    wire [11:0] line_waiting_age_next;

    // -----------------------------------------------------------------------
    // Reset and clock gates
    // -----------------------------------------------------------------------

    dpc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset_n   (reset_n)
    );

    // The gates stay open during reset. In simulation a reset that is low from time zero has no
    // falling edge, and gated flip-flops would otherwise never take their reset values.
    wire        gate_a_open   = gate_a_enable | ~reset_n;
    wire        gate_upd_open = gate_upd_enable | ~reset_n;
    wire        gate_b_open   = gate_b_enable | ~reset_n;

    dpc_clock_gate u_gate_a (
        .clk       (clk),
        .enable    (gate_a_open),
        .scan_en   (scan_en),
        .gated_clk (clk_a)
    );

    dpc_clock_gate u_gate_upd (
        .clk       (clk),
        .enable    (gate_upd_open),
        .scan_en   (scan_en),
        .gated_clk (clk_upd)
    );

    dpc_clock_gate u_gate_b (
        .clk       (clk),
        .enable    (gate_b_open),
        .scan_en   (scan_en),
        .gated_clk (clk_b)
    );

    // -----------------------------------------------------------------------
    // Ingress and configuration
    // -----------------------------------------------------------------------

    dpc_ingress u_ingress (
        .clk            (clk),
        .reset_n        (reset_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .table_ready    (table_ready),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_index       (in_index),
        .in_type        (in_type),
        .in_first       (in_first),
        .in_last        (in_last),
        .in_error       (in_error),
        .pkt_valid      (pkt_valid),
        .pkt_data       (pkt_data),
        .pkt_last       (pkt_last),
        .pkt_abort      (pkt_abort),
        .synchronized   (synchronized),
        .event_framing  (event_framing),
        .event_dropped  (event_dropped)
    );

    dpc_config u_config (
        .clk                 (clk),
        .reset_n             (reset_n),
        .pkt_valid           (pkt_valid),
        .pkt_data            (pkt_data),
        .pkt_last            (pkt_last),
        .pkt_abort           (pkt_abort),
        .in_first            (in_first),
        .event_framing       (event_framing),
        .event_dropped       (event_dropped),
        .event_overflow      (event_overflow),
        .sweep_busy          (sweep_busy),
        .synchronized        (synchronized),
        .flags_judged        (flags_judged),
        .host_req            (host_req),
        .host_write          (host_write),
        .host_index          (host_index),
        .host_wdata          (host_wdata),
        .host_ack            (host_ack),
        .host_rdata          (host_rdata),
        .reply_valid         (reply_valid),
        .reply_data          (reply_data),
        .reply_last          (reply_last),
        .reply_length        (reply_length),
        .reply_ready         (reply_ready),
        .reply_done          (reply_done),
        .shadow_control      (shadow_control),
        .shadow_shift_offset (shadow_shift_offset),
        .shadow_shift_gain   (shadow_shift_gain),
        .shadow_shift_stats  (shadow_shift_stats),
        .shadow_target       (shadow_target),
        .shadow_flag_on      (shadow_flag_on),
        .shadow_flag_off     (shadow_flag_off),
        .shadow_flag_floor   (shadow_flag_floor),
        .shadow_mean_limit   (shadow_mean_limit),
        .shadow_settle       (shadow_settle),
        .timeout             (timeout)
    );

    // -----------------------------------------------------------------------
    // Band A
    // -----------------------------------------------------------------------

    dpc_coef_store u_coef_store (
        .clk           (clk_a),
        .reset_n       (reset_n),
        .in_valid      (in_valid),
        .in_index      (in_index),
        .in_type       (in_type),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_error      (in_error),
        .wb_valid      (wb_valid),
        .wb_index      (wb_index),
        .wb_word       (wb_word),
        .host_req      (host_req),
        .host_write    (host_write),
        .host_index    (host_index),
        .host_wdata    (host_wdata),
        .host_ack      (host_ack),
        .host_rdata    (host_rdata),
        .fetch_start   (fetch_start),
        .fetch_column  (fetch_column),
        .fetch_stop    (fetch_stop),
        .fetch_valid   (fetch_valid),
        .fetch_flag    (fetch_flag),
        .fetch_ready   (fetch_ready),
        .fetch_active  (fetch_active),
        .coef_word     (coef_word),
        .table_ready   (table_ready),
        .sweep_busy    (sweep_busy),
        .gate_a_enable (gate_a_enable)
    );

    dpc_correct u_correct (
        .clk            (clk_a),
        .reset_n        (reset_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_index       (in_index),
        .in_type        (in_type),
        .in_first       (in_first),
        .in_last        (in_last),
        .in_error       (in_error),
        .coef_word      (coef_word),
        .difference     (difference),
        .gain           (gain),
        .round_valid    (round_valid),
        .round_index    (round_index),
        .round_last     (round_last),
        .round_error    (round_error),
        .corrected      (corrected),
        .corrected_next (corrected_next),
        .xa_valid       (xa_valid),
        .xa_first       (xa_first),
        .xa_last        (xa_last),
        .xa_error       (xa_error),
        .xa_index       (xa_index),
        .xa_type        (xa_type),
        .xa_data        (xa_data),
        .xa_flag        (xa_flag)
    );

    dpc_update u_update (
        .clk                 (clk_upd),
        .reset_n             (reset_n),
        .in_first            (in_first),
        .in_type             (in_type),
        .coef_offset         (coef_word[35:16]),
        .difference          (difference),
        .gain                (gain),
        .xa_data             (xa_data),
        .control_offset      (shadow_control[0]),
        .control_gain        (shadow_control[1]),
        .shadow_shift_offset (shadow_shift_offset),
        .shadow_shift_gain   (shadow_shift_gain),
        .shadow_target       (shadow_target),
        .gain_new            (gain_new),
        .offset_new          (offset_new)
    );

    dpc_stats u_stats (
        .clk                (clk_upd),
        .reset_n            (reset_n),
        .in_first           (in_first),
        .in_type            (in_type),
        .in_error           (in_error),
        .coef_mean          (coef_word[47:36]),
        .coef_msq           (coef_word[62:48]),
        .coef_flag          (coef_word[63]),
        .round_valid        (round_valid),
        .round_index        (round_index),
        .round_last         (round_last),
        .round_error        (round_error),
        .corrected          (corrected),
        .corrected_next     (corrected_next),
        .xa_data            (xa_data),
        .gain_new           (gain_new),
        .offset_new         (offset_new),
        .control_offset     (shadow_control[0]),
        .control_gain       (shadow_control[1]),
        .control_statistics (shadow_control[2]),
        .shadow_shift_stats (shadow_shift_stats),
        .shadow_flag_on     (shadow_flag_on),
        .shadow_flag_off    (shadow_flag_off),
        .shadow_flag_floor  (shadow_flag_floor),
        .shadow_mean_limit  (shadow_mean_limit),
        .shadow_settle      (shadow_settle),
        .wb_valid           (wb_valid),
        .wb_index           (wb_index),
        .wb_word            (wb_word),
        .flags_judged       (flags_judged),
        .gate_upd_enable    (gate_upd_enable)
    );

    // -----------------------------------------------------------------------
    // Band B
    // -----------------------------------------------------------------------

    dpc_line_store u_line_store (
        .clk                   (clk_b),
        .reset_n               (reset_n),
        .store_rotate          (store_rotate),
        .store_write_buffer    (store_write_buffer),
        .store_write_valid     (store_write_valid),
        .store_write_index     (store_write_index),
        .store_write_data      (store_write_data),
        .store_read_request    (store_read_request),
        .store_read_previous   (store_read_previous),
        .store_read_word       (store_read_word),
        .store_read_lane       (store_read_lane),
        .store_line_buffer     (store_line_buffer),
        .store_previous_buffer (store_previous_buffer),
        .store_line_sample     (store_line_sample),
        .store_previous_sample (store_previous_sample),
        .store_busy            (store_busy)
    );

    dpc_repair u_repair (
        .clk                   (clk_b),
        .reset_n               (reset_n),
        .in_valid              (in_valid),
        .in_first              (in_first),
        .in_error              (in_error),
        .in_index              (in_index),
        .xa_valid              (xa_valid),
        .xa_first              (xa_first),
        .xa_last               (xa_last),
        .xa_error              (xa_error),
        .xa_index              (xa_index),
        .xa_type               (xa_type),
        .xa_data               (xa_data),
        .xa_flag               (xa_flag),
        .timeout               (timeout),
        .fetch_start           (fetch_start),
        .fetch_column          (fetch_column),
        .fetch_stop            (fetch_stop),
        .fetch_valid           (fetch_valid),
        .fetch_flag            (fetch_flag),
        .fetch_ready           (fetch_ready),
        .store_rotate          (store_rotate),
        .store_write_buffer    (store_write_buffer),
        .store_write_valid     (store_write_valid),
        .store_write_index     (store_write_index),
        .store_write_data      (store_write_data),
        .store_read_request    (store_read_request),
        .store_read_previous   (store_read_previous),
        .store_read_word       (store_read_word),
        .store_read_lane       (store_read_lane),
        .store_line_buffer     (store_line_buffer),
        .store_previous_buffer (store_previous_buffer),
        .store_line_sample     (store_line_sample),
        .store_previous_sample (store_previous_sample),
        .store_busy            (store_busy),
        .rp_valid              (rp_valid),
        .rp_data               (rp_data),
        .rp_repaired           (rp_repaired),
        .rp_start              (rp_start),
        .rp_last               (rp_last),
        .window_active         (window_active),
        .line_waiting_next     (line_waiting_next),
        .line_waiting_age_next (line_waiting_age_next),
        .gate_b_enable         (gate_b_enable)
    );

    // -----------------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------------

    dpc_egress #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_egress (
        .clk                   (clk),
        .reset_n               (reset_n),
        .table_ready           (table_ready),
        .rp_valid              (rp_valid),
        .rp_data               (rp_data),
        .rp_repaired           (rp_repaired),
        .rp_start              (rp_start),
        .rp_last               (rp_last),
        .window_active         (window_active),
        .line_waiting_next     (line_waiting_next),
        .line_waiting_age_next (line_waiting_age_next),
        .reply_valid           (reply_valid),
        .reply_data            (reply_data),
        .reply_last            (reply_last),
        .reply_length          (reply_length),
        .reply_ready           (reply_ready),
        .m_axis_tdata          (m_axis_tdata),
        .m_axis_tuser          (m_axis_tuser),
        .m_axis_tlast          (m_axis_tlast),
        .m_axis_tvalid         (m_axis_tvalid),
        .m_axis_tready         (m_axis_tready),
        .event_overflow        (event_overflow),
        .reply_done            (reply_done)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
    assign scan_out = 8'h00;

endmodule
