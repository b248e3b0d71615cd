// One-line mesh-in DAT staging of one port. The line goes to the port as its
// low half and then its high half, which is shifted down once the low half is
// taken so that the down bus always comes from the same flops. A line that
// waits for its completion lookup is held as pending, then patched or removed.
module ccm_mesh_in_line_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         flush,

    input  logic         push,
    input  logic [95:0]  push_hdr,
    input  logic [511:0] push_data,
    input  logic         push_pending,

    input  logic         complete,
    input  logic         complete_drop,
    input  logic [45:0]  complete_addr,
    input  logic [9:0]   complete_tag,

    output logic         out_valid,
    output logic [95:0]  out_hdr,
    output logic         out_half,
    output logic [255:0] out_data,
    input  logic         out_ready,

    output logic [1:0]   count_next
);

    logic         entry_valid;
    logic         entry_pending;
    logic         valid_next;
    logic         pending_next;
    logic         low_taken;
    logic         patch;
    logic [95:0]  hdr_q;
    logic [255:0] low_q;
    logic [255:0] high_q;

    always_comb begin
        valid_next = entry_valid;
        pending_next = entry_pending;
        low_taken = out_valid && out_ready && !out_half;
        patch = complete && !complete_drop;
        if (complete) begin
            pending_next = 1'b0;
            valid_next = !complete_drop;
        end
        if (out_valid && out_ready && out_half) begin
            valid_next = 1'b0;
        end
        if (push) begin
            valid_next = 1'b1;
            pending_next = push_pending;
        end
        if (flush) begin
            valid_next = 1'b0;
            pending_next = 1'b0;
        end
        count_next = 2'(valid_next);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_pending <= 1'b0;
            out_valid <= 1'b0;
            out_half <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            entry_pending <= pending_next;
            out_valid <= valid_next && !pending_next;
            if (push) begin
                out_half <= 1'b0;
            end else if (low_taken) begin
                out_half <= 1'b1;
            end
        end
    end

    // Header
    logic hdr_clk;

    ccm_clock_gate u_hdr_gate (
        .clk        (clk),
        .enable     (push || patch),
        .test_enable(scan_en),
        .gated_clk  (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
        if (push) begin
            hdr_q <= push_hdr;
        end else begin
            hdr_q[55:0] <= {complete_tag, complete_addr};
        end
    end

    // Low half, then the high half shifted down
    logic low_clk;
    logic high_clk;

    ccm_clock_gate u_low_gate (
        .clk        (clk),
        .enable     (push || low_taken),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
    );

    ccm_clock_gate u_high_gate (
        .clk        (clk),
        .enable     (push),
        .test_enable(scan_en),
        .gated_clk  (high_clk)
    );

    always_ff @(posedge low_clk) begin
        low_q <= push ? push_data[255:0] : high_q;
    end

    always_ff @(posedge high_clk) begin
        high_q <= push_data[511:256];
    end

    assign out_hdr = hdr_q;
    assign out_data = low_q;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && entry_valid && !(out_valid && out_ready && out_half)));
            if (complete) begin
                assert (entry_pending);
            end
        end
    end

endmodule
