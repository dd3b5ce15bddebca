// Encapsulation rewrite, header aligner and frame output port.
module iwu_encap (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,
    output reg         init_done,

    // REGISTER FIELDS
    input  wire [47:0] gw_mac,
    input  wire        learn_en,

    // FRAMES FROM THE BUFFER MANAGER
    input  wire        fr_valid,
    input  wire [7:0]  fr_vc,
    input  wire [10:0] fr_len,
    input  wire [2:0]  fr_mode,
    output wire        fr_take,
    input  wire        of_valid,
    input  wire [63:0] of_data,
    output wire        of_pop,
    output wire        out_busy,
    output reg  [7:0]  out_vc,

    // LEARNING
    output reg         learn_valid,
    output reg  [47:0] learn_mac,
    output reg  [7:0]  learn_vc,

    // SESSION CONTEXT ACCESS
    input  wire        sess_req,
    input  wire        sess_we,
    input  wire [7:0]  sess_vc,
    input  wire [63:0] sess_wdata,
    output reg         sess_done,
    output wire [63:0] sess_rdata,

    // FRAME OUTPUT
    output reg         frm_valid,
    output reg  [63:0] frm_data,
    output reg         frm_sop,
    output reg         frm_eop,
    output reg  [3:0]  frm_bytes,
    input  wire        frm_ready,

    // COUNTERS
    output reg         cnt_frames,
    output reg         cnt_encap
);

    localparam ST_IDLE  = 3'd0;
    localparam ST_WAIT  = 3'd1;   // first words and session context
    localparam ST_SIZE  = 3'd2;
    localparam ST_RUN   = 3'd3;
    localparam ST_END   = 3'd4;   // last beat still in the output stage
    localparam ST_DRAIN = 3'd5;   // dropped frame, words consumed unused

    localparam SHIFT_0 = 2'd0;
    localparam SHIFT_4 = 2'd1;
    localparam SHIFT_6 = 2'd2;

    reg  [2:0]   state;
    reg  [10:0]  frame_len;
    reg  [2:0]   frame_mode;
    reg  [8:0]   pop_left;       // words still to pop from the output FIFO
    reg  [8:0]   cons_left;      // words still to consume
    reg          one_word;

    // INPUT BUFFER
    reg  [63:0]  q0;
    reg  [63:0]  q1;
    reg          q0_valid;
    reg          q1_valid;
    wire         consume;

    // SESSION CONTEXT
    reg  [8:0]   init_count;
    reg          frame_read_pend;
    reg          frame_read_d1;
    reg          frame_read_d2;
    reg          sess_ok;
    reg  [47:0]  peer_mac;
    reg  [15:0]  session_id;
    reg          cfg_busy;
    reg          cfg_read_d1;
    wire         frame_read_go;
    wire         cfg_go;
    wire         sram_req;
    wire         sram_we;
    wire [7:0]   sram_addr;
    wire [63:0]  sram_wdata;
    wire [63:0]  sram_rdata;

    // FRAME FORM
    reg          bridged;
    reg          pppoe;
    reg          routed;
    reg          form_ok;
    reg  [10:0]  size_offset;    // output bytes less SDU bytes, two's complement
    reg  [1:0]   pre_init;
    reg  [1:0]   skip_init;
    reg  [1:0]   shift_init;
    reg  [3:0]   strip_init;

    // ALIGNER
    reg  [1:0]   pre_left;       // words consumed before the first beat
    reg  [1:0]   skip_left;      // header beats before the first word
    reg  [1:0]   shift;
    reg  [47:0]  residue;
    reg  [10:0]  data_left;      // header and payload bytes from this beat on
    reg  [10:0]  out_left;       // frame bytes from this beat on
    reg  [191:0] header;
    reg  [23:0]  header_mask;
    reg          first_beat;
    reg          second_beat;
    reg  [15:0]  learn_high;

    // OUTPUT STAGE
    reg          hold_valid;
    reg  [63:0]  hold_data;
    reg          hold_sop;
    reg          hold_eop;
    reg  [3:0]   hold_bytes;

    // FRAME TAKE
    assign fr_take  = (state == ST_IDLE) & fr_valid & init_done;
    assign out_busy = (state != ST_IDLE);

    // SESSION CONTEXT SRAM
    assign frame_read_go = frame_read_pend;
    assign cfg_go        = sess_req & ~cfg_busy & ~frame_read_pend & init_done;
    assign sram_req      = ~init_done | frame_read_go | cfg_go;
    assign sram_we       = ~init_done | (cfg_go & sess_we);
    assign sram_addr     = ~init_done ? init_count[7:0] : (frame_read_go ? out_vc : sess_vc);
    assign sram_wdata    = ~init_done ? 64'd0 : sess_wdata;
    assign sess_rdata    = sram_rdata;

    iwu_sram_256x64 u_ctx_session (
        .clk     (clk),
        .scan_en (scan_en),
        .req   (sram_req),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .wmask ({64{1'b1}}),
        .rdata (sram_rdata)
    );

    // The clear counter and its done flag change only until the clear ends.
    // A gate in front of flops with an asynchronous reset also opens while
    // the reset is asserted. A simulator applies such a reset only on its
    // falling edge or on a clock edge, and a reset held low from power-up
    // has no falling edge.
    wire init_clk;

    iwu_clock_gate u_gate_init (
        .clk         (clk),
        .enable      (~init_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (init_clk)
    );

    always @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 9'd0;
            init_done  <= 1'b0;
        end else begin
            init_count <= init_count + 9'd1;
            if (init_count == 9'd255)
                init_done <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_read_pend <= 1'b0;
            frame_read_d1   <= 1'b0;
            frame_read_d2   <= 1'b0;
            sess_ok         <= 1'b0;
            cfg_busy        <= 1'b0;
            cfg_read_d1     <= 1'b0;
            sess_done       <= 1'b0;
        end else begin
            frame_read_pend <= fr_take;
            frame_read_d1   <= frame_read_go;
            frame_read_d2   <= frame_read_d1;
            if (fr_take)
                sess_ok <= 1'b0;
            else if (frame_read_d2)
                sess_ok <= 1'b1;
            cfg_read_d1 <= cfg_go & ~sess_we;
            sess_done   <= (cfg_go & sess_we) | cfg_read_d1;
            if (cfg_go)
                cfg_busy <= 1'b1;
            else if (sess_done)
                cfg_busy <= 1'b0;
        end
    end

    wire session_clk;

    iwu_clock_gate u_gate_session (
        .clk         (clk),
        .enable      (frame_read_d2),
        .test_enable (scan_en),
        .gated_clk   (session_clk)
    );

    always @(posedge session_clk) begin
        session_id <= sram_rdata[63:48];
        peer_mac   <= sram_rdata[47:0];
    end

    // HEADER DETECTION
    wire [79:0] lead_bytes = {q0, (one_word ? 16'd0 : q1[63:48])};
    wire llc_bridged     = (lead_bytes == 80'hAAAA_0300_80C2_0007_0000);
    wire llc_bridged_fcs = (lead_bytes == 80'hAAAA_0300_80C2_0001_0000);
    wire llc_routed      = (lead_bytes[79:16] == 64'hAAAA_0300_0000_0800);
    wire llc_ppp         = (lead_bytes[79:48] == 32'hFEFE_03CF);
    wire parse_ready     = (state == ST_WAIT) & q0_valid & (q1_valid | one_word) & sess_ok;

    // Offsets are H - S - T per form, with H the inserted and S, T the
    // stripped leading and trailing bytes.
    wire form_clk;

    iwu_clock_gate u_gate_form (
        .clk         (clk),
        .enable      (parse_ready),
        .test_enable (scan_en),
        .gated_clk   (form_clk)
    );

    always @(posedge form_clk) begin
        bridged     <= 1'b0;
        pppoe       <= 1'b0;
        routed      <= 1'b0;
        form_ok     <= 1'b0;
        size_offset <= 11'd0;
        pre_init    <= 2'd0;
        skip_init   <= 2'd0;
        shift_init  <= SHIFT_0;
        strip_init  <= 4'd0;
        case (frame_mode)
            3'd0: begin
                if (llc_bridged) begin
                    bridged     <= 1'b1;
                    form_ok     <= (frame_len >= 11'd24);
                    size_offset <= -11'sd10;
                    pre_init    <= 2'd2;
                    shift_init  <= SHIFT_6;
                end else if (llc_bridged_fcs) begin
                    bridged     <= 1'b1;
                    form_ok     <= (frame_len >= 11'd28);
                    size_offset <= -11'sd14;
                    pre_init    <= 2'd2;
                    shift_init  <= SHIFT_6;
                end else if (llc_routed) begin
                    routed      <= 1'b1;
                    form_ok     <= (frame_len >= 11'd9);
                    size_offset <= 11'd6;
                    shift_init  <= SHIFT_6;
                end else if (llc_ppp) begin
                    pppoe       <= 1'b1;
                    form_ok     <= (frame_len >= 11'd5);
                    size_offset <= 11'd16;
                    skip_init   <= 2'd2;
                    strip_init  <= 4'd4;
                end
            end
            3'd1: begin
                bridged     <= 1'b1;
                form_ok     <= (frame_len >= 11'd16);
                size_offset <= -11'sd2;
                pre_init    <= 2'd1;
                shift_init  <= SHIFT_6;
            end
            3'd2: begin
                bridged     <= 1'b1;
                form_ok     <= (frame_len >= 11'd20);
                size_offset <= -11'sd6;
                pre_init    <= 2'd1;
                shift_init  <= SHIFT_6;
            end
            3'd3: begin
                routed      <= 1'b1;
                form_ok     <= 1'b1;
                size_offset <= 11'd14;
                skip_init   <= 2'd1;
                shift_init  <= SHIFT_6;
            end
            3'd4: begin
                pppoe       <= 1'b1;
                form_ok     <= 1'b1;
                size_offset <= 11'd20;
                skip_init   <= 2'd2;
                shift_init  <= SHIFT_4;
            end
            default: begin
                form_ok <= 1'b0;
            end
        endcase
    end

    // FRAME SIZE AND HEADERS
    wire [10:0] frame_bytes = frame_len + size_offset[10:0];
    wire [10:0] ppp_length  = frame_len - {7'd0, strip_init};
    wire [10:0] padded      = (frame_bytes < 11'd60) ? 11'd60 : frame_bytes;

    // STEP CONTROL
    wire need_word = (pre_left != 2'd0) | ((skip_left == 2'd0) & (cons_left != 9'd0));
    wire step_pre  = (state == ST_RUN) & (pre_left != 2'd0) & q0_valid;
    wire fire      = (state == ST_RUN) & (pre_left == 2'd0) & ~hold_valid & (~need_word | q0_valid);
    wire drain     = (state == ST_DRAIN) & q0_valid;

    assign consume = step_pre | (fire & need_word) | drain;

    // BEAT ASSEMBLY
    reg  [63:0] shifted;
    wire [7:0]  data_mask_bytes = (data_left[10:3] != 8'd0) ? 8'hFF : ~(8'hFF >> data_left[2:0]);
    wire [7:0]  head_mask_bytes = header_mask[23:16];
    wire [63:0] data_mask;
    wire [63:0] head_mask;
    wire [63:0] beat_data;
    wire        beat_eop   = (out_left[10:4] == 7'd0) & (~out_left[3] | (out_left[2:0] == 3'd0));
    wire [3:0]  beat_bytes = (beat_eop & (out_left[2:0] != 3'd0)) ? {1'b0, out_left[2:0]} : 4'd8;

    always @(*) begin
        case (shift)
            SHIFT_4: shifted = {residue[31:0], q0[63:32]};
            SHIFT_6: shifted = {residue[47:0], q0[63:48]};
            default: shifted = q0;
        endcase
    end

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_mask
            assign data_mask[8*b+7:8*b] = {8{data_mask_bytes[b] & ~head_mask_bytes[b]}};
            assign head_mask[8*b+7:8*b] = {8{head_mask_bytes[b]}};
        end
    endgenerate

    assign beat_data = (header[191:128] & head_mask) | (shifted & data_mask);

    // FRAME CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ST_IDLE;
            pop_left   <= 9'd0;
            cons_left  <= 9'd0;
            one_word   <= 1'b0;
            pre_left   <= 2'd0;
            skip_left  <= 2'd0;
            shift      <= SHIFT_0;
            cnt_frames <= 1'b0;
            cnt_encap  <= 1'b0;
        end else begin
            cnt_frames <= 1'b0;
            cnt_encap  <= 1'b0;

            if (of_pop)
                pop_left <= pop_left - 9'd1;
            if (consume)
                cons_left <= cons_left - 9'd1;

            case (state)
                ST_IDLE: begin
                    if (fr_take)
                        state <= ST_WAIT;
                end

                // The word count is formed a cycle after the take, well before
                // the first word can reach the output FIFO.
                ST_WAIT: begin
                    if (frame_read_pend) begin
                        pop_left  <= {1'b0, frame_len[10:3]} + {8'd0, (frame_len[2:0] != 3'd0)};
                        cons_left <= {1'b0, frame_len[10:3]} + {8'd0, (frame_len[2:0] != 3'd0)};
                        one_word  <= (frame_len <= 11'd8);
                    end
                    if (parse_ready)
                        state <= ST_SIZE;
                end

                ST_SIZE: begin
                    state     <= form_ok ? ST_RUN : ST_DRAIN;
                    pre_left  <= pre_init;
                    skip_left <= skip_init;
                    shift     <= shift_init;
                end

                ST_RUN: begin
                    if (step_pre)
                        pre_left <= pre_left - 2'd1;
                    if (fire) begin
                        if (skip_left != 2'd0)
                            skip_left <= skip_left - 2'd1;
                        if (beat_eop)
                            state <= ST_END;
                    end
                end

                ST_END: begin
                    if (!frm_valid && !hold_valid) begin
                        state      <= ST_IDLE;
                        cnt_frames <= 1'b1;
                    end
                end

                ST_DRAIN: begin
                    if (cons_left == 9'd0) begin
                        state     <= ST_IDLE;
                        cnt_encap <= 1'b1;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // FRAME DESCRIPTOR
    wire frame_clk;

    iwu_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (fr_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_len  <= 11'd0;
            frame_mode <= 3'd0;
            out_vc     <= 8'd0;
        end else begin
            frame_len  <= fr_len;
            frame_mode <= fr_mode;
            out_vc     <= fr_vc;
        end
    end

    // BEAT STATE
    // The header, masks and byte counts load at the start of a frame and
    // step with each beat. Both enables come from flops a few gates up, so
    // the gate takes the hold multiplexer out of the aligner loop.
    wire beat_clk;
    wire residue_clk;

    iwu_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      ((state == ST_SIZE) | fire | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    iwu_clock_gate u_gate_residue (
        .clk         (clk),
        .enable      (consume),
        .test_enable (scan_en),
        .gated_clk   (residue_clk)
    );

    always @(posedge beat_clk) begin
        if (state == ST_SIZE) begin
            header[191:128] <= {peer_mac, gw_mac[47:32]};
            header[127:64]  <= pppoe ? {gw_mac[31:0], 32'h8864_1100} : {gw_mac[31:0], 32'h0800_0000};
            header[63:0]    <= {session_id, 5'd0, ppp_length, 32'd0};
        end else begin
            header <= {header[127:0], 64'd0};
        end
    end

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_left   <= 11'd0;
            out_left    <= 11'd0;
            header_mask <= 24'd0;
            first_beat  <= 1'b0;
            second_beat <= 1'b0;
        end else if (state == ST_SIZE) begin
            data_left   <= frame_bytes;
            out_left    <= padded;
            header_mask <= pppoe  ? 24'hFF_FF_F0 :
                           routed ? 24'hFF_FC_00 : 24'h00_00_00;
            first_beat  <= 1'b1;
            second_beat <= 1'b0;
        end else begin
            data_left   <= (data_left[10:3] != 8'd0) ? data_left - 11'd8 : 11'd0;
            out_left    <= out_left - 11'd8;
            header_mask <= {header_mask[15:0], 8'd0};
            first_beat  <= 1'b0;
            second_beat <= first_beat;
        end
    end

    always @(posedge residue_clk)
        residue <= q0[47:0];

    // INPUT BUFFER
    // A word is popped only into a free place, so of_pop depends on flops
    // alone. Two places still carry one word per cycle.
    assign of_pop = of_valid & (pop_left != 9'd0) & ~q1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q0_valid <= 1'b0;
            q1_valid <= 1'b0;
        end else begin
            if (consume) begin
                q0_valid <= q1_valid | of_pop;
                q1_valid <= 1'b0;
            end else if (of_pop) begin
                q0_valid <= 1'b1;
                q1_valid <= q0_valid;
            end
        end
    end

    wire q0_clk;
    wire q1_clk;

    iwu_clock_gate u_gate_q0 (
        .clk         (clk),
        .enable      (consume | (of_pop & ~q0_valid)),
        .test_enable (scan_en),
        .gated_clk   (q0_clk)
    );

    iwu_clock_gate u_gate_q1 (
        .clk         (clk),
        .enable      (of_pop & q0_valid & ~consume),
        .test_enable (scan_en),
        .gated_clk   (q1_clk)
    );

    always @(posedge q0_clk)
        q0 <= (consume & q1_valid) ? q1 : of_data;

    always @(posedge q1_clk)
        q1 <= of_data;

    // LEARNING
    wire learn_high_clk;
    wire learn_clk;

    iwu_clock_gate u_gate_learn_high (
        .clk         (clk),
        .enable      ((fire & first_beat) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (learn_high_clk)
    );

    iwu_clock_gate u_gate_learn (
        .clk         (clk),
        .enable      ((fire & second_beat) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (learn_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            learn_valid <= 1'b0;
        else
            learn_valid <= fire & second_beat & bridged & learn_en & ~learn_high[8];
    end

    always @(posedge learn_high_clk or negedge rst_n) begin
        if (!rst_n)
            learn_high <= 16'd0;
        else
            learn_high <= beat_data[15:0];
    end

    always @(posedge learn_clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_mac <= 48'd0;
            learn_vc  <= 8'd0;
        end else begin
            learn_mac <= {learn_high, beat_data[63:32]};
            learn_vc  <= out_vc;
        end
    end

    // OUTPUT STAGE
    // frm_ready only enables the output register and its holding register.
    // The aligner advances on ~hold_valid, which is a flop.
    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            frm_valid  <= 1'b0;
            frm_sop    <= 1'b0;
            frm_eop    <= 1'b0;
            frm_bytes  <= 4'd0;
            hold_valid <= 1'b0;
            hold_sop   <= 1'b0;
            hold_eop   <= 1'b0;
            hold_bytes <= 4'd0;
        end else begin
            if (frm_ready || !frm_valid) begin
                frm_valid <= hold_valid | fire;
                frm_sop   <= hold_valid ? hold_sop   : first_beat;
                frm_eop   <= hold_valid ? hold_eop   : beat_eop;
                frm_bytes <= hold_valid ? hold_bytes : beat_bytes;
            end
            if (hold_valid) begin
                if (frm_ready)
                    hold_valid <= 1'b0;
            end else if (fire && frm_valid && !frm_ready) begin
                hold_valid <= 1'b1;
                hold_sop   <= first_beat;
                hold_eop   <= beat_eop;
                hold_bytes <= beat_bytes;
            end
        end
    end

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n)
            frm_data <= 64'd0;
        else if (frm_ready || !frm_valid)
            frm_data <= hold_valid ? hold_data : beat_data;
    end

    // The holding register loads on every beat that meets a full output
    // register, without frm_ready, so that the pin stays off the gate's
    // enable. It is read only after a beat that found the ready low.
    wire hold_data_clk;

    iwu_clock_gate u_gate_hold_data (
        .clk         (clk),
        .enable      (fire & frm_valid),
        .test_enable (scan_en),
        .gated_clk   (hold_data_clk)
    );

    always @(posedge hold_data_clk)
        hold_data <= beat_data;

endmodule
