// Unit testbench of the port's lanes and receive link, in loopback
//
// A flit source stands in for the transmit link and writes into
// ccm_tx_lanes; tx_data and tx_fclk come back as rx_data and rx_fclk into
// ccm_rx_lanes and ccm_rx_link, so the source sees its own link state as
// its partner's. Flits carry a sequence number, and the checker takes every
// delivered message against the ones sent: in order, exactly once, and with
// losses only around an injected reset or error.
module lanes_tb;

    import ccm_crc_pkg::*;

    parameter int  LANE_FIFO_DEPTH = 4;
    parameter real TX_PPM          = 300.0;
    parameter int  LONG_RUN_NS     = 60000;

    localparam real CORE_PERIOD = 1000.0 * 8.0 / 9.0;
    localparam real TX_PERIOD   = 1000.0 * (1.0 - TX_PPM * 1.0e-6);

    localparam logic [1:0] DOWN    = 2'd0;
    localparam logic [1:0] ARMED   = 2'd1;
    localparam logic [1:0] ACTIVE  = 2'd2;
    localparam logic [1:0] STOPPED = 2'd3;

    // Clocks
    logic core_clk = 1'b0;
    logic tx_clk   = 1'b0;
    real  core_start;
    real  tx_start;

    initial begin
        core_start = 100.0 + real'($urandom_range(0, 887));
        #(core_start);
        forever begin
            #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        tx_start = 100.0 + real'($urandom_range(0, 999));
        #(tx_start);
        forever begin
            #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
        end
    end

    // Raw resets and their synchronizers, as the port connects them
    logic core_rst_n = 1'b0;
    logic rx_rst_n   = 1'b0;
    logic tx_rst_n   = 1'b0;
    logic rx_fclk;
    logic tx_fclk;
    logic rx_side_rst_n;
    logic rx_core_rst_n;
    logic tx_side_rst_n;
    logic tx_core_rst_n;
    logic link_rst_n;

    ccm_reset_sync u_rx_side_reset (
        .clk(rx_fclk), .rst_n_in(rx_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(rx_side_rst_n)
    );
    ccm_reset_sync u_rx_core_reset (
        .clk(core_clk), .rst_n_in(rx_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(rx_core_rst_n)
    );
    ccm_reset_sync u_tx_side_reset (
        .clk(tx_clk), .rst_n_in(tx_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(tx_side_rst_n)
    );
    ccm_reset_sync u_tx_core_reset (
        .clk(core_clk), .rst_n_in(tx_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(tx_core_rst_n)
    );
    ccm_reset_sync u_link_reset (
        .clk(core_clk), .rst_n_in(rx_rst_n & tx_rst_n & core_rst_n), .test_mode(1'b0), .rst_n_out(link_rst_n)
    );

    // Units under test
    logic         tx_beat_write;
    logic [255:0] tx_beat_data;
    logic         tx_slot_free;
    logic         tx_lanes_ready;
    logic [255:0] tx_data;
    logic [255:0] wire_error = '0;
    logic [255:0] rx_data;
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
        .tx_data       (tx_data),
        .tx_fclk       (tx_fclk),
        .scan_en       (1'b0)
    );

    assign rx_fclk = tx_fclk;
    assign rx_data = tx_data ^ wire_error;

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
        .scan_en       (1'b0)
    );

    logic [1:0]   link_state;
    logic         rx_locked;
    logic         partner_locked;
    logic         partner_active;
    logic         link_active;
    logic         link_down_event;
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

    int errors = 0;

    task automatic fail(string what);
        errors++;
        $display("%t ERROR %s", $realtime, what);
        if (errors > 20) begin
            $fatal(1, "FAIL lanes_tb: too many errors");
        end
    endtask

    // Message fields that follow from the sequence number
    typedef struct packed {
        logic [31:0]  seq;
        logic [2:0]   kind;
        logic         resend;
        logic [95:0]  hdr;
        logic [255:0] payload;
    } message_t;

    function automatic logic [255:0] payload_of(logic [31:0] seq, logic [2:0] kind);
        logic [255:0] payload;
        for (int word = 0; word < 8; word++) begin
            payload[32*word +: 32] = seq ^ (32'h9E37_79B9 * (word + 1)) ^ {29'd0, kind};
        end
        return payload;
    endfunction

    function automatic logic [63:0] control_of(logic [31:0] seq, logic locked, logic active);
        logic [63:0] control;
        control = '0;
        control[19] = locked;
        control[20] = active;
        control[25:22] = seq[3:0];
        control[29:26] = seq[7:4];
        control[33:30] = seq[11:8];
        control[37:34] = seq[15:12];
        control[38] = seq[0];
        control[40:39] = 2'(seq % 3);
        control[50:41] = seq[9:0];
        control[51] = seq[1];
        control[53:52] = 2'((seq + 1) % 3);
        control[63:54] = ~seq[9:0];
        return control;
    endfunction

    // Flit source on core_clk, reset with the transmit lanes' core side so
    // that it keeps writing through a link reset, as the transmit link must.
    logic [511:0] flit_q;
    logic         second_beat_q;
    logic [31:0]  next_seq = 32'd1;
    logic [2:0]   next_kind = 3'd1;
    logic [95:0]  dat_hdr;
    logic [31:0]  dat_seq;
    bit           send_type7 = 1'b0;
    bit           send_inactive = 1'b0;
    message_t     sent [$];
    int           flits_built = 0;

    function automatic logic [511:0] finish_flit(logic [511:0] body, logic [63:0] control);
        logic [511:0] flit;
        logic [15:0]  crc;
        flit = body;
        crc = serial_crc(flit);
        flit[63:16] = flit[63:16] ^ control[63:16];
        crc = crc ^ crc_control_delta(control);
        if (crc != serial_crc(flit)) begin
            $display("%t ERROR crc_control_delta disagrees with the serial CRC", $realtime);
            errors++;
        end
        if (crc_flit(flit) != crc) begin
            $display("%t ERROR crc_flit disagrees with the serial CRC", $realtime);
            errors++;
        end
        flit[15:0] = crc;
        return flit;
    endfunction

    task automatic build_flit(output logic [511:0] flit);
        logic [511:0] body;
        logic [63:0]  control;
        message_t     message;
        body = '0;
        control = '0;
        flits_built++;
        if (link_state == STOPPED) begin
            control = '0;
        end else if (link_state == DOWN) begin
            // Credits and answers a DOWN receiver must drop
            control = control_of(32'hFFFF_FFFF, rx_locked, 1'b0);
        end else if (link_state == ARMED) begin
            control[19] = 1'b1;
            control[20] = 1'b1;
        end else if (send_inactive) begin
            send_inactive = 1'b0;
            control[19] = 1'b1;
        end else if (send_type7) begin
            send_type7 = 1'b0;
            body[18:16] = 3'd7;
            control[19] = 1'b1;
            control[20] = 1'b1;
        end else if (!partner_active || (flits_built % 7 == 0 && next_kind != 3'd5)) begin
            control[19] = 1'b1;
            control[20] = 1'b1;
        end else begin
            message.seq = next_seq;
            message.kind = next_kind;
            message.resend = (next_kind == 3'd1) && next_seq[2];
            if (next_kind == 3'd5) begin
                message.hdr = dat_hdr;
            end else begin
                message.hdr = '0;
                message.hdr[45:0] = {14'd0, next_seq};
                message.hdr[55:46] = next_seq[9:0];
                message.hdr[61:56] = 6'(next_seq * 5);
                message.hdr[94:73] = 22'(next_seq * 977);
                dat_hdr = message.hdr;
                dat_seq = next_seq;
            end
            message.payload = (next_kind >= 3'd4) ? payload_of(next_seq, next_kind) : '0;
            body[18:16] = message.kind;
            body[21] = message.resend;
            body[159:64] = message.hdr;
            body[511:256] = message.payload;
            control = control_of(next_seq, 1'b1, 1'b1);
            sent.push_back(message);
            next_seq++;
            next_kind = (next_kind == 3'd5) ? 3'd1 : next_kind + 3'd1;
        end
        flit = finish_flit(body, control);
    endtask

    assign tx_beat_write = tx_slot_free;
    assign tx_beat_data  = second_beat_q ? flit_q[511:256] : flit_q[255:0];

    always @(posedge core_clk) begin
        logic [511:0] flit;
        if (!tx_core_rst_n) begin
            second_beat_q <= 1'b0;
            flit_q <= finish_flit('0, 64'h0);
        end else if (tx_beat_write) begin
            second_beat_q <= !second_beat_q;
            if (second_beat_q) begin
                build_flit(flit);
                flit_q <= flit;
            end
        end
    end

    // Checker
    bit          loss_allowed = 1'b0;
    bit          relocked = 1'b0;
    int          delivered = 0;
    int          delivered_since_reset = 0;
    int          counted_since_reset = 0;
    logic [31:0] last_seq = '0;
    logic [1:0]  previous_state = DOWN;

    // Resets act at the clock edge, so outputs are checked against the
    // reset seen at the last rising edge.
    bit link_reset_at_edge = 1'b1;
    bit rx_core_reset_at_edge = 1'b1;

    always @(posedge core_clk) begin
        link_reset_at_edge <= !link_rst_n;
        rx_core_reset_at_edge <= !rx_core_rst_n;
    end

    always @(negedge core_clk) begin
        message_t    expected;
        logic [63:0] control;
        bit          found;

        if (!link_rst_n) begin
            counted_since_reset = 0;
        end
        if (link_reset_at_edge && (msg_valid || ctl_valid)) begin
            fail("link outputs valid in reset");
        end
        if (rx_core_reset_at_edge && rx_beat_valid) begin
            fail("beat popped while the receive lanes are in reset");
        end

        // State order
        if (link_rst_n && (link_state != previous_state)) begin
            if (!((previous_state == DOWN && link_state == ARMED)
                  || (previous_state == ARMED && link_state == ACTIVE)
                  || (previous_state == ACTIVE && link_state == DOWN)
                  || (link_state == STOPPED))) begin
                fail($sformatf("state %0d to %0d", previous_state, link_state));
            end
            if (link_state == ARMED && !rx_locked) begin
                fail("ARMED without lock");
            end
        end
        previous_state = link_state;
        if (link_active != (link_state == ACTIVE)) begin
            fail("link_active disagrees with link_state");
        end

        if (msg_valid && !ctl_valid) begin
            fail("message without control");
        end
        if (ctl_valid && !msg_valid) begin
            if ({ctl_crd_req, ctl_crd_snp, ctl_crd_rsp, ctl_crd_dat} != '0 || ctl_ans0_valid || ctl_ans1_valid) begin
                fail("credits or answers outside a message flit");
            end
        end

        if (msg_valid) begin
            found = 1'b0;
            while (sent.size() > 0 && !found) begin
                expected = sent.pop_front();
                if (expected.hdr == msg_hdr && expected.kind == msg_type && expected.payload == msg_payload) begin
                    found = 1'b1;
                end else if (!loss_allowed) begin
                    fail($sformatf("message %0d lost", expected.seq));
                end
            end
            if (!found) begin
                fail($sformatf("message delivered twice or never sent, header %h", msg_hdr));
            end else begin
                if (relocked) begin
                    loss_allowed = 1'b0;
                    relocked = 1'b0;
                end
                if (expected.seq <= last_seq) begin
                    fail("message out of order");
                end
                last_seq = expected.seq;
                delivered++;
                delivered_since_reset++;
                if (msg_type != 3'd5) begin
                    counted_since_reset++;
                end
                control = control_of(expected.seq, 1'b1, 1'b1);
                if (msg_resend != expected.resend
                    || ctl_crd_req != control[25:22] || ctl_crd_snp != control[29:26]
                    || ctl_crd_rsp != control[33:30] || ctl_crd_dat != control[37:34]
                    || ctl_ans0_valid != control[38] || ctl_ans0_kind != control[40:39]
                    || ctl_ans0_tag != control[50:41] || ctl_ans1_valid != control[51]
                    || ctl_ans1_kind != control[53:52] || ctl_ans1_tag != control[63:54]) begin
                    fail($sformatf("control fields of message %0d", expected.seq));
                end
            end
        end
        if (link_rst_n && rx_message_count != 32'(counted_since_reset)) begin
            // The counter moves one cycle after the message
            if (!(msg_valid && msg_type != 3'd5 && rx_message_count + 1 == 32'(counted_since_reset))) begin
                fail("rx_message_count");
            end
        end
    end

    // DOWN must last at least 128 received beats (64 flits). Beats are
    // counted at the clock edge, where the receive link counts them.
    int beats_in_down = 0;
    int last_down_beats = 0;

    always @(posedge core_clk) begin
        if (!link_rst_n || link_state != DOWN) begin
            beats_in_down <= 0;
        end else if (rx_beat_valid) begin
            beats_in_down <= beats_in_down + 1;
        end
    end

    // Link down events and activations
    int         down_events = 0;
    int         activations = 0;
    logic [1:0] state_seen = DOWN;

    always @(negedge core_clk) begin
        if (link_rst_n && link_state == ARMED && state_seen == DOWN) begin
            last_down_beats = beats_in_down;
            if (beats_in_down < 128) begin
                fail($sformatf("left DOWN after %0d received beats", beats_in_down));
            end
        end
        if (link_rst_n && link_down_event) begin
            down_events++;
        end
        if (link_state == ACTIVE && state_seen != ACTIVE) begin
            activations++;
        end
        state_seen = link_state;
    end

    // Wire noise while hunting: two of every four beats are corrupted, so
    // a good flit is never followed by another and the receiver must not
    // lock. noise_phase moves the clean pair by one beat.
    bit noise_enable = 1'b0;
    int noise_phase = 0;
    int noise_count = 0;

    always @(negedge rx_fclk) begin
        noise_count <= noise_count + 1;
        if (noise_enable && ((noise_count + noise_phase) % 4 < 2)) begin
            wire_error[16 * 5 + 2] <= 1'b1;
        end else if (noise_enable) begin
            wire_error[16 * 5 + 2] <= 1'b0;
        end
    end

    // Steps
    task automatic wait_ns(real time_ns);
        #(time_ns * 1000.0);
    endtask

    task automatic wait_active(string after);
        real started;
        started = $realtime;
        while (!(link_active && rx_locked && partner_active)) begin
            @(negedge core_clk);
            if ($realtime - started > 3.0e6) begin
                fail({"no relock after ", after});
                return;
            end
        end
        relocked = loss_allowed;
    endtask

    task automatic wait_messages(int count);
        int target;
        real started;
        target = delivered + count;
        started = $realtime;
        while (delivered < target) begin
            @(negedge core_clk);
            if ($realtime - started > 2.0e6) begin
                fail("messages stopped");
                return;
            end
        end
    endtask

    task automatic pulse_reset(ref logic raw, input real offset_ps);
        loss_allowed = 1'b1;
        #(offset_ps);
        raw = 1'b0;
        wait_ns(16.0);
        raw = 1'b1;
    endtask

    task automatic expect_stopped(string cause);
        real started;
        int  delivered_then;
        started = $realtime;
        while (link_state != STOPPED) begin
            @(negedge core_clk);
            if ($realtime - started > 1.0e5) begin
                fail({"no STOPPED after ", cause});
                return;
            end
        end
        wait_ns(2.0);
        delivered_then = delivered;
        wait_ns(300.0);
        if (link_state != STOPPED || delivered != delivered_then) begin
            fail({"link left STOPPED or delivered after ", cause});
        end
        if (crc_errors == 16'd0) begin
            fail({"CRC_ERRORS not counted after ", cause});
        end
        $display("%t %s: STOPPED, crc_errors %0d", $realtime, cause, crc_errors);
    endtask

    real offset;
    int  down_before;
    int  activations_before;

    initial begin
        // Bring-up
        wait_ns(20.0);
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        wait_active("bring-up");
        $display("%t link ACTIVE after bring-up", $realtime);
        wait_messages(500);

        // Partner leaves ACTIVE
        down_before = down_events;
        activations_before = activations;
        loss_allowed = 1'b1;
        send_inactive = 1'b1;
        wait_ns(50.0);
        wait_active("partner inactive");
        // The hold in DOWN outlasts the flits in flight, so the link goes
        // through DOWN, ARMED and ACTIVE exactly once.
        wait_ns(500.0);
        $display("%t partner left ACTIVE: %0d link_down_events, %0d activations, %0d beats in DOWN", $realtime,
                 down_events - down_before, activations - activations_before, last_down_beats);
        if (down_events != down_before + 1 || activations != activations_before + 1) begin
            fail($sformatf("%0d link_down_events and %0d activations when the partner left ACTIVE",
                           down_events - down_before, activations - activations_before));
        end
        wait_messages(100);

        // CRC error on the wire
        loss_allowed = 1'b1;
        @(posedge rx_fclk);
        #(200.0);
        wire_error[16 * 7 + 3] = 1'b1;
        @(posedge rx_fclk);
        #(200.0);
        wire_error = '0;
        expect_stopped("a CRC error");
        pulse_reset(rx_rst_n, 0.0);
        wait_active("CRC error and receive reset");
        if (crc_errors != 16'd0) begin
            fail("CRC_ERRORS not cleared by the link reset");
        end
        wait_messages(100);

        // Type 7 flit
        loss_allowed = 1'b1;
        send_type7 = 1'b1;
        expect_stopped("a type 7 flit");
        pulse_reset(core_rst_n, 0.0);
        wait_active("type 7 flit and core reset");
        wait_messages(100);

        // No lock on isolated good flits
        for (int phase = 0; phase < 2; phase++) begin
            noise_phase = phase;
            noise_enable = 1'b1;
            pulse_reset(rx_rst_n, 0.0);
            repeat (600) begin
                @(negedge core_clk);
                if (rx_locked) begin
                    fail("locked on a single good flit");
                end
            end
            noise_enable = 1'b0;
            wait_ns(2.0);
            wire_error = '0;
            wait_active("wire noise");
            wait_messages(100);
        end

        // Each reset alone in mid-traffic, at offsets across both clocks
        for (int step = 0; step < 24; step++) begin
            offset = 41.0 * step + real'($urandom_range(0, 40));
            pulse_reset(rx_rst_n, offset);
            wait_active("receive reset");
            wait_messages(40);
        end
        for (int step = 0; step < 12; step++) begin
            offset = 83.0 * step + real'($urandom_range(0, 80));
            pulse_reset(tx_rst_n, offset);
            wait_active("transmit reset");
            wait_messages(40);
        end
        for (int step = 0; step < 12; step++) begin
            offset = 83.0 * step + real'($urandom_range(0, 80));
            pulse_reset(core_rst_n, offset);
            wait_active("core reset");
            wait_messages(40);
        end
        for (int step = 0; step < 6; step++) begin
            offset = 157.0 * step;
            loss_allowed = 1'b1;
            #(offset);
            rx_rst_n = 1'b0;
            #(real'($urandom_range(0, 3000)));
            tx_rst_n = 1'b0;
            wait_ns(16.0);
            rx_rst_n = 1'b1;
            #(real'($urandom_range(0, 3000)));
            tx_rst_n = 1'b1;
            wait_active("receive and transmit resets");
            wait_messages(40);
        end
        $display("%t resets done, %0d messages delivered", $realtime, delivered);

        // Long run at line rate: no error, no loss, no underflow
        begin
            int delivered_then;
            int beats;
            real started;
            delivered_then = delivered;
            beats = 0;
            started = $realtime;
            fork
                begin
                    wait_ns(real'(LONG_RUN_NS));
                end
                forever begin
                    @(posedge core_clk);
                    if (rx_beat_valid) begin
                        beats++;
                    end
                end
            join_any
            disable fork;
            if (link_state != ACTIVE || crc_errors != 16'd0) begin
                fail("long run left ACTIVE");
            end
            $display("%t long run: %0d messages, %0d beats in %0.0f ns (%0.4f beats a tx_clk cycle)",
                     $realtime, delivered - delivered_then, beats, ($realtime - started) / 1000.0,
                     real'(beats) * TX_PERIOD / ($realtime - started));
            if (real'(beats) * TX_PERIOD / ($realtime - started) < 0.999) begin
                fail("receive beats below line rate");
            end
        end

        if (sent.size() > 8) begin
            fail($sformatf("%0d messages sent and not delivered", sent.size()));
        end
        if (errors == 0) begin
            $display("PASS lanes_tb depth %0d, tx ppm %0.0f, %0d messages", LANE_FIFO_DEPTH, TX_PPM, delivered);
        end else begin
            $fatal(1, "FAIL lanes_tb: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(real'(LONG_RUN_NS) * 1000.0 + 200.0e6);
        $fatal(1, "watchdog");
    end

endmodule
