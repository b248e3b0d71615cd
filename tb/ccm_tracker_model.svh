// Tracker allocation rules of the specification, fed one decision at a time
class ccm_tracker_model;

    typedef struct {
        bit [9:0] tag;
        longint   age;
    } waiter_t;

    typedef struct {
        int       port;
        bit [9:0] tag;
    } grant_t;

    int held[PORTS];
    int reserved[PORTS];
    int free_entries;
    int reservations;
    longint next_age;
    waiter_t waiters[PORTS][$];
    grant_t grants[$];

    function new();
        reset();
    endfunction

    function void reset();
        for (int port = 0; port < PORTS; port++) begin
            held[port] = 0;
            reserved[port] = 0;
            waiters[port].delete();
        end
        free_entries = TRACKER_ENTRIES;
        reservations = 0;
        next_age = 0;
        grants.delete();
    endfunction

    function int used(int port);
        return held[port] + reserved[port];
    endfunction

    function int unclaimed_sum();
        int total;
        total = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (used(port) < TRACKER_FLOOR) begin
                total += TRACKER_FLOOR - used(port);
            end
        end
        return total;
    endfunction

    function int slack();
        return free_entries - unclaimed_sum() - reservations;
    endfunction

    function int waiting();
        int total;
        total = 0;
        for (int port = 0; port < PORTS; port++) begin
            total += waiters[port].size();
        end
        return total;
    endfunction

    function int oldest_port();
        int best;
        best = -1;
        for (int port = 0; port < PORTS; port++) begin
            if (waiters[port].size() > 0) begin
                if (best < 0 || waiters[port][0].age < waiters[best][0].age) begin
                    best = port;
                end
            end
        end
        return best;
    endfunction

    function void reserve(int port);
        waiter_t waiter;
        grant_t grant;
        waiter = waiters[port].pop_front();
        reserved[port]++;
        reservations++;
        grant.port = port;
        grant.tag = waiter.tag;
        grants.push_back(grant);
    endfunction

    function void sweep();
        while (slack() > 0 && waiting() > 0) begin
            reserve(oldest_port());
        end
    endfunction

    function int decide_new(int port, bit [9:0] tag);
        waiter_t waiter;
        if (used(port) < TRACKER_FLOOR || (slack() > 0 && waiting() == 0)) begin
            held[port]++;
            free_entries--;
            return ANS_ACCEPT;
        end
        waiter.tag = tag;
        waiter.age = next_age;
        next_age++;
        waiters[port].push_back(waiter);
        return ANS_RETRY;
    endfunction

    function void resend(int port);
        reserved[port]--;
        reservations--;
        held[port]++;
        free_entries--;
    endfunction

    // Order of the specification's section "Accept or retry" for a freed entry
    function void release_entry(int port);
        held[port]--;
        free_entries++;
        // Under its floor the entry stays with its own port, reserved or kept
        if (used(port) < TRACKER_FLOOR) begin
            if (waiters[port].size() > 0) begin
                reserve(port);
            end
        end else if (waiting() > 0) begin
            reserve(oldest_port());
        end
        sweep();
    endfunction

    function void flush_port(int port);
        grant_t kept[$];
        waiters[port].delete();
        reservations -= reserved[port];
        reserved[port] = 0;
        foreach (grants[index]) begin
            if (grants[index].port != port) begin
                kept.push_back(grants[index]);
            end
        end
        grants = kept;
        sweep();
    endfunction

endclass
