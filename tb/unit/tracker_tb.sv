// Unit testbench of ccm_tracker: four port request models, a mesh model and
// its own scoreboards, selected by +test=NAME
`timescale 1ps / 1ps

module tracker_tb;

    localparam int FLOOR = 16;
    localparam int CREDITS = 8;
    localparam int ENTRIES = 512;
    localparam int PERIOD_PS = 888;

    localparam logic [1:0] KIND_ACCEPT = 2'd0;
    localparam logic [1:0] KIND_RETRY = 2'd1;
    localparam logic [1:0] KIND_GRANT = 2'd2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD_PS / 2) clk = !clk;

    // DUT ports
    logic [3:0]       up_req_valid;
    logic [3:0][95:0] up_req_hdr;
    logic [3:0]       up_req_resend;
    logic [3:0]       up_link_active;
    logic [3:0]       up_req_ready;
    logic [3:0]       down_ans_valid;
    logic [3:0][1:0]  down_ans_kind;
    logic [3:0][9:0]  down_ans_tag;
    logic [3:0][3:0]  down_req_free;
    logic             fwd_valid;
    logic [95:0]      fwd_hdr;
    logic             fwd_ready;
    logic             cmp_valid;
    logic [8:0]       cmp_entry;
    logic             cmp_done_valid;
    logic [45:0]      cmp_done_addr;
    logic [9:0]       cmp_done_tag;
    logic             cmp_done_drop;
    logic [9:0]       tracker_free;
    logic [5:0]       retry_waiting;
    logic [5:0]       reservations;

    ccm_tracker dut (
        .clk           (clk),
        .rst_n         (rst_n),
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

    //------------------------------------------------------------------
    // Records
    //------------------------------------------------------------------

    typedef struct {
        int          port;
        logic [9:0]  tag;
        logic [45:0] addr;
        logic [5:0]  opcode;
        logic        resend;
        longint      taken;
        longint      down_at_take;
    } request_t;

    typedef struct {
        int     port;
        int     kind;
        int     tag;
        longint cycle;
    } answer_t;

    typedef struct {
        int          entry;
        logic        bogus;
        request_t    request;
        longint      due;
    } completion_t;

    //------------------------------------------------------------------
    // Test controls, changed only on the falling edge
    //------------------------------------------------------------------

    longint cycle = 0;
    int errors = 0;
    int seed = 1;
    string test_name = "basic";

    bit [3:0] auto_send = '0;
    int send_limit [4] = '{default: 0};
    bit [3:0] hold_resend = '0;
    bit [3:0] link_up = '1;
    bit hold_completions = 1'b0;
    int completion_latency_min = 8;
    int completion_latency_max = 30;
    int fwd_ready_percent = 100;
    int credit_delay = 0;

    // Port models
    request_t send_queue [4][$];
    request_t presented [4];
    request_t pending [4][$];
    request_t retried [4][$];
    request_t granted_held [4][$];
    int occupied [4] = '{default: 0};
    int queued_new [4] = '{default: 0};
    int sent_new [4] = '{default: 0};
    int taken_total [4] = '{default: 0};
    int freed_total [4] = '{default: 0};
    int token [4] = '{default: 9};
    int tag_next [4] = '{default: 0};
    bit tag_busy [4][1024];
    longint down_count [4] = '{default: 0};
    logic [3:0] link_history = '1;
    int credit_return [4][$];
    int credit_pending [4] = '{default: 0};
    longint credit_due [4][$];

    // Logs for directed checks
    answer_t answer_log [$];

    // Mesh model
    request_t accepted [4][$];
    request_t limbo [4][$];
    request_t at_mesh [int];
    completion_t completion_wait [$];
    completion_t completion_expect [$];
    int forwarded = 0;
    int completed = 0;
    logic last_fwd_stalled = 1'b0;
    logic [95:0] last_fwd_hdr;
    int max_retry_waiting = 0;
    int readbacks = 0;

    int same_parity_pairs = 0;
    int results_seen = 0;
    logic last_result_drop;

    // Read-backs and two allocations from one parity, counted inside the unit
    always @(posedge clk) begin
        readbacks <= readbacks + int'(dut.readback_issue[0]) + int'(dut.readback_issue[1]);
        if (dut.low_take && dut.high_take && (dut.low_entry[0] == dut.high_entry[0])) begin
            same_parity_pairs <= same_parity_pairs + 1;
        end
    end

    // Events inside the reservation unit that the model-check scenarios aim
    // at, so that each test can show that it reached its case
    longint probe_cycle = 0;
    longint free_cycles [$];
    longint pair_cycles [$];
    longint own_new_cycles [$];
    longint resend_drop_cycles [$];
    longint resend_orphan_cycles [$];
    typedef struct {
        int     port;
        longint cycle;
        logic   accept;
    } decision_t;
    decision_t decisions [$];
    typedef struct {
        logic orphan;
        logic link_active;
    } lookup_t;
    lookup_t lookups [$];
    longint drop_cycles [4][$];
    logic [3:0] link_seen = '1;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (link_seen[p] && !up_link_active[p]) begin
                    drop_cycles[p].push_back(probe_cycle);
                end
            end
            link_seen <= up_link_active;
            if (dut.u_reservation.free_valid) begin
                free_cycles.push_back(probe_cycle);
            end
            if (dut.u_reservation.even_valid && dut.u_reservation.odd_valid) begin
                pair_cycles.push_back(probe_cycle);
            end
            if (dut.u_reservation.rule_own && !dut.u_reservation.has_waiter[dut.u_reservation.free_port]) begin
                own_new_cycles.push_back(probe_cycle);
            end
            if ((dut.u_reservation.even_valid && dut.u_reservation.even_resend && dut.u_reservation.even_inactive)
                    || (dut.u_reservation.odd_valid && dut.u_reservation.odd_resend && dut.u_reservation.odd_inactive)) begin
                resend_drop_cycles.push_back(probe_cycle);
            end
            if ((dut.u_reservation.even_valid && dut.u_reservation.even_resend && !dut.u_reservation.even_inactive
                    && !up_link_active[dut.u_reservation.even_port])
                    || (dut.u_reservation.odd_valid && dut.u_reservation.odd_resend && !dut.u_reservation.odd_inactive
                    && !up_link_active[dut.u_reservation.odd_port])) begin
                resend_orphan_cycles.push_back(probe_cycle);
            end
            if (dut.found_valid) begin
                lookups.push_back('{dut.found_orphan, up_link_active[dut.found_port]});
            end
            if (dut.u_reservation.even_valid && !dut.u_reservation.even_resend) begin
                decisions.push_back('{int'(dut.u_reservation.even_port), probe_cycle, dut.u_reservation.even_accept});
            end
            if (dut.u_reservation.odd_valid && !dut.u_reservation.odd_resend) begin
                decisions.push_back('{int'(dut.u_reservation.odd_port), probe_cycle, dut.u_reservation.odd_accept});
            end
        end
        probe_cycle <= probe_cycle + 1;
    end

    //------------------------------------------------------------------
    // Helpers
    //------------------------------------------------------------------

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic logic [9:0] new_tag(int port);
        int tries;
        tries = 0;
        while (tag_busy[port][tag_next[port]]) begin
            tag_next[port] = (tag_next[port] + 1) % 1024;
            tries++;
            if (tries > 1024) begin
                fail("no free tag");
                break;
            end
        end
        new_tag = 10'(tag_next[port]);
        tag_busy[port][tag_next[port]] = 1'b1;
        tag_next[port] = (tag_next[port] + 1) % 1024;
    endfunction

    function automatic void queue_new(int port);
        request_t request;
        request.port = port;
        request.tag = new_tag(port);
        request.addr = {14'(port), 32'($urandom)};
        request.opcode = 6'($urandom);
        request.resend = 1'b0;
        request.taken = 0;
        request.down_at_take = 0;
        send_queue[port].push_back(request);
        queued_new[port]++;
        sent_new[port]++;
    endfunction

    function automatic int find_request(ref request_t list [$], input logic [9:0] tag);
        find_request = -1;
        foreach (list[i]) begin
            if (list[i].tag == tag) begin
                find_request = i;
                break;
            end
        end
    endfunction

    function automatic int places_free(int port);
        places_free = CREDITS - occupied[port] - queued_new[port] - credit_pending[port];
    endfunction

    //------------------------------------------------------------------
    // Scoreboard and models, one pass per rising edge
    //------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            cycle_checks();
        end
        cycle++;
    end

    function automatic void cycle_checks();
        // Requests taken
        for (int p = 0; p < 4; p++) begin
            if (up_req_valid[p] && up_req_ready[p]) begin
                request_t request;
                request = presented[p];
                request.taken = cycle;
                request.down_at_take = down_count[p];
                pending[p].push_back(request);
                taken_total[p]++;
                if (!request.resend) begin
                    occupied[p]++;
                    queued_new[p]--;
                    if (occupied[p] > CREDITS) begin
                        fail($sformatf("port %0d holds %0d REQ places", p, occupied[p]));
                    end
                end
            end
        end

        // Answers
        for (int p = 0; p < 4; p++) begin
            if (down_ans_valid[p]) begin
                answer_t answer;
                answer.port = p;
                answer.kind = int'(down_ans_kind[p]);
                answer.tag = int'(down_ans_tag[p]);
                answer.cycle = cycle;
                answer_log.push_back(answer);
                if (!link_history[p]) begin
                    fail($sformatf("answer to port %0d while its link is down", p));
                end
                if (down_ans_kind[p] == KIND_GRANT) begin
                    if (retried[p].size() == 0) begin
                        fail($sformatf("grant to port %0d tag %0d with no retried request", p, down_ans_tag[p]));
                    end else if (retried[p][0].tag != down_ans_tag[p]) begin
                        fail($sformatf("grant to port %0d tag %0d, oldest is %0d", p, down_ans_tag[p], retried[p][0].tag));
                    end else begin
                        request_t request;
                        request = retried[p].pop_front();
                        request.resend = 1'b1;
                        if (hold_resend[p]) begin
                            granted_held[p].push_back(request);
                        end else if (up_link_active[p]) begin
                            send_queue[p].push_front(request);
                        end
                    end
                end else if (pending[p].size() == 0) begin
                    fail($sformatf("answer to port %0d with no request pending", p));
                end else begin
                    request_t request;
                    request = pending[p].pop_front();
                    if (request.tag != down_ans_tag[p]) begin
                        fail($sformatf("port %0d answer tag %0d, expected %0d", p, down_ans_tag[p], request.tag));
                    end
                    if (cycle - request.taken > 4 || cycle - request.taken < 3) begin
                        fail($sformatf("port %0d answer %0d cycles after the take", p, cycle - request.taken));
                    end
                    if (down_ans_kind[p] == KIND_ACCEPT) begin
                        accepted[p].push_back(request);
                    end else if (down_ans_kind[p] == KIND_RETRY) begin
                        if (request.resend) begin
                            fail($sformatf("port %0d resend tag %0d retried", p, request.tag));
                        end
                        retried[p].push_back(request);
                    end else begin
                        fail("answer kind 3");
                    end
                end
            end
        end

        // Released places
        for (int p = 0; p < 4; p++) begin
            if (down_req_free[p] != 0) begin
                occupied[p] -= int'(down_req_free[p]);
                freed_total[p] += int'(down_req_free[p]);
                if (occupied[p] < 0) begin
                    fail($sformatf("port %0d got more places back than it used", p));
                end
                if (credit_delay > 0) begin
                    credit_return[p].push_back(int'(down_req_free[p]));
                    credit_pending[p] += int'(down_req_free[p]);
                    credit_due[p].push_back(cycle + credit_delay);
                end
            end
            while (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
                void'(credit_due[p].pop_front());
                credit_pending[p] -= credit_return[p].pop_front();
            end
        end

        // Forwarded requests
        if (last_fwd_stalled && (!fwd_valid || fwd_hdr != last_fwd_hdr)) begin
            fail("forwarded request withdrawn or changed before ready");
        end
        last_fwd_stalled = fwd_valid && !fwd_ready;
        last_fwd_hdr = fwd_hdr;
        if (fwd_valid && fwd_ready) begin
            forward_taken();
        end

        // Completion results
        if (cmp_done_valid) begin
            completion_result();
        end else if (completion_expect.size() > 0 && completion_expect[0].due <= cycle) begin
            fail("completion result missing");
            void'(completion_expect.pop_front());
        end

        // Status
        if (int'(retry_waiting) > max_retry_waiting) begin
            max_retry_waiting = int'(retry_waiting);
        end
        if (int'(retry_waiting) > 4 * CREDITS) begin
            fail("retry queue above its bound");
        end

        // Link state
        for (int p = 0; p < 4; p++) begin
            if (!up_link_active[p]) begin
                if (pending[p].size() > 0) begin
                    foreach (pending[p][i]) begin
                        limbo[p].push_back(pending[p][i]);
                    end
                    pending[p].delete();
                end
                retried[p].delete();
                granted_held[p].delete();
                send_queue[p].delete();
                queued_new[p] = 0;
                down_count[p]++;
            end
        end
        link_history = up_link_active;

        drive_next();
    endfunction


    function automatic void forward_taken();
        int port;
        int index;
        int entry;
        request_t request;
        logic known;
        port = int'(fwd_hdr[63:62]);
        entry = int'(fwd_hdr[72:64]);
        forwarded++;
        if (fwd_hdr[95:73] != '0) begin
            fail("forwarded header has attr or cmp set");
        end
        if (at_mesh.exists(entry)) begin
            fail($sformatf("entry %0d forwarded twice", entry));
        end
        known = 1'b0;
        index = find_request(accepted[port], fwd_hdr[55:46]);
        if (index >= 0) begin
            request = accepted[port][index];
            accepted[port].delete(index);
            known = 1'b1;
        end else begin
            index = find_request(limbo[port], fwd_hdr[55:46]);
            if (index >= 0) begin
                request = limbo[port][index];
                limbo[port].delete(index);
                known = 1'b1;
            end
        end
        if (!known) begin
            fail($sformatf("forwarded request port %0d tag %0d was not accepted", port, fwd_hdr[55:46]));
            return;
        end
        if (request.addr != fwd_hdr[45:0] || request.opcode != fwd_hdr[61:56]) begin
            fail($sformatf("forwarded request port %0d tag %0d has the wrong address or opcode", port, request.tag));
        end
        at_mesh[entry] = request;
        if (!hold_completions) begin
            schedule_completion(entry);
        end
    endfunction

    function automatic void schedule_completion(int entry);
        completion_t completion;
        completion.entry = entry;
        completion.bogus = 1'b0;
        completion.request = at_mesh[entry];
        completion.due = cycle + longint'($urandom_range(completion_latency_max, completion_latency_min));
        completion_wait.push_back(completion);
    endfunction

    function automatic void completion_result();
        completion_t completion;
        logic drop;
        if (completion_expect.size() == 0) begin
            fail("completion result without a lookup");
            return;
        end
        completion = completion_expect.pop_front();
        if (completion.due != cycle) begin
            fail($sformatf("completion result after %0d cycles", cycle - completion.due + 3));
        end
        drop = completion.bogus || (down_count[completion.request.port] > completion.request.down_at_take);
        if (cmp_done_drop != drop) begin
            fail($sformatf("entry %0d completion drop %0d, expected %0d", completion.entry, cmp_done_drop, drop));
        end
        if (!completion.bogus && !drop) begin
            if (cmp_done_addr != completion.request.addr || cmp_done_tag != completion.request.tag) begin
                fail($sformatf("entry %0d completion returned the wrong address or tag", completion.entry));
            end
        end
        completed++;
        results_seen++;
        last_result_drop = cmp_done_drop;
    endfunction

    // Inputs for the next cycle
    function automatic void drive_next();
        logic [3:0] link_next;
        int pick;

        for (int p = 0; p < 4; p++) begin
            link_next[p] = link_up[p];
            token[p] = (token[p] + 4 > 9) ? 9 : token[p] + 4;

            // New requests at line rate while places last
            if (auto_send[p] && link_next[p] && sent_new[p] < send_limit[p] && places_free(p) > 0) begin
                queue_new(p);
            end

            // A request stays presented until taken
            if (!link_next[p]) begin
                up_req_valid[p] <= 1'b0;
            end else if (up_req_valid[p] && !up_req_ready[p]) begin
                up_req_valid[p] <= 1'b1;
            end else if (send_queue[p].size() > 0 && token[p] >= 9) begin
                token[p] -= 9;
                presented[p] = send_queue[p].pop_front();
                up_req_valid[p] <= 1'b1;
                up_req_resend[p] <= presented[p].resend;
                up_req_hdr[p] <= {34'd0, presented[p].opcode, presented[p].tag, presented[p].addr};
            end else begin
                up_req_valid[p] <= 1'b0;
            end
        end
        up_link_active <= link_next;

        fwd_ready <= ($urandom_range(99, 0) < fwd_ready_percent);

        // One completion lookup a cycle, the first that is due
        pick = -1;
        foreach (completion_wait[i]) begin
            if (completion_wait[i].due <= cycle) begin
                pick = i;
                break;
            end
        end
        if (pick >= 0) begin
            completion_t completion;
            completion = completion_wait[pick];
            completion_wait.delete(pick);
            if (!completion.bogus) begin
                at_mesh.delete(completion.entry);
                tag_busy[completion.request.port][completion.request.tag] = 1'b0;
            end
            completion.due = cycle + 4;
            completion_expect.push_back(completion);
            cmp_valid <= 1'b1;
            cmp_entry <= 9'(completion.entry);
        end else begin
            cmp_valid <= 1'b0;
        end
    endfunction

    //------------------------------------------------------------------
    // Test steps
    //------------------------------------------------------------------

    task automatic step(int count);
        repeat (count) @(negedge clk);
    endtask

    // Completions of n entries of one port that are at the mesh
    task automatic complete_port(int port, int count);
        int done;
        done = 0;
        foreach (at_mesh[entry]) begin
            if (done == count) begin
                break;
            end
            if (at_mesh[entry].port == port && !scheduled(entry)) begin
                completion_t completion;
                completion.entry = entry;
                completion.bogus = 1'b0;
                completion.request = at_mesh[entry];
                completion.due = cycle;
                completion_wait.push_back(completion);
                done++;
            end
        end
        if (done != count) begin
            fail($sformatf("only %0d entries of port %0d at the mesh", done, port));
        end
    endtask

    task automatic complete_entry(int entry);
        completion_t completion;
        if (!at_mesh.exists(entry) || scheduled(entry)) begin
            fail($sformatf("entry %0d is not at the mesh", entry));
            return;
        end
        completion.entry = entry;
        completion.bogus = 1'b0;
        completion.request = at_mesh[entry];
        completion.due = cycle;
        completion_wait.push_back(completion);
    endtask

    // Entry of the request of a port with a tag, or -1
    function automatic int entry_of(int port, logic [9:0] tag);
        entry_of = -1;
        foreach (at_mesh[entry]) begin
            if (at_mesh[entry].port == port && at_mesh[entry].tag == tag) begin
                entry_of = entry;
            end
        end
    endfunction

    function automatic logic scheduled(int entry);
        scheduled = 1'b0;
        foreach (completion_wait[i]) begin
            if (completion_wait[i].entry == entry) begin
                scheduled = 1'b1;
            end
        end
    endfunction

    task automatic release_completions();
        hold_completions = 1'b0;
        foreach (at_mesh[entry]) begin
            if (!scheduled(entry)) begin
                schedule_completion(entry);
            end
        end
    endtask

    task automatic send_one(int port);
        send_limit[port] = sent_new[port] + 1;
        queue_new(port);
    endtask

    function automatic int busy();
        busy = completion_wait.size() + completion_expect.size();
        for (int p = 0; p < 4; p++) begin
            busy += send_queue[p].size() + pending[p].size() + retried[p].size() + accepted[p].size();
            if (up_req_valid[p]) begin
                busy++;
            end
        end
        if (fwd_valid) begin
            busy++;
        end
    endfunction

    task automatic wait_idle(int limit);
        int waited;
        waited = 0;
        while ((busy() != 0 || auto_send != '0) && waited < limit) begin
            step(1);
            waited++;
            for (int p = 0; p < 4; p++) begin
                if (sent_new[p] >= send_limit[p]) begin
                    auto_send[p] = 1'b0;
                end
            end
        end
        step(16);
        if (busy() != 0) begin
            fail($sformatf("traffic still open after %0d cycles", limit));
        end
    endtask

    // Every taken request has had its place back, every entry is free
    task automatic check_quiet();
        for (int p = 0; p < 4; p++) begin
            if (occupied[p] != 0) begin
                fail($sformatf("port %0d still holds %0d places", p, occupied[p]));
            end
            if (accepted[p].size() != 0) begin
                fail($sformatf("port %0d has accepted requests never forwarded", p));
            end
            limbo[p].delete();
        end
        if (int'(tracker_free) != ENTRIES) begin
            fail($sformatf("TRACKER_FREE %0d at rest", tracker_free));
        end
        if (retry_waiting != 0 || reservations != 0) begin
            fail($sformatf("retry waiting %0d, reservations %0d at rest", retry_waiting, reservations));
        end
        if (at_mesh.size() != 0) begin
            fail($sformatf("%0d entries left at the mesh", at_mesh.size()));
        end
    endtask

    function automatic int count_answers(int port, int kind, longint since);
        count_answers = 0;
        foreach (answer_log[i]) begin
            if (answer_log[i].port == port && answer_log[i].kind == kind && answer_log[i].cycle >= since) begin
                count_answers++;
            end
        end
    endfunction

    // Tracker full: ports 1 to 3 at their floor, port 0 holding the rest
    task automatic fill_tracker();
        longint start;
        start = cycle;
        hold_completions = 1'b1;
        send_limit[0] = sent_new[0] + ENTRIES - 3 * FLOOR;
        for (int p = 1; p < 4; p++) begin
            send_limit[p] = sent_new[p] + FLOOR;
        end
        auto_send = '1;
        wait_idle(5000);
        if (tracker_free != 0) begin
            fail($sformatf("tracker not full after the fill, %0d free", tracker_free));
        end
        for (int p = 0; p < 4; p++) begin
            if (count_answers(p, KIND_RETRY, start) != 0) begin
                fail($sformatf("port %0d retried during the fill", p));
            end
        end
    endtask

    //------------------------------------------------------------------
    // Tests
    //------------------------------------------------------------------

    task automatic test_basic();
        longint start;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = 40;
        end
        auto_send = '1;
        wait_idle(3000);
        for (int p = 0; p < 4; p++) begin
            if (count_answers(p, KIND_ACCEPT, 0) != 40) begin
                fail($sformatf("port %0d: %0d accepts", p, count_answers(p, KIND_ACCEPT, 0)));
            end
        end

        // Mesh REQ ready low: the forwarding FIFOs fill, later requests wait
        // in WAIT_FWD and are read back from the SRAMs
        fwd_ready_percent = 0;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p] + 60;
        end
        auto_send = '1;
        step(600);
        if (int'(tracker_free) != ENTRIES - 240) begin
            fail($sformatf("%0d entries free with 240 requests held", tracker_free));
        end
        fwd_ready_percent = 100;
        wait_idle(3000);
        if (readbacks < 240 - 10) begin
            fail($sformatf("only %0d read-backs", readbacks));
        end

        // A completion that names a free entry is dropped and frees nothing
        start = cycle;
        begin
            completion_t completion;
            completion.entry = 77;
            completion.bogus = 1'b1;
            completion.request.port = 0;
            completion.due = cycle;
            completion_wait.push_back(completion);
        end
        wait_idle(100);
        check_quiet();
    endtask

    // R3: a freed entry of a port under its floor stays with that port
    task automatic test_floors();
        longint start;
        fill_tracker();

        send_one(1);
        step(10);
        if (count_answers(1, KIND_RETRY, 0) != 1) begin
            fail("port 1 request on a full tracker not retried");
        end

        start = cycle;
        complete_port(2, 1);
        step(20);
        if (count_answers(1, KIND_GRANT, start) != 0) begin
            fail("port 2's freed entry was granted to port 1");
        end
        if (int'(tracker_free) != 1 || reservations != 0) begin
            fail($sformatf("after the port 2 free: %0d free, %0d reserved", tracker_free, reservations));
        end

        start = cycle;
        send_one(2);
        step(10);
        if (count_answers(2, KIND_ACCEPT, start) != 1) begin
            fail("port 2 under its floor was not accepted");
        end

        // Port 3 at its floor is retried behind port 1
        start = cycle;
        send_one(3);
        step(10);
        if (count_answers(3, KIND_RETRY, start) != 1) begin
            fail("port 3 at its floor was not retried");
        end

        // A port 0 entry above its floor goes to the oldest requester
        start = cycle;
        complete_port(0, 1);
        step(20);
        if (count_answers(1, KIND_GRANT, start) != 1 || count_answers(1, KIND_ACCEPT, start) != 1) begin
            fail("port 1 not granted and accepted after the port 0 free");
        end
        if (count_answers(3, KIND_GRANT, start) != 0) begin
            fail("port 3 granted ahead of port 1");
        end

        start = cycle;
        complete_port(0, 1);
        step(20);
        if (count_answers(3, KIND_GRANT, start) != 1 || count_answers(3, KIND_ACCEPT, start) != 1) begin
            fail("port 3 not granted after the second port 0 free");
        end

        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // Retried requesters are granted oldest first; an own-port free under
    // the floor goes to that port's oldest
    task automatic test_oldest();
        int order [6] = '{3, 1, 2, 0, 3, 1};
        int grants [$];
        longint start;
        fill_tracker();

        foreach (order[i]) begin
            send_one(order[i]);
            step(6);
        end
        step(10);
        if (int'(retry_waiting) != 6) begin
            fail($sformatf("%0d requesters waiting, expected 6", retry_waiting));
        end

        start = cycle;
        for (int i = 0; i < 6; i++) begin
            complete_port(0, 1);
            step(20);
        end
        foreach (answer_log[i]) begin
            if (answer_log[i].cycle >= start && answer_log[i].kind == KIND_GRANT) begin
                grants.push_back(answer_log[i].port);
            end
        end
        if (grants.size() != 6) begin
            fail($sformatf("%0d grants, expected 6", grants.size()));
        end else begin
            foreach (order[i]) begin
                if (grants[i] != order[i]) begin
                    fail($sformatf("grant %0d went to port %0d, oldest was port %0d", i, grants[i], order[i]));
                end
            end
        end

        // Port 2 holds 17 entries now: one free brings it to its floor and
        // into the slack, which the next port 1 request takes
        complete_port(2, 1);
        step(20);
        send_one(1);
        step(10);
        if (tracker_free != 0) begin
            fail("tracker not full again");
        end

        // Port 1 waits first, port 2 second; a port 2 free goes to port 2
        send_one(1);
        step(6);
        send_one(2);
        step(10);
        start = cycle;
        complete_port(2, 1);
        step(20);
        if (count_answers(2, KIND_GRANT, start) != 1 || count_answers(1, KIND_GRANT, start) != 0) begin
            fail("own-port free under the floor did not go to port 2");
        end
        start = cycle;
        complete_port(0, 1);
        step(20);
        if (count_answers(1, KIND_GRANT, start) != 1) begin
            fail("port 1 not granted after a port 0 free");
        end

        release_completions();
        wait_idle(5000);
        check_quiet();

        oldest_retried_together();
    endtask

    // Both ports of a pair are retried in one cycle, while a free of an odd
    // port entry brings that port under its floor, at offsets around that
    // cycle. When the free comes in the decision cycle, the odd requester is
    // reserved as it joins its FIFO. The even requester retried with it is
    // still older than any later odd one, so after a first even waiter the
    // grants go even, even, odd.
    task automatic oldest_retried_together();
        int reached [2] = '{default: 0};
        fill_tracker();

        for (int pair = 0; pair < 2; pair++) begin
            int even;
            int odd;
            even = 2 * pair;
            odd = even + 1;
            for (int offset = 0; offset < 8; offset++) begin
                int expect_port [3];
                logic [9:0] expect_tag [3];
                int grant_port [$];
                logic [9:0] grant_tag [$];
                int refill;
                longint start;

                // First waiter, on the even port
                send_one(even);
                expect_port[0] = even;
                expect_tag[0] = send_queue[even][$].tag;
                step(10);

                // Even and odd requests of one pair around the odd free
                own_new_cycles.delete();
                decisions.delete();
                complete_port(odd, 1);
                step(offset);
                send_one(even);
                send_one(odd);
                expect_port[1] = even;
                expect_tag[1] = send_queue[even][$].tag;
                step(40);

                // Both retried in the cycle of the own-port reservation
                foreach (own_new_cycles[i]) begin
                    int even_retried;
                    int odd_retried;
                    even_retried = 0;
                    odd_retried = 0;
                    foreach (decisions[k]) begin
                        if (decisions[k].cycle == own_new_cycles[i] && !decisions[k].accept) begin
                            if (decisions[k].port == even) begin
                                even_retried++;
                            end
                            if (decisions[k].port == odd) begin
                                odd_retried++;
                            end
                        end
                    end
                    if (even_retried == 1 && odd_retried == 1) begin
                        reached[pair]++;
                    end
                end

                // A later odd waiter
                send_one(odd);
                expect_port[2] = odd;
                expect_tag[2] = send_queue[odd][$].tag;
                step(20);
                if (int'(retry_waiting) != 3 || reservations != 0 || tracker_free != 0) begin
                    fail($sformatf("ports %0d and %0d offset %0d: %0d waiting, %0d reserved, %0d free", even, odd,
                                   offset, retry_waiting, reservations, tracker_free));
                end

                // Port 0 entries above the floor go to the oldest
                start = cycle;
                for (int i = 0; i < 3; i++) begin
                    complete_port(0, 1);
                    step(20);
                end
                foreach (answer_log[i]) begin
                    if (answer_log[i].cycle >= start && answer_log[i].kind == KIND_GRANT) begin
                        grant_port.push_back(answer_log[i].port);
                        grant_tag.push_back(10'(answer_log[i].tag));
                    end
                end
                if (grant_port.size() != 3) begin
                    fail($sformatf("ports %0d and %0d offset %0d: %0d grants, expected 3", even, odd, offset,
                                   grant_port.size()));
                end else begin
                    for (int i = 0; i < 3; i++) begin
                        if (grant_port[i] != expect_port[i] || grant_tag[i] != expect_tag[i]) begin
                            fail($sformatf("ports %0d and %0d offset %0d: grant %0d went to port %0d tag %0d, oldest was port %0d tag %0d",
                                           even, odd, offset, i, grant_port[i], grant_tag[i], expect_port[i],
                                           expect_tag[i]));
                        end
                    end
                end

                // Back to a full tracker with both ports at their floors
                complete_port(odd, 1);
                refill = 1;
                if (even != 0) begin
                    complete_port(even, 2);
                    refill = 3;
                end
                step(20);
                for (int i = 0; i < refill; i++) begin
                    send_one(0);
                    step(6);
                end
                step(20);
                if (tracker_free != 0 || retry_waiting != 0 || reservations != 0) begin
                    fail($sformatf("ports %0d and %0d offset %0d: not full again, %0d free", even, odd, offset,
                                   tracker_free));
                end
            end
        end

        for (int pair = 0; pair < 2; pair++) begin
            if (reached[pair] == 0) begin
                fail($sformatf("ports %0d and %0d were never retried in the cycle of an own-port reservation",
                               2 * pair, 2 * pair + 1));
            end
        end
        $display("pairs retried in the cycle of an own-port reservation: %0d and %0d", reached[0], reached[1]);
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // R5: full tracker, completions stalled, every port keeps sending
    task automatic test_retry_bound();
        fill_tracker();
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p] + 1000;
        end
        auto_send = '1;
        step(3000);
        if (max_retry_waiting != 4 * CREDITS) begin
            fail($sformatf("retry queue peaked at %0d, expected %0d", max_retry_waiting, 4 * CREDITS));
        end
        for (int p = 0; p < 4; p++) begin
            if (retried[p].size() != CREDITS || occupied[p] != CREDITS) begin
                fail($sformatf("port %0d: %0d retried, %0d places held", p, retried[p].size(), occupied[p]));
            end
            send_limit[p] = sent_new[p];
        end
        auto_send = '0;
        release_completions();
        wait_idle(20000);
        check_quiet();
    endtask

    // R4: link flush of a port with waiting and reserved requesters, then
    // link resets in mid-traffic
    task automatic test_link_flush();
        int freed_before;
        int flushed;
        fill_tracker();

        hold_resend[1] = 1'b1;
        for (int i = 0; i < 3; i++) begin
            send_one(1);
            step(6);
        end
        step(10);
        complete_port(0, 2);
        step(20);
        if (reservations != 2 || retry_waiting != 1) begin
            fail($sformatf("before the flush: %0d reserved, %0d waiting", reservations, retry_waiting));
        end

        freed_before = freed_total[1];
        link_up[1] = 1'b0;
        step(30);
        flushed = freed_total[1] - freed_before;
        if (flushed != 3) begin
            fail($sformatf("link flush released %0d places, expected 3", flushed));
        end
        if (reservations != 0 || retry_waiting != 0) begin
            fail($sformatf("after the flush: %0d reserved, %0d waiting", reservations, retry_waiting));
        end
        if (int'(tracker_free) != 2) begin
            fail($sformatf("after the flush: %0d free, expected 2", tracker_free));
        end
        link_up[1] = 1'b1;
        hold_resend[1] = 1'b0;
        step(10);

        // A partner restart brings the link back after 3 cycles, before
        // the 5 reservations of port 3 can all be dropped
        // The two free entries left by the flush go to port 3 first
        send_one(3);
        step(6);
        send_one(3);
        step(10);
        if (tracker_free != 0) begin
            fail("tracker not full again after the flush");
        end
        hold_resend[3] = 1'b1;
        for (int i = 0; i < 5; i++) begin
            send_one(3);
            step(6);
        end
        step(10);
        complete_port(0, 5);
        step(40);
        if (reservations != 5) begin
            fail($sformatf("%0d reservations before the short link drop, expected 5", reservations));
        end
        freed_before = freed_total[3];
        link_up[3] = 1'b0;
        step(3);
        link_up[3] = 1'b1;
        hold_resend[3] = 1'b0;
        step(30);
        if (freed_total[3] - freed_before != 5 || reservations != 0) begin
            fail($sformatf("short link drop released %0d places, %0d reservations left",
                           freed_total[3] - freed_before, reservations));
        end

        // Port 3 at work again at once
        send_one(3);
        step(10);

        // Orphans of ports 1 and 3 complete and are dropped
        release_completions();
        wait_idle(5000);
        check_quiet();

        // Link resets in the middle of random traffic
        fwd_ready_percent = 70;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p] + 400;
        end
        auto_send = '1;
        for (int i = 0; i < 12; i++) begin
            int port;
            step($urandom_range(120, 20));
            port = $urandom_range(3, 0);
            link_up[port] = 1'b0;
            step($urandom_range(40, 18));
            link_up[port] = 1'b1;
        end
        wait_idle(20000);
        check_quiet();
    endtask

    // R6: all four ports send requests at line rate
    task automatic test_all_req();
        int forwarded_start;
        longint start;
        credit_delay = 22;
        completion_latency_min = 20;
        completion_latency_max = 60;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p] + 100000;
        end
        auto_send = '1;
        step(1000);
        forwarded_start = forwarded;
        start = cycle;
        step(5000);
        $display("FIGURE tracker_forwards_per_kcycle %0d", (forwarded - forwarded_start) * 1000 / int'(cycle - start));
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p];
        end
        auto_send = '0;
        wait_idle(20000);
        check_quiet();

        // Without the link's credit loop the tracker SRAMs set the limit
        credit_delay = 0;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p] + 100000;
        end
        auto_send = '1;
        step(1000);
        forwarded_start = forwarded;
        start = cycle;
        step(5000);
        $display("FIGURE tracker_forwards_per_kcycle_no_credit_loop %0d", (forwarded - forwarded_start) * 1000 / int'(cycle - start));
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = sent_new[p];
        end
        auto_send = '0;
        wait_idle(20000);
        check_quiet();
    endtask

    // mc_allocator_half_empty: with only even entries free, the second
    // allocator of the pair takes the highest free entry and the first the
    // lowest, so neither depends on a parity
    task automatic test_mc_allocator_half_empty();
        int freed [$];
        int entry_low;
        int entry_high;
        logic [9:0] tag_low;
        logic [9:0] tag_high;
        fill_tracker();

        foreach (at_mesh[entry]) begin
            if (at_mesh[entry].port == 0 && entry % 2 == 0 && freed.size() < 4) begin
                freed.push_back(entry);
            end
        end
        foreach (freed[i]) begin
            complete_entry(freed[i]);
            step(2);
        end
        step(20);
        if (int'(tracker_free) != 4) begin
            fail($sformatf("%0d entries free, expected 4 even ones", tracker_free));
        end

        // Ports 0 and 1 in the same cycle, both from the shared slack
        tag_low = 10'(tag_next[0]);
        tag_high = 10'(tag_next[1]);
        send_one(0);
        send_one(1);
        step(30);
        if (pair_cycles.size() == 0) begin
            fail("ports 0 and 1 were never decided in one cycle");
        end
        entry_low = entry_of(0, tag_low);
        entry_high = entry_of(1, tag_high);
        freed.sort();
        if (entry_low != freed[0]) begin
            fail($sformatf("port 0 took entry %0d, the lowest free was %0d", entry_low, freed[0]));
        end
        if (entry_high != freed[3]) begin
            fail($sformatf("port 1 took entry %0d, the highest free was %0d", entry_high, freed[3]));
        end

        // The odd allocator keeps taking even entries while no odd one is free
        send_one(1);
        step(10);
        send_one(1);
        step(30);
        if (tracker_free != 0 || count_answers(1, KIND_RETRY, 0) != 0) begin
            fail($sformatf("port 1 not served from even entries: %0d free", tracker_free));
        end

        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // mc_pair_shares_last_slack: ports 0 and 1 at their floors, one shared
    // entry left, both ask in the same cycle: port 0 gets it, port 1 waits
    task automatic test_mc_pair_shares_last_slack();
        longint start;
        hold_completions = 1'b1;
        send_limit[0] = sent_new[0] + FLOOR;
        send_limit[1] = sent_new[1] + FLOOR;
        send_limit[2] = sent_new[2] + ENTRIES - 3 * FLOOR - 1;
        send_limit[3] = sent_new[3] + FLOOR;
        auto_send = '1;
        wait_idle(5000);
        if (int'(tracker_free) != 1) begin
            fail($sformatf("%0d entries free after the fill, expected 1", tracker_free));
        end

        start = cycle;
        pair_cycles.delete();
        send_one(0);
        send_one(1);
        step(20);
        if (pair_cycles.size() == 0) begin
            fail("ports 0 and 1 were never decided in one cycle");
        end
        if (count_answers(0, KIND_ACCEPT, start) != 1) begin
            fail("port 0 did not get the last shared entry");
        end
        if (count_answers(1, KIND_RETRY, start) != 1 || count_answers(1, KIND_ACCEPT, start) != 0) begin
            fail("port 1 was not retried behind port 0");
        end
        if (tracker_free != 0 || retry_waiting != 1) begin
            fail($sformatf("after the pair: %0d free, %0d waiting", tracker_free, retry_waiting));
        end

        // A port 2 entry above its floor goes to port 1
        start = cycle;
        complete_port(2, 1);
        step(30);
        if (count_answers(1, KIND_GRANT, start) != 1 || count_answers(1, KIND_ACCEPT, start) != 1) begin
            fail("port 1 not granted and accepted after the port 2 free");
        end

        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // mc_grant_meets_answer: a port at its floor has a request retried in
    // the cycle in which one of its entries frees; the free reserves the
    // entry for that request, and the grant leaves after the retry
    task automatic test_mc_grant_meets_answer();
        fill_tracker();
        own_new_cycles.delete();
        for (int offset = 0; offset < 8; offset++) begin
            complete_port(1, 1);
            step(offset);
            send_one(1);
            step(40);
            if (tracker_free != 0) begin
                fail($sformatf("offset %0d: %0d entries free, port 1 should hold its floor again", offset, tracker_free));
            end
        end
        if (own_new_cycles.size() == 0) begin
            fail("no free met a retry of its own port in one cycle");
        end
        if (count_answers(1, KIND_GRANT, 0) != count_answers(1, KIND_RETRY, 0)) begin
            fail($sformatf("port 1: %0d retries, %0d grants", count_answers(1, KIND_RETRY, 0),
                           count_answers(1, KIND_GRANT, 0)));
        end
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // mc_resend_at_link_down: the resend reaches the input register as its
    // link goes down. It takes no entry and gets no answer, and its place
    // comes back once, with the flushed reservation.
    task automatic test_mc_resend_at_link_down();
        int freed_before;
        fill_tracker();
        hold_resend[1] = 1'b1;
        send_one(1);
        step(10);
        complete_port(0, 1);
        step(20);
        if (reservations != 1 || tracker_free != 1 || granted_held[1].size() != 1) begin
            fail($sformatf("before the drop: %0d reserved, %0d free", reservations, tracker_free));
        end

        freed_before = freed_total[1];
        resend_drop_cycles.delete();
        send_queue[1].push_front(granted_held[1].pop_front());
        hold_resend[1] = 1'b0;
        step(1);
        link_up[1] = 1'b0;
        step(30);
        if (resend_drop_cycles.size() != 1) begin
            fail("the resend was not decided while its link was down");
        end
        if (freed_total[1] - freed_before != 1) begin
            fail($sformatf("link drop released %0d places of port 1, expected 1", freed_total[1] - freed_before));
        end
        if (int'(tracker_free) != 1 || reservations != 0) begin
            fail($sformatf("after the drop: %0d free, %0d reserved; the resend must take no entry",
                           tracker_free, reservations));
        end
        link_up[1] = 1'b1;
        step(10);

        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // mc_free_meets_allocation: an entry freed by a completion is counted in
    // the cycle of the free and allocatable only from the next one. Port 1's
    // request is decided at several offsets from the free of a port 0 entry.
    task automatic test_mc_free_meets_allocation();
        int earlier = 0;
        int coincident = 0;
        int later = 0;
        fill_tracker();
        for (int offset = 0; offset < 8; offset++) begin
            longint free_at;
            longint decided_at;
            logic accepted;
            free_cycles.delete();
            decisions.delete();
            complete_port(0, 1);
            step(offset);
            send_one(1);
            step(40);
            if (free_cycles.size() != 1) begin
                fail($sformatf("offset %0d: %0d frees", offset, free_cycles.size()));
                continue;
            end
            decided_at = -1;
            foreach (decisions[i]) begin
                if (decisions[i].port == 1 && decided_at < 0) begin
                    decided_at = decisions[i].cycle;
                    accepted = decisions[i].accept;
                end
            end
            free_at = free_cycles[0];
            if (decided_at < 0) begin
                fail($sformatf("offset %0d: port 1 request not decided", offset));
                continue;
            end
            if (decided_at <= free_at && accepted) begin
                fail($sformatf("offset %0d: accepted %0d cycles before the freed entry was allocatable",
                               offset, free_at + 1 - decided_at));
            end
            if (decided_at > free_at && !accepted) begin
                fail($sformatf("offset %0d: retried %0d cycles after a free into the shared slack",
                               offset, decided_at - free_at));
            end
            if (decided_at < free_at) begin
                earlier++;
            end else if (decided_at == free_at) begin
                coincident++;
            end else begin
                later++;
            end
            if (tracker_free != 0 || reservations != 0 || retry_waiting != 0) begin
                fail($sformatf("offset %0d: %0d free, %0d reserved, %0d waiting", offset, tracker_free,
                               reservations, retry_waiting));
            end
        end
        if (earlier == 0 || coincident == 0 || later == 0) begin
            fail($sformatf("decisions before, in and after the free cycle: %0d %0d %0d", earlier, coincident, later));
        end
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // flush_returns_slack: a full tracker with no shared slack and nobody
    // waiting, and port 0 holding three reservations above its floor when
    // its link drops. Ports 1 to 3, at their floors, ask once each at
    // offsets around the flush, and every answer must match the rules
    // replayed cycle by cycle, with the returned entries shared slack from
    // the flush cycle on. The flush cycle is the one after the first cycle
    // with the link down. The case that matters is the cycle after the
    // flush, once the flush cycle's own decisions have taken part of them.
    localparam int RETURNED = 3;

    task automatic test_flush_returns_slack();
        int pair_then_one = 0;
        int one_then_pair = 0;
        fill_tracker();
        for (int trial = 0; trial < 15; trial++) begin
            int offset;
            int lag;
            longint flush_at;
            int slack;
            int waiting;
            int index;
            int in_flush;
            int after_flush;

            // Port 1 asks lag cycles after ports 2 and 3, so that it is
            // decided before or after their pair
            offset = trial / 3 - 4;
            lag = trial % 3 - 1;
            hold_resend[0] = 1'b1;
            for (int i = 0; i < RETURNED; i++) begin
                send_one(0);
                step(6);
            end
            step(10);
            complete_port(0, RETURNED);
            step(30);
            if (int'(reservations) != RETURNED || retry_waiting != 0 || int'(tracker_free) != RETURNED) begin
                fail($sformatf("offset %0d lag %0d: before the drop %0d reserved, %0d waiting, %0d free", offset,
                               lag, reservations, retry_waiting, tracker_free));
            end

            drop_cycles[0].delete();
            decisions.delete();
            for (int t = -6; t <= 6; t++) begin
                if (t == 0) begin
                    link_up[0] = 1'b0;
                end
                if (t == offset) begin
                    send_one(2);
                    send_one(3);
                end
                if (t == offset + lag) begin
                    send_one(1);
                end
                step(1);
            end
            step(30);
            link_up[0] = 1'b1;
            hold_resend[0] = 1'b0;
            step(40);

            if (drop_cycles[0].size() != 1 || decisions.size() != 3) begin
                fail($sformatf("offset %0d lag %0d: %0d link drops, %0d decisions", offset, lag,
                               drop_cycles[0].size(), decisions.size()));
                continue;
            end
            flush_at = drop_cycles[0][0] + 1;

            // Replay, even side of a pair first
            slack = 0;
            waiting = 0;
            index = 0;
            in_flush = 0;
            after_flush = 0;
            for (longint c = flush_at - 8; c <= flush_at + 8; c++) begin
                if (c == flush_at) begin
                    slack += RETURNED;
                end
                while (index < decisions.size() && decisions[index].cycle == c) begin
                    logic expect_accept;
                    expect_accept = (slack > 0) && (waiting == 0);
                    if (expect_accept) begin
                        slack--;
                    end else begin
                        waiting++;
                    end
                    if (decisions[index].accept != expect_accept) begin
                        string seen;
                        string rule;
                        seen = decisions[index].accept ? "accepted" : "retried";
                        rule = expect_accept ? "accept" : "retry";
                        fail($sformatf("offset %0d lag %0d: port %0d %s %0d cycles after the flush with %0d returned entries, the rules give %s",
                                       offset, lag, decisions[index].port, seen, c - flush_at, RETURNED, rule));
                    end
                    if (c == flush_at) begin
                        in_flush++;
                    end
                    if (c == flush_at + 1) begin
                        after_flush++;
                    end
                    index++;
                end
                if (slack > 0 && waiting > 0) begin
                    slack--;
                    waiting--;
                end
            end
            if (index != decisions.size()) begin
                fail($sformatf("offset %0d lag %0d: decisions outside the replayed cycles", offset, lag));
            end
            if (in_flush == 2 && after_flush == 1) begin
                pair_then_one++;
            end
            if (in_flush == 1 && after_flush == 2) begin
                one_then_pair++;
            end

            // Every returned entry is taken, by an accept or a resend
            if (tracker_free != 0 || reservations != 0 || retry_waiting != 0) begin
                fail($sformatf("offset %0d lag %0d: after the flush %0d free, %0d reserved, %0d waiting", offset,
                               lag, tracker_free, reservations, retry_waiting));
            end
        end
        $display("flush cycle decisions: pair then one %0d times, one then pair %0d times", pair_then_one,
                 one_then_pair);
        if (pair_then_one == 0 || one_then_pair == 0) begin
            fail("no trial put two decisions in the flush cycle and one after it, or one and then two");
        end
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // resend_in_drop_cycle: the resend is decided in the first cycle of its
    // link's drop, before the flush. It takes its reserved entry as an
    // orphan and gets no answer, and its place comes back once, with its
    // write, while the flush a cycle later releases nothing more.
    task automatic test_resend_in_drop_cycle();
        int hits = 0;
        fill_tracker();

        // The pair parity moves the decision a cycle against the drop, so
        // every delay runs in both parities
        for (int trial = 0; trial < 8; trial++) begin
            int delay;
            int freed_before;
            int free_before;
            delay = trial / 2;
            step(trial % 2);
            hold_resend[1] = 1'b1;
            send_one(1);
            step(10);
            complete_port(0, 1);
            step(20);
            if (reservations != 1 || granted_held[1].size() != 1) begin
                fail($sformatf("delay %0d: before the drop %0d reserved, %0d free", delay, reservations,
                               tracker_free));
            end

            freed_before = freed_total[1];
            free_before = int'(tracker_free);
            resend_drop_cycles.delete();
            resend_orphan_cycles.delete();
            send_queue[1].push_front(granted_held[1].pop_front());
            hold_resend[1] = 1'b0;
            step(delay);
            link_up[1] = 1'b0;
            step(30);
            if (resend_drop_cycles.size() + resend_orphan_cycles.size() > 1) begin
                fail($sformatf("delay %0d: the resend was decided more than once", delay));
            end
            if (resend_orphan_cycles.size() == 1) begin
                hits++;
                if (int'(tracker_free) != free_before - 1) begin
                    fail($sformatf("delay %0d: %0d free, the resend must take its reserved entry", delay,
                                   tracker_free));
                end
            end else if (resend_drop_cycles.size() == 1 && int'(tracker_free) != free_before) begin
                fail($sformatf("delay %0d: %0d free, the dropped resend must take no entry", delay, tracker_free));
            end
            if (freed_total[1] - freed_before != 1 || reservations != 0 || retry_waiting != 0) begin
                fail($sformatf("delay %0d: link drop released %0d places of port 1, %0d reserved, %0d waiting",
                               delay, freed_total[1] - freed_before, reservations, retry_waiting));
            end
            link_up[1] = 1'b1;
            step(10);

            // Port 0 takes the entry back, so the next trial starts full
            if (tracker_free != 0) begin
                send_one(0);
                step(10);
            end
        end
        if (hits == 0) begin
            fail("no resend was decided in the first cycle of its link's drop");
        end
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // Link drops of one and two cycles at every offset from a completion
    // lookup. Entries are marked orphan in the cycle after a drop, too late
    // for a completion looked up in the drop cycle or the one before, so
    // only the link state of the last two cycles catches those drops.
    task automatic test_completion_at_link_drop();
        int late_drops = 0;
        hold_completions = 1'b1;
        for (int width = 1; width <= 2; width++) begin
            for (int offset = -3; offset <= 4; offset++) begin
                logic [9:0] tag;
                int entry;
                int results_before;
                logic expect_drop;
                lookup_t lookup;

                tag = 10'(tag_next[2]);
                send_one(2);
                step(30);
                entry = entry_of(2, tag);
                if (entry < 0) begin
                    fail($sformatf("width %0d offset %0d: port 2 request not at the mesh", width, offset));
                    continue;
                end

                // Drop from cycle offset to offset + width - 1 of the lookup
                results_before = results_seen;
                lookups.delete();
                for (int t = -3; t <= 6; t++) begin
                    if (t == offset) begin
                        link_up[2] = 1'b0;
                    end
                    if (t == offset + width) begin
                        link_up[2] = 1'b1;
                    end
                    if (t == 0) begin
                        complete_entry(entry);
                    end
                    step(1);
                end
                step(10);

                expect_drop = offset <= 2;
                if (results_seen != results_before + 1 || lookups.size() != 1) begin
                    fail($sformatf("width %0d offset %0d: %0d results, %0d lookups", width, offset,
                                   results_seen - results_before, lookups.size()));
                    continue;
                end
                if (last_result_drop != expect_drop) begin
                    fail($sformatf("width %0d offset %0d: completion drop %0d, expected %0d", width, offset,
                                   last_result_drop, expect_drop));
                end
                lookup = lookups.pop_front();
                if (expect_drop && !lookup.orphan && lookup.link_active) begin
                    late_drops++;
                end
                if (int'(tracker_free) != ENTRIES) begin
                    fail($sformatf("width %0d offset %0d: %0d entries free", width, offset, tracker_free));
                end
            end
        end
        if (late_drops != 3) begin
            fail($sformatf("%0d drops left to the last two cycles' link state, expected 3", late_drops));
        end
        release_completions();
        wait_idle(5000);
        check_quiet();
    endtask

    // Random traffic, ready, completion latency and link resets
    task automatic test_random();
        fwd_ready_percent = 60;
        completion_latency_min = 1;
        completion_latency_max = 400;
        for (int p = 0; p < 4; p++) begin
            send_limit[p] = 2000;
        end
        auto_send = '1;
        for (int i = 0; i < 30; i++) begin
            int port;
            step($urandom_range(400, 50));
            if ($urandom_range(3, 0) == 0) begin
                hold_completions = 1'b1;
                step($urandom_range(600, 100));
                release_completions();
            end
            port = $urandom_range(3, 0);
            link_up[port] = 1'b0;
            step($urandom_range(30, 18));
            link_up[port] = 1'b1;
        end
        wait_idle(50000);
        check_quiet();
    endtask

    //------------------------------------------------------------------
    // Run
    //------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        up_req_valid = '0;
        up_req_hdr = '0;
        up_req_resend = '0;
        up_link_active = '0;
        fwd_ready = 1'b0;
        cmp_valid = 1'b0;
        cmp_entry = '0;
        for (int p = 0; p < 4; p++) begin
            for (int t = 0; t < 1024; t++) begin
                tag_busy[p][t] = 1'b0;
            end
        end

        step(5);
        rst_n = 1'b1;
        step(2);

        case (test_name)
            "basic": test_basic();
            "floors": test_floors();
            "oldest": test_oldest();
            "retry_bound": test_retry_bound();
            "link_flush": test_link_flush();
            "all_req": test_all_req();
            "random": test_random();
            "mc_allocator_half_empty": test_mc_allocator_half_empty();
            "mc_pair_shares_last_slack": test_mc_pair_shares_last_slack();
            "mc_grant_meets_answer": test_mc_grant_meets_answer();
            "mc_resend_at_link_down": test_mc_resend_at_link_down();
            "mc_free_meets_allocation": test_mc_free_meets_allocation();
            "completion_at_link_drop": test_completion_at_link_drop();
            "flush_returns_slack": test_flush_returns_slack();
            "resend_in_drop_cycle": test_resend_in_drop_cycle();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (errors == 0) begin
            $display("TEST PASS %s cycles %0d forwarded %0d completed %0d read-backs %0d same-parity pairs %0d",
                     test_name, cycle, forwarded, completed, readbacks, same_parity_pairs);
        end else begin
            $display("TEST FAIL %s errors %0d", test_name, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(longint'(PERIOD_PS) * 400000);
        $display("TEST FAIL %s watchdog", test_name);
        $finish;
    end

endmodule
