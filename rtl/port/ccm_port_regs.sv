// Port registers behind the ring node
module ccm_port_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic [1:0]  link_state,
    input  logic        rx_locked,
    input  logic        partner_locked,
    input  logic        partner_active,
    input  logic [15:0] crc_errors,
    input  logic [31:0] rx_message_count,
    input  logic [31:0] tx_message_count
);

    localparam logic [7:0] ADDR_LINK_STATUS = 8'h00;
    localparam logic [7:0] ADDR_CRC_ERRORS = 8'h04;
    localparam logic [7:0] ADDR_RX_MESSAGES = 8'h08;
    localparam logic [7:0] ADDR_TX_MESSAGES = 8'h0C;
    localparam logic [7:0] ADDR_SCRATCH = 8'h10;

    logic        access;
    logic [31:0] scratch;
    logic [31:0] read_value;

    // The ring node keeps reg_req up until it sees the acknowledge
    assign access = reg_req && !reg_ack;

    always_comb begin
        case (reg_addr)
            ADDR_LINK_STATUS: read_value = {27'd0, partner_active, partner_locked, rx_locked, link_state};
            ADDR_CRC_ERRORS:  read_value = {16'd0, crc_errors};
            ADDR_RX_MESSAGES: read_value = rx_message_count;
            ADDR_TX_MESSAGES: read_value = tx_message_count;
            ADDR_SCRATCH:     read_value = scratch;
            default:          read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            scratch <= '0;
        end else begin
            reg_ack <= access;
            if (access) begin
                reg_rdata <= read_value;
            end
            if (access && reg_write && (reg_addr == ADDR_SCRATCH)) begin
                scratch <= reg_wdata;
            end
        end
    end

endmodule
