// Torusknot-CCM block: four link partitions and the shared core units
module ccm_top (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         p0_rx_fclk,
    input  logic         p0_rx_rst_n,
    input  logic [255:0] p0_rx_data,
    input  logic         p0_tx_clk,
    input  logic         p0_tx_rst_n,
    output logic         p0_tx_fclk,
    output logic [255:0] p0_tx_data,

    input  logic         p1_rx_fclk,
    input  logic         p1_rx_rst_n,
    input  logic [255:0] p1_rx_data,
    input  logic         p1_tx_clk,
    input  logic         p1_tx_rst_n,
    output logic         p1_tx_fclk,
    output logic [255:0] p1_tx_data,

    input  logic         p2_rx_fclk,
    input  logic         p2_rx_rst_n,
    input  logic [255:0] p2_rx_data,
    input  logic         p2_tx_clk,
    input  logic         p2_tx_rst_n,
    output logic         p2_tx_fclk,
    output logic [255:0] p2_tx_data,

    input  logic         p3_rx_fclk,
    input  logic         p3_rx_rst_n,
    input  logic [255:0] p3_rx_data,
    input  logic         p3_tx_clk,
    input  logic         p3_tx_rst_n,
    output logic         p3_tx_fclk,
    output logic [255:0] p3_tx_data,

    output logic         mesh_out_valid,
    output logic [1:0]   mesh_out_class,
    output logic [95:0]  mesh_out_hdr,
    output logic [511:0] mesh_out_data,
    input  logic [3:0]   mesh_out_ready,

    input  logic         mesh_in_valid,
    input  logic [1:0]   mesh_in_class,
    input  logic [1:0]   mesh_in_port,
    input  logic [95:0]  mesh_in_hdr,
    input  logic [511:0] mesh_in_data,
    output logic [15:0]  mesh_in_ready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [28:0]  scan_in,
    output logic [28:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets of the top
    // ------------------------------------------------------------------

    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    ccm_reset_sync u_core_reset_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    ccm_reset_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_rst_sync_n)
    );

    // ------------------------------------------------------------------
    // Up and down buses
    // ------------------------------------------------------------------

    logic [3:0]        up_link_active;
    logic [3:0]        up_req_valid;
    logic [3:0][95:0]  up_req_hdr;
    logic [3:0]        up_req_resend;
    logic [3:0]        up_req_ready;
    logic [3:0]        up_snp_valid;
    logic [3:0][95:0]  up_snp_hdr;
    logic [3:0]        up_snp_ready;
    logic [3:0]        up_rsp_valid;
    logic [3:0][95:0]  up_rsp_hdr;
    logic [3:0]        up_rsp_ready;
    logic [3:0]        up_dat_valid;
    logic [3:0][7:0]   up_dat_line;
    logic [3:0]        up_dat_half;
    logic [3:0][255:0] up_dat_data;
    logic [3:0]        up_dat_ready;
    logic [3:0]        up_dathdr_valid;
    logic [3:0][95:0]  up_dathdr;
    logic [3:0][7:0]   up_dathdr_line;
    logic [3:0]        up_dathdr_pop;
    logic [3:0]        up_line_want;
    logic [3:0]        up_line_free_valid;
    logic [3:0][7:0]   up_line_free;
    logic [3:0]        down_line_grant_valid;
    logic [3:0][7:0]   down_line_grant;
    logic [3:0]        down_ans_valid;
    logic [3:0][1:0]   down_ans_kind;
    logic [3:0][9:0]   down_ans_tag;
    logic [3:0][3:0]   down_req_free;
    logic [3:0]        down_req_valid;
    logic [3:0][95:0]  down_req_hdr;
    logic [3:0]        down_req_ready;
    logic [3:0]        down_snp_valid;
    logic [3:0][95:0]  down_snp_hdr;
    logic [3:0]        down_snp_ready;
    logic [3:0]        down_rsp_valid;
    logic [3:0][95:0]  down_rsp_hdr;
    logic [3:0]        down_rsp_ready;
    logic [3:0]        down_dat_valid;
    logic [3:0][95:0]  down_dat_hdr;
    logic [3:0]        down_dat_half;
    logic [3:0][255:0] down_dat_data;
    logic [3:0]        down_dat_ready;

    // Ring order west to east: ports 0 to 3, then the top node
    logic [4:0]        ring_valid;
    logic [4:0][7:0]   ring_data;

    assign ring_valid[0] = ring_in_valid;
    assign ring_data[0] = ring_in_data;

    // ------------------------------------------------------------------
    // Link partitions
    // ------------------------------------------------------------------

    ccm_port u_port0 (
        .rx_fclk              (p0_rx_fclk),
        .rx_rst_n             (p0_rx_rst_n),
        .rx_data              (p0_rx_data),
        .tx_clk               (p0_tx_clk),
        .tx_rst_n             (p0_tx_rst_n),
        .tx_fclk              (p0_tx_fclk),
        .tx_data              (p0_tx_data),
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .node_id              (2'd0),
        .ring_in_valid        (ring_valid[0]),
        .ring_in_data         (ring_data[0]),
        .ring_out_valid       (ring_valid[1]),
        .ring_out_data        (ring_data[1]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[5:0]),
        .scan_out             (scan_out[5:0]),
        .up_link_active       (up_link_active[0]),
        .up_req_valid         (up_req_valid[0]),
        .up_req_hdr           (up_req_hdr[0]),
        .up_req_resend        (up_req_resend[0]),
        .up_req_ready         (up_req_ready[0]),
        .up_snp_valid         (up_snp_valid[0]),
        .up_snp_hdr           (up_snp_hdr[0]),
        .up_snp_ready         (up_snp_ready[0]),
        .up_rsp_valid         (up_rsp_valid[0]),
        .up_rsp_hdr           (up_rsp_hdr[0]),
        .up_rsp_ready         (up_rsp_ready[0]),
        .up_dat_valid         (up_dat_valid[0]),
        .up_dat_line          (up_dat_line[0]),
        .up_dat_half          (up_dat_half[0]),
        .up_dat_data          (up_dat_data[0]),
        .up_dat_ready         (up_dat_ready[0]),
        .up_dathdr_valid      (up_dathdr_valid[0]),
        .up_dathdr            (up_dathdr[0]),
        .up_dathdr_line       (up_dathdr_line[0]),
        .up_dathdr_pop        (up_dathdr_pop[0]),
        .up_line_want         (up_line_want[0]),
        .up_line_free_valid   (up_line_free_valid[0]),
        .up_line_free         (up_line_free[0]),
        .down_line_grant_valid(down_line_grant_valid[0]),
        .down_line_grant      (down_line_grant[0]),
        .down_ans_valid       (down_ans_valid[0]),
        .down_ans_kind        (down_ans_kind[0]),
        .down_ans_tag         (down_ans_tag[0]),
        .down_req_free        (down_req_free[0]),
        .down_req_valid       (down_req_valid[0]),
        .down_req_hdr         (down_req_hdr[0]),
        .down_req_ready       (down_req_ready[0]),
        .down_snp_valid       (down_snp_valid[0]),
        .down_snp_hdr         (down_snp_hdr[0]),
        .down_snp_ready       (down_snp_ready[0]),
        .down_rsp_valid       (down_rsp_valid[0]),
        .down_rsp_hdr         (down_rsp_hdr[0]),
        .down_rsp_ready       (down_rsp_ready[0]),
        .down_dat_valid       (down_dat_valid[0]),
        .down_dat_hdr         (down_dat_hdr[0]),
        .down_dat_half        (down_dat_half[0]),
        .down_dat_data        (down_dat_data[0]),
        .down_dat_ready       (down_dat_ready[0])
    );

    ccm_port u_port1 (
        .rx_fclk              (p1_rx_fclk),
        .rx_rst_n             (p1_rx_rst_n),
        .rx_data              (p1_rx_data),
        .tx_clk               (p1_tx_clk),
        .tx_rst_n             (p1_tx_rst_n),
        .tx_fclk              (p1_tx_fclk),
        .tx_data              (p1_tx_data),
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .node_id              (2'd1),
        .ring_in_valid        (ring_valid[1]),
        .ring_in_data         (ring_data[1]),
        .ring_out_valid       (ring_valid[2]),
        .ring_out_data        (ring_data[2]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[11:6]),
        .scan_out             (scan_out[11:6]),
        .up_link_active       (up_link_active[1]),
        .up_req_valid         (up_req_valid[1]),
        .up_req_hdr           (up_req_hdr[1]),
        .up_req_resend        (up_req_resend[1]),
        .up_req_ready         (up_req_ready[1]),
        .up_snp_valid         (up_snp_valid[1]),
        .up_snp_hdr           (up_snp_hdr[1]),
        .up_snp_ready         (up_snp_ready[1]),
        .up_rsp_valid         (up_rsp_valid[1]),
        .up_rsp_hdr           (up_rsp_hdr[1]),
        .up_rsp_ready         (up_rsp_ready[1]),
        .up_dat_valid         (up_dat_valid[1]),
        .up_dat_line          (up_dat_line[1]),
        .up_dat_half          (up_dat_half[1]),
        .up_dat_data          (up_dat_data[1]),
        .up_dat_ready         (up_dat_ready[1]),
        .up_dathdr_valid      (up_dathdr_valid[1]),
        .up_dathdr            (up_dathdr[1]),
        .up_dathdr_line       (up_dathdr_line[1]),
        .up_dathdr_pop        (up_dathdr_pop[1]),
        .up_line_want         (up_line_want[1]),
        .up_line_free_valid   (up_line_free_valid[1]),
        .up_line_free         (up_line_free[1]),
        .down_line_grant_valid(down_line_grant_valid[1]),
        .down_line_grant      (down_line_grant[1]),
        .down_ans_valid       (down_ans_valid[1]),
        .down_ans_kind        (down_ans_kind[1]),
        .down_ans_tag         (down_ans_tag[1]),
        .down_req_free        (down_req_free[1]),
        .down_req_valid       (down_req_valid[1]),
        .down_req_hdr         (down_req_hdr[1]),
        .down_req_ready       (down_req_ready[1]),
        .down_snp_valid       (down_snp_valid[1]),
        .down_snp_hdr         (down_snp_hdr[1]),
        .down_snp_ready       (down_snp_ready[1]),
        .down_rsp_valid       (down_rsp_valid[1]),
        .down_rsp_hdr         (down_rsp_hdr[1]),
        .down_rsp_ready       (down_rsp_ready[1]),
        .down_dat_valid       (down_dat_valid[1]),
        .down_dat_hdr         (down_dat_hdr[1]),
        .down_dat_half        (down_dat_half[1]),
        .down_dat_data        (down_dat_data[1]),
        .down_dat_ready       (down_dat_ready[1])
    );

    ccm_port u_port2 (
        .rx_fclk              (p2_rx_fclk),
        .rx_rst_n             (p2_rx_rst_n),
        .rx_data              (p2_rx_data),
        .tx_clk               (p2_tx_clk),
        .tx_rst_n             (p2_tx_rst_n),
        .tx_fclk              (p2_tx_fclk),
        .tx_data              (p2_tx_data),
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .node_id              (2'd2),
        .ring_in_valid        (ring_valid[2]),
        .ring_in_data         (ring_data[2]),
        .ring_out_valid       (ring_valid[3]),
        .ring_out_data        (ring_data[3]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[17:12]),
        .scan_out             (scan_out[17:12]),
        .up_link_active       (up_link_active[2]),
        .up_req_valid         (up_req_valid[2]),
        .up_req_hdr           (up_req_hdr[2]),
        .up_req_resend        (up_req_resend[2]),
        .up_req_ready         (up_req_ready[2]),
        .up_snp_valid         (up_snp_valid[2]),
        .up_snp_hdr           (up_snp_hdr[2]),
        .up_snp_ready         (up_snp_ready[2]),
        .up_rsp_valid         (up_rsp_valid[2]),
        .up_rsp_hdr           (up_rsp_hdr[2]),
        .up_rsp_ready         (up_rsp_ready[2]),
        .up_dat_valid         (up_dat_valid[2]),
        .up_dat_line          (up_dat_line[2]),
        .up_dat_half          (up_dat_half[2]),
        .up_dat_data          (up_dat_data[2]),
        .up_dat_ready         (up_dat_ready[2]),
        .up_dathdr_valid      (up_dathdr_valid[2]),
        .up_dathdr            (up_dathdr[2]),
        .up_dathdr_line       (up_dathdr_line[2]),
        .up_dathdr_pop        (up_dathdr_pop[2]),
        .up_line_want         (up_line_want[2]),
        .up_line_free_valid   (up_line_free_valid[2]),
        .up_line_free         (up_line_free[2]),
        .down_line_grant_valid(down_line_grant_valid[2]),
        .down_line_grant      (down_line_grant[2]),
        .down_ans_valid       (down_ans_valid[2]),
        .down_ans_kind        (down_ans_kind[2]),
        .down_ans_tag         (down_ans_tag[2]),
        .down_req_free        (down_req_free[2]),
        .down_req_valid       (down_req_valid[2]),
        .down_req_hdr         (down_req_hdr[2]),
        .down_req_ready       (down_req_ready[2]),
        .down_snp_valid       (down_snp_valid[2]),
        .down_snp_hdr         (down_snp_hdr[2]),
        .down_snp_ready       (down_snp_ready[2]),
        .down_rsp_valid       (down_rsp_valid[2]),
        .down_rsp_hdr         (down_rsp_hdr[2]),
        .down_rsp_ready       (down_rsp_ready[2]),
        .down_dat_valid       (down_dat_valid[2]),
        .down_dat_hdr         (down_dat_hdr[2]),
        .down_dat_half        (down_dat_half[2]),
        .down_dat_data        (down_dat_data[2]),
        .down_dat_ready       (down_dat_ready[2])
    );

    ccm_port u_port3 (
        .rx_fclk              (p3_rx_fclk),
        .rx_rst_n             (p3_rx_rst_n),
        .rx_data              (p3_rx_data),
        .tx_clk               (p3_tx_clk),
        .tx_rst_n             (p3_tx_rst_n),
        .tx_fclk              (p3_tx_fclk),
        .tx_data              (p3_tx_data),
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .node_id              (2'd3),
        .ring_in_valid        (ring_valid[3]),
        .ring_in_data         (ring_data[3]),
        .ring_out_valid       (ring_valid[4]),
        .ring_out_data        (ring_data[4]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[23:18]),
        .scan_out             (scan_out[23:18]),
        .up_link_active       (up_link_active[3]),
        .up_req_valid         (up_req_valid[3]),
        .up_req_hdr           (up_req_hdr[3]),
        .up_req_resend        (up_req_resend[3]),
        .up_req_ready         (up_req_ready[3]),
        .up_snp_valid         (up_snp_valid[3]),
        .up_snp_hdr           (up_snp_hdr[3]),
        .up_snp_ready         (up_snp_ready[3]),
        .up_rsp_valid         (up_rsp_valid[3]),
        .up_rsp_hdr           (up_rsp_hdr[3]),
        .up_rsp_ready         (up_rsp_ready[3]),
        .up_dat_valid         (up_dat_valid[3]),
        .up_dat_line          (up_dat_line[3]),
        .up_dat_half          (up_dat_half[3]),
        .up_dat_data          (up_dat_data[3]),
        .up_dat_ready         (up_dat_ready[3]),
        .up_dathdr_valid      (up_dathdr_valid[3]),
        .up_dathdr            (up_dathdr[3]),
        .up_dathdr_line       (up_dathdr_line[3]),
        .up_dathdr_pop        (up_dathdr_pop[3]),
        .up_line_want         (up_line_want[3]),
        .up_line_free_valid   (up_line_free_valid[3]),
        .up_line_free         (up_line_free[3]),
        .down_line_grant_valid(down_line_grant_valid[3]),
        .down_line_grant      (down_line_grant[3]),
        .down_ans_valid       (down_ans_valid[3]),
        .down_ans_kind        (down_ans_kind[3]),
        .down_ans_tag         (down_ans_tag[3]),
        .down_req_free        (down_req_free[3]),
        .down_req_valid       (down_req_valid[3]),
        .down_req_hdr         (down_req_hdr[3]),
        .down_req_ready       (down_req_ready[3]),
        .down_snp_valid       (down_snp_valid[3]),
        .down_snp_hdr         (down_snp_hdr[3]),
        .down_snp_ready       (down_snp_ready[3]),
        .down_rsp_valid       (down_rsp_valid[3]),
        .down_rsp_hdr         (down_rsp_hdr[3]),
        .down_rsp_ready       (down_rsp_ready[3]),
        .down_dat_valid       (down_dat_valid[3]),
        .down_dat_hdr         (down_dat_hdr[3]),
        .down_dat_half        (down_dat_half[3]),
        .down_dat_data        (down_dat_data[3]),
        .down_dat_ready       (down_dat_ready[3])
    );

    // ------------------------------------------------------------------
    // Shared units
    // ------------------------------------------------------------------

    logic         fwd_valid;
    logic [95:0]  fwd_hdr;
    logic         fwd_ready;
    logic         cmp_valid;
    logic [8:0]   cmp_entry;
    logic         cmp_done_valid;
    logic [45:0]  cmp_done_addr;
    logic [9:0]   cmp_done_tag;
    logic         cmp_done_drop;
    logic         drain_valid;
    logic [95:0]  drain_hdr;
    logic [511:0] drain_data;
    logic         drain_ready;
    logic [9:0]   tracker_free;
    logic [5:0]   retry_waiting;
    logic [5:0]   reservations;
    logic [8:0]   lines_free;
    logic [31:0]  mesh_out_flits;

    ccm_tracker u_tracker (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .up_req_valid  (up_req_valid),
        .up_req_hdr    (up_req_hdr),
        .up_req_resend (up_req_resend),
        .up_link_active(up_link_active),
        .up_req_ready  (up_req_ready),
        .down_ans_valid(down_ans_valid),
        .down_ans_kind (down_ans_kind),
        .down_ans_tag  (down_ans_tag),
        .down_req_free (down_req_free),
        .fwd_valid     (fwd_valid),
        .fwd_hdr       (fwd_hdr),
        .fwd_ready     (fwd_ready),
        .cmp_valid     (cmp_valid),
        .cmp_entry     (cmp_entry),
        .cmp_done_valid(cmp_done_valid),
        .cmp_done_addr (cmp_done_addr),
        .cmp_done_tag  (cmp_done_tag),
        .cmp_done_drop (cmp_done_drop),
        .tracker_free  (tracker_free),
        .retry_waiting (retry_waiting),
        .reservations  (reservations)
    );

    ccm_data_buffer u_data_buffer (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .up_link_active       (up_link_active),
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
        .drain_valid          (drain_valid),
        .drain_hdr            (drain_hdr),
        .drain_data           (drain_data),
        .drain_ready          (drain_ready),
        .lines_free           (lines_free)
    );

    ccm_mesh_if u_mesh_if (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .up_link_active(up_link_active),
        .mesh_out_valid(mesh_out_valid),
        .mesh_out_class(mesh_out_class),
        .mesh_out_hdr  (mesh_out_hdr),
        .mesh_out_data (mesh_out_data),
        .mesh_out_ready(mesh_out_ready),
        .mesh_in_valid (mesh_in_valid),
        .mesh_in_class (mesh_in_class),
        .mesh_in_port  (mesh_in_port),
        .mesh_in_hdr   (mesh_in_hdr),
        .mesh_in_data  (mesh_in_data),
        .mesh_in_ready (mesh_in_ready),
        .up_snp_valid  (up_snp_valid),
        .up_snp_hdr    (up_snp_hdr),
        .up_snp_ready  (up_snp_ready),
        .up_rsp_valid  (up_rsp_valid),
        .up_rsp_hdr    (up_rsp_hdr),
        .up_rsp_ready  (up_rsp_ready),
        .fwd_valid     (fwd_valid),
        .fwd_hdr       (fwd_hdr),
        .fwd_ready     (fwd_ready),
        .drain_valid   (drain_valid),
        .drain_hdr     (drain_hdr),
        .drain_data    (drain_data),
        .drain_ready   (drain_ready),
        .cmp_valid     (cmp_valid),
        .cmp_entry     (cmp_entry),
        .cmp_done_valid(cmp_done_valid),
        .cmp_done_addr (cmp_done_addr),
        .cmp_done_tag  (cmp_done_tag),
        .cmp_done_drop (cmp_done_drop),
        .down_req_valid(down_req_valid),
        .down_req_hdr  (down_req_hdr),
        .down_req_ready(down_req_ready),
        .down_snp_valid(down_snp_valid),
        .down_snp_hdr  (down_snp_hdr),
        .down_snp_ready(down_snp_ready),
        .down_rsp_valid(down_rsp_valid),
        .down_rsp_hdr  (down_rsp_hdr),
        .down_rsp_ready(down_rsp_ready),
        .down_dat_valid(down_dat_valid),
        .down_dat_hdr  (down_dat_hdr),
        .down_dat_half (down_dat_half),
        .down_dat_data (down_dat_data),
        .down_dat_ready(down_dat_ready),
        .mesh_out_flits(mesh_out_flits)
    );

    // ------------------------------------------------------------------
    // Ring node and registers of the top
    // ------------------------------------------------------------------

    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    ccm_ring_node u_ring_node (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_sync_n),
        .node_id       (3'd4),
        .ring_in_valid (ring_valid[4]),
        .ring_in_data  (ring_data[4]),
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

    ccm_top_regs u_regs (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .tracker_free  (tracker_free),
        .lines_free    (lines_free),
        .retry_waiting (retry_waiting),
        .reservations  (reservations),
        .mesh_out_flits(mesh_out_flits)
    );

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains 24 to 28 belong to the top's own flops and are stitched by the
    // flow, which replaces these ties
    assign scan_out[28:24] = '0;

    // verilator lint_off UNUSEDSIGNAL
    logic [4:0] top_scan_in;
    // verilator lint_on UNUSEDSIGNAL

    assign top_scan_in = scan_in[28:24];

endmodule
