// Scan capture testbench: compares single-domain captures of the scanned netlist with the netlist without scan.
`timescale 1ns / 1ps
module scan_capture_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 40.0;
    localparam INPUTS = 104;
    localparam OUTPUTS = 123;

    // MASK CLASSES
    localparam MASK_NONE = 0;
    localparam MASK_SYNC = 1;
    localparam MASK_READ = 2;
    localparam MASK_SRAM = 3;

    // FLOPS, SPARES, LONGEST, PATTERNS, LENGTHS and CLASSES of the netlist,
    // and the tasks deposit, read_reference, clear_spares and check_spares,
    // written by scripts/scan_capture
    `include "scan_capture_sizes.vh"

    reg loaded   [0:FLOPS-1];   // pattern in the chains
    reg expected [0:FLOPS-1];   // reference after capture
    reg next     [0:FLOPS-1];   // pattern being shifted in
    integer spare_errors;       // spare registers out of reset or not 0

    `include "scan_capture_tasks.vh"

    reg               core_clk;
    reg               utp_clk;
    reg               reference_core_clk;
    reg               reference_utp_clk;
    reg               scan_en;
    reg  [7:0]        scan_in;
    wire [7:0]        scan_out;
    reg  [INPUTS-1:0] inputs;

    // DUT
    wire [OUTPUTS-1:0] outputs;

    kakapo_iwu dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .utp_clk       (utp_clk),
        .utp_rst_n     (1'b1),
        .utp_rx_data   (inputs[15:0]),
        .utp_rx_prty   (inputs[16]),
        .utp_rx_soc    (inputs[17]),
        .utp_rx_clav   (inputs[18]),
        .utp_rx_enb_n  (outputs[0]),
        .utp_rx_addr   (outputs[5:1]),
        .cfg_in_valid  (inputs[19]),
        .cfg_in_data   (inputs[51:20]),
        .cfg_in_last   (inputs[52]),
        .cfg_in_ready  (outputs[6]),
        .cfg_out_valid (outputs[7]),
        .cfg_out_data  (outputs[39:8]),
        .cfg_out_last  (outputs[40]),
        .cfg_out_ready (inputs[53]),
        .frm_valid     (outputs[41]),
        .frm_data      (outputs[105:42]),
        .frm_sop       (outputs[106]),
        .frm_eop       (outputs[107]),
        .frm_bytes     (outputs[111:108]),
        .frm_ready     (inputs[54]),
        .lkp_req_valid (inputs[55]),
        .lkp_req_mac   (inputs[103:56]),
        .lkp_req_ready (outputs[112]),
        .lkp_rsp_valid (outputs[113]),
        .lkp_rsp_hit   (outputs[114]),
        .lkp_rsp_vc    (outputs[122:115]),
        .test_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // REFERENCE
    // Clocked only at capture. Its scan ports are unused ties.
    wire [OUTPUTS-1:0] reference_outputs;
    wire [7:0]         reference_scan_out;

    kakapo_iwu_reference reference (
        .core_clk      (reference_core_clk),
        .core_rst_n    (1'b1),
        .utp_clk       (reference_utp_clk),
        .utp_rst_n     (1'b1),
        .utp_rx_data   (inputs[15:0]),
        .utp_rx_prty   (inputs[16]),
        .utp_rx_soc    (inputs[17]),
        .utp_rx_clav   (inputs[18]),
        .utp_rx_enb_n  (reference_outputs[0]),
        .utp_rx_addr   (reference_outputs[5:1]),
        .cfg_in_valid  (inputs[19]),
        .cfg_in_data   (inputs[51:20]),
        .cfg_in_last   (inputs[52]),
        .cfg_in_ready  (reference_outputs[6]),
        .cfg_out_valid (reference_outputs[7]),
        .cfg_out_data  (reference_outputs[39:8]),
        .cfg_out_last  (reference_outputs[40]),
        .cfg_out_ready (inputs[53]),
        .frm_valid     (reference_outputs[41]),
        .frm_data      (reference_outputs[105:42]),
        .frm_sop       (reference_outputs[106]),
        .frm_eop       (reference_outputs[107]),
        .frm_bytes     (reference_outputs[111:108]),
        .frm_ready     (inputs[54]),
        .lkp_req_valid (inputs[55]),
        .lkp_req_mac   (inputs[103:56]),
        .lkp_req_ready (reference_outputs[112]),
        .lkp_rsp_valid (reference_outputs[113]),
        .lkp_rsp_hit   (reference_outputs[114]),
        .lkp_rsp_vc    (reference_outputs[122:115]),
        .test_mode     (1'b1),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (reference_scan_out)
    );

    // RANDOM BITS
    reg [31:0] state;

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] next_value;
        begin
            next_value = value ^ (value << 13);
            next_value = next_value ^ (next_value >> 17);
            xorshift = next_value ^ (next_value << 5);
        end
    endfunction

    task random_bit;
        output bit_value;
        begin
            state = xorshift(state);
            bit_value = state[31];
        end
    endtask

    // CHAIN ORDER
    // Flop index = chain offset + position, position 0 next to scan_in.
    integer length [0:CHAINS-1];
    integer offset [0:CHAINS-1];
    integer chain;
    integer index;

    function [3:0] flop_class;
        input integer flop;
        begin
            flop_class = CLASSES[4 * flop +: 4];
        end
    endfunction

    // COUNTS OF THE PATTERN BEING UNLOADED
    integer captured_bits;
    integer held_bits;
    integer masked [1:3];
    integer errors;
    integer output_errors;
    integer bench_errors;

    // SHIFT
    // Shifts the next pattern in and the last capture out. A bit is applied
    // and scan_out compared while both clocks are low, so the bit at
    // position p of a chain of length L comes out before edge L - 1 - p.
    integer cycle;
    integer position;
    integer pattern;
    reg     domain_utp;      // domain of the pattern being unloaded
    reg     unloading;
    reg     bit_value;
    reg [3:0] code;

    task shift;
        begin
            scan_en = 1'b1;
            #(PERIOD / 2);
            for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (unloading && cycle < length[chain]) begin
                        index = offset[chain] + length[chain] - 1 - cycle;
                        code = flop_class(index);
                        if (code[0] == domain_utp && code[3:1] != MASK_NONE)
                            masked[code[3:1]] = masked[code[3:1]] + 1;
                        else begin
                            if (code[0] == domain_utp)
                                captured_bits = captured_bits + 1;
                            else
                                held_bits = held_bits + 1;
                            if (scan_out[chain] !== expected[index]) begin
                                errors = errors + 1;
                                $display("MISMATCH pattern %0d %0s flop %0d captured %b expected %b loaded %b",
                                         pattern - 1, domain_utp ? "utp" : "core", index, scan_out[chain],
                                         expected[index], loaded[index]);
                            end
                        end
                    end
                    position = LONGEST - 1 - cycle;
                    if (position < length[chain])
                        scan_in[chain] = next[offset[chain] + position];
                    else
                        scan_in[chain] = 1'b0;
                end
                #(PERIOD / 2);
                core_clk = 1'b1;
                utp_clk = 1'b1;
                #(PERIOD / 2);
                core_clk = 1'b0;
                utp_clk = 1'b0;
            end
            if (unloading)
                $display("PATTERN %0d %0s captured %0d held %0d sync %0d read %0d sram %0d errors %0d outputs %0d output_errors %0d",
                         pattern - 1, domain_utp ? "utp" : "core", captured_bits, held_bits,
                         masked[MASK_SYNC], masked[MASK_READ], masked[MASK_SRAM], errors, OUTPUTS, output_errors);
        end
    endtask

    // CAPTURE
    // The reference gets the loaded state by name, the same inputs and one
    // edge of the same clock. Flops of the other domain must hold.
    integer deposit_errors;
    integer hold_errors;
    reg [31:0] seed;

    task capture;
        input utp;
        begin
            scan_en = 1'b0;
            #(PERIOD);

            for (index = 0; index < INPUTS; index = index + 1) begin
                random_bit(bit_value);
                inputs[index] = bit_value;
            end
            deposit;
            #1;
            read_reference;
            deposit_errors = 0;
            for (index = 0; index < FLOPS; index = index + 1)
                if (expected[index] !== loaded[index])
                    deposit_errors = deposit_errors + 1;
            if (deposit_errors) begin
                $display("BENCH FAIL pattern %0d: %0d reference flops did not take the loaded state", pattern, deposit_errors);
                bench_errors = bench_errors + 1;
            end

            // Primary outputs before the pulse
            #(PERIOD / 2 - 1);
            output_errors = 0;
            for (index = 0; index < OUTPUTS; index = index + 1)
                if (outputs[index] !== reference_outputs[index]) begin
                    output_errors = output_errors + 1;
                    $display("OUTPUT pattern %0d bit %0d netlist %b reference %b", pattern, index, outputs[index],
                             reference_outputs[index]);
                end

            if (utp) begin
                utp_clk = 1'b1;
                reference_utp_clk = 1'b1;
            end else begin
                core_clk = 1'b1;
                reference_core_clk = 1'b1;
            end
            #(PERIOD / 2);
            core_clk = 1'b0;
            utp_clk = 1'b0;
            reference_core_clk = 1'b0;
            reference_utp_clk = 1'b0;
            #(PERIOD / 2);

            read_reference;
            hold_errors = 0;
            for (index = 0; index < FLOPS; index = index + 1) begin
                code = flop_class(index);
                if (code[0] != utp && expected[index] !== loaded[index])
                    hold_errors = hold_errors + 1;
            end
            if (hold_errors) begin
                $display("BENCH FAIL pattern %0d: %0d reference flops of the other domain changed", pattern, hold_errors);
                bench_errors = bench_errors + 1;
            end

            // Spare registers
            check_spares(pattern);
            $display("SPARES pattern %0d checked %0d errors %0d", pattern, SPARES, spare_errors);
        end
    endtask

    // PATTERNS
    // Even patterns capture on core_clk, odd ones on utp_clk. The last
    // shift only unloads.
    initial begin
        core_clk = 1'b0;
        utp_clk = 1'b0;
        reference_core_clk = 1'b0;
        reference_utp_clk = 1'b0;
        scan_en = 1'b1;
        scan_in = 8'd0;
        inputs = {INPUTS{1'b0}};
        bench_errors = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 32'h5ca9c0de;
        state = seed;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = LENGTHS[16 * chain +: 16];
            offset[chain] = chain == 0 ? 0 : offset[chain - 1] + length[chain - 1];
        end
        if (offset[CHAINS - 1] + length[CHAINS - 1] != FLOPS) begin
            $display("BENCH FAIL chain lengths add up to %0d, not %0d flops", offset[CHAINS - 1] + length[CHAINS - 1], FLOPS);
            $finish;
        end
        #(PERIOD);
        clear_spares;

        unloading = 1'b0;
        domain_utp = 1'b0;
        for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin
            for (index = 0; index < FLOPS; index = index + 1) begin
                random_bit(bit_value);
                next[index] = bit_value;
            end
            captured_bits = 0;
            held_bits = 0;
            masked[MASK_SYNC] = 0;
            masked[MASK_READ] = 0;
            masked[MASK_SRAM] = 0;
            errors = 0;
            shift;
            if (pattern < PATTERNS) begin
                for (index = 0; index < FLOPS; index = index + 1)
                    loaded[index] = next[index];
                domain_utp = pattern % 2;
                capture(domain_utp);
                unloading = 1'b1;
            end
        end
        if (bench_errors)
            $display("BENCH FAIL %0d bench errors", bench_errors);
        $display("BENCH DONE");
        $finish;
    end

endmodule
