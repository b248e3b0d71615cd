// Tracker of remote requests. Each port's request waits in an input register
// for its turn (ports 0 and 1 in even cycles, 2 and 3 in odd ones) and is
// decided by ccm_reservation from side registers loaded a cycle ahead. In the
// next cycle the answer is registered, and an accepted request of the first
// port takes the lowest free entry and one of the second port the highest,
// both held ready by ccm_tracker_alloc. Entry words are posted to two
// single-port SRAMs (even and odd entries), where completion reads come
// first, then writes, then read-backs of requests that found the forwarding
// queue full.
module ccm_tracker #(
    parameter int TRACKER_FLOOR = 16,
    parameter int REQ_CREDITS = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    // Requests from the ports
    input  logic [3:0]       up_req_valid,
    input  logic [3:0][95:0] up_req_hdr,
    input  logic [3:0]       up_req_resend,
    input  logic [3:0]       up_link_active,
    output logic [3:0]       up_req_ready,

    // Answers and released places
    output logic [3:0]       down_ans_valid,
    output logic [3:0][1:0]  down_ans_kind,
    output logic [3:0][9:0]  down_ans_tag,
    output logic [3:0][3:0]  down_req_free,

    // Forwarding toward mesh out
    output logic             fwd_valid,
    output logic [95:0]      fwd_hdr,
    input  logic             fwd_ready,

    // Completion lookup
    input  logic             cmp_valid,
    input  logic [8:0]       cmp_entry,
    output logic             cmp_done_valid,
    output logic [45:0]      cmp_done_addr,
    output logic [9:0]       cmp_done_tag,
    output logic             cmp_done_drop,

    // Status
    output logic [9:0]       tracker_free,
    output logic [5:0]       retry_waiting,
    output logic [5:0]       reservations
);

    localparam int ROWS = 256;
    localparam int ENTRIES = 2 * ROWS;
    localparam int SLOTS = REQ_CREDITS;
    localparam int SLOT_BITS = $clog2(SLOTS);
    localparam int WRITE_DEPTH = 4 * REQ_CREDITS;
    localparam int WRITE_INDEX = $clog2(WRITE_DEPTH);
    localparam int FORWARD_DEPTH = 4;

    localparam logic [1:0] ANSWER_ACCEPT = 2'd0;
    localparam logic [1:0] ANSWER_RETRY = 2'd1;
    localparam logic [1:0] ANSWER_GRANT = 2'd2;

    // Input registers and slots

    // Every request at the top holds one of its port's REQ places, so each
    // port needs REQ_CREDITS request slots. A request is written into a free
    // slot when taken and keeps it until it is retried or dropped, or until
    // its posted write is done. A decided request stays valid one more cycle,
    // which costs no latency because the port's next turn comes a cycle
    // later anyway.
    //
    // up_req_valid arrives late from the partitions, so it only sets the
    // valid and busy flags. The input register and the lowest free slot load
    // the port's outputs in every cycle in which a take is possible, and the
    // values stay unused when nothing is taken.
    logic phase;
    logic [3:0] in_valid;
    logic [3:0] in_resend;
    logic [3:0] in_flushed;
    logic [SLOT_BITS-1:0] in_slot [4];
    logic [9:0] in_tag [4];
    logic [61:0] slot_fields [4][SLOTS];
    logic [7:0] slot_row [4][SLOTS];
    logic [SLOTS-1:0] slot_busy [4];
    logic [SLOT_BITS-1:0] free_slot [4];
    logic [3:0] slot_found;
    logic [SLOTS-1:0] busy_kept [4];
    logic [SLOTS-1:0] busy_taken [4];
    logic [SLOTS-1:0] slot_released [4];
    logic [3:0] take;
    logic [3:0] serve;
    logic [3:0] released;
    logic [3:0] in_valid_next;
    logic [3:0] in_resend_next;
    logic [3:0] in_flushed_next;
    logic [SLOT_BITS-1:0] in_slot_next [4];
    logic [9:0] in_tag_next [4];

    always_comb begin
        take = up_req_valid & up_req_ready;
        for (int p = 0; p < 4; p++) begin
            serve[p] = in_valid[p] && (phase == (p >= 2));
        end
        in_valid_next = take | (in_valid & ~released);
    end

    // The tags are split off in a generate loop, because Icarus cannot take
    // a part select after a variable index in an always_comb
    logic [9:0] up_tag [4];

    for (genvar p = 0; p < 4; p++) begin : gen_up_tag
        assign up_tag[p] = up_req_hdr[p][55:46];
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            in_slot_next[p] = up_req_ready[p] ? free_slot[p] : in_slot[p];
            in_resend_next[p] = up_req_ready[p] ? up_req_resend[p] : in_resend[p];
            in_tag_next[p] = up_req_ready[p] ? up_tag[p] : in_tag[p];

            // A link that drops while a request waits here has flushed its
            // reservations and retry FIFO, so the request is decided as one
            // of an inactive port even if the link is back
            in_flushed_next[p] = (!up_req_ready[p] && in_flushed[p]) || !up_link_active[p];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
            in_valid <= '0;
            in_flushed <= '0;
            released <= '0;
            up_req_ready <= '0;
        end else begin
            phase <= !phase;
            in_valid <= in_valid_next;
            in_flushed <= in_flushed_next;
            released <= serve;
            up_req_ready <= ~in_valid_next | serve;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            in_slot[p] <= in_slot_next[p];
            in_resend[p] <= in_resend_next[p];
            in_tag[p] <= in_tag_next[p];
        end
    end

    // Lowest free slot of each port
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            slot_found[p] = 1'b0;
            free_slot[p] = '0;
            for (int k = SLOTS - 1; k >= 0; k--) begin
                if (!slot_busy[p][k]) begin
                    slot_found[p] = 1'b1;
                    free_slot[p] = SLOT_BITS'(k);
                end
            end

            // Both outcomes of a take, for up_req_valid to choose, with the
            // reset folded in so that nothing follows the choice
            busy_kept[p] = {SLOTS{rst_n}} & slot_busy[p] & ~slot_released[p];
            busy_taken[p] = {SLOTS{rst_n}} & (slot_busy[p] | (SLOTS'(up_req_ready[p]) << free_slot[p]))
                            & ~slot_released[p];
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_input
        always_ff @(posedge clk) begin
            if (up_req_ready[p] && slot_found[p]) begin
                slot_fields[p][free_slot[p]] <= up_req_hdr[p][61:0];
            end
        end

        always_ff @(posedge clk) begin
            slot_busy[p] <= up_req_valid[p] ? busy_taken[p] : busy_kept[p];
        end
    end

    // Side registers

    // The pair decided in the next cycle is known a cycle ahead, so its
    // requests are loaded here and no decision waits on a port mux. Side 0
    // serves ports 0 and 2, side 1 ports 1 and 3.
    logic [1:0] side_valid;
    logic [1:0] side_resend_next;
    logic [1:0] side_flushed;
    logic side_first;
    logic [SLOT_BITS-1:0] side_slot [2];
    logic [9:0] side_tag [2];

    // in_valid_next of the next pair, written out so that up_req_valid
    // meets only the last gate, with the reset in the register terms
    logic [1:0] side_valid_next;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            side_resend_next[d] = in_resend_next[{!phase, d[0]}];
        end
    end

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            logic port_ready;
            logic port_kept;
            port_ready = rst_n && up_req_ready[{!phase, d[0]}];
            port_kept = rst_n && in_valid[{!phase, d[0]}] && !released[{!phase, d[0]}];
            side_valid_next[d] = (up_req_valid[{!phase, d[0]}] && port_ready) || port_kept;
        end
    end

    always_ff @(posedge clk) begin
        side_valid <= side_valid_next;
    end

    // side_first is the phase inverted, a copy with few loads that names
    // the ports decided now. The reservation unit keeps its own copies of
    // the pair and the resend flags.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            side_first <= 1'b1;
        end else begin
            side_first <= phase;
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            side_flushed[d] <= in_flushed_next[{!phase, d[0]}];
            side_slot[d] <= in_slot_next[{!phase, d[0]}];
            side_tag[d] <= in_tag_next[{!phase, d[0]}];
        end
    end

    logic [1:0] even_port;
    logic [1:0] odd_port;
    logic even_inactive;
    logic odd_inactive;
    logic even_orphan;
    logic odd_orphan;
    logic even_accept;
    logic odd_accept;

    // The reservation unit flushes a cycle after the link drops, so it
    // decides a request of a link that drops in this very cycle as an active
    // one. The request still gets no answer, and an entry that it takes is
    // an orphan.
    always_comb begin
        even_port = {!side_first, 1'b0};
        odd_port = {!side_first, 1'b1};
        even_inactive = side_flushed[0];
        odd_inactive = side_flushed[1];
        even_orphan = side_flushed[0] || (side_first ? !up_link_active[0] : !up_link_active[2]);
        odd_orphan = side_flushed[1] || (side_first ? !up_link_active[1] : !up_link_active[3]);
    end

    // Reservation unit

    logic free_valid_next;
    logic [1:0] free_port_next;
    logic [3:0] grant_ready;
    logic [3:0][9:0] grant_tag;
    logic [3:0] grant_taken;
    logic [3:0][3:0] places_flushed;
    logic [3:0] places_retried;

    ccm_reservation #(
        .TRACKER_ENTRIES(ENTRIES),
        .TRACKER_FLOOR  (TRACKER_FLOOR),
        .REQ_CREDITS    (REQ_CREDITS)
    ) u_reservation (
        .clk             (clk),
        .rst_n           (rst_n),
        .link_active     (up_link_active),
        .pair_next       (!phase),
        .even_valid      (side_valid[0]),
        .even_resend_next(side_resend_next[0]),
        .even_inactive   (even_inactive),
        .even_tag        (side_tag[0]),
        .even_accept     (even_accept),
        .odd_valid       (side_valid[1]),
        .odd_resend_next (side_resend_next[1]),
        .odd_inactive    (odd_inactive),
        .odd_tag         (side_tag[1]),
        .odd_accept      (odd_accept),
        .free_valid_next (free_valid_next),
        .free_port_next  (free_port_next),
        .grant_ready     (grant_ready),
        .grant_tag       (grant_tag),
        .grant_taken     (grant_taken),
        .places_flushed  (places_flushed),
        .places_retried  (places_retried),
        .free_entries    (tracker_free),
        .retry_waiting   (retry_waiting),
        .reservations    (reservations)
    );

    // Decision stage and answers

    logic [1:0] decided_valid;
    logic [1:0] decided_accept;
    logic [1:0] decided_inactive;
    logic [1:0] decided_port [2];
    logic [SLOT_BITS-1:0] decided_slot [2];
    logic [9:0] decided_tag [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decided_valid <= '0;
        end else begin
            decided_valid <= side_valid;
        end
    end

    always_ff @(posedge clk) begin
        decided_accept <= {odd_accept, even_accept};
        decided_inactive <= {odd_orphan, even_orphan};
        decided_port[0] <= even_port;
        decided_port[1] <= odd_port;
        decided_slot[0] <= side_slot[0];
        decided_slot[1] <= side_slot[1];
        decided_tag[0] <= side_tag[0];
        decided_tag[1] <= side_tag[1];
    end

    // An accept or retry always wins the port's answer register; it comes
    // at most every second cycle, so grants use the cycles between. A
    // request decided for an inactive port gets no answer. The link state
    // reaches only the valid, so a grant's kind and tag load in every cycle
    // without an accept or retry.
    logic [3:0] answer_hit;
    logic [3:0] answer_accept;
    logic [9:0] answer_tag [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            answer_hit[p] = 1'b0;
            answer_accept[p] = 1'b0;
            answer_tag[p] = decided_tag[0];
            for (int d = 0; d < 2; d++) begin
                if (decided_valid[d] && !decided_inactive[d] && (decided_port[d] == 2'(p))) begin
                    answer_hit[p] = 1'b1;
                    answer_accept[p] = decided_accept[d];
                    answer_tag[p] = decided_tag[d];
                end
            end
            grant_taken[p] = grant_ready[p] && !answer_hit[p];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            down_ans_valid <= '0;
            down_ans_kind <= '0;
            down_ans_tag <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (answer_hit[p]) begin
                    down_ans_valid[p] <= up_link_active[p];
                    down_ans_kind[p] <= answer_accept[p] ? ANSWER_ACCEPT : ANSWER_RETRY;
                    down_ans_tag[p] <= answer_tag[p];
                end else begin
                    down_ans_valid[p] <= grant_ready[p] && up_link_active[p];
                    down_ans_kind[p] <= ANSWER_GRANT;
                    down_ans_tag[p] <= grant_tag[p];
                end
            end
        end
    end

    // Entry choice

    // The candidates are registers, so an accepted request takes its entry
    // in the cycle after its decision without a search. The allocation and
    // a completion's free both reach the entry state at the end of that
    // cycle, and the candidates for the next cycle already account for them.
    logic low_take;
    logic high_take;
    logic low_valid;
    logic high_valid;
    logic [8:0] low_entry;
    logic [8:0] high_entry;
    logic [ENTRIES-1:0] free_vector;
    logic free_stage_valid;
    logic [8:0] free_stage_entry;
    logic release_entry;
    logic [8:0] found_entry;

    // Each unit keeps its own copy of the allocation flags
    logic low_take_next;
    logic high_take_next;

    assign low_take_next = side_valid[0] && even_accept;
    assign high_take_next = side_valid[1] && odd_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_take <= 1'b0;
            high_take <= 1'b0;
        end else begin
            low_take <= low_take_next;
            high_take <= high_take_next;
        end
    end

    ccm_tracker_alloc #(
        .ENTRIES(ENTRIES)
    ) u_alloc (
        .clk           (clk),
        .rst_n         (rst_n),
        .free_vector   (free_vector),
        .take_low_next (low_take_next),
        .take_high_next(high_take_next),
        .free_valid_next(release_entry),
        .free_entry_next(found_entry),
        .low_valid     (low_valid),
        .low_entry     (low_entry),
        .high_valid    (high_valid),
        .high_entry    (high_entry)
    );

    // An accepted request's slot learns its entry row
    always_ff @(posedge clk) begin
        if (low_take) begin
            slot_row[decided_port[0]][decided_slot[0]] <= low_entry[8:1];
        end
        if (high_take) begin
            slot_row[decided_port[1]][decided_slot[1]] <= high_entry[8:1];
        end
    end

    // Posted write queues

    // One queue of slot numbers per SRAM, filled with up to two requests a
    // cycle. The head sits in registers with its row, so the SRAM, the
    // forwarding FIFO and the entry state see the next write without a
    // queue read in front. Every waiting write holds a REQ place, so neither
    // queue can hold more than the 32 places of all four ports.
    logic [1:0] head_valid;
    logic [1:0] head_valid_next;
    logic [4:0] head_slot [2];
    logic [7:0] head_row [2];
    logic [1:0] write_pop;

    // Decoded copies of the head, loaded with it, so that the entry state,
    // the slot release and the write data need no decoder after the head
    // registers
    logic [4*SLOTS-1:0] head_slot_onehot [2];
    logic [3:0] head_port_onehot [2];
    logic [15:0] head_upper [2];
    logic [15:0] head_lower [2];

    for (genvar s = 0; s < 2; s++) begin : g_write
        logic [4:0] store [WRITE_DEPTH];
        logic [WRITE_INDEX:0] read_pointer;
        logic [WRITE_INDEX:0] write_pointer;
        logic [WRITE_INDEX:0] stored;
        logic [1:0] push;
        logic [4:0] push_slot [2];
        logic [7:0] push_row;
        logic refill;
        logic direct;
        logic [1:0] store_count;
        logic [4:0] store_slot;
        logic [4:0] next_slot;
        logic load;
        logic [4:0] load_slot;
        logic [7:0] load_row;

        always_comb begin
            push[0] = low_take && (low_entry[0] == s[0]);
            push[1] = high_take && (high_entry[0] == s[0]);
            push_slot[0] = {decided_port[0], decided_slot[0]};
            push_slot[1] = {decided_port[1], decided_slot[1]};
            push_row = push[0] ? low_entry[8:1] : high_entry[8:1];
            if (!push[0]) begin
                push_slot[0] = push_slot[1];
            end
            stored = write_pointer - read_pointer;
            refill = !head_valid[s] || write_pop[s];

            // An empty queue hands the first push straight to the head
            direct = refill && (stored == '0) && (push != '0);
            store_count = 2'(push[0]) + 2'(push[1]) - 2'(direct);
            store_slot = direct ? push_slot[1] : push_slot[0];
            next_slot = store[read_pointer[WRITE_INDEX-1:0]];

            load = refill && ((stored != '0) || direct);
            if (stored != '0) begin
                load_slot = next_slot;
                load_row = slot_row[next_slot[4:3]][next_slot[2:0]];
            end else begin
                load_slot = push_slot[0];
                load_row = push_row;
            end
        end

        assign head_valid_next[s] = refill ? ((stored != '0) || (push != '0)) : head_valid[s];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer <= '0;
                write_pointer <= '0;
                head_valid[s] <= 1'b0;
            end else begin
                write_pointer <= write_pointer + (WRITE_INDEX + 1)'(store_count);
                if (refill && (stored != '0)) begin
                    read_pointer <= read_pointer + (WRITE_INDEX + 1)'(1);
                end
                head_valid[s] <= head_valid_next[s];
            end
        end

        always_ff @(posedge clk) begin
            if (store_count != '0) begin
                store[write_pointer[WRITE_INDEX-1:0]] <= store_slot;
            end
            if (store_count == 2'd2) begin
                store[WRITE_INDEX'(write_pointer[WRITE_INDEX-1:0] + WRITE_INDEX'(1))] <= push_slot[1];
            end
            if (load) begin
                head_slot[s] <= load_slot;
                head_row[s] <= load_row;
                head_slot_onehot[s] <= (4 * SLOTS)'(1) << load_slot;
                head_port_onehot[s] <= 4'(1) << load_slot[4:3];
                head_upper[s] <= 16'(1) << load_row[7:4];
                head_lower[s] <= 16'(1) << load_row[3:0];
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (int'(stored) + int'(head_valid[s]) + int'(push[0]) + int'(push[1]) <= WRITE_DEPTH + 1);
            end
        end
    end

    // SRAM ports

    logic lookup_valid;
    logic [8:0] lookup_entry;
    logic [1:0] cmp_read;
    logic [1:0] write_issue;
    logic [1:0] readback_valid;
    logic [7:0] readback_row [2];
    logic [1:0] readback_issue;
    logic [1:0] read_back;
    logic [7:0] read_back_row [2];
    logic [2:0] forward_count [2];
    logic [1:0] forward_push;
    logic [1:0] forward_pop;
    logic [1:0] park;
    logic [1:0] readback_found;
    logic [61:0] write_fields [2];
    logic [72:0] write_data [2];
    logic [1:0] sram_ce;
    logic [1:0] sram_we;
    logic [7:0] sram_addr [2];
    logic [63:0] sram_rdata [2];

    // Head fields, an AND-OR over the one-hot slot
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            write_fields[s] = '0;
            for (int k = 0; k < 4 * SLOTS; k++) begin
                write_fields[s] = write_fields[s] | ({62{head_slot_onehot[s][k]}} & slot_fields[k / SLOTS][k % SLOTS]);
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            write_data[s] = {head_row[s], s[0], head_slot[s][4:3], write_fields[s]};
            write_pop[s] = write_issue[s];
            sram_ce[s] = cmp_read[s] || write_issue[s] || readback_issue[s];
            sram_we[s] = write_issue[s];
            if (cmp_read[s]) begin
                sram_addr[s] = lookup_entry[8:1];
            end else if (write_issue[s]) begin
                sram_addr[s] = head_row[s];
            end else begin
                sram_addr[s] = readback_row[s];
            end
        end
    end

    // Access choice a cycle ahead

    // Each SRAM serves a completion read, else the head's write, else a
    // read-back that finds room in the forwarding FIFO. The cycle after a
    // read-back gives its data to that FIFO, so no write is issued then.
    // The choice, and whether a write parks its entry in WAIT_FWD, are
    // registered from the next cycle's terms, because they enable the state
    // of 256 rows and the head queue.
    logic [1:0] cmp_read_next;
    logic [1:0] write_issue_next;
    logic [1:0] readback_issue_next;
    logic [1:0] readback_valid_next;
    logic [1:0] park_next;
    logic [2:0] forward_count_next [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            forward_count_next[s] = forward_count[s] + 3'(forward_push[s]) - 3'(forward_pop[s]);
            if (readback_issue[s]) begin
                readback_valid_next[s] = 1'b0;
            end else begin
                readback_valid_next[s] = readback_valid[s] || readback_found[s];
            end
            cmp_read_next[s] = cmp_valid && (cmp_entry[0] == s[0]);
            write_issue_next[s] = !cmp_read_next[s] && head_valid_next[s] && !readback_issue[s];
            park_next[s] = write_issue_next[s] && (forward_count_next[s] == 3'(FORWARD_DEPTH));
            readback_issue_next[s] = !cmp_read_next[s] && !write_issue_next[s] && readback_valid_next[s]
                                     && ((forward_count_next[s] + 3'(readback_issue[s])) < 3'(FORWARD_DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmp_read <= '0;
            write_issue <= '0;
            park <= '0;
            readback_issue <= '0;
        end else begin
            cmp_read <= cmp_read_next;
            write_issue <= write_issue_next;
            park <= park_next;
            readback_issue <= readback_issue_next;
        end
    end

    // Slots released by a decision without an entry or by a write
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            slot_released[p] = '0;
            for (int d = 0; d < 2; d++) begin
                if (decided_valid[d] && !decided_accept[d] && (decided_port[d] == 2'(p))) begin
                    slot_released[p][decided_slot[d]] = 1'b1;
                end
            end
            for (int k = 0; k < SLOTS; k++) begin
                for (int s = 0; s < 2; s++) begin
                    if (write_issue[s] && head_slot_onehot[s][SLOTS * p + k]) begin
                        slot_released[p][k] = 1'b1;
                    end
                end
            end
        end
    end

    ccm_sram_256x64 u_sram_even (
        .clk  (clk),
        .ce   (sram_ce[0]),
        .we   (sram_we[0]),
        .addr (sram_addr[0]),
        .wdata(write_data[0][63:0]),
        .rdata(sram_rdata[0])
    );

    ccm_sram_256x64 u_sram_odd (
        .clk  (clk),
        .ce   (sram_ce[1]),
        .we   (sram_we[1]),
        .addr (sram_addr[1]),
        .wdata(write_data[1][63:0]),
        .rdata(sram_rdata[1])
    );

    // Writes and read-backs into the forwarding FIFOs

    // A request is written and queued for forwarding in the same cycle if
    // its FIFO has room, else it waits in WAIT_FWD. A read-back is issued
    // only with room, and its data is queued in the next cycle. Whether and
    // where a FIFO is written comes from registers alone.
    logic [72:0] forward_data [2];
    logic [ROWS-1:0] waiting_rows [2];
    logic [7:0] readback_next [2];
    logic [15:0] readback_next_upper [2];
    logic [15:0] readback_next_lower [2];
    logic [1:0] readback_load;
    logic [15:0] readback_upper [2];
    logic [15:0] readback_lower [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            forward_push[s] = (write_issue[s] && !park[s]) || read_back[s];
            if (read_back[s]) begin
                forward_data[s] = {read_back_row[s], s[0], sram_rdata[s]};
            end else begin
                forward_data[s] = write_data[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_back <= '0;
        end else begin
            read_back <= readback_issue;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            read_back_row[s] <= readback_row[s];
        end
    end

    // Next WAIT_FWD row for each SRAM. A candidate stays in WAIT_FWD until
    // it is read back, since nothing else moves an entry out of it. The
    // search after a read-back waits a cycle for the entry state, so it
    // needs no mask in front; each SRAM then reads back every second cycle
    // at most, two a cycle between them against one taken by the mesh.
    for (genvar s = 0; s < 2; s++) begin : g_readback
        ccm_tracker_find_first #(
            .WIDTH   (ROWS),
            .FROM_TOP(1'b0)
        ) u_find (
            .vector       (waiting_rows[s]),
            .found        (readback_found[s]),
            .index        (readback_next[s]),
            .group_onehot (readback_next_upper[s]),
            .member_onehot(readback_next_lower[s])
        );
    end

    assign readback_load = ~readback_issue & ~readback_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readback_valid <= '0;
        end else begin
            readback_valid <= readback_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (readback_load[s]) begin
                readback_row[s] <= readback_next[s];
                readback_upper[s] <= readback_next_upper[s];
                readback_lower[s] <= readback_next_lower[s];
            end
        end
    end

    // Forwarding FIFOs and output register

    logic [72:0] forward_store [2][FORWARD_DEPTH];
    logic [1:0] forward_read [2];
    logic [1:0] forward_write [2];
    logic [72:0] forward_head [2];
    logic forward_turn;
    logic forward_load;
    logic forward_select;
    logic forward_handshake;
    logic [72:0] forward_next;

    // The output register's entry, decoded on the way in for the entry state
    logic [7:0] mesh_entry_high;
    logic [7:0] mesh_entry_middle;
    logic [7:0] mesh_entry_low;

    always_comb begin
        forward_head[0] = forward_store[0][forward_read[0]];
        forward_head[1] = forward_store[1][forward_read[1]];
        forward_load = !fwd_valid || fwd_ready;
        forward_handshake = fwd_valid && fwd_ready;
        if (forward_count[forward_turn] != '0) begin
            forward_select = forward_turn;
        end else begin
            forward_select = !forward_turn;
        end
        forward_pop = '0;
        if (forward_load && (forward_count[forward_select] != '0)) begin
            forward_pop[forward_select] = 1'b1;
        end
        forward_next = forward_head[forward_select];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 2; s++) begin
                forward_count[s] <= '0;
                forward_read[s] <= '0;
                forward_write[s] <= '0;
            end
            forward_turn <= 1'b0;
            fwd_valid <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                forward_count[s] <= forward_count_next[s];
                if (forward_push[s]) begin
                    forward_write[s] <= forward_write[s] + 2'd1;
                end
                if (forward_pop[s]) begin
                    forward_read[s] <= forward_read[s] + 2'd1;
                end
            end
            if (forward_load) begin
                fwd_valid <= |forward_pop;
            end
            if (|forward_pop) begin
                forward_turn <= !forward_select;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (forward_push[s]) begin
                forward_store[s][forward_write[s]] <= forward_data[s];
            end
        end
        if (|forward_pop) begin
            fwd_hdr <= {23'd0, forward_next};
            mesh_entry_high <= 8'(1) << forward_next[72:70];
            mesh_entry_middle <= 8'(1) << forward_next[69:67];
            mesh_entry_low <= 8'(1) << forward_next[66:64];
        end
    end

    // Completion lookup

    // The entry's state and orphan flag are read the cycle after the
    // request and its SRAM word the cycle after that, straight into the
    // result registers. The free is counted in the cycle after the SRAM
    // read and the entry turns FREE at its end. A second completion of an
    // entry that is freeing now must not free it again. Orphan marks lag
    // the link by a cycle, so the drop also looks at the link in the two
    // cycles before the result.
    logic found_valid;
    logic found_ok;
    logic found_orphan;
    logic lookup_at_mesh;
    logic lookup_orphan;
    logic lookup_ok;
    logic [55:0] found_fields;
    logic [1:0] found_port;
    logic [3:0] link_down;
    logic [3:0] link_was_down;

    always_comb begin
        lookup_ok = lookup_at_mesh
                    && !(found_valid && found_ok && (found_entry == lookup_entry))
                    && !(free_stage_valid && (free_stage_entry == lookup_entry));
        release_entry = found_valid && found_ok;
        found_fields = sram_rdata[found_entry[0]][55:0];
        found_port = sram_rdata[found_entry[0]][63:62];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            found_valid <= 1'b0;
            cmp_done_valid <= 1'b0;
            free_stage_valid <= 1'b0;
            link_down <= '0;
            link_was_down <= '0;
        end else begin
            lookup_valid <= cmp_valid;
            found_valid <= lookup_valid;
            cmp_done_valid <= found_valid;
            free_stage_valid <= release_entry;
            link_down <= ~up_link_active;
            link_was_down <= link_down;
        end
    end

    always_ff @(posedge clk) begin
        lookup_entry <= cmp_entry;
        found_entry <= lookup_entry;
        found_ok <= lookup_ok;
        found_orphan <= lookup_orphan;
        cmp_done_addr <= found_fields[45:0];
        cmp_done_tag <= found_fields[55:46];
        cmp_done_drop <= !found_ok || found_orphan || !up_link_active[found_port]
                         || link_down[found_port] || link_was_down[found_port];
        free_stage_entry <= found_entry;
    end

    assign free_valid_next = release_entry;
    assign free_port_next = found_port;

    // Entry state

    logic [8:0] alloc_entry [2];

    assign alloc_entry[0] = low_entry;
    assign alloc_entry[1] = high_entry;

    ccm_tracker_entries #(
        .ENTRIES(ENTRIES)
    ) u_entries (
        .clk             (clk),
        .rst_n           (rst_n),
        .alloc_valid_next({high_take_next, low_take_next}),
        .alloc_entry     (alloc_entry),
        .alloc_phase     (decided_port[0][1]),
        .alloc_orphan    (decided_inactive),
        .park_valid      (park),
        .park_upper      (head_upper),
        .park_lower      (head_lower),
        .readback_valid  (readback_issue),
        .readback_upper  (readback_upper),
        .readback_lower  (readback_lower),
        .mesh_valid      (forward_handshake),
        .mesh_high       (mesh_entry_high),
        .mesh_middle     (mesh_entry_middle),
        .mesh_low        (mesh_entry_low),
        .free_valid      (free_stage_valid),
        .free_entry      (free_stage_entry),
        .link_down       (link_down),
        .lookup_entry    (lookup_entry),
        .lookup_at_mesh  (lookup_at_mesh),
        .lookup_orphan   (lookup_orphan),
        .free_vector     (free_vector),
        .waiting_rows    (waiting_rows)
    );

    // Released places. A retry of an inactive port comes from the decision
    // and is late, so it only picks between the sum of the others and that
    // sum plus one, written bit by bit to keep synthesis from folding the
    // increment back into the adder.
    logic [1:0] places_written [4];
    logic [3:0] places_base [4];
    logic [3:0] places_base_plus [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            places_written[p] = 2'(write_issue[0] && head_port_onehot[0][p])
                                + 2'(write_issue[1] && head_port_onehot[1][p]);
            places_base[p] = places_flushed[p] + 4'(places_written[p]);
            for (int i = 0; i < 4; i++) begin
                places_base_plus[p][i] = places_base[p][i] ^ ((i == 0) || (&(places_base[p] | ~((4'd1 << i) - 4'd1))));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            down_req_free <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                down_req_free[p] <= places_retried[p] ? places_base_plus[p] : places_base[p];
            end
        end
    end

    // Assertions

    logic [7:0] cycle_count;
    logic [7:0] taken_at [4];
    logic [7:0] decided_taken_at [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
        end
        for (int p = 0; p < 4; p++) begin
            if (take[p]) begin
                taken_at[p] <= cycle_count;
            end
        end
        decided_taken_at[0] <= taken_at[even_port];
        decided_taken_at[1] <= taken_at[odd_port];
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            // Answer register loaded no later than 4 cycles after the take
            for (int d = 0; d < 2; d++) begin
                if (decided_valid[d]) begin
                    assert ((cycle_count - decided_taken_at[d]) <= 8'd3);
                end
            end
            for (int p = 0; p < 4; p++) begin
                if (in_valid[p] && !released[p]) begin
                    assert ((cycle_count - taken_at[p]) <= 8'd2);
                end
                assert (!(take[p] && in_valid[p] && !released[p]));
            end
            for (int d = 0; d < 2; d++) begin
                assert (side_valid[d] == serve[{phase, d[0]}]);
            end
            assert (side_first == !phase);

            assert (decided_port[0] == {decided_port[1][1], 1'b0});
            assert (decided_port[1][0]);

            // Every accept gets an entry in the next cycle
            if (low_take) begin
                assert (low_valid);
            end
            if (high_take) begin
                assert (high_valid);
            end

            // Request slots: a free one at every take, each freed once
            for (int p = 0; p < 4; p++) begin
                if (take[p]) begin
                    assert (slot_found[p]);
                end
                assert ((slot_released[p] & ~slot_busy[p]) == '0);
            end

            if (fwd_valid) begin
                assert (mesh_entry_high == (8'(1) << fwd_hdr[72:70]));
                assert (mesh_entry_middle == (8'(1) << fwd_hdr[69:67]));
                assert (mesh_entry_low == (8'(1) << fwd_hdr[66:64]));
            end
            for (int s = 0; s < 2; s++) begin
                if (readback_valid[s]) begin
                    assert (waiting_rows[s][readback_row[s]]);
                    assert (readback_upper[s] == (16'(1) << readback_row[s][7:4]));
                    assert (readback_lower[s] == (16'(1) << readback_row[s][3:0]));
                end
                if (head_valid[s]) begin
                    assert (head_slot_onehot[s] == ((4 * SLOTS)'(1) << head_slot[s]));
                    assert (head_port_onehot[s] == (4'(1) << head_slot[s][4:3]));
                    assert (head_upper[s] == (16'(1) << head_row[s][7:4]));
                    assert (head_lower[s] == (16'(1) << head_row[s][3:0]));
                end

                // The registered choice is the one taken from this cycle's terms
                assert (cmp_read[s] == (lookup_valid && (lookup_entry[0] == s[0])));
                assert (write_issue[s] == (!cmp_read[s] && head_valid[s] && !read_back[s]));
                assert (park[s] == (write_issue[s] && (forward_count[s] == 3'(FORWARD_DEPTH))));
                assert (readback_issue[s] == (!cmp_read[s] && !write_issue[s] && readback_valid[s]
                                              && ((forward_count[s] + 3'(read_back[s])) < 3'(FORWARD_DEPTH))));
                if (read_back[s]) begin
                    assert (forward_count[s] < 3'(FORWARD_DEPTH));
                end
                assert (forward_count[s] <= 3'(FORWARD_DEPTH));
            end
        end
    end

endmodule
