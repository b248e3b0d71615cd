// Top registers of ring node 4
module ccm_top_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic [9:0]  tracker_free,
    input  logic [8:0]  lines_free,
    input  logic [5:0]  retry_waiting,
    input  logic [5:0]  reservations,
    input  logic [31:0] mesh_out_flits
);

    localparam logic [7:0] ADDR_TRACKER_FREE   = 8'h00;
    localparam logic [7:0] ADDR_LINES_FREE     = 8'h04;
    localparam logic [7:0] ADDR_RETRY_WAITING  = 8'h08;
    localparam logic [7:0] ADDR_MESH_OUT_FLITS = 8'h0C;
    localparam logic [7:0] ADDR_SCRATCH        = 8'h10;

    logic        served;
    logic        access;
    logic [31:0] scratch;
    logic [31:0] read_value;

    // One access per request, even if the request is still high after the ack
    assign access = reg_req && !served;

    always_comb begin
        case (reg_addr)
            ADDR_TRACKER_FREE:   read_value = {22'd0, tracker_free};
            ADDR_LINES_FREE:     read_value = {23'd0, lines_free};
            ADDR_RETRY_WAITING:  read_value = {18'd0, reservations, 2'd0, retry_waiting};
            ADDR_MESH_OUT_FLITS: read_value = mesh_out_flits;
            ADDR_SCRATCH:        read_value = scratch;
            default:             read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            served <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            scratch <= '0;
        end else begin
            served <= reg_req && (served || access);
            reg_ack <= access;
            if (access) begin
                reg_rdata <= reg_write ? reg_wdata : read_value;
            end
            if (access && reg_write && (reg_addr == ADDR_SCRATCH)) begin
                scratch <= reg_wdata;
            end
        end
    end

endmodule
