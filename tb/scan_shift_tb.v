// Scan shift testbench: flushes a pattern through every chain of the netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

    localparam CHAINS  = 8;
    localparam PATTERN = 300;
    localparam PERIOD  = 40.0;

    reg        shift_clk;
    reg        scan_en;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    // FUNCTIONAL PORTS
    // Held idle: resets high, so in test mode no flop is cleared.
    wire [31:0] cfg_out_data;
    wire [63:0] frm_data;
    wire [3:0]  frm_bytes;
    wire [7:0]  lkp_rsp_vc;
    wire [4:0]  utp_rx_addr;
    wire        utp_rx_enb_n, cfg_in_ready, cfg_out_valid, cfg_out_last;
    wire        frm_valid, frm_sop, frm_eop, lkp_req_ready, lkp_rsp_valid, lkp_rsp_hit;

    kakapo_iwu dut (
        .core_clk      (shift_clk),
        .core_rst_n    (1'b1),
        .utp_clk       (shift_clk),
        .utp_rst_n     (1'b1),
        .utp_rx_data   (16'd0),
        .utp_rx_prty   (1'b0),
        .utp_rx_soc    (1'b0),
        .utp_rx_clav   (1'b0),
        .utp_rx_enb_n  (utp_rx_enb_n),
        .utp_rx_addr   (utp_rx_addr),
        .cfg_in_valid  (1'b0),
        .cfg_in_data   (32'd0),
        .cfg_in_last   (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_last  (cfg_out_last),
        .cfg_out_ready (1'b0),
        .frm_valid     (frm_valid),
        .frm_data      (frm_data),
        .frm_sop       (frm_sop),
        .frm_eop       (frm_eop),
        .frm_bytes     (frm_bytes),
        .frm_ready     (1'b0),
        .lkp_req_valid (1'b0),
        .lkp_req_mac   (48'd0),
        .lkp_req_ready (lkp_req_ready),
        .lkp_rsp_valid (lkp_rsp_valid),
        .lkp_rsp_hit   (lkp_rsp_hit),
        .lkp_rsp_vc    (lkp_rsp_vc),
        .test_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CHAIN LENGTHS
    integer length [0:CHAINS-1];
    integer longest;
    integer chain;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length[chain] = 0;
        if (!$value$plusargs("length0=%d", length[0])) length[0] = -1;
        if (!$value$plusargs("length1=%d", length[1])) length[1] = -1;
        if (!$value$plusargs("length2=%d", length[2])) length[2] = -1;
        if (!$value$plusargs("length3=%d", length[3])) length[3] = -1;
        if (!$value$plusargs("length4=%d", length[4])) length[4] = -1;
        if (!$value$plusargs("length5=%d", length[5])) length[5] = -1;
        if (!$value$plusargs("length6=%d", length[6])) length[6] = -1;
        if (!$value$plusargs("length7=%d", length[7])) length[7] = -1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // PATTERN
    // One 16-bit LFSR per chain, seeded apart, gives the bits shifted in.
    reg [15:0] lfsr [0:CHAINS-1];
    reg        sent [0:CHAINS-1][0:4095];

    function [15:0] lfsr_next;
        input [15:0] value;
        begin
            lfsr_next = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
        end
    endfunction

    // SHIFT
    // Both clocks from one source at the shift period. A bit is applied
    // on the falling edge, and scan_out is compared on the next falling
    // edge, so bit k comes out after the rising edge k + length - 1.
    integer cycle;
    integer errors [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer failed;
    integer first;
    reg     expected;

    initial begin
        shift_clk = 1'b0;
        scan_en = 1'b1;
        scan_in = 8'd0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 16'hace1 ^ (16'd4099 * (chain + 1));
            errors[chain] = 0;
            compared[chain] = 0;
        end
        #(PERIOD);
        if (longest + PATTERN > 4096) begin
            $display("SCAN FAIL chains longer than the bench holds");
            $finish;
        end
        for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    first = cycle - length[chain];
                    expected = sent[chain][first];
                    if (first < PATTERN) begin
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] !== expected) begin
                            if (errors[chain] < 3)
                                $display("chain %0d: bit %0d came out as %b after %0d shifts, %b expected",
                                         chain, first, scan_out[chain], length[chain], expected);
                            errors[chain] = errors[chain] + 1;
                        end
                    end
                end
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = lfsr_next(lfsr[chain]);
            end
            #(PERIOD / 2) shift_clk = 1'b1;
            #(PERIOD / 2) shift_clk = 1'b0;
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] == 0 && compared[chain] == PATTERN)
                $display("PASS chain %0d: %0d bits through %0d flops", chain, compared[chain], length[chain]);
            else begin
                $display("FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors[chain], compared[chain], length[chain]);
                failed = failed + 1;
            end
        end
        if (failed)
            $display("SCAN FAIL %0d chains", failed);
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
