// First-in first-out queue with its head in an output register
module ccm_queue #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       flush,
    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    output logic                       out_valid,
    output logic [WIDTH-1:0]           out_data,
    input  logic                       out_ready,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int STORE = DEPTH - 1;
    localparam int PTR_W = (STORE > 1) ? $clog2(STORE) : 1;
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic [WIDTH-1:0] store [STORE];
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [COUNT_W-1:0] store_count;

    logic             pop;
    logic             store_empty;
    logic             next_valid;
    logic [WIDTH-1:0] next_data;
    logic             load;
    logic             to_output;
    logic             to_store;
    logic             from_store;

    // An entry pushed into an empty queue is offered in the next cycle.
    // DEPTH counts the output register, and a push into a full queue is an
    // error because the queue has no ready.
    assign pop = out_valid && out_ready;
    assign store_empty = (store_count == '0);
    assign count = store_count + COUNT_W'(out_valid);

    // Next head, chosen without out_ready. The store is never filled while
    // the output register is empty, so a load takes the store's oldest
    // entry, or the push when the store is empty.
    assign next_valid = push || !store_empty;
    assign next_data = store_empty ? push_data : store[read_ptr];
    assign load = next_valid && (!out_valid || out_ready);
    assign to_output = load && store_empty;
    assign to_store = push && !to_output;
    assign from_store = load && !store_empty;

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= 1'b1;
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    // The output register takes a hold multiplexer rather than a clock gate,
    // because out_ready comes from the other level late in the cycle and a
    // gate's enable is due well before the flops' clock edge. The data are
    // loaded whenever the register is empty or taken, also with nothing to
    // load, so out_ready passes a single OR on its way to the select.
    always_ff @(posedge clk) begin
        if (!out_valid || out_ready) begin
            out_data <= next_data;
        end
    end

    // Storage behind the output register, clock gated a row at a time. The
    // row at the write pointer takes every push, also one that goes straight
    // to the output register, so the gates' enables do not wait for
    // out_ready. Whenever a push is allowed, that row is free or is read into
    // the output register in the same cycle.
    for (genvar row = 0; row < STORE; row++) begin : g_row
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
            store_count <= '0;
        end else begin
            if (to_store) begin
                write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (from_store) begin
                read_ptr <= (read_ptr == PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
            end
            store_count <= store_count + COUNT_W'(to_store) - COUNT_W'(from_store);
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(push && !flush && (count == COUNT_W'(DEPTH)) && !pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(!store_empty && !out_valid));

endmodule
