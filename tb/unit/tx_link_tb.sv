// Unit testbench of ccm_tx_link, decoding every flit it writes
`timescale 1ps / 1ps

module tx_link_tb;

    import ccm_crc_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(444) clk = !clk;

    logic         scan_en = 1'b0;
    logic [1:0]   link_state = 2'd0;
    logic         rx_locked = 1'b0;
    logic         link_active = 1'b0;
    logic         ctl_valid = 1'b0;
    logic [3:0]   ctl_crd_req = '0;
    logic [3:0]   ctl_crd_snp = '0;
    logic [3:0]   ctl_crd_rsp = '0;
    logic [3:0]   ctl_crd_dat = '0;
    logic         ctl_ans0_valid = 1'b0;
    logic [1:0]   ctl_ans0_kind = '0;
    logic [9:0]   ctl_ans0_tag = '0;
    logic         ctl_ans1_valid = 1'b0;
    logic [1:0]   ctl_ans1_kind = '0;
    logic [9:0]   ctl_ans1_tag = '0;
    logic [3:0]   owed_req = 4'd3;
    logic [3:0]   owed_snp = 4'd5;
    logic [3:0]   owed_rsp = 4'd7;
    logic [3:0]   owed_dat = 4'd9;
    logic         crd_taken;
    logic         down_ans_valid = 1'b0;
    logic [1:0]   down_ans_kind = '0;
    logic [9:0]   down_ans_tag = '0;
    logic         down_req_valid = 1'b0;
    logic [95:0]  down_req_hdr = '0;
    logic         down_req_ready;
    logic         down_snp_valid = 1'b0;
    logic [95:0]  down_snp_hdr = '0;
    logic         down_snp_ready;
    logic         down_rsp_valid = 1'b0;
    logic [95:0]  down_rsp_hdr = '0;
    logic         down_rsp_ready;
    logic         down_dat_valid = 1'b0;
    logic [95:0]  down_dat_hdr = '0;
    logic         down_dat_half = 1'b0;
    logic [255:0] down_dat_data = '0;
    logic         down_dat_ready;
    logic         tx_slot_free = 1'b0;
    logic         tx_lanes_ready = 1'b0;
    logic         tx_beat_write;
    logic [255:0] tx_beat_data;
    logic [31:0]  tx_message_count;

    ccm_tx_link u_tx_link (.*);

    int errors = 0;

    task automatic fail(input string text);
        $display("ERROR at %0t: %s", $time, text);
        errors++;
    endtask

    // Slots free eight cycles in nine, as a 1 GHz reader against 1.125 GHz
    int slot_phase = 0;

    always @(posedge clk) begin
        slot_phase <= (slot_phase + 1) % 9;
        tx_slot_free <= tx_lanes_ready && (slot_phase != 4);
    end

    // Flits as written
    typedef struct packed {
        logic [31:0] index;
        logic [2:0]  kind;
        logic        locked;
        logic        active;
        logic        resend;
        logic [15:0] credits;
        logic [25:0] answers;
        logic [95:0] hdr;
        logic [255:0] payload;
    } flit_t;

    flit_t flits [$];
    logic [255:0] beat0;
    bit           have_beat0 = 1'b0;
    int           taken_strobes = 0;
    int           flits_seen = 0;
    int           messages_seen = 0;
    logic [2:0]   last_kind = '0;
    logic [1:0]   beat0_state;
    logic         beat0_active;
    logic         beat0_locked;

    always @(posedge clk) begin
        if (crd_taken) begin
            taken_strobes++;
            if (!(tx_beat_write && !have_beat0 && link_active)) begin
                fail("credits taken without a beat 0 in ACTIVE");
            end
        end
        if (tx_beat_write) begin
            if (!tx_slot_free) begin
                fail("beat written without a free slot");
            end
            if (!have_beat0) begin
                beat0 = tx_beat_data;
                beat0_state = link_state;
                beat0_active = link_active;
                beat0_locked = rx_locked;
                have_beat0 = 1'b1;
            end else begin
                flit_t flit;
                logic [511:0] whole;
                whole = {tx_beat_data, beat0};
                if (crc_flit(whole) != whole[15:0]) begin
                    fail("flit CRC wrong");
                end
                flit.index = 32'(flits_seen);
                flit.kind = whole[18:16];
                flit.locked = whole[19];
                flit.active = whole[20];
                flit.resend = whole[21];
                flit.credits = whole[37:22];
                flit.answers = whole[63:38];
                flit.hdr = whole[159:64];
                flit.payload = whole[511:256];
                if (whole[255:160] != '0) begin
                    fail("reserved bits set");
                end
                if ((flit.kind == 3'd0) && ((flit.hdr != '0) || (flit.payload != '0))) begin
                    fail("NULL flit with a header or payload");
                end
                if (flit.kind != 3'd0) begin
                    flits.push_back(flit);
                end
                if ((flit.kind != 3'd0) && (flit.kind != 3'd5)) begin
                    messages_seen++;
                end
                if (beat0_active && (last_kind == 3'd4) && (flit.kind != 3'd5)) begin
                    fail("DAT0 not followed at once by DAT1");
                end
                last_kind = flit.kind;
                case (beat0_state)
                    2'd0: if (flit.active || (flit.locked != beat0_locked)) fail("DOWN flit control bits");
                    2'd1: if (!flit.active || (flit.credits != '0) || (flit.answers != '0)) fail("ARMED flit control bits");
                    2'd3: if (flit.active || flit.locked) fail("STOPPED flit control bits");
                    default: if (!flit.active) fail("ACTIVE flit with active 0");
                endcase
                if ((flit.kind != 3'd0) && !flit.active) begin
                    fail("message flit with active 0");
                end
                if (flit.credits != '0 && !beat0_active) begin
                    fail("credits outside ACTIVE");
                end
                flits_seen++;
                have_beat0 = 1'b0;
            end
        end
        if (!tx_lanes_ready) begin
            have_beat0 = 1'b0;
        end
    end

    // Top side tasks
    function automatic logic [95:0] make_hdr(input int kind, input int number);
        logic [95:0] hdr;
        hdr = {24'(kind), 26'(number * 3), 10'(number), 36'(number * 11)};
        hdr[55:46] = 10'(number);
        hdr[95] = 1'b0;
        hdr[72:62] = '0;
        return hdr;
    endfunction

    task automatic push_req(input int number);
        @(negedge clk);
        down_req_valid = 1'b1;
        down_req_hdr = make_hdr(1, number);
        do @(posedge clk); while (!down_req_ready);
        @(negedge clk);
        down_req_valid = 1'b0;
    endtask

    task automatic push_snp(input int number);
        @(negedge clk);
        down_snp_valid = 1'b1;
        down_snp_hdr = make_hdr(2, number);
        do @(posedge clk); while (!down_snp_ready);
        @(negedge clk);
        down_snp_valid = 1'b0;
    endtask

    task automatic push_rsp(input int number);
        @(negedge clk);
        down_rsp_valid = 1'b1;
        down_rsp_hdr = make_hdr(3, number);
        do @(posedge clk); while (!down_rsp_ready);
        @(negedge clk);
        down_rsp_valid = 1'b0;
    endtask

    task automatic push_dat(input int number);
        for (int half = 0; half < 2; half++) begin
            @(negedge clk);
            down_dat_valid = 1'b1;
            down_dat_half = 1'(half);
            down_dat_hdr = make_hdr(4, number);
            down_dat_data = {8{32'(number * 2 + half)}};
            do @(posedge clk); while (!down_dat_ready);
        end
        @(negedge clk);
        down_dat_valid = 1'b0;
    endtask

    task automatic credit(input int req, input int snp, input int rsp, input int dat);
        @(negedge clk);
        ctl_valid = 1'b1;
        ctl_crd_req = 4'(req);
        ctl_crd_snp = 4'(snp);
        ctl_crd_rsp = 4'(rsp);
        ctl_crd_dat = 4'(dat);
        @(negedge clk);
        ctl_valid = 1'b0;
        ctl_crd_req = '0;
        ctl_crd_snp = '0;
        ctl_crd_rsp = '0;
        ctl_crd_dat = '0;
    endtask

    task automatic answer(input int kind, input int tag);
        @(negedge clk);
        ctl_valid = 1'b1;
        ctl_ans0_valid = 1'b1;
        ctl_ans0_kind = 2'(kind);
        ctl_ans0_tag = 10'(tag);
        @(negedge clk);
        ctl_valid = 1'b0;
        ctl_ans0_valid = 1'b0;
    endtask

    task automatic set_state(input logic [1:0] state);
        @(negedge clk);
        link_state = state;
        link_active = (state == 2'd2);
        rx_locked = (state != 2'd3);
    endtask

    task automatic expect_flit(input string name, input int kind, input int number, input bit resend);
        int waited;
        waited = 0;
        while ((flits.size() == 0) && (waited < 200)) begin
            @(posedge clk);
            waited++;
        end
        if (flits.size() == 0) begin
            fail($sformatf("%s: no flit", name));
        end else begin
            flit_t flit;
            flit = flits.pop_front();
            if ((flit.kind != 3'(kind)) || (flit.hdr != make_hdr((kind >= 4) ? 4 : kind, number)) ||
                (flit.resend != resend)) begin
                fail($sformatf("%s: flit type %0d tag %0d resend %0d, expected type %0d tag %0d resend %0d",
                               name, flit.kind, flit.hdr[55:46], flit.resend, kind, number, resend));
            end
            if ((kind == 4) && (flit.payload != {8{32'(number * 2)}})) begin
                fail($sformatf("%s: DAT0 payload", name));
            end
            if ((kind == 5) && (flit.payload != {8{32'(number * 2 + 1)}})) begin
                fail($sformatf("%s: DAT1 payload", name));
            end
        end
    endtask

    task automatic expect_none(input string name, input int cycles);
        repeat (cycles) @(posedge clk);
        if (flits.size() != 0) begin
            fail($sformatf("%s: unexpected flit of type %0d", name, flits[0].kind));
            flits.delete();
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        tx_lanes_ready = 1'b1;
        repeat (20) @(negedge clk);
        if (flits_seen < 5) begin
            fail("no NULL flits in DOWN");
        end

        // Messages wait for credits
        set_state(2'd1);
        expect_none("ARMED", 40);
        set_state(2'd2);
        push_rsp(1);
        push_snp(2);
        push_dat(3);
        push_req(4);
        push_req(5);
        expect_none("no credits", 40);

        // Order by class: RSP, DAT0 and DAT1, SNP, then requests in order
        credit(8, 8, 8, 8);
        expect_flit("first", 3, 1, 1'b0);
        expect_flit("second", 4, 3, 1'b0);
        expect_flit("third", 5, 3, 1'b0);
        expect_flit("fourth", 2, 2, 1'b0);
        expect_flit("fifth", 1, 4, 1'b0);
        expect_flit("sixth", 1, 5, 1'b0);
        expect_none("after six", 20);
        if (u_tx_link.credit_req != 6 || u_tx_link.credit_snp != 7 || u_tx_link.credit_rsp != 7 ||
            u_tx_link.credit_dat != 7) begin
            fail("credits not spent one a message");
        end

        // Credits limit a class
        credit(0, 0, 0, 0);
        for (int number = 10; number < 14; number++) begin
            push_rsp(number);
        end
        repeat (30) @(negedge clk);
        for (int number = 10; number < 13; number++) begin
            push_rsp(number + 4);
        end
        for (int number = 10; number < 17; number++) begin
            expect_flit("RSP run", 3, number, 1'b0);
        end
        expect_none("RSP out of credit", 40);
        credit(0, 0, 1, 0);
        expect_none("RSP queue empty", 20);

        // Retry, grant, resend and accept
        answer(1, 4);
        answer(0, 5);
        repeat (5) @(negedge clk);
        if (u_tx_link.entry_state[0] != 3'd4) begin
            fail($sformatf("retried entry in state %0d", u_tx_link.entry_state[0]));
        end
        expect_none("retried", 20);
        answer(2, 4);
        expect_flit("resend", 1, 4, 1'b1);
        if (u_tx_link.credit_req != 6) begin
            fail("resend spent a credit");
        end
        answer(0, 4);
        repeat (5) @(negedge clk);
        for (int entry = 0; entry < 8; entry++) begin
            if (u_tx_link.entry_state[entry] != 3'd0) begin
                fail($sformatf("entry %0d not free after accept", entry));
            end
        end

        // Answers and credits in the control field
        @(negedge clk);
        down_ans_valid = 1'b1;
        down_ans_kind = 2'd1;
        down_ans_tag = 10'd321;
        @(negedge clk);
        down_ans_kind = 2'd2;
        down_ans_tag = 10'd654;
        @(negedge clk);
        down_ans_valid = 1'b0;
        push_snp(20);
        begin
            flit_t flit;
            expect_none("", 0);
            while (flits.size() == 0) @(posedge clk);
            flit = flits.pop_front();
            if (flit.credits != {4'd9, 4'd7, 4'd5, 4'd3}) begin
                fail($sformatf("credits field %h", flit.credits));
            end
        end
        if (taken_strobes == 0) begin
            fail("no credit strobe");
        end

        // Link down drops queued messages and answers, retried requests and
        // credits, and takes what the top sends meanwhile without keeping it
        push_req(30);
        push_req(31);
        expect_flit("req 30", 1, 30, 1'b0);
        expect_flit("req 31", 1, 31, 1'b0);
        answer(1, 31);
        push_rsp(33);
        repeat (5) @(negedge clk);
        set_state(2'd0);
        repeat (4) @(negedge clk);
        push_snp(34);
        push_dat(35);
        push_req(36);
        repeat (6) @(negedge clk);
        if (u_tx_link.credit_req != 0 || u_tx_link.credit_snp != 0 || u_tx_link.answer_count != 0) begin
            fail("credits or answers kept over link down");
        end
        for (int entry = 0; entry < 8; entry++) begin
            if (u_tx_link.entry_state[entry] != 3'd0) begin
                fail($sformatf("request entry %0d kept over link down", entry));
            end
        end
        flits.delete();
        set_state(2'd2);
        credit(8, 8, 8, 8);
        expect_none("nothing from before the link went down", 40);
        push_snp(32);
        expect_flit("SNP after link up", 2, 32, 1'b0);

        // Link down between DAT0 and DAT1: the message is dropped, and the
        // next one goes out whole with its CRC
        push_dat(40);
        @(posedge clk);
        while (!(u_tx_link.send_valid && u_tx_link.send_type == 3'd4)) @(posedge clk);
        set_state(2'd0);
        repeat (20) @(negedge clk);
        flits.delete();
        set_state(2'd2);
        credit(0, 0, 0, 1);
        push_dat(41);
        expect_flit("DAT0 after link up", 4, 41, 1'b0);
        expect_flit("DAT1 after link up", 5, 41, 1'b0);

        // Queued messages go out in back-to-back flits
        set_state(2'd0);
        repeat (4) @(negedge clk);
        set_state(2'd2);
        for (int number = 50; number < 54; number++) begin
            push_snp(number);
        end
        repeat (10) @(negedge clk);
        flits.delete();
        credit(0, 4, 0, 0);
        repeat (40) @(negedge clk);
        if (flits.size() != 4) begin
            fail($sformatf("%0d of 4 queued SNP sent", flits.size()));
        end else if (flits[3].index != flits[0].index + 3) begin
            fail("NULL flits between queued messages");
        end
        flits.delete();

        // STOPPED sends NULL with locked and active low
        set_state(2'd3);
        repeat (20) @(negedge clk);

        if (tx_message_count != 32'(messages_seen)) begin
            fail($sformatf("message count %0d, %0d messages seen", tx_message_count, messages_seen));
        end

        if (errors == 0) begin
            $display("PASS tx_link_tb");
        end else begin
            $display("FAIL tx_link_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(20000000);
        $display("FAIL tx_link_tb: watchdog");
        $finish;
    end

endmodule
