// Pins of the remote end of one link
module ccm_link_agent #(
    parameter int PORT = 0
) (
    input  logic         rx_fclk,
    output logic [255:0] rx_data,
    input  logic         tx_fclk,
    input  logic [255:0] tx_data
);

    import ccm_tb_pkg::*;

    initial begin
        rx_data = '0;
    end

    // Receive data is centre-aligned: it changes on the falling rx_fclk edge
    always @(negedge rx_fclk) begin
        rx_data <= link_end[PORT].next_beat();
    end

    // Transmit data is taken mid-bit, on the rising tx_fclk edge
    always @(posedge tx_fclk) begin
        link_end[PORT].take_beat(tx_data);
    end

endmodule
