// Cell sequencer: VC lookup, AAL5 reassembly and the table operations between cells.
module iwu_reasm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // CELL FIFO
    input  wire        cell_valid,
    input  wire [31:0] cell_hdr,
    input  wire        cell_perr,
    output reg  [2:0]  cell_word_sel,
    input  wire [63:0] cell_word,
    output reg         cell_pop,

    // BUFFER MANAGER
    input  wire        slot_avail,
    input  wire [8:0]  slot_free,
    input  wire [9:0]  free_count,
    output reg         slot_take,
    output reg         wr_req,
    output reg  [8:0]  wr_slot,
    input  wire        wr_go,
    output reg  [63:0] wr_data,
    output reg         link_req,
    output reg  [8:0]  link_from,
    output reg  [8:0]  link_to,
    input  wire        link_ack,
    output reg         chain_req,
    output reg  [8:0]  chain_head,
    output reg  [8:0]  chain_tail,
    output reg  [5:0]  chain_cells,
    input  wire        chain_ack,
    output reg         desc_push,
    output reg  [7:0]  desc_vc,
    output reg  [8:0]  desc_head,
    output reg  [8:0]  desc_tail,
    output reg  [5:0]  desc_cells,
    output reg  [10:0] desc_len,
    output reg  [2:0]  desc_mode,
    input  wire        desc_full,
    output reg         close_req,
    output reg  [7:0]  close_vc,

    // CONFIGURATION
    input  wire        seq_req,
    input  wire [1:0]  seq_op,
    input  wire [7:0]  seq_vc,
    input  wire [7:0]  seq_vpi,
    input  wire [15:0] seq_vci,
    input  wire [2:0]  seq_mode,
    output reg         seq_done,
    output reg  [3:0]  seq_status,
    output reg  [63:0] seq_rdata,
    input  wire [5:0]  max_cells,
    input  wire [15:0] reasm_tick,
    input  wire [15:0] reasm_timeout,

    // COUNTERS
    output reg         cnt_cells,
    output reg         cnt_parity,
    output reg         cnt_idle,
    output reg         cnt_oam,
    output reg         cnt_miss,
    output reg         cnt_crc,
    output reg         cnt_length,
    output reg         cnt_oversize,
    output reg         cnt_buf_full,
    output reg         cnt_desc_full,
    output reg         cnt_timeout,

    output reg         init_done
);

    localparam [4:0] S_INIT         = 5'd0;
    localparam [4:0] S_IDLE         = 5'd1;
    localparam [4:0] S_END          = 5'd2;
    localparam [4:0] S_HDR          = 5'd3;
    localparam [4:0] S_LOOKUP       = 5'd4;
    localparam [4:0] S_CELL_CTX     = 5'd5;
    localparam [4:0] S_DECIDE       = 5'd6;
    localparam [4:0] S_WALK         = 5'd7;
    localparam [4:0] S_CHECK        = 5'd8;
    localparam [4:0] S_CHAIN        = 5'd9;
    localparam [4:0] S_OPEN_PROBE   = 5'd10;
    localparam [4:0] S_OPEN_DECIDE  = 5'd11;
    localparam [4:0] S_CLOSE_CTX    = 5'd12;
    localparam [4:0] S_CLOSE_CHECK  = 5'd13;
    localparam [4:0] S_CLOSE_PROBE  = 5'd14;
    localparam [4:0] S_CLOSE_CHAIN  = 5'd15;
    localparam [4:0] S_CLOSE_NOTIFY = 5'd16;
    localparam [4:0] S_READ_CTX     = 5'd17;
    localparam [4:0] S_TMO_CTX      = 5'd18;
    localparam [4:0] S_TMO_DECIDE   = 5'd19;

    localparam [1:0] OP_OPEN  = 2'd0;
    localparam [1:0] OP_CLOSE = 2'd1;

    localparam [3:0] STATUS_DONE     = 4'd0;
    localparam [3:0] STATUS_FULL     = 4'd3;
    localparam [3:0] STATUS_IN_USE   = 4'd4;
    localparam [3:0] STATUS_VC_STATE = 4'd5;

    // Reassembly context: open, frame, discard, head, tail, cells, stamp.
    localparam [63:0] MASK_ALL   = {64{1'b1}};
    localparam [63:0] MASK_FRAME = 64'h7FFF_FFFF_FFF0_0000;
    // CRC context: residue above VC word 1 (VPI, VCI, mode).
    localparam [63:0] MASK_CRC   = 64'hFFFF_FFFF_0000_0000;

    localparam [31:0] CRC_POLY    = 32'h04C1_1DB7;
    localparam [31:0] CRC_INIT    = 32'hFFFF_FFFF;
    localparam [31:0] CRC_RESIDUE = 32'hC704_DD7B;

    // CRC-32 OVER ONE WORD
    // The residue after one 64-bit word is linear in {crc, data}. These
    // rows give, for each residue bit, the inputs that it is the XOR of,
    // so synthesis builds one balanced XOR tree per bit and the residue
    // loop closes in one cycle. Input bit 64+k is crc bit k, bit i is data
    // bit i, and data bit 63 enters first.
    function [32*96-1:0] crc_rows;
        input [31:0] poly;
        integer step;
        integer k;
        reg [32*96-1:0] rows;
        reg [95:0]      feedback;
        begin
            for (k = 0; k < 32; k = k + 1)
                rows[96*k +: 96] = {{31{1'b0}}, 1'b1, {64{1'b0}}} << k;
            for (step = 63; step >= 0; step = step - 1) begin
                feedback = rows[96*31 +: 96] ^ ({{95{1'b0}}, 1'b1} << step);
                for (k = 31; k >= 1; k = k - 1)
                    rows[96*k +: 96] = rows[96*(k-1) +: 96] ^ (poly[k] ? feedback : {96{1'b0}});
                rows[95:0] = poly[0] ? feedback : {96{1'b0}};
            end
            crc_rows = rows;
        end
    endfunction

    function [8:0] vc_hash;
        input [7:0]  vpi;
        input [15:0] vci;
        begin
            vc_hash = vci[8:0] ^ {2'b00, vci[15:9]} ^ {vpi, 1'b0};
        end
    endfunction

    // STATE
    reg  [4:0]  state;
    reg  [8:0]  init_count;
    reg         config_used;    // a configuration op ran since the last cell
    reg         timeout_used;   // a timeout step ran since the last cell
    reg  [7:0]  scan_vc;

    // Header of the current cell: VPI, VCI, PTI bit 2 and PTI bit 0
    reg  [27:3] hdr;
    reg         hdr_last;
    reg         hdr_perr;

    wire [7:0]  hdr_vpi  = hdr[27:20];
    wire [15:0] hdr_vci  = hdr[19:4];
    wire        hdr_oam  = hdr[3];      // PTI 4 to 7

    // TICK
    // The tick count and the context stamp are one bit wider than
    // REASM_TIMEOUT. An idle count above the timeout then holds for at
    // least 65,536 ticks before it wraps, far longer than a sweep.
    reg  [15:0] tick_div;
    reg  [16:0] tick_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_div <= 16'd0;
            tick_now <= 17'd0;
        end else if (tick_div + 16'd1 >= reasm_tick) begin
            tick_div <= 16'd0;
            tick_now <= tick_now + 17'd1;
        end else begin
            tick_div <= tick_div + 16'd1;
        end
    end

    // SRAM COMMANDS
    // Every SRAM input comes straight from a flop.
    reg         hash_req;
    reg         hash_we;
    reg  [8:0]  hash_addr;
    reg  [31:0] hash_wdata;
    wire [31:0] hash_rdata;

    reg         reasm_req;
    reg         reasm_we;
    reg  [7:0]  reasm_addr;
    reg  [63:0] reasm_wdata;
    reg  [63:0] reasm_wmask;
    wire [63:0] reasm_rdata;

    reg         crc_req;
    reg         crc_we;
    reg  [63:0] crc_wdata;
    reg  [63:0] crc_wmask;
    wire [63:0] crc_rdata;

    iwu_sram_512x32 u_vcc_hash (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (hash_req),
        .we      (hash_we),
        .addr    (hash_addr),
        .wdata   (hash_wdata),
        .rdata   (hash_rdata)
    );

    // Both contexts share one address, since every access reads or
    // writes one VC.
    iwu_sram_256x64 u_ctx_reasm (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (reasm_req),
        .we      (reasm_we),
        .addr    (reasm_addr),
        .wdata   (reasm_wdata),
        .wmask   (reasm_wmask),
        .rdata   (reasm_rdata)
    );

    iwu_sram_256x64 u_ctx_crc (
        .clk     (clk),
        .scan_en (scan_en),
        .req     (crc_req),
        .we      (crc_we),
        .addr    (reasm_addr),
        .wdata   (crc_wdata),
        .wmask   (crc_wmask),
        .rdata   (crc_rdata)
    );

    // PROBE
    // Four reads from the hash index, one per cycle. Each entry is
    // compared in the cycle it leaves the wrapper flops.
    reg         probe_start;
    reg  [7:0]  probe_key_vpi;
    reg  [15:0] probe_key_vci;
    wire [8:0]  probe_key_hash = vc_hash(probe_key_vpi, probe_key_vci);

    reg  [7:0]  probe_vpi;
    reg  [15:0] probe_vci;
    reg  [8:0]  probe_base;
    reg  [2:0]  probe_issue;
    reg  [2:0]  probe_tag0;     // read command: valid and place
    reg  [2:0]  probe_tag1;
    reg  [2:0]  probe_tag2;
    reg         probe_done;
    reg         probe_busy;
    reg         found;
    reg  [8:0]  found_place;
    reg  [7:0]  found_vc;
    reg         empty_found;
    reg  [8:0]  empty_place;

    wire [15:0] entry_vci   = hash_rdata[23:8];
    wire [7:0]  entry_vpi   = hash_rdata[31:24];
    wire        entry_empty = (entry_vci == 16'd0);
    wire        entry_match = !entry_empty && (entry_vci == probe_vci) && (entry_vpi == probe_vpi);
    wire [8:0]  entry_place = probe_base + {7'd0, probe_tag2[1:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_issue <= 3'd4;
            probe_tag0  <= 3'd0;
            probe_tag1  <= 3'd0;
            probe_tag2  <= 3'd0;
            probe_done  <= 1'b0;
            probe_busy  <= 1'b0;
            found       <= 1'b0;
            empty_found <= 1'b0;
        end else begin
            probe_tag1 <= probe_tag0;
            probe_tag2 <= probe_tag1;
            probe_done <= probe_tag2[2] && (probe_tag2[1:0] == 2'd3);

            if (probe_start) begin
                probe_issue <= 3'd1;
                probe_tag0  <= 3'b100;
                probe_busy  <= 1'b1;
                found       <= 1'b0;
                empty_found <= 1'b0;
            end else if (probe_issue != 3'd4) begin
                probe_issue <= probe_issue + 3'd1;
                probe_tag0  <= {1'b1, probe_issue[1:0]};
            end else begin
                probe_tag0  <= 3'd0;
            end

            if (probe_done)
                probe_busy <= 1'b0;

            if (probe_tag2[2]) begin
                if (entry_match && !found)
                    found <= 1'b1;
                if (entry_empty && !empty_found)
                    empty_found <= 1'b1;
            end
        end
    end

    // PROBE KEY
    wire probe_key_clk;

    iwu_clock_gate u_gate_probe_key (
        .clk         (clk),
        .enable      (probe_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (probe_key_clk)
    );

    always @(posedge probe_key_clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_vpi  <= 8'd0;
            probe_vci  <= 16'd0;
            probe_base <= 9'd0;
        end else begin
            probe_vpi  <= probe_key_vpi;
            probe_vci  <= probe_key_vci;
            probe_base <= probe_key_hash;
        end
    end

    // PROBE RESULTS
    // The entry compare is late, so each result loads on every entry until
    // its flag is set. The entry that sets the flag is the last one loaded,
    // and a result is read only with its flag set.
    wire found_clk;
    wire empty_clk;

    iwu_clock_gate u_gate_found (
        .clk         (clk),
        .enable      ((probe_tag2[2] & ~found) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (found_clk)
    );

    always @(posedge found_clk or negedge rst_n) begin
        if (!rst_n) begin
            found_place <= 9'd0;
            found_vc    <= 8'd0;
        end else begin
            found_place <= entry_place;
            found_vc    <= hash_rdata[7:0];
        end
    end

    iwu_clock_gate u_gate_empty (
        .clk         (clk),
        .enable      ((probe_tag2[2] & ~empty_found) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (empty_clk)
    );

    always @(posedge empty_clk or negedge rst_n) begin
        if (!rst_n)
            empty_place <= 9'd0;
        else
            empty_place <= entry_place;
    end

    // CONTEXT READ DATA
    reg         ctx_tag1;
    reg         ctx_tag2;

    reg         ctx_open;
    reg         ctx_frame;
    reg         ctx_discard;
    reg  [8:0]  ctx_head;
    reg  [8:0]  ctx_tail;
    reg  [5:0]  ctx_cells;
    reg  [16:0] ctx_stamp;
    reg  [31:0] ctx_crc;
    reg  [7:0]  ctx_vpi;
    reg  [15:0] ctx_vci;
    reg  [2:0]  ctx_mode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_tag1 <= 1'b0;
            ctx_tag2 <= 1'b0;
        end else begin
            ctx_tag1 <= reasm_req & ~reasm_we;
            ctx_tag2 <= ctx_tag1;
        end
    end

    wire ctx_clk;

    iwu_clock_gate u_gate_ctx (
        .clk         (clk),
        .enable      (ctx_tag2),
        .test_enable (scan_en),
        .gated_clk   (ctx_clk)
    );

    always @(posedge ctx_clk) begin
        ctx_open    <= reasm_rdata[63];
        ctx_frame   <= reasm_rdata[62];
        ctx_discard <= reasm_rdata[61];
        ctx_head    <= reasm_rdata[60:52];
        ctx_tail    <= reasm_rdata[51:43];
        ctx_cells   <= reasm_rdata[42:37];
        ctx_stamp   <= reasm_rdata[36:20];
        ctx_crc     <= crc_rdata[63:32];
        ctx_vpi     <= crc_rdata[31:24];
        ctx_vci     <= crc_rdata[23:8];
        ctx_mode    <= crc_rdata[2:0];
    end

    // CELL WORKING VALUES
    reg  [7:0]  cell_vc;
    reg  [8:0]  cell_slot;
    reg  [2:0]  walk_count;     // 0 waiting for the grant, 6 after the last word
    reg         crc_enable;
    reg  [31:0] crc_value;
    reg  [15:0] frame_length;
    reg         length_ok;

    localparam [32*96-1:0] CRC_ROWS = crc_rows(CRC_POLY);

    wire [31:0] crc_next;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_crc
            assign crc_next[b] = ^({crc_value, wr_data} & CRC_ROWS[96*b +: 96]);
        end
    endgenerate

    wire [5:0]  cells_next  = ctx_frame ? ctx_cells + 6'd1 : 6'd1;
    wire [8:0]  head_next   = ctx_frame ? ctx_head : cell_slot;
    wire        oversize    = cells_next > max_cells;
    wire        crc_ok      = (crc_value == CRC_RESIDUE);
    wire [16:0] idle_ticks  = tick_now - ctx_stamp;
    wire        timed_out   = ctx_open && ctx_frame && (reasm_timeout != 16'd0) && (idle_ticks > {1'b0, reasm_timeout});

    // Length fits the cell count when 48 n - 55 <= Length <= 48 n - 8.
    wire [10:0] cells_bytes = {cells_next, 5'd0} + {1'b0, cells_next, 4'd0};
    wire [16:0] length_top  = {1'b0, frame_length} + 17'd55;

    always @(posedge clk) begin
        if (state == S_WALK && walk_count == 3'd6)
            length_ok <= (frame_length != 16'd0) &&
                         (length_top >= {6'd0, cells_bytes}) &&
                         (length_top <= {6'd0, cells_bytes} + 17'd47);
    end

    // Context words written back
    wire [63:0] frame_clear = {2'b00, ~hdr_last & (ctx_discard | oversize | ~slot_avail),
                               9'd0, 9'd0, 6'd0, tick_now, 20'd0};
    wire [63:0] frame_open  = {1'b0, 1'b1, 1'b0, head_next, cell_slot, cells_next, tick_now, 20'd0};
    wire [63:0] frame_done  = {3'b000, 9'd0, 9'd0, 6'd0, tick_now, 20'd0};

    // SEQUENCER
    always @(*) begin
        probe_start   = 1'b0;
        probe_key_vpi = hdr_vpi;
        probe_key_vci = hdr_vci;
        case (state)
            S_HDR: begin
                probe_start = !hdr_perr && !(hdr_vpi == 8'd0 && hdr_vci == 16'd0) &&
                              !(hdr_vci == 16'd3 || hdr_vci == 16'd4 || hdr_oam);
            end
            S_IDLE: begin
                probe_key_vpi = seq_vpi;
                probe_key_vci = seq_vci;
                probe_start   = !probe_busy && seq_req && (seq_op == OP_OPEN) &&
                                (!cell_valid || !config_used);
            end
            S_CLOSE_CHECK: begin
                probe_key_vpi = ctx_vpi;
                probe_key_vci = ctx_vci;
                probe_start   = ctx_open;
            end
            default: begin
                probe_start = 1'b0;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_INIT;
            init_done     <= 1'b0;
            config_used   <= 1'b0;
            timeout_used  <= 1'b0;
            walk_count    <= 3'd0;
            crc_enable    <= 1'b0;
            hash_req      <= 1'b0;
            hash_we       <= 1'b0;
            reasm_req     <= 1'b0;
            reasm_we      <= 1'b0;
            crc_req       <= 1'b0;
            crc_we        <= 1'b0;
            cell_word_sel <= 3'd0;
            cell_pop      <= 1'b0;
            slot_take     <= 1'b0;
            wr_req        <= 1'b0;
            link_req      <= 1'b0;
            chain_req     <= 1'b0;
            desc_push     <= 1'b0;
            close_req     <= 1'b0;
            seq_done      <= 1'b0;
            cnt_cells     <= 1'b0;
            cnt_parity    <= 1'b0;
            cnt_idle      <= 1'b0;
            cnt_oam       <= 1'b0;
            cnt_miss      <= 1'b0;
            cnt_crc       <= 1'b0;
            cnt_length    <= 1'b0;
            cnt_oversize  <= 1'b0;
            cnt_buf_full  <= 1'b0;
            cnt_desc_full <= 1'b0;
            cnt_timeout   <= 1'b0;
        end else begin
            // Pulses and single-cycle commands
            hash_req      <= 1'b0;
            reasm_req     <= 1'b0;
            crc_req       <= 1'b0;
            cell_pop      <= 1'b0;
            slot_take     <= 1'b0;
            desc_push     <= 1'b0;
            close_req     <= 1'b0;
            seq_done      <= 1'b0;
            cnt_cells     <= 1'b0;
            cnt_parity    <= 1'b0;
            cnt_idle      <= 1'b0;
            cnt_oam       <= 1'b0;
            cnt_miss      <= 1'b0;
            cnt_crc       <= 1'b0;
            cnt_length    <= 1'b0;
            cnt_oversize  <= 1'b0;
            cnt_buf_full  <= 1'b0;
            cnt_desc_full <= 1'b0;
            cnt_timeout   <= 1'b0;

            // Handshakes held until acknowledged
            if (link_ack)
                link_req <= 1'b0;
            if (chain_ack)
                chain_req <= 1'b0;

            // Probe reads
            if (probe_start || probe_issue != 3'd4) begin
                hash_req <= 1'b1;
                hash_we  <= 1'b0;
            end

            // Write walk: word k is selected in cycle g+k and driven from
            // wr_data in cycle g+1+k.
            crc_enable <= 1'b0;

            case (state)
                // TABLE CLEAR
                S_INIT: begin
                    hash_req  <= 1'b1;
                    hash_we   <= 1'b1;
                    reasm_req <= 1'b1;
                    reasm_we  <= 1'b1;
                    crc_req   <= 1'b1;
                    crc_we    <= 1'b1;
                    if (init_count == 9'd511) begin
                        init_done <= 1'b1;
                        state     <= S_IDLE;
                    end
                end

                // CHOICE BETWEEN CELLS
                // A waiting cell lets at most one configuration op and one
                // timeout step go ahead of it.
                S_IDLE: begin
                    if (probe_busy) begin
                        state <= S_IDLE;
                    end else if (seq_req && (!cell_valid || !config_used)) begin
                        config_used <= 1'b1;
                        reasm_req   <= 1'b1;
                        reasm_we    <= 1'b0;
                        crc_req     <= 1'b1;
                        crc_we      <= 1'b0;
                        case (seq_op)
                            OP_OPEN:  state <= S_OPEN_PROBE;
                            OP_CLOSE: state <= S_CLOSE_CTX;
                            default:  state <= S_READ_CTX;
                        endcase
                    end else if (!cell_valid || !timeout_used) begin
                        timeout_used <= 1'b1;
                        reasm_req    <= 1'b1;
                        reasm_we     <= 1'b0;
                        state        <= S_TMO_CTX;
                    end else begin
                        config_used  <= 1'b0;
                        timeout_used <= 1'b0;
                        state        <= S_HDR;
                    end
                end

                S_END: begin
                    state <= S_IDLE;
                end

                // CELL CLASSIFICATION
                S_HDR: begin
                    if (hdr_perr) begin
                        cnt_parity <= 1'b1;
                        cell_pop   <= 1'b1;
                        state      <= S_END;
                    end else if (hdr_vpi == 8'd0 && hdr_vci == 16'd0) begin
                        cnt_idle <= 1'b1;
                        cell_pop <= 1'b1;
                        state    <= S_END;
                    end else if (hdr_vci == 16'd3 || hdr_vci == 16'd4 || hdr_oam) begin
                        cnt_oam  <= 1'b1;
                        cell_pop <= 1'b1;
                        state    <= S_END;
                    end else begin
                        state <= S_LOOKUP;
                    end
                end

                // The first match ends the lookup, even while the last
                // probes are still in flight.
                S_LOOKUP: begin
                    if (found) begin
                        reasm_req <= 1'b1;
                        reasm_we  <= 1'b0;
                        crc_req   <= 1'b1;
                        crc_we    <= 1'b0;
                        state     <= S_CELL_CTX;
                    end else if (probe_done) begin
                        cnt_miss <= 1'b1;
                        cell_pop <= 1'b1;
                        state    <= S_END;
                    end
                end

                S_CELL_CTX: begin
                    if (ctx_tag2) begin
                        cnt_cells <= 1'b1;
                        state     <= S_DECIDE;
                    end
                end

                // FRAME CHECKS BEFORE THE WRITE
                // The buffer is full only when it counts no free slot. A
                // slot that is still being fetched is waited for.
                S_DECIDE: begin
                    if (!ctx_discard && !slot_avail && (free_count != 10'd0)) begin
                        state <= S_DECIDE;
                    end else if (ctx_discard || !slot_avail || oversize) begin
                        cell_pop  <= 1'b1;
                        reasm_req <= 1'b1;
                        reasm_we  <= 1'b1;
                        if (!ctx_discard) begin
                            cnt_buf_full <= !slot_avail;
                            cnt_oversize <= slot_avail;
                            chain_req    <= ctx_frame;
                        end
                        state <= S_CHAIN;
                    end else begin
                        slot_take  <= 1'b1;
                        wr_req     <= 1'b1;
                        link_req   <= ctx_frame;
                        walk_count <= 3'd0;
                        state      <= S_WALK;
                    end
                end

                S_WALK: begin
                    if (walk_count == 3'd0) begin
                        if (wr_go) begin
                            wr_req        <= 1'b0;
                            crc_enable    <= 1'b1;
                            cell_word_sel <= 3'd1;
                            walk_count    <= 3'd1;
                        end
                    end else if (walk_count != 3'd6) begin
                        crc_enable    <= 1'b1;
                        walk_count    <= walk_count + 3'd1;
                        if (walk_count == 3'd5) begin
                            cell_word_sel <= 3'd0;
                            cell_pop      <= 1'b1;
                        end else begin
                            cell_word_sel <= cell_word_sel + 3'd1;
                        end
                    end else if (!crc_enable && !link_req) begin
                        state <= S_CHECK;
                    end
                end

                // FRAME CHECKS AFTER THE WRITE
                S_CHECK: begin
                    reasm_req <= 1'b1;
                    reasm_we  <= 1'b1;
                    if (!hdr_last) begin
                        crc_req <= 1'b1;
                        crc_we  <= 1'b1;
                        state   <= S_END;
                    end else begin
                        if (!crc_ok) begin
                            cnt_crc   <= 1'b1;
                            chain_req <= 1'b1;
                        end else if (!length_ok) begin
                            cnt_length <= 1'b1;
                            chain_req  <= 1'b1;
                        end else if (desc_full) begin
                            cnt_desc_full <= 1'b1;
                            chain_req     <= 1'b1;
                        end else begin
                            desc_push <= 1'b1;
                        end
                        state <= S_CHAIN;
                    end
                end

                S_CHAIN: begin
                    if (!chain_req || chain_ack)
                        state <= S_END;
                end

                // VC OPEN
                S_OPEN_PROBE: begin
                    if (probe_done)
                        state <= S_OPEN_DECIDE;
                end

                S_OPEN_DECIDE: begin
                    seq_done <= 1'b1;
                    if (!ctx_open && !found && empty_found) begin
                        hash_req  <= 1'b1;
                        hash_we   <= 1'b1;
                        reasm_req <= 1'b1;
                        reasm_we  <= 1'b1;
                        crc_req   <= 1'b1;
                        crc_we    <= 1'b1;
                    end
                    state <= S_END;
                end

                // VC CLOSE
                S_CLOSE_CTX: begin
                    if (ctx_tag2)
                        state <= S_CLOSE_CHECK;
                end

                S_CLOSE_CHECK: begin
                    if (!ctx_open) begin
                        seq_done <= 1'b1;
                        state    <= S_END;
                    end else begin
                        state <= S_CLOSE_PROBE;
                    end
                end

                S_CLOSE_PROBE: begin
                    if (probe_done) begin
                        hash_req  <= found;
                        hash_we   <= 1'b1;
                        reasm_req <= 1'b1;
                        reasm_we  <= 1'b1;
                        crc_req   <= 1'b1;
                        crc_we    <= 1'b1;
                        chain_req <= ctx_frame;
                        state     <= S_CLOSE_CHAIN;
                    end
                end

                S_CLOSE_CHAIN: begin
                    if (!chain_req || chain_ack) begin
                        close_req <= 1'b1;
                        state     <= S_CLOSE_NOTIFY;
                    end
                end

                S_CLOSE_NOTIFY: begin
                    seq_done <= 1'b1;
                    state    <= S_END;
                end

                // VC READ
                S_READ_CTX: begin
                    if (ctx_tag2) begin
                        seq_done <= 1'b1;
                        state    <= S_END;
                    end
                end

                // TIMEOUT STEP
                S_TMO_CTX: begin
                    if (ctx_tag2)
                        state <= S_TMO_DECIDE;
                end

                S_TMO_DECIDE: begin
                    if (timed_out) begin
                        cnt_timeout <= 1'b1;
                        reasm_req   <= 1'b1;
                        reasm_we    <= 1'b1;
                        chain_req   <= 1'b1;
                        state       <= S_CHAIN;
                    end else begin
                        state <= S_END;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // STATE DECODES
    wire state_init         = (state == S_INIT);
    wire state_idle         = (state == S_IDLE);
    wire state_lookup       = (state == S_LOOKUP);
    wire state_decide       = (state == S_DECIDE);
    wire state_walk         = (state == S_WALK);
    wire state_check        = (state == S_CHECK);
    wire state_open_decide  = (state == S_OPEN_DECIDE);
    wire state_close_check  = (state == S_CLOSE_CHECK);
    wire state_close_probe  = (state == S_CLOSE_PROBE);
    wire state_close_chain  = (state == S_CLOSE_CHAIN);
    wire state_close_notify = (state == S_CLOSE_NOTIFY);
    wire state_read_ctx     = (state == S_READ_CTX);
    wire state_tmo_decide   = (state == S_TMO_DECIDE);

    // Most registers below load in every cycle of the states that set them,
    // a wider condition than the sequencer's branch. The extra loads fall
    // where the register is not read, either because the command that
    // carries it is not issued or because its next use reloads it first.

    // TABLE CLEAR COUNT
    wire init_count_clk;

    iwu_clock_gate u_gate_init_count (
        .clk         (clk),
        .enable      (state_init | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (init_count_clk)
    );

    always @(posedge init_count_clk or negedge rst_n) begin
        if (!rst_n)
            init_count <= 9'd0;
        else
            init_count <= init_count + 9'd1;
    end

    // TIMEOUT SCAN
    wire scan_vc_clk;

    iwu_clock_gate u_gate_scan_vc (
        .clk         (clk),
        .enable      (state_tmo_decide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scan_vc_clk)
    );

    always @(posedge scan_vc_clk or negedge rst_n) begin
        if (!rst_n)
            scan_vc <= 8'd0;
        else
            scan_vc <= scan_vc + 8'd1;
    end

    // CELL HEADER
    wire hdr_clk;

    iwu_clock_gate u_gate_hdr (
        .clk         (clk),
        .enable      ((state_idle & cell_valid & timeout_used) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hdr_clk)
    );

    always @(posedge hdr_clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr      <= 25'd0;
            hdr_last <= 1'b0;
            hdr_perr <= 1'b0;
        end else begin
            hdr      <= cell_hdr[27:3];
            hdr_last <= cell_hdr[1];
            hdr_perr <= cell_perr;
        end
    end

    // CELL VC
    wire cell_vc_clk;

    iwu_clock_gate u_gate_cell_vc (
        .clk         (clk),
        .enable      ((state_lookup & found) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cell_vc_clk)
    );

    always @(posedge cell_vc_clk or negedge rst_n) begin
        if (!rst_n)
            cell_vc <= 8'd0;
        else
            cell_vc <= found_vc;
    end

    // SLOT AND LINK
    wire slot_clk;

    iwu_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (state_decide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_slot <= 9'd0;
            wr_slot   <= 9'd0;
            link_from <= 9'd0;
            link_to   <= 9'd0;
        end else begin
            cell_slot <= slot_free;
            wr_slot   <= slot_free;
            link_from <= ctx_tail;
            link_to   <= slot_free;
        end
    end

    // CRC RESIDUE
    // The gate replaces the hold multiplexer, so the loop is the XOR tree
    // and one multiplexer on a state decode.
    wire crc_value_clk;

    iwu_clock_gate u_gate_crc_value (
        .clk         (clk),
        .enable      (crc_enable | state_decide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (crc_value_clk)
    );

    always @(posedge crc_value_clk or negedge rst_n) begin
        if (!rst_n)
            crc_value <= CRC_INIT;
        else if (state_decide)
            crc_value <= ctx_frame ? ctx_crc : CRC_INIT;
        else
            crc_value <= crc_next;
    end

    // WRITE DATA
    // Words are loaded while the walk waits for its grant too, since the
    // word selected then is the first one.
    wire wr_data_clk;

    iwu_clock_gate u_gate_wr_data (
        .clk         (clk),
        .enable      ((state_walk & (walk_count != 3'd6)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_data_clk)
    );

    always @(posedge wr_data_clk or negedge rst_n) begin
        if (!rst_n)
            wr_data <= 64'd0;
        else
            wr_data <= cell_word;
    end

    // FRAME LENGTH
    wire frame_length_clk;

    iwu_clock_gate u_gate_frame_length (
        .clk         (clk),
        .enable      ((state_walk & (walk_count == 3'd5)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_length_clk)
    );

    always @(posedge frame_length_clk or negedge rst_n) begin
        if (!rst_n)
            frame_length <= 16'd0;
        else
            frame_length <= cell_word[47:32];
    end

    // CHAIN RETURN
    wire chain_clk;

    iwu_clock_gate u_gate_chain (
        .clk         (clk),
        .enable      (state_decide | state_check | state_close_probe | state_tmo_decide | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_head  <= 9'd0;
            chain_tail  <= 9'd0;
            chain_cells <= 6'd0;
        end else if (state_check) begin
            chain_head  <= head_next;
            chain_tail  <= cell_slot;
            chain_cells <= cells_next;
        end else begin
            chain_head  <= ctx_head;
            chain_tail  <= ctx_tail;
            chain_cells <= ctx_cells;
        end
    end

    // DESCRIPTOR
    wire desc_clk;

    iwu_clock_gate u_gate_desc (
        .clk         (clk),
        .enable      ((state_check & hdr_last) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_vc    <= 8'd0;
            desc_head  <= 9'd0;
            desc_tail  <= 9'd0;
            desc_cells <= 6'd0;
            desc_len   <= 11'd0;
            desc_mode  <= 3'd0;
        end else begin
            desc_vc    <= cell_vc;
            desc_head  <= head_next;
            desc_tail  <= cell_slot;
            desc_cells <= cells_next;
            desc_len   <= frame_length[10:0];
            desc_mode  <= ctx_mode;
        end
    end

    // CLOSE VC
    wire close_vc_clk;

    iwu_clock_gate u_gate_close_vc (
        .clk         (clk),
        .enable      (state_close_chain | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (close_vc_clk)
    );

    always @(posedge close_vc_clk or negedge rst_n) begin
        if (!rst_n)
            close_vc <= 8'd0;
        else
            close_vc <= seq_vc;
    end

    // CONFIGURATION REPLY
    wire seq_reply_clk;

    iwu_clock_gate u_gate_seq_reply (
        .clk         (clk),
        .enable      (state_open_decide | (state_close_check & ~ctx_open) | state_close_notify |
                      (state_read_ctx & ctx_tag2) |
                      ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (seq_reply_clk)
    );

    always @(posedge seq_reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_status <= 4'd0;
            seq_rdata  <= 64'd0;
        end else if (state_open_decide) begin
            seq_rdata <= 64'd0;
            if (ctx_open)
                seq_status <= STATUS_VC_STATE;
            else if (found)
                seq_status <= STATUS_IN_USE;
            else if (!empty_found)
                seq_status <= STATUS_FULL;
            else
                seq_status <= STATUS_DONE;
        end else if (state_close_check) begin
            seq_status <= STATUS_VC_STATE;
            seq_rdata  <= 64'd0;
        end else if (state_read_ctx) begin
            seq_status <= STATUS_DONE;
            seq_rdata  <= {crc_rdata[31:0],
                           reasm_rdata[63:62], reasm_rdata[42:37],
                           15'd0, reasm_rdata[60:52]} & {64{reasm_rdata[63]}};
        end else begin
            seq_status <= STATUS_DONE;
            seq_rdata  <= 64'd0;
        end
    end

    // HASH TABLE COMMAND
    // A probe read never meets a state that writes the table, so the probe
    // address can take the lower priority.
    wire hash_addr_clk;
    wire hash_wdata_clk;

    iwu_clock_gate u_gate_hash_addr (
        .clk         (clk),
        .enable      (probe_start | (probe_issue != 3'd4) | state_init | state_open_decide | state_close_probe | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hash_addr_clk)
    );

    always @(posedge hash_addr_clk or negedge rst_n) begin
        if (!rst_n)
            hash_addr <= 9'd0;
        else if (probe_start)
            hash_addr <= probe_key_hash;
        else if (probe_issue != 3'd4)
            hash_addr <= probe_base + {6'd0, probe_issue};
        else if (state_init)
            hash_addr <= init_count;
        else if (state_open_decide)
            hash_addr <= empty_place;
        else
            hash_addr <= found_place;
    end

    iwu_clock_gate u_gate_hash_wdata (
        .clk         (clk),
        .enable      (state_init | state_open_decide | state_close_probe | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hash_wdata_clk)
    );

    always @(posedge hash_wdata_clk or negedge rst_n) begin
        if (!rst_n)
            hash_wdata <= 32'd0;
        else if (state_open_decide)
            hash_wdata <= {seq_vpi, seq_vci, seq_vc};
        else
            hash_wdata <= 32'd0;
    end

    // CONTEXT COMMANDS
    wire reasm_addr_clk;
    wire reasm_wdata_clk;
    wire crc_wdata_clk;

    iwu_clock_gate u_gate_reasm_addr (
        .clk         (clk),
        .enable      (state_init | state_idle | state_lookup | state_decide | state_open_decide |
                      state_close_probe |
                      ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reasm_addr_clk)
    );

    always @(posedge reasm_addr_clk or negedge rst_n) begin
        if (!rst_n)
            reasm_addr <= 8'd0;
        else if (state_init)
            reasm_addr <= init_count[7:0];
        else if (state_idle)
            reasm_addr <= (seq_req && (!cell_valid || !config_used)) ? seq_vc : scan_vc;
        else if (state_lookup)
            reasm_addr <= found_vc;
        else if (state_decide)
            reasm_addr <= cell_vc;
        else
            reasm_addr <= seq_vc;
    end

    iwu_clock_gate u_gate_reasm_wdata (
        .clk         (clk),
        .enable      (state_init | state_decide | state_check | state_open_decide | state_close_probe |
                      state_tmo_decide |
                      ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reasm_wdata_clk)
    );

    always @(posedge reasm_wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            reasm_wdata <= 64'd0;
            reasm_wmask <= MASK_ALL;
        end else if (state_decide) begin
            reasm_wdata <= frame_clear;
            reasm_wmask <= MASK_FRAME;
        end else if (state_check) begin
            reasm_wdata <= hdr_last ? frame_done : frame_open;
            reasm_wmask <= MASK_FRAME;
        end else if (state_tmo_decide) begin
            reasm_wdata <= frame_done;
            reasm_wmask <= MASK_FRAME;
        end else if (state_open_decide) begin
            reasm_wdata <= {1'b1, 63'd0};
            reasm_wmask <= MASK_ALL;
        end else begin
            reasm_wdata <= 64'd0;
            reasm_wmask <= MASK_ALL;
        end
    end

    iwu_clock_gate u_gate_crc_wdata (
        .clk         (clk),
        .enable      (state_init | state_check | state_open_decide | state_close_probe | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (crc_wdata_clk)
    );

    always @(posedge crc_wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_wdata <= 64'd0;
            crc_wmask <= MASK_ALL;
        end else if (state_check) begin
            crc_wdata <= {crc_value, 32'd0};
            crc_wmask <= MASK_CRC;
        end else if (state_open_decide) begin
            crc_wdata <= {32'd0, seq_vpi, seq_vci, 5'd0, seq_mode};
            crc_wmask <= MASK_ALL;
        end else begin
            crc_wdata <= 64'd0;
            crc_wmask <= MASK_ALL;
        end
    end


endmodule
