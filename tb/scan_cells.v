// Clock gate model for the scan shift simulation, which Liberty's statetable leaves out.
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
