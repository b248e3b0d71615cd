// Top-level testbench of ccm_top, run as +test=NAME +seed=N +period_ns=P
module ccm_tb;

    import ccm_tb_pkg::*;

    // Clocks and resets
    logic core_clk;
    logic ring_clk;
    logic rx_fclk [PORTS];
    logic tx_clk [PORTS];
    logic tx_fclk [PORTS];
    logic [255:0] rx_data [PORTS];
    logic [255:0] tx_data [PORTS];
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic rx_rst_n [PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
    logic tx_rst_n [PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};

    // Every reset starts with a falling edge, so that the reset synchronizers
    // clear from any start state before the first clock edge
    initial begin
        #0.001;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rx_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
        tx_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
    end

    // Mesh, ring and test pins
    logic         mesh_out_valid;
    logic [1:0]   mesh_out_class;
    logic [95:0]  mesh_out_hdr;
    logic [511:0] mesh_out_data;
    logic [3:0]   mesh_out_ready;
    logic         mesh_in_valid;
    logic [1:0]   mesh_in_class;
    logic [1:0]   mesh_in_port;
    logic [95:0]  mesh_in_hdr;
    logic [511:0] mesh_in_data;
    logic [15:0]  mesh_in_ready;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [28:0]  scan_out;

    ccm_clock_source #(.ID(CLOCK_CORE)) u_core_clock (.clk(core_clk));
    ccm_clock_source #(.ID(CLOCK_RING)) u_ring_clock (.clk(ring_clk));

    for (genvar port = 0; port < PORTS; port++) begin : g_link
        ccm_clock_source #(.ID(CLOCK_RX + port)) u_rx_clock (.clk(rx_fclk[port]));
        ccm_clock_source #(.ID(CLOCK_TX + port)) u_tx_clock (.clk(tx_clk[port]));
        ccm_link_agent #(.PORT(port)) u_link (
            .rx_fclk(rx_fclk[port]),
            .rx_data(rx_data[port]),
            .tx_fclk(tx_fclk[port]),
            .tx_data(tx_data[port])
        );
    end

    ccm_mesh_agent u_mesh (
        .core_clk      (core_clk),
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
        .mesh_in_ready (mesh_in_ready)
    );

    ccm_ring_agent u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data)
    );

    ccm_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .p0_rx_fclk    (rx_fclk[0]),
        .p0_rx_rst_n   (rx_rst_n[0]),
        .p0_rx_data    (rx_data[0]),
        .p0_tx_clk     (tx_clk[0]),
        .p0_tx_rst_n   (tx_rst_n[0]),
        .p0_tx_fclk    (tx_fclk[0]),
        .p0_tx_data    (tx_data[0]),
        .p1_rx_fclk    (rx_fclk[1]),
        .p1_rx_rst_n   (rx_rst_n[1]),
        .p1_rx_data    (rx_data[1]),
        .p1_tx_clk     (tx_clk[1]),
        .p1_tx_rst_n   (tx_rst_n[1]),
        .p1_tx_fclk    (tx_fclk[1]),
        .p1_tx_data    (tx_data[1]),
        .p2_rx_fclk    (rx_fclk[2]),
        .p2_rx_rst_n   (rx_rst_n[2]),
        .p2_rx_data    (rx_data[2]),
        .p2_tx_clk     (tx_clk[2]),
        .p2_tx_rst_n   (tx_rst_n[2]),
        .p2_tx_fclk    (tx_fclk[2]),
        .p2_tx_data    (tx_data[2]),
        .p3_rx_fclk    (rx_fclk[3]),
        .p3_rx_rst_n   (rx_rst_n[3]),
        .p3_rx_data    (rx_data[3]),
        .p3_tx_clk     (tx_clk[3]),
        .p3_tx_rst_n   (tx_rst_n[3]),
        .p3_tx_fclk    (tx_fclk[3]),
        .p3_tx_data    (tx_data[3]),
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
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (29'd0),
        .scan_out      (scan_out)
    );

    // Run settings
    string test_name = "workload";
    int seed = 1;
    real watchdog_ns = 60000.0;
    bit run_started = 1'b0;
    bit ring_done = 1'b0;
    longint block_arms [PORTS] = '{0, 0, 0, 0};
    int reset_cycles [PORTS] = '{0, 0, 0, 0};

    // Mesh-in readiness may return only after the remote end has armed
    // again, because the block cannot be active before it sees active 1.
    always @(posedge core_clk) begin
        if (run_started) begin
            for (int port = 0; port < PORTS; port++) begin
                if (!core_rst_n || !rx_rst_n[port] || !tx_rst_n[port]) begin
                    reset_cycles[port]++;
                    if (reset_cycles[port] >= 4) begin
                        mesh.port_blocked[port] = 1'b1;
                    end
                end else begin
                    reset_cycles[port] = 0;
                    if (mesh.port_blocked[port] && link_end[port].arms > block_arms[port]) begin
                        mesh.port_blocked[port] = 1'b0;
                    end
                end
            end
            if (!mesh.core_quiet && $isunknown({tx_fclk[0], tx_fclk[1], tx_fclk[2], tx_fclk[3]})) begin
                fail("pN_tx_fclk unknown out of reset");
            end
        end
    end

    // Transmit request store. An accept frees its entry in the store within
    // STORE_FREE_NS of leaving the remote, so a port whose mesh requests
    // minus those accepts is below TX_REQ_STORE has a free entry, and its
    // mesh_in_ready for REQ must then be high within STORE_READY_NS while a
    // request waits at mesh in. Judged only in a phase without resets.
    localparam real STORE_FREE_NS = 20.0;
    localparam real STORE_READY_NS = 20.0;
    bit store_check = 1'b0;
    longint store_base [PORTS];
    longint store_accepts [PORTS];
    real store_waiting_since [PORTS];

    function automatic void start_store_check();
        for (int port = 0; port < PORTS; port++) begin
            store_base[port] = mesh.in_by_index[4 * port + CLS_REQ];
            store_accepts[port] = 0;
            store_waiting_since[port] = $realtime;
            link_end[port].accept_sent_ns.delete();
        end
        store_check = 1'b1;
    endfunction

    always @(posedge core_clk) begin
        if (store_check) begin
            for (int port = 0; port < PORTS; port++) begin
                longint held;
                while (link_end[port].accept_sent_ns.size() > 0 &&
                       link_end[port].accept_sent_ns[0] < $realtime - STORE_FREE_NS) begin
                    void'(link_end[port].accept_sent_ns.pop_front());
                    store_accepts[port]++;
                end
                held = mesh.in_by_index[4 * port + CLS_REQ] - store_base[port] - store_accepts[port];
                if (mesh_in_ready[4 * port + CLS_REQ] || mesh.pending[4 * port + CLS_REQ].size() == 0 ||
                    held >= TX_REQ_STORE) begin
                    store_waiting_since[port] = $realtime;
                end else if ($realtime - store_waiting_since[port] > STORE_READY_NS) begin
                    fail($sformatf("port %0d: mesh_in_ready for REQ low for %0.0f ns with at most %0d of %0d request store entries in use",
                                   port, STORE_READY_NS, held, TX_REQ_STORE));
                    store_waiting_since[port] = $realtime;
                end
            end
        end
    end

    // First beat after a transmit reset. The transmit lanes of port N leave
    // reset when pN_tx_rst_n and core_rst_n are both high, and the first
    // beat must then leave on rising tx_clk edge TX_FIRST_EDGE_MIN or
    // TX_FIRST_EDGE_MAX after that moment. tx_data is zero until then, and
    // beat 0 of a NULL flit never is.
    int first_beat_edges [PORTS][TX_FIRST_EDGE_MAX + 1] = '{default: '{default: 0}};

    for (genvar port = 0; port < PORTS; port++) begin : g_first_beat
        logic lanes_up;

        assign lanes_up = tx_rst_n[port] && core_rst_n;

        initial begin
            forever begin
                int edges;
                bit seen;
                @(posedge lanes_up);
                edges = 0;
                seen = 1'b0;
                while (lanes_up && !seen && edges < TX_FIRST_EDGE_MAX) begin
                    @(posedge tx_clk[port] or negedge lanes_up);
                    if (lanes_up) begin
                        edges++;
                        @(negedge tx_clk[port]);
                        seen = (tx_data[port] != '0);
                    end
                end
                if (lanes_up && !finishing) begin
                    if (!seen) begin
                        fail($sformatf("port %0d: no beat on pN_tx_data within %0d tx_clk edges of the transmit reset's end",
                                       port, TX_FIRST_EDGE_MAX));
                    end else if (edges < TX_FIRST_EDGE_MIN) begin
                        fail($sformatf("port %0d: first beat after the transmit reset's end on tx_clk edge %0d, expected %0d or %0d",
                                       port, edges, TX_FIRST_EDGE_MIN, TX_FIRST_EDGE_MAX));
                    end else begin
                        first_beat_edges[port][edges]++;
                    end
                end
            end
        end
    end

    // Watchdog
    initial begin
        #(1.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
    end

    // Reset bookkeeping: what each reset may take with it
    function automatic void note_port_reset(int port, bit transmit);
        link_end[port].down_expected = 1'b1;
        model.link_cut(port, $realtime);
        block_arms[port] = link_end[port].arms;
        if (transmit) begin
            link_end[port].tx_disturbed = 1'b1;
            link_end[port].tx_quiet_after_ns = 1.0e18;
        end
    endfunction

    task automatic assert_resets(bit core, bit [3:0] rx, bit [3:0] tx, bit ring);
        if (core) begin
            core_rst_n = 1'b0;
            mesh.core_quiet = 1'b1;
            mesh.flush();
            model.core_reset();
            for (int port = 0; port < PORTS; port++) begin
                note_port_reset(port, 1'b1);
            end
            fork
                begin
                    repeat (2) @(posedge core_clk);
                    if (!core_rst_n) begin
                        mesh.core_blocked = 1'b1;
                    end
                end
            join_none
        end
        for (int port = 0; port < PORTS; port++) begin
            if (rx[port]) begin
                rx_rst_n[port] = 1'b0;
                note_port_reset(port, 1'b0);
            end
            if (tx[port]) begin
                tx_rst_n[port] = 1'b0;
                note_port_reset(port, 1'b1);
            end
        end
        if (ring) begin
            ring_rst_n = 1'b0;
            u_ring.reset_window();
            u_ring.hold = 1'b1;
        end
    endtask

    task automatic release_resets(bit core, bit [3:0] rx, bit [3:0] tx, bit ring);
        if (core) begin
            core_rst_n = 1'b1;
            mesh.core_quiet = 1'b0;
            mesh.core_blocked = 1'b0;
        end
        for (int port = 0; port < PORTS; port++) begin
            if (rx[port]) begin
                rx_rst_n[port] = 1'b1;
            end
            if (tx[port]) begin
                tx_rst_n[port] = 1'b1;
            end
            if (core || tx[port]) begin
                link_end[port].tx_quiet_after_ns = $realtime + 100.0;
            end
        end
        if (ring) begin
            ring_rst_n = 1'b1;
        end
    endtask

    // Links
    task automatic wait_active(bit [3:0] ports, real timeout_ns, string what);
        real start;
        bit all_active;
        start = $realtime;
        all_active = 1'b0;
        while (!all_active && $realtime - start < timeout_ns) begin
            #(10.0);
            all_active = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                if (ports[port] && link_end[port].state != LINK_ACTIVE) begin
                    all_active = 1'b0;
                end
            end
        end
        if (!all_active) begin
            for (int port = 0; port < PORTS; port++) begin
                if (ports[port] && link_end[port].state != LINK_ACTIVE) begin
                    fail($sformatf("%s: port %0d link not active after %0.0f ns (remote state %0d, locked %0b, partner locked %0b active %0b)",
                                   what, port, timeout_ns, link_end[port].state, link_end[port].rx_locked,
                                   link_end[port].partner_locked, link_end[port].partner_active));
                end
            end
        end
    endtask

    // The link must have gone down and come back since the given count
    task automatic wait_relinked(int port, longint activations_before, real timeout_ns, string what);
        real start;
        start = $realtime;
        while ((link_end[port].activations <= activations_before || link_end[port].state != LINK_ACTIVE) &&
               $realtime - start < timeout_ns) begin
            #(10.0);
        end
        if (link_end[port].activations <= activations_before || link_end[port].state != LINK_ACTIVE) begin
            fail($sformatf("%s: port %0d link did not go down and come back within %0.0f ns (remote state %0d)",
                           what, port, timeout_ns, link_end[port].state));
        end
    endtask

    // Power-on: every reset asserted, remotes on, then released.
    // A remote or a port's PHY can be held back to come up later.
    task automatic bring_up(bit [3:0] remote_late = 4'b0000, bit [3:0] phy_late = 4'b0000,
                            real late_ns = 1000.0);
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].tx_quiet_after_ns = 1.0e18;
            if (!remote_late[port]) begin
                link_end[port].start();
            end
        end
        run_started = 1'b1;
        #(40.0);
        release_resets(1'b1, ~phy_late, ~phy_late, 1'b1);
        if (remote_late != 0 || phy_late != 0) begin
            #(late_ns);
            for (int port = 0; port < PORTS; port++) begin
                if (remote_late[port]) begin
                    if (link_end[port].locks != 0 || mesh.port_blocked[port] == 1'b0) begin
                        fail($sformatf("port %0d: link came up before its remote started", port));
                    end
                    link_end[port].start();
                end
            end
            release_resets(1'b0, phy_late, phy_late, 1'b0);
        end
        wait_active(4'hF, 4000.0, "bring-up");
    endtask

    // Traffic settings
    function automatic void remote_traffic(int req, int snp, int rsp, int dat, bit strict = 1'b0,
                                           int retry_percent = 0);
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].weight[CLS_REQ] = req;
            link_end[port].weight[CLS_SNP] = snp;
            link_end[port].weight[CLS_RSP] = rsp;
            link_end[port].weight[CLS_DAT] = dat;
            link_end[port].strict_mix = strict;
            link_end[port].retry_percent = retry_percent;
            link_end[port].gen_left = -1;
            link_end[port].gen_enable = 1'b1;
        end
    endfunction

    function automatic void mesh_plain_traffic(int percent);
        for (int index = 0; index < 16; index++) begin
            mesh.plain_percent[index] = percent;
        end
        mesh.plain_left = (percent > 0) ? -1 : 0;
    endfunction

    function automatic void mesh_ready_all(int percent);
        for (int cls = 0; cls < 4; cls++) begin
            mesh.ready_percent[cls] = percent;
        end
    endfunction

    function automatic bit quiet();
        if (model.board.total_mandatory() != 0 || !mesh.idle() || model.entries_in_use() != 0) begin
            return 1'b0;
        end
        for (int port = 0; port < PORTS; port++) begin
            if (!link_end[port].idle()) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Stop new traffic, let everything complete, then check the credits
    task automatic drain(real timeout_ns);
        real start;
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].gen_enable = 1'b0;
        end
        mesh.plain_left = 0;
        mesh_ready_all(100);
        mesh.complete_enable = 1'b1;
        void'(mesh.release_completions(-1, 1 << 30));
        start = $realtime;
        while (!quiet() && $realtime - start < timeout_ns) begin
            #(20.0);
        end
        if (!quiet()) begin
            fail($sformatf("drain: not quiet after %0.0f ns: %0d messages owed, %0d entries in use, mesh %0d pending %0d held",
                           timeout_ns, model.board.total_mandatory(), model.entries_in_use(),
                           mesh.pending_count(), mesh.held_completions.size()));
            for (int port = 0; port < PORTS; port++) begin
                $display("  port %0d: state %0d, own requests %0d, block requests %0d, answers %0d, awaiting answers %0d, resends %0d",
                         port, link_end[port].state, link_end[port].tag_addr.num(),
                         link_end[port].block_requests.num(), link_end[port].answers.size(),
                         link_end[port].answer_wait.size(), link_end[port].resend_queue.size());
            end
        end
        #(100.0);
        for (int port = 0; port < PORTS; port++) begin
            if (link_end[port].state == LINK_ACTIVE) begin
                check_rest_credits(port, "after drain");
            end
        end
    endtask

    // An idle remote must get back every place of every class
    task automatic check_rest_credits(int port, string what);
        real start;
        start = $realtime;
        while (!link_end[port].credits_full() && $realtime - start < 500.0) begin
            #(10.0);
        end
        if (!link_end[port].credits_full()) begin
            fail($sformatf("%s: port %0d credits at rest REQ %0d SNP %0d RSP %0d DAT %0d, expected %0d %0d %0d %0d",
                           what, port, link_end[port].credits[CLS_REQ], link_end[port].credits[CLS_SNP],
                           link_end[port].credits[CLS_RSP], link_end[port].credits[CLS_DAT],
                           REQ_CREDITS, SNP_CREDITS, RSP_CREDITS, DAT_GRANTS));
        end
    endtask

    // Register checks, posted together so that the ring carries them at once
    typedef struct {
        int        id;
        int        node;
        bit [7:0]  addr;
        bit [31:0] mask;
        bit [31:0] value;
        string     what;
    } reg_check_t;

    reg_check_t reg_checks[$];

    function automatic void reg_expect(int node, bit [7:0] addr, bit [31:0] mask, bit [31:0] value,
                                       string what);
        reg_check_t check;
        check.id = u_ring.post(node, 1'b0, addr, '0);
        check.node = node;
        check.addr = addr;
        check.mask = mask;
        check.value = value;
        check.what = what;
        reg_checks.push_back(check);
    endfunction

    function automatic void reg_write(int node, bit [7:0] addr, bit [31:0] value, string what);
        reg_check_t check;
        check.id = u_ring.post(node, 1'b1, addr, value);
        check.node = node;
        check.addr = addr;
        check.mask = '1;
        check.value = value;
        check.what = what;
        reg_checks.push_back(check);
    endfunction

    task automatic reg_check_all();
        while (reg_checks.size() > 0) begin
            reg_check_t check;
            bit [31:0] data;
            bit ok;
            check = reg_checks.pop_front();
            // A packet lost outside a ring reset window has failed in collect
            u_ring.collect(check.id, data, ok);
            if (ok && (data & check.mask) != check.value) begin
                fail($sformatf("register %s (node %0d addr %h) reads %h, expected %h under mask %h",
                               check.what, check.node, check.addr, data & check.mask, check.value, check.mask));
            end
        end
    endtask

    // Registers at rest, all links active. Message counters are exact only
    // when no reset has cleared either end since power-on, and are read
    // only in the full check.
    task automatic check_rest_registers(bit full);
        reg_expect(TOP_NODE, REG_TRACKER_FREE, 32'h3FF, TRACKER_ENTRIES, "TRACKER_FREE");
        reg_expect(TOP_NODE, REG_LINES_FREE, 32'h1FF, DATA_LINES - PORTS * DAT_GRANTS, "LINES_FREE");
        reg_expect(TOP_NODE, REG_RETRY_WAITING, 32'h3F3F, 0, "RETRY_WAITING");
        for (int port = 0; port < PORTS; port++) begin
            reg_expect(port, REG_LINK_STATUS, 32'h1F, 32'h1E, $sformatf("port %0d LINK_STATUS", port));
            if (full) begin
                reg_expect(port, REG_CRC_ERRORS, 32'hFFFF, 0, $sformatf("port %0d CRC_ERRORS", port));
                reg_expect(port, REG_RX_MESSAGES, '1, 32'(link_end[port].sent_messages),
                           $sformatf("port %0d RX_MESSAGES", port));
                reg_expect(port, REG_TX_MESSAGES, '1, 32'(link_end[port].received_messages),
                           $sformatf("port %0d TX_MESSAGES", port));
            end
        end
        if (full) begin
            reg_expect(TOP_NODE, REG_MESH_OUT_FLITS, '1, 32'(mesh.out_since_core_reset), "MESH_OUT_FLITS");
        end
        reg_check_all();
    endtask

    // Every node's scratch register, unknown addresses, passed-on packets
    task automatic check_register_access();
        bit [31:0] pattern [5];
        u_ring.check_delay = 1'b1;
        for (int node = 0; node <= TOP_NODE; node++) begin
            pattern[node] = rand32();
            reg_write(node, REG_SCRATCH, pattern[node], $sformatf("node %0d SCRATCH write", node));
        end
        for (int node = 0; node <= TOP_NODE; node++) begin
            reg_expect(node, REG_SCRATCH, '1, pattern[node], $sformatf("node %0d SCRATCH", node));
            reg_write(node, 8'h7C, 32'hFFFF_FFFF, $sformatf("node %0d unknown address write", node));
            reg_expect(node, 8'h7C, '1, 0, $sformatf("node %0d unknown address", node));
        end
        reg_check_all();
        begin
            int id;
            bit [31:0] data;
            bit ok;

            // No node 6, and op 3 is passed on untouched
            id = u_ring.post(6, 1'b0, REG_SCRATCH, 32'h1234_5678);
            u_ring.collect(id, data, ok);
            id = u_ring.post(1, 1'b0, REG_SCRATCH, 32'h0BAD_CAFE, 3);
            u_ring.collect(id, data, ok);
        end
        u_ring.check_delay = 1'b0;
    endtask

    task automatic measure(int warmup, int window, output real per_kcycle);
        longint start;
        repeat (warmup) @(posedge core_clk);
        start = mesh.out_count;
        repeat (window) @(posedge core_clk);
        per_kcycle = real'(mesh.out_count - start) * 1000.0 / real'(window);
    endtask

    // Reset pulse of at least the given length. The release falls a chosen
    // offset after a core_clk edge, and with a core or transmit reset the
    // mesh offers a message toward access_port in the first cycle after it.
    task automatic reset_pulse(bit core, bit [3:0] rx, bit [3:0] tx, bit ring, real length_ns,
                               real ring_length_ns, real offset_ns, int access_port);
        longint activations [PORTS];
        for (int port = 0; port < PORTS; port++) begin
            activations[port] = link_end[port].activations;
        end
        assert_resets(core, rx, tx, ring);
        if (access_port >= 0) begin
            mesh.make_plain(4 * access_port + CLS_SNP);
        end
        if (core || rx != 0 || tx != 0) begin
            #(length_ns);
            @(posedge core_clk);
            if (access_port >= 0 && (core || tx != 0)) begin
                mesh.force_present = 1'b1;
                mesh.force_port = access_port;
            end
            #(offset_ns + 0.001);
            release_resets(core, rx, tx, 1'b0);
        end
        if (ring) begin
            if (core || rx != 0 || tx != 0) begin
                #(ring_length_ns - length_ns);
            end else begin
                #(ring_length_ns);
            end

            // A packet whose first byte meets the first ring_clk edge after
            // the release: it may be dropped whole, or served correctly
            u_ring.hold = 1'b1;
            void'(u_ring.post(TOP_NODE, 1'b0, REG_SCRATCH, '0, -1, 1'b1));
            @(posedge ring_clk);
            u_ring.hold = 1'b0;
            @(negedge ring_clk);
            #(0.001);
            release_resets(1'b0, 4'b0000, 4'b0000, 1'b1);
        end
        if (core || rx != 0 || tx != 0) begin
            for (int port = 0; port < PORTS; port++) begin
                if (core || rx[port] || tx[port]) begin
                    wait_relinked(port, activations[port], 6000.0, "after reset");
                end
            end
            wait_active(4'hF, 6000.0, "after reset");
        end
    endtask

    // Runs

    task automatic run_workload();
        real figure;
        bring_up();
        remote_traffic(1, 1, 1, 1, 1'b1);

        // The ring is checked while the links carry the workload
        ring_done = 1'b0;
        fork
            begin
                check_register_access();
                ring_done = 1'b1;
            end
        join_none
        measure(1000, 6000, figure);
        $display("FIGURE mesh_flits_per_kcycle %0d", int'(figure));
        for (int port = 0; port < PORTS; port++) begin
            longint low;
            longint high;
            low = link_end[port].sent[0];
            high = link_end[port].sent[0];
            for (int cls = 1; cls < 4; cls++) begin
                low = (link_end[port].sent[cls] < low) ? link_end[port].sent[cls] : low;
                high = (link_end[port].sent[cls] > high) ? link_end[port].sent[cls] : high;
            end
            if (high - low > 1) begin
                fail($sformatf("port %0d: class counts not equal (%0d to %0d)", port, low, high));
            end
        end
        while (!ring_done) begin
            #(20.0);
        end
        drain(8000.0);
        check_rest_registers(1'b1);
    endtask

    task automatic run_all_req();
        real figure;
        bring_up();
        remote_traffic(1, 0, 0, 0);
        mesh.complete_min_cycles = 1;
        mesh.complete_max_cycles = 4;
        measure(1000, 3000, figure);
        $display("FIGURE all_req_flits_per_kcycle %0d", int'(figure));
        drain(6000.0);
        check_rest_registers(1'b0);
    endtask

    task automatic wait_answered(int port, real timeout_ns, string what);
        real start;
        start = $realtime;
        while ((link_end[port].gen_left != 0 || link_end[port].answer_wait.size() != 0 ||
                link_end[port].resend_queue.size() != 0) && $realtime - start < timeout_ns) begin
            #(10.0);
        end
        if (link_end[port].gen_left != 0 || link_end[port].answer_wait.size() != 0) begin
            fail($sformatf("%s: port %0d still has %0d requests to send and %0d unanswered",
                           what, port, link_end[port].gen_left, link_end[port].answer_wait.size()));
        end
        #(40.0);
    endtask

    task automatic requests_from(int port, int count, real gap_ns);
        link_end[port].weight = '{1, 0, 0, 0};
        link_end[port].req_gap_ns = gap_ns;
        link_end[port].gen_left = count;
        link_end[port].gen_enable = 1'b1;
    endtask

    // Port 1 is the second of its pair and allocates from the top, so
    // filling the shared pool takes it down into the low entries. Its link
    // then resets with every entry open: all of them turn orphan and none of
    // their completions may reach the new link. A second link reset starts
    // the port's counts again from what the orphans left, which must be
    // nothing, so the port keeps its full floor afterwards.
    task automatic high_side_fill(int shared_entries);
        mesh.complete_enable = 1'b0;
        requests_from(1, TRACKER_FLOOR + shared_entries, 0.0);
        wait_answered(1, 8000.0, "port 1 fill");
        reset_pulse(1'b0, 4'b0010, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
        drain(10000.0);
        reset_pulse(1'b0, 4'b0010, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
    endtask

    // Tracker full: floors, retries, and reservations oldest first
    // The tracker full: port 0 at its floor, the shared pool and eight
    // retried requesters, the other ports at their floors
    task automatic tracker_full();
        int shared_entries;
        bring_up();
        model.tracker_exact = 1'b1;
        shared_entries = TRACKER_ENTRIES - PORTS * TRACKER_FLOOR;
        high_side_fill(shared_entries);
        mesh.complete_enable = 1'b0;

        // Port 0 takes its floor and the whole shared pool, then 8 retries
        requests_from(0, TRACKER_FLOOR + shared_entries + REQ_CREDITS, 0.0);
        wait_answered(0, 8000.0, "port 0 fill");
        if (link_end[0].retried_unsent != REQ_CREDITS) begin
            fail($sformatf("port 0: %0d retried requests waiting, expected %0d", link_end[0].retried_unsent,
                           REQ_CREDITS));
        end

        // The other ports still get their floors, spaced apart
        requests_from(1, TRACKER_FLOOR + 1, 25.0);
        wait_answered(1, 4000.0, "port 1 floor");
        requests_from(2, TRACKER_FLOOR + 2, 25.0);
        wait_answered(2, 4000.0, "port 2 floor");

        // A link reset flushes port 2's two retried requesters in one go,
        // and both places must come back as credits
        reset_pulse(1'b0, 4'b0100, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
        check_rest_credits(2, "port 2 after a link reset with two retried requesters");
        requests_from(3, TRACKER_FLOOR, 25.0);
        wait_answered(3, 4000.0, "port 3 floor");
        reg_expect(TOP_NODE, REG_TRACKER_FREE, 32'h3FF, 0, "TRACKER_FREE, tracker full");
        reg_expect(TOP_NODE, REG_RETRY_WAITING, 32'h3F3F, REQ_CREDITS + 1,
                   "RETRY_WAITING, tracker full");
        reg_check_all();
    endtask

    task automatic run_tracker();
        tracker_full();

        // A freed entry under its own port's floor is kept for that port
        void'(mesh.release_completions(3, 1));
        #(200.0);
        requests_from(3, 1, 0.0);
        wait_answered(3, 2000.0, "port 3 kept entry");

        // Under its floor with a retried requester: its own oldest first
        void'(mesh.release_completions(1, 1));
        #(200.0);

        // Above the floor: the oldest of all ports, one entry at a time
        for (int step = 0; step < REQ_CREDITS + 2; step++) begin
            void'(mesh.release_completions(0, 1));
            #(120.0);
        end
        if (model.tracker.waiting() != 0 || model.tracker.grants.size() != 0) begin
            fail($sformatf("tracker: %0d requesters still waiting and %0d grants not seen",
                           model.tracker.waiting(), model.tracker.grants.size()));
        end
        for (int port = 0; port < PORTS; port++) begin
            if (link_end[port].retried_unsent != 0) begin
                fail($sformatf("port %0d: %0d retried requests never granted", port,
                               link_end[port].retried_unsent));
            end
        end

        // Retried requesters in counts of 2, 3, 6 and 7, flushed by one
        // link reset of every port, so that each port frees several places
        // in one cycle
        for (int port = 0; port < PORTS; port++) begin
            int target;
            target = (port < 2) ? port + 2 : port + 4;
            for (int attempt = 0; attempt < 3 * REQ_CREDITS && link_end[port].retried_unsent < target; attempt++) begin
                requests_from(port, target - link_end[port].retried_unsent, 0.0);
                wait_answered(port, 2000.0, "retried requesters before a link reset");
            end
            if (link_end[port].retried_unsent != target) begin
                fail($sformatf("port %0d: %0d retried requesters, expected %0d before the link reset",
                               port, link_end[port].retried_unsent, target));
            end
        end
        reset_pulse(1'b0, 4'hF, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
        for (int port = 0; port < PORTS; port++) begin
            check_rest_credits(port, "after a link reset that flushed retried requesters");
        end
        drain(10000.0);
        check_rest_registers(1'b0);
    endtask

    // Mesh stalled with the tracker full: the retry queue stays bounded
    // Oldest first across many stamps: port 3 at its floor cycles its own
    // retried requesters through releases while port 0's requesters keep
    // waiting, then a fresh requester of port 2 competes with them for an
    // entry that port 0 frees above its floor. Port 0's requester is the
    // oldest eligible one and must get the grant.
    task automatic run_age_wrap();
        tracker_full();
        for (int round = 0; round < 10; round++) begin
            real start;
            requests_from(3, REQ_CREDITS, 0.0);
            start = $realtime;
            while (link_end[3].retried_unsent != REQ_CREDITS && $realtime - start < 2000.0) begin
                #(10.0);
            end
            void'(mesh.release_completions(3, REQ_CREDITS));
            wait_answered(3, 4000.0, "port 3 round");
        end
        requests_from(2, 1, 0.0);
        #(300.0);
        void'(mesh.release_completions(0, 1));
        #(300.0);
    endtask

    task automatic run_retry_stall();
        real start;
        bit settled;
        bring_up();
        mesh.complete_enable = 1'b0;
        mesh.ready_percent[CLS_REQ] = 0;
        remote_traffic(1, 0, 0, 0);
        start = $realtime;
        settled = 1'b0;
        while (!settled && $realtime - start < 6000.0) begin
            #(50.0);
            settled = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                if (link_end[port].retried_unsent != REQ_CREDITS) begin
                    settled = 1'b0;
                end
            end
        end
        if (!settled) begin
            fail("retry stall: not every port reached its REQ_CREDITS retried requests");
        end
        #(1000.0);
        reg_expect(TOP_NODE, REG_TRACKER_FREE, 32'h3FF, 0, "TRACKER_FREE, mesh stalled");
        reg_expect(TOP_NODE, REG_RETRY_WAITING, 32'h3F3F, PORTS * REQ_CREDITS,
                   "RETRY_WAITING, mesh stalled");
        reg_check_all();
        mesh.ready_percent[CLS_REQ] = 100;
        mesh.complete_enable = 1'b1;
        void'(mesh.release_completions(-1, 1 << 30));
        #(1000.0);
        drain(10000.0);
        check_rest_registers(1'b0);
    endtask

    // Fourfold contention on one bank. Each port's granted lines rotate
    // over the banks from a start bank of its own, so port p first sends
    // 3 - p lines alone and the next lines of all four ports then fall in
    // one bank. Every port then sends data at line rate at once, so each
    // half SRAM takes four writes in the same cycles.
    task automatic dat_one_bank();
        real start;
        bit sent;
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].weight = '{0, 0, 0, 1};
            link_end[port].strict_mix = 1'b0;
            link_end[port].gen_left = 3 - port;
            link_end[port].gen_enable = 1'b1;
        end
        #(200.0);
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].gen_left = 48;
        end
        start = $realtime;
        sent = 1'b0;
        while (!sent && $realtime - start < 3000.0) begin
            #(20.0);
            sent = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                if (link_end[port].gen_left != 0) begin
                    sent = 1'b0;
                end
            end
        end
        if (!sent) begin
            fail("one bank: the remotes could not send their lines");
        end
        #(300.0);
    endtask

    // Every data line full behind a stalled mesh DAT ready, then drained
    task automatic run_lines_full();
        real start;
        bit full;
        longint other_before [3];
        int total;

        // Receive clocks in phase, so the four ports' halves meet at the
        // crossbar in the same cycle
        for (int port = 0; port < PORTS; port++) begin
            clock_start_ns[CLOCK_RX + port] = 0.2;
        end
        bring_up();
        dat_one_bank();
        mesh.ready_percent[CLS_DAT] = 0;
        remote_traffic(1, 1, 1, 4);
        start = $realtime;
        full = 1'b0;
        while (!full && $realtime - start < 12000.0) begin
            #(100.0);
            total = 0;
            full = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                total += int'(link_end[port].sent[CLS_DAT] -
                              model.board.delivered[ccm_scoreboard::stream(DIR_UP, port, CLS_DAT)]);
                if (link_end[port].credits[CLS_DAT] != 0) begin
                    full = 1'b0;
                end
            end
            if (total != DATA_LINES) begin
                full = 1'b0;
            end
        end
        if (!full) begin
            fail($sformatf("lines full: %0d lines held behind the stalled mesh, expected %0d", total, DATA_LINES));
        end
        for (int port = 0; port < PORTS; port++) begin
            longint held_lines;
            held_lines = link_end[port].sent[CLS_DAT] -
                         model.board.delivered[ccm_scoreboard::stream(DIR_UP, port, CLS_DAT)];
            if (held_lines > DAT_HDR_DEPTH + 1) begin
                fail($sformatf("port %0d holds %0d lines, more than its DAT header queue", port, held_lines));
            end
        end

        // Requests, snoops and responses go on while data waits
        for (int cls = 0; cls < 3; cls++) begin
            other_before[cls] = mesh.out_by_class[cls];
        end
        reg_expect(TOP_NODE, REG_LINES_FREE, 32'h1FF, 0, "LINES_FREE, all lines full");
        reg_check_all();
        for (int cls = 0; cls < 3; cls++) begin
            if (mesh.out_by_class[cls] - other_before[cls] < 50) begin
                fail($sformatf("mesh out %s moved only %0d flits while DAT was stalled", class_name(cls),
                               mesh.out_by_class[cls] - other_before[cls]));
            end
        end
        mesh.ready_percent[CLS_DAT] = 100;
        #(500.0);
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // CRC error, STOPPED, link reset, relock, then full rate again
    task automatic run_crc_error();
        longint activations;
        longint sent_before [PORTS];
        real average;
        bring_up();
        remote_traffic(1, 1, 1, 1);
        mesh_plain_traffic(1);
        #(1000.0);
        link_end[2].corrupt_type = FLIT_DAT1;
        link_end[2].corrupt_next = 1'b1;
        activations = link_end[2].activations;
        #(500.0);
        if (link_end[2].state == LINK_ACTIVE) begin
            fail("port 2: link still active after a CRC error");
        end
        reg_expect(2, REG_LINK_STATUS, 32'h3, LINK_STOPPED, "port 2 LINK_STATUS after CRC error");
        reg_expect(2, REG_CRC_ERRORS, 32'hFFFF, 1, "port 2 CRC_ERRORS after CRC error");
        reg_expect(1, REG_LINK_STATUS, 32'h1F, 32'h1E, "port 1 LINK_STATUS");
        reg_check_all();
        if (link_end[2].state == LINK_ACTIVE) begin
            fail("port 2: link came back without a link reset");
        end
        reset_pulse(1'b0, 4'b0100, 4'b0100, 1'b0, 20.0, 0.0, 0.3, -1);
        wait_relinked(2, activations, 4000.0, "link reset after CRC error");
        reg_expect(2, REG_CRC_ERRORS, 32'hFFFF, 0, "port 2 CRC_ERRORS after link reset");
        reg_expect(2, REG_LINK_STATUS, 32'h1F, 32'h1E, "port 2 LINK_STATUS after link reset");
        reg_check_all();
        for (int port = 0; port < PORTS; port++) begin
            sent_before[port] = link_end[port].sent_messages;
        end
        #(2000.0);
        average = 0.0;
        for (int port = 0; port < PORTS; port++) begin
            if (port != 2) begin
                average += real'(link_end[port].sent_messages - sent_before[port]) / 3.0;
            end
        end
        if (real'(link_end[2].sent_messages - sent_before[2]) < 0.9 * average) begin
            fail($sformatf("port 2: %0d messages in 2 us after relock, the other ports %0.0f",
                           link_end[2].sent_messages - sent_before[2], average));
        end
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // SNP, RSP and DAT messages held behind a stalled mesh while every link
    // resets. The ports keep them and, once the links are back, owe only the
    // places that are left, so no remote may hold more credits than places.
    task automatic held_over_link_reset();
        real start;
        bit sent;
        for (int cls = CLS_SNP; cls <= CLS_DAT; cls++) begin
            mesh.ready_percent[cls] = 0;
        end
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].weight = '{0, 1, 1, 1};
            link_end[port].strict_mix = 1'b0;
            link_end[port].gen_left = 3 * (port + 2);
            link_end[port].gen_enable = 1'b1;
        end
        start = $realtime;
        sent = 1'b0;
        while (!sent && $realtime - start < 2000.0) begin
            #(20.0);
            sent = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                if (link_end[port].gen_left != 0) begin
                    sent = 1'b0;
                end
            end
        end
        if (!sent) begin
            fail("held over a link reset: the remotes could not send their messages");
        end
        #(100.0);
        reset_pulse(1'b0, 4'hF, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
        #(300.0);
        for (int cls = CLS_SNP; cls <= CLS_DAT; cls++) begin
            mesh.ready_percent[cls] = 100;
        end
        for (int port = 0; port < PORTS; port++) begin
            check_rest_credits(port, "after messages held over a link reset");
        end
    endtask

    // Each reset alone in mid-traffic, with an access right after it ends
    task automatic run_resets_alone();
        bring_up();
        held_over_link_reset();
        remote_traffic(1, 1, 1, 1, 1'b0, 20);
        mesh_plain_traffic(2);
        #(600.0);
        reset_pulse(1'b1, 4'b0000, 4'b0000, 1'b0, 30.0, 0.0, 0.0, 1);
        #(400.0);

        // Ring reset in the middle of register traffic: packets in flight
        // may be lost, never answered wrongly
        for (int count = 0; count < 6; count++) begin
            reg_expect(1, REG_LINK_STATUS, 32'h1F, 32'h1E, "port 1 LINK_STATUS around a ring reset");
        end
        ring_done = 1'b0;
        fork
            begin
                reg_check_all();
                ring_done = 1'b1;
            end
        join_none
        #(500.0);
        reset_pulse(1'b0, 4'b0000, 4'b0000, 1'b1, 0.0, 60.0, 0.0, -1);
        while (!ring_done) begin
            #(20.0);
        end

        // The register checks after the ring reset run while each port's
        // receive and transmit resets come in turn. The registers are in
        // the core reset domain, which these resets leave alone.
        fork
            check_register_access();
            for (int port = 0; port < PORTS; port++) begin
                reset_pulse(1'b0, 4'(1 << port), 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
                #(300.0);
                reset_pulse(1'b0, 4'b0000, 4'(1 << port), 1'b0, 25.0, 0.0, 0.0, port);
                #(300.0);
            end
        join
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // A transmit reset of one port that ends just after a rising tx_clk
    // edge, with the next core_clk edge core_lead_ns later. Where the first
    // beat falls depends on these two phases alone.
    real core_edge_ns = 0.0;

    always @(posedge core_clk) begin
        core_edge_ns = $realtime;
    end

    task automatic tx_reset_at_phase(int port, real core_lead_ns);
        longint activations;
        real lead;
        activations = link_end[port].activations;
        assert_resets(1'b0, 4'b0000, 4'(1 << port), 1'b0);
        #(16.0);
        forever begin
            @(posedge tx_clk[port]);
            #(0.01);
            lead = core_edge_ns + core_period_ns - $realtime;
            if (lead >= core_lead_ns && lead < core_lead_ns + core_period_ns / 8.0) begin
                break;
            end
        end
        release_resets(1'b0, 4'b0000, 4'(1 << port), 1'b0);
        wait_relinked(port, activations, 6000.0, "after a transmit reset at a chosen phase");
    endtask

    // Minimum-length resets, alone and together, from a random state, with
    // the release stepped through a core_clk period in twelfths so that each
    // kind of reset meets four different phases
    task automatic run_resets_min();
        bring_up();
        remote_traffic(1, 1, 1, 1, 1'b0, 20);
        mesh_plain_traffic(2);
        for (int step = 0; step < 24; step++) begin
            real offset;
            int port;
            #(real'(rand_range(150, 400)));
            offset = real'((step + step / 6) % 12) * core_period_ns / 12.0;
            port = step % PORTS;
            case (step % 6)
                0: reset_pulse(1'b1, 4'b0000, 4'b0000, 1'b0, 16.0, 0.0, offset, port);
                1: reset_pulse(1'b0, 4'(1 << port), 4'b0000, 1'b0, 16.0, 0.0, offset, -1);
                2: reset_pulse(1'b0, 4'b0000, 4'(1 << port), 1'b0, 16.0, 0.0, offset, port);
                3: reset_pulse(1'b0, 4'b0000, 4'b0000, 1'b1, 0.0, 40.0, 0.0, -1);
                4: reset_pulse(1'b1, 4'hF, 4'hF, 1'b1, 16.0, 40.0, offset, port);
                default: reset_pulse(1'b0, 4'(1 << port), 4'(1 << port), 1'b0, 16.0, 0.0, offset, port);
            endcase
        end

        // Transmit resets ending in each eighth of a core_clk period after
        // a tx_clk edge, two for each port
        for (int step = 0; step < 8; step++) begin
            #(real'(rand_range(150, 400)));
            tx_reset_at_phase(step % PORTS, real'(step) * core_period_ns / 8.0);
        end
        #(300.0);
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // Offset clocks at line rate, late bring-up, partner restart, slower
    // receive clocks
    task automatic run_link();
        longint activations;
        longint activations_all [PORTS];

        // Ports 0 and 1 share their clock phases and offsets, and so do
        // ports 2 and 3. Each pair then has its edges at the same instants,
        // which saves passes over the design.
        clock_start_ns[CLOCK_RX + 1] = clock_start_ns[CLOCK_RX + 0];
        clock_start_ns[CLOCK_TX + 1] = clock_start_ns[CLOCK_TX + 0];
        clock_start_ns[CLOCK_RX + 3] = clock_start_ns[CLOCK_RX + 2];
        clock_start_ns[CLOCK_TX + 3] = clock_start_ns[CLOCK_TX + 2];
        clock_ppm[CLOCK_TX + 0] = 500.0;
        clock_ppm[CLOCK_TX + 1] = 500.0;
        clock_ppm[CLOCK_TX + 2] = -300.0;
        clock_ppm[CLOCK_TX + 3] = -300.0;
        clock_ppm[CLOCK_RX + 0] = -400.0;
        clock_ppm[CLOCK_RX + 1] = -400.0;
        clock_ppm[CLOCK_RX + 2] = 200.0;
        clock_ppm[CLOCK_RX + 3] = 200.0;
        bring_up(4'b0001, 4'b0010, 1000.0);
        remote_traffic(1, 1, 1, 1, 1'b0, 10);
        mesh_plain_traffic(6);

        // Mesh-out ready of every class drops at random, also under a flit
        // already offered
        mesh_ready_all(75);
        #(3000.0);

        // Partner restart: its transmitter goes quiet and the block's PHY
        // holds the receive side in reset until it comes back
        activations = link_end[2].activations;
        link_end[2].stop();
        assert_resets(1'b0, 4'b0100, 4'b0000, 1'b0);
        #(200.0);
        link_end[2].start();
        #(30.0);
        release_resets(1'b0, 4'b0100, 4'b0000, 1'b0);
        wait_relinked(2, activations, 4000.0, "partner restart");
        link_end[2].gen_enable = 1'b1;

        // A partner that is not locked keeps the block in DOWN, even with
        // the block's own receiver locked
        for (int port = 0; port < PORTS; port++) begin
            activations_all[port] = link_end[port].activations;
            note_port_reset(port, 1'b0);
            link_end[port].hide_lock = 1'b1;
            link_end[port].hide_lock_ns = $realtime;
            link_end[port].own_link_reset();
        end
        #(1000.0);
        for (int port = 0; port < PORTS; port++) begin
            reg_expect(port, REG_LINK_STATUS, 32'h1F, 32'h04, $sformatf("port %0d LINK_STATUS, partner not locked", port));
        end
        reg_check_all();
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].hide_lock = 1'b0;
        end
        for (int port = 0; port < PORTS; port++) begin
            wait_relinked(port, activations_all[port], 4000.0, "partner locked again");
            link_end[port].gen_enable = 1'b1;
        end

        // Frequencies move by some hundred ppm while running
        clock_ppm[CLOCK_RX + 2] = -400.0;
        clock_ppm[CLOCK_RX + 3] = -400.0;
        clock_ppm[CLOCK_TX + 0] = -500.0;
        clock_ppm[CLOCK_TX + 1] = -500.0;
        #(3000.0);

        // Every receive clock at 800 MHz, as from a PHY at a reduced rate
        for (int port = 0; port < PORTS; port++) begin
            clock_ppm[CLOCK_RX + port] = 250000.0;
        end
        #(800.0);
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // Mesh requests that fill every transmit request store, a link reset
    // with the stores full, and the stores filled again afterwards
    task automatic run_mesh_requests();
        bring_up();
        remote_traffic(1, 1, 1, 1);
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].answer_delay_ns = 300;
        end
        for (int round = 0; round < 3; round++) begin
            for (int port = 0; port < PORTS; port++) begin
                for (int count = 0; count < TX_REQ_STORE + 4; count++) begin
                    mesh.make_plain(4 * port + CLS_REQ);
                end
            end
            #(700.0);
            if (round == 0) begin
                reset_pulse(1'b0, 4'hF, 4'b0000, 1'b0, 25.0, 0.0, 0.0, -1);
            end
            if (round == 1) begin
                reset_pulse(1'b0, 4'b0000, 4'hF, 1'b0, 25.0, 0.0, 0.0, -1);
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].answer_delay_ns = 0;
        end
        drain(8000.0);

        // The remote retries some of the requests and grants them later, so
        // entries free out of order and the free ones lie anywhere in the
        // store, while mesh requests keep waiting for them
        start_store_check();
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].retry_percent = 50;
            link_end[port].answer_delay_ns = 60;
            link_end[port].gen_enable = 1'b1;
            mesh.plain_percent[4 * port + CLS_REQ] = 40;
        end
        mesh.plain_left = 400;
        #(1500.0);
        store_check = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].retry_percent = 0;
            link_end[port].answer_delay_ns = 0;
        end
        drain(8000.0);

        // Every entry of a full store frees alone, each port taking a
        // different position in each round
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].gen_enable = 1'b0;
        end
        for (int round = 0; round < TX_REQ_STORE / PORTS; round++) begin
            store_one_free(round * PORTS);
        end

        // Two new requests waiting for a credit in every pair of
        // neighbouring entries, the older one in the higher entry
        for (int round = 0; round < TX_REQ_STORE / PORTS; round++) begin
            fork
                store_order(0, round * PORTS);
                store_order(1, round * PORTS + 1);
                store_order(2, round * PORTS + 2);
                store_order(3, round * PORTS + 3);
            join
        end
        drain(8000.0);
        check_rest_registers(1'b0);
    endtask

    // Each port gets TX_REQ_STORE + 1 mesh requests. The remote answers
    // only once the store is full, retries all of the first TX_REQ_STORE
    // but one, at position first + port, and grants them late. The store
    // then has exactly one free entry, and the last request must reach the
    // remote through it before any grant.
    localparam int STORE_ANSWER_NS = 60;
    localparam int STORE_GRANT_NS = 200;

    task automatic store_one_free(int first);
        real start;
        bit settled;
        bit last_seen [PORTS];
        longint base [PORTS];
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].retry_plan.delete();
            for (int count = 0; count < TX_REQ_STORE; count++) begin
                link_end[port].retry_plan.push_back(count != first + port);
            end
            link_end[port].answer_delay_ns = STORE_ANSWER_NS;
            link_end[port].grant_delay_min_ns = STORE_GRANT_NS;
            link_end[port].grant_delay_max_ns = STORE_GRANT_NS;
            base[port] = link_end[port].received[CLS_REQ];
            last_seen[port] = 1'b0;
            for (int count = 0; count <= TX_REQ_STORE; count++) begin
                mesh.make_plain(4 * port + CLS_REQ);
            end
        end
        start = $realtime;
        settled = 1'b0;
        while (!settled && $realtime - start < 2000.0) begin
            #(10.0);
            settled = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                if (!last_seen[port] && link_end[port].received[CLS_REQ] - base[port] > TX_REQ_STORE) begin
                    last_seen[port] = 1'b1;
                    if (link_end[port].grants_due.size() != TX_REQ_STORE - 1) begin
                        fail($sformatf("port %0d: request %0d of a full store accepted alone, but the next mesh request left only after a grant",
                                       port, first + port));
                    end
                end
                if (mesh.pending[4 * port + CLS_REQ].size() != 0 || link_end[port].block_requests.num() != 0 ||
                    link_end[port].answers.size() != 0 || link_end[port].grants_due.size() != 0) begin
                    settled = 1'b0;
                end
            end
        end
        if (!settled) begin
            fail($sformatf("requests %0d to %0d of full stores accepted alone: mesh requests still open after 2000 ns",
                           first, first + PORTS - 1));
        end
        for (int port = 0; port < PORTS; port++) begin
            link_end[port].retry_plan.delete();
            link_end[port].answer_delay_ns = 0;
            link_end[port].grant_delay_min_ns = 20;
            link_end[port].grant_delay_max_ns = 200;
        end
    endtask

    // New requests leave the store oldest first. With the remote's REQ
    // credits held back, the port's credits are first spent down to
    // low + 1 by requests that the remote accepts. Then low requests are
    // retried, the next one takes entry low and the last credit and is
    // accepted late, and one more waits for a credit in entry low + 1. A
    // request offered once that accept is in takes entry low, and when the
    // credits come back the two must leave in their mesh order, which the
    // scoreboard checks.
    localparam int STORE_ORDER_GRANT_NS = 350;

    task automatic store_order(int port, int low);
        longint base;
        int spend;
        real start;
        if (low + 1 >= TX_REQ_STORE) begin
            return;
        end
        link_end[port].req_credits_held = 1'b1;
        link_end[port].grant_delay_min_ns = STORE_ORDER_GRANT_NS;
        link_end[port].grant_delay_max_ns = STORE_ORDER_GRANT_NS;
        base = link_end[port].received[CLS_REQ];
        spend = TX_REQ_STORE - 1 - low;
        for (int count = 0; count < spend; count++) begin
            mesh.make_plain(4 * port + CLS_REQ);
        end
        wait_store_answers(port, base + spend, "credits spent");

        link_end[port].answer_delay_ns = STORE_ANSWER_NS;
        for (int count = 0; count < low; count++) begin
            link_end[port].retry_plan.push_back(1'b1);
        end
        link_end[port].retry_plan.push_back(1'b0);
        for (int count = 0; count < low + 2; count++) begin
            mesh.make_plain(4 * port + CLS_REQ);
        end
        wait_store_answers(port, base + spend + low + 1, "late accept");
        if (link_end[port].received[CLS_REQ] != base + spend + low + 1) begin
            fail($sformatf("port %0d: a request left the request store without a credit", port));
        end
        mesh.make_plain(4 * port + CLS_REQ);
        #(60.0);
        link_end[port].req_credits_held = 1'b0;
        link_end[port].answer_delay_ns = 0;
        wait_store_answers(port, base + spend + low + 3, "requests in order");
        start = $realtime;
        while ((link_end[port].block_requests.num() != 0 || link_end[port].answers.size() != 0 ||
                link_end[port].grants_due.size() != 0) && $realtime - start < 2000.0) begin
            #(10.0);
        end
        link_end[port].grant_delay_min_ns = 20;
        link_end[port].grant_delay_max_ns = 200;
    endtask

    // Until the remote has received the given count of new requests and
    // sent every answer due, then 60 ns for the answers to arrive
    task automatic wait_store_answers(int port, longint count, string what);
        real start;
        start = $realtime;
        while ((link_end[port].received[CLS_REQ] < count || link_end[port].answers.size() != 0) &&
               $realtime - start < 1000.0) begin
            #(10.0);
        end
        if (link_end[port].received[CLS_REQ] < count || link_end[port].answers.size() != 0) begin
            fail($sformatf("port %0d: request store order, %s: %0d of %0d requests after 1000 ns", port, what,
                           link_end[port].received[CLS_REQ], count));
        end
        #(60.0);
    endtask

    initial begin
        real period;
        bit [511:0] sample;

        if ($value$plusargs("test=%s", test_name)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period_ns = period;
            clock_period_ns[CLOCK_CORE] = period;
        end
        prng_seed(seed);
        case (test_name)
            "tracker": watchdog_ns = 60000.0;
            "age_wrap": watchdog_ns = 60000.0;
            default: watchdog_ns = 40000.0;
        endcase

        // The table CRC must agree with the serial definition
        crc_table_init();
        for (int trial = 0; trial < 8; trial++) begin
            sample = rand512();
            if (flit_crc(sample) != flit_crc_serial(sample)) begin
                fail("bench: table CRC differs from the serial CRC");
            end
        end

        model = new();
        mesh = new();
        mesh.trace = $test$plusargs("trace");
        for (int port = 0; port < PORTS; port++) begin
            link_end[port] = new(port);
            link_end[port].trace = $test$plusargs("trace");
        end
        $display("run %s seed %0d core_clk %0.3f ns", test_name, seed, core_period_ns);

        case (test_name)
            "workload": run_workload();
            "all_req": run_all_req();
            "tracker": run_tracker();
            "age_wrap": run_age_wrap();
            "retry_stall": run_retry_stall();
            "lines_full": run_lines_full();
            "crc_error": run_crc_error();
            "resets_alone": run_resets_alone();
            "resets_min": run_resets_min();
            "link": run_link();
            "mesh_requests": run_mesh_requests();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        model.final_check();
        report();
        $display("FIGURE cycles %0d", core_cycle);
        finishing = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    function automatic void report();
        longint lost;
        lost = 0;
        for (int index = 0; index < 32; index++) begin
            lost += model.board.lost_in_window[index];
        end
        $display("mesh out %0d flits (REQ %0d SNP %0d RSP %0d DAT %0d), mesh in %0d, lost in reset windows %0d",
                 mesh.out_count, mesh.out_by_class[CLS_REQ], mesh.out_by_class[CLS_SNP],
                 mesh.out_by_class[CLS_RSP], mesh.out_by_class[CLS_DAT], mesh.in_count, lost);
        $display("requests forwarded %0d, completions sent %0d, dropped as orphans %0d, ring packets %0d",
                 model.requests_forwarded, model.completions_sent, model.completions_dropped,
                 u_ring.packets_checked);
        $display("ring delay %0d ring_clk cycles, %0d packets lost in ring reset windows", u_ring.delay_seen,
                 u_ring.packets_lost);
        for (int port = 0; port < PORTS; port++) begin
            $display("port %0d: sent %0d received %0d messages, answers timed %0d, slowest %0.3f ns (bound %0.3f), links up %0d",
                     port, link_end[port].sent_messages, link_end[port].received_messages,
                     link_end[port].answers_timed, link_end[port].answer_ns_max,
                     link_end[port].answer_bound_ns(), link_end[port].activations);
            $display("port %0d: first beat after a transmit reset on tx_clk edge %0d %0d times, on edge %0d %0d times",
                     port, TX_FIRST_EDGE_MIN, first_beat_edges[port][TX_FIRST_EDGE_MIN],
                     TX_FIRST_EDGE_MAX, first_beat_edges[port][TX_FIRST_EDGE_MAX]);
        end
    endfunction

endmodule
