// Register ring master: posts packets at ring_in and checks them at ring_out
module ccm_ring_agent (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    import ccm_tb_pkg::*;

    // Five nodes of 10 ring_clk cycles each, first byte in to first byte out
    localparam int RING_DELAY_CYCLES = 50;
    localparam int PACKET_GAP = 16;
    localparam int TIMEOUT_CYCLES = 400;

    typedef struct {
        int       id;
        bit [7:0] bytes[6];
        bit       lost_ok;
        longint   first_cycle;
    } packet_t;

    packet_t to_send[$];
    packet_t in_flight[$];
    bit [31:0] result_data[int];
    bit result_ok[int];
    bit result_done[int];
    int next_id = 0;
    bit hold = 1'b0;
    bit send_first = 1'b0;
    int idle_cycles = 100;
    int send_position = 0;
    packet_t sending;
    bit [7:0] received_bytes[6];
    int receive_position = 0;
    longint ring_cycle = 0;
    longint packets_checked = 0;
    longint packets_lost = 0;
    bit check_delay = 1'b0;
    longint delay_seen = -1;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    end

    function automatic int post(int node, bit write, bit [7:0] addr, bit [31:0] wdata,
                                int op_override = -1, bit first = 1'b0);
        packet_t packet;
        bit [1:0] op;
        op = write ? 2'd2 : 2'd1;
        if (op_override >= 0) begin
            op = 2'(op_override);
        end
        packet.id = next_id;
        next_id++;
        packet.bytes[0] = {op, 1'b0, 2'b00, 3'(node)};
        packet.bytes[1] = addr;
        packet.bytes[2] = wdata[7:0];
        packet.bytes[3] = wdata[15:8];
        packet.bytes[4] = wdata[23:16];
        packet.bytes[5] = wdata[31:24];
        packet.lost_ok = 1'b0;
        packet.first_cycle = 0;
        if (first) begin
            to_send.push_front(packet);
            send_first = 1'b1;
        end else begin
            to_send.push_back(packet);
        end
        result_done[packet.id] = 1'b0;
        result_ok[packet.id] = 1'b0;
        result_data[packet.id] = '0;
        return packet.id;
    endfunction

    // ring_rst_n loses every packet in flight
    function automatic void reset_window();
        foreach (in_flight[index]) begin
            in_flight[index].lost_ok = 1'b1;
        end
    endfunction

    task automatic collect(input int id, output bit [31:0] data, output bit ok);
        int waited;
        waited = 0;
        while (!result_done[id] && waited < TIMEOUT_CYCLES) begin
            @(posedge ring_clk);
            waited++;
        end
        if (!result_done[id]) begin
            bit lost_ok;
            lost_ok = 1'b0;
            foreach (in_flight[index]) begin
                if (in_flight[index].id == id) begin
                    lost_ok = in_flight[index].lost_ok;
                    in_flight.delete(index);
                    break;
                end
            end
            if (!lost_ok) begin
                fail($sformatf("ring: no answer to packet %0d within %0d ring cycles", id, TIMEOUT_CYCLES));
            end else begin
                packets_lost++;
            end
            result_done[id] = 1'b1;
        end
        data = result_data[id];
        ok = result_ok[id];
    endtask

    task automatic access(input int node, input bit write, input bit [7:0] addr,
                          input bit [31:0] wdata, output bit [31:0] rdata, output bit ok);
        int id;
        id = post(node, write, addr, wdata);
        collect(id, rdata, ok);
    endtask

    // Bytes change on the falling edge
    always @(negedge ring_clk) begin
        // A packet sent first after a ring reset needs no gap, since the
        // reset has emptied every node
        if (send_position == 0 && !hold && to_send.size() > 0 && (idle_cycles >= PACKET_GAP || send_first)) begin
            send_first = 1'b0;
            sending = to_send.pop_front();
            sending.first_cycle = ring_cycle + 1;
            sending.lost_ok = !ring_rst_n;
            in_flight.push_back(sending);
            send_position = 1;
        end
        if (send_position > 0) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= sending.bytes[send_position - 1];
            idle_cycles = 0;
            if (!ring_rst_n) begin
                reset_window();
            end
            if (send_position == 6) begin
                send_position = 0;
            end else begin
                send_position++;
            end
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data <= '0;
            idle_cycles++;
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
        if (ring_rst_n && $isunknown(ring_out_valid)) begin
            fail("ring_out_valid unknown out of ring reset");
        end
        // ring_out means nothing while ring_rst_n is low, and the node's
        // output register clears only on the clock edges of the reset
        if (!ring_rst_n) begin
            receive_position = 0;
        end else if (ring_out_valid) begin
            received_bytes[receive_position] = ring_out_data;
            receive_position++;
            if (receive_position == 6) begin
                receive_position = 0;
                check_packet();
            end
        end else if (receive_position != 0) begin
            if (!lost_window()) begin
                fail($sformatf("ring: packet of %0d bytes at ring_out", receive_position));
            end
            receive_position = 0;
        end
    end

    function automatic bit lost_window();
        foreach (in_flight[index]) begin
            if (in_flight[index].lost_ok) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void check_packet();
        packet_t packet;
        bit done_expected;
        bit [31:0] data;
        int node;
        int op;
        longint delay;

        // Packets lost to a ring reset are passed over
        while (in_flight.size() > 0) begin
            if (in_flight[0].bytes[0][7:6] == received_bytes[0][7:6] &&
                in_flight[0].bytes[0][4:0] == received_bytes[0][4:0] &&
                in_flight[0].bytes[1] == received_bytes[1]) begin
                break;
            end
            if (!in_flight[0].lost_ok) begin
                fail($sformatf("ring: packet %h %h at ring_out, expected one headed %h %h",
                               received_bytes[0], received_bytes[1], in_flight[0].bytes[0],
                               in_flight[0].bytes[1]));
                return;
            end
            result_done[in_flight[0].id] = 1'b1;
            packets_lost++;
            void'(in_flight.pop_front());
        end
        if (in_flight.size() == 0) begin
            fail($sformatf("ring: packet %h %h at ring_out with none outstanding", received_bytes[0],
                           received_bytes[1]));
            return;
        end
        packet = in_flight.pop_front();
        node = int'(packet.bytes[0][2:0]);
        op = int'(packet.bytes[0][7:6]);
        done_expected = node <= TOP_NODE && (op == 1 || op == 2);
        data = {received_bytes[5], received_bytes[4], received_bytes[3], received_bytes[2]};
        // Around a ring reset a node may also pass a packet on undone
        if (packet.lost_ok && !received_bytes[0][5]) begin
            done_expected = 1'b0;
        end
        if (received_bytes[0][5] != done_expected) begin
            fail($sformatf("ring: packet op %0d node %0d addr %h came back with done %b",
                           op, node, packet.bytes[1], received_bytes[0][5]));
        end
        if ((op != 1 || !received_bytes[0][5]) &&
            data != {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]}) begin
            fail($sformatf("ring: op %0d packet to node %0d changed its data bytes to %h", op, node, data));
        end

        // Counted in cycles of valid data at the pins from the first byte in
        // to the first byte out (a single flop would count one). The packet
        // is checked at its sixth byte, five cycles after its first.
        delay = ring_cycle + 1 - 5 - packet.first_cycle;
        if (!packet.lost_ok) begin
            delay_seen = delay;
        end
        if (check_delay && !packet.lost_ok && delay != RING_DELAY_CYCLES) begin
            fail($sformatf("ring: packet took %0d ring_clk cycles from ring_in to ring_out, expected %0d",
                           delay, RING_DELAY_CYCLES));
        end
        result_data[packet.id] = data;
        result_ok[packet.id] = 1'b1;
        result_done[packet.id] = 1'b1;
        packets_checked++;
    endfunction

endmodule
