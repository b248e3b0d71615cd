// Tracker of remote requests. Each port's request waits in an input register
// for its slot (ports 0 and 1 in even cycles, 2 and 3 in odd ones) and is
// decided by ccm_reservation; an accepted request of the first port takes the
// lowest free entry and one of the second port the highest. The answer leaves
// three or four cycles after the request was taken. Entry words are posted to
// two single-port SRAMs (even and odd entries), where completion reads come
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

    localparam logic [1:0] ENTRY_AT_MESH = 2'd3;

    localparam logic [1:0] ANSWER_ACCEPT = 2'd0;
    localparam logic [1:0] ANSWER_RETRY = 2'd1;
    localparam logic [1:0] ANSWER_GRANT = 2'd2;

    // Input registers and slots

    // Every request at the top holds one of its port's REQ places, so each
    // port needs REQ_CREDITS request slots. A request is written into a free
    // slot when taken and keeps it until it is retried or dropped, or until
    // its posted write is done. The input register holds only the slot
    // number. A decided request stays valid one more cycle, which costs no
    // latency because the port's next turn comes a cycle later anyway.
    logic phase;
    logic [3:0] in_valid;
    logic [3:0] in_resend;
    logic [3:0] in_flushed;
    logic [3:0] inactive;
    logic [SLOT_BITS-1:0] in_slot [4];
    logic [61:0] slot_fields [4][SLOTS];
    logic [7:0] slot_row [4][SLOTS];
    logic [SLOTS-1:0] slot_busy [4];
    logic [SLOT_BITS-1:0] free_slot [4];
    logic [3:0] slot_found;
    logic [SLOTS-1:0] slot_taken [4];
    logic [SLOTS-1:0] slot_released [4];
    logic [3:0] take;
    logic [3:0] serve;
    logic [3:0] released;
    logic [3:0] in_valid_next;

    always_comb begin
        take = up_req_valid & up_req_ready;
        for (int p = 0; p < 4; p++) begin
            serve[p] = in_valid[p] && (phase == (p >= 2));
        end
        in_valid_next = take | (in_valid & ~released);
        inactive = ~up_link_active | in_flushed;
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
            released <= serve;
            up_req_ready <= ~in_valid_next | serve;

            // A link that drops while a request waits here has flushed
            // its reservations and retry FIFO, so the request is decided
            // as one of an inactive port even if the link is back
            for (int p = 0; p < 4; p++) begin
                if (take[p]) begin
                    in_flushed[p] <= !up_link_active[p];
                end else if (!up_link_active[p]) begin
                    in_flushed[p] <= 1'b1;
                end
            end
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
            slot_taken[p] = take[p] ? (SLOTS'(1) << free_slot[p]) : '0;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_input
        always_ff @(posedge clk) begin
            if (take[p]) begin
                in_slot[p] <= free_slot[p];
                in_resend[p] <= up_req_resend[p];
                slot_fields[p][free_slot[p]] <= up_req_hdr[p][61:0];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_busy[p] <= '0;
            end else begin
                slot_busy[p] <= (slot_busy[p] | slot_taken[p]) & ~slot_released[p];
            end
        end
    end

    logic even_valid;
    logic odd_valid;
    logic [1:0] even_port;
    logic [1:0] odd_port;
    logic even_accept;
    logic odd_accept;
    logic even_take;
    logic odd_take;
    logic [9:0] even_tag;
    logic [9:0] odd_tag;

    always_comb begin
        even_port = phase ? 2'd2 : 2'd0;
        odd_port = phase ? 2'd3 : 2'd1;
        even_valid = serve[even_port];
        odd_valid = serve[odd_port];
        even_tag = slot_fields[even_port][in_slot[even_port]][55:46];
        odd_tag = slot_fields[odd_port][in_slot[odd_port]][55:46];
    end

    assign even_take = even_valid && even_accept;
    assign odd_take = odd_valid && odd_accept;

    // Reservation unit

    logic free_valid;
    logic [1:0] free_port;
    logic [3:0] grant_ready;
    logic [3:0][9:0] grant_tag;
    logic [3:0] grant_taken;
    logic [3:0][3:0] places_freed;

    ccm_reservation #(
        .TRACKER_ENTRIES(ENTRIES),
        .TRACKER_FLOOR  (TRACKER_FLOOR),
        .REQ_CREDITS    (REQ_CREDITS)
    ) u_reservation (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_active   (up_link_active),
        .even_valid    (even_valid),
        .even_port     (even_port),
        .even_resend   (in_resend[even_port]),
        .even_inactive (inactive[even_port]),
        .even_tag      (even_tag),
        .even_accept   (even_accept),
        .odd_valid     (odd_valid),
        .odd_port      (odd_port),
        .odd_resend    (in_resend[odd_port]),
        .odd_inactive  (inactive[odd_port]),
        .odd_tag       (odd_tag),
        .odd_accept    (odd_accept),
        .free_valid    (free_valid),
        .free_port     (free_port),
        .grant_ready   (grant_ready),
        .grant_tag     (grant_tag),
        .grant_taken   (grant_taken),
        .places_freed  (places_freed),
        .free_entries  (tracker_free),
        .retry_waiting (retry_waiting),
        .reservations  (reservations)
    );

    // Entry state, indexed by entry number; entry e is row e[8:1] of SRAM e[0]

    logic [ENTRIES-1:0] state_low;
    logic [ENTRIES-1:0] state_high;
    logic [ENTRIES-1:0] entry_orphan;
    logic [ENTRIES-1:0] port_low;
    logic [ENTRIES-1:0] port_high;
    logic [ROWS-1:0] waiting_rows [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int r = 0; r < ROWS; r++) begin
                waiting_rows[s][r] = state_high[2*r+s] && !state_low[2*r+s];
            end
        end
    end

    // Entry choice

    // Entries allocated in the decision stage are still FREE in the state
    // flops for one more cycle, so they are masked here. An entry freed by a
    // completion turns FREE at the end of the cycle in which ccm_reservation
    // counts it, so it is allocatable from the next cycle on.
    logic [ENTRIES-1:0] allocatable;
    logic [ENTRIES-1:0] hit_alloc [2];
    logic lowest_found;
    logic highest_found;
    logic [8:0] even_entry;
    logic [8:0] odd_entry;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            allocatable[e] = !state_high[e] && !state_low[e] && !hit_alloc[0][e] && !hit_alloc[1][e];
        end
    end

    ccm_tracker_find_first #(
        .WIDTH   (ENTRIES),
        .FROM_TOP(1'b0)
    ) u_lowest (
        .vector(allocatable),
        .found (lowest_found),
        .index (even_entry)
    );

    ccm_tracker_find_first #(
        .WIDTH   (ENTRIES),
        .FROM_TOP(1'b1)
    ) u_highest (
        .vector(allocatable),
        .found (highest_found),
        .index (odd_entry)
    );

    // Decision stage and answers

    logic [1:0] decided_valid;
    logic [1:0] decided_accept;
    logic [1:0] decided_inactive;
    logic [1:0] decided_port [2];
    logic [8:0] decided_entry [2];
    logic [SLOT_BITS-1:0] decided_slot [2];
    logic [9:0] decided_tag [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decided_valid <= '0;
        end else begin
            decided_valid <= {odd_valid, even_valid};
        end
    end

    always_ff @(posedge clk) begin
        decided_accept <= {odd_accept, even_accept};
        decided_inactive <= {inactive[odd_port], inactive[even_port]};
        decided_port[0] <= even_port;
        decided_port[1] <= odd_port;
        decided_entry[0] <= even_entry;
        decided_entry[1] <= odd_entry;
        decided_slot[0] <= in_slot[even_port];
        decided_slot[1] <= in_slot[odd_port];
        decided_tag[0] <= even_tag;
        decided_tag[1] <= odd_tag;
    end

    // An accepted request's slot learns its entry row
    always_ff @(posedge clk) begin
        for (int d = 0; d < 2; d++) begin
            if (decided_valid[d] && decided_accept[d]) begin
                slot_row[decided_port[d]][decided_slot[d]] <= decided_entry[d][8:1];
            end
        end
    end

    // An accept or retry always wins the port's answer register; it comes
    // at most every second cycle, so grants use the cycles between. A
    // request decided for an inactive port gets no answer.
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
                end else if (grant_taken[p]) begin
                    down_ans_valid[p] <= 1'b1;
                    down_ans_kind[p] <= ANSWER_GRANT;
                    down_ans_tag[p] <= grant_tag[p];
                end else begin
                    down_ans_valid[p] <= 1'b0;
                end
            end
        end
    end

    // Posted write queues

    // One queue of slot numbers per SRAM, filled in the decision stage with
    // up to two requests a cycle. Every waiting write holds a REQ place, so
    // neither queue can hold more than the 32 places of all four ports.
    logic [WRITE_INDEX:0] write_count [2];
    logic [4:0] write_head [2];
    logic [1:0] write_pop;

    for (genvar s = 0; s < 2; s++) begin : g_write
        logic [4:0] store [WRITE_DEPTH];
        logic [WRITE_INDEX:0] read_pointer;
        logic [WRITE_INDEX:0] write_pointer;
        logic [1:0] push;
        logic [4:0] push_slot [2];

        always_comb begin
            push = '0;
            push_slot[0] = {decided_port[0], decided_slot[0]};
            push_slot[1] = {decided_port[1], decided_slot[1]};
            for (int d = 0; d < 2; d++) begin
                push[d] = decided_valid[d] && decided_accept[d] && (decided_entry[d][0] == s[0]);
            end
            if (!push[0]) begin
                push_slot[0] = push_slot[1];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer <= '0;
                write_pointer <= '0;
            end else begin
                write_pointer <= write_pointer + (WRITE_INDEX + 1)'(push[0]) + (WRITE_INDEX + 1)'(push[1]);
                if (write_pop[s]) begin
                    read_pointer <= read_pointer + (WRITE_INDEX + 1)'(1);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (push[0] || push[1]) begin
                store[write_pointer[WRITE_INDEX-1:0]] <= push_slot[0];
            end
            if (push[0] && push[1]) begin
                store[WRITE_INDEX'(write_pointer[WRITE_INDEX-1:0] + WRITE_INDEX'(1))] <= push_slot[1];
            end
        end

        assign write_count[s] = write_pointer - read_pointer;
        assign write_head[s] = store[read_pointer[WRITE_INDEX-1:0]];

        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (int'(write_count[s]) + int'(push[0]) + int'(push[1]) <= WRITE_DEPTH);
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
    logic [1:0] readback_ok;
    logic [1:0] readback_issue;
    logic [1:0] read_back;
    logic [7:0] read_back_row [2];
    logic [2:0] forward_count [2];
    logic [1:0] forward_push;
    logic [1:0] park;
    logic [72:0] write_data [2];
    logic [1:0] sram_ce;
    logic [1:0] sram_we;
    logic [7:0] sram_addr [2];
    logic [63:0] sram_rdata [2];

    // The cycle after a read-back gives its data to the forwarding FIFO, so
    // no write is issued then
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            cmp_read[s] = lookup_valid && (lookup_entry[0] == s[0]);
            write_data[s] = {slot_row[write_head[s][4:3]][write_head[s][2:0]], s[0], write_head[s][4:3],
                             slot_fields[write_head[s][4:3]][write_head[s][2:0]]};
            write_issue[s] = !cmp_read[s] && (write_count[s] != '0) && !read_back[s];
            write_pop[s] = write_issue[s];
            readback_ok[s] = readback_valid[s] && waiting_rows[s][readback_row[s]]
                             && ((forward_count[s] + 3'(read_back[s])) < 3'(FORWARD_DEPTH));
            readback_issue[s] = !cmp_read[s] && !write_issue[s] && readback_ok[s];
            sram_ce[s] = cmp_read[s] || write_issue[s] || readback_issue[s];
            sram_we[s] = write_issue[s];
            if (cmp_read[s]) begin
                sram_addr[s] = lookup_entry[8:1];
            end else if (write_issue[s]) begin
                sram_addr[s] = write_data[s][72:65];
            end else begin
                sram_addr[s] = readback_row[s];
            end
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
            for (int s = 0; s < 2; s++) begin
                if (write_issue[s] && (write_head[s][4:3] == 2'(p))) begin
                    slot_released[p][write_head[s][2:0]] = 1'b1;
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
    // only with room, and its data is queued in the next cycle.
    logic [72:0] forward_data [2];
    logic [ROWS-1:0] readback_rows [2];
    logic [1:0] readback_found;
    logic [7:0] readback_next [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            park[s] = write_issue[s] && (forward_count[s] == 3'(FORWARD_DEPTH));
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

    // Next WAIT_FWD row for each SRAM
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            readback_rows[s] = waiting_rows[s];
            if (readback_valid[s]) begin
                readback_rows[s][readback_row[s]] = 1'b0;
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_readback
        ccm_tracker_find_first #(
            .WIDTH   (ROWS),
            .FROM_TOP(1'b0)
        ) u_find (
            .vector(readback_rows[s]),
            .found (readback_found[s]),
            .index (readback_next[s])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readback_valid <= '0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (readback_issue[s] || !readback_valid[s] || !waiting_rows[s][readback_row[s]]) begin
                    readback_valid[s] <= readback_found[s];
                    readback_row[s] <= readback_next[s];
                end
            end
        end
    end

    // Forwarding FIFOs and output register

    logic [72:0] forward_store [2][FORWARD_DEPTH];
    logic [1:0] forward_read [2];
    logic [1:0] forward_write [2];
    logic [72:0] forward_head [2];
    logic [1:0] forward_pop;
    logic forward_turn;
    logic forward_load;
    logic forward_select;
    logic forward_handshake;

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
                forward_count[s] <= forward_count[s] + 3'(forward_push[s]) - 3'(forward_pop[s]);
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
            fwd_hdr <= {23'd0, forward_head[forward_select]};
        end
    end

    // Completion lookup

    // The entry's state and orphan flag are read the cycle after the
    // request and its SRAM word the cycle after that, straight into the
    // result registers. The free is counted in the cycle after the SRAM
    // read and the entry turns FREE at its end. A second completion of an
    // entry that is freeing now must not free it again.
    logic found_valid;
    logic found_ok;
    logic found_orphan;
    logic [8:0] found_entry;
    logic lookup_ok;
    logic release_entry;
    logic [55:0] found_fields;
    logic [1:0] found_port;
    logic free_stage_valid;
    logic [8:0] free_stage_entry;
    logic [1:0] free_stage_port;

    always_comb begin
        lookup_ok = ({state_high[lookup_entry], state_low[lookup_entry]} == ENTRY_AT_MESH)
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
        end else begin
            lookup_valid <= cmp_valid;
            found_valid <= lookup_valid;
            cmp_done_valid <= found_valid;
            free_stage_valid <= release_entry;
        end
    end

    always_ff @(posedge clk) begin
        lookup_entry <= cmp_entry;
        found_entry <= lookup_entry;
        found_ok <= lookup_ok;
        found_orphan <= entry_orphan[lookup_entry];
        cmp_done_addr <= found_fields[45:0];
        cmp_done_tag <= found_fields[55:46];
        cmp_done_drop <= !found_ok || found_orphan || !up_link_active[found_port];
        free_stage_entry <= found_entry;
        free_stage_port <= found_port;
    end

    assign free_valid = free_stage_valid;
    assign free_port = free_stage_port;

    // Entry state updates

    // Each event names one entry, so one predecoded decoder per event sets
    // or clears the state bits. The events of a cycle never name the same
    // entry twice, so no priority is needed between them.
    function automatic logic [ENTRIES-1:0] decode_entry(input logic [8:0] entry, input logic enable);
        logic [7:0] low;
        logic [7:0] middle;
        logic [7:0] high;
        for (int i = 0; i < 8; i++) begin
            low[i] = entry[2:0] == 3'(i);
            middle[i] = entry[5:3] == 3'(i);
            high[i] = enable && (entry[8:6] == 3'(i));
        end
        for (int e = 0; e < ENTRIES; e++) begin
            decode_entry[e] = high[e / 64] && middle[(e / 8) % 8] && low[e % 8];
        end
    endfunction

    logic [ENTRIES-1:0] hit_access;
    logic [ENTRIES-1:0] hit_park;
    logic [ENTRIES-1:0] hit_readback;
    logic [ENTRIES-1:0] hit_mesh;
    logic [ENTRIES-1:0] hit_free;
    logic [ENTRIES-1:0] port_down;
    logic [1:0] access_row_hit;
    logic [7:0] access_row [2];
    logic [1:0] allocated_orphan;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            allocated_orphan[d] = decided_inactive[d] || !up_link_active[decided_port[d]];
            hit_alloc[d] = decode_entry(decided_entry[d], decided_valid[d] && decided_accept[d]);
        end

        // A park and a read-back on one SRAM never meet, so they share its
        // row decoder
        for (int s = 0; s < 2; s++) begin
            access_row_hit[s] = park[s] || readback_issue[s];
            access_row[s] = park[s] ? write_data[s][72:65] : readback_row[s];
        end
        hit_access = decode_entry({access_row[0], 1'b0}, access_row_hit[0])
                     | decode_entry({access_row[1], 1'b1}, access_row_hit[1]);
        for (int e = 0; e < ENTRIES; e++) begin
            hit_park[e] = hit_access[e] && park[e % 2];
            hit_readback[e] = hit_access[e] && !park[e % 2];
            port_down[e] = !up_link_active[{port_high[e], port_low[e]}];
        end
        hit_mesh = decode_entry(fwd_hdr[72:64], forward_handshake);
        hit_free = decode_entry(free_stage_entry, free_stage_valid);
    end

    // FREE 00, WRITING 01, WAIT_FWD 10, AT_MESH 11. An entry of a port whose
    // link is down, or one decided for an inactive port, becomes orphan and
    // stays so until it frees.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_low <= '0;
            state_high <= '0;
            entry_orphan <= '0;
        end else begin
            state_high <= hit_park | hit_mesh | (state_high & ~hit_free & ~hit_readback);
            state_low <= hit_alloc[0] | hit_alloc[1] | hit_readback | hit_mesh
                         | (state_low & ~hit_free & ~hit_park);
            entry_orphan <= (hit_alloc[0] & {ENTRIES{allocated_orphan[0]}})
                            | (hit_alloc[1] & {ENTRIES{allocated_orphan[1]}})
                            | (~hit_free & (entry_orphan | ((state_high | state_low) & port_down)));
        end
    end

    // The port field is only read while the entry is allocated, so it needs
    // no reset. The first allocator serves ports 0 and 2 and the second 1
    // and 3, so bit 0 of the port names the allocator and bit 1 is the
    // decision's phase, the same for both.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (hit_alloc[0][e] || hit_alloc[1][e]) begin
                port_high[e] <= decided_port[0][1];
                port_low[e] <= hit_alloc[1][e];
            end
        end
    end

    // Released places

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            down_req_free <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                down_req_free[p] <= places_freed[p]
                                    + 4'(write_issue[0] && (write_data[0][63:62] == 2'(p)))
                                    + 4'(write_issue[1] && (write_data[1][63:62] == 2'(p)));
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

            assert (decided_port[0] == {decided_port[1][1], 1'b0});
            assert (decided_port[1][0]);

            // Allocation: every accept finds a free entry, two accepts two
            if (even_take) begin
                assert (lowest_found);
            end
            if (odd_take) begin
                assert (highest_found);
            end
            if (even_take && odd_take) begin
                assert (even_entry != odd_entry);
            end
            for (int d = 0; d < 2; d++) begin
                if (decided_valid[d] && decided_accept[d]) begin
                    assert (!state_high[decided_entry[d]] && !state_low[decided_entry[d]]);
                end
            end

            // Request slots: a free one at every take, each freed once
            for (int p = 0; p < 4; p++) begin
                if (take[p]) begin
                    assert (slot_found[p]);
                end
                assert ((slot_released[p] & ~slot_busy[p]) == '0);
            end

            // Entry transitions
            for (int s = 0; s < 2; s++) begin
                if (write_issue[s]) begin
                    assert (!state_high[write_data[s][72:64]] && state_low[write_data[s][72:64]]);
                end
                if (read_back[s]) begin
                    assert (forward_count[s] < 3'(FORWARD_DEPTH));
                end
                assert (forward_count[s] <= 3'(FORWARD_DEPTH));
            end
            if (forward_handshake) begin
                assert (!state_high[fwd_hdr[72:64]] && state_low[fwd_hdr[72:64]]);
            end
        end
    end

endmodule
