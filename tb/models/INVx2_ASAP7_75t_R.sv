// Behavioural inverter for quick simulation outside sign-off, which
// models the kit cell itself
module INVx2_ASAP7_75t_R (
    input  logic A,
    output logic Y
);

    assign Y = ~A;

endmodule
