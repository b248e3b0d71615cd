// Sixteen receive lanes popped together into the beat register
//
// The lanes share one write pointer on rx_fclk and one read pointer on
// core_clk, so they cannot slip against each other, and the pop decision
// drives only the shared pointer. The write pointer crosses into core_clk in
// Gray code, and a beat is popped while the synchronized write pointer
// differs from the read pointer. The FIFOs are one reset unit: the write
// side writes every rx_fclk cycle, with no full check, once it has seen the
// read side out of reset, and both pointers restart at zero, so no beat
// written before a reset is read after it.
module ccm_rx_lanes #(
    parameter int LANE_FIFO_DEPTH = 4
) (
    input  logic         rx_fclk,
    input  logic         rx_side_rst_n,
    input  logic [255:0] rx_data,

    input  logic         core_clk,
    input  logic         rx_core_rst_n,
    output logic         rx_beat_valid,
    output logic [255:0] rx_beat_data,
    output logic         rx_lanes_reset,

    input  logic         scan_en
);

    // Pointers count modulo twice the depth. The Gray code is taken around
    // the middle of the reflected code, so that the wrap also flips one bit
    // at depths 5 and 6, and offset to be zero at zero.
    localparam int DEPTH       = LANE_FIFO_DEPTH;
    localparam int COUNT       = 2 * DEPTH;
    localparam int PTR_BITS    = $clog2(COUNT);
    localparam int GRAY_OFFSET = (1 << (PTR_BITS - 1)) - DEPTH;

    function automatic logic [PTR_BITS-1:0] gray_of(logic [PTR_BITS-1:0] count);
        logic [PTR_BITS-1:0] shifted;
        logic [PTR_BITS-1:0] origin;
        shifted = count + PTR_BITS'(GRAY_OFFSET);
        origin  = PTR_BITS'(GRAY_OFFSET);
        return (shifted ^ (shifted >> 1)) ^ (origin ^ (origin >> 1));
    endfunction

    function automatic logic [PTR_BITS-1:0] count_after(logic [PTR_BITS-1:0] count);
        logic [PTR_BITS-1:0] next;
        if (count == PTR_BITS'(COUNT - 1)) begin
            next = '0;
        end else begin
            next = count + 1'b1;
        end
        return next;
    endfunction

    // Read side up, seen by the write side
    logic read_side_up_q;
    logic write_enable;

    always_ff @(posedge core_clk) begin
        if (!rx_core_rst_n) begin
            read_side_up_q <= 1'b0;
        end else begin
            read_side_up_q <= 1'b1;
        end
    end

    ccm_sync u_read_side_up_sync (
        .clk  (rx_fclk),
        .rst_n(rx_side_rst_n),
        .d    (read_side_up_q),
        .q    (write_enable)
    );

    // Write pointer
    logic [PTR_BITS-1:0] write_count_q;
    logic [PTR_BITS-1:0] write_gray_q;
    logic [DEPTH-1:0]    write_slot_q;
    logic [DEPTH-1:0]    write_slot_enable;

    always_ff @(posedge rx_fclk) begin
        if (!rx_side_rst_n) begin
            write_count_q <= '0;
            write_gray_q  <= '0;
            write_slot_q  <= DEPTH'(1);
        end else if (write_enable) begin
            write_count_q <= count_after(write_count_q);
            write_gray_q  <= gray_of(count_after(write_count_q));
            write_slot_q  <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
        end
    end

    assign write_slot_enable = write_slot_q & {DEPTH{write_enable}};

    // Write pointer into core_clk
    logic [PTR_BITS-1:0] write_gray_seen;

    ccm_sync #(
        .WIDTH(PTR_BITS)
    ) u_write_gray_sync (
        .clk  (core_clk),
        .rst_n(rx_core_rst_n),
        .d    (write_gray_q),
        .q    (write_gray_seen)
    );

    // Read pointer
    logic [PTR_BITS-1:0] read_count_q;
    logic [PTR_BITS-1:0] read_gray_q;
    logic [DEPTH-1:0]    read_slot_q;
    logic                pop;

    assign pop = (write_gray_seen != read_gray_q);

    always_ff @(posedge core_clk) begin
        if (!rx_core_rst_n) begin
            read_count_q <= '0;
            read_gray_q  <= '0;
            read_slot_q  <= DEPTH'(1);
        end else if (pop) begin
            read_count_q <= count_after(read_count_q);
            read_gray_q  <= gray_of(count_after(read_count_q));
            read_slot_q  <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
        end
    end

    // Lanes
    logic [255:0] head_beat;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        ccm_rx_lane #(
            .DEPTH(DEPTH)
        ) u_lane (
            .rx_fclk          (rx_fclk),
            .rx_data          (rx_data[16*lane +: 16]),
            .write_slot_enable(write_slot_enable),
            .read_slot        (read_slot_q),
            .beat             (head_beat[16*lane +: 16]),
            .scan_en          (scan_en)
        );
    end

    // Beat register
    logic beat_clk;

    ccm_clock_gate u_beat_gate (
        .clk        (core_clk),
        .enable     (pop),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        rx_beat_data <= head_beat;
    end

    always_ff @(posedge core_clk) begin
        if (!rx_core_rst_n) begin
            rx_beat_valid  <= 1'b0;
            rx_lanes_reset <= 1'b1;
        end else begin
            rx_beat_valid  <= pop;
            rx_lanes_reset <= 1'b0;
        end
    end

    // Overflow: a write must find its slot read since the last write. The
    // check reads the core-side count directly, so it sees the true
    // occupancy and not the synchronized one.
    logic [PTR_BITS-1:0] occupancy;

    always_comb begin
        if (write_count_q >= read_count_q) begin
            occupancy = write_count_q - read_count_q;
        end else begin
            occupancy = write_count_q + PTR_BITS'(COUNT) - read_count_q;
        end
    end

    write_into_free_slot: assert property (
        @(posedge rx_fclk) disable iff (!rx_side_rst_n || !rx_core_rst_n)
        !write_enable || (occupancy < PTR_BITS'(DEPTH))
    );

endmodule
