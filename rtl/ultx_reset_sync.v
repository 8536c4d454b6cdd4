// Reset synchronizer: asynchronous assert, synchronous release.
// Both stages are DFFASRHQN cells and stay out of the scan chains.
module ultx_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    output wire rst_n
);

    wire first_qn;
    wire second_qn;

    // first stage is set while the pin is low, so its QN reads 0
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b0),
        .SETN   (reset_pin_n),
        .RESETN (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .SETN   (1'b1),
        .RESETN (reset_pin_n),
        .QN     (second_qn)
    );

    assign rst_n = ~second_qn;

endmodule
