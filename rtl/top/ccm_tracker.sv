// Tracker of remote requests. Each port's request waits in an input register
// for its slot (ports 0 and 1 in even cycles, 2 and 3 in odd ones), is
// decided by ccm_reservation and, if accepted, takes a prefetched free entry;
// the answer leaves three or four cycles after the request was taken. Entry
// words are posted to two single-port SRAMs (even and odd entries), where
// completion reads come first, then writes, then read-backs of requests that
// found the forwarding queue full.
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
    localparam int WRITE_DEPTH = 2 * REQ_CREDITS;
    localparam int WRITE_INDEX = $clog2(WRITE_DEPTH);
    localparam int FORWARD_DEPTH = 4;

    localparam logic [1:0] ENTRY_FREE = 2'd0;
    localparam logic [1:0] ENTRY_WRITING = 2'd1;
    localparam logic [1:0] ENTRY_WAIT_FWD = 2'd2;
    localparam logic [1:0] ENTRY_AT_MESH = 2'd3;

    localparam logic [1:0] ANSWER_ACCEPT = 2'd0;
    localparam logic [1:0] ANSWER_RETRY = 2'd1;
    localparam logic [1:0] ANSWER_GRANT = 2'd2;

    // Input registers and slots

    // A decided request stays one more cycle, because its posted write is
    // built from the input register. The port's next slot comes a cycle
    // later anyway, so this costs no latency.
    logic phase;
    logic [3:0] in_valid;
    logic [3:0] in_resend;
    logic [61:0] in_fields [4];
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
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
            in_valid <= '0;
            released <= '0;
            up_req_ready <= '0;
        end else begin
            phase <= !phase;
            in_valid <= in_valid_next;
            released <= serve;
            up_req_ready <= ~in_valid_next | serve;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_input
        always_ff @(posedge clk) begin
            if (take[p]) begin
                in_fields[p] <= up_req_hdr[p][61:0];
                in_resend[p] <= up_req_resend[p];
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
        even_tag = in_fields[even_port][55:46];
        odd_tag = in_fields[odd_port][55:46];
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
        .even_tag      (even_tag),
        .even_accept   (even_accept),
        .odd_valid     (odd_valid),
        .odd_port      (odd_port),
        .odd_resend    (in_resend[odd_port]),
        .odd_tag       (odd_tag),
        .odd_accept    (odd_accept),
        .resend_pending(in_valid & ~released & in_resend),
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
    logic [ROWS-1:0] free_rows [2];
    logic [ROWS-1:0] waiting_rows [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int r = 0; r < ROWS; r++) begin
                free_rows[s][r] = !state_high[2*r+s] && !state_low[2*r+s];
                waiting_rows[s][r] = state_high[2*r+s] && !state_low[2*r+s];
            end
        end
    end

    // Free entry candidates

    // Each parity keeps its lowest and highest free row in flops. A row freed
    // by a completion shows up here two cycles later, when ccm_reservation
    // counts it, so every accepted request finds a candidate.
    logic [1:0] low_valid;
    logic [1:0] high_valid;
    logic [7:0] low_row [2];
    logic [7:0] high_row [2];
    logic [ROWS-1:0] candidate_rows [2];
    logic [1:0] first_found;
    logic [1:0] last_found;
    logic [7:0] first_row [2];
    logic [7:0] last_row [2];
    logic [1:0] use_low;
    logic [1:0] use_high;
    logic [8:0] even_entry;
    logic [8:0] odd_entry;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            candidate_rows[s] = free_rows[s];
            if (low_valid[s]) begin
                candidate_rows[s][low_row[s]] = 1'b0;
            end
            if (high_valid[s]) begin
                candidate_rows[s][high_row[s]] = 1'b0;
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_candidate
        ccm_tracker_find_first #(
            .WIDTH   (ROWS),
            .FROM_TOP(1'b0)
        ) u_first (
            .vector(candidate_rows[s]),
            .found (first_found[s]),
            .index (first_row[s])
        );

        ccm_tracker_find_first #(
            .WIDTH   (ROWS),
            .FROM_TOP(1'b1)
        ) u_last (
            .vector(candidate_rows[s]),
            .found (last_found[s]),
            .index (last_row[s])
        );
    end

    // An allocator takes its own parity's first candidate and falls back to
    // the other parity only when its own is empty. It then takes the high
    // candidate if the other allocator has a request too, so that both can
    // be accepted. The choice waits for no decision, which keeps the entry
    // decode beside the accept logic; accounting guarantees that two
    // accepts in one parity find two candidates there.
    logic [1:0] first_valid;
    logic [7:0] first_choice [2];
    logic [1:0] first_is_low;
    logic even_on_high;
    logic odd_on_high;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            first_valid[s] = low_valid[s] || high_valid[s];
            first_choice[s] = low_valid[s] ? low_row[s] : high_row[s];
            first_is_low[s] = low_valid[s];
        end
        even_on_high = !first_valid[0] && odd_valid && high_valid[1];
        odd_on_high = !first_valid[1] && even_valid && high_valid[0];
        if (first_valid[0]) begin
            even_entry = {first_choice[0], 1'b0};
        end else if (even_on_high) begin
            even_entry = {high_row[1], 1'b1};
        end else begin
            even_entry = {first_choice[1], 1'b1};
        end
        if (first_valid[1]) begin
            odd_entry = {first_choice[1], 1'b1};
        end else if (odd_on_high) begin
            odd_entry = {high_row[0], 1'b0};
        end else begin
            odd_entry = {first_choice[0], 1'b0};
        end
    end

    // Candidates taken
    always_comb begin
        use_low = '0;
        use_high = '0;
        if (even_take) begin
            if (first_valid[0]) begin
                use_low[0] = first_is_low[0];
                use_high[0] = !first_is_low[0];
            end else if (even_on_high) begin
                use_high[1] = 1'b1;
            end else begin
                use_low[1] = first_is_low[1];
                use_high[1] = !first_is_low[1];
            end
        end
        if (odd_take) begin
            if (first_valid[1]) begin
                use_low[1] = use_low[1] || first_is_low[1];
                use_high[1] = use_high[1] || !first_is_low[1];
            end else if (odd_on_high) begin
                use_high[0] = 1'b1;
            end else begin
                use_low[0] = use_low[0] || first_is_low[0];
                use_high[0] = use_high[0] || !first_is_low[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_valid <= '0;
            high_valid <= '0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (use_low[s] || !low_valid[s]) begin
                    low_valid[s] <= first_found[s];
                    low_row[s] <= first_row[s];
                end
                if (use_high[s] || !high_valid[s]) begin
                    high_valid[s] <= last_found[s]
                                     && !((use_low[s] || !low_valid[s]) && (last_row[s] == first_row[s]));
                    high_row[s] <= last_row[s];
                end
            end
        end
    end

    // Decision stage and answers

    logic [1:0] decided_valid;
    logic [1:0] decided_accept;
    logic [1:0] decided_port [2];
    logic [8:0] decided_entry [2];
    logic [63:0] decided_word [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decided_valid <= '0;
        end else begin
            decided_valid <= {odd_valid, even_valid};
        end
    end

    always_ff @(posedge clk) begin
        decided_accept <= {odd_accept, even_accept};
        decided_port[0] <= even_port;
        decided_port[1] <= odd_port;
        decided_entry[0] <= even_entry;
        decided_entry[1] <= odd_entry;
    end

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            decided_word[d] = {decided_port[d], in_fields[decided_port[d]]};
        end
    end

    // An accept or retry always wins the port's answer register; it comes
    // at most every second cycle, so grants use the cycles between
    logic [3:0] answer_hit;
    logic [3:0] answer_accept;
    logic [9:0] answer_tag [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            answer_hit[p] = 1'b0;
            answer_accept[p] = 1'b0;
            answer_tag[p] = in_fields[p][55:46];
            for (int d = 0; d < 2; d++) begin
                if (decided_valid[d] && (decided_port[d] == 2'(p))) begin
                    answer_hit[p] = 1'b1;
                    answer_accept[p] = decided_accept[d];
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

    // Posted write FIFOs

    // One FIFO per allocator. Each allocator serves two ports, and every
    // waiting write holds one of their REQ places, so 16 places never
    // overflow. A write goes to the SRAM of its entry, normally the
    // allocator's own parity.
    logic [1:0] write_push;
    logic [1:0] write_pop;
    logic [WRITE_INDEX:0] write_count [2];
    logic [72:0] write_head [2];

    for (genvar f = 0; f < 2; f++) begin : g_write
        logic [72:0] store [WRITE_DEPTH];
        logic [WRITE_INDEX-1:0] read_pointer;
        logic [WRITE_INDEX-1:0] write_pointer;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer <= '0;
                write_pointer <= '0;
                write_count[f] <= '0;
            end else begin
                if (write_push[f]) begin
                    write_pointer <= write_pointer + WRITE_INDEX'(1);
                end
                if (write_pop[f]) begin
                    read_pointer <= read_pointer + WRITE_INDEX'(1);
                end
                write_count[f] <= write_count[f] + (WRITE_INDEX + 1)'(write_push[f])
                                  - (WRITE_INDEX + 1)'(write_pop[f]);
            end
        end

        always_ff @(posedge clk) begin
            if (write_push[f]) begin
                store[write_pointer] <= {decided_entry[f], decided_word[f]};
            end
        end

        assign write_head[f] = store[read_pointer];
    end

    assign write_push = decided_valid & decided_accept;

    // SRAM ports

    logic lookup_valid;
    logic [8:0] lookup_entry;
    logic [1:0] cmp_read;
    logic [1:0] write_ready;
    logic [1:0] write_source;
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

    // SRAM s takes the head of FIFO s when it is of parity s, else the
    // other FIFO's head of parity s. The cycle after a read-back gives its
    // data to the forwarding FIFO, so no write is issued then.
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            cmp_read[s] = lookup_valid && (lookup_entry[0] == s[0]);
            if ((write_count[s] != '0) && (write_head[s][64] == s[0])) begin
                write_ready[s] = 1'b1;
                write_source[s] = s[0];
            end else begin
                write_ready[s] = (write_count[1-s] != '0) && (write_head[1-s][64] == s[0]);
                write_source[s] = !s[0];
            end
            write_data[s] = write_head[write_source[s]];
            write_issue[s] = !cmp_read[s] && write_ready[s] && !read_back[s];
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
        write_pop = '0;
        for (int s = 0; s < 2; s++) begin
            if (write_issue[s]) begin
                write_pop[write_source[s]] = 1'b1;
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
    // result registers. A second completion of an entry that is freeing now
    // must not free it again.
    logic found_valid;
    logic found_ok;
    logic found_orphan;
    logic [8:0] found_entry;
    logic lookup_ok;
    logic release_entry;
    logic [55:0] found_fields;
    logic [1:0] found_port;
    logic [1:0] free_delay_valid;
    logic [1:0] free_delay_port [2];

    always_comb begin
        lookup_ok = ({state_high[lookup_entry], state_low[lookup_entry]} == ENTRY_AT_MESH)
                    && !(found_valid && found_ok && (found_entry == lookup_entry));
        release_entry = found_valid && found_ok;
        found_fields = sram_rdata[found_entry[0]][55:0];
        found_port = sram_rdata[found_entry[0]][63:62];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            found_valid <= 1'b0;
            cmp_done_valid <= 1'b0;
            free_delay_valid <= '0;
        end else begin
            lookup_valid <= cmp_valid;
            found_valid <= lookup_valid;
            cmp_done_valid <= found_valid;
            free_delay_valid <= {free_delay_valid[0], release_entry};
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
        free_delay_port[0] <= found_port;
        free_delay_port[1] <= free_delay_port[0];
    end

    assign free_valid = free_delay_valid[1];
    assign free_port = free_delay_port[1];

    // Entry state updates

    logic [ENTRIES-1:0] hit_even;
    logic [ENTRIES-1:0] hit_odd;
    logic [ENTRIES-1:0] hit_access;
    logic [1:0] access_row_hit;
    logic [7:0] access_row [2];
    logic [ENTRIES-1:0] hit_mesh;
    logic [ENTRIES-1:0] hit_free;

    always_comb begin
        hit_even = (ENTRIES'(1) << even_entry) & {ENTRIES{even_take}};
        hit_odd = (ENTRIES'(1) << odd_entry) & {ENTRIES{odd_take}};
        hit_access = '0;
        for (int s = 0; s < 2; s++) begin
            access_row_hit[s] = park[s] || readback_issue[s];
            access_row[s] = park[s] ? write_data[s][72:65] : readback_row[s];
            if (access_row_hit[s]) begin
                hit_access = hit_access | (ENTRIES'(1) << {access_row[s], s[0]});
            end
        end
        hit_mesh = forward_handshake ? (ENTRIES'(1) << fwd_hdr[72:64]) : '0;
        hit_free = release_entry ? (ENTRIES'(1) << found_entry) : '0;
    end

    // An entry of a port whose link is down becomes orphan and stays so
    // until it frees
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_low <= '0;
            state_high <= '0;
            entry_orphan <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (hit_even[e] || hit_odd[e]) begin
                    {state_high[e], state_low[e]} <= ENTRY_WRITING;
                    entry_orphan[e] <= !up_link_active[hit_even[e] ? even_port : odd_port];
                end else if (hit_free[e]) begin
                    {state_high[e], state_low[e]} <= ENTRY_FREE;
                    entry_orphan[e] <= 1'b0;
                end else begin
                    // A park and a read-back on one SRAM never meet, so they
                    // share its row decoder
                    if (hit_access[e]) begin
                        {state_high[e], state_low[e]} <= park[e % 2] ? ENTRY_WAIT_FWD : ENTRY_WRITING;
                    end else if (hit_mesh[e]) begin
                        {state_high[e], state_low[e]} <= ENTRY_AT_MESH;
                    end
                    if ((state_high[e] || state_low[e]) && !up_link_active[{port_high[e], port_low[e]}]) begin
                        entry_orphan[e] <= 1'b1;
                    end
                end
            end
        end
    end

    // The port field is only read while the entry is allocated, so it needs
    // no reset
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (hit_even[e]) begin
                {port_high[e], port_low[e]} <= even_port;
            end else if (hit_odd[e]) begin
                {port_high[e], port_low[e]} <= odd_port;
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

            // Allocation
            if (even_take) begin
                assert (!state_high[even_entry] && !state_low[even_entry]);
            end
            if (odd_take) begin
                assert (!state_high[odd_entry] && !state_low[odd_entry]);
            end
            if (even_take && odd_take) begin
                assert (even_entry != odd_entry);
            end
            for (int s = 0; s < 2; s++) begin
                assert (!use_low[s] || low_valid[s]);
                assert (!use_high[s] || high_valid[s]);
            end

            // Posted writes
            for (int f = 0; f < 2; f++) begin
                if (write_push[f]) begin
                    assert (write_count[f] < (WRITE_INDEX + 1)'(WRITE_DEPTH));
                end
            end
            if (write_issue[0] && write_issue[1]) begin
                assert (write_source[0] != write_source[1]);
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
