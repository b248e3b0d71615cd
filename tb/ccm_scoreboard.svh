// Ordered message streams with items that a reset window allows to be lost
class ccm_scoreboard;

    typedef struct {
        bit [95:0]  hdr;
        bit [511:0] data;
        bit         optional;
        bit         completion;
        real        sent_ns;
    } item_t;

    // Stream index: direction * 16 + port * 4 + class
    item_t streams[32][$];
    longint delivered[32];
    longint lost_in_window[32];

    function new();
        for (int index = 0; index < 32; index++) begin
            delivered[index] = 0;
            lost_in_window[index] = 0;
        end
    endfunction

    static function int stream(int direction, int port, int cls);
        return direction * 16 + port * 4 + cls;
    endfunction

    static function string stream_name(int index);
        return $sformatf("%s port %0d %s", (index >= 16) ? "mesh-in to link" : "link to mesh-out",
                         (index % 16) / 4, class_name(index % 4));
    endfunction

    function void push(int index, bit [95:0] hdr, bit [511:0] data, bit optional,
                       bit completion, real sent_ns);
        item_t item;
        item.hdr = hdr;
        item.data = data;
        item.optional = optional;
        item.completion = completion;
        item.sent_ns = sent_ns;
        streams[index].push_back(item);
    endfunction

    // An observed message must match the first mandatory item or an optional
    // item ahead of it; optional items passed over are lost in their window.
    function bit observe(int index, bit [95:0] hdr, bit [511:0] data, output bit completion);
        int found;
        found = -1;
        completion = 1'b0;
        for (int position = 0; position < streams[index].size(); position++) begin
            if (streams[index][position].hdr == hdr && streams[index][position].data == data) begin
                found = position;
                break;
            end
            if (!streams[index][position].optional) begin
                break;
            end
        end
        if (found < 0) begin
            if (streams[index].size() == 0) begin
                fail($sformatf("%s: unexpected message hdr %h (nothing outstanding)",
                               stream_name(index), hdr));
            end else begin
                fail($sformatf("%s: message hdr %h data %h..., expected hdr %h data %h... (%0d outstanding)",
                               stream_name(index), hdr, data[511:448], streams[index][0].hdr,
                               streams[index][0].data[511:448], streams[index].size()));
            end
            return 1'b0;
        end
        completion = streams[index][found].completion;
        for (int position = 0; position < found; position++) begin
            void'(streams[index].pop_front());
            lost_in_window[index]++;
        end
        void'(streams[index].pop_front());
        delivered[index]++;
        return 1'b1;
    endfunction

    function void make_optional(int index, real from_ns);
        foreach (streams[index][position]) begin
            if (streams[index][position].sent_ns >= from_ns) begin
                streams[index][position].optional = 1'b1;
            end
        end
    endfunction

    // At a link's session end: completions are never sent later, and plain
    // messages may or may not still arrive.
    function void end_session(int index, ref bit [95:0] stale[$]);
        item_t kept[$];
        foreach (streams[index][position]) begin
            if (!streams[index][position].completion) begin
                kept.push_back(streams[index][position]);
                kept[kept.size() - 1].optional = 1'b1;
            end else begin
                stale.push_back(streams[index][position].hdr);
                lost_in_window[index]++;
            end
        end
        streams[index] = kept;
    endfunction

    function void drop_all(int index);
        lost_in_window[index] += streams[index].size();
        streams[index].delete();
    endfunction

    function int mandatory(int index);
        int count;
        count = 0;
        foreach (streams[index][position]) begin
            if (!streams[index][position].optional) begin
                count++;
            end
        end
        return count;
    endfunction

    function int total_mandatory();
        int count;
        count = 0;
        for (int index = 0; index < 32; index++) begin
            count += mandatory(index);
        end
        return count;
    endfunction

    // Optional leftovers are lost in their window; mandatory ones are lost
    function void final_check();
        for (int index = 0; index < 32; index++) begin
            if (mandatory(index) > 0) begin
                foreach (streams[index][position]) begin
                    if (!streams[index][position].optional) begin
                        fail($sformatf("%s: message lost, hdr %h sent at %0.3f ns (%0d lost in all)",
                                       stream_name(index), streams[index][position].hdr,
                                       streams[index][position].sent_ns, mandatory(index)));
                        break;
                    end
                end
            end
        end
    endfunction

endclass
