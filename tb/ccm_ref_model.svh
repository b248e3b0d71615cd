// Reference model of the block at its ports. The remote link ends and the
// mesh agent report what they send and see; the model says what must come
// out where, in which order, and checks the tracker rules. Messages that a
// reset window may take with it are kept as optional: they may be lost, but
// never delivered twice or out of order.
class ccm_ref_model;

    localparam int REQ_SENT = 0;
    localparam int REQ_RETRIED = 1;
    localparam int REQ_GRANTED = 2;
    localparam int REQ_RESENT = 3;
    localparam int REQ_ACCEPTED = 4;
    localparam int REQ_LOST = 5;
    localparam int REQ_FLUSHED = 6;
    localparam int REQ_DEAD = 7;

    typedef struct {
        int       port;
        bit [9:0] tag;
        bit [5:0] opcode;
        int       session;
        int       state;
        bit       forwarded;
        int       entry;
        bit       completed;
    } request_t;

    ccm_scoreboard board;
    ccm_tracker_model tracker;

    // Exact tracker checks, for runs that space their events apart
    bit tracker_exact;

    request_t requests[bit [45:0]];
    bit [45:0] entry_addr[int];

    // Link to mesh-out messages sent after this time may be lost, and so may
    // messages toward a port taken while its link is unsettled
    real cut_ns[PORTS];
    bit unsettled[PORTS];

    // Completions that a link reset cancelled, and the block's own requests
    // that were not accepted before it, which the block may send once again
    bit [95:0] stale_completions[PORTS][$];
    bit reissue[PORTS][bit [95:0]];

    // Bounds on tracker entries per port, for the floor check
    longint accepts_seen[PORTS];
    longint lost_unanswered[PORTS];
    int retried_out[PORTS];
    real completion_times[PORTS][$];
    longint completions_counted[PORTS];

    // Statistics
    longint requests_forwarded;
    longint completions_sent;
    longint completions_dropped;
    longint unexpected_downs;

    function new();
        board = new();
        tracker = new();
        tracker_exact = 1'b0;
        requests_forwarded = 0;
        completions_sent = 0;
        completions_dropped = 0;
        unexpected_downs = 0;
        for (int port = 0; port < PORTS; port++) begin
            cut_ns[port] = 1.0e18;
            unsettled[port] = 1'b0;
            clear_port_bounds(port);
        end
    endfunction

    function void clear_port_bounds(int port);
        accepts_seen[port] = 0;
        lost_unanswered[port] = 0;
        retried_out[port] = 0;
        completion_times[port].delete();
        completions_counted[port] = 0;
    endfunction

    // Remote end sends a message on its link
    function void link_send(int port, int cls, bit [95:0] hdr, bit [511:0] data, int session,
                            real sent_ns);
        bit optional;
        optional = sent_ns >= cut_ns[port] - CUT_MARGIN_NS;
        if (cls == CLS_REQ) begin
            request_t request;
            request.port = port;
            request.tag = hdr_tag(hdr);
            request.opcode = hdr_opcode(hdr);
            request.session = session;
            request.state = REQ_SENT;
            request.forwarded = 1'b0;
            request.entry = -1;
            request.completed = 1'b0;
            if (requests.exists(hdr_addr(hdr))) begin
                fail($sformatf("bench: address %h reused", hdr_addr(hdr)));
            end
            requests[hdr_addr(hdr)] = request;
        end else begin
            bit [95:0] expected;
            expected = hdr;
            expected[63:62] = 2'(port);
            board.push(ccm_scoreboard::stream(DIR_UP, port, cls), expected,
                       (cls == CLS_DAT) ? data : '0, optional, 1'b0, sent_ns);
        end
    endfunction

    function void resend_sent(bit [45:0] addr);
        if (requests.exists(addr)) begin
            requests[addr].state = REQ_RESENT;
        end
    endfunction

    // First answer of a request or of its resend: accept or retry
    function void first_answer(int port, bit [45:0] addr, int kind, bit resend, real end_ns,
                               real answer_ns);
        longint upper;
        if (!requests.exists(addr)) begin
            fail($sformatf("port %0d: answer for request %h that the model does not hold", port, addr));
            return;
        end

        // An answer still on the wire when core_rst_n cleared the tracker
        if (requests[addr].state == REQ_DEAD) begin
            return;
        end
        if (resend && kind != ANS_ACCEPT) begin
            fail($sformatf("port %0d: resend of tag %h answered with kind %0d, a resend is always accepted",
                           port, requests[addr].tag, kind));
        end

        // Upper bound of the port's entries at the decision, from accepts
        // seen by now and completions that have surely freed their entries
        while (completions_counted[port] < completion_times[port].size() &&
               completion_times[port][completions_counted[port]] < end_ns - 20.0 * core_period_ns) begin
            completions_counted[port]++;
        end
        upper = accepts_seen[port] + lost_unanswered[port] + retried_out[port] - completions_counted[port];
        if (!resend && kind == ANS_RETRY && upper < TRACKER_FLOOR) begin
            fail($sformatf("port %0d: request tag %h retried while the port held at most %0d entries, under its floor of %0d",
                           port, requests[addr].tag, upper, TRACKER_FLOOR));
        end

        if (tracker_exact) begin
            if (resend) begin
                tracker.resend(port);
            end else begin
                int predicted;
                predicted = tracker.decide_new(port, requests[addr].tag);
                if (predicted != kind) begin
                    fail($sformatf("port %0d: request tag %h got %s, the tracker rules give %s (used %0d, free %0d, slack %0d, waiting %0d)",
                                   port, requests[addr].tag, (kind == ANS_ACCEPT) ? "accept" : "retry",
                                   (predicted == ANS_ACCEPT) ? "accept" : "retry",
                                   tracker.used(port), tracker.free_entries, tracker.slack(),
                                   tracker.waiting()));
                end
            end
        end

        if (kind == ANS_ACCEPT) begin
            accepts_seen[port]++;
            if (resend) begin
                retried_out[port]--;
            end
            requests[addr].state = REQ_ACCEPTED;
            if (requests[addr].completed) begin
                requests.delete(addr);
            end
        end else begin
            retried_out[port]++;
            requests[addr].state = REQ_RETRIED;
            if (requests[addr].forwarded) begin
                fail($sformatf("port %0d: request tag %h reached mesh out but was retried",
                               port, requests[addr].tag));
            end
        end
    endfunction

    function void grant_seen(int port, bit [45:0] addr);
        if (requests.exists(addr) && requests[addr].state == REQ_DEAD) begin
            return;
        end
        if (requests.exists(addr)) begin
            requests[addr].state = REQ_GRANTED;
        end
        if (tracker_exact) begin
            ccm_tracker_model::grant_t grant;
            if (tracker.grants.size() == 0) begin
                fail($sformatf("port %0d: grant for tag %h, but the tracker rules give no reservation now",
                               port, requests[addr].tag));
            end else begin
                grant = tracker.grants.pop_front();
                if (grant.port != port || grant.tag != requests[addr].tag) begin
                    fail($sformatf("port %0d: grant for tag %h, but the oldest eligible requester is port %0d tag %h",
                                   port, requests[addr].tag, grant.port, grant.tag));
                end
            end
        end
    endfunction

    // Mesh-out transfer
    function void mesh_out(int cls, bit [95:0] hdr, bit [511:0] data);
        if (cls == CLS_REQ) begin
            forwarded(hdr, data);
        end else begin
            bit completion;
            if (cls != CLS_DAT && data != '0) begin
                fail($sformatf("mesh out %s: data is not zero", class_name(cls)));
            end
            void'(board.observe(ccm_scoreboard::stream(DIR_UP, hdr_port(hdr), cls), hdr, data,
                                completion));
        end
    endfunction

    function void forwarded(bit [95:0] hdr, bit [511:0] data);
        bit [45:0] addr;
        bit [95:0] expected;
        int entry;
        addr = hdr_addr(hdr);
        entry = int'(hdr_entry(hdr));
        if (!requests.exists(addr)) begin
            fail($sformatf("mesh out REQ: forwarded request %h was never sent, or was already completed", hdr));
            return;
        end
        if (requests[addr].state == REQ_DEAD) begin
            fail($sformatf("mesh out REQ: request %h forwarded after the core reset that cleared it", hdr));
            return;
        end
        if (requests[addr].forwarded) begin
            fail($sformatf("mesh out REQ: request %h forwarded twice", hdr));
            return;
        end
        if (requests[addr].state == REQ_RETRIED || requests[addr].state == REQ_GRANTED ||
            requests[addr].state == REQ_FLUSHED) begin
            fail($sformatf("mesh out REQ: retried request %h forwarded before its resend", hdr));
        end
        expected = make_hdr(addr, requests[addr].tag, requests[addr].opcode,
                            2'(requests[addr].port), hdr_entry(hdr), '0, 1'b0);
        if (hdr != expected) begin
            fail($sformatf("mesh out REQ: header %h, expected %h", hdr, expected));
        end
        if (data != '0) begin
            fail("mesh out REQ: data is not zero");
        end
        if (entry_addr.exists(entry)) begin
            fail($sformatf("mesh out REQ: entry %0d given to request %h while it still holds request %h",
                           entry, addr, entry_addr[entry]));
        end
        requests[addr].forwarded = 1'b1;
        requests[addr].entry = entry;
        entry_addr[entry] = addr;
        requests_forwarded++;
        mesh.forwarded(requests[addr].port, entry);
    endfunction

    // Mesh-in transfer toward a port
    function void mesh_in(int port, int cls, bit [95:0] hdr, bit [511:0] data);
        int stream;
        stream = ccm_scoreboard::stream(DIR_DOWN, port, cls);
        if ((cls == CLS_RSP || cls == CLS_DAT) && hdr_cmp(hdr)) begin
            int entry;
            bit [45:0] addr;
            bit expected_on_link;
            bit [95:0] expected;
            entry = int'(hdr_entry(hdr));
            if (!entry_addr.exists(entry)) begin
                fail($sformatf("bench: completion for entry %0d that holds no request", entry));
                return;
            end
            addr = entry_addr[entry];
            entry_addr.delete(entry);
            if (requests[addr].port != port) begin
                fail("bench: completion sent to a port other than the requester's");
            end
            completion_times[requests[addr].port].push_back($realtime);
            if (tracker_exact) begin
                tracker.release_entry(requests[addr].port);
            end
            expected_on_link = requests[addr].session == link_end[port].session &&
                               link_end[port].state == LINK_ACTIVE &&
                               requests[addr].state != REQ_DEAD;
            if (expected_on_link) begin
                expected = make_hdr(addr, requests[addr].tag, hdr_opcode(hdr), 2'b00, 9'd0,
                                    hdr_attr(hdr), 1'b0);
                board.push(stream, expected, (cls == CLS_DAT) ? data : '0, 1'b0, 1'b1, $realtime);
                completions_sent++;
            end else begin
                completions_dropped++;
            end

            // The mesh can complete a request before its accept has crossed
            // the link, so the request is kept until the remote sees it
            if (requests[addr].state == REQ_SENT || requests[addr].state == REQ_RESENT) begin
                requests[addr].completed = 1'b1;
            end else begin
                requests.delete(addr);
            end
        end else begin
            board.push(stream, hdr, (cls == CLS_DAT) ? data : '0, unsettled[port], 1'b0, $realtime);
        end
    endfunction

    // Message from the block on a link; returns whether it was a completion
    function bit link_receive(int port, int cls, bit [95:0] hdr, bit [511:0] data);
        bit completion;
        if (cls == CLS_REQ && reissue[port].exists(hdr)) begin
            reissue[port].delete(hdr);
            return 1'b0;
        end
        if (cls == CLS_RSP || cls == CLS_DAT) begin
            foreach (stale_completions[port][index]) begin
                if (stale_completions[port][index] == hdr) begin
                    fail($sformatf("port %0d: %s completion hdr %h of a request from before the link went down, sent after it came back",
                                   port, class_name(cls), hdr));
                    stale_completions[port].delete(index);
                    return 1'b1;
                end
            end
        end
        void'(board.observe(ccm_scoreboard::stream(DIR_DOWN, port, cls), hdr, data, completion));
        return completion;
    endfunction

    function void allow_reissue(int port, bit [95:0] hdr);
        reissue[port][hdr] = 1'b1;
    endfunction

    // Reset windows
    function void link_cut(int port, real at_ns);
        unsettled[port] = 1'b1;
        if (at_ns < cut_ns[port]) begin
            cut_ns[port] = at_ns;
        end
        for (int cls = 1; cls < 4; cls++) begin
            board.make_optional(ccm_scoreboard::stream(DIR_UP, port, cls), at_ns - CUT_MARGIN_NS);
        end
    endfunction

    function void session_start(int port);
        cut_ns[port] = 1.0e18;
        unsettled[port] = 1'b0;
    endfunction

    function void session_end(int port, int session, bit expected);
        if (!expected) begin
            unexpected_downs++;
            fail($sformatf("port %0d: link went down with no reset or error that explains it", port));
            link_cut(port, 0.0);
        end
        for (int cls = 0; cls < 4; cls++) begin
            board.end_session(ccm_scoreboard::stream(DIR_DOWN, port, cls), stale_completions[port]);
        end
        foreach (requests[addr]) begin
            if (requests[addr].port == port && requests[addr].session == session) begin
                case (requests[addr].state)
                    REQ_SENT, REQ_RESENT: begin
                        if (requests[addr].state == REQ_RESENT) begin
                            retried_out[port]--;
                        end
                        requests[addr].state = REQ_LOST;
                        lost_unanswered[port]++;
                    end
                    REQ_RETRIED, REQ_GRANTED: begin
                        requests[addr].state = REQ_FLUSHED;
                        retried_out[port]--;
                    end
                    default: begin
                    end
                endcase
            end
        end
        if (tracker_exact) begin
            tracker.flush_port(port);
        end
    endfunction

    function void core_reset();
        for (int port = 0; port < PORTS; port++) begin
            link_cut(port, 0.0);
            clear_port_bounds(port);
        end
        foreach (requests[addr]) begin
            requests[addr].state = REQ_DEAD;
        end
        entry_addr.delete();
        tracker.reset();
    endfunction

    function int entries_in_use();
        return entry_addr.num();
    endfunction

    function void final_check();
        int never_forwarded;
        never_forwarded = 0;
        board.final_check();
        foreach (requests[addr]) begin
            if (requests[addr].state == REQ_ACCEPTED && !requests[addr].forwarded) begin
                if (never_forwarded == 0) begin
                    fail($sformatf("port %0d: accepted request tag %h addr %h never reached mesh out",
                                   requests[addr].port, requests[addr].tag, addr));
                end
                never_forwarded++;
            end
        end
        if (never_forwarded > 1) begin
            fail($sformatf("%0d accepted requests in all never reached mesh out", never_forwarded));
        end
    endfunction

endclass
