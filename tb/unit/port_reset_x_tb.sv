// Four-state reset check of one port looped onto itself, for Icarus
`timescale 1ps / 1ps

module port_reset_x_tb;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic tx_clk = 1'b0;

    always #(444) core_clk = !core_clk;
    always #(5000) ring_clk = !ring_clk;

    initial begin
        #(233);
        forever #(500) tx_clk = !tx_clk;
    end

    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;

    logic [255:0] loop_data;
    logic         loop_clk;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [5:0]   scan_out;

    logic         up_link_active;
    logic         up_req_valid;
    logic [95:0]  up_req_hdr;
    logic         up_req_resend;
    logic         up_snp_valid;
    logic [95:0]  up_snp_hdr;
    logic         up_rsp_valid;
    logic [95:0]  up_rsp_hdr;
    logic         up_dat_valid;
    logic [7:0]   up_dat_line;
    logic         up_dat_half;
    logic [255:0] up_dat_data;
    logic         up_dathdr_valid;
    logic [95:0]  up_dathdr;
    logic [7:0]   up_dathdr_line;
    logic         up_line_want;
    logic         up_line_free_valid;
    logic [7:0]   up_line_free;
    logic         down_req_ready;
    logic         down_snp_ready;
    logic         down_rsp_ready;
    logic         down_dat_ready;

    ccm_port u_port (
        .rx_fclk(loop_clk), .rx_rst_n(rx_rst_n), .rx_data(loop_data),
        .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .tx_fclk(loop_clk), .tx_data(loop_data),
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .node_id(2'd3),
        .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(6'd0), .scan_out(scan_out),
        .up_link_active(up_link_active),
        .up_req_valid(up_req_valid), .up_req_hdr(up_req_hdr), .up_req_resend(up_req_resend), .up_req_ready(1'b1),
        .up_snp_valid(up_snp_valid), .up_snp_hdr(up_snp_hdr), .up_snp_ready(1'b1),
        .up_rsp_valid(up_rsp_valid), .up_rsp_hdr(up_rsp_hdr), .up_rsp_ready(1'b1),
        .up_dat_valid(up_dat_valid), .up_dat_line(up_dat_line), .up_dat_half(up_dat_half),
        .up_dat_data(up_dat_data), .up_dat_ready(1'b1),
        .up_dathdr_valid(up_dathdr_valid), .up_dathdr(up_dathdr), .up_dathdr_line(up_dathdr_line),
        .up_dathdr_pop(1'b0),
        .up_line_want(up_line_want), .up_line_free_valid(up_line_free_valid), .up_line_free(up_line_free),
        .down_line_grant_valid(1'b0), .down_line_grant(8'd0),
        .down_ans_valid(1'b0), .down_ans_kind(2'd0), .down_ans_tag(10'd0), .down_req_free(4'd0),
        .down_req_valid(1'b0), .down_req_hdr(96'd0), .down_req_ready(down_req_ready),
        .down_snp_valid(1'b0), .down_snp_hdr(96'd0), .down_snp_ready(down_snp_ready),
        .down_rsp_valid(1'b0), .down_rsp_hdr(96'd0), .down_rsp_ready(down_rsp_ready),
        .down_dat_valid(1'b0), .down_dat_hdr(96'd0), .down_dat_half(1'b0), .down_dat_data(256'd0),
        .down_dat_ready(down_dat_ready)
    );

    logic [22:0] controls;

    assign controls = {up_link_active, up_req_valid, up_snp_valid, up_rsp_valid, up_dat_valid, up_dathdr_valid,
                       up_line_want, up_line_free_valid, down_req_ready, down_snp_ready, down_rsp_ready,
                       down_dat_ready, ring_out_valid, scan_out, loop_clk, u_port.link_state, u_port.rx_locked,
                       u_port.tx_lanes_ready};

    int errors = 0;
    bit checking = 1'b0;
    bit reported = 1'b0;
    bit was_active = 1'b0;

    always @(posedge core_clk) begin
        if (checking && !reported && ($isunknown(controls) || $isunknown(loop_data))) begin
            $display("ERROR at %0t: unknown control output %b or transmit data", $time, controls);
            errors++;
            reported = 1'b1;
        end
        if (up_link_active === 1'b1) begin
            was_active = 1'b1;
        end
    end

    initial begin
        #(50000);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        #(30000);
        checking = 1'b1;
        #(3000000);
        if (!was_active) begin
            $display("ERROR: the looped link did not come up (state %0d)", u_port.link_state);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS port_reset_x_tb");
        end else begin
            $display("FAIL port_reset_x_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
