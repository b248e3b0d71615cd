// Smoke testbench of the ccm_top assembly: reset, quiet mesh and ring accesses
`timescale 1ns / 1ps

module top_smoke_tb;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [3:0] rx_fclk = '0;
    logic [3:0] tx_clk = '0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [3:0] rx_rst_n = '0;
    logic [3:0] tx_rst_n = '0;

    always #0.444 core_clk = !core_clk;
    always #5.0 ring_clk = !ring_clk;
    for (genvar n = 0; n < 4; n++) begin : gen_phy_clocks
        initial begin
            #(0.13 * n);
            forever #0.5 rx_fclk[n] = !rx_fclk[n];
        end
        initial begin
            #(0.21 * n + 0.07);
            forever #0.5 tx_clk[n] = !tx_clk[n];
        end
    end

    logic [3:0]         tx_fclk;
    logic [3:0][255:0]  tx_data;
    logic               mesh_out_valid;
    logic [1:0]         mesh_out_class;
    logic [95:0]        mesh_out_hdr;
    logic [511:0]       mesh_out_data;
    logic [15:0]        mesh_in_ready;
    logic               ring_in_valid;
    logic [7:0]         ring_in_data;
    logic               ring_out_valid;
    logic [7:0]         ring_out_data;
    logic [28:0]        scan_out;

    ccm_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .p0_rx_fclk    (rx_fclk[0]),
        .p0_rx_rst_n   (rx_rst_n[0]),
        .p0_rx_data    (256'd0),
        .p0_tx_clk     (tx_clk[0]),
        .p0_tx_rst_n   (tx_rst_n[0]),
        .p0_tx_fclk    (tx_fclk[0]),
        .p0_tx_data    (tx_data[0]),
        .p1_rx_fclk    (rx_fclk[1]),
        .p1_rx_rst_n   (rx_rst_n[1]),
        .p1_rx_data    (256'd0),
        .p1_tx_clk     (tx_clk[1]),
        .p1_tx_rst_n   (tx_rst_n[1]),
        .p1_tx_fclk    (tx_fclk[1]),
        .p1_tx_data    (tx_data[1]),
        .p2_rx_fclk    (rx_fclk[2]),
        .p2_rx_rst_n   (rx_rst_n[2]),
        .p2_rx_data    (256'd0),
        .p2_tx_clk     (tx_clk[2]),
        .p2_tx_rst_n   (tx_rst_n[2]),
        .p2_tx_fclk    (tx_fclk[2]),
        .p2_tx_data    (tx_data[2]),
        .p3_rx_fclk    (rx_fclk[3]),
        .p3_rx_rst_n   (rx_rst_n[3]),
        .p3_rx_data    (256'd0),
        .p3_tx_clk     (tx_clk[3]),
        .p3_tx_rst_n   (tx_rst_n[3]),
        .p3_tx_fclk    (tx_fclk[3]),
        .p3_tx_data    (tx_data[3]),
        .mesh_out_valid(mesh_out_valid),
        .mesh_out_class(mesh_out_class),
        .mesh_out_hdr  (mesh_out_hdr),
        .mesh_out_data (mesh_out_data),
        .mesh_out_ready(4'hf),
        .mesh_in_valid (1'b0),
        .mesh_in_class (2'd0),
        .mesh_in_port  (2'd0),
        .mesh_in_hdr   (96'd0),
        .mesh_in_data  (512'd0),
        .mesh_in_ready (mesh_in_ready),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (29'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    // No receive data, so no link comes up and the mesh stays quiet
    always @(posedge core_clk) begin
        if (mesh_in_ready !== 16'h0) begin
            $display("ERROR mesh_in_ready %h with every link down or in reset", mesh_in_ready);
            errors++;
        end
        if (core_rst_n && mesh_out_valid !== 1'b0) begin
            $display("ERROR mesh_out_valid %b with no traffic", mesh_out_valid);
            errors++;
        end
    end

    // Ring packets
    logic [7:0] reply [6];
    int         reply_count;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (reply_count < 6) begin
                reply[reply_count] = ring_out_data;
            end
            reply_count++;
        end
    end

    task automatic ring_access(input logic [1:0] op, input logic [2:0] node, input logic [7:0] addr,
                               input logic [31:0] wdata, output logic done, output logic [31:0] rdata);
        logic [7:0] packet [6];
        packet[0] = {op, 1'b0, 2'b00, node};
        packet[1] = addr;
        for (int i = 0; i < 4; i++) begin
            packet[2 + i] = wdata[8*i +: 8];
        end
        reply_count = 0;
        for (int i = 0; i < 6; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        for (int i = 0; i < 200 && reply_count < 6; i++) begin
            @(posedge ring_clk);
        end
        if (reply_count != 6) begin
            $display("ERROR ring packet for node %0d: %0d bytes came back", node, reply_count);
            errors++;
        end
        done = reply[0][5];
        rdata = {reply[5], reply[4], reply[3], reply[2]};
        repeat (20) @(posedge ring_clk);
    endtask

    task automatic expect_read(input logic [2:0] node, input logic [7:0] addr, input logic [31:0] value,
                               input string name);
        logic done;
        logic [31:0] rdata;
        ring_access(2'd1, node, addr, 32'h0, done, rdata);
        $display("node %0d %s = 0x%08h", node, name, rdata);
        if (!done || rdata !== value) begin
            $display("ERROR node %0d %s: done %b, read 0x%08h, expected 0x%08h", node, name, done, rdata, value);
            errors++;
        end
    endtask

    initial begin
        logic done;
        logic [31:0] rdata;

        ring_in_valid = 1'b0;
        ring_in_data = '0;

        // Every reset for 40 ns, released apart
        #40;
        core_rst_n = 1'b1;
        #3;
        ring_rst_n = 1'b1;
        #5;
        rx_rst_n = '1;
        tx_rst_n = '1;
        repeat (10) @(posedge ring_clk);

        expect_read(3'd4, 8'h00, 32'd512, "TRACKER_FREE");
        expect_read(3'd4, 8'h04, 32'd256, "LINES_FREE");
        expect_read(3'd4, 8'h08, 32'd0, "RETRY_WAITING");
        expect_read(3'd4, 8'h0C, 32'd0, "MESH_OUT_FLITS");
        expect_read(3'd4, 8'h10, 32'd0, "SCRATCH");
        ring_access(2'd2, 3'd4, 8'h10, 32'hC0DE_0004, done, rdata);
        if (!done) begin
            $display("ERROR top SCRATCH write not done");
            errors++;
        end
        expect_read(3'd4, 8'h10, 32'hC0DE_0004, "SCRATCH");
        expect_read(3'd4, 8'h40, 32'd0, "unknown address");
        ring_access(2'd2, 3'd2, 8'h10, 32'h5EED_0002, done, rdata);
        expect_read(3'd2, 8'h10, 32'h5EED_0002, "SCRATCH");
        expect_read(3'd4, 8'h10, 32'hC0DE_0004, "SCRATCH");

        ring_access(2'd1, 3'd6, 8'h00, 32'h0, done, rdata);
        if (done) begin
            $display("ERROR a packet for node 6 came back done");
            errors++;
        end

        if (scan_out[28:24] !== 5'd0) begin
            $display("ERROR the top's own scan outputs are not tied low");
            errors++;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #30000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
