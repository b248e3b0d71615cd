// The socket mesh as the block sees it: a mesh-out sink with a ready
// pattern per class, and a mesh-in source of completions for forwarded
// requests and of plain messages toward the links
class ccm_mesh_end;

    typedef struct {
        bit [95:0]  hdr;
        bit [511:0] data;
        longint     due;
    } pending_t;

    typedef struct {
        int port;
        int entry;
    } held_t;

    // Mesh-out sink
    int ready_percent[4];
    bit [3:0] ready_drive;
    longint out_count;
    longint out_by_class[4];

    // Completions of forwarded requests
    bit complete_enable;
    int complete_min_cycles;
    int complete_max_cycles;
    int complete_dat_percent;
    held_t held_completions[$];

    // Mesh-in source, per port and class (index 4 * port + class)
    pending_t pending[16][$];
    int plain_percent[16];
    longint plain_left;
    longint plain_seq[16];
    int request_tag[PORTS];
    int present_stuck_percent;
    bit presenting;
    int present_index;
    int round_robin;
    longint in_count;
    longint in_by_index[16];

    // Ports whose link cannot be active, set by the bench around resets.
    // While core_quiet is set nothing moves, because core_rst_n has just
    // been asserted and the block's flops clear on the next edges.
    bit trace;
    bit port_blocked[PORTS];
    bit core_blocked;
    bit core_quiet;
    bit force_present;
    int force_port;
    longint out_since_core_reset;

    function new();
        for (int cls = 0; cls < 4; cls++) begin
            ready_percent[cls] = 100;
            out_by_class[cls] = 0;
        end
        ready_drive = '0;
        out_count = 0;
        complete_enable = 1'b1;
        complete_min_cycles = 2;
        complete_max_cycles = 20;
        complete_dat_percent = 50;
        for (int index = 0; index < 16; index++) begin
            plain_percent[index] = 0;
            plain_seq[index] = 0;
            in_by_index[index] = 0;
        end
        plain_left = 0;
        for (int port = 0; port < PORTS; port++) begin
            request_tag[port] = 0;
            port_blocked[port] = 1'b0;
        end
        trace = 1'b0;
        core_blocked = 1'b0;
        core_quiet = 1'b1;
        force_present = 1'b0;
        force_port = -1;
        out_since_core_reset = 0;
        present_stuck_percent = 5;
        presenting = 1'b0;
        present_index = 0;
        round_robin = 0;
        in_count = 0;
    endfunction

    function bit idle();
        if (held_completions.size() > 0 || presenting) begin
            return 1'b0;
        end
        for (int index = 0; index < 16; index++) begin
            if (pending[index].size() > 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function int pending_count();
        int count;
        count = 0;
        for (int index = 0; index < 16; index++) begin
            count += pending[index].size();
        end
        return count;
    endfunction

    // The mesh is in the core's reset domain, so it forgets everything
    function void flush();
        out_since_core_reset = 0;
        held_completions.delete();
        for (int index = 0; index < 16; index++) begin
            pending[index].delete();
        end
        presenting = 1'b0;
    endfunction

    function void forwarded(int port, int entry);
        held_t held;
        held.port = port;
        held.entry = entry;
        if (complete_enable) begin
            schedule_completion(held, longint'(rand_range(complete_min_cycles, complete_max_cycles)));
        end else begin
            held_completions.push_back(held);
        end
    endfunction

    // A completion carries junk where the block puts the stored fields
    function void schedule_completion(held_t held, longint delay);
        pending_t item;
        int cls;
        cls = chance(complete_dat_percent) ? CLS_DAT : CLS_RSP;
        item.hdr = make_hdr(rand46(), 10'(rand32()), 6'(rand32()), 2'(rand32()),
                            9'(held.entry), 22'(rand32()), 1'b1);
        item.data = (cls == CLS_DAT) ? rand512() : '0;
        item.due = longint'(core_cycle) + delay;
        pending[4 * held.port + cls].push_back(item);
    endfunction

    // Release held completions: of one port (or any, -1), oldest first
    function int release_completions(int port, int count);
        int released;
        held_t kept[$];
        released = 0;
        foreach (held_completions[index]) begin
            if (released < count && (port < 0 || held_completions[index].port == port)) begin
                schedule_completion(held_completions[index], 1);
                released++;
            end else begin
                kept.push_back(held_completions[index]);
            end
        end
        held_completions = kept;
        return released;
    endfunction

    function int held_of(int port);
        int count;
        count = 0;
        foreach (held_completions[index]) begin
            if (held_completions[index].port == port) begin
                count++;
            end
        end
        return count;
    endfunction

    function void make_plain(int index);
        pending_t item;
        int port;
        int cls;
        bit [45:0] addr;
        bit [9:0] tag;
        port = index / 4;
        cls = index % 4;
        addr = spread_addr({1'b1, 13'(rand32()), 2'(port), 2'(cls), 28'(plain_seq[index])});
        plain_seq[index]++;
        if (cls == CLS_REQ) begin
            tag = 10'(request_tag[port]);
            // An odd stride visits every tag before one comes back
            request_tag[port] = (request_tag[port] + 397) % 1024;
            item.hdr = make_hdr(addr, tag, 6'(rand32()), 2'b00, 9'd0, 22'd0, 1'b0);
        end else begin
            item.hdr = make_hdr(addr, 10'(rand32()), 6'(rand32()), 2'b00, 9'd0, 22'(rand32()), 1'b0);
        end
        item.data = (cls == CLS_DAT) ? rand512() : '0;
        item.due = 0;
        pending[index].push_back(item);
    endfunction

    // Rising core_clk edge: transfers of the cycle that ends
    function void sample(bit out_valid, bit [1:0] out_class, bit [95:0] out_hdr,
                         bit [511:0] out_data, bit [15:0] in_ready);
        if (core_blocked && in_ready != '0) begin
            fail($sformatf("mesh_in_ready %h high while core_rst_n holds the block in reset", in_ready));
        end
        for (int port = 0; port < PORTS; port++) begin
            if (port_blocked[port] && in_ready[4*port +: 4] != '0) begin
                fail($sformatf("mesh_in_ready of port %0d high while its link cannot be active", port));
            end

            // 30 ns covers the flight of active 0 to the block and its decode
            if (!core_blocked && link_end[port].sent_inactive_for(30.0) && in_ready[4*port +: 4] != '0) begin
                fail($sformatf("mesh_in_ready of port %0d high while the remote end has shown active 0 for over 30 ns",
                               port));
            end
        end
        if (core_blocked && out_valid) begin
            fail("mesh_out_valid high while core_rst_n holds the block in reset");
        end

        if (out_valid && ready_drive[out_class] && !core_blocked) begin
            if (trace) begin
                $display("%0.3f mesh out class %0d hdr %h", $realtime, out_class, out_hdr);
            end
            out_count++;
            out_since_core_reset++;
            out_by_class[out_class]++;
            model.mesh_out(int'(out_class), out_hdr, out_data);
        end

        if (presenting && in_ready[present_index]) begin
            pending_t item;
            item = pending[present_index].pop_front();
            if (trace) begin
                $display("%0.3f mesh in port %0d class %0d hdr %h", $realtime, present_index / 4,
                         present_index % 4, item.hdr);
            end
            in_count++;
            in_by_index[present_index]++;
            model.mesh_in(present_index / 4, present_index % 4, item.hdr, item.data);
        end
        presenting = 1'b0;

        // Plain traffic toward the links
        if (plain_left != 0) begin
            for (int index = 0; index < 16; index++) begin
                if (plain_percent[index] > 0 && pending[index].size() < 4 && chance(plain_percent[index])) begin
                    make_plain(index);
                    if (plain_left > 0) begin
                        plain_left--;
                    end
                end
            end
        end
    endfunction

    // Falling core_clk edge: what to offer in the next cycle. A message
    // whose ready is low is offered now and then, and must not move.
    function void choose(bit [15:0] in_ready);
        int fallback;
        fallback = -1;
        presenting = 1'b0;
        for (int step = 0; step < 16; step++) begin
            int index;
            index = (round_robin + step) % 16;
            if (pending[index].size() > 0 && pending[index][0].due <= longint'(core_cycle)) begin
                if (force_present && force_port >= 0) begin
                    if (index / 4 == force_port && fallback < 0) begin
                        fallback = index;
                    end
                end else if (in_ready[index]) begin
                    presenting = 1'b1;
                    present_index = index;
                    round_robin = (index + 1) % 16;
                    break;
                end else if (fallback < 0) begin
                    fallback = index;
                end
            end
        end
        if (!presenting && fallback >= 0 && (force_present || chance(present_stuck_percent))) begin
            presenting = 1'b1;
            present_index = fallback;
        end
        force_present = 1'b0;
        force_port = -1;
        for (int cls = 0; cls < 4; cls++) begin
            ready_drive[cls] = chance(ready_percent[cls]);
        end
    endfunction

endclass
