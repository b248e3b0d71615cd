// Unit testbench of ccm_ring_node with the port registers
`timescale 1ps / 1ps

module ring_node_tb;

    localparam time RING_PERIOD = 10000;
    localparam logic [2:0] NODE = 3'd2;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(444) core_clk = !core_clk;

    initial begin
        #(3100);
        forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
    end

    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    ccm_reset_sync u_core_rst_sync (
        .clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_sync_n)
    );

    ccm_reset_sync u_ring_rst_sync (
        .clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_rst_sync_n)
    );

    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    ccm_ring_node u_node (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_sync_n),
        .node_id       (NODE),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata)
    );

    ccm_port_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .link_state      (2'd2),
        .rx_locked       (1'b1),
        .partner_locked  (1'b0),
        .partner_active  (1'b1),
        .crc_errors      (16'd7),
        .rx_message_count(32'h1234_5678),
        .tx_message_count(32'h0BAD_F00D)
    );

    int errors = 0;
    int accesses = 0;

    always @(posedge core_clk) begin
        if (reg_req && reg_ack) begin
            accesses++;
        end
    end

    // Output capture with the edge of each packet's first byte
    logic [7:0] seen [$];
    time        first_out;
    time        first_in;
    logic       out_last = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            seen.push_back(ring_out_data);
            if (!out_last) begin
                first_out = $time;
            end
        end
        out_last <= ring_out_valid;
    end

    typedef logic [7:0] packet_t [6];

    function automatic packet_t make_packet(input logic [1:0] op, input logic done, input logic [2:0] node,
                                            input logic [7:0] address, input logic [31:0] data);
        packet_t packet;
        packet[0] = {op, done, 2'b01, node};
        packet[1] = address;
        for (int index = 0; index < 4; index++) begin
            packet[2 + index] = data[index*8 +: 8];
        end
        return packet;
    endfunction

    // Drive a packet from the next falling edge, one byte a cycle
    task automatic send(input packet_t packet);
        for (int index = 0; index < 6; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[index];
            if (index == 0) begin
                first_in = $time + RING_PERIOD / 2;
            end
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'hxx;
    endtask

    task automatic expect_packet(input string name, input packet_t packet);
        repeat (24) @(negedge ring_clk);
        if (seen.size() != 6) begin
            $display("ERROR: %s: %0d bytes came out", name, seen.size());
            errors++;
        end else begin
            for (int index = 0; index < 6; index++) begin
                if (seen[index] !== packet[index]) begin
                    $display("ERROR: %s: byte %0d is %h, expected %h", name, index, seen[index], packet[index]);
                    errors++;
                end
            end
            if (first_out - first_in != 10 * RING_PERIOD) begin
                $display("ERROR: %s: delay %0t", name, first_out - first_in);
                errors++;
            end
        end
        seen.delete();
    endtask

    task automatic expect_nothing(input string name);
        repeat (24) @(negedge ring_clk);
        if (seen.size() != 0) begin
            $display("ERROR: %s: %0d bytes came out", name, seen.size());
            errors++;
        end
        seen.delete();
    endtask

    task automatic access(input string name, input logic [1:0] op, input logic done, input logic [2:0] node,
                          input logic [7:0] address, input logic [31:0] data, input packet_t expected);
        send(make_packet(op, done, node, address, data));
        expect_packet(name, expected);
    endtask

    initial begin
        int access_count;

        #(50000);
        core_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        // Register accesses
        access("scratch write", 2'd2, 1'b0, NODE, 8'h10, 32'hDEAD_BEEF, make_packet(2'd2, 1'b1, NODE, 8'h10, 32'hDEAD_BEEF));
        access("scratch read", 2'd1, 1'b0, NODE, 8'h10, 32'h0, make_packet(2'd1, 1'b1, NODE, 8'h10, 32'hDEAD_BEEF));
        access("link status", 2'd1, 1'b0, NODE, 8'h00, 32'hFFFF_FFFF, make_packet(2'd1, 1'b1, NODE, 8'h00, 32'h0000_0016));
        access("crc errors", 2'd1, 1'b0, NODE, 8'h04, 32'h0, make_packet(2'd1, 1'b1, NODE, 8'h04, 32'd7));
        access("rx messages", 2'd1, 1'b0, NODE, 8'h08, 32'h0, make_packet(2'd1, 1'b1, NODE, 8'h08, 32'h1234_5678));
        access("tx messages", 2'd1, 1'b0, NODE, 8'h0C, 32'h0, make_packet(2'd1, 1'b1, NODE, 8'h0C, 32'h0BAD_F00D));
        access("unknown write", 2'd2, 1'b0, NODE, 8'h44, 32'h5555_0000, make_packet(2'd2, 1'b1, NODE, 8'h44, 32'h5555_0000));
        access("unknown read", 2'd1, 1'b0, NODE, 8'h44, 32'h7777_7777, make_packet(2'd1, 1'b1, NODE, 8'h44, 32'h0));

        // Packets passed on unchanged, without an access
        access_count = accesses;
        access("other node", 2'd2, 1'b0, 3'd1, 8'h10, 32'h1111_1111, make_packet(2'd2, 1'b0, 3'd1, 8'h10, 32'h1111_1111));
        access("done already", 2'd2, 1'b1, NODE, 8'h10, 32'h2222_2222, make_packet(2'd2, 1'b1, NODE, 8'h10, 32'h2222_2222));
        access("op 0", 2'd0, 1'b0, NODE, 8'h10, 32'h3333_3333, make_packet(2'd0, 1'b0, NODE, 8'h10, 32'h3333_3333));
        access("op 3", 2'd3, 1'b0, NODE, 8'h10, 32'h4444_4444, make_packet(2'd3, 1'b0, NODE, 8'h10, 32'h4444_4444));
        if (accesses != access_count) begin
            $display("ERROR: a packet for someone else made an access");
            errors++;
        end
        access("scratch kept", 2'd1, 1'b0, NODE, 8'h10, 32'h0, make_packet(2'd1, 1'b1, NODE, 8'h10, 32'hDEAD_BEEF));

        // Ring reset in the middle of a packet: nothing comes out
        fork
            send(make_packet(2'd2, 1'b0, NODE, 8'h10, 32'h6666_6666));
            begin
                repeat (3) @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (4) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        expect_nothing("packet cut by ring reset");

        // A whole packet while ring reset is low is dropped
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        send(make_packet(2'd2, 1'b0, NODE, 8'h10, 32'h7777_7777));
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        expect_nothing("packet during ring reset");

        // A packet in the first cycle after ring reset ends
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        fork
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
            send(make_packet(2'd1, 1'b0, NODE, 8'h10, 32'h0));
        join
        expect_packet("first cycle after ring reset", make_packet(2'd1, 1'b1, NODE, 8'h10, 32'hDEAD_BEEF));

        // Core reset: the access is passed on undone, and registers reset
        core_rst_n = 1'b0;
        access("during core reset", 2'd2, 1'b0, NODE, 8'h10, 32'h8888_8888, make_packet(2'd2, 1'b0, NODE, 8'h10, 32'h8888_8888));
        fork
            begin
                @(negedge ring_clk);
                core_rst_n = 1'b1;
            end
            send(make_packet(2'd1, 1'b0, NODE, 8'h10, 32'h0));
        join
        expect_packet("first cycle after core reset", make_packet(2'd1, 1'b1, NODE, 8'h10, 32'h0));

        if (errors == 0) begin
            $display("PASS ring_node_tb");
        end else begin
            $display("FAIL ring_node_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(20000000);
        $display("FAIL ring_node_tb: watchdog");
        $finish;
    end

endmodule
