// Single-port 256x64 kit SRAM with its read data registered at the pins.
module iwu_sram_256x64 (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             req,       // access this cycle
    input  wire             we,        // write, else read
    input  wire [7:0]       addr,
    input  wire [63:0]      wdata,
    input  wire [63:0]      wmask,     // per-bit write enable
    output reg  [63:0]      rdata      // read data, two cycles after req
);

    wire [63:0] dout;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (req),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ DATA
    // The macro drives a new word only in the cycle after a read and holds
    // it through writes and idle cycles, so the flops load in that cycle
    // alone. Its clock-to-output uses most of the period, so the output
    // goes straight into these flops and nothing else.
    reg  read_issued;
    wire rdata_clk;

    always @(posedge clk)
        read_issued <= req & ~we;

    iwu_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk)
        rdata <= dout;

endmodule
