// Kakapo-IWU: downstream ATM-to-Ethernet interworking unit.
module kakapo_iwu (
    // CLOCKS AND RESETS
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        utp_clk,
    input  wire        utp_rst_n,

    // UTOPIA RECEIVE
    input  wire [15:0] utp_rx_data,
    input  wire        utp_rx_prty,
    input  wire        utp_rx_soc,
    input  wire        utp_rx_clav,
    output wire        utp_rx_enb_n,
    output wire [4:0]  utp_rx_addr,

    // CONFIGURATION
    input  wire        cfg_in_valid,
    input  wire [31:0] cfg_in_data,
    input  wire        cfg_in_last,
    output wire        cfg_in_ready,
    output wire        cfg_out_valid,
    output wire [31:0] cfg_out_data,
    output wire        cfg_out_last,
    input  wire        cfg_out_ready,

    // FRAME OUTPUT
    output wire        frm_valid,
    output wire [63:0] frm_data,
    output wire        frm_sop,
    output wire        frm_eop,
    output wire [3:0]  frm_bytes,
    input  wire        frm_ready,

    // MAC LOOKUP
    input  wire        lkp_req_valid,
    input  wire [47:0] lkp_req_mac,
    output wire        lkp_req_ready,
    output wire        lkp_rsp_valid,
    output wire        lkp_rsp_hit,
    output wire [7:0]  lkp_rsp_vc,

    // TEST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    parameter RX_FIFO_CELLS = 3;

    // RESETS
    wire core_port_rst_n;
    wire core_logic_rst_n;
    wire utp_port_rst_n;
    wire utp_logic_rst_n;
    wire core_utp_port_rst_n;
    wire core_utp_logic_rst_n;

    iwu_reset u_core_reset (
        .clk         (core_clk),
        .rst_pin_n   (core_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_logic_rst_n)
    );

    iwu_reset u_utp_reset (
        .clk         (utp_clk),
        .rst_pin_n   (utp_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (utp_port_rst_n),
        .logic_rst_n (utp_logic_rst_n)
    );

    iwu_reset u_core_reset_utp (
        .clk         (utp_clk),
        .rst_pin_n   (core_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (core_utp_port_rst_n),
        .logic_rst_n (core_utp_logic_rst_n)
    );

    // TABLES READY
    wire reasm_init_done;
    wire buf_init_done;
    wire encap_init_done;
    wire mac_init_done;
    wire tables_ready = reasm_init_done & buf_init_done & encap_init_done & mac_init_done;

    // REGISTER FIELDS
    wire        rx_en;
    wire [3:0]  phy_mask;
    wire        learn_en;
    wire [47:0] gw_mac;
    wire [5:0]  max_cells;
    wire [15:0] reasm_tick;
    wire [15:0] reasm_timeout;
    wire [23:0] mac_age;

    // RECEIVE TO REASSEMBLY
    wire        cell_valid;
    wire [31:0] cell_hdr;
    wire        cell_perr;
    wire [2:0]  cell_word_sel;
    wire [63:0] cell_word;
    wire        cell_pop;
    wire [2:0]  runt_count;

    // REASSEMBLY TO BUFFER MANAGER
    wire        slot_avail;
    wire [8:0]  slot_free;
    wire        slot_take;
    wire        wr_req;
    wire [8:0]  wr_slot;
    wire        wr_go;
    wire [63:0] wr_data;
    wire        link_req;
    wire [8:0]  link_from;
    wire [8:0]  link_to;
    wire        link_ack;
    wire        chain_req;
    wire [8:0]  chain_head;
    wire [8:0]  chain_tail;
    wire [5:0]  chain_cells;
    wire        chain_ack;
    wire        desc_push;
    wire [7:0]  desc_vc;
    wire [8:0]  desc_head;
    wire [8:0]  desc_tail;
    wire [5:0]  desc_cells;
    wire [10:0] desc_len;
    wire [2:0]  desc_mode;
    wire        desc_full;
    wire        close_req;
    wire [7:0]  close_vc;
    wire        close_pending;
    wire [9:0]  free_count;
    wire [4:0]  desc_count;

    // BUFFER MANAGER TO ENCAPSULATION
    wire        fr_valid;
    wire [7:0]  fr_vc;
    wire [10:0] fr_len;
    wire [2:0]  fr_mode;
    wire        fr_take;
    wire        of_valid;
    wire [63:0] of_data;
    wire        of_pop;
    wire        out_busy;
    wire [7:0]  out_vc;

    // ENCAPSULATION TO MAC LEARNING
    wire        learn_valid;
    wire [47:0] learn_mac;
    wire [7:0]  learn_vc;

    // CONFIGURATION OPERATIONS
    wire        seq_req;
    wire [1:0]  seq_op;
    wire [7:0]  seq_vc;
    wire [7:0]  seq_vpi;
    wire [15:0] seq_vci;
    wire [2:0]  seq_mode;
    wire        seq_done;
    wire [3:0]  seq_status;
    wire [63:0] seq_rdata;
    wire        sess_req;
    wire        sess_we;
    wire [7:0]  sess_vc;
    wire [63:0] sess_wdata;
    wire        sess_done;
    wire [63:0] sess_rdata;
    wire        mac_req;
    wire [2:0]  mac_op;
    wire [9:0]  mac_addr;
    wire [47:0] mac_wmac;
    wire [7:0]  mac_wvc;
    wire        mac_wstatic;
    wire        mac_done;
    wire [3:0]  mac_status;
    wire [63:0] mac_rdata;

    // COUNTER EVENTS
    wire cnt_cells;
    wire cnt_parity;
    wire cnt_idle;
    wire cnt_oam;
    wire cnt_miss;
    wire cnt_crc;
    wire cnt_length;
    wire cnt_oversize;
    wire cnt_buf_full;
    wire cnt_desc_full;
    wire cnt_timeout;
    wire cnt_frames;
    wire cnt_encap;
    wire cnt_closed;
    wire cnt_learn_drop;

    // RECEIVE
    iwu_rx #(
        .RX_FIFO_CELLS (RX_FIFO_CELLS)
    ) u_rx (
        .utp_clk             (utp_clk),
        .utp_rst_n           (utp_logic_rst_n),
        .utp_port_rst_n      (utp_port_rst_n),
        .utp_core_rst_n      (core_utp_logic_rst_n),
        .utp_core_port_rst_n (core_utp_port_rst_n),
        .scan_en             (scan_en),
        .utp_rx_data         (utp_rx_data),
        .utp_rx_prty         (utp_rx_prty),
        .utp_rx_soc          (utp_rx_soc),
        .utp_rx_clav         (utp_rx_clav),
        .utp_rx_enb_n        (utp_rx_enb_n),
        .utp_rx_addr         (utp_rx_addr),
        .clk                 (core_clk),
        .rst_n               (core_logic_rst_n),
        .tables_ready        (tables_ready),
        .rx_en               (rx_en),
        .phy_mask            (phy_mask),
        .cell_valid          (cell_valid),
        .cell_hdr            (cell_hdr),
        .cell_perr           (cell_perr),
        .cell_word_sel       (cell_word_sel),
        .cell_word           (cell_word),
        .cell_pop            (cell_pop),
        .runt_count          (runt_count)
    );

    // LOOKUP AND REASSEMBLY
    iwu_reasm u_reasm (
        .clk           (core_clk),
        .rst_n         (core_logic_rst_n),
        .scan_en       (scan_en),
        .cell_valid    (cell_valid),
        .cell_hdr      (cell_hdr),
        .cell_perr     (cell_perr),
        .cell_word_sel (cell_word_sel),
        .cell_word     (cell_word),
        .cell_pop      (cell_pop),
        .slot_avail    (slot_avail),
        .slot_free     (slot_free),
        .free_count    (free_count),
        .slot_take     (slot_take),
        .wr_req        (wr_req),
        .wr_slot       (wr_slot),
        .wr_go         (wr_go),
        .wr_data       (wr_data),
        .link_req      (link_req),
        .link_from     (link_from),
        .link_to       (link_to),
        .link_ack      (link_ack),
        .chain_req     (chain_req),
        .chain_head    (chain_head),
        .chain_tail    (chain_tail),
        .chain_cells   (chain_cells),
        .chain_ack     (chain_ack),
        .desc_push     (desc_push),
        .desc_vc       (desc_vc),
        .desc_head     (desc_head),
        .desc_tail     (desc_tail),
        .desc_cells    (desc_cells),
        .desc_len      (desc_len),
        .desc_mode     (desc_mode),
        .desc_full     (desc_full),
        .close_req     (close_req),
        .close_vc      (close_vc),
        .seq_req       (seq_req),
        .seq_op        (seq_op),
        .seq_vc        (seq_vc),
        .seq_vpi       (seq_vpi),
        .seq_vci       (seq_vci),
        .seq_mode      (seq_mode),
        .seq_done      (seq_done),
        .seq_status    (seq_status),
        .seq_rdata     (seq_rdata),
        .max_cells     (max_cells),
        .reasm_tick    (reasm_tick),
        .reasm_timeout (reasm_timeout),
        .cnt_cells     (cnt_cells),
        .cnt_parity    (cnt_parity),
        .cnt_idle      (cnt_idle),
        .cnt_oam       (cnt_oam),
        .cnt_miss      (cnt_miss),
        .cnt_crc       (cnt_crc),
        .cnt_length    (cnt_length),
        .cnt_oversize  (cnt_oversize),
        .cnt_buf_full  (cnt_buf_full),
        .cnt_desc_full (cnt_desc_full),
        .cnt_timeout   (cnt_timeout),
        .init_done     (reasm_init_done)
    );

    // BUFFER MANAGER
    iwu_buf u_buf (
        .clk           (core_clk),
        .rst_n         (core_logic_rst_n),
        .scan_en       (scan_en),
        .init_done     (buf_init_done),
        .slot_avail    (slot_avail),
        .slot_free     (slot_free),
        .slot_take     (slot_take),
        .wr_req        (wr_req),
        .wr_slot       (wr_slot),
        .wr_go         (wr_go),
        .wr_data       (wr_data),
        .link_req      (link_req),
        .link_from     (link_from),
        .link_to       (link_to),
        .link_ack      (link_ack),
        .chain_req     (chain_req),
        .chain_head    (chain_head),
        .chain_tail    (chain_tail),
        .chain_cells   (chain_cells),
        .chain_ack     (chain_ack),
        .desc_push     (desc_push),
        .desc_vc       (desc_vc),
        .desc_head     (desc_head),
        .desc_tail     (desc_tail),
        .desc_cells    (desc_cells),
        .desc_len      (desc_len),
        .desc_mode     (desc_mode),
        .desc_full     (desc_full),
        .close_req     (close_req),
        .close_vc      (close_vc),
        .close_pending (close_pending),
        .fr_valid      (fr_valid),
        .fr_vc         (fr_vc),
        .fr_len        (fr_len),
        .fr_mode       (fr_mode),
        .fr_take       (fr_take),
        .of_valid      (of_valid),
        .of_data       (of_data),
        .of_pop        (of_pop),
        .out_busy      (out_busy),
        .out_vc        (out_vc),
        .cnt_closed    (cnt_closed),
        .free_count    (free_count),
        .desc_count    (desc_count)
    );

    // ENCAPSULATION AND FRAME OUTPUT
    iwu_encap u_encap (
        .clk         (core_clk),
        .rst_n       (core_logic_rst_n),
        .port_rst_n  (core_port_rst_n),
        .scan_en     (scan_en),
        .init_done   (encap_init_done),
        .gw_mac      (gw_mac),
        .learn_en    (learn_en),
        .fr_valid    (fr_valid),
        .fr_vc       (fr_vc),
        .fr_len      (fr_len),
        .fr_mode     (fr_mode),
        .fr_take     (fr_take),
        .of_valid    (of_valid),
        .of_data     (of_data),
        .of_pop      (of_pop),
        .out_busy    (out_busy),
        .out_vc      (out_vc),
        .learn_valid (learn_valid),
        .learn_mac   (learn_mac),
        .learn_vc    (learn_vc),
        .sess_req    (sess_req),
        .sess_we     (sess_we),
        .sess_vc     (sess_vc),
        .sess_wdata  (sess_wdata),
        .sess_done   (sess_done),
        .sess_rdata  (sess_rdata),
        .frm_valid   (frm_valid),
        .frm_data    (frm_data),
        .frm_sop     (frm_sop),
        .frm_eop     (frm_eop),
        .frm_bytes   (frm_bytes),
        .frm_ready   (frm_ready),
        .cnt_frames  (cnt_frames),
        .cnt_encap   (cnt_encap)
    );

    // MAC LEARNING AND LOOKUP
    iwu_mac u_mac (
        .clk            (core_clk),
        .rst_n          (core_logic_rst_n),
        .port_rst_n     (core_port_rst_n),
        .scan_en        (scan_en),
        .init_done      (mac_init_done),
        .tables_ready   (tables_ready),
        .mac_age        (mac_age),
        .learn_valid    (learn_valid),
        .learn_mac      (learn_mac),
        .learn_vc       (learn_vc),
        .mac_req        (mac_req),
        .mac_op         (mac_op),
        .mac_addr       (mac_addr),
        .mac_wmac       (mac_wmac),
        .mac_wvc        (mac_wvc),
        .mac_wstatic    (mac_wstatic),
        .mac_done       (mac_done),
        .mac_status     (mac_status),
        .mac_rdata      (mac_rdata),
        .lkp_req_valid  (lkp_req_valid),
        .lkp_req_mac    (lkp_req_mac),
        .lkp_req_ready  (lkp_req_ready),
        .lkp_rsp_valid  (lkp_rsp_valid),
        .lkp_rsp_hit    (lkp_rsp_hit),
        .lkp_rsp_vc     (lkp_rsp_vc),
        .cnt_learn_drop (cnt_learn_drop)
    );

    // CONFIGURATION
    iwu_cfg u_cfg (
        .clk            (core_clk),
        .rst_n          (core_logic_rst_n),
        .port_rst_n     (core_port_rst_n),
        .scan_en        (scan_en),
        .cfg_in_valid   (cfg_in_valid),
        .cfg_in_data    (cfg_in_data),
        .cfg_in_last    (cfg_in_last),
        .cfg_in_ready   (cfg_in_ready),
        .cfg_out_valid  (cfg_out_valid),
        .cfg_out_data   (cfg_out_data),
        .cfg_out_last   (cfg_out_last),
        .cfg_out_ready  (cfg_out_ready),
        .tables_ready   (tables_ready),
        .seq_req        (seq_req),
        .seq_op         (seq_op),
        .seq_vc         (seq_vc),
        .seq_vpi        (seq_vpi),
        .seq_vci        (seq_vci),
        .seq_mode       (seq_mode),
        .seq_done       (seq_done),
        .seq_status     (seq_status),
        .seq_rdata      (seq_rdata),
        .sess_req       (sess_req),
        .sess_we        (sess_we),
        .sess_vc        (sess_vc),
        .sess_wdata     (sess_wdata),
        .sess_done      (sess_done),
        .sess_rdata     (sess_rdata),
        .mac_req        (mac_req),
        .mac_op         (mac_op),
        .mac_addr       (mac_addr),
        .mac_wmac       (mac_wmac),
        .mac_wvc        (mac_wvc),
        .mac_wstatic    (mac_wstatic),
        .mac_done       (mac_done),
        .mac_status     (mac_status),
        .mac_rdata      (mac_rdata),
        .close_pending  (close_pending),
        .rx_en          (rx_en),
        .phy_mask       (phy_mask),
        .learn_en       (learn_en),
        .gw_mac         (gw_mac),
        .max_cells      (max_cells),
        .reasm_tick     (reasm_tick),
        .reasm_timeout  (reasm_timeout),
        .mac_age        (mac_age),
        .free_count     (free_count),
        .desc_count     (desc_count),
        .runt_count     (runt_count),
        .cnt_cells      (cnt_cells),
        .cnt_parity     (cnt_parity),
        .cnt_idle       (cnt_idle),
        .cnt_oam        (cnt_oam),
        .cnt_miss       (cnt_miss),
        .cnt_frames     (cnt_frames),
        .cnt_crc        (cnt_crc),
        .cnt_length     (cnt_length),
        .cnt_oversize   (cnt_oversize),
        .cnt_buf_full   (cnt_buf_full),
        .cnt_desc_full  (cnt_desc_full),
        .cnt_timeout    (cnt_timeout),
        .cnt_encap      (cnt_encap),
        .cnt_closed     (cnt_closed),
        .cnt_learn_drop (cnt_learn_drop)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 8'd0;

endmodule
