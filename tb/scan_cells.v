// Clock gate model for the project's own Verilator simulations.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    // The enable latch is open while the clock is low.
    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
