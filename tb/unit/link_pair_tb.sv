// Unit testbench of two link ends, each with its own clocks, lanes and receive link
//
// Each end has a behavioural transmit link with per-class credits and held
// counts, so a reset at one end meets flits still in flight from the other.
module link_pair_tb;

    import ccm_crc_pkg::*;

    parameter int  LANE_FIFO_DEPTH = 4;
    parameter real WIRE_DELAY_PS   = 2500.0;
    parameter int  RELEASE_MIN     = 20;
    parameter int  RELEASE_MAX     = 200;

    localparam logic [1:0] DOWN    = 2'd0;
    localparam logic [1:0] ARMED   = 2'd1;
    localparam logic [1:0] ACTIVE  = 2'd2;
    localparam logic [1:0] STOPPED = 2'd3;

    localparam int PLACES = 8;

    // Clock periods, a few hundred ppm apart
    function automatic real core_period_of(int side);
        return 1000.0 * 8.0 / 9.0 * (side == 0 ? 1.0 - 150.0e-6 : 1.0 + 200.0e-6);
    endfunction

    function automatic real tx_period_of(int side);
        return 1000.0 * (side == 0 ? 1.0 + 300.0e-6 : 1.0 - 250.0e-6);
    endfunction

    // Reference CRC, bit by bit from the flit format
    function automatic logic [15:0] serial_crc(logic [511:0] flit);
        logic [15:0] state;
        logic        feedback;
        state = 16'hFFFF;
        for (int index = 16; index < 512; index++) begin
            feedback = state[15] ^ flit[index];
            state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return state;
    endfunction

    function automatic logic [511:0] with_crc(logic [511:0] body);
        logic [511:0] flit;
        flit = body;
        flit[15:0] = serial_crc(body);
        return flit;
    endfunction

    int errors = 0;

    function automatic void fail(string what);
        errors++;
        $display("%t ERROR %s", $realtime, what);
        if (errors > 20) begin
            $fatal(1, "FAIL link_pair_tb: too many errors");
        end
    endfunction

    // A receive place in use, until the top would free it
    typedef struct {
        int     cls;
        longint due;
    } release_t;

    // Raw resets and traffic switches, driven by the steps below
    logic core_rst_n [2];
    logic rx_rst_n   [2];
    logic tx_rst_n   [2];
    bit   gen_enable [2];

    initial begin
        for (int side = 0; side < 2; side++) begin
            core_rst_n[side] = 1'b0;
            rx_rst_n[side]   = 1'b0;
            tx_rst_n[side]   = 1'b0;
            gen_enable[side] = 1'b0;
        end
    end

    // Wires between the ends, with a flight time
    logic         tx_fclk_out [2];
    logic [255:0] tx_data_out [2];
    logic         rx_fclk_in  [2];
    logic [255:0] rx_data_in  [2];

    initial begin
        rx_fclk_in[0] = 1'b0;
        rx_fclk_in[1] = 1'b0;
        rx_data_in[0] = '0;
        rx_data_in[1] = '0;
    end

    // Each change is queued with its arrival time. Verilator does not keep
    // more than one intra-assignment delay in flight, so a delayed
    // nonblocking assignment would drop the changes in between.
    typedef struct {
        real          due;
        logic         clock;
        logic [255:0] data;
    } flight_t;

    flight_t flight_to_1 [$];
    flight_t flight_to_0 [$];
    event    sent_to_1;
    event    sent_to_0;

    always @(tx_fclk_out[0] or tx_data_out[0]) begin
        flight_to_1.push_back('{$realtime + WIRE_DELAY_PS, tx_fclk_out[0], tx_data_out[0]});
        -> sent_to_1;
    end

    always @(tx_fclk_out[1] or tx_data_out[1]) begin
        flight_to_0.push_back('{$realtime + WIRE_DELAY_PS, tx_fclk_out[1], tx_data_out[1]});
        -> sent_to_0;
    end

    initial forever begin
        if (flight_to_1.size() == 0) begin
            @(sent_to_1);
        end
        #(flight_to_1[0].due - $realtime);
        rx_fclk_in[1] = flight_to_1[0].clock;
        rx_data_in[1] = flight_to_1[0].data;
        void'(flight_to_1.pop_front());
    end

    initial forever begin
        if (flight_to_0.size() == 0) begin
            @(sent_to_0);
        end
        #(flight_to_0[0].due - $realtime);
        rx_fclk_in[0] = flight_to_0[0].clock;
        rx_data_in[0] = flight_to_0[0].data;
        void'(flight_to_0.pop_front());
    end

    for (genvar side = 0; side < 2; side++) begin : g_end

        // Clocks
        logic core_clk = 1'b0;
        logic tx_clk   = 1'b0;

        initial begin
            #(100.0 + real'($urandom_range(0, 887)));
            forever begin
                #(core_period_of(side) / 2.0) core_clk = ~core_clk;
            end
        end

        initial begin
            #(100.0 + real'($urandom_range(0, 999)));
            forever begin
                #(tx_period_of(side) / 2.0) tx_clk = ~tx_clk;
            end
        end

        // Reset synchronizers, as the port connects them
        logic rx_side_rst_n;
        logic rx_core_rst_n;
        logic tx_side_rst_n;
        logic tx_core_rst_n;
        logic link_rst_n;

        ccm_reset_sync u_rx_side_reset (
            .clk(rx_fclk_in[side]), .rst_n_in(rx_rst_n[side] & core_rst_n[side]), .test_mode(1'b0),
            .rst_n_out(rx_side_rst_n)
        );
        ccm_reset_sync u_rx_core_reset (
            .clk(core_clk), .rst_n_in(rx_rst_n[side] & core_rst_n[side]), .test_mode(1'b0),
            .rst_n_out(rx_core_rst_n)
        );
        ccm_reset_sync u_tx_side_reset (
            .clk(tx_clk), .rst_n_in(tx_rst_n[side] & core_rst_n[side]), .test_mode(1'b0),
            .rst_n_out(tx_side_rst_n)
        );
        ccm_reset_sync u_tx_core_reset (
            .clk(core_clk), .rst_n_in(tx_rst_n[side] & core_rst_n[side]), .test_mode(1'b0),
            .rst_n_out(tx_core_rst_n)
        );
        ccm_reset_sync u_link_reset (
            .clk(core_clk), .rst_n_in(rx_rst_n[side] & tx_rst_n[side] & core_rst_n[side]), .test_mode(1'b0),
            .rst_n_out(link_rst_n)
        );

        // Lanes and receive link
        logic         tx_beat_write;
        logic [255:0] tx_beat_data;
        logic         tx_slot_free;
        logic         tx_lanes_ready;
        logic         rx_beat_valid;
        logic [255:0] rx_beat_data;
        logic         rx_lanes_reset;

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
            .tx_data       (tx_data_out[side]),
            .tx_fclk       (tx_fclk_out[side]),
            .scan_en       (1'b0)
        );

        ccm_rx_lanes #(
            .LANE_FIFO_DEPTH(LANE_FIFO_DEPTH)
        ) u_rx_lanes (
            .rx_fclk       (rx_fclk_in[side]),
            .rx_side_rst_n (rx_side_rst_n),
            .rx_data       (rx_data_in[side]),
            .core_clk      (core_clk),
            .rx_core_rst_n (rx_core_rst_n),
            .rx_beat_valid (rx_beat_valid),
            .rx_beat_data  (rx_beat_data),
            .rx_lanes_reset(rx_lanes_reset),
            .scan_en       (1'b0)
        );

        logic [1:0]   link_state;
        logic         rx_locked;
        logic         partner_locked;
        logic         partner_active;
        logic         link_active;
        logic         link_down_event;
        logic         ctl_valid;
        logic [3:0]   ctl_crd [4];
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
            .scan_en         (1'b0),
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
            .ctl_crd_req     (ctl_crd[0]),
            .ctl_crd_snp     (ctl_crd[1]),
            .ctl_crd_rsp     (ctl_crd[2]),
            .ctl_crd_dat     (ctl_crd[3]),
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

        // End model state. credit is what we may send, held what we gave
        // the partner and it has not used, occupied our receive places.
        int          credit [4];
        int          held [4];
        int          occupied [4];
        release_t    releases [$];
        longint      cycle = 0;
        int          down_count = 0;
        int          seen_partner_count = 0;
        int          activations = 0;
        int          arms = 0;
        int          downs = 0;
        int          received = 0;
        int          sent = 0;
        longint      next_seq = 1;
        longint      last_seq = 0;
        int          next_class = 0;
        bit          dat1_due = 1'b0;
        logic [95:0] dat_hdr;
        logic [1:0]  state_before = DOWN;
        logic        reset_before = 1'b1;
        logic        locked_before = 1'b0;
        logic [255:0] history0 = '0;
        logic [255:0] history1 = '0;
        bit          last_marked = 1'b0;
        int          last_seen = 0;
        int          beats_in_down = 0;

        initial begin
            for (int cls = 0; cls < 4; cls++) begin
                credit[cls] = 0;
                held[cls] = 0;
                occupied[cls] = 0;
            end
        end

        // Flit of the transmit link for the state it sees in this cycle. The
        // reserved bits carry test tags, which the receive link ignores: bits
        // 175:160 hold our DOWN count, 191:176 the highest DOWN count of the
        // partner that we have seen, and bit 192 marks a built flit. A flit
        // whose seen count is behind the receiver's own DOWN count was sent
        // before we saw that DOWN, so it must not take the receiver to ARMED
        // or ACTIVE, nor deliver credits, answers or messages.
        function automatic logic [511:0] build_flit(logic [1:0] state);
            logic [511:0] body;
            int           owed;
            body = '0;
            body[175:160] = 16'(down_count);
            body[191:176] = 16'(seen_partner_count);
            body[192] = 1'b1;
            case (state)
                DOWN: begin
                    body[19] = rx_locked;
                end
                ARMED: begin
                    body[19] = 1'b1;
                    body[20] = 1'b1;
                end
                ACTIVE: begin
                    body[19] = 1'b1;
                    body[20] = 1'b1;
                    if (partner_active) begin
                        for (int cls = 0; cls < 4; cls++) begin
                            owed = PLACES - occupied[cls] - held[cls];
                            owed = (owed > 15) ? 15 : owed;
                            if (owed < 0) begin
                                fail($sformatf("end %0d class %0d: owed %0d", side, cls, owed));
                                owed = 0;
                            end
                            body[22 + 4*cls +: 4] = 4'(owed);
                            held[cls] += owed;
                        end
                    end
                    body[38] = $urandom_range(0, 1);
                    body[50:39] = 12'($urandom);
                    body[51] = $urandom_range(0, 1);
                    body[63:52] = 12'($urandom);
                    if (dat1_due) begin
                        dat1_due = 1'b0;
                        body[18:16] = 3'd5;
                        body[159:64] = dat_hdr;
                        body[511:256] = {8{32'h5A5A_0000 | 32'(side)}};
                    end else if (gen_enable[side]) begin
                        for (int step = 0; step < 4; step++) begin
                            int cls;
                            cls = (next_class + step) % 4;
                            if (body[18:16] == 3'd0 && credit[cls] > 0) begin
                                credit[cls]--;
                                body[18:16] = 3'(cls + 1);
                                body[159:64] = {32'd0, 64'(next_seq)};
                                next_seq++;
                                sent++;
                                next_class = (cls + 1) % 4;
                                if (cls == 3) begin
                                    dat1_due = 1'b1;
                                    dat_hdr = body[159:64];
                                    body[511:256] = {8{32'hA5A5_0000 | 32'(side)}};
                                end
                            end
                        end
                    end
                end
                default: begin
                end
            endcase
            return with_crc(body);
        endfunction

        // Transmit link stand-in, reset with the transmit lanes' core side
        logic [511:0] flit_q;
        logic         second_beat_q;

        assign tx_beat_write = tx_slot_free;
        assign tx_beat_data  = second_beat_q ? flit_q[511:256] : flit_q[255:0];

        always @(posedge core_clk) begin
            logic [1:0] state;
            logic [255:0] beat0;
            bit           marked;
            int           seen;
            bit           flit_taken;

            cycle++;
            state = link_rst_n ? link_state : DOWN;

            // Flit that the receive link took at the last edge
            beat0 = history0;
            marked = beat0[192];
            seen = int'(beat0[191:176]);
            flit_taken = ctl_valid || (rx_locked && !locked_before);

            // Stale flits
            if (ctl_valid && (ctl_crd[0] != 0 || ctl_crd[1] != 0 || ctl_crd[2] != 0 || ctl_crd[3] != 0
                              || ctl_ans0_valid || ctl_ans1_valid || msg_valid)
                && !(marked && seen == down_count)) begin
                fail($sformatf("end %0d took credits, answers or a message from a stale flit (seen %0d, DOWN count %0d)",
                               side, seen, down_count));
            end
            if (link_rst_n && link_state == ACTIVE && state_before == ARMED) begin
                activations++;
                if (!(ctl_valid && marked && seen == down_count)) begin
                    fail($sformatf("end %0d went ACTIVE on a stale flit (seen %0d, DOWN count %0d)",
                                   side, seen, down_count));
                end
            end
            if (link_rst_n && link_state == ARMED && state_before == DOWN) begin
                arms++;
                if (beats_in_down < 128) begin
                    fail($sformatf("end %0d left DOWN after %0d received beats", side, beats_in_down));
                end
                if (!(last_marked && last_seen == down_count)) begin
                    fail($sformatf("end %0d went ARMED on a stale flit (seen %0d, DOWN count %0d)",
                                   side, last_seen, down_count));
                end
            end

            // State order
            if (link_rst_n && !reset_before && link_state != state_before) begin
                if (!((state_before == DOWN && link_state == ARMED)
                      || (state_before == ARMED && link_state == ACTIVE)
                      || (state_before == ACTIVE && link_state == DOWN)
                      || (link_state == STOPPED))) begin
                    fail($sformatf("end %0d: state %0d to %0d", side, state_before, link_state));
                end
            end
            if (link_state == STOPPED) begin
                fail($sformatf("end %0d STOPPED", side));
            end

            // Entering DOWN. A reset while in DOWN starts a new count as well.
            if (state == DOWN && (state_before != DOWN || (!link_rst_n && !reset_before))) begin
                down_count++;
                if (state_before != DOWN) begin
                    downs++;
                end
            end

            // What the partner has seen of us
            if (flit_taken && marked) begin
                if (int'(beat0[175:160]) > seen_partner_count) begin
                    seen_partner_count = int'(beat0[175:160]);
                end
            end
            if (ctl_valid) begin
                last_marked = marked;
                last_seen = seen;
            end

            // Credits and held counts restart whenever the link is not active
            if (!link_rst_n || !link_active) begin
                for (int cls = 0; cls < 4; cls++) begin
                    credit[cls] = 0;
                    held[cls] = 0;
                end
                dat1_due = 1'b0;
            end else begin
                if (ctl_valid) begin
                    for (int cls = 0; cls < 4; cls++) begin
                        credit[cls] += int'(ctl_crd[cls]);
                        if (credit[cls] > PLACES) begin
                            fail($sformatf("end %0d holds %0d credits of class %0d", side, credit[cls], cls));
                        end
                    end
                end
                if (msg_valid && msg_type >= 3'd1 && msg_type <= 3'd4) begin
                    int cls;
                    release_t release_entry;
                    cls = int'(msg_type) - 1;
                    if (held[cls] == 0) begin
                        fail($sformatf("end %0d: class %0d message without a credit", side, cls));
                    end else begin
                        held[cls]--;
                    end
                    occupied[cls]++;
                    release_entry.cls = cls;
                    release_entry.due = cycle + longint'($urandom_range(RELEASE_MIN, RELEASE_MAX));
                    releases.push_back(release_entry);
                    if (longint'(msg_hdr[63:0]) <= last_seq) begin
                        fail($sformatf("end %0d: message %0d after %0d", side, msg_hdr[63:0], last_seq));
                    end
                    last_seq = longint'(msg_hdr[63:0]);
                    received++;
                end
            end

            // Places free as the top would free them
            for (int index = releases.size() - 1; index >= 0; index--) begin
                if (releases[index].due <= cycle) begin
                    occupied[releases[index].cls]--;
                    releases.delete(index);
                end
            end

            // Next flit
            if (!tx_core_rst_n) begin
                second_beat_q <= 1'b0;
                flit_q <= with_crc('0);
            end else if (tx_beat_write) begin
                second_beat_q <= !second_beat_q;
                if (second_beat_q) begin
                    flit_q <= build_flit(state);
                end
            end

            if (!link_rst_n || link_state != DOWN) begin
                beats_in_down = 0;
            end else if (rx_beat_valid) begin
                beats_in_down++;
            end
            if (rx_beat_valid) begin
                history0 = history1;
                history1 = rx_beat_data;
            end
            state_before = link_rst_n ? link_state : DOWN;
            reset_before = !link_rst_n;
            locked_before = rx_locked;
        end
    end

    // Steps
    task automatic wait_ns(real time_ns);
        #(time_ns * 1000.0);
    endtask

    function automatic bit both_active();
        return g_end[0].link_active && g_end[1].link_active
               && g_end[0].partner_active && g_end[1].partner_active;
    endfunction

    task automatic wait_both_active(string after);
        real started;
        started = $realtime;
        while (!both_active()) begin
            wait_ns(1.0);
            if ($realtime - started > 1.0e7) begin
                fail({"no bring-up after ", after});
                return;
            end
        end
    endtask

    task automatic wait_messages(int count);
        int target0;
        int target1;
        real started;
        target0 = g_end[0].received + count;
        target1 = g_end[1].received + count;
        started = $realtime;
        while (g_end[0].received < target0 || g_end[1].received < target1) begin
            wait_ns(1.0);
            if ($realtime - started > 1.0e7) begin
                fail("messages stopped");
                return;
            end
        end
    endtask

    // With traffic stopped and every place free, each sender must hold
    // exactly what the other end counts as held, which is every place.
    task automatic check_credits(string after);
        gen_enable[0] = 1'b0;
        gen_enable[1] = 1'b0;
        wait_ns(1000.0);
        if (!both_active()) begin
            fail({"link not active for the credit check after ", after});
        end
        for (int cls = 0; cls < 4; cls++) begin
            if (g_end[0].credit[cls] != g_end[1].held[cls] || g_end[1].credit[cls] != g_end[0].held[cls]
                || g_end[0].credit[cls] != PLACES || g_end[1].credit[cls] != PLACES) begin
                fail($sformatf("class %0d credits after %s: end 0 has %0d (end 1 holds %0d), end 1 has %0d (end 0 holds %0d)",
                               cls, after, g_end[0].credit[cls], g_end[1].held[cls],
                               g_end[1].credit[cls], g_end[0].held[cls]));
            end
        end
        gen_enable[0] = 1'b1;
        gen_enable[1] = 1'b1;
    endtask

    // Each end must go through DOWN, ARMED and ACTIVE exactly once
    int downs_before [2];
    int arms_before [2];
    int activations_before [2];

    task automatic mark_counts();
        for (int side = 0; side < 2; side++) begin
            downs_before[side] = (side == 0) ? g_end[0].downs : g_end[1].downs;
            arms_before[side] = (side == 0) ? g_end[0].arms : g_end[1].arms;
            activations_before[side] = (side == 0) ? g_end[0].activations : g_end[1].activations;
        end
    endtask

    task automatic check_counts(string after);
        int downs [2];
        int arms [2];
        int activations [2];
        downs[0] = g_end[0].downs - downs_before[0];
        downs[1] = g_end[1].downs - downs_before[1];
        arms[0] = g_end[0].arms - arms_before[0];
        arms[1] = g_end[1].arms - arms_before[1];
        activations[0] = g_end[0].activations - activations_before[0];
        activations[1] = g_end[1].activations - activations_before[1];
        $display("%t %s: end 0 down %0d armed %0d active %0d, end 1 down %0d armed %0d active %0d",
                 $realtime, after, downs[0], arms[0], activations[0], downs[1], arms[1], activations[1]);
        for (int side = 0; side < 2; side++) begin
            if (downs[side] != 1 || arms[side] != 1 || activations[side] != 1) begin
                fail($sformatf("end %0d after %s: %0d DOWN, %0d ARMED, %0d ACTIVE entries",
                               side, after, downs[side], arms[side], activations[side]));
            end
        end
    endtask

    real offset;

    initial begin
        // Bring-up of both ends
        wait_ns(20.0);
        for (int side = 0; side < 2; side++) begin
            core_rst_n[side] = 1'b1;
            rx_rst_n[side] = 1'b1;
            tx_rst_n[side] = 1'b1;
        end
        wait_both_active("bring-up");
        $display("%t both ends ACTIVE", $realtime);
        gen_enable[0] = 1'b1;
        gen_enable[1] = 1'b1;
        wait_messages(300);
        check_credits("bring-up");

        // mc_bring_up_on_stale_flits: one end resets its receiver while the
        // other is ACTIVE and relocks on flits that still show ACTIVE. The
        // receiver cannot lock on message flits, so every other pair of
        // steps resets on an idle link, which sends only NULL flits.
        for (int step = 0; step < 16; step++) begin
            int side;
            side = step % 2;
            wait_messages(50);
            if ((step / 2) % 2 == 1) begin
                gen_enable[0] = 1'b0;
                gen_enable[1] = 1'b0;
                wait_ns(500.0);
            end
            offset = 37.0 * step + real'($urandom_range(0, 36));
            #(offset);
            mark_counts();
            rx_rst_n[side] = 1'b0;
            wait_ns(16.0);
            rx_rst_n[side] = 1'b1;
            wait_both_active("a receive reset");
            wait_ns(1000.0);
            check_counts($sformatf("receive reset of end %0d", side));
            gen_enable[0] = 1'b1;
            gen_enable[1] = 1'b1;
            wait_messages(50);
            check_credits($sformatf("receive reset of end %0d", side));
        end

        // Partner restart in mid-traffic: end 1 resets everything and the
        // PHY of end 0 holds its receiver in reset until end 1 is back
        for (int step = 0; step < 4; step++) begin
            wait_messages(50);
            offset = 211.0 * step + real'($urandom_range(0, 200));
            #(offset);
            mark_counts();
            core_rst_n[1] = 1'b0;
            rx_rst_n[0] = 1'b0;
            wait_ns(200.0);
            core_rst_n[1] = 1'b1;
            wait_ns(30.0);
            rx_rst_n[0] = 1'b1;
            wait_both_active("a partner restart");
            wait_ns(1000.0);
            check_counts("partner restart");
            wait_messages(50);
            check_credits("partner restart");
        end

        // Both receivers reset together
        for (int step = 0; step < 4; step++) begin
            wait_messages(50);
            offset = 97.0 * step + real'($urandom_range(0, 96));
            #(offset);
            mark_counts();
            rx_rst_n[0] = 1'b0;
            #(real'($urandom_range(0, 20000)));
            rx_rst_n[1] = 1'b0;
            wait_ns(16.0);
            rx_rst_n[0] = 1'b1;
            #(real'($urandom_range(0, 20000)));
            rx_rst_n[1] = 1'b1;
            wait_both_active("both receive resets");
            wait_ns(1000.0);
            check_counts("both receive resets");
            wait_messages(50);
            check_credits("both receive resets");
        end

        if (errors == 0) begin
            $display("PASS link_pair_tb depth %0d, %0d and %0d messages", LANE_FIFO_DEPTH,
                     g_end[0].received, g_end[1].received);
        end else begin
            $fatal(1, "FAIL link_pair_tb: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(400.0e6);
        $fatal(1, "watchdog");
    end

endmodule
