// MAC table with learning, aging, table operations and the lookup port.
module iwu_mac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,
    input  wire        tables_ready,
    output reg         init_done,

    // LOOKUP PORT
    input  wire        lkp_req_valid,
    input  wire [47:0] lkp_req_mac,
    output reg         lkp_req_ready,
    output reg         lkp_rsp_valid,
    output reg         lkp_rsp_hit,
    output reg  [7:0]  lkp_rsp_vc,

    // LEARNING
    input  wire        learn_valid,
    input  wire [47:0] learn_mac,
    input  wire [7:0]  learn_vc,

    // TABLE OPERATIONS
    input  wire        mac_req,
    input  wire [2:0]  mac_op,
    input  wire [9:0]  mac_addr,
    input  wire [47:0] mac_wmac,
    input  wire [7:0]  mac_wvc,
    input  wire        mac_wstatic,
    output reg         mac_done,
    output reg  [3:0]  mac_status,
    output reg  [63:0] mac_rdata,

    // REGISTER FIELDS AND COUNTERS
    input  wire [23:0] mac_age,
    output reg         cnt_learn_drop
);

    // Entry: valid, static, age, 4 zero bits, VC index, MAC address, which
    // is MAC word 1 over MAC word 2.
    localparam OP_READ      = 3'd0;
    localparam OP_WRITE     = 3'd1;
    localparam OP_DELETE    = 3'd2;
    localparam OP_FLUSH     = 3'd3;
    localparam OP_FLUSH_VC  = 3'd4;
    localparam OP_LEARN     = 3'd5;
    localparam OP_AGE       = 3'd6;

    localparam ENG_IDLE     = 3'd0;
    localparam ENG_READ     = 3'd1;
    localparam ENG_WAIT     = 3'd2;
    localparam ENG_CAPTURE  = 3'd3;
    localparam ENG_DECIDE   = 3'd4;
    localparam ENG_WRITE    = 3'd5;

    localparam STATUS_DONE   = 4'd0;
    localparam STATUS_OPCODE = 4'd1;
    localparam STATUS_FULL   = 4'd6;

    function [8:0] row_hash;
        input [47:0] m;
        begin
            row_hash = m[8:0] ^ m[17:9] ^ m[26:18] ^ m[35:27] ^ m[44:36] ^ {6'b0, m[47:45]};
        end
    endfunction

    // LOOKUP PIPELINE
    // Four cycles from the request register to the response register, never
    // stalled, so the request register needs no skid buffer.
    // While the configuration unit waits for the table, an access that loses
    // a cycle to a lookup drops the ready for one cycle, so a flush ends in
    // bounded time even with a lookup in every cycle.
    wire         table_wait;
    reg          lkp_in_valid;
    reg  [47:0]  lkp_in_mac;
    reg          lkp_ready_d1;
    reg          lkp_valid_d1;
    reg          lkp_valid_d2;
    reg  [47:0]  lkp_mac_d1;
    reg  [47:0]  lkp_mac_d2;
    wire         lkp_read = lkp_in_valid & lkp_ready_d1;
    wire [63:0]  way0_rdata;
    wire [63:0]  way1_rdata;
    wire         hit0 = way0_rdata[63] & (way0_rdata[47:0] == lkp_mac_d2);
    wire         hit1 = way1_rdata[63] & (way1_rdata[47:0] == lkp_mac_d2);

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            lkp_req_ready <= 1'b0;
            lkp_in_valid  <= 1'b0;
            lkp_ready_d1  <= 1'b0;
            lkp_rsp_valid <= 1'b0;
            lkp_rsp_hit   <= 1'b0;
            lkp_rsp_vc    <= 8'd0;
        end else begin
            lkp_req_ready <= tables_ready & ~(table_wait & mac_req & lkp_req_ready);
            lkp_in_valid  <= lkp_req_valid;
            lkp_ready_d1  <= lkp_req_ready;
            lkp_rsp_valid <= lkp_valid_d2;
            lkp_rsp_hit   <= lkp_valid_d2 & (hit0 | hit1);
            lkp_rsp_vc    <= ~lkp_valid_d2 ? 8'd0 :
                             hit0 ? way0_rdata[55:48] :
                             hit1 ? way1_rdata[55:48] : 8'd0;
        end
    end

    always @(posedge clk)
        lkp_in_mac <= lkp_req_mac;

    // The address moves down the pipeline only with a lookup, because the
    // response masks the compare whenever lkp_valid_d2 is low.
    wire lkp_mac_d1_clk;
    wire lkp_mac_d2_clk;

    iwu_clock_gate u_gate_lkp_mac_d1 (
        .clk         (clk),
        .enable      (lkp_read),
        .test_enable (scan_en),
        .gated_clk   (lkp_mac_d1_clk)
    );

    iwu_clock_gate u_gate_lkp_mac_d2 (
        .clk         (clk),
        .enable      (lkp_valid_d1),
        .test_enable (scan_en),
        .gated_clk   (lkp_mac_d2_clk)
    );

    always @(posedge lkp_mac_d1_clk)
        lkp_mac_d1 <= lkp_in_mac;

    always @(posedge lkp_mac_d2_clk)
        lkp_mac_d2 <= lkp_mac_d1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lkp_valid_d1 <= 1'b0;
            lkp_valid_d2 <= 1'b0;
        end else begin
            lkp_valid_d1 <= lkp_read;
            lkp_valid_d2 <= lkp_valid_d1;
        end
    end

    // LEARNING QUEUE
    wire [4*48-1:0] lq_macs;
    wire [4*8-1:0]  lq_vcs;
    reg  [1:0]   lq_wr;
    reg  [1:0]   lq_rd;
    reg  [2:0]   lq_count;
    wire         lq_full  = lq_count[2];
    wire         lq_push  = learn_valid & ~lq_full;
    wire         lq_pop;
    wire         decide_drop;
    reg          drop_pend;

    wire [47:0]  lq_head_mac = lq_macs[48*lq_rd +: 48];
    wire [7:0]   lq_head_vc  = lq_vcs[8*lq_rd +: 8];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lq_entry
            wire        lq_entry_clk;
            reg  [47:0] mac;
            reg  [7:0]  vc;

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (lq_push & (lq_wr == i)),
                .test_enable (scan_en),
                .gated_clk   (lq_entry_clk)
            );

            always @(posedge lq_entry_clk) begin
                mac <= learn_mac;
                vc  <= learn_vc;
            end

            assign lq_macs[48*i +: 48] = mac;
            assign lq_vcs[8*i +: 8]    = vc;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lq_wr          <= 2'd0;
            lq_rd          <= 2'd0;
            lq_count       <= 3'd0;
            drop_pend      <= 1'b0;
            cnt_learn_drop <= 1'b0;
        end else begin
            if (lq_push)
                lq_wr <= lq_wr + 2'd1;
            if (lq_pop)
                lq_rd <= lq_rd + 2'd1;
            if (lq_push && !lq_pop)
                lq_count <= lq_count + 3'd1;
            else if (!lq_push && lq_pop)
                lq_count <= lq_count - 3'd1;

            // Two drops in one cycle: the second is counted a cycle later.
            cnt_learn_drop <= (learn_valid & lq_full) | decide_drop | drop_pend;
            drop_pend      <= (learn_valid & lq_full & decide_drop) |
                              (drop_pend & ((learn_valid & lq_full) | decide_drop));
        end
    end

    // AGING TIMER
    reg  [23:0]  age_count;
    reg  [8:0]   age_row;
    reg          age_due;
    wire         age_go;
    wire [23:0]  age_count_next = age_count + 24'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_count <= 24'd0;
            age_due   <= 1'b0;
        end else begin
            if (mac_age == 24'd0 || !init_done) begin
                age_count <= 24'd0;
            end else if (age_count_next >= mac_age) begin
                age_count <= 24'd0;
                age_due   <= 1'b1;
            end else begin
                age_count <= age_count_next;
            end
            if (age_go)
                age_due <= 1'b0;
        end
    end

    // A gate in front of flops with an asynchronous reset also opens while
    // the reset is asserted. A simulator applies such a reset only on its
    // falling edge or on a clock edge, and a reset held low from power-up
    // has no falling edge.
    wire age_row_clk;

    iwu_clock_gate u_gate_age_row (
        .clk         (clk),
        .enable      (age_go | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (age_row_clk)
    );

    always @(posedge age_row_clk or negedge rst_n) begin
        if (!rst_n)
            age_row <= 9'd0;
        else
            age_row <= age_row + 9'd1;
    end

    // TABLE ENGINE
    // One row read-modify-write at a time, in cycles that no lookup takes.
    reg  [2:0]   eng_state;
    reg  [2:0]   eng_op;
    reg  [8:0]   eng_row;
    reg          eng_way;
    reg  [47:0]  eng_mac;
    reg  [7:0]   eng_vc;
    reg          eng_static;
    reg  [63:0]  entry0;
    reg  [63:0]  entry1;
    reg          write0;
    reg          write1;
    reg  [63:0]  new0;
    reg  [63:0]  new1;
    reg          cfg_busy;
    reg          flush_active;
    reg  [8:0]   flush_row;
    reg  [8:0]   init_row;
    reg          cfg_turn;      // an aging visit was the last choice

    wire [8:0]   learn_row = row_hash(lq_head_mac);
    wire [8:0]   cfg_row   = row_hash(mac_wmac);
    wire         eng_idle  = (eng_state == ENG_IDLE) & init_done;
    wire         cfg_start = mac_req & ~cfg_busy & ~mac_done;
    wire         cfg_wait  = flush_active | cfg_start;
    wire         flush_op  = (mac_op == OP_FLUSH) | (mac_op == OP_FLUSH_VC);

    // A MAC_AGE shorter than a visit makes the next visit due before the
    // engine is idle again, so a waiting table operation goes first after
    // each visit. Otherwise it would never be chosen.
    wire         pick_learn = eng_idle & (lq_count != 3'd0);
    wire         pick_age   = eng_idle & ~pick_learn & age_due & ~(cfg_turn & cfg_wait);
    wire         pick_cfg   = eng_idle & ~pick_learn & (~age_due | cfg_turn) & cfg_wait;

    assign age_go = pick_age;

    // DECISION
    wire        valid0  = entry0[63];
    wire        valid1  = entry1[63];
    wire        static0 = entry0[62];
    wire        static1 = entry1[62];
    wire [1:0]  age0    = entry0[61:60];
    wire [1:0]  age1    = entry1[61:60];
    wire        match0  = valid0 & (entry0[47:0] == eng_mac);
    wire        match1  = valid1 & (entry1[47:0] == eng_mac);
    wire        flush0  = valid0 & ~static0 & ((eng_op == OP_FLUSH) | (entry0[55:48] == eng_vc));
    wire        flush1  = valid1 & ~static1 & ((eng_op == OP_FLUSH) | (entry1[55:48] == eng_vc));
    wire [63:0] learned = {1'b1, eng_static, 2'd0, 4'd0, eng_vc, eng_mac};

    // Free way for an insert: empty first, else the older dynamic entry.
    wire        place0 = ~valid0 | (valid1 & ~static0 & (static1 | (age0 >= age1)));
    wire        place1 = ~place0 & (~valid1 | ~static1);

    reg         decide_write0;
    reg         decide_write1;
    reg  [63:0] decide_new0;
    reg  [63:0] decide_new1;
    reg         decide_full;

    always @(*) begin
        decide_write0 = 1'b0;
        decide_write1 = 1'b0;
        decide_new0   = learned;
        decide_new1   = learned;
        decide_full   = 1'b0;
        case (eng_op)
            OP_LEARN: begin
                if (match0 || match1) begin
                    decide_write0 = match0 & ~static0;
                    decide_write1 = ~match0 & match1 & ~static1;
                end else begin
                    decide_write0 = place0;
                    decide_write1 = place1;
                    decide_full   = ~place0 & ~place1;
                end
            end
            OP_WRITE: begin
                if (match0 || match1) begin
                    decide_write0 = match0;
                    decide_write1 = ~match0 & match1;
                end else begin
                    decide_write0 = place0;
                    decide_write1 = place1;
                    decide_full   = ~place0 & ~place1;
                end
            end
            OP_DELETE: begin
                decide_write0 = match0;
                decide_write1 = ~match0 & match1;
                decide_new0   = 64'd0;
                decide_new1   = 64'd0;
                decide_full   = ~match0 & ~match1;
            end
            OP_FLUSH, OP_FLUSH_VC: begin
                decide_write0 = flush0;
                decide_write1 = flush1;
                decide_new0   = 64'd0;
                decide_new1   = 64'd0;
            end
            OP_AGE: begin
                decide_write0 = valid0 & ~static0;
                decide_write1 = valid1 & ~static1;
                decide_new0   = (age0 == 2'd3) ? 64'd0 : {entry0[63:62], age0 + 2'd1, entry0[59:0]};
                decide_new1   = (age1 == 2'd3) ? 64'd0 : {entry1[63:62], age1 + 2'd1, entry1[59:0]};
            end
            default: begin
                decide_write0 = 1'b0;
                decide_write1 = 1'b0;
            end
        endcase
    end

    assign decide_drop = (eng_state == ENG_DECIDE) & (eng_op == OP_LEARN) & decide_full;

    wire eng_read_go  = (eng_state == ENG_READ) & ~lkp_read;

    assign table_wait = ((eng_state == ENG_READ) | (eng_state == ENG_WRITE)) & lkp_read;

    // A learning request leaves the queue only when its row is read, so
    // four requests can wait while lookups hold the table.
    assign lq_pop = eng_read_go & (eng_op == OP_LEARN);
    wire eng_write_go = (eng_state == ENG_WRITE) & ~lkp_read;
    wire eng_flush    = (eng_op == OP_FLUSH) | (eng_op == OP_FLUSH_VC);
    wire cfg_finish   = (eng_state == ENG_DECIDE) & (eng_op != OP_LEARN) & (eng_op != OP_AGE) &
                        (~eng_flush | (eng_row == 9'd511));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_state    <= ENG_IDLE;
            eng_op       <= OP_READ;
            eng_way      <= 1'b0;
            write0       <= 1'b0;
            write1       <= 1'b0;
            cfg_busy     <= 1'b0;
            flush_active <= 1'b0;
            cfg_turn     <= 1'b0;
            mac_done     <= 1'b0;
            mac_status   <= STATUS_DONE;
        end else begin
            mac_done <= 1'b0;
            if (mac_done)
                cfg_busy <= 1'b0;
            if (pick_age)
                cfg_turn <= 1'b1;
            else if (eng_idle && !pick_learn)
                cfg_turn <= 1'b0;

            case (eng_state)
                ENG_IDLE: begin
                    if (pick_learn) begin
                        eng_state <= ENG_READ;
                        eng_op    <= OP_LEARN;
                    end else if (pick_age) begin
                        eng_state <= ENG_READ;
                        eng_op    <= OP_AGE;
                    end else if (pick_cfg && flush_active) begin
                        eng_state <= ENG_READ;
                        eng_op    <= mac_op;
                    end else if (pick_cfg) begin
                        cfg_busy <= 1'b1;
                        eng_op   <= mac_op;
                        eng_way  <= mac_addr[9];
                        if (mac_op > OP_FLUSH_VC) begin
                            mac_done   <= 1'b1;
                            mac_status <= STATUS_OPCODE;
                        end else if (flush_op) begin
                            eng_state    <= ENG_READ;
                            flush_active <= 1'b1;
                        end else begin
                            eng_state <= ENG_READ;
                        end
                    end
                end

                ENG_READ: begin
                    if (eng_read_go)
                        eng_state <= ENG_WAIT;
                end

                ENG_WAIT: begin
                    eng_state <= ENG_CAPTURE;
                end

                ENG_CAPTURE: begin
                    eng_state <= ENG_DECIDE;
                end

                ENG_DECIDE: begin
                    write0    <= decide_write0;
                    write1    <= decide_write1;
                    eng_state <= (decide_write0 | decide_write1) ? ENG_WRITE : ENG_IDLE;
                    if (flush_active && eng_flush && (eng_row == 9'd511))
                        flush_active <= 1'b0;
                    if (cfg_finish) begin
                        mac_done   <= 1'b1;
                        mac_status <= ((eng_op == OP_WRITE) | (eng_op == OP_DELETE)) & decide_full ?
                                      STATUS_FULL : STATUS_DONE;
                    end
                end

                ENG_WRITE: begin
                    if (eng_write_go)
                        eng_state <= ENG_IDLE;
                end

                default: begin
                    eng_state <= ENG_IDLE;
                end
            endcase
        end
    end

    // ENGINE OPERANDS
    wire eng_mac_clk;
    wire eng_vc_clk;
    wire eng_row_clk;
    wire flush_row_clk;

    iwu_clock_gate u_gate_eng_mac (
        .clk         (clk),
        .enable      (pick_learn | (pick_cfg & ~flush_active) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (eng_mac_clk)
    );

    iwu_clock_gate u_gate_eng_vc (
        .clk         (clk),
        .enable      (pick_learn | pick_cfg | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (eng_vc_clk)
    );

    iwu_clock_gate u_gate_eng_row (
        .clk         (clk),
        .enable      (pick_learn | pick_age | (pick_cfg & (flush_active | (mac_op <= OP_FLUSH_VC))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (eng_row_clk)
    );

    iwu_clock_gate u_gate_flush_row (
        .clk         (clk),
        .enable      ((pick_cfg & ~flush_active & flush_op) |
                      ((eng_state == ENG_DECIDE) & flush_active & eng_flush) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (flush_row_clk)
    );

    always @(posedge eng_mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_mac    <= 48'd0;
            eng_static <= 1'b0;
        end else if (pick_learn) begin
            eng_mac    <= lq_head_mac;
            eng_static <= 1'b0;
        end else begin
            eng_mac    <= mac_wmac;
            eng_static <= mac_wstatic;
        end
    end

    always @(posedge eng_vc_clk or negedge rst_n) begin
        if (!rst_n)
            eng_vc <= 8'd0;
        else if (pick_learn)
            eng_vc <= lq_head_vc;
        else
            eng_vc <= mac_wvc;
    end

    always @(posedge eng_row_clk or negedge rst_n) begin
        if (!rst_n)
            eng_row <= 9'd0;
        else if (pick_learn)
            eng_row <= learn_row;
        else if (pick_age)
            eng_row <= age_row;
        else if (flush_active)
            eng_row <= flush_row;
        else if (flush_op)
            eng_row <= 9'd0;
        else if (mac_op == OP_READ)
            eng_row <= mac_addr[8:0];
        else
            eng_row <= cfg_row;
    end

    always @(posedge flush_row_clk or negedge rst_n) begin
        if (!rst_n)
            flush_row <= 9'd0;
        else if (flush_active)
            flush_row <= flush_row + 9'd1;
        else
            flush_row <= 9'd0;
    end

    // READ AND WRITE WORDS
    // The read data is caught in the cycle it arrives, before a lookup
    // read can replace it.
    wire entry_clk;
    wire new_clk;
    wire mac_rdata_clk;

    iwu_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (eng_state == ENG_CAPTURE),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    iwu_clock_gate u_gate_new (
        .clk         (clk),
        .enable      (eng_state == ENG_DECIDE),
        .test_enable (scan_en),
        .gated_clk   (new_clk)
    );

    iwu_clock_gate u_gate_mac_rdata (
        .clk         (clk),
        .enable      (cfg_finish | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mac_rdata_clk)
    );

    always @(posedge entry_clk) begin
        entry0 <= way0_rdata;
        entry1 <= way1_rdata;
    end

    always @(posedge new_clk) begin
        new0 <= decide_new0;
        new1 <= decide_new1;
    end

    always @(posedge mac_rdata_clk or negedge rst_n) begin
        if (!rst_n)
            mac_rdata <= 64'd0;
        else
            mac_rdata <= eng_way ? entry1 : entry0;
    end

    // TABLE CLEAR
    // The clear counter and its done flag change only until the clear ends.
    wire init_clk;

    iwu_clock_gate u_gate_init (
        .clk         (clk),
        .enable      (~init_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (init_clk)
    );

    always @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_row  <= 9'd0;
            init_done <= 1'b0;
        end else begin
            init_row <= init_row + 9'd1;
            if (init_row == 9'd511)
                init_done <= 1'b1;
        end
    end

    // WAY PORTS
    wire [8:0] lkp_row = row_hash(lkp_in_mac);
    wire       way0_req = ~init_done | lkp_read | eng_read_go | (eng_write_go & write0);
    wire       way1_req = ~init_done | lkp_read | eng_read_go | (eng_write_go & write1);
    wire       way_we   = ~init_done | (~lkp_read & eng_write_go);
    wire [8:0] way_addr = ~init_done ? init_row : (lkp_read ? lkp_row : eng_row);

    iwu_sram_512x64 u_mac_way0 (
        .clk     (clk),
        .scan_en (scan_en),
        .req   (way0_req),
        .we    (way_we),
        .addr  (way_addr),
        .wdata (init_done ? new0 : 64'd0),
        .rdata (way0_rdata)
    );

    iwu_sram_512x64 u_mac_way1 (
        .clk     (clk),
        .scan_en (scan_en),
        .req   (way1_req),
        .we    (way_we),
        .addr  (way_addr),
        .wdata (init_done ? new1 : 64'd0),
        .rdata (way1_rdata)
    );

endmodule
