// Cell buffer manager: bank walks, slot lists, descriptor queue and output FIFO.
module iwu_buf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         init_done,

    // SLOTS AND WRITE WALKS
    output reg         slot_avail,
    output reg  [8:0]  slot_free,
    input  wire        slot_take,
    input  wire        wr_req,
    input  wire [8:0]  wr_slot,
    output wire        wr_go,
    input  wire [63:0] wr_data,

    // LINKS AND CHAINS
    input  wire        link_req,
    input  wire [8:0]  link_from,
    input  wire [8:0]  link_to,
    output wire        link_ack,
    input  wire        chain_req,
    input  wire [8:0]  chain_head,
    input  wire [8:0]  chain_tail,
    input  wire [5:0]  chain_cells,
    output wire        chain_ack,

    // DESCRIPTORS
    input  wire        desc_push,
    input  wire [7:0]  desc_vc,
    input  wire [8:0]  desc_head,
    input  wire [8:0]  desc_tail,
    input  wire [5:0]  desc_cells,
    input  wire [10:0] desc_len,
    input  wire [2:0]  desc_mode,
    output wire        desc_full,
    input  wire        close_req,
    input  wire [7:0]  close_vc,
    output reg         close_pending,

    // FRAMES TO THE ENCAPSULATION
    output wire        fr_valid,
    output wire [7:0]  fr_vc,
    output wire [10:0] fr_len,
    output wire [2:0]  fr_mode,
    input  wire        fr_take,
    output wire        of_valid,
    output wire [63:0] of_data,
    input  wire        of_pop,
    input  wire        out_busy,
    input  wire [7:0]  out_vc,

    // STATUS AND COUNTERS
    output reg         cnt_closed,
    output reg  [9:0]  free_count,
    output wire [4:0]  desc_count
);

    // After a stall the FIFO covers 11 pops before a new walk's first word
    // arrives, so 16 places leave margin.
    localparam [4:0] OF_DEPTH = 5'd16;

    integer e;      // loop indices, one per block
    integer h;
    integer b;

    // INITIALISATION
    reg  [9:0]   init_count;
    wire         init_count_clk;

    iwu_clock_gate u_gate_init_count (
        .clk         (clk),
        .enable      (~init_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (init_count_clk)
    );

    always @(posedge init_count_clk or negedge rst_n) begin
        if (!rst_n)
            init_count <= 10'd0;
        else
            init_count <= init_count + 10'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            init_done <= 1'b0;
        else if (!init_done && init_count == 10'd511)
            init_done <= 1'b1;
    end

    // DESCRIPTOR QUEUE
    reg  [7:0]   q_vc    [0:15];
    reg  [8:0]   q_head  [0:15];
    reg  [8:0]   q_tail  [0:15];
    reg  [5:0]   q_cells [0:15];
    reg  [10:0]  q_len   [0:15];
    reg  [2:0]   q_mode  [0:15];
    reg  [15:0]  q_used;
    reg  [15:0]  q_drop;
    reg  [3:0]   q_wr;
    reg  [3:0]   q_rd;
    reg  [4:0]   q_count;
    reg  [7:0]   close_vc_held;
    wire         q_empty = (q_count == 5'd0);
    wire         head_drop = ~q_empty & q_drop[q_rd];
    wire         drop_go;

    // READER
    reg          rd_active;      // walks of the taken frame still to start
    reg          rd_slot_ok;
    reg          rd_link_need;
    reg  [8:0]   rd_slot;
    reg  [8:0]   rd_left;        // words still to read
    reg  [2:0]   rd_gap;
    reg  [4:0]   of_room;        // free FIFO places less words in flight
    reg          free_pend;
    reg  [8:0]   free_head;
    reg  [8:0]   free_tail;
    reg  [5:0]   free_cells;
    wire [2:0]   rd_words = (rd_left > 9'd6) ? 3'd6 : rd_left[2:0];
    wire         rd_start;
    wire         rd_last = (rd_left <= 9'd6);

    assign desc_full  = q_count[4];
    assign desc_count = q_count;
    assign fr_valid   = ~q_empty & ~q_drop[q_rd] & ~rd_active & ~free_pend & init_done;
    assign fr_vc      = q_vc[q_rd];
    assign fr_len     = q_len[q_rd];
    assign fr_mode    = q_mode[q_rd];

    wire        q_push = desc_push & ~desc_full;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_q_entry
            wire q_entry_clk;

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (q_push & (q_wr == t)),
                .test_enable (scan_en),
                .gated_clk   (q_entry_clk)
            );

            always @(posedge q_entry_clk) begin
                q_vc[t]    <= desc_vc;
                q_head[t]  <= desc_head;
                q_tail[t]  <= desc_tail;
                q_cells[t] <= desc_cells;
                q_len[t]   <= desc_len;
                q_mode[t]  <= desc_mode;
            end
        end
    endgenerate

    // A close marks every queued frame of its VC, and one pushed in the
    // same cycle, to be freed without reading.
    wire        q_pop  = fr_take | drop_go;
    reg  [15:0] close_hit;

    always @(*) begin
        for (e = 0; e < 16; e = e + 1)
            close_hit[e] = q_used[e] & (q_vc[e] == close_vc);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_used  <= 16'd0;
            q_drop  <= 16'd0;
            q_wr    <= 4'd0;
            q_rd    <= 4'd0;
            q_count <= 5'd0;
        end else begin
            if (close_req)
                q_drop <= q_drop | close_hit;
            if (q_pop) begin
                q_used[q_rd] <= 1'b0;
                q_rd         <= q_rd + 4'd1;
            end
            if (q_push) begin
                q_used[q_wr] <= 1'b1;
                q_drop[q_wr] <= close_req & (desc_vc == close_vc);
                q_wr         <= q_wr + 4'd1;
            end
            if (q_push && !q_pop)
                q_count <= q_count + 5'd1;
            else if (!q_push && q_pop)
                q_count <= q_count - 5'd1;
        end
    end

    // CLOSE
    reg  [15:0] held_hit;
    wire        held_any = |held_hit;

    always @(*) begin
        for (h = 0; h < 16; h = h + 1)
            held_hit[h] = q_used[h] & (q_vc[h] == close_vc_held);
    end

    wire        close_vc_held_clk;

    iwu_clock_gate u_gate_close_vc_held (
        .clk         (clk),
        .enable      (close_req | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (close_vc_held_clk)
    );

    always @(posedge close_vc_held_clk or negedge rst_n) begin
        if (!rst_n)
            close_vc_held <= 8'd0;
        else
            close_vc_held <= close_vc;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            close_pending <= 1'b0;
        else if (close_req)
            close_pending <= 1'b1;
        else
            close_pending <= close_pending & (held_any | (out_busy & (out_vc == close_vc_held)));
    end

    // WALK ARBITER AND BANK PIPELINE
    // A read walk wins bank 0 and a write walk waits. Each stage is one bank,
    // so the walks started in different cycles never meet.
    reg  [5:0]   stage_valid;
    reg  [5:0]   stage_write;
    reg  [8:0]   stage_addr [0:5];
    reg  [2:0]   stage_left [0:5];   // banks after this one in the walk

    wire [4:0]   stage_more;

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_more
            assign stage_more[m] = (stage_left[m] != 3'd0);
        end
    endgenerate

    assign rd_start = rd_active & rd_slot_ok & (rd_gap == 3'd0) & (of_room >= {2'd0, rd_words});
    assign wr_go    = wr_req & ~rd_start & init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 6'd0;
            stage_write <= 6'd0;
        end else begin
            stage_valid <= {stage_valid[4:0] & stage_more, rd_start | wr_go};
            stage_write <= {stage_write[4:0], ~rd_start};
        end
    end

    // A stage's address and count are used only while the stage is valid,
    // so each stage loads only behind a valid stage. Stage 0 loads on any
    // cycle that may start a walk, which leaves the room compare out of the
    // gate's enable.
    wire [5:0]   stage_load;

    assign stage_load = {stage_valid[4:0], (rd_active & rd_slot_ok & (rd_gap == 3'd0)) | wr_req};

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_stage
            wire stage_clk;

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_load[m]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            if (m == 0) begin : g_first
                always @(posedge stage_clk) begin
                    stage_addr[0] <= rd_start ? rd_slot : wr_slot;
                    stage_left[0] <= rd_start ? (rd_words - 3'd1) : 3'd5;
                end
            end else begin : g_next
                always @(posedge stage_clk) begin
                    stage_addr[m] <= stage_addr[m-1];
                    stage_left[m] <= stage_left[m-1] - 3'd1;
                end
            end
        end
    endgenerate

    // BANKS
    wire [63:0] bank_rdata [0:5];

    iwu_sram_512x64 u_buf_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[0]),
        .we      (stage_write[0]),
        .addr    (stage_addr[0]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[0])
    );

    iwu_sram_512x64 u_buf_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[1]),
        .we      (stage_write[1]),
        .addr    (stage_addr[1]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[1])
    );

    iwu_sram_512x64 u_buf_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[2]),
        .we      (stage_write[2]),
        .addr    (stage_addr[2]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[2])
    );

    iwu_sram_512x64 u_buf_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[3]),
        .we      (stage_write[3]),
        .addr    (stage_addr[3]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[3])
    );

    iwu_sram_512x64 u_buf_bank4 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[4]),
        .we      (stage_write[4]),
        .addr    (stage_addr[4]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[4])
    );

    iwu_sram_512x64 u_buf_bank5 (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (stage_valid[5]),
        .we      (stage_write[5]),
        .addr    (stage_addr[5]),
        .wdata   (wr_data),
        .rdata   (bank_rdata[5])
    );

    // GATHER
    // Selects are one-hot flops, so the gather is an AND-OR of the wrapper
    // flops straight into one register.
    reg  [5:0]  gather_sel_d1;
    reg  [5:0]  gather_sel;
    reg         gather_valid;
    reg  [63:0] gather_data;
    reg  [63:0] gather_next;

    always @(*) begin
        gather_next = 64'd0;
        for (b = 0; b < 6; b = b + 1)
            gather_next = gather_next | (bank_rdata[b] & {64{gather_sel[b]}});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_sel_d1 <= 6'd0;
            gather_sel    <= 6'd0;
            gather_valid  <= 1'b0;
        end else begin
            gather_sel_d1 <= stage_valid & ~stage_write;
            gather_sel    <= gather_sel_d1;
            gather_valid  <= |gather_sel;
        end
    end

    // The gather register is read only in the cycle after a select.
    wire        gather_data_clk;

    iwu_clock_gate u_gate_gather_data (
        .clk         (clk),
        .enable      (|gather_sel),
        .test_enable (scan_en),
        .gated_clk   (gather_data_clk)
    );

    always @(posedge gather_data_clk) begin
        gather_data <= gather_next;
    end

    // OUTPUT FIFO
    reg  [63:0] of_mem [0:OF_DEPTH-1];
    reg  [3:0]  of_wr;
    reg  [3:0]  of_rd;
    reg  [4:0]  of_count;

    assign of_valid = (of_count != 5'd0);
    assign of_data  = of_mem[of_rd];

    genvar w;
    generate
        for (w = 0; w < OF_DEPTH; w = w + 1) begin : g_of_mem
            wire of_mem_clk;

            iwu_clock_gate u_gate (
                .clk         (clk),
                .enable      (gather_valid & (of_wr == w)),
                .test_enable (scan_en),
                .gated_clk   (of_mem_clk)
            );

            always @(posedge of_mem_clk) begin
                of_mem[w] <= gather_data;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            of_wr    <= 4'd0;
            of_rd    <= 4'd0;
            of_count <= 5'd0;
            of_room  <= OF_DEPTH;
        end else begin
            if (gather_valid)
                of_wr <= of_wr + 4'd1;
            if (of_pop)
                of_rd <= of_rd + 4'd1;
            if (gather_valid && !of_pop)
                of_count <= of_count + 5'd1;
            else if (!gather_valid && of_pop)
                of_count <= of_count - 5'd1;
            of_room <= of_room - (rd_start ? {2'd0, rd_words} : 5'd0) + {4'd0, of_pop};
        end
    end

    // CHAIN RETURNS
    // A chain to return is first caught in the append register, so the
    // queue head mux stays out of the free-list arithmetic.
    reg         append_valid;
    reg  [8:0]  append_head;
    reg  [8:0]  append_tail;
    reg  [5:0]  append_cells;
    wire        append_load = init_done & ~append_valid;
    wire        free_load   = append_load & free_pend;
    wire        append_go;

    assign drop_go   = append_load & ~free_pend & head_drop;
    assign chain_ack = append_load & ~free_pend & ~head_drop & chain_req;

    wire        append_clk;

    iwu_clock_gate u_gate_append (
        .clk         (clk),
        .enable      (free_load | drop_go | chain_ack | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (append_clk)
    );

    always @(posedge append_clk or negedge rst_n) begin
        if (!rst_n) begin
            append_head  <= 9'd0;
            append_tail  <= 9'd0;
            append_cells <= 6'd0;
        end else if (free_pend) begin
            append_head  <= free_head;
            append_tail  <= free_tail;
            append_cells <= free_cells;
        end else if (head_drop) begin
            append_head  <= q_head[q_rd];
            append_tail  <= q_tail[q_rd];
            append_cells <= q_cells[q_rd];
        end else begin
            append_head  <= chain_head;
            append_tail  <= chain_tail;
            append_cells <= chain_cells;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            append_valid <= 1'b0;
        else if (free_load || drop_go || chain_ack)
            append_valid <= 1'b1;
        else if (append_go)
            append_valid <= 1'b0;
    end

    // LINK LIST PORT
    // One user a cycle: initialisation, the reader's next slot, link writes,
    // the free-list head fetch, then chain returns.
    reg  [8:0]  fl_head;
    reg  [8:0]  fl_tail;
    reg  [9:0]  fl_count;        // free slots in the list, not counting slot_free
    reg         fl_head_pend;
    reg         tag_reader_d1;
    reg         tag_reader_d2;
    reg         tag_head_d1;
    reg         tag_head_d2;
    wire [15:0] link_rdata;

    wire        refill_want = init_done & ~slot_avail & ~fl_head_pend & (fl_count != 10'd0);
    wire        reader_go   = init_done & rd_link_need;
    wire        link_go     = init_done & ~reader_go & link_req;
    wire        refill_go   = ~reader_go & ~link_req & refill_want;

    assign append_go = init_done & append_valid & ~reader_go & ~link_req & ~refill_want;
    assign link_ack  = link_go;

    wire        append_link  = append_go & (fl_count != 10'd0);
    wire        refill_read  = refill_go & (fl_count != 10'd1);

    wire        link_sram_req  = ~init_done | reader_go | link_go | refill_read | append_link;
    wire        link_sram_we   = ~init_done | link_go | append_link;
    wire [8:0]  link_sram_addr = ~init_done ? init_count[8:0] :
                                 reader_go  ? rd_slot :
                                 link_go    ? link_from :
                                 refill_go  ? fl_head : fl_tail;
    wire [8:0]  link_sram_data = ~init_done ? (init_count[8:0] + 9'd1) :
                                 link_go    ? link_to : append_head;

    iwu_sram_512x16 u_link (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (link_sram_req),
        .we      (link_sram_we),
        .addr    (link_sram_addr),
        .wdata   ({7'd0, link_sram_data}),
        .rdata   (link_rdata)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_reader_d1 <= 1'b0;
            tag_reader_d2 <= 1'b0;
            tag_head_d1   <= 1'b0;
            tag_head_d2   <= 1'b0;
        end else begin
            tag_reader_d1 <= reader_go;
            tag_reader_d2 <= tag_reader_d1;
            tag_head_d1   <= refill_read;
            tag_head_d2   <= tag_head_d1;
        end
    end

    // FREE LIST
    wire        slot_free_clk;
    wire        fl_tail_clk;

    iwu_clock_gate u_gate_slot_free (
        .clk         (clk),
        .enable      (refill_go | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_free_clk)
    );

    always @(posedge slot_free_clk or negedge rst_n) begin
        if (!rst_n)
            slot_free <= 9'd0;
        else
            slot_free <= fl_head;
    end

    iwu_clock_gate u_gate_fl_tail (
        .clk         (clk),
        .enable      (~init_done | append_go | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fl_tail_clk)
    );

    always @(posedge fl_tail_clk or negedge rst_n) begin
        if (!rst_n)
            fl_tail <= 9'd0;
        else if (!init_done)
            fl_tail <= 9'd511;
        else
            fl_tail <= append_tail;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fl_head      <= 9'd0;
            fl_count     <= 10'd0;
            fl_head_pend <= 1'b0;
            slot_avail   <= 1'b0;
            free_count   <= 10'd0;
        end else if (!init_done) begin
            fl_head    <= 9'd0;
            fl_count   <= 10'd512;
            free_count <= 10'd512;
        end else begin
            if (slot_take)
                slot_avail <= 1'b0;
            else if (refill_go)
                slot_avail <= 1'b1;

            if (refill_read)
                fl_head_pend <= 1'b1;
            else if (tag_head_d2)
                fl_head_pend <= 1'b0;
            if (tag_head_d2)
                fl_head <= link_rdata[8:0];
            else if (append_go && fl_count == 10'd0)
                fl_head <= append_head;

            if (refill_go)
                fl_count <= fl_count - 10'd1;
            else if (append_go)
                fl_count <= fl_count + {4'd0, append_cells};

            if (append_go && !slot_take)
                free_count <= free_count + {4'd0, append_cells};
            else if (append_go && slot_take)
                free_count <= free_count + {4'd0, append_cells} - 10'd1;
            else if (slot_take)
                free_count <= free_count - 10'd1;
        end
    end

    // READER
    wire        rd_slot_clk;
    wire        free_chain_clk;

    iwu_clock_gate u_gate_rd_slot (
        .clk         (clk),
        .enable      (fr_take | tag_reader_d2 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rd_slot_clk)
    );

    always @(posedge rd_slot_clk or negedge rst_n) begin
        if (!rst_n)
            rd_slot <= 9'd0;
        else if (tag_reader_d2)
            rd_slot <= link_rdata[8:0];
        else
            rd_slot <= q_head[q_rd];
    end

    iwu_clock_gate u_gate_free_chain (
        .clk         (clk),
        .enable      (fr_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (free_chain_clk)
    );

    always @(posedge free_chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_head  <= 9'd0;
            free_tail  <= 9'd0;
            free_cells <= 6'd0;
        end else begin
            free_head  <= q_head[q_rd];
            free_tail  <= q_tail[q_rd];
            free_cells <= q_cells[q_rd];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_active    <= 1'b0;
            rd_slot_ok   <= 1'b0;
            rd_link_need <= 1'b0;
            rd_left      <= 9'd0;
            rd_gap       <= 3'd0;
            free_pend    <= 1'b0;
            cnt_closed   <= 1'b0;
        end else begin
            cnt_closed <= drop_go;

            if (fr_take) begin
                rd_active  <= 1'b1;
                rd_slot_ok <= 1'b1;
                rd_left    <= {1'b0, fr_len[10:3]} + {8'd0, (fr_len[2:0] != 3'd0)};
            end

            if (rd_start) begin
                rd_left <= rd_left - {6'd0, rd_words};
                rd_gap  <= rd_words - 3'd1;
                if (rd_last) begin
                    rd_active <= 1'b0;
                    free_pend <= 1'b1;
                end else begin
                    rd_slot_ok   <= 1'b0;
                    rd_link_need <= 1'b1;
                end
            end else if (rd_gap != 3'd0) begin
                rd_gap <= rd_gap - 3'd1;
            end

            if (reader_go)
                rd_link_need <= 1'b0;
            if (tag_reader_d2)
                rd_slot_ok <= 1'b1;

            if (free_load)
                free_pend <= 1'b0;
        end
    end

endmodule
