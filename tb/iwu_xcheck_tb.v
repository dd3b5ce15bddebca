`timescale 1ns/1ps

module iwu_xcheck_tb;

    reg core_clk;
    reg utp_clk;
    reg core_rst_n;
    reg utp_rst_n;

    initial begin
        core_clk = 1'b0;
        forever #4.255 core_clk = ~core_clk;
    end

    initial begin
        utp_clk = 1'b0;
        #3.7;
        forever #10.0 utp_clk = ~utp_clk;
    end

    wire        utp_rx_enb_n;
    wire [4:0]  utp_rx_addr;
    wire        cfg_in_ready;
    wire        cfg_out_valid;
    wire [31:0] cfg_out_data;
    wire        cfg_out_last;
    wire        frm_valid;
    wire [63:0] frm_data;
    wire        frm_sop;
    wire        frm_eop;
    wire [3:0]  frm_bytes;
    wire        lkp_req_ready;
    wire        lkp_rsp_valid;
    wire        lkp_rsp_hit;
    wire [7:0]  lkp_rsp_vc;
    wire [7:0]  scan_out;

    kakapo_iwu dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .utp_clk       (utp_clk),
        .utp_rst_n     (utp_rst_n),
        .utp_rx_data   (16'd0),
        .utp_rx_prty   (1'b1),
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
        .cfg_out_ready (1'b1),
        .frm_valid     (frm_valid),
        .frm_data      (frm_data),
        .frm_sop       (frm_sop),
        .frm_eop       (frm_eop),
        .frm_bytes     (frm_bytes),
        .frm_ready     (1'b1),
        .lkp_req_valid (1'b0),
        .lkp_req_mac   (48'd0),
        .lkp_req_ready (lkp_req_ready),
        .lkp_rsp_valid (lkp_rsp_valid),
        .lkp_rsp_hit   (lkp_rsp_hit),
        .lkp_rsp_vc    (lkp_rsp_vc),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    wire [25:0] control = {utp_rx_enb_n, utp_rx_addr, cfg_in_ready, cfg_out_valid, cfg_out_last,
                           frm_valid, frm_sop, frm_eop, lkp_req_ready, lkp_rsp_valid, lkp_rsp_hit,
                           scan_out};

    integer bad;
    integer checked;
    reg     checking;

    // Outputs are judged on the falling core edge, away from any update.
    always @(negedge core_clk) begin
        if (checking) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                bad = bad + 1;
                if (bad <= 10)
                    $display("X or Z at %t: enb_n %b addr %b cfg_in_ready %b cfg_out_valid %b cfg_out_last %b frm_valid %b sop %b eop %b lkp_req_ready %b lkp_rsp_valid %b hit %b scan_out %b",
                             $time, utp_rx_enb_n, utp_rx_addr, cfg_in_ready, cfg_out_valid, cfg_out_last,
                             frm_valid, frm_sop, frm_eop, lkp_req_ready, lkp_rsp_valid, lkp_rsp_hit, scan_out);
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        bad = 0;
        checked = 0;
        checking = 1'b0;
        core_rst_n = 1'b0;
        utp_rst_n = 1'b0;

        // Checks start once the reset synchronizers have reached every port.
        #120;
        checking = 1'b1;
        #200;
        core_rst_n = 1'b1;
        utp_rst_n = 1'b1;

        // Table clear takes 512 core cycles; the run covers it and some idle cycles beyond.
        #6000;
        if (bad == 0 && checked > 0) begin
            $display("%0d cycles checked", checked);
            $display("XCHECK PASS");
        end else begin
            $display("%0d of %0d cycles with X or Z on a control output", bad, checked);
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
