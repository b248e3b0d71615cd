// Stub of the top at one port's bus, for the loopback testbench
module port_stub_top #(
    parameter int SEED = 1,
    parameter int MESSAGES = 100,
    parameter int RETRY_PERCENT = 25,
    parameter int READY_PERCENT = 70
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         up_link_active,
    input  logic         up_req_valid,
    input  logic [95:0]  up_req_hdr,
    input  logic         up_req_resend,
    output logic         up_req_ready,
    input  logic         up_snp_valid,
    input  logic [95:0]  up_snp_hdr,
    output logic         up_snp_ready,
    input  logic         up_rsp_valid,
    input  logic [95:0]  up_rsp_hdr,
    output logic         up_rsp_ready,
    input  logic         up_dat_valid,
    input  logic [7:0]   up_dat_line,
    input  logic         up_dat_half,
    input  logic [255:0] up_dat_data,
    output logic         up_dat_ready,
    input  logic         up_dathdr_valid,
    input  logic [95:0]  up_dathdr,
    input  logic [7:0]   up_dathdr_line,
    output logic         up_dathdr_pop,
    input  logic         up_line_want,
    input  logic         up_line_free_valid,
    input  logic [7:0]   up_line_free,

    output logic         down_line_grant_valid,
    output logic [7:0]   down_line_grant,
    output logic         down_ans_valid,
    output logic [1:0]   down_ans_kind,
    output logic [9:0]   down_ans_tag,
    output logic [3:0]   down_req_free,
    output logic         down_req_valid,
    output logic [95:0]  down_req_hdr,
    input  logic         down_req_ready,
    output logic         down_snp_valid,
    output logic [95:0]  down_snp_hdr,
    input  logic         down_snp_ready,
    output logic         down_rsp_valid,
    output logic [95:0]  down_rsp_hdr,
    input  logic         down_rsp_ready,
    output logic         down_dat_valid,
    output logic [95:0]  down_dat_hdr,
    output logic         down_dat_half,
    output logic [255:0] down_dat_data,
    input  logic         down_dat_ready
);

    // Messages sent down and taken up
    logic [95:0]  sent_req [$];
    logic [95:0]  sent_snp [$];
    logic [95:0]  sent_rsp [$];
    logic [95:0]  sent_dat [$];
    logic [95:0]  got_req [$];
    logic [95:0]  got_snp [$];
    logic [95:0]  got_rsp [$];
    logic [95:0]  got_dat [$];
    logic [511:0] got_line [$];
    int           errors = 0;
    int           retries = 0;
    int           resends = 0;
    logic         send_enable = 1'b0;

    int seed_state;

    initial begin
        seed_state = SEED;
        void'($urandom(seed_state));
    end

    function automatic bit chance(input int percent);
        return ($urandom_range(0, 99) < percent);
    endfunction

    // Header of a message: a class mark, the stub seed and a number, and
    // for a request a tag from the number
    function automatic logic [95:0] make_hdr(input int mark, input int number);
        logic [95:0] hdr;
        hdr = '0;
        hdr[45:0] = 46'(SEED * 1000003 + mark * 65537 + number * 97);
        hdr[55:46] = 10'(number);
        hdr[61:56] = 6'(mark);
        hdr[94:73] = 22'(number * 3 + mark);
        return hdr;
    endfunction

    function automatic logic [255:0] make_half(input logic [95:0] hdr, input int half);
        logic [255:0] data;
        for (int word = 0; word < 8; word++) begin
            data[word*32 +: 32] = hdr[31:0] ^ 32'(word * 16777619) ^ 32'(half * 32'h5a5a5a5a);
        end
        return data;
    endfunction

    // Down streams
    int req_sequence = 0;
    int snp_sequence = 0;
    int rsp_sequence = 0;
    int dat_sequence = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            down_req_valid <= 1'b0;
            down_snp_valid <= 1'b0;
            down_rsp_valid <= 1'b0;
            down_dat_valid <= 1'b0;
            down_dat_half <= 1'b0;
        end else begin
            if (down_req_valid && down_req_ready) begin
                sent_req.push_back(down_req_hdr);
                down_req_valid <= 1'b0;
            end
            if (down_snp_valid && down_snp_ready) begin
                sent_snp.push_back(down_snp_hdr);
                down_snp_valid <= 1'b0;
            end
            if (down_rsp_valid && down_rsp_ready) begin
                sent_rsp.push_back(down_rsp_hdr);
                down_rsp_valid <= 1'b0;
            end
            if (down_dat_valid && down_dat_ready) begin
                if (down_dat_half) begin
                    sent_dat.push_back(down_dat_hdr);
                    down_dat_valid <= 1'b0;
                    down_dat_half <= 1'b0;
                end else begin
                    down_dat_half <= 1'b1;
                    down_dat_data <= make_half(down_dat_hdr, 1);
                end
            end
            if (send_enable && up_link_active) begin
                if ((!down_req_valid || down_req_ready) && (req_sequence < MESSAGES) && chance(60)) begin
                    down_req_valid <= 1'b1;
                    down_req_hdr <= make_hdr(1, req_sequence);
                    req_sequence <= req_sequence + 1;
                end
                if ((!down_snp_valid || down_snp_ready) && (snp_sequence < MESSAGES) && chance(60)) begin
                    down_snp_valid <= 1'b1;
                    down_snp_hdr <= make_hdr(2, snp_sequence);
                    snp_sequence <= snp_sequence + 1;
                end
                if ((!down_rsp_valid || down_rsp_ready) && (rsp_sequence < MESSAGES) && chance(60)) begin
                    down_rsp_valid <= 1'b1;
                    down_rsp_hdr <= make_hdr(3, rsp_sequence);
                    rsp_sequence <= rsp_sequence + 1;
                end
                if ((!down_dat_valid || (down_dat_ready && down_dat_half)) && (dat_sequence < MESSAGES) && chance(60)) begin
                    down_dat_valid <= 1'b1;
                    down_dat_half <= 1'b0;
                    down_dat_hdr <= make_hdr(4, dat_sequence);
                    down_dat_data <= make_half(make_hdr(4, dat_sequence), 0);
                    dat_sequence <= dat_sequence + 1;
                end
            end
        end
    end

    // SNP and RSP sinks
    always @(posedge clk) begin
        if (!rst_n) begin
            up_snp_ready <= 1'b0;
            up_rsp_ready <= 1'b0;
        end else begin
            if (up_snp_valid && up_snp_ready) begin
                got_snp.push_back(up_snp_hdr);
            end
            if (up_rsp_valid && up_rsp_ready) begin
                got_rsp.push_back(up_rsp_hdr);
            end
            up_snp_ready <= chance(READY_PERCENT);
            up_rsp_ready <= chance(READY_PERCENT);
        end
    end

    // Tracker: every request taken is answered four cycles later; a new one
    // is retried at random and granted later, and its place is freed with
    // the accept of the request or of its resend
    typedef struct packed {
        logic [1:0] kind;
        logic [9:0] tag;
    } answer_t;

    answer_t answers [$];
    int      decide_at [$];
    logic [96:0] decide_req [$];
    int      grant_at [$];
    logic [9:0] grant_tag [$];
    logic [9:0] retried [$];
    int      free_at [$];
    int      cycle = 0;
    int      places_free_now;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            up_req_ready <= 1'b0;
            down_ans_valid <= 1'b0;
            down_req_free <= '0;
            answers.delete();
            decide_at.delete();
            decide_req.delete();
            grant_at.delete();
            grant_tag.delete();
            retried.delete();
            free_at.delete();
        end else begin
            up_req_ready <= chance(READY_PERCENT);
            if (up_req_valid && up_req_ready) begin
                if (!up_link_active) begin
                    $display("ERROR: request taken while the link is inactive");
                    errors++;
                end
                decide_at.push_back(cycle + 4);
                decide_req.push_back({up_req_resend, up_req_hdr});
            end

            while ((decide_at.size() > 0) && (decide_at[0] <= cycle)) begin
                logic [96:0] request;
                void'(decide_at.pop_front());
                request = decide_req.pop_front();
                if (request[96]) begin
                    int found;
                    found = -1;
                    foreach (retried[index]) begin
                        if (retried[index] == request[55:46]) begin
                            found = index;
                        end
                    end
                    if (found < 0) begin
                        $display("ERROR: resend of tag %0d that was not granted", request[55:46]);
                        errors++;
                    end else begin
                        retried.delete(found);
                    end
                    resends++;
                    got_req.push_back(request[95:0]);
                    answers.push_back({2'd0, request[55:46]});
                    free_at.push_back(cycle + 2);
                end else if (!up_link_active) begin
                    free_at.push_back(cycle + 1);
                end else if (chance(RETRY_PERCENT)) begin
                    retries++;
                    answers.push_back({2'd1, request[55:46]});
                    grant_at.push_back(cycle + 5 + $urandom_range(0, 30));
                    grant_tag.push_back(request[55:46]);
                end else begin
                    got_req.push_back(request[95:0]);
                    answers.push_back({2'd0, request[55:46]});
                    free_at.push_back(cycle + 2);
                end
            end

            for (int index = 0; index < grant_at.size(); index++) begin
                if (grant_at[index] <= cycle) begin
                    answers.push_back({2'd2, grant_tag[index]});
                    retried.push_back(grant_tag[index]);
                    grant_at.delete(index);
                    grant_tag.delete(index);
                    break;
                end
            end

            // A link that goes down flushes the retried requesters and
            // their answers, and their places are reported free
            if (!up_link_active) begin
                for (int index = 0; index < grant_at.size() + retried.size(); index++) begin
                    free_at.push_back(cycle + 1);
                end
                grant_at.delete();
                grant_tag.delete();
                retried.delete();
                answers.delete();
            end

            down_ans_valid <= 1'b0;
            if (answers.size() > 0) begin
                answer_t answer;
                answer = answers.pop_front();
                down_ans_valid <= up_link_active;
                down_ans_kind <= answer.kind;
                down_ans_tag <= answer.tag;
            end

            places_free_now = 0;
            while ((free_at.size() > 0) && (free_at[0] <= cycle) && (places_free_now < 9)) begin
                void'(free_at.pop_front());
                places_free_now++;
            end
            down_req_free <= 4'(places_free_now);
        end
    end

    // Data buffer: line grants one a cycle, halves into lines, and a line
    // taken from the header queue some cycles after its head shows
    logic [255:0] line_low [256];
    logic [255:0] line_high [256];
    logic [1:0]   line_written [256];
    logic         line_granted [256];
    int           line_pool [$];
    int           pop_wait;
    int           dat_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            down_line_grant_valid <= 1'b0;
            up_dat_ready <= 1'b0;
            up_dathdr_pop <= 1'b0;
            pop_wait = 0;
            dat_wait = 0;
            line_pool.delete();
            for (int line = 0; line < 256; line++) begin
                line_pool.push_back(line);
                line_written[line] = 2'b00;
                line_granted[line] = 1'b0;
            end
        end else begin
            down_line_grant_valid <= 1'b0;
            if (up_line_want && (line_pool.size() > 0)) begin
                int line;
                line = line_pool.pop_front();
                line_granted[line] = 1'b1;
                down_line_grant_valid <= 1'b1;
                down_line_grant <= 8'(line);
            end

            if (up_line_free_valid) begin
                if (!line_granted[up_line_free]) begin
                    $display("ERROR: line %0d returned but not held", up_line_free);
                    errors++;
                end
                line_granted[up_line_free] = 1'b0;
                line_written[up_line_free] = 2'b00;
                line_pool.push_back(int'(up_line_free));
            end

            if (up_dat_valid && up_dat_ready) begin
                if (!line_granted[up_dat_line]) begin
                    $display("ERROR: half written into line %0d that was not granted", up_dat_line);
                    errors++;
                end
                if (up_dat_half) begin
                    line_high[up_dat_line] = up_dat_data;
                end else begin
                    line_low[up_dat_line] = up_dat_data;
                end
                line_written[up_dat_line][up_dat_half] = 1'b1;
            end
            // A half never waits more than three cycles
            if (up_dat_valid && !up_dat_ready) begin
                dat_wait++;
            end else begin
                dat_wait = 0;
            end
            up_dat_ready <= (dat_wait >= 3) || chance(READY_PERCENT + 20);

            up_dathdr_pop <= 1'b0;
            if (up_dathdr_valid && !up_dathdr_pop) begin
                if (pop_wait == 0) begin
                    pop_wait = 1 + $urandom_range(0, 4);
                end else begin
                    pop_wait--;
                    if (pop_wait == 0) begin
                        if (line_written[up_dathdr_line] != 2'b11) begin
                            $display("ERROR: header of line %0d shown before both halves", up_dathdr_line);
                            errors++;
                        end
                        got_dat.push_back(up_dathdr);
                        got_line.push_back({line_high[up_dathdr_line], line_low[up_dathdr_line]});
                        line_granted[up_dathdr_line] = 1'b0;
                        line_written[up_dathdr_line] = 2'b00;
                        line_pool.push_back(int'(up_dathdr_line));
                        up_dathdr_pop <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
