// Mesh-in staging of one port and header class (REQ, SNP or RSP), one or
// two messages deep, with the head on the down bus straight from flops. A
// message that waits for its completion lookup is held as pending and is
// patched with the entry's address and tag, or removed, when the lookup ends.
// Lookups end in order, so the oldest pending message is the one answered.
module ccm_mesh_in_stage #(
    parameter int DEPTH = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    input  logic        push,
    input  logic [95:0] push_hdr,
    input  logic        push_pending,

    input  logic        complete,
    input  logic        complete_drop,
    input  logic [45:0] complete_addr,
    input  logic [9:0]  complete_tag,

    output logic        out_valid,
    output logic [95:0] out_hdr,
    input  logic        out_ready,

    output logic [1:0]  count_next
);

    logic [1:0]  entry_valid;
    logic [1:0]  entry_pending;
    logic [95:0] entry_hdr [2];

    logic [1:0]  valid_next;
    logic [1:0]  pending_next;
    logic [95:0] hdr_next [2];
    logic [1:0]  target;
    logic [1:0]  patch;
    logic        shift;
    // Entry 1 is absent at DEPTH 1 and leaves its load unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  load;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        valid_next = entry_valid;
        pending_next = entry_pending;
        hdr_next[0] = entry_hdr[0];
        hdr_next[1] = entry_hdr[1];

        // Completion result, for the oldest pending entry
        target[0] = complete && entry_pending[0];
        target[1] = complete && entry_pending[1] && !entry_pending[0];
        for (int e = 0; e < 2; e++) begin
            patch[e] = target[e] && !complete_drop;
            if (target[e]) begin
                pending_next[e] = 1'b0;
                valid_next[e] = !complete_drop;
                hdr_next[e][55:0] = {complete_tag, complete_addr};
            end
        end

        // Taken by the port
        if (out_valid && out_ready) begin
            valid_next[0] = 1'b0;
        end

        // Compact
        shift = !valid_next[0] && valid_next[1];
        if (shift) begin
            valid_next[0] = 1'b1;
            pending_next[0] = pending_next[1];
            hdr_next[0] = hdr_next[1];
            valid_next[1] = 1'b0;
            pending_next[1] = 1'b0;
        end

        // New message
        load[0] = patch[0] || shift;
        load[1] = patch[1];
        if (push) begin
            if (!valid_next[0]) begin
                valid_next[0] = 1'b1;
                pending_next[0] = push_pending;
                hdr_next[0] = push_hdr;
                load[0] = 1'b1;
            end else begin
                valid_next[1] = 1'b1;
                pending_next[1] = push_pending;
                hdr_next[1] = push_hdr;
                load[1] = 1'b1;
            end
        end

        if (flush) begin
            valid_next = '0;
            pending_next = '0;
        end

        count_next = 2'(valid_next[0]) + 2'(valid_next[1]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_pending <= '0;
            out_valid <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            entry_pending <= pending_next;
            out_valid <= valid_next[0] && !pending_next[0];
        end
    end

    for (genvar e = 0; e < 2; e++) begin : gen_entry
        if (e < DEPTH) begin : gen_used
            logic        entry_clk;
            logic [95:0] hdr_q;

            ccm_clock_gate u_entry_gate (
                .clk        (clk),
                .enable     (load[e]),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                hdr_q <= hdr_next[e];
            end

            assign entry_hdr[e] = hdr_q;
        end else begin : gen_unused
            assign entry_hdr[e] = '0;
        end
    end

    assign out_hdr = entry_hdr[0];

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (count_next <= 2'(DEPTH));
            if (complete) begin
                assert (|entry_pending);
            end
        end
    end

endmodule
