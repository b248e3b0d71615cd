// Small first-in first-out store in flops, head read from the array
module ccm_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       flush,
    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,
    output logic [WIDTH-1:0]           head,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic [WIDTH-1:0] store [DEPTH];
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;

    assign head = store[read_ptr];

    // Rows clock gated, so they need no hold multiplexer
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic             row_clk;
        logic [WIDTH-1:0] row_q;

        ccm_clock_gate u_row_gate (
            .clk        (clk),
            .enable     (push && (write_ptr == PTR_W'(row))),
            .test_enable(scan_en),
            .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= push_data;
        end

        assign store[row] = row_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
            end
            count <= count + COUNT_W'(push) - COUNT_W'(pop);
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(push && !flush && (count == COUNT_W'(DEPTH)) && !pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(pop && !flush && (count == '0)));

endmodule
