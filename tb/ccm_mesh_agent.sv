// Pins of the socket mesh
module ccm_mesh_agent (
    input  logic         core_clk,
    input  logic         mesh_out_valid,
    input  logic [1:0]   mesh_out_class,
    input  logic [95:0]  mesh_out_hdr,
    input  logic [511:0] mesh_out_data,
    output logic [3:0]   mesh_out_ready,
    output logic         mesh_in_valid,
    output logic [1:0]   mesh_in_class,
    output logic [1:0]   mesh_in_port,
    output logic [95:0]  mesh_in_hdr,
    output logic [511:0] mesh_in_data,
    input  logic [15:0]  mesh_in_ready
);

    import ccm_tb_pkg::*;

    initial begin
        mesh_out_ready = '0;
        mesh_in_valid = 1'b0;
        mesh_in_class = '0;
        mesh_in_port = '0;
        mesh_in_hdr = '0;
        mesh_in_data = '0;
    end

    // Transfers happen on the rising edge
    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (!mesh.core_quiet) begin
            if ($isunknown(mesh_out_valid) || $isunknown(mesh_in_ready)) begin
                fail($sformatf("mesh control output unknown: mesh_out_valid %b mesh_in_ready %b",
                               mesh_out_valid, mesh_in_ready));
            end
            mesh.sample(mesh_out_valid, mesh_out_class, mesh_out_hdr, mesh_out_data, mesh_in_ready);
        end else begin
            mesh.presenting = 1'b0;
        end
    end

    // Inputs change on the falling edge, a half cycle ahead of the sample
    always @(negedge core_clk) begin
        if (mesh.core_quiet && !mesh.force_present) begin
            mesh_out_ready <= '0;
            mesh_in_valid <= 1'b0;
        end else begin
            mesh.choose(mesh_in_ready);
            mesh_out_ready <= mesh.ready_drive;
            mesh_in_valid <= mesh.presenting;
            if (mesh.presenting) begin
                mesh_in_class <= 2'(mesh.present_index % 4);
                mesh_in_port <= 2'(mesh.present_index / 4);
                mesh_in_hdr <= mesh.pending[mesh.present_index][0].hdr;
                mesh_in_data <= mesh.pending[mesh.present_index][0].data;
            end
        end
    end

endmodule
