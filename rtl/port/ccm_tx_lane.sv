// One transmit lane: slot storage on core_clk, read and launch on tx_clk
module ccm_tx_lane #(
    parameter int DEPTH = 4
) (
    input  logic             core_clk,
    input  logic [DEPTH-1:0] write_slot_enable,
    input  logic [15:0]      write_data,

    input  logic             tx_clk,
    input  logic             tx_side_rst_n,
    input  logic             read_run,
    output logic [15:0]      tx_data,

    input  logic             scan_en
);

    // Slot storage, one clock gate a slot
    logic [DEPTH-1:0][15:0] slot_selected;
    logic [DEPTH-1:0]       read_slot_q;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic        slot_clk;
        logic [15:0] storage_q;

        ccm_clock_gate u_slot_gate (
            .clk        (core_clk),
            .enable     (write_slot_enable[slot]),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            storage_q <= write_data;
        end

        assign slot_selected[slot] = storage_q & {16{read_slot_q[slot]}};
    end

    // Read slot
    always_ff @(posedge tx_clk) begin
        if (!tx_side_rst_n) begin
            read_slot_q <= DEPTH'(1);
        end else if (read_run) begin
            read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
        end
    end

    logic [15:0] slot_data;

    always_comb begin
        slot_data = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            slot_data = slot_data | slot_selected[slot];
        end
    end

    // Launch
    logic [15:0] launch_q;

    always_ff @(posedge tx_clk) begin
        if (!tx_side_rst_n) begin
            launch_q <= '0;
        end else if (read_run) begin
            launch_q <= slot_data;
        end
    end

    assign tx_data = launch_q;

endmodule
