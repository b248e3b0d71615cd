// Credit reservation for the tracker. We keep the free entries, used[p], the
// entries held[p] and the reservations of each port and the exact shared
// slack in registers, and apply the events of a cycle in order: link flush,
// the two accept or retry decisions (the second on the counts after the
// first), the free order for a completed entry, then the slack grant.
// Retried requesters wait in per-port FIFOs until their grant has been sent,
// ordered across ports by marks of arrival, which cannot wrap however long a
// head waits. The compares that the decisions read are registers of their
// own, updated with their counters, and the flush follows a registered copy
// of the link state, a cycle after the ports report it.
module ccm_reservation #(
    parameter int TRACKER_ENTRIES = 512,
    parameter int TRACKER_FLOOR = 16,
    parameter int REQ_CREDITS = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      link_active,

    // Requests decided this cycle, of ports {pair, 0} (even side) and
    // {pair, 1} (odd side); inactive means that the port has been flushed
    // since the request was taken, this cycle's flush included. The pair and
    // the resend flags come a cycle ahead.
    input  logic            pair_next,
    input  logic            even_valid,
    input  logic            even_resend_next,
    input  logic            even_inactive,
    input  logic [9:0]      even_tag,
    output logic            even_accept,
    input  logic            odd_valid,
    input  logic            odd_resend_next,
    input  logic            odd_inactive,
    input  logic [9:0]      odd_tag,
    output logic            odd_accept,

    // Entry freed by a completion, a cycle ahead; allocatable from the cycle
    // after it is registered here
    input  logic            free_valid_next,
    input  logic [1:0]      free_port_next,

    // Grant answers
    output logic [3:0]      grant_ready,
    output logic [3:0][9:0] grant_tag,
    input  logic [3:0]      grant_taken,

    // REQ places released by a flush, and by a retry of an inactive port
    output logic [3:0][3:0] places_flushed,
    output logic [3:0]      places_retried,

    // Status
    output logic [9:0]      free_entries,
    output logic [5:0]      retry_waiting,
    output logic [5:0]      reservations
);

    localparam int DEPTH = REQ_CREDITS;
    localparam int INDEX = $clog2(DEPTH);
    localparam int POINTER = INDEX + 1;
    localparam int COUNT = $clog2(TRACKER_ENTRIES) + 1;
    localparam int RESERVED = $clog2(REQ_CREDITS) + 1;
    localparam int INITIAL_SLACK = TRACKER_ENTRIES - 4 * TRACKER_FLOOR;

    // Counters at the start of the cycle. The shared slack is slack plus
    // slack_gain, the reservations that last cycle's flush gave back; they
    // are added a cycle late to keep the link inputs off the adders, while
    // the decisions count them at once.
    logic [COUNT-1:0] free_count;
    logic [COUNT-1:0] slack;
    logic [COUNT-1:0] slack_gain;
    logic [COUNT-1:0] used [4];
    logic [COUNT-1:0] held [4];
    logic [RESERVED-1:0] reserved [4];

    // Retry FIFOs: grant_head..wait_head reserved and not yet announced,
    // wait_head..tail waiting
    logic [9:0] retry_tag [4][DEPTH];
    logic [POINTER-1:0] tail [4];
    logic [POINTER-1:0] wait_head [4];
    logic [POINTER-1:0] grant_head [4];

    // The pair, the resend flags and the free come from the tracker a cycle
    // ahead and are registered here, beside their loads
    logic pair;
    logic even_resend;
    logic odd_resend;
    logic [3:0] free_at;
    logic free_valid;
    logic [1:0] free_port;
    logic [1:0] even_port;
    logic [1:0] odd_port;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair <= 1'b0;
            free_at <= '0;
        end else begin
            pair <= pair_next;
            for (int p = 0; p < 4; p++) begin
                free_at[p] <= free_valid_next && (free_port_next == 2'(p));
            end
        end
    end

    always_ff @(posedge clk) begin
        even_resend <= even_resend_next;
        odd_resend <= odd_resend_next;
    end

    assign free_valid = |free_at;
    assign free_port = {free_at[3] || free_at[2], free_at[3] || free_at[1]};
    assign even_port = {pair, 1'b0};
    assign odd_port = {pair, 1'b1};

    // Compares kept beside their counters. older[q][p] is set when the head
    // of q is older than the head of p, and pending[p] holds the places that
    // a flush of p releases, its waiters plus its reservations.
    logic [3:0] used_under;
    logic [3:0] used_at_floor;
    logic [3:0] used_two_above;
    logic [3:0] held_under;
    logic [3:0] held_at_floor;
    logic [3:0] queue_busy;
    logic [3:0] older [4];
    logic [3:0] pending [4];

    // The slack register runs up to two below zero while last cycle's gain
    // is pending, so the sum is compared in pieces: slack_at[k] is slack
    // equal to -k, slack_above[k] slack above k and gain_above[k] slack_gain
    // above k.
    logic [2:0] slack_at;
    logic [1:0] slack_above;
    logic [3:0] gain_above;

    // Flush step, on the link state of the cycle before. The partitions'
    // link outputs arrive late and cross the die, so they reach no counter
    // or decision here.
    logic [3:0] link_seen;
    logic [3:0] flushing;
    logic [POINTER-1:0] waiting [4];
    logic [POINTER-1:0] occupancy [4];
    logic [RESERVED-1:0] flush_gain [4];
    logic [3:0] gain_any;
    logic [3:0] gain_many;
    logic gain_one;
    logic gain_two;
    logic slack_any;
    logic slack_many;
    logic slack_one;
    logic slack_two;
    logic [3:0] has_waiter;
    logic any_waiter;
    logic [3:0] under;
    logic [3:0] at_floor;
    logic [3:0] oldest;
    logic [3:0] oldest_first;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            waiting[p] = tail[p] - wait_head[p];
            occupancy[p] = tail[p] - grant_head[p];
            has_waiter[p] = queue_busy[p] && link_seen[p];

            // Dropped reservations above the floor go to the slack. With
            // held = used - reserved, used - TRACKER_FLOOR reaches reserved
            // exactly when held reaches the floor.
            if (used_at_floor[p]) begin
                flush_gain[p] = '0;
            end else if (!held_under[p]) begin
                flush_gain[p] = reserved[p];
            end else begin
                flush_gain[p] = RESERVED'(int'(used[p]) - TRACKER_FLOOR);
            end
            gain_any[p] = !link_seen[p] && (reserved[p] != '0) && !used_at_floor[p];
            gain_many[p] = !link_seen[p] && (int'(reserved[p]) >= 2) && used_two_above[p];

            // Floor compares on used[p] after the flush, which is held[p]
            under[p] = link_seen[p] ? used_under[p] : held_under[p];
            at_floor[p] = link_seen[p] ? used_at_floor[p] : held_at_floor[p];
        end
        any_waiter = |has_waiter;

        // Slack after the flush: above zero, above one
        gain_one = |gain_any;
        gain_two = |gain_many;
        for (int p = 0; p < 4; p++) begin
            for (int q = 0; q < 4; q++) begin
                if ((q > p) && gain_any[p] && gain_any[q]) begin
                    gain_two = 1'b1;
                end
            end
        end
        slack_any = slack_above[0] || (slack_at[0] && gain_above[0]) || (slack_at[1] && gain_above[1])
                    || (slack_at[2] && gain_above[2]);
        slack_many = slack_above[1] || (slack_above[0] && gain_above[0]) || (slack_at[0] && gain_above[1])
                     || (slack_at[1] && gain_above[2]) || (slack_at[2] && gain_above[3]);
        slack_one = slack_any || gain_one;
        slack_two = slack_many || gain_two || (slack_any && gain_one);
    end

    // Oldest waiting head, the lowest port on a tie as a priority encoder
    // would pick it, port 0 if there is none
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            oldest[p] = has_waiter[p];
            for (int q = 0; q < 4; q++) begin
                if (q != p && has_waiter[q] && older[q][p]) begin
                    oldest[p] = 1'b0;
                end
            end
        end
        oldest_first[0] = oldest[0] || !(|oldest);
        oldest_first[1] = oldest[1] && !oldest[0];
        oldest_first[2] = oldest[2] && !(|oldest[1:0]);
        oldest_first[3] = oldest[3] && !(|oldest[2:0]);
    end

    // Accept or retry, even side first. A shared accept on the even side
    // needs one more unit of slack for the odd side. The odd side reads
    // the even side's floor compare rather than its answer, which is the
    // same rule because two units of slack imply one.
    logic [3:0] even_at;
    logic [3:0] odd_at;
    logic shared_open;
    logic even_new;
    logic even_under;
    logic even_taken;
    logic even_shared;
    logic even_queue;
    logic even_drop;
    logic odd_new;
    logic odd_under;
    logic odd_open;
    logic odd_taken;
    logic odd_shared;
    logic odd_queue;
    logic odd_drop;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            even_at[p] = even_port == 2'(p);
            odd_at[p] = odd_port == 2'(p);
        end
        shared_open = slack_one && !any_waiter;

        even_new = even_valid && !even_resend;
        even_under = |(even_at & under);
        even_shared = even_new && !even_under && shared_open;
        even_taken = (even_new && even_under) || even_shared;
        even_accept = (even_valid && even_resend && !even_inactive) || even_taken;
        even_queue = even_new && !even_under && !shared_open && !even_inactive;
        even_drop = even_new && !even_under && !shared_open && even_inactive;

        odd_new = odd_valid && !odd_resend;
        odd_under = |(odd_at & under);
        odd_open = shared_open && (!even_new || even_under || slack_two);
        odd_shared = odd_new && !odd_under && odd_open;
        odd_taken = (odd_new && odd_under) || odd_shared;
        odd_accept = (odd_valid && odd_resend && !odd_inactive) || odd_taken;
        odd_queue = odd_new && !odd_under && !odd_open && !odd_inactive;
        odd_drop = odd_new && !odd_under && !odd_open && odd_inactive;
    end

    // Per-port results of the decisions
    logic [3:0] new_accepted;
    logic [3:0] resend_accepted;
    logic [3:0] queued;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            new_accepted[p] = (even_taken && even_at[p]) || (odd_taken && odd_at[p]);
            resend_accepted[p] = (even_valid && even_resend && !even_inactive && even_at[p])
                                 || (odd_valid && odd_resend && !odd_inactive && odd_at[p]);
            queued[p] = (even_queue && even_at[p]) || (odd_queue && odd_at[p]);
        end
    end

    // Free order on the counts after the decisions, then the slack grant.
    // One reservation a cycle: a slack grant waits while the free order
    // reserves, and the slack it would use is still there next cycle. A
    // shared accept this cycle leaves either no waiter or no slack.
    //
    // The grants see a decision only as a new waiter or a shared accept on
    // each side, so they are worked out from registers for each of the nine
    // pairs of side results and picked once the decisions are known. Case c
    // has even result c / 3 and odd result c % 3: 0 neither, 1 queued,
    // 2 shared accept.
    logic [3:0] case_own [9];
    logic [3:0] case_granted [9];
    logic [8:0] case_slack_grant;
    logic [8:0] case_rule_slack;

    always_comb begin
        for (int c = 0; c < 9; c++) begin
            logic [3:0] queued_at;
            logic [3:0] shared_at;
            logic [3:0] waiter_after;
            logic [3:0] oldest_after;
            logic [3:0] free_under_at;
            logic any_after;
            logic free_open;
            logic slack_open;
            logic grant_any;
            queued_at = ((c / 3 == 1) ? even_at : 4'b0) | ((c % 3 == 1) ? odd_at : 4'b0);
            shared_at = ((c / 3 == 2) ? even_at : 4'b0) | ((c % 3 == 2) ? odd_at : 4'b0);
            waiter_after = has_waiter | queued_at;
            any_after = any_waiter || (c / 3 == 1) || (c % 3 == 1);

            // The new waiters are younger than every head already waiting
            if (any_waiter) begin
                oldest_after = oldest_first;
            end else if (c / 3 == 1) begin
                oldest_after = even_at;
            end else begin
                oldest_after = odd_at;
            end

            // Under its floor without a waiter the entry is kept for the
            // port. A request accepted under the floor stays at or under it,
            // so only a shared accept moves the port above.
            free_under_at = at_floor & ~shared_at;
            case_own[c] = free_at & free_under_at & waiter_after;
            free_open = |(free_at & ~free_under_at);
            slack_open = slack_one && (c / 3 != 2) && (c % 3 != 2);

            // Grant to the oldest waiter, by the free order or from the
            // slack, written as one sum of the free cases
            grant_any = any_after && ((|(free_at & (~free_under_at | (~waiter_after & {4{slack_open}}))))
                                      || (!free_valid && slack_open));
            case_granted[c] = {4{grant_any}} & oldest_after;
            case_slack_grant[c] = !(|case_own[c]) && !free_open && any_after && slack_open;
            case_rule_slack[c] = free_open && !any_after;
        end
    end

    logic [2:0] even_result;
    logic [2:0] odd_result;
    logic [3:0] own_rule;
    logic [3:0] granted;
    logic rule_own;
    logic rule_slack;
    logic slack_grant;
    logic [3:0] reserve;
    logic [3:0] used_gain;
    logic [3:0] used_loss;
    logic [3:0] held_gain;
    logic [3:0] held_loss;

    always_comb begin
        even_result = {even_shared, even_queue, !even_shared && !even_queue};
        odd_result = {odd_shared, odd_queue, !odd_shared && !odd_queue};
        own_rule = '0;
        granted = '0;
        slack_grant = 1'b0;
        rule_slack = 1'b0;
        for (int c = 0; c < 9; c++) begin
            if (even_result[c / 3] && odd_result[c % 3]) begin
                own_rule = own_rule | case_own[c];
                granted = granted | case_granted[c];
                slack_grant = slack_grant || case_slack_grant[c];
                rule_slack = rule_slack || case_rule_slack[c];
            end
        end
        rule_own = |own_rule;
        for (int p = 0; p < 4; p++) begin
            reserve[p] = own_rule[p] || granted[p];
            used_gain[p] = new_accepted[p] || granted[p];
            used_loss[p] = free_at[p] && !own_rule[p];
            held_gain[p] = new_accepted[p] || resend_accepted[p];
            held_loss[p] = free_at[p];
        end
    end

    // Places released; the flushed share does not wait for the decisions
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            places_flushed[p] = flushing[p] ? pending[p] : 4'd0;
            places_retried[p] = (even_drop && even_at[p]) || (odd_drop && odd_at[p]);
        end
    end

    // Grant answers. The tracker sends none while the link is down, but a
    // grant taken in the first cycle of a drop only moves grant_head, which
    // the flush of the next cycle sets anyway.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            grant_ready[p] = link_seen[p] && (grant_head[p] != wait_head[p]);
            grant_tag[p] = retry_tag[p][grant_head[p][INDEX-1:0]];
        end
    end

    // Counters

    // The late decisions only choose among sums formed from registers. The
    // steps of one are written out bit by bit, because synthesis merges
    // adders on one operand that feed one mux into a single adder behind the
    // mux, which puts the carry chain back after the decisions.
    function automatic logic [COUNT-1:0] plus_one(input logic [COUNT-1:0] value);
        for (int i = 0; i < COUNT; i++) begin
            plus_one[i] = value[i] ^ ((i == 0) || (&(value | ~((COUNT'(1) << i) - COUNT'(1)))));
        end
    endfunction

    function automatic logic [COUNT-1:0] minus_one(input logic [COUNT-1:0] value);
        for (int i = 0; i < COUNT; i++) begin
            minus_one[i] = value[i] ^ ((i == 0) || !(|(value & ((COUNT'(1) << i) - COUNT'(1)))));
        end
    endfunction

    function automatic logic [3:0] plus_small(input logic [3:0] value);
        for (int i = 0; i < 4; i++) begin
            plus_small[i] = value[i] ^ ((i == 0) || (&(value | ~((4'd1 << i) - 4'd1))));
        end
    endfunction

    function automatic logic [3:0] minus_small(input logic [3:0] value);
        for (int i = 0; i < 4; i++) begin
            minus_small[i] = value[i] ^ ((i == 0) || !(|(value & ((4'd1 << i) - 4'd1))));
        end
    endfunction

    // Slack compares of one value, {above 1, above 0, at -2, at -1, at 0}
    function automatic logic [4:0] slack_flags(input logic [COUNT-1:0] value);
        slack_flags[0] = !(|value);
        slack_flags[1] = &value;
        slack_flags[2] = (&value[COUNT-1:1]) && !value[0];
        slack_flags[3] = !value[COUNT-1] && (|value[COUNT-2:0]);
        slack_flags[4] = !value[COUNT-1] && (|value[COUNT-2:1]);
    endfunction

    // Floor compares of one value, {at least two above, at or under, under}
    function automatic logic [2:0] floor_flags(input logic [COUNT-1:0] value);
        floor_flags[0] = int'(value) < TRACKER_FLOOR;
        floor_flags[1] = int'(value) <= TRACKER_FLOOR;
        floor_flags[2] = int'(value) >= TRACKER_FLOOR + 2;
    endfunction

    // Counters take their next value and its compares from candidates formed
    // from registers, picked by one-hot terms of the decisions. The picks
    // are written as AND-OR rather than as multiplexers, because synthesis
    // moves a compare or an adder that several multiplexer inputs share
    // behind the multiplexer, after the late select.
    logic [COUNT-1:0] slack_base;
    logic [COUNT-1:0] slack_up;
    logic [COUNT-1:0] slack_minus;
    logic [COUNT-1:0] slack_minus_two;
    logic [COUNT-1:0] slack_half_minus;
    logic [COUNT-1:0] free_half_minus;
    logic [COUNT-1:0] slack_next;
    logic [4:0] slack_flags_next;
    logic [COUNT-1:0] gain_next;
    logic [4:0] gain_small;
    logic [3:0] gain_above_next;
    logic [1:0] slack_down;
    logic [COUNT-1:0] free_next;
    logic [COUNT-1:0] used_plus [4];
    logic [COUNT-1:0] used_minus [4];
    logic [COUNT-1:0] held_plus [4];
    logic [COUNT-1:0] held_minus [4];
    logic [COUNT-1:0] used_next [4];
    logic [COUNT-1:0] held_next [4];
    logic [2:0] used_flags_next [4];
    logic [2:0] held_flags_next [4];
    logic [RESERVED-1:0] reserved_next [4];
    logic [3:0] pending_next [4];
    logic [3:0] queue_busy_next;

    logic [3:0] slack_pick;
    logic [3:0] free_pick;
    logic [5:0] used_pick [4];
    logic [2:0] held_pick [4];
    logic [2:0] reserved_pick [4];
    logic [2:0] pending_pick [4];
    logic [2:0] busy_pick [4];

    always_comb begin
        slack_base = slack + slack_gain;
        slack_up = plus_one(slack_base);
        slack_minus = minus_one(slack_base);
        slack_half_minus = minus_one({1'b0, slack_base[COUNT-1:1]});
        slack_minus_two = {slack_half_minus[COUNT-2:0], slack_base[0]};

        // Slack steps: up one, unchanged, down one, down two
        slack_down = 2'(even_shared) + 2'(odd_shared) + 2'(slack_grant);
        slack_pick[0] = rule_slack && (slack_down == 2'd0);
        slack_pick[1] = rule_slack ? (slack_down == 2'd1) : (slack_down == 2'd0);
        slack_pick[2] = rule_slack ? (slack_down == 2'd2) : (slack_down == 2'd1);
        slack_pick[3] = rule_slack ? (slack_down == 2'd3) : (slack_down >= 2'd2);
        slack_next = ({COUNT{slack_pick[0]}} & slack_up) | ({COUNT{slack_pick[1]}} & slack_base)
                     | ({COUNT{slack_pick[2]}} & slack_minus) | ({COUNT{slack_pick[3]}} & slack_minus_two);
        slack_flags_next = ({5{slack_pick[0]}} & slack_flags(slack_up))
                           | ({5{slack_pick[1]}} & slack_flags(slack_base))
                           | ({5{slack_pick[2]}} & slack_flags(slack_minus))
                           | ({5{slack_pick[3]}} & slack_flags(slack_minus_two));

        // Only the gain up to four matters to the compares, so each port's
        // share is cut to four before the sum
        gain_next = '0;
        gain_small = '0;
        for (int p = 0; p < 4; p++) begin
            if (flushing[p]) begin
                gain_next = gain_next + COUNT'(flush_gain[p]);
                gain_small = gain_small + ((flush_gain[p] > 4'd4) ? 5'd4 : 5'(flush_gain[p]));
            end
        end
        for (int k = 0; k < 4; k++) begin
            gain_above_next[k] = gain_small > 5'(k);
        end

        // Free entries: up one, unchanged, down one, down two
        free_half_minus = minus_one({1'b0, free_count[COUNT-1:1]});
        free_pick[0] = free_valid && !even_accept && !odd_accept;
        free_pick[1] = free_valid ? (even_accept != odd_accept) : (!even_accept && !odd_accept);
        free_pick[2] = free_valid ? (even_accept && odd_accept) : (even_accept != odd_accept);
        free_pick[3] = !free_valid && even_accept && odd_accept;
        free_next = ({COUNT{free_pick[0]}} & plus_one(free_count)) | ({COUNT{free_pick[1]}} & free_count)
                    | ({COUNT{free_pick[2]}} & minus_one(free_count))
                    | ({COUNT{free_pick[3]}} & {free_half_minus[COUNT-2:0], free_count[0]});

        for (int p = 0; p < 4; p++) begin
            logic used_up;
            logic used_down;
            logic used_same;
            logic held_up;
            logic held_down;
            used_plus[p] = plus_one(used[p]);
            used_minus[p] = minus_one(used[p]);
            held_plus[p] = plus_one(held[p]);
            held_minus[p] = minus_one(held[p]);

            // used[p]: up, down or unchanged, on held[p] after a flush
            used_up = used_gain[p] && !used_loss[p];
            used_down = used_loss[p] && !used_gain[p];
            used_same = used_gain[p] == used_loss[p];
            used_pick[p] = {used_same && flushing[p], used_same && !flushing[p], used_down && flushing[p],
                            used_down && !flushing[p], used_up && flushing[p], used_up && !flushing[p]};
            used_next[p] = ({COUNT{used_pick[p][0]}} & used_plus[p]) | ({COUNT{used_pick[p][1]}} & held_plus[p])
                           | ({COUNT{used_pick[p][2]}} & used_minus[p]) | ({COUNT{used_pick[p][3]}} & held_minus[p])
                           | ({COUNT{used_pick[p][4]}} & used[p]) | ({COUNT{used_pick[p][5]}} & held[p]);
            used_flags_next[p] = ({3{used_pick[p][0]}} & floor_flags(used_plus[p]))
                                 | ({3{used_pick[p][1]}} & floor_flags(held_plus[p]))
                                 | ({3{used_pick[p][2]}} & floor_flags(used_minus[p]))
                                 | ({3{used_pick[p][3]}} & floor_flags(held_minus[p]))
                                 | ({3{used_pick[p][4]}} & {used_two_above[p], used_at_floor[p], used_under[p]})
                                 | ({3{used_pick[p][5]}} & floor_flags(held[p]));

            // held[p]: up, down or unchanged
            held_up = held_gain[p] && !held_loss[p];
            held_down = held_loss[p] && !held_gain[p];
            held_pick[p] = {held_gain[p] == held_loss[p], held_down, held_up};
            held_next[p] = ({COUNT{held_pick[p][0]}} & held_plus[p]) | ({COUNT{held_pick[p][1]}} & held_minus[p])
                           | ({COUNT{held_pick[p][2]}} & held[p]);
            held_flags_next[p] = ({3{held_pick[p][0]}} & floor_flags(held_plus[p]))
                                 | ({3{held_pick[p][1]}} & floor_flags(held_minus[p]))
                                 | ({3{held_pick[p][2]}} & {1'b0, held_at_floor[p], held_under[p]});

            // Waiters and reservations move together: a grant takes a
            // waiter and adds a reservation, so only queueing and resends
            // change their sum. A flush clears them all.
            reserved_pick[p] = {!flushing[p] && (reserve[p] == resend_accepted[p]),
                                !flushing[p] && resend_accepted[p] && !reserve[p],
                                !flushing[p] && reserve[p] && !resend_accepted[p]};
            reserved_next[p] = RESERVED'(({4{reserved_pick[p][0]}} & plus_small(4'(reserved[p])))
                                         | ({4{reserved_pick[p][1]}} & minus_small(4'(reserved[p])))
                                         | ({4{reserved_pick[p][2]}} & 4'(reserved[p])));
            pending_pick[p] = {!flushing[p] && (queued[p] == resend_accepted[p]),
                               !flushing[p] && resend_accepted[p] && !queued[p],
                               !flushing[p] && queued[p] && !resend_accepted[p]};
            pending_next[p] = ({4{pending_pick[p][0]}} & plus_small(pending[p]))
                              | ({4{pending_pick[p][1]}} & minus_small(pending[p]))
                              | ({4{pending_pick[p][2]}} & pending[p]);
            busy_pick[p] = {!flushing[p] && (queued[p] == reserve[p]),
                            !flushing[p] && reserve[p] && !queued[p],
                            !flushing[p] && queued[p] && !reserve[p]};
            queue_busy_next[p] = (busy_pick[p][0] && !(&waiting[p]))
                                 || (busy_pick[p][1] && (waiting[p] != POINTER'(1)))
                                 || (busy_pick[p][2] && (|waiting[p]));
        end
    end

    // flushing is link_seen inverted, a second copy that serves the
    // counters while link_seen serves the decisions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_seen <= '0;
            flushing <= '1;
        end else begin
            link_seen <= link_active;
            flushing <= ~link_active;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_count <= COUNT'(TRACKER_ENTRIES);
            slack <= COUNT'(INITIAL_SLACK);
            slack_gain <= '0;
            slack_at <= {2'b00, INITIAL_SLACK == 0};
            slack_above <= {INITIAL_SLACK > 1, INITIAL_SLACK > 0};
            gain_above <= '0;
            used_under <= '1;
            used_at_floor <= '1;
            used_two_above <= '0;
            held_under <= '1;
            held_at_floor <= '1;
            queue_busy <= '0;
            for (int p = 0; p < 4; p++) begin
                used[p] <= '0;
                held[p] <= '0;
                reserved[p] <= '0;
                pending[p] <= '0;
            end
        end else begin
            free_count <= free_next;
            slack <= slack_next;
            slack_gain <= gain_next;
            slack_at <= slack_flags_next[2:0];
            slack_above <= slack_flags_next[4:3];
            gain_above <= gain_above_next;
            queue_busy <= queue_busy_next;
            for (int p = 0; p < 4; p++) begin
                used[p] <= used_next[p];
                held[p] <= held_next[p];
                reserved[p] <= reserved_next[p];
                pending[p] <= pending_next[p];
                used_under[p] <= used_flags_next[p][0];
                used_at_floor[p] <= used_flags_next[p][1];
                used_two_above[p] <= used_flags_next[p][2];
                held_under[p] <= held_flags_next[p][0];
                held_at_floor[p] <= held_flags_next[p][1];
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
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (flushing[p]) begin
                    wait_head[p] <= tail[p];
                    grant_head[p] <= tail[p];
                end else begin
                    if (queued[p]) begin
                        tail[p] <= tail[p] + POINTER'(1);
                    end
                    if (reserve[p]) begin
                        wait_head[p] <= wait_head[p] + POINTER'(1);
                    end
                    if (grant_taken[p]) begin
                        grant_head[p] <= grant_head[p] + POINTER'(1);
                    end
                end
            end
        end
    end

    // Arrival order across ports. For ports q < p, entry i of q keeps
    // older_end[q][p][i], the tail of p when the entry was queued, and
    // older_left[q][p][i], set while p still has a waiter queued before it.
    // Those waiters run from wait_head[p] up to older_end, at most DEPTH of
    // them, so the pointers compare exactly.
    //
    // older_left clears once wait_head[p] reaches older_end or p is flushed,
    // because wait_head may later pass the mark by any number of entries. It
    // starts clear when p has no waiter, because p can reserve an entry in
    // the cycle that queues it, and wait_head[p] then passes the mark at once.
    logic [POINTER-1:0] older_end [4][4][DEPTH];
    logic older_left [4][4][DEPTH];
    logic older_waiting [4][4][DEPTH];

    // The marks read order_head, a copy of wait_head, since their compares
    // would otherwise load the pointer that grant_ready reads. The copy
    // counts on its own output, so synthesis keeps it apart.
    logic [POINTER-1:0] order_head [4];
    logic [POINTER-1:0] order_second [4];

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!rst_n) begin
                order_head[p] <= '0;
            end else if (flushing[p]) begin
                order_head[p] <= tail[p];
            end else if (reserve[p]) begin
                order_head[p] <= order_head[p] + POINTER'(1);
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            order_second[p] = order_head[p] + POINTER'(1);
        end
        for (int q = 0; q < 4; q++) begin
            for (int p = 0; p < 4; p++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    older_waiting[q][p][i] = (q < p) && older_left[q][p][i] && (older_end[q][p][i] != order_head[p]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            for (int p = q + 1; p < 4; p++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    if (queued[q] && (tail[q][INDEX-1:0] == INDEX'(i))) begin
                        older_end[q][p][i] <= tail[p];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            for (int p = q + 1; p < 4; p++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    if (!rst_n) begin
                        older_left[q][p][i] <= 1'b0;
                    end else if (queued[q] && (tail[q][INDEX-1:0] == INDEX'(i))) begin
                        older_left[q][p][i] <= queue_busy[p];
                    end else begin
                        older_left[q][p][i] <= older_waiting[q][p][i] && !flushing[p];
                    end
                end
            end
        end
    end

    // Order of the waiting heads. A head changes when the one before it is
    // reserved or when a port without waiters queues one, and a new entry
    // is younger than every waiter. second_older[q][p] is set when the
    // second waiter of q is older than the head of p.
    logic [POINTER-1:0] second [4];
    logic [3:0] from_fifo;
    logic [3:0] renewed;
    logic [3:0] queued_late;
    logic [3:0] second_older [4];
    logic [3:0] older_next [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            second[p] = wait_head[p] + POINTER'(1);
            queued_late[p] = odd_queue && odd_at[p] && even_queue;
            if (reserve[p]) begin
                from_fifo[p] = second[p] != tail[p];
                renewed[p] = second[p] == tail[p];
            end else begin
                from_fifo[p] = 1'b0;
                renewed[p] = wait_head[p] == tail[p];
            end
        end

        // With q above p, the head of p came after the head and the second
        // of q when it has two of q's waiters before it
        for (int q = 0; q < 4; q++) begin
            for (int p = 0; p < 4; p++) begin
                logic [INDEX-1:0] head_index;
                head_index = order_head[p][INDEX-1:0];
                if (q < p) begin
                    second_older[q][p] = !older_waiting[q][p][order_second[q][INDEX-1:0]];
                end else if (q > p) begin
                    second_older[q][p] = older_waiting[p][q][head_index] && (older_end[p][q][head_index] != order_second[q]);
                end else begin
                    second_older[q][p] = 1'b0;
                end
            end
        end

        for (int q = 0; q < 4; q++) begin
            for (int p = 0; p < 4; p++) begin
                if (q == p) begin
                    older_next[q][p] = 1'b0;
                end else if (renewed[q] && renewed[p]) begin
                    older_next[q][p] = !queued_late[q] && queued_late[p];
                end else if (renewed[q]) begin
                    older_next[q][p] = 1'b0;
                end else if (renewed[p]) begin
                    older_next[q][p] = 1'b1;
                end else if (from_fifo[q]) begin
                    older_next[q][p] = second_older[q][p];
                end else if (from_fifo[p]) begin
                    older_next[q][p] = !second_older[p][q];
                end else begin
                    older_next[q][p] = older[q][p];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                older[p] <= '0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                older[p] <= older_next[p];
            end
        end
    end

    // Retry FIFO storage
    always_ff @(posedge clk) begin
        if (even_queue) begin
            retry_tag[even_port][tail[even_port][INDEX-1:0]] <= even_tag;
        end
        if (odd_queue) begin
            retry_tag[odd_port][tail[odd_port][INDEX-1:0]] <= odd_tag;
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
            assert (int'($signed(slack)) + int'(slack_gain) == int'(free_count) - unclaimed - reserved_total);
            assert (int'($signed(slack)) >= -2);
            assert (int'(free_count) >= int'(even_accept) + int'(odd_accept));
            for (int p = 0; p < 4; p++) begin
                assert (int'(held[p]) + int'(reserved[p]) == int'(used[p]));
                assert (!has_waiter[p] || (int'(used[p]) >= TRACKER_FLOOR));
                assert (int'(reserved[p]) + int'(waiting[p]) <= REQ_CREDITS);
                assert (int'(occupancy[p]) <= DEPTH);
            end

            // The kept compares match their counters
            for (int k = 0; k < 3; k++) begin
                assert (slack_at[k] == (slack == -COUNT'(k)));
            end
            assert (slack_above[0] == (!slack[COUNT-1] && (slack != '0)));
            assert (slack_above[1] == (!slack[COUNT-1] && (slack > COUNT'(1))));
            for (int k = 0; k < 4; k++) begin
                assert (gain_above[k] == (slack_gain > COUNT'(k)));
            end
            for (int p = 0; p < 4; p++) begin
                assert (used_under[p] == (int'(used[p]) < TRACKER_FLOOR));
                assert (used_at_floor[p] == (int'(used[p]) <= TRACKER_FLOOR));
                assert (used_two_above[p] == (int'(used[p]) >= TRACKER_FLOOR + 2));
                assert (held_under[p] == (int'(held[p]) < TRACKER_FLOOR));
                assert (held_at_floor[p] == (int'(held[p]) <= TRACKER_FLOOR));
                assert (queue_busy[p] == (tail[p] != wait_head[p]));
                assert (order_head[p] == wait_head[p]);
                assert (pending[p] == 4'(waiting[p]) + 4'(reserved[p]));
                for (int q = 0; q < 4; q++) begin
                    if (q != p && has_waiter[q] && has_waiter[p]) begin
                        assert (older[q][p] != older[p][q]);
                    end
                    if (q < p && has_waiter[q] && has_waiter[p]) begin
                        assert (older[q][p] == !older_waiting[q][p][wait_head[q][INDEX-1:0]]);
                    end
                end

                // Each waiter of q counts no more waiters of p before it
                // than p has, and no fewer than the waiter ahead of it
                for (int q = 0; q < p; q++) begin
                    int previous;
                    previous = 0;
                    for (int k = 0; k < DEPTH; k++) begin
                        logic [POINTER-1:0] slot;
                        int count;
                        slot = wait_head[q] + POINTER'(k);
                        count = older_waiting[q][p][slot[INDEX-1:0]]
                                ? int'(POINTER'(older_end[q][p][slot[INDEX-1:0]] - wait_head[p])) : 0;
                        if (link_seen[q] && link_seen[p] && (k < int'(waiting[q]))) begin
                            assert (count <= int'(waiting[p]));
                            assert (count >= previous);
                            previous = count;
                        end
                    end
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
            assert ($onehot0(free_at));
            assert ($onehot0(reserve));
            assert (flushing == ~link_seen);
            assert (!rule_own || at_floor[free_port]);
        end
    end

endmodule
