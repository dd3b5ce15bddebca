// Reset sequencer for one pin in one clock domain.
module iwu_reset (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire port_rst_n,     // handshake flops at the pins
    output wire logic_rst_n     // everything behind them
);

    wire pin_sync_n;
    reg  logic_stage_n;

    // Both edges of the pin are synchronized, so the ports change only on
    // a clock edge and a pin that falls just before an edge is harmless.
    iwu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_pin_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (rst_pin_n),
        .sync_out (pin_sync_n)
    );

    always @(posedge clk)
        logic_stage_n <= pin_sync_n;

    // Ports idle one cycle before the logic enters reset, and leave reset
    // together with it.
    assign port_rst_n  = test_mode ? rst_pin_n : (pin_sync_n & logic_stage_n);
    assign logic_rst_n = test_mode ? rst_pin_n : logic_stage_n;

endmodule
