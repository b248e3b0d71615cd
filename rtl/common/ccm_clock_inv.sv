// Clock inverter, a kit cell so that synthesis keeps it and the flow can find it
module ccm_clock_inv (
    input  logic clk,
    output logic clk_n
);

    INVx2_ASAP7_75t_R u_inv (
        .A(clk),
        .Y(clk_n)
    );

endmodule
