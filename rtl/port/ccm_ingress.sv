// Receive queues of one port and the credits that it owes the remote. Decoded
// messages from the receive link go into per-class queues toward the top, DAT
// payload halves into a four-half staging queue and DAT headers into the DAT
// header queue once the top has taken the line's high half. While the link is
// not active the REQ queue and the staging are flushed and the open and
// unused granted lines go back to the top one a cycle.
module ccm_ingress #(
    parameter int REQ_CREDITS = 8,
    parameter int SNP_CREDITS = 8,
    parameter int RSP_CREDITS = 8,
    parameter int DAT_GRANTS = 8,
    parameter int DAT_HDR_DEPTH = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Receive link
    input  logic         link_active,
    input  logic         partner_active,
    input  logic         msg_valid,
    input  logic [2:0]   msg_type,
    input  logic         msg_resend,
    // Port, entry and cmp of msg_hdr are not kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0]  msg_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [255:0] msg_payload,

    // Credits owed to the remote, toward the transmit link
    output logic [3:0]   owed_req,
    output logic [3:0]   owed_snp,
    output logic [3:0]   owed_rsp,
    output logic [3:0]   owed_dat,
    input  logic         crd_taken,

    // Up bus
    output logic         up_link_active,
    output logic         up_req_valid,
    output logic [95:0]  up_req_hdr,
    output logic         up_req_resend,
    input  logic         up_req_ready,
    output logic         up_snp_valid,
    output logic [95:0]  up_snp_hdr,
    input  logic         up_snp_ready,
    output logic         up_rsp_valid,
    output logic [95:0]  up_rsp_hdr,
    input  logic         up_rsp_ready,
    output logic         up_dat_valid,
    output logic [7:0]   up_dat_line,
    output logic         up_dat_half,
    output logic [255:0] up_dat_data,
    input  logic         up_dat_ready,
    output logic         up_dathdr_valid,
    output logic [95:0]  up_dathdr,
    output logic [7:0]   up_dathdr_line,
    input  logic         up_dathdr_pop,
    output logic         up_line_want,
    output logic         up_line_free_valid,
    output logic [7:0]   up_line_free,

    // Down bus
    input  logic         down_line_grant_valid,
    input  logic [7:0]   down_line_grant,
    input  logic [3:0]   down_req_free
);

    localparam logic [2:0] TYPE_REQ = 3'd1;
    localparam logic [2:0] TYPE_SNP = 3'd2;
    localparam logic [2:0] TYPE_RSP = 3'd3;
    localparam logic [2:0] TYPE_DAT0 = 3'd4;
    localparam logic [2:0] TYPE_DAT1 = 3'd5;

    localparam int OPEN_LINES = 4;
    localparam int STAGING_HALVES = 4;

    // Counts are kept in 8 bits, which covers every parameter value that a
    // 4-bit credit field can serve
    localparam int CW = 8;

    logic flush;
    logic msg_ok;
    logic msg_req;
    logic msg_snp;
    logic msg_rsp;
    logic msg_dat0;
    logic msg_dat1;

    assign flush = !link_active;

    // Headers are queued without port, entry and cmp, which are zero on the
    // link; the top fills in the port at mesh out
    localparam int HW = 84;

    logic [HW-1:0] msg_fields;

    assign msg_fields = {msg_hdr[94:73], msg_hdr[61:0]};

    function automatic logic [95:0] header_of(input logic [HW-1:0] fields);
        return {1'b0, fields[83:62], 9'd0, 2'd0, fields[61:0]};
    endfunction
    assign msg_ok = msg_valid && link_active;
    assign msg_req = msg_ok && (msg_type == TYPE_REQ);
    assign msg_snp = msg_ok && (msg_type == TYPE_SNP);
    assign msg_rsp = msg_ok && (msg_type == TYPE_RSP);
    assign msg_dat0 = msg_ok && (msg_type == TYPE_DAT0);
    assign msg_dat1 = msg_ok && (msg_type == TYPE_DAT1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            up_link_active <= 1'b0;
        end else begin
            up_link_active <= link_active;
        end
    end

    // REQ queue
    logic [$clog2(REQ_CREDITS+1)-1:0] req_count;
    logic [HW-1:0]                    req_fields;

    assign up_req_hdr = header_of(req_fields);

    ccm_queue #(
        .WIDTH(HW + 1),
        .DEPTH(REQ_CREDITS)
    ) u_req_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (flush),
        .push     (msg_req),
        .push_data({msg_resend, msg_fields}),
        .out_valid(up_req_valid),
        .out_data ({up_req_resend, req_fields}),
        .out_ready(up_req_ready),
        .count    (req_count)
    );

    // REQ places: a new request holds its place from arrival until the top
    // reports it free, and a resend holds none of its own
    logic          req_new_in;
    logic          req_new_up;
    logic [CW-1:0] req_queued_new;
    logic [CW-1:0] req_at_top;
    logic [CW-1:0] req_at_top_sum;

    assign req_new_in = msg_req && !msg_resend;
    assign req_new_up = up_req_valid && up_req_ready && !up_req_resend;
    assign req_at_top_sum = req_at_top + CW'(req_new_up);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_queued_new <= '0;
            req_at_top <= '0;
        end else begin
            if (flush) begin
                req_queued_new <= '0;
            end else begin
                req_queued_new <= req_queued_new + CW'(req_new_in) - CW'(req_new_up);
            end
            if (req_at_top_sum > CW'(down_req_free)) begin
                req_at_top <= req_at_top_sum - CW'(down_req_free);
            end else begin
                req_at_top <= '0;
            end
        end
    end

    // SNP and RSP queues
    logic [$clog2(SNP_CREDITS+1)-1:0] snp_count;
    logic [$clog2(RSP_CREDITS+1)-1:0] rsp_count;
    logic [HW-1:0]                    snp_fields;
    logic [HW-1:0]                    rsp_fields;

    assign up_snp_hdr = header_of(snp_fields);
    assign up_rsp_hdr = header_of(rsp_fields);

    ccm_queue #(
        .WIDTH(HW),
        .DEPTH(SNP_CREDITS)
    ) u_snp_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (1'b0),
        .push     (msg_snp),
        .push_data(msg_fields),
        .out_valid(up_snp_valid),
        .out_data (snp_fields),
        .out_ready(up_snp_ready),
        .count    (snp_count)
    );

    ccm_queue #(
        .WIDTH(HW),
        .DEPTH(RSP_CREDITS)
    ) u_rsp_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (1'b0),
        .push     (msg_rsp),
        .push_data(msg_fields),
        .out_valid(up_rsp_valid),
        .out_data (rsp_fields),
        .out_ready(up_rsp_ready),
        .count    (rsp_count)
    );

    // Granted lines not yet used
    logic [7:0]                      grant_head;
    logic [$clog2(DAT_GRANTS+1)-1:0] grant_count;
    logic                            grant_use;
    logic                            grant_return;

    assign grant_use = msg_dat0 && (grant_count != '0);

    ccm_fifo #(
        .WIDTH(8),
        .DEPTH(DAT_GRANTS)
    ) u_grants (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (1'b0),
        .push     (down_line_grant_valid),
        .push_data(down_line_grant),
        .pop      (grant_use || grant_return),
        .head     (grant_head),
        .count    (grant_count)
    );

    // Open lines: taken by a DAT0, done when the top takes the high half.
    // A done line leaves in the next cycle, when its header enters the DAT
    // header queue, and counts as open until then. The next line cannot be
    // done in that cycle, because its low half is taken in between.
    logic [HW+7:0]                   open_head;
    logic [$clog2(OPEN_LINES+1)-1:0] open_count;
    logic                            open_done;
    logic                            dathdr_push;
    logic                            open_return;

    assign open_done = up_dat_valid && up_dat_ready && up_dat_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dathdr_push <= 1'b0;
        end else begin
            dathdr_push <= open_done;
        end
    end

    ccm_fifo #(
        .WIDTH(HW + 8),
        .DEPTH(OPEN_LINES)
    ) u_open_lines (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (1'b0),
        .push     (grant_use),
        .push_data({msg_fields, grant_head}),
        .pop      (dathdr_push || open_return),
        .head     (open_head),
        .count    (open_count)
    );

    // Line being written, between its DAT0 and DAT1
    logic       write_open;
    logic [7:0] write_line;
    logic       high_half_in;

    assign high_half_in = msg_dat1 && write_open;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_open <= 1'b0;
        end else if (grant_use) begin
            write_open <= 1'b1;
        end else if (high_half_in) begin
            write_open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_use) begin
            write_line <= grant_head;
        end
    end

    // Payload staging toward the crossbar
    logic [$clog2(STAGING_HALVES+1)-1:0] staging_count;
    logic [264:0]                        staging_in;

    assign staging_in = high_half_in ? {write_line, 1'b1, msg_payload} : {grant_head, 1'b0, msg_payload};

    ccm_queue #(
        .WIDTH(265),
        .DEPTH(STAGING_HALVES)
    ) u_staging (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (flush),
        .push     (grant_use || high_half_in),
        .push_data(staging_in),
        .out_valid(up_dat_valid),
        .out_data ({up_dat_line, up_dat_half, up_dat_data}),
        .out_ready(up_dat_ready),
        .count    (staging_count)
    );

    // DAT header queue. The push waits a cycle in dathdr_push because
    // up_dat_ready arrives late in the cycle, and the queue's 63 row gates
    // need their enables early.
    logic [$clog2(DAT_HDR_DEPTH+1)-1:0] dathdr_count;
    logic [HW-1:0]                      dathdr_fields;

    assign up_dathdr = header_of(dathdr_fields);

    ccm_queue #(
        .WIDTH(HW + 8),
        .DEPTH(DAT_HDR_DEPTH)
    ) u_dathdr_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (1'b0),
        .push     (dathdr_push),
        .push_data(open_head),
        .out_valid(up_dathdr_valid),
        .out_data ({dathdr_fields, up_dathdr_line}),
        .out_ready(up_dathdr_pop),
        .count    (dathdr_count)
    );

    // Line returns after the link went down, open lines first. A high half
    // on offer may still be taken in the first cycle of the flush, and a
    // line done in the cycle before is still at the head, so both hold the
    // return back. The offer is checked rather than the transfer, to keep
    // up_dat_ready off the open lines.
    assign open_return = flush && (open_count != '0) && !(up_dat_valid && up_dat_half) && !dathdr_push;
    assign grant_return = flush && (open_count == '0) && (grant_count != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            up_line_free_valid <= 1'b0;
        end else begin
            up_line_free_valid <= open_return || grant_return;
        end
    end

    always_ff @(posedge clk) begin
        if (open_return) begin
            up_line_free <= open_head[7:0];
        end else if (grant_return) begin
            up_line_free <= grant_head;
        end
    end

    // Line requests. The want flop and the top's grant register leave up to
    // two grants in flight, so both of the last two wants are counted as
    // lines on their way.
    logic          want_last;
    logic [CW-1:0] grants_coming;
    logic [CW-1:0] grants_held;
    logic [CW-1:0] lines_held;

    assign grants_coming = CW'(down_line_grant_valid) + CW'(up_line_want) + CW'(want_last);
    assign grants_held = CW'(grant_count) + grants_coming;
    assign lines_held = CW'(dathdr_count) + CW'(open_count) + grants_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            up_line_want <= 1'b0;
            want_last <= 1'b0;
        end else begin
            up_line_want <= link_active && (grants_held < CW'(DAT_GRANTS)) && (lines_held < CW'(DAT_HDR_DEPTH));
            want_last <= up_line_want;
        end
    end

    // Credits given to the remote and not yet used
    logic [CW-1:0] held_req;
    logic [CW-1:0] held_snp;
    logic [CW-1:0] held_rsp;
    logic [CW-1:0] held_dat;

    function automatic logic [CW-1:0] held_next(input logic [CW-1:0] held, input logic [3:0] owed,
                                                input logic taken, input logic spend);
        logic [CW-1:0] sum;
        sum = held + (taken ? CW'(owed) : '0);
        if (spend && (sum != '0)) begin
            return sum - 1'b1;
        end
        return sum;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            held_req <= '0;
            held_snp <= '0;
            held_rsp <= '0;
            held_dat <= '0;
        end else begin
            held_req <= held_next(held_req, owed_req, crd_taken, req_new_in);
            held_snp <= held_next(held_snp, owed_snp, crd_taken, msg_snp);
            held_rsp <= held_next(held_rsp, owed_rsp, crd_taken, msg_rsp);
            held_dat <= held_next(held_dat, owed_dat, crd_taken, grant_use);
        end
    end

    // Credits owed: places - occupied - held, at most 15 a flit. The owed
    // value is zero in the cycle after it was taken, because the held count
    // that it came from is one cycle old.
    function automatic logic [3:0] owed_of(input logic [CW-1:0] places, input logic [CW-1:0] used);
        logic [CW-1:0] rest;
        if (used >= places) begin
            return 4'd0;
        end
        rest = places - used;
        if (rest > CW'(15)) begin
            return 4'd15;
        end
        return rest[3:0];
    endfunction

    logic show_credits;

    assign show_credits = link_active && partner_active && !crd_taken;

    always_ff @(posedge clk) begin
        if (!rst_n || !show_credits) begin
            owed_req <= '0;
            owed_snp <= '0;
            owed_rsp <= '0;
            owed_dat <= '0;
        end else begin
            owed_req <= owed_of(CW'(REQ_CREDITS), req_queued_new + req_at_top + held_req);
            owed_snp <= owed_of(CW'(SNP_CREDITS), CW'(snp_count) + held_snp);
            owed_rsp <= owed_of(CW'(RSP_CREDITS), CW'(rsp_count) + held_rsp);
            owed_dat <= owed_of(CW'(grant_count), held_dat);
        end
    end

    // Protocol checks
    assert property (@(posedge clk) disable iff (!rst_n) !(msg_dat0 && (grant_count == '0)));
    assert property (@(posedge clk) disable iff (!rst_n) !(msg_dat0 && write_open));
    assert property (@(posedge clk) disable iff (!rst_n) !(msg_dat1 && !write_open));
    assert property (@(posedge clk) disable iff (!rst_n) !(up_dathdr_pop && !up_dathdr_valid));
    assert property (@(posedge clk) disable iff (!rst_n) CW'(down_req_free) <= req_at_top_sum);
    assert property (@(posedge clk) disable iff (!rst_n) staging_count <= 3'(STAGING_HALVES));
    assert property (@(posedge clk) disable iff (!rst_n) !(open_done && (open_count == '0)));
    assert property (@(posedge clk) disable iff (!rst_n) !(open_done && dathdr_push));
    assert property (@(posedge clk) disable iff (!rst_n) !(up_dat_valid && !up_dat_ready &&
                                                           $past(up_dat_valid && !up_dat_ready, 1) &&
                                                           $past(up_dat_valid && !up_dat_ready, 2) &&
                                                           $past(up_dat_valid && !up_dat_ready, 3)));
    assert property (@(posedge clk) disable iff (!rst_n) CW'(req_count) <= CW'(REQ_CREDITS));

endmodule
