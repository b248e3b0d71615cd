// Simulation model of the 64x256 SRAM macro, whose kit model is an empty stub.
// A read returns the word as it was before a write in the same cycle, and
// the output is unknown after a cycle without ce, as in the kit's other models.
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] mem [64];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
