// Credit reservation for the tracker. We keep the free entries, used[p] and
// the reservations of each port and the exact shared slack in registers, and
// apply the events of a cycle in order: link flush, the two accept or retry
// decisions (the second on the counts after the first), the free order for a
// completed entry, then the slack grant. Retried requesters wait in per-port
// FIFOs with age stamps until their grant has been sent.
module ccm_reservation #(
    parameter int TRACKER_ENTRIES = 512,
    parameter int TRACKER_FLOOR = 16,
    parameter int REQ_CREDITS = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      link_active,

    // Requests decided this cycle; inactive means the port's link was down
    // at some point since the request was taken
    input  logic            even_valid,
    input  logic [1:0]      even_port,
    input  logic            even_resend,
    input  logic            even_inactive,
    input  logic [9:0]      even_tag,
    output logic            even_accept,
    input  logic            odd_valid,
    input  logic [1:0]      odd_port,
    input  logic            odd_resend,
    input  logic            odd_inactive,
    input  logic [9:0]      odd_tag,
    output logic            odd_accept,

    // Entry freed by a completion, allocatable from the next cycle
    input  logic            free_valid,
    input  logic [1:0]      free_port,

    // Grant answers
    output logic [3:0]      grant_ready,
    output logic [3:0][9:0] grant_tag,
    input  logic [3:0]      grant_taken,

    // REQ places released by a flush or by a retry of an inactive port
    output logic [3:0][3:0] places_freed,

    // Status
    output logic [9:0]      free_entries,
    output logic [5:0]      retry_waiting,
    output logic [5:0]      reservations
);

    localparam int DEPTH = REQ_CREDITS;
    localparam int INDEX = $clog2(DEPTH);
    localparam int POINTER = INDEX + 1;
    localparam int AGE = 7;
    localparam int COUNT = $clog2(TRACKER_ENTRIES) + 1;
    localparam int RESERVED = $clog2(REQ_CREDITS) + 1;
    localparam int INITIAL_SLACK = TRACKER_ENTRIES - 4 * TRACKER_FLOOR;

    // Counters at the start of the cycle
    logic [COUNT-1:0] free_count;
    logic [COUNT-1:0] slack;
    logic [COUNT-1:0] used [4];
    logic [RESERVED-1:0] reserved [4];

    // Retry FIFOs: grant_head..wait_head reserved and not yet announced,
    // wait_head..tail waiting
    logic [9:0] retry_tag [4][DEPTH];
    logic [AGE-1:0] retry_age [4][DEPTH];
    logic [POINTER-1:0] tail [4];
    logic [POINTER-1:0] wait_head [4];
    logic [POINTER-1:0] grant_head [4];
    logic [AGE-1:0] age_count;

    // Flush step
    logic [3:0] flushing;
    logic [POINTER-1:0] waiting [4];
    logic [POINTER-1:0] occupancy [4];
    logic [RESERVED-1:0] flush_gain [4];
    logic [3:0] gain_any;
    logic gain_one;
    logic gain_two;
    logic slack_one;
    logic slack_two;
    logic [3:0] has_waiter;
    logic any_waiter;
    logic [3:0] under;
    logic [3:0] at_floor;
    logic [AGE-1:0] head_age [4];
    logic [3:0] oldest;
    logic [1:0] oldest_port;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            flushing[p] = !link_active[p];
            waiting[p] = tail[p] - wait_head[p];
            occupancy[p] = tail[p] - grant_head[p];
            has_waiter[p] = (tail[p] != wait_head[p]) && link_active[p];
            head_age[p] = retry_age[p][wait_head[p][INDEX-1:0]];

            // Dropped reservations above the floor go to the slack
            if (!flushing[p] || (int'(used[p]) <= TRACKER_FLOOR)) begin
                flush_gain[p] = '0;
            end else if (int'(used[p]) - TRACKER_FLOOR >= int'(reserved[p])) begin
                flush_gain[p] = reserved[p];
            end else begin
                flush_gain[p] = RESERVED'(int'(used[p]) - TRACKER_FLOOR);
            end
            gain_any[p] = flush_gain[p] != '0;

            // Floor compares on used[p] after the flush
            if (flushing[p]) begin
                under[p] = int'(used[p]) < TRACKER_FLOOR + int'(reserved[p]);
                at_floor[p] = int'(used[p]) <= TRACKER_FLOOR + int'(reserved[p]);
            end else begin
                under[p] = int'(used[p]) < TRACKER_FLOOR;
                at_floor[p] = int'(used[p]) <= TRACKER_FLOOR;
            end
        end
        any_waiter = |has_waiter;

        // Slack after the flush: above zero, above one
        gain_one = |gain_any;
        gain_two = 1'b0;
        for (int p = 0; p < 4; p++) begin
            if (flush_gain[p] > RESERVED'(1)) begin
                gain_two = 1'b1;
            end
            for (int q = p + 1; q < 4; q++) begin
                if (gain_any[p] && gain_any[q]) begin
                    gain_two = 1'b1;
                end
            end
        end
        slack_one = (slack != '0) || gain_one;
        slack_two = (slack > COUNT'(1)) || gain_two || ((slack != '0) && gain_one);
    end

    // Oldest waiting head; stamps stay within half the age range
    always_comb begin
        logic [AGE-1:0] difference;
        for (int p = 0; p < 4; p++) begin
            oldest[p] = has_waiter[p];
            for (int q = 0; q < 4; q++) begin
                difference = head_age[q] - head_age[p];
                if (q != p && has_waiter[q] && difference[AGE-1]) begin
                    oldest[p] = 1'b0;
                end
            end
        end
        oldest_port = 2'd0;
        for (int p = 3; p >= 0; p--) begin
            if (oldest[p]) begin
                oldest_port = 2'(p);
            end
        end
    end

    // Accept or retry, even side first
    logic even_new;
    logic even_under;
    logic even_shared;
    logic even_queue;
    logic even_drop;
    logic odd_new;
    logic odd_under;
    logic odd_shared;
    logic odd_queue;
    logic odd_drop;
    logic waiter_after_even;
    logic [3:0] new_accepted;
    logic [3:0] resend_accepted;
    logic [3:0] retried_inactive;

    always_comb begin
        even_new = even_valid && !even_resend;
        even_under = under[even_port];
        even_accept = (even_valid && even_resend && !even_inactive)
                      || (even_new && (even_under || (slack_one && !any_waiter)));
        even_shared = even_new && even_accept && !even_under;
        even_queue = even_new && !even_accept && !even_inactive;
        even_drop = even_new && !even_accept && even_inactive;
        waiter_after_even = any_waiter || even_queue;

        odd_new = odd_valid && !odd_resend;
        odd_under = under[odd_port];
        odd_accept = (odd_valid && odd_resend && !odd_inactive)
                     || (odd_new && (odd_under || ((even_shared ? slack_two : slack_one) && !waiter_after_even)));
        odd_shared = odd_new && odd_accept && !odd_under;
        odd_queue = odd_new && !odd_accept && !odd_inactive;
        odd_drop = odd_new && !odd_accept && odd_inactive;

        for (int p = 0; p < 4; p++) begin
            new_accepted[p] = (even_new && even_accept && (even_port == 2'(p)))
                              || (odd_new && odd_accept && (odd_port == 2'(p)));
            resend_accepted[p] = (even_resend && even_accept && (even_port == 2'(p)))
                                 || (odd_resend && odd_accept && (odd_port == 2'(p)));
            retried_inactive[p] = (even_drop && (even_port == 2'(p))) || (odd_drop && (odd_port == 2'(p)));
        end
    end

    // Free order on the counts after the decisions, then the slack grant
    logic [3:0] waiter_after;
    logic free_under;
    logic rule_own;
    logic rule_oldest;
    logic rule_slack;
    logic slack_grant;
    logic grant_valid;
    logic [1:0] grant_port;
    logic [1:0] oldest_after;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            waiter_after[p] = has_waiter[p] || (even_queue && (even_port == 2'(p)))
                              || (odd_queue && (odd_port == 2'(p)));
        end

        // The new waiters are younger than every head already waiting
        if (any_waiter) begin
            oldest_after = oldest_port;
        end else if (even_queue) begin
            oldest_after = even_port;
        end else begin
            oldest_after = odd_port;
        end

        // Under its floor without a waiter the entry is kept for the port
        free_under = new_accepted[free_port] ? under[free_port] : at_floor[free_port];
        rule_own = free_valid && free_under && waiter_after[free_port];
        rule_oldest = free_valid && !free_under && (|waiter_after);
        rule_slack = free_valid && !free_under && !(|waiter_after);

        // One reservation a cycle: a slack grant waits while the free order
        // reserves, and the slack it would use is still there next cycle. A
        // shared accept this cycle leaves either no waiter or no slack.
        slack_grant = !rule_own && !rule_oldest && (|waiter_after) && slack_one && !even_shared && !odd_shared;
        grant_valid = rule_own || rule_oldest || slack_grant;
        grant_port = rule_own ? free_port : oldest_after;
    end

    // Changes of used[p]
    logic [3:0] used_gain;
    logic [3:0] used_loss;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            used_gain[p] = new_accepted[p] || ((rule_oldest || slack_grant) && (grant_port == 2'(p)));
            used_loss[p] = free_valid && (free_port == 2'(p)) && !rule_own;
        end
    end

    // Places released
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            places_freed[p] = (flushing[p] ? (4'(waiting[p]) + 4'(reserved[p])) : 4'd0)
                              + 4'(retried_inactive[p]);
        end
    end

    // Grant answers
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            grant_ready[p] = link_active[p] && (grant_head[p] != wait_head[p]);
            grant_tag[p] = retry_tag[p][grant_head[p][INDEX-1:0]];
        end
    end

    // Counters
    logic [COUNT-1:0] slack_after_flush;

    always_comb begin
        slack_after_flush = slack;
        for (int p = 0; p < 4; p++) begin
            slack_after_flush = slack_after_flush + COUNT'(flush_gain[p]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_count <= COUNT'(TRACKER_ENTRIES);
            slack <= COUNT'(INITIAL_SLACK);
            for (int p = 0; p < 4; p++) begin
                used[p] <= '0;
                reserved[p] <= '0;
            end
        end else begin
            free_count <= free_count + COUNT'(free_valid) - COUNT'(even_accept) - COUNT'(odd_accept);
            slack <= slack_after_flush + COUNT'(rule_slack) - COUNT'(even_shared) - COUNT'(odd_shared)
                     - COUNT'(slack_grant);
            for (int p = 0; p < 4; p++) begin
                if (flushing[p]) begin
                    used[p] <= used[p] - COUNT'(reserved[p]) + COUNT'(used_gain[p]) - COUNT'(used_loss[p]);
                    reserved[p] <= '0;
                end else begin
                    used[p] <= used[p] + COUNT'(used_gain[p]) - COUNT'(used_loss[p]);
                    reserved[p] <= reserved[p] - RESERVED'(resend_accepted[p])
                                   + RESERVED'(grant_valid && (grant_port == 2'(p)));
                end
            end
        end
    end

    // Retry FIFO pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                tail[p] <= '0;
                wait_head[p] <= '0;
                grant_head[p] <= '0;
            end
            age_count <= '0;
        end else begin
            age_count <= age_count + AGE'(even_queue) + AGE'(odd_queue);
            for (int p = 0; p < 4; p++) begin
                if (flushing[p]) begin
                    wait_head[p] <= tail[p];
                    grant_head[p] <= tail[p];
                end else begin
                    if ((even_queue && (even_port == 2'(p))) || (odd_queue && (odd_port == 2'(p)))) begin
                        tail[p] <= tail[p] + POINTER'(1);
                    end
                    if (grant_valid && (grant_port == 2'(p))) begin
                        wait_head[p] <= wait_head[p] + POINTER'(1);
                    end
                    if (grant_taken[p]) begin
                        grant_head[p] <= grant_head[p] + POINTER'(1);
                    end
                end
            end
        end
    end

    // Retry FIFO storage
    always_ff @(posedge clk) begin
        if (even_queue) begin
            retry_tag[even_port][tail[even_port][INDEX-1:0]] <= even_tag;
            retry_age[even_port][tail[even_port][INDEX-1:0]] <= age_count;
        end
        if (odd_queue) begin
            retry_tag[odd_port][tail[odd_port][INDEX-1:0]] <= odd_tag;
            retry_age[odd_port][tail[odd_port][INDEX-1:0]] <= age_count + AGE'(even_queue);
        end
    end

    // Status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= '0;
            retry_waiting <= '0;
            reservations <= '0;
        end else begin
            free_entries <= free_count;
            retry_waiting <= 6'(waiting[0]) + 6'(waiting[1]) + 6'(waiting[2]) + 6'(waiting[3]);
            reservations <= 6'(reserved[0]) + 6'(reserved[1]) + 6'(reserved[2]) + 6'(reserved[3]);
        end
    end

    // Invariants
    always_ff @(posedge clk) begin
        int unclaimed;
        int reserved_total;
        if (rst_n) begin
            unclaimed = 0;
            reserved_total = 0;
            for (int p = 0; p < 4; p++) begin
                if (int'(used[p]) < TRACKER_FLOOR) begin
                    unclaimed = unclaimed + TRACKER_FLOOR - int'(used[p]);
                end
                reserved_total = reserved_total + int'(reserved[p]);
            end
            assert (int'(slack) == int'(free_count) - unclaimed - reserved_total);
            assert (int'(free_count) >= int'(even_accept) + int'(odd_accept));
            for (int p = 0; p < 4; p++) begin
                assert (!has_waiter[p] || (int'(used[p]) >= TRACKER_FLOOR));
                assert (int'(reserved[p]) <= int'(used[p]));
                assert (int'(reserved[p]) + int'(waiting[p]) <= REQ_CREDITS);
                assert (int'(occupancy[p]) <= DEPTH);
                if (has_waiter[p]) begin
                    assert (!((age_count - head_age[p]) >= AGE'(1 << (AGE - 1))));
                end
            end

            // A resend on an active link always has its reservation
            if (even_valid && even_resend && !even_inactive) begin
                assert (reserved[even_port] != '0);
            end
            if (odd_valid && odd_resend && !odd_inactive) begin
                assert (reserved[odd_port] != '0);
            end
            if (even_queue) begin
                assert (int'(occupancy[even_port]) < DEPTH);
            end
            if (odd_queue) begin
                assert (int'(occupancy[odd_port]) < DEPTH);
            end
            assert (!(even_valid && odd_valid && (even_port == odd_port)));
        end
    end

endmodule
