// Round-robin arbiter: the requester after the last winner goes first
module ccm_rr_arbiter #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] favoured;
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] grant_masked;
    logic [WIDTH-1:0] grant_plain;
    logic [WIDTH-1:0] favoured_next;

    // Lowest request at or above the favoured position, else the lowest
    always_comb begin
        masked = request & favoured;
        grant_masked = masked & (~masked + WIDTH'(1));
        grant_plain = request & (~request + WIDTH'(1));
        grant = (|masked) ? grant_masked : grant_plain;
        favoured_next = ~((grant << 1) - WIDTH'(1));
    end

    // A winner in the top position wraps the mask to all ones
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            favoured <= '1;
        end else if (advance && (|request)) begin
            favoured <= (|favoured_next) ? favoured_next : '1;
        end
    end

endmodule
