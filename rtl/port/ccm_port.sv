// Port partition: one x16 link between its PHY and the top
module ccm_port #(
    parameter int LANE_FIFO_DEPTH = 4,
    parameter int REQ_CREDITS = 8,
    parameter int SNP_CREDITS = 8,
    parameter int RSP_CREDITS = 8,
    parameter int DAT_GRANTS = 8,
    parameter int DAT_HDR_DEPTH = 64,
    parameter int TX_REQ_STORE = 8
) (
    // Receive PHY
    input  logic         rx_fclk,
    input  logic         rx_rst_n,
    input  logic [255:0] rx_data,

    // Transmit PHY
    input  logic         tx_clk,
    input  logic         tx_rst_n,
    output logic         tx_fclk,
    output logic [255:0] tx_data,

    // Core
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [1:0]   node_id,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]   scan_out,

    // Up bus
    output logic         up_link_active,
    output logic         up_req_valid,
    output logic [95:0]  up_req_hdr,
    output logic         up_req_resend,
    input  logic         up_req_ready,
    output logic         up_snp_valid,
    output logic [95:0]  up_snp_hdr,
    input  logic         up_snp_ready,
    output logic         up_rsp_valid,
    output logic [95:0]  up_rsp_hdr,
    input  logic         up_rsp_ready,
    output logic         up_dat_valid,
    output logic [7:0]   up_dat_line,
    output logic         up_dat_half,
    output logic [255:0] up_dat_data,
    input  logic         up_dat_ready,
    output logic         up_dathdr_valid,
    output logic [95:0]  up_dathdr,
    output logic [7:0]   up_dathdr_line,
    input  logic         up_dathdr_pop,
    output logic         up_line_want,
    output logic         up_line_free_valid,
    output logic [7:0]   up_line_free,

    // Down bus
    input  logic         down_line_grant_valid,
    input  logic [7:0]   down_line_grant,
    input  logic         down_ans_valid,
    input  logic [1:0]   down_ans_kind,
    input  logic [9:0]   down_ans_tag,
    input  logic [3:0]   down_req_free,
    input  logic         down_req_valid,
    input  logic [95:0]  down_req_hdr,
    output logic         down_req_ready,
    input  logic         down_snp_valid,
    input  logic [95:0]  down_snp_hdr,
    output logic         down_snp_ready,
    input  logic         down_rsp_valid,
    input  logic [95:0]  down_rsp_hdr,
    output logic         down_rsp_ready,
    input  logic         down_dat_valid,
    input  logic [95:0]  down_dat_hdr,
    input  logic         down_dat_half,
    input  logic [255:0] down_dat_data,
    output logic         down_dat_ready
);

    // Chains are stitched by the flow, which also uses scan_in
    assign scan_out = '0;

    // Reset synchronizers. Raw resets are ANDed ahead of a synchronizer
    // where one unit spans them: assertion stays asynchronous and release
    // is synchronous in each clock.
    logic core_rst_sync_n;
    logic rx_side_rst_n;
    logic rx_core_rst_n;
    logic tx_side_rst_n;
    logic tx_core_rst_n;
    logic link_rst_n;
    logic ring_rst_sync_n;

    ccm_reset_sync u_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    ccm_reset_sync u_rx_side_rst_sync (
        .clk      (rx_fclk),
        .rst_n_in (rx_rst_n && core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rx_side_rst_n)
    );

    ccm_reset_sync u_rx_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (rx_rst_n && core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rx_core_rst_n)
    );

    ccm_reset_sync u_tx_side_rst_sync (
        .clk      (tx_clk),
        .rst_n_in (tx_rst_n && core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_side_rst_n)
    );

    ccm_reset_sync u_tx_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (tx_rst_n && core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_core_rst_n)
    );

    ccm_reset_sync u_link_rst_sync (
        .clk      (core_clk),
        .rst_n_in (rx_rst_n && tx_rst_n && core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(link_rst_n)
    );

    ccm_reset_sync u_ring_rst_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_rst_sync_n)
    );

    // Receive lanes
    logic         rx_beat_valid;
    logic [255:0] rx_beat_data;
    logic         rx_lanes_reset;

    ccm_rx_lanes #(
        .LANE_FIFO_DEPTH(LANE_FIFO_DEPTH)
    ) u_rx_lanes (
        .rx_fclk       (rx_fclk),
        .rx_side_rst_n (rx_side_rst_n),
        .rx_data       (rx_data),
        .core_clk      (core_clk),
        .rx_core_rst_n (rx_core_rst_n),
        .rx_beat_valid (rx_beat_valid),
        .rx_beat_data  (rx_beat_data),
        .rx_lanes_reset(rx_lanes_reset),
        .scan_en       (scan_en)
    );

    // Receive link
    logic [1:0]   link_state;
    logic         rx_locked;
    logic         partner_locked;
    logic         partner_active;
    logic         link_active;
    // The queues flush on the link_active level, so the event pulse has
    // no load here
    /* verilator lint_off UNUSEDSIGNAL */
    logic         link_down_event;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         ctl_valid;
    logic [3:0]   ctl_crd_req;
    logic [3:0]   ctl_crd_snp;
    logic [3:0]   ctl_crd_rsp;
    logic [3:0]   ctl_crd_dat;
    logic         ctl_ans0_valid;
    logic [1:0]   ctl_ans0_kind;
    logic [9:0]   ctl_ans0_tag;
    logic         ctl_ans1_valid;
    logic [1:0]   ctl_ans1_kind;
    logic [9:0]   ctl_ans1_tag;
    logic         msg_valid;
    logic [2:0]   msg_type;
    logic         msg_resend;
    logic [95:0]  msg_hdr;
    logic [255:0] msg_payload;
    logic [15:0]  crc_errors;
    logic [31:0]  rx_message_count;

    ccm_rx_link u_rx_link (
        .core_clk        (core_clk),
        .link_rst_n      (link_rst_n),
        .scan_en         (scan_en),
        .rx_beat_valid   (rx_beat_valid),
        .rx_beat_data    (rx_beat_data),
        .rx_lanes_reset  (rx_lanes_reset),
        .link_state      (link_state),
        .rx_locked       (rx_locked),
        .partner_locked  (partner_locked),
        .partner_active  (partner_active),
        .link_active     (link_active),
        .link_down_event (link_down_event),
        .ctl_valid       (ctl_valid),
        .ctl_crd_req     (ctl_crd_req),
        .ctl_crd_snp     (ctl_crd_snp),
        .ctl_crd_rsp     (ctl_crd_rsp),
        .ctl_crd_dat     (ctl_crd_dat),
        .ctl_ans0_valid  (ctl_ans0_valid),
        .ctl_ans0_kind   (ctl_ans0_kind),
        .ctl_ans0_tag    (ctl_ans0_tag),
        .ctl_ans1_valid  (ctl_ans1_valid),
        .ctl_ans1_kind   (ctl_ans1_kind),
        .ctl_ans1_tag    (ctl_ans1_tag),
        .msg_valid       (msg_valid),
        .msg_type        (msg_type),
        .msg_resend      (msg_resend),
        .msg_hdr         (msg_hdr),
        .msg_payload     (msg_payload),
        .crc_errors      (crc_errors),
        .rx_message_count(rx_message_count)
    );

    // Ingress queues and credits owed
    logic [3:0] owed_req;
    logic [3:0] owed_snp;
    logic [3:0] owed_rsp;
    logic [3:0] owed_dat;
    logic       crd_taken;

    ccm_ingress #(
        .REQ_CREDITS  (REQ_CREDITS),
        .SNP_CREDITS  (SNP_CREDITS),
        .RSP_CREDITS  (RSP_CREDITS),
        .DAT_GRANTS   (DAT_GRANTS),
        .DAT_HDR_DEPTH(DAT_HDR_DEPTH)
    ) u_ingress (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .link_active          (link_active),
        .partner_active       (partner_active),
        .msg_valid            (msg_valid),
        .msg_type             (msg_type),
        .msg_resend           (msg_resend),
        .msg_hdr              (msg_hdr),
        .msg_payload          (msg_payload),
        .owed_req             (owed_req),
        .owed_snp             (owed_snp),
        .owed_rsp             (owed_rsp),
        .owed_dat             (owed_dat),
        .crd_taken            (crd_taken),
        .up_link_active       (up_link_active),
        .up_req_valid         (up_req_valid),
        .up_req_hdr           (up_req_hdr),
        .up_req_resend        (up_req_resend),
        .up_req_ready         (up_req_ready),
        .up_snp_valid         (up_snp_valid),
        .up_snp_hdr           (up_snp_hdr),
        .up_snp_ready         (up_snp_ready),
        .up_rsp_valid         (up_rsp_valid),
        .up_rsp_hdr           (up_rsp_hdr),
        .up_rsp_ready         (up_rsp_ready),
        .up_dat_valid         (up_dat_valid),
        .up_dat_line          (up_dat_line),
        .up_dat_half          (up_dat_half),
        .up_dat_data          (up_dat_data),
        .up_dat_ready         (up_dat_ready),
        .up_dathdr_valid      (up_dathdr_valid),
        .up_dathdr            (up_dathdr),
        .up_dathdr_line       (up_dathdr_line),
        .up_dathdr_pop        (up_dathdr_pop),
        .up_line_want         (up_line_want),
        .up_line_free_valid   (up_line_free_valid),
        .up_line_free         (up_line_free),
        .down_line_grant_valid(down_line_grant_valid),
        .down_line_grant      (down_line_grant),
        .down_req_free        (down_req_free)
    );

    // Transmit link
    logic         tx_slot_free;
    logic         tx_lanes_ready;
    logic         tx_beat_write;
    logic [255:0] tx_beat_data;
    logic [31:0]  tx_message_count;

    ccm_tx_link #(
        .TX_REQ_STORE(TX_REQ_STORE)
    ) u_tx_link (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .link_state      (link_state),
        .rx_locked       (rx_locked),
        .link_active     (link_active),
        .ctl_valid       (ctl_valid),
        .ctl_crd_req     (ctl_crd_req),
        .ctl_crd_snp     (ctl_crd_snp),
        .ctl_crd_rsp     (ctl_crd_rsp),
        .ctl_crd_dat     (ctl_crd_dat),
        .ctl_ans0_valid  (ctl_ans0_valid),
        .ctl_ans0_kind   (ctl_ans0_kind),
        .ctl_ans0_tag    (ctl_ans0_tag),
        .ctl_ans1_valid  (ctl_ans1_valid),
        .ctl_ans1_kind   (ctl_ans1_kind),
        .ctl_ans1_tag    (ctl_ans1_tag),
        .owed_req        (owed_req),
        .owed_snp        (owed_snp),
        .owed_rsp        (owed_rsp),
        .owed_dat        (owed_dat),
        .crd_taken       (crd_taken),
        .down_ans_valid  (down_ans_valid),
        .down_ans_kind   (down_ans_kind),
        .down_ans_tag    (down_ans_tag),
        .down_req_valid  (down_req_valid),
        .down_req_hdr    (down_req_hdr),
        .down_req_ready  (down_req_ready),
        .down_snp_valid  (down_snp_valid),
        .down_snp_hdr    (down_snp_hdr),
        .down_snp_ready  (down_snp_ready),
        .down_rsp_valid  (down_rsp_valid),
        .down_rsp_hdr    (down_rsp_hdr),
        .down_rsp_ready  (down_rsp_ready),
        .down_dat_valid  (down_dat_valid),
        .down_dat_hdr    (down_dat_hdr),
        .down_dat_half   (down_dat_half),
        .down_dat_data   (down_dat_data),
        .down_dat_ready  (down_dat_ready),
        .tx_slot_free    (tx_slot_free),
        .tx_lanes_ready  (tx_lanes_ready),
        .tx_beat_write   (tx_beat_write),
        .tx_beat_data    (tx_beat_data),
        .tx_message_count(tx_message_count)
    );

    // Transmit lanes
    ccm_tx_lanes #(
        .LANE_FIFO_DEPTH(LANE_FIFO_DEPTH)
    ) u_tx_lanes (
        .core_clk      (core_clk),
        .tx_core_rst_n (tx_core_rst_n),
        .tx_beat_write (tx_beat_write),
        .tx_beat_data  (tx_beat_data),
        .tx_slot_free  (tx_slot_free),
        .tx_lanes_ready(tx_lanes_ready),
        .tx_clk        (tx_clk),
        .tx_side_rst_n (tx_side_rst_n),
        .tx_data       (tx_data),
        .tx_fclk       (tx_fclk),
        .scan_en       (scan_en)
    );

    // Ring node and registers
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    ccm_ring_node u_ring_node (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_sync_n),
        .node_id       ({1'b0, node_id}),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata)
    );

    ccm_port_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .link_state      (link_state),
        .rx_locked       (rx_locked),
        .partner_locked  (partner_locked),
        .partner_active  (partner_active),
        .crc_errors      (crc_errors),
        .rx_message_count(rx_message_count),
        .tx_message_count(tx_message_count)
    );

endmodule
