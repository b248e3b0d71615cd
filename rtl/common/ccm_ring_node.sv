// Register ring stop. A six-byte packet is stored on ring_clk and sent on 10
// cycles after its first byte came in. An access for this node crosses to
// core_clk by a four-phase request and acknowledge through ccm_sync, with
// address and data held steady while the request is up and read data held
// while the acknowledge is up. An access not acknowledged in time goes on
// undone.
module ccm_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [2:0]  node_id,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    localparam logic [1:0] OP_READ = 2'd1;
    localparam logic [1:0] OP_WRITE = 2'd2;

    // Cycles after the first byte reached the second input stage
    localparam logic [3:0] PHASE_REQUEST = 4'd4;
    localparam logic [3:0] PHASE_LAST_IN = 4'd5;
    localparam logic [3:0] PHASE_OUT = 4'd7;

    // Input stages, not reset. The bytes take two stages, as long as the
    // release of ring_rst_n through its synchronizer, so a packet that
    // starts in the first cycle after ring_rst_n rises is taken whole and
    // one that started while it was low is not. A packet starts where valid
    // rises, so the tail of a packet cut by a reset is never taken for one.
    logic       in_valid_q;
    logic [7:0] in_data_q;
    logic       stage_valid;
    logic [7:0] stage_data;
    logic       stage_valid_last;

    always_ff @(posedge ring_clk) begin
        in_valid_q <= ring_in_valid;
        in_data_q <= ring_in_data;
        stage_valid <= in_valid_q;
        stage_data <= in_data_q;
        stage_valid_last <= stage_valid;
    end

    // Packet store
    logic       receiving;
    logic       packet_start;
    logic [3:0] phase;
    logic [7:0] packet [6];

    assign packet_start = stage_valid && !stage_valid_last && !receiving;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            receiving <= 1'b0;
            phase <= '0;
        end else if (packet_start) begin
            receiving <= 1'b1;
            phase <= 4'd1;
        end else if (receiving) begin
            if ((phase <= PHASE_LAST_IN) && !stage_valid) begin
                receiving <= 1'b0;
            end else if (phase == PHASE_OUT) begin
                receiving <= 1'b0;
            end
            phase <= phase + 1'b1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (packet_start) begin
            packet[0] <= stage_data;
        end else if (receiving && (phase <= PHASE_LAST_IN)) begin
            packet[phase[2:0]] <= stage_data;
        end
    end

    // Request toward the core side, raised while the last byte is still in
    // the first input stage
    logic        addressed;
    logic        ack_sync;
    logic        ack_q;
    logic        request_q;
    logic        issued;
    logic [1:0]  op;

    assign op = packet[0][7:6];
    assign addressed = ((op == OP_READ) || (op == OP_WRITE)) && !packet[0][5] && (packet[0][2:0] == node_id);

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request_q <= 1'b0;
            issued <= 1'b0;
        end else if (receiving && (phase == PHASE_REQUEST)) begin
            request_q <= addressed && stage_valid && in_valid_q && !ack_sync;
            issued <= addressed && stage_valid && in_valid_q && !ack_sync;
        end else if (receiving && (phase == PHASE_OUT)) begin
            request_q <= 1'b0;
        end else if (!receiving) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (receiving && (phase == PHASE_REQUEST)) begin
            reg_write <= (op == OP_WRITE);
            reg_addr <= packet[1];
            reg_wdata <= {in_data_q, stage_data, packet[3], packet[2]};
        end
    end

    ccm_sync u_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (ack_q),
        .q    (ack_sync)
    );

    // Packet out
    logic        done;
    logic [31:0] read_data;
    logic [7:0]  out_bytes [5];
    logic [2:0]  out_left;

    assign done = issued && ack_sync;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            out_left <= '0;
        end else if (receiving && (phase == PHASE_OUT)) begin
            ring_out_valid <= 1'b1;
            out_left <= 3'd5;
        end else if (out_left != '0) begin
            out_left <= out_left - 1'b1;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (receiving && (phase == PHASE_OUT)) begin
            ring_out_data <= {packet[0][7:6], packet[0][5] || done, packet[0][4:0]};
            out_bytes[0] <= packet[1];
            if (done && !reg_write) begin
                out_bytes[1] <= read_data[7:0];
                out_bytes[2] <= read_data[15:8];
                out_bytes[3] <= read_data[23:16];
                out_bytes[4] <= read_data[31:24];
            end else begin
                out_bytes[1] <= packet[2];
                out_bytes[2] <= packet[3];
                out_bytes[3] <= packet[4];
                out_bytes[4] <= packet[5];
            end
        end else if (out_left != '0) begin
            ring_out_data <= out_bytes[0];
            out_bytes[0] <= out_bytes[1];
            out_bytes[1] <= out_bytes[2];
            out_bytes[2] <= out_bytes[3];
            out_bytes[3] <= out_bytes[4];
        end
    end

    // Core side of the handshake
    logic request_sync;

    ccm_sync u_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (request_q),
        .q    (request_sync)
    );

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            reg_req <= 1'b0;
            ack_q <= 1'b0;
        end else if (reg_req) begin
            if (reg_ack) begin
                reg_req <= 1'b0;
                ack_q <= 1'b1;
            end
        end else if (request_sync && !ack_q) begin
            reg_req <= 1'b1;
        end else if (!request_sync) begin
            ack_q <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reg_req && reg_ack) begin
            read_data <= reg_rdata;
        end
    end

endmodule
