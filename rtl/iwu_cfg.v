// Configuration unit: request and reply packets, registers, counters and table operations.
module iwu_cfg (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,

    // PINS
    input  wire        cfg_in_valid,
    input  wire [31:0] cfg_in_data,
    input  wire        cfg_in_last,
    output reg         cfg_in_ready,
    output reg         cfg_out_valid,
    output reg  [31:0] cfg_out_data,
    output reg         cfg_out_last,
    input  wire        cfg_out_ready,

    input  wire        tables_ready,

    // REASSEMBLY
    output reg         seq_req,
    output reg  [1:0]  seq_op,
    output reg  [7:0]  seq_vc,
    output reg  [7:0]  seq_vpi,
    output reg  [15:0] seq_vci,
    output reg  [2:0]  seq_mode,
    input  wire        seq_done,
    input  wire [3:0]  seq_status,
    input  wire [63:0] seq_rdata,

    // SESSION CONTEXT
    output reg         sess_req,
    output reg         sess_we,
    output reg  [7:0]  sess_vc,
    output reg  [63:0] sess_wdata,
    input  wire        sess_done,
    input  wire [63:0] sess_rdata,

    // MAC TABLE
    output reg         mac_req,
    output reg  [2:0]  mac_op,
    output reg  [9:0]  mac_addr,
    output reg  [47:0] mac_wmac,
    output reg  [7:0]  mac_wvc,
    output reg         mac_wstatic,
    input  wire        mac_done,
    input  wire [3:0]  mac_status,
    input  wire [63:0] mac_rdata,

    input  wire        close_pending,

    // REGISTER FIELDS
    output reg         rx_en,
    output reg  [3:0]  phy_mask,
    output reg         learn_en,
    output wire [47:0] gw_mac,
    output reg  [5:0]  max_cells,
    output reg  [15:0] reasm_tick,
    output reg  [15:0] reasm_timeout,
    output reg  [23:0] mac_age,

    // STATUS AND EVENTS
    input  wire [9:0]  free_count,
    input  wire [4:0]  desc_count,
    input  wire [2:0]  runt_count,
    input  wire        cnt_cells,
    input  wire        cnt_parity,
    input  wire        cnt_idle,
    input  wire        cnt_oam,
    input  wire        cnt_miss,
    input  wire        cnt_frames,
    input  wire        cnt_crc,
    input  wire        cnt_length,
    input  wire        cnt_oversize,
    input  wire        cnt_buf_full,
    input  wire        cnt_desc_full,
    input  wire        cnt_timeout,
    input  wire        cnt_encap,
    input  wire        cnt_closed,
    input  wire        cnt_learn_drop
);

    localparam [31:0] BLOCK_ID = 32'h4B49_0100;

    localparam [3:0] OP_REG_READ   = 4'd1;
    localparam [3:0] OP_REG_WRITE  = 4'd2;
    localparam [3:0] OP_VC_OPEN    = 4'd3;
    localparam [3:0] OP_VC_CLOSE   = 4'd4;
    localparam [3:0] OP_VC_READ    = 4'd5;
    localparam [3:0] OP_MAC_READ   = 4'd6;
    localparam [3:0] OP_MAC_WRITE  = 4'd7;
    localparam [3:0] OP_MAC_DELETE = 4'd8;
    localparam [3:0] OP_MAC_FLUSH  = 4'd9;

    localparam [3:0] STATUS_DONE     = 4'd0;
    localparam [3:0] STATUS_FORMAT   = 4'd1;
    localparam [3:0] STATUS_ARGUMENT = 4'd2;
    localparam [3:0] STATUS_VC_STATE = 4'd5;

    localparam [1:0] SEQ_OPEN  = 2'd0;
    localparam [1:0] SEQ_CLOSE = 2'd1;
    localparam [1:0] SEQ_READ  = 2'd2;

    localparam [2:0] MAC_OP_READ      = 3'd0;
    localparam [2:0] MAC_OP_WRITE     = 3'd1;
    localparam [2:0] MAC_OP_DELETE    = 3'd2;
    localparam [2:0] MAC_OP_FLUSH     = 3'd3;
    localparam [2:0] MAC_OP_FLUSH_VC  = 3'd4;

    localparam [3:0] E_HEADER     = 4'd0;
    localparam [3:0] E_ARGS       = 4'd1;
    localparam [3:0] E_DISPATCH   = 4'd2;
    localparam [3:0] E_OPEN_CHECK = 4'd3;
    localparam [3:0] E_OPEN_SESS  = 4'd4;
    localparam [3:0] E_OPEN_SEQ   = 4'd5;
    localparam [3:0] E_CLOSE_SEQ  = 4'd6;
    localparam [3:0] E_CLOSE_WAIT = 4'd7;
    localparam [3:0] E_CLOSE_MAC  = 4'd8;
    localparam [3:0] E_READ_SEQ   = 4'd9;
    localparam [3:0] E_READ_SESS  = 4'd10;
    localparam [3:0] E_MAC        = 4'd11;
    localparam [3:0] E_REPLY      = 4'd12;

    localparam SKID_DEPTH = 4;

    // INPUT REGISTERS
    // Data, valid and last are taken straight from the pins. A word moved
    // when valid was high in the cycle that ready was high.
    reg        in_valid_q;
    reg [31:0] in_data_q;
    reg        in_last_q;
    reg        in_ready_q;

    always @(posedge clk)
        in_data_q <= cfg_in_data;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            in_valid_q <= 1'b0;
            in_last_q  <= 1'b0;
            in_ready_q <= 1'b0;
        end else begin
            in_valid_q <= cfg_in_valid;
            in_last_q  <= cfg_in_last;
            in_ready_q <= cfg_in_ready;
        end
    end

    wire in_push = in_valid_q & in_ready_q;

    // SKID BUFFER
    reg [1:0]  skid_write;
    reg [1:0]  skid_read;
    reg [2:0]  skid_count;

    wire [33*SKID_DEPTH-1:0] skid_words;

    wire        skid_valid = (skid_count != 3'd0);
    wire [32:0] skid_head  = skid_words[33*skid_read +: 33];
    wire [31:0] skid_data  = skid_head[31:0];
    wire        skid_last  = skid_head[32];
    wire        skid_pop;

    wire [2:0] skid_count_next = skid_count + {2'd0, in_push} - {2'd0, skid_pop};

    genvar i;
    generate
        for (i = 0; i < SKID_DEPTH; i = i + 1) begin : g_skid_word
            wire       skid_word_clk;
            reg [32:0] word;

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_push & (skid_write == i)),
                .test_enable (scan_en),
                .gated_clk   (skid_word_clk)
            );

            always @(posedge skid_word_clk)
                word <= {in_last_q, in_data_q};

            assign skid_words[33*i +: 33] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write <= 2'd0;
            skid_read  <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (in_push)
                skid_write <= skid_write + 2'd1;
            if (skid_pop)
                skid_read <= skid_read + 2'd1;
            skid_count <= skid_count_next;
        end
    end

    // Ready stays high only while the buffer keeps room for the word that
    // may be on the pins and the one after it.
    reg tables_ready_q;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cfg_in_ready <= 1'b0;
        end else begin
            cfg_in_ready <= tables_ready_q &&
                            (skid_count_next + {2'd0, cfg_in_ready} + 3'd1 <= SKID_DEPTH);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tables_ready_q <= 1'b0;
        else
            tables_ready_q <= tables_ready;
    end

    // OUTPUT REGISTER AND HOLDING REGISTER
    // cfg_out_ready reaches only these load enables. A word is pushed only
    // while the holding register is empty.
    reg        hold_valid;
    reg [31:0] hold_data;
    reg        hold_last;
    wire       push_valid;
    wire [31:0] push_data;
    wire       push_last;

    wire out_load  = ~cfg_out_valid | cfg_out_ready;
    wire hold_load = push_valid & ~out_load;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cfg_out_valid <= 1'b0;
            cfg_out_last  <= 1'b0;
            hold_valid    <= 1'b0;
            hold_last     <= 1'b0;
        end else begin
            if (out_load)
                cfg_out_valid <= hold_valid | push_valid;
            if (out_load && (hold_valid || push_valid))
                cfg_out_last <= hold_valid ? hold_last : push_last;
            if (out_load)
                hold_valid <= 1'b0;
            else if (push_valid)
                hold_valid <= 1'b1;
            if (hold_load)
                hold_last <= push_last;
        end
    end

    always @(posedge clk) begin
        if (out_load && (hold_valid || push_valid))
            cfg_out_data <= hold_valid ? hold_data : push_data;
    end

    // The holding register loads every word pushed while the output
    // register is full, whatever cfg_out_ready is, so that the pin stays off
    // the gate's enable. It is read only after a cycle with the ready low.
    wire hold_data_clk;

    iwu_clock_gate u_gate_hold_data (
        .clk         (clk),
        .enable      (push_valid & cfg_out_valid),
        .test_enable (scan_en),
        .gated_clk   (hold_data_clk)
    );

    always @(posedge hold_data_clk)
        hold_data <= push_data;

    // REGISTERS
    reg [15:0] gw_mac_high;
    reg [31:0] gw_mac_low;

    assign gw_mac = {gw_mac_high, gw_mac_low};

    // COUNTERS
    // Event pulses are registered here first, because they come from
    // every part of the block.
    reg  [15:0] event_q;
    reg  [2:0]  runt_seen;
    reg  [2:0]  runt_step;
    reg         counter_clear;

    wire [32*16-1:0] counter_values;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q   <= 16'd0;
            runt_seen <= 3'd0;
            runt_step <= 3'd0;
        end else begin
            event_q   <= {cnt_learn_drop, cnt_closed, cnt_encap, cnt_timeout,
                          cnt_desc_full, cnt_buf_full, cnt_oversize, cnt_length,
                          cnt_crc, cnt_frames, 1'b0, cnt_miss,
                          cnt_oam, cnt_idle, cnt_parity, cnt_cells};
            runt_seen <= runt_count;
            runt_step <= runt_count - runt_seen;
        end
    end

    // Each counter's clock runs only in a cycle that counts or clears.
    // A gate in front of flops with an asynchronous reset also opens while
    // the reset is asserted. A simulator applies such a reset only on its
    // falling edge or on a clock edge, and a reset held low from power-up
    // has no falling edge.
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_counter
            wire        counter_clk;
            wire [31:0] step;
            reg  [31:0] value;

            if (i == 5) begin : g_runt
                assign step = {29'd0, runt_step};
            end else begin : g_event
                assign step = {31'd0, event_q[i]};
            end

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (counter_clear | (step != 32'd0) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else if (counter_clear)
                    value <= 32'd0;
                else
                    value <= value + step;
            end

            assign counter_values[32*i +: 32] = value;
        end
    endgenerate

    // REQUEST PARSER AND OPERATIONS
    reg  [3:0]  state;
    reg  [3:0]  opcode;
    reg  [7:0]  tag;
    reg  [15:0] address;
    reg  [2:0]  arg_count;      // saturates at 4
    reg  [31:0] arg0;
    reg  [31:0] arg1;
    reg  [31:0] arg2;

    reg  [3:0]  reply_status;
    reg  [31:0] reply_word1;
    reg  [31:0] reply_word2;
    reg  [31:0] reply_word3;
    reg  [31:0] reply_word4;
    reg  [2:0]  reply_words;    // words after the header
    reg  [2:0]  reply_index;

    assign skid_pop = skid_valid && ((state == E_HEADER) || (state == E_ARGS));

    wire [2:0] args_expected = (opcode == OP_REG_WRITE)  ? 3'd1 :
                               (opcode == OP_VC_OPEN)    ? 3'd3 :
                               (opcode == OP_MAC_WRITE)  ? 3'd2 :
                               (opcode == OP_MAC_DELETE) ? 3'd2 :
                                                           3'd0;
    wire opcode_known = (opcode >= OP_REG_READ) && (opcode <= OP_MAC_FLUSH);
    wire vc_range     = (address[15:8] == 8'd0);
    wire [15:0] open_vci  = arg0[23:8];
    wire [2:0]  open_mode = arg0[2:0];
    wire open_args_ok = (open_vci != 16'd0) && (open_vci != 16'd3) && (open_vci != 16'd4) &&
                        (open_mode <= 3'd4);

    // Register read
    reg [31:0] read_value;
    reg        read_defined;

    always @(*) begin
        read_value   = 32'd0;
        read_defined = 1'b1;
        if (address[15:4] == 12'h001) begin
            read_value = counter_values[32*address[3:0] +: 32];
        end else if (address[15:4] == 12'h000) begin
            case (address[3:0])
                4'h0:    read_value = BLOCK_ID;
                4'h1:    read_value = {24'd0, phy_mask, 2'b00, learn_en, rx_en};
                4'h2:    read_value = {6'd0, free_count, 3'd0, desc_count, 7'd0, tables_ready_q};
                4'h3:    read_value = {16'd0, gw_mac_high};
                4'h4:    read_value = gw_mac_low;
                4'h5:    read_value = {26'd0, max_cells};
                4'h6:    read_value = {16'd0, reasm_tick};
                4'h7:    read_value = {16'd0, reasm_timeout};
                4'h8:    read_value = {8'd0, mac_age};
                default: read_defined = 1'b0;
            endcase
        end else begin
            read_defined = 1'b0;
        end
    end

    // Register write checks
    wire write_rw     = (address[15:4] == 12'h000) &&
                        ((address[3:0] == 4'h1) || ((address[3:0] >= 4'h3) && (address[3:0] <= 4'h8)));
    wire write_clear  = (address == 16'h000F);
    wire write_value_ok = (address[3:0] == 4'h5) ? ((arg0[5:0] != 6'd0) && (arg0[5:0] <= 6'd32)) :
                          (address[3:0] == 4'h6) ? (arg0[15:0] >= 16'd64) :
                                                   1'b1;
    wire write_ok = (write_rw && write_value_ok) || write_clear;

    // LOAD CONDITIONS
    wire header_take    = (state == E_HEADER) & skid_valid;
    wire arg_take       = (state == E_ARGS) & skid_valid;
    wire dispatch       = (state == E_DISPATCH);
    wire format_ok      = opcode_known & (arg_count == args_expected);
    wire register_write = dispatch & format_ok & (opcode == OP_REG_WRITE) & write_ok & ~write_clear;
    wire seq_start      = dispatch & format_ok & vc_range &
                          (((opcode == OP_VC_OPEN) & open_args_ok) |
                           (opcode == OP_VC_CLOSE) | (opcode == OP_VC_READ));
    wire mac_read_start = dispatch & format_ok & (opcode == OP_MAC_READ) & (address[15:10] == 6'd0);
    wire mac_change     = dispatch & format_ok & (opcode >= OP_MAC_WRITE);
    wire read_seq_done  = (state == E_READ_SEQ) & seq_done;
    wire read_sess_done = (state == E_READ_SESS) & sess_done;
    wire mac_op_done    = (state == E_MAC) & mac_done;

    // REQUEST HEADER
    wire request_clk;

    iwu_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (header_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            opcode  <= 4'd0;
            tag     <= 8'd0;
            address <= 16'd0;
        end else begin
            opcode  <= skid_data[31:28];
            tag     <= skid_data[23:16];
            address <= skid_data[15:0];
        end
    end

    // ARGUMENTS
    wire arg0_clk;
    wire arg1_clk;
    wire arg2_clk;

    iwu_clock_gate u_gate_arg0 (
        .clk         (clk),
        .enable      ((arg_take & (arg_count == 3'd0)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (arg0_clk)
    );

    iwu_clock_gate u_gate_arg1 (
        .clk         (clk),
        .enable      ((arg_take & (arg_count == 3'd1)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (arg1_clk)
    );

    iwu_clock_gate u_gate_arg2 (
        .clk         (clk),
        .enable      ((arg_take & (arg_count == 3'd2)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (arg2_clk)
    );

    always @(posedge arg0_clk or negedge rst_n) begin
        if (!rst_n)
            arg0 <= 32'd0;
        else
            arg0 <= skid_data;
    end

    always @(posedge arg1_clk or negedge rst_n) begin
        if (!rst_n)
            arg1 <= 32'd0;
        else
            arg1 <= skid_data;
    end

    always @(posedge arg2_clk or negedge rst_n) begin
        if (!rst_n)
            arg2 <= 32'd0;
        else
            arg2 <= skid_data;
    end

    // REPLY WORDS
    // Dispatch clears every word, then one operation result fills some.
    wire [31:0] read_word = (format_ok & (opcode == OP_REG_READ) & read_defined) ? read_value : 32'd0;
    wire reply_word1_clk;
    wire reply_word2_clk;
    wire reply_word3_clk;
    wire reply_word4_clk;

    iwu_clock_gate u_gate_reply_word1 (
        .clk         (clk),
        .enable      (dispatch | read_seq_done | mac_op_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_word1_clk)
    );

    iwu_clock_gate u_gate_reply_word2 (
        .clk         (clk),
        .enable      (dispatch | read_sess_done | mac_op_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_word2_clk)
    );

    iwu_clock_gate u_gate_reply_word3 (
        .clk         (clk),
        .enable      (dispatch | read_sess_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_word3_clk)
    );

    iwu_clock_gate u_gate_reply_word4 (
        .clk         (clk),
        .enable      (dispatch | read_seq_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_word4_clk)
    );

    always @(posedge reply_word1_clk or negedge rst_n) begin
        if (!rst_n)
            reply_word1 <= 32'd0;
        else if (dispatch)
            reply_word1 <= read_word;
        else if (state == E_MAC)
            reply_word1 <= mac_rdata[63:32];
        else
            reply_word1 <= seq_rdata[63:32];
    end

    always @(posedge reply_word2_clk or negedge rst_n) begin
        if (!rst_n)
            reply_word2 <= 32'd0;
        else if (dispatch)
            reply_word2 <= 32'd0;
        else if (state == E_MAC)
            reply_word2 <= mac_rdata[31:0];
        else
            reply_word2 <= sess_rdata[63:32];
    end

    always @(posedge reply_word3_clk or negedge rst_n) begin
        if (!rst_n)
            reply_word3 <= 32'd0;
        else if (dispatch)
            reply_word3 <= 32'd0;
        else
            reply_word3 <= sess_rdata[31:0];
    end

    always @(posedge reply_word4_clk or negedge rst_n) begin
        if (!rst_n)
            reply_word4 <= 32'd0;
        else if (dispatch)
            reply_word4 <= 32'd0;
        else
            reply_word4 <= seq_rdata[31:0];
    end

    // REGISTER FIELDS
    // CTRL stays with the state machine, because its bits cross into the
    // UTOPIA domain.
    wire gw_mac_high_clk;
    wire gw_mac_low_clk;
    wire max_cells_clk;
    wire reasm_tick_clk;
    wire reasm_timeout_clk;
    wire mac_age_clk;

    iwu_clock_gate u_gate_gw_mac_high (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h3)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gw_mac_high_clk)
    );

    iwu_clock_gate u_gate_gw_mac_low (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h4)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gw_mac_low_clk)
    );

    iwu_clock_gate u_gate_max_cells (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h5)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (max_cells_clk)
    );

    iwu_clock_gate u_gate_reasm_tick (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h6)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reasm_tick_clk)
    );

    iwu_clock_gate u_gate_reasm_timeout (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h7)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reasm_timeout_clk)
    );

    iwu_clock_gate u_gate_mac_age (
        .clk         (clk),
        .enable      ((register_write & (address[3:0] == 4'h8)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mac_age_clk)
    );

    always @(posedge gw_mac_high_clk or negedge rst_n) begin
        if (!rst_n)
            gw_mac_high <= 16'd0;
        else
            gw_mac_high <= arg0[15:0];
    end

    always @(posedge gw_mac_low_clk or negedge rst_n) begin
        if (!rst_n)
            gw_mac_low <= 32'd0;
        else
            gw_mac_low <= arg0;
    end

    always @(posedge max_cells_clk or negedge rst_n) begin
        if (!rst_n)
            max_cells <= 6'd32;
        else
            max_cells <= arg0[5:0];
    end

    always @(posedge reasm_tick_clk or negedge rst_n) begin
        if (!rst_n)
            reasm_tick <= 16'hFFFF;
        else
            reasm_tick <= arg0[15:0];
    end

    always @(posedge reasm_timeout_clk or negedge rst_n) begin
        if (!rst_n)
            reasm_timeout <= 16'd1800;
        else
            reasm_timeout <= arg0[15:0];
    end

    always @(posedge mac_age_clk or negedge rst_n) begin
        if (!rst_n)
            mac_age <= 24'hFF_FFFF;
        else
            mac_age <= arg0[23:0];
    end

    // REASSEMBLY REQUEST FIELDS
    wire seq_vc_clk;
    wire seq_open_clk;

    iwu_clock_gate u_gate_seq_vc (
        .clk         (clk),
        .enable      (seq_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (seq_vc_clk)
    );

    iwu_clock_gate u_gate_seq_open (
        .clk         (clk),
        .enable      (((state == E_OPEN_SESS) & sess_done) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (seq_open_clk)
    );

    always @(posedge seq_vc_clk or negedge rst_n) begin
        if (!rst_n)
            seq_vc <= 8'd0;
        else
            seq_vc <= address[7:0];
    end

    always @(posedge seq_open_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_vpi  <= 8'd0;
            seq_vci  <= 16'd0;
            seq_mode <= 3'd0;
        end else begin
            seq_vpi  <= arg0[31:24];
            seq_vci  <= arg0[23:8];
            seq_mode <= arg0[2:0];
        end
    end

    // SESSION REQUEST FIELDS
    // Both load on every reassembly answer in their states, also on one
    // that ends the operation. The session port ignores them without sess_req.
    wire sess_vc_clk;
    wire sess_wdata_clk;

    iwu_clock_gate u_gate_sess_vc (
        .clk         (clk),
        .enable      ((((state == E_OPEN_CHECK) | (state == E_READ_SEQ)) & seq_done) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sess_vc_clk)
    );

    iwu_clock_gate u_gate_sess_wdata (
        .clk         (clk),
        .enable      (((state == E_OPEN_CHECK) & seq_done) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sess_wdata_clk)
    );

    always @(posedge sess_vc_clk or negedge rst_n) begin
        if (!rst_n)
            sess_vc <= 8'd0;
        else
            sess_vc <= address[7:0];
    end

    always @(posedge sess_wdata_clk or negedge rst_n) begin
        if (!rst_n)
            sess_wdata <= 64'd0;
        else
            sess_wdata <= {arg1, arg2};
    end

    // MAC REQUEST FIELDS
    wire mac_addr_clk;
    wire mac_wmac_clk;
    wire mac_wvc_clk;

    iwu_clock_gate u_gate_mac_addr (
        .clk         (clk),
        .enable      (mac_read_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mac_addr_clk)
    );

    iwu_clock_gate u_gate_mac_wmac (
        .clk         (clk),
        .enable      (mac_change | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mac_wmac_clk)
    );

    iwu_clock_gate u_gate_mac_wvc (
        .clk         (clk),
        .enable      (mac_change | ((state == E_CLOSE_WAIT) & ~close_pending) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mac_wvc_clk)
    );

    always @(posedge mac_addr_clk or negedge rst_n) begin
        if (!rst_n)
            mac_addr <= 10'd0;
        else
            mac_addr <= address[9:0];
    end

    always @(posedge mac_wmac_clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_wmac    <= 48'd0;
            mac_wstatic <= 1'b0;
        end else begin
            mac_wmac    <= {arg0[15:0], arg1};
            mac_wstatic <= arg0[30];
        end
    end

    always @(posedge mac_wvc_clk or negedge rst_n) begin
        if (!rst_n)
            mac_wvc <= 8'd0;
        else if (dispatch)
            mac_wvc <= arg0[23:16];
        else
            mac_wvc <= address[7:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= E_HEADER;
            arg_count     <= 3'd0;
            reply_status  <= 4'd0;
            reply_words   <= 3'd0;
            reply_index   <= 3'd0;
            counter_clear <= 1'b0;
            rx_en         <= 1'b1;
            learn_en      <= 1'b1;
            phy_mask      <= 4'b0001;
            seq_req       <= 1'b0;
            seq_op        <= 2'd0;
            sess_req      <= 1'b0;
            sess_we       <= 1'b0;
            mac_req       <= 1'b0;
            mac_op        <= 3'd0;
        end else begin
            counter_clear <= 1'b0;

            if (seq_done)
                seq_req <= 1'b0;
            if (sess_done)
                sess_req <= 1'b0;
            if (mac_done)
                mac_req <= 1'b0;

            case (state)
                // PARSING
                E_HEADER: begin
                    if (skid_valid) begin
                        arg_count <= 3'd0;
                        state     <= skid_last ? E_DISPATCH : E_ARGS;
                    end
                end

                E_ARGS: begin
                    if (skid_valid) begin
                        if (arg_count != 3'd4)
                            arg_count <= arg_count + 3'd1;
                        if (skid_last)
                            state <= E_DISPATCH;
                    end
                end

                // DISPATCH
                E_DISPATCH: begin
                    reply_status <= STATUS_DONE;
                    reply_words  <= 3'd0;
                    reply_index  <= 3'd0;
                    state        <= E_REPLY;
                    if (!format_ok) begin
                        reply_status <= STATUS_FORMAT;
                    end else begin
                        case (opcode)
                            OP_REG_READ: begin
                                reply_words  <= 3'd1;
                                reply_status <= read_defined ? STATUS_DONE : STATUS_ARGUMENT;
                            end

                            OP_REG_WRITE: begin
                                if (!write_ok) begin
                                    reply_status <= STATUS_ARGUMENT;
                                end else if (write_clear) begin
                                    counter_clear <= 1'b1;
                                end else if (address[3:0] == 4'h1) begin
                                    rx_en    <= arg0[0];
                                    learn_en <= arg0[1];
                                    phy_mask <= arg0[7:4];
                                end
                            end

                            OP_VC_OPEN: begin
                                if (!vc_range || !open_args_ok) begin
                                    reply_status <= STATUS_ARGUMENT;
                                end else begin
                                    seq_req <= 1'b1;
                                    seq_op  <= SEQ_READ;
                                    state   <= E_OPEN_CHECK;
                                end
                            end

                            OP_VC_CLOSE: begin
                                if (!vc_range) begin
                                    reply_status <= STATUS_ARGUMENT;
                                end else begin
                                    seq_req <= 1'b1;
                                    seq_op  <= SEQ_CLOSE;
                                    state   <= E_CLOSE_SEQ;
                                end
                            end

                            OP_VC_READ: begin
                                reply_words <= 3'd4;
                                if (!vc_range) begin
                                    reply_status <= STATUS_ARGUMENT;
                                end else begin
                                    seq_req <= 1'b1;
                                    seq_op  <= SEQ_READ;
                                    state   <= E_READ_SEQ;
                                end
                            end

                            OP_MAC_READ: begin
                                reply_words <= 3'd2;
                                if (address[15:10] != 6'd0) begin
                                    reply_status <= STATUS_ARGUMENT;
                                end else begin
                                    mac_req  <= 1'b1;
                                    mac_op   <= MAC_OP_READ;
                                    state    <= E_MAC;
                                end
                            end

                            default: begin
                                mac_req <= 1'b1;
                                mac_op  <= (opcode == OP_MAC_WRITE)  ? MAC_OP_WRITE :
                                           (opcode == OP_MAC_DELETE) ? MAC_OP_DELETE :
                                                                       MAC_OP_FLUSH;
                                state   <= E_MAC;
                            end
                        endcase
                    end
                end

                // VC OPEN: refuse an open index, write the session, then open
                E_OPEN_CHECK: begin
                    if (seq_done) begin
                        if (seq_rdata[31]) begin
                            reply_status <= STATUS_VC_STATE;
                            state        <= E_REPLY;
                        end else begin
                            sess_req <= 1'b1;
                            sess_we  <= 1'b1;
                            state    <= E_OPEN_SESS;
                        end
                    end
                end

                E_OPEN_SESS: begin
                    if (sess_done) begin
                        seq_req <= 1'b1;
                        seq_op  <= SEQ_OPEN;
                        state   <= E_OPEN_SEQ;
                    end
                end

                E_OPEN_SEQ: begin
                    if (seq_done) begin
                        reply_status <= seq_status;
                        state        <= E_REPLY;
                    end
                end

                // VC CLOSE: the reply waits for the queued frames and the
                // MAC flush of the index.
                E_CLOSE_SEQ: begin
                    if (seq_done) begin
                        reply_status <= seq_status;
                        state        <= (seq_status == STATUS_DONE) ? E_CLOSE_WAIT : E_REPLY;
                    end
                end

                E_CLOSE_WAIT: begin
                    if (!close_pending) begin
                        mac_req <= 1'b1;
                        mac_op  <= MAC_OP_FLUSH_VC;
                        state   <= E_CLOSE_MAC;
                    end
                end

                E_CLOSE_MAC: begin
                    if (mac_done)
                        state <= E_REPLY;
                end

                // VC READ
                E_READ_SEQ: begin
                    if (seq_done) begin
                        if (seq_rdata[31]) begin
                            sess_req <= 1'b1;
                            sess_we  <= 1'b0;
                            state    <= E_READ_SESS;
                        end else begin
                            state <= E_REPLY;
                        end
                    end
                end

                E_READ_SESS: begin
                    if (sess_done)
                        state <= E_REPLY;
                end

                // MAC TABLE OPERATIONS
                E_MAC: begin
                    if (mac_done) begin
                        reply_status <= mac_status;
                        state        <= E_REPLY;
                    end
                end

                // REPLY
                E_REPLY: begin
                    if (!hold_valid) begin
                        reply_index <= reply_index + 3'd1;
                        if (reply_index == reply_words)
                            state <= E_HEADER;
                    end
                end

                default: begin
                    state <= E_HEADER;
                end
            endcase
        end
    end

    assign push_valid = (state == E_REPLY) && !hold_valid;
    assign push_last  = (reply_index == reply_words);
    assign push_data  = (reply_index == 3'd0) ? {opcode, reply_status, tag, address} :
                        (reply_index == 3'd1) ? reply_word1 :
                        (reply_index == 3'd2) ? reply_word2 :
                        (reply_index == 3'd3) ? reply_word3 :
                                                reply_word4;

endmodule
