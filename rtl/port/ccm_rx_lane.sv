// One receive lane: capture flops, slot storage on rx_fclk and the head select
module ccm_rx_lane #(
    parameter int DEPTH = 4
) (
    input  logic             rx_fclk,
    input  logic [15:0]      rx_data,
    input  logic [DEPTH-1:0] write_slot_enable,

    input  logic [DEPTH-1:0] read_slot,
    output logic [15:0]      beat,

    input  logic             scan_en
);

    // Capture
    logic [15:0] capture_q;

    always_ff @(posedge rx_fclk) begin
        capture_q <= rx_data;
    end

    // Slot storage, one clock gate a slot
    logic [DEPTH-1:0][15:0] slot_selected;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic        slot_clk;
        logic [15:0] storage_q;

        ccm_clock_gate u_slot_gate (
            .clk        (rx_fclk),
            .enable     (write_slot_enable[slot]),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            storage_q <= capture_q;
        end

        assign slot_selected[slot] = storage_q & {16{read_slot[slot]}};
    end

    // Head slot, AND-OR select by the one-hot read slot
    always_comb begin
        beat = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            beat = beat | slot_selected[slot];
        end
    end

endmodule
