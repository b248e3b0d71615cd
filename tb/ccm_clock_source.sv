// Free-running clock whose period and ppm offset may change while it runs
module ccm_clock_source #(
    parameter int ID = 0
) (
    output logic clk
);

    import ccm_tb_pkg::*;

    // Edges are placed on an absolute time line, so a ppm offset far below
    // the time step still adds up
    initial begin
        real next_edge;
        clk = 1'b0;
        #(0.01);
        #(clock_start_ns[ID]);
        next_edge = $realtime;
        forever begin
            next_edge = next_edge + clock_period_ns[ID] * (1.0 + clock_ppm[ID] * 1.0e-6) / 2.0;
            #(next_edge - $realtime);
            clk = ~clk;
        end
    end

endmodule
