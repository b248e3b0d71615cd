// Credit reservation for the tracker. We count the free entries, used[p] for
// each port (held plus reserved entries), the reservations and the shared
// slack, decide accept or retry for the two requests of a cycle, and keep the
// retried requesters in per-port FIFOs with age stamps. The events of one
// cycle act in the order link flush, entry free, allocation, grant; each step
// compares used[p] with the floor and moves the slack register by the exact
// amount, so free >= sum(unclaimed) + R holds after every edge.
module ccm_reservation #(
    parameter int TRACKER_ENTRIES = 512,
    parameter int TRACKER_FLOOR = 16,
    parameter int REQ_CREDITS = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      link_active,

    // Requests decided this cycle
    input  logic            even_valid,
    input  logic [1:0]      even_port,
    input  logic            even_resend,
    input  logic [9:0]      even_tag,
    output logic            even_accept,
    input  logic            odd_valid,
    input  logic [1:0]      odd_port,
    input  logic            odd_resend,
    input  logic [9:0]      odd_tag,
    output logic            odd_accept,
    input  logic [3:0]      resend_pending,

    // Entry freed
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

    // Accounting. The wide counters keep last cycle's value and the change
    // made in it, and every compare is made on the base against the pending
    // change, so no wide adder sits between a decision and the next one.
    logic [COUNT-1:0] free_base;
    logic signed [2:0] free_change;
    logic [COUNT-1:0] slack_base;
    logic [3:0] slack_gain_last;
    logic [2:0] slack_loss_last;
    logic [COUNT-1:0] used_base [4];
    logic signed [2:0] used_change [4];
    logic [COUNT-1:0] free_count;
    logic [COUNT-1:0] slack;
    logic [COUNT-1:0] used [4];
    logic [7:0] used_reaches [4];
    logic signed [2:0] used_step [4];
    logic [RESERVED-1:0] reserved [4];
    logic [RESERVED-1:0] stale [4];

    // Retry FIFOs: grant_head..wait_head reserved, not yet announced;
    // wait_head..tail waiting
    logic [9:0] retry_tag [4][DEPTH];
    logic [AGE-1:0] retry_age [4][DEPTH];
    logic [POINTER-1:0] tail [4];
    logic [POINTER-1:0] wait_head [4];
    logic [POINTER-1:0] grant_head [4];
    logic [AGE-1:0] age_count;

    // Per-port view
    logic [3:0] flushing;
    logic [POINTER-1:0] waiting [4];
    logic [POINTER-1:0] occupancy [4];
    logic [3:0] has_waiter;
    logic any_waiter;
    logic [3:0] keep_reservation;
    logic [RESERVED-1:0] flushable [4];
    logic [3:0] drop_reservation;
    logic [3:0] level [4];
    logic [AGE-1:0] head_age [4];
    logic [3:0] oldest;
    logic [1:0] oldest_port;

    // Free step
    logic under_after_free;
    logic rule_own;
    logic rule_shared;
    logic [3:0] freed_from;

    // Allocation step
    logic [1:0] even_steps;
    logic [1:0] odd_steps;
    logic even_under;
    logic odd_under;
    logic even_reserved;
    logic odd_reserved;
    logic even_shared;
    logic odd_shared;
    logic even_queue;
    logic odd_queue;
    logic slack_one;
    logic slack_two;
    logic [3:0] new_accepted;
    logic [3:0] resend_accepted;
    logic [3:0] retried_inactive;

    // Grant step
    logic slack_grant;
    logic grant_valid;
    logic grant_counted;
    logic [1:0] grant_port;
    logic grant_level_kept;
    logic grant_level_taken;
    logic grant_level;

    logic [3:0] slack_gain;
    logic [2:0] slack_loss;

    // Reservations of a flushed port are dropped one a cycle, so that every
    // drop needs only the fixed floor compares. A partner restart can bring
    // the link back sooner, so what is left stays counted as stale and keeps
    // draining, apart from the reservations granted after the restart.
    // Counter values of this cycle, for the updates and the checks
    always_comb begin
        free_count = free_base + COUNT'(free_change);
        slack = slack_base + COUNT'(slack_gain_last) - COUNT'(slack_loss_last);
        for (int p = 0; p < 4; p++) begin
            used[p] = used_base[p] + COUNT'(used_change[p]);
        end
    end

    // level[p][k] is used[p] >= TRACKER_FLOOR - 1 + k, taken from the base
    // compares used_reaches[p][m] (used_base[p] >= TRACKER_FLOOR - 3 + m)
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int m = 0; m < 8; m++) begin
                used_reaches[p][m] = int'(used_base[p]) >= TRACKER_FLOOR - 3 + m;
            end
            for (int k = 0; k < 4; k++) begin
                level[p][k] = used_reaches[p][3'(k + 2) - 3'(used_change[p])];
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            flushing[p] = !link_active[p];
            waiting[p] = tail[p] - wait_head[p];
            occupancy[p] = tail[p] - grant_head[p];
            has_waiter[p] = (tail[p] != wait_head[p]) && link_active[p];
            keep_reservation[p] = resend_pending[p] && (reserved[p] != '0);
            flushable[p] = flushing[p] ? (reserved[p] - RESERVED'(keep_reservation[p])) : stale[p];
            drop_reservation[p] = flushing[p] ? ((reserved[p] != '0) && !((reserved[p] == RESERVED'(1)) && keep_reservation[p]))
                                              : (stale[p] != '0);
            head_age[p] = retry_age[p][wait_head[p][INDEX-1:0]];
        end
        any_waiter = |has_waiter;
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

    // Free step: rules 1 to 4 of the free order
    always_comb begin
        under_after_free = drop_reservation[free_port] ? !level[free_port][3] : !level[free_port][2];
        rule_own = free_valid && under_after_free && has_waiter[free_port];
        rule_shared = free_valid && !under_after_free && any_waiter;
        for (int p = 0; p < 4; p++) begin
            freed_from[p] = free_valid && (free_port == 2'(p)) && !rule_own;
        end
    end

    // Allocation step, even side first
    always_comb begin
        // Slack gained last cycle is left out, which only delays its use
        slack_one = slack_base > COUNT'(slack_loss_last);
        slack_two = slack_base > COUNT'(slack_loss_last) + COUNT'(1);

        even_steps = 2'(drop_reservation[even_port]) + 2'(freed_from[even_port]);
        even_under = !level[even_port][even_steps+1];
        even_reserved = even_resend && (reserved[even_port] > (flushing[even_port] ? RESERVED'(0) : stale[even_port]));
        even_accept = even_valid && (even_reserved || even_under || (slack_one && !any_waiter));
        even_shared = even_accept && !even_reserved && !even_under;
        even_queue = even_valid && !even_accept && link_active[even_port];

        odd_steps = 2'(drop_reservation[odd_port]) + 2'(freed_from[odd_port]);
        odd_under = !level[odd_port][odd_steps+1];
        odd_reserved = odd_resend && (reserved[odd_port] > (flushing[odd_port] ? RESERVED'(0) : stale[odd_port]));
        odd_accept = odd_valid && (odd_reserved || odd_under
                     || ((even_shared ? slack_two : slack_one) && !any_waiter && !even_queue));
        odd_shared = odd_accept && !odd_reserved && !odd_under;
        odd_queue = odd_valid && !odd_accept && link_active[odd_port];

        for (int p = 0; p < 4; p++) begin
            new_accepted[p] = (even_accept && !even_reserved && (even_port == 2'(p)))
                              || (odd_accept && !odd_reserved && (odd_port == 2'(p)));
            resend_accepted[p] = (even_accept && even_reserved && (even_port == 2'(p)))
                                 || (odd_accept && odd_reserved && (odd_port == 2'(p)));
            retried_inactive[p] = (even_valid && !even_accept && (even_port == 2'(p)) && flushing[p])
                                  || (odd_valid && !odd_accept && (odd_port == 2'(p)) && flushing[p]);
        end
    end

    // Grant step: one reservation a cycle at most
    always_comb begin
        slack_grant = !rule_own && !rule_shared && slack_one && any_waiter;
        grant_valid = rule_own || rule_shared || slack_grant;
        grant_counted = rule_shared || slack_grant;
        grant_port = rule_own ? free_port : oldest_port;
        // Both outcomes of the allocation step are compared ahead of it
        grant_level_kept = freed_from[grant_port] ? level[grant_port][2] : level[grant_port][1];
        grant_level_taken = freed_from[grant_port] ? level[grant_port][1] : level[grant_port][0];
        grant_level = new_accepted[grant_port] ? grant_level_taken : grant_level_kept;
    end

    // Slack change of every step
    always_comb begin
        slack_gain = 4'(free_valid && !under_after_free);
        for (int p = 0; p < 4; p++) begin
            slack_gain = slack_gain + 4'(drop_reservation[p] && level[p][2]);
        end
        slack_loss = 3'(even_shared) + 3'(odd_shared) + 3'(grant_counted && grant_level);
        for (int p = 0; p < 4; p++) begin
            used_step[p] = 3'(new_accepted[p]) + 3'(grant_counted && (grant_port == 2'(p)))
                           - 3'(drop_reservation[p]) - 3'(freed_from[p]);
        end
    end

    // Places released
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            places_freed[p] = (flushing[p] ? 4'(waiting[p]) : 4'd0)
                              + 4'(drop_reservation[p]) + 4'(retried_inactive[p]);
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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_base <= COUNT'(TRACKER_ENTRIES);
            free_change <= '0;
            slack_base <= COUNT'(INITIAL_SLACK);
            slack_gain_last <= '0;
            slack_loss_last <= '0;
            for (int p = 0; p < 4; p++) begin
                used_base[p] <= '0;
                used_change[p] <= '0;
                reserved[p] <= '0;
                stale[p] <= '0;
            end
        end else begin
            free_base <= free_count;
            free_change <= 3'(free_valid) - 3'(even_accept) - 3'(odd_accept);
            slack_base <= slack;
            slack_gain_last <= slack_gain;
            slack_loss_last <= slack_loss;
            for (int p = 0; p < 4; p++) begin
                used_base[p] <= used[p];
                used_change[p] <= used_step[p];
                reserved[p] <= reserved[p] - RESERVED'(drop_reservation[p]) - RESERVED'(resend_accepted[p])
                               + RESERVED'(grant_valid && (grant_port == 2'(p)));
                stale[p] <= flushable[p] - RESERVED'(drop_reservation[p]);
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
            assert (int'(slack) + int'(slack_gain) >= int'(slack_loss));
            assert (int'(free_count) >= int'(even_accept) + int'(odd_accept));
            for (int p = 0; p < 4; p++) begin
                assert (!has_waiter[p] || level[p][1] || (stale[p] != '0));
                assert (int'(reserved[p]) <= REQ_CREDITS);
                assert (int'(occupancy[p]) <= DEPTH);
                if (has_waiter[p]) begin
                    assert (!((age_count - head_age[p]) >= AGE'(1 << (AGE - 1))));
                end
                assert (stale[p] <= reserved[p]);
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
