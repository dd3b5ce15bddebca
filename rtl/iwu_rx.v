// UTOPIA Level 2 receive master and the asynchronous cell FIFO behind it.
module iwu_rx #(
    parameter RX_FIFO_CELLS = 3
) (
    // UTOPIA DOMAIN
    input  wire        utp_clk,
    input  wire        utp_rst_n,           // UTOPIA pin, logic
    input  wire        utp_port_rst_n,      // UTOPIA pin, port flops
    input  wire        utp_core_rst_n,      // core pin in this domain, logic
    input  wire        utp_core_port_rst_n, // core pin in this domain, port flops
    input  wire        scan_en,
    input  wire [15:0] utp_rx_data,
    input  wire        utp_rx_prty,
    input  wire        utp_rx_soc,
    input  wire        utp_rx_clav,
    output reg         utp_rx_enb_n,
    output reg  [4:0]  utp_rx_addr,

    // CORE DOMAIN
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tables_ready,
    input  wire        rx_en,
    input  wire [3:0]  phy_mask,
    output wire        cell_valid,
    output reg  [31:0] cell_hdr,
    output reg         cell_perr,
    input  wire [2:0]  cell_word_sel,
    output reg  [63:0] cell_word,
    input  wire        cell_pop,
    output reg  [2:0]  runt_count
);

    localparam CELLS = RX_FIFO_CELLS;
    localparam [3:0] PLACES = RX_FIFO_CELLS[3:0];
    localparam [3:0] SPAN   = {PLACES[2:0], 1'b0};    // pointer states
    localparam LAST_WORD = 5'd26;
    localparam NULL_ADDR = 5'd31;

    localparam ST_IDLE   = 2'd0;
    localparam ST_SELECT = 2'd1;
    localparam ST_XFER   = 2'd2;

    // POINTER HELPERS
    // Pointers are Johnson counters of CELLS bits, so one bit changes per
    // step and 2*CELLS states tell a full FIFO from an empty one. The next
    // state is written out where it is used, because Yosys names the
    // result of a function call after the source file's path.
    function [3:0] johnson_index;
        input [CELLS-1:0] code;
        integer i;
        reg [3:0] ones;
        begin
            ones = 4'd0;
            for (i = 0; i < CELLS; i = i + 1)
                ones = ones + {3'd0, code[i]};
            if (code[CELLS-1])
                johnson_index = SPAN - ones;
            else
                johnson_index = ones;
        end
    endfunction

    function [2:0] next_phy;
        input [3:0] mask;
        input [1:0] last;
        integer i;
        reg [1:0] candidate;
        reg       found;
        begin
            found = 1'b0;
            next_phy = 3'b000;
            for (i = 1; i <= 4; i = i + 1) begin
                candidate = last + i[1:0];
                if (!found && mask[candidate]) begin
                    found = 1'b1;
                    next_phy = {1'b1, candidate};
                end
            end
        end
    endfunction

    // RESETS
    // The receive state machine and the port clear on either pin, the
    // write pointer and the runt count only on the core pin.
    wire fsm_rst_n  = utp_rst_n & utp_core_rst_n;
    wire port_rst_n = utp_port_rst_n & utp_core_port_rst_n;

    // CORE TO UTOPIA LEVELS
    reg tables_ready_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tables_ready_q <= 1'b0;
        else
            tables_ready_q <= tables_ready;
    end

    wire [5:0] levels_sync;

    iwu_sync #(
        .WIDTH       (6),
        .RESET_VALUE (0)
    ) u_level_sync (
        .clk      (utp_clk),
        .rst_n    (fsm_rst_n),
        .async_in ({tables_ready_q, rx_en, phy_mask}),
        .sync_out (levels_sync)
    );

    wire       utp_tables_ready = levels_sync[5];
    wire       utp_rx_en        = levels_sync[4];
    wire [3:0] utp_phy_mask     = levels_sync[3:0];

    // INPUT REGISTERS
    reg [15:0] rx_data_q;
    reg        rx_prty_q;
    reg        rx_soc_q;
    reg        rx_clav_q;

    always @(posedge utp_clk)
        rx_data_q <= utp_rx_data;

    always @(posedge utp_clk or negedge fsm_rst_n) begin
        if (!fsm_rst_n) begin
            rx_prty_q <= 1'b0;
            rx_soc_q  <= 1'b0;
            rx_clav_q <= 1'b0;
        end else begin
            rx_prty_q <= utp_rx_prty;
            rx_soc_q  <= utp_rx_soc;
            rx_clav_q <= utp_rx_clav;
        end
    end

    // WRITE POINTER AND ROOM
    reg  [CELLS-1:0] write_ptr;
    reg  [CELLS-1:0] write_place;
    wire [CELLS-1:0] read_ptr_utp;
    reg  [CELLS-1:0] read_ptr;

    iwu_sync #(
        .WIDTH       (CELLS),
        .RESET_VALUE (0)
    ) u_read_ptr_sync (
        .clk      (utp_clk),
        .rst_n    (utp_core_rst_n),
        .async_in (read_ptr),
        .sync_out (read_ptr_utp)
    );

    wire [3:0] write_index = johnson_index(write_ptr);
    wire [3:0] read_index  = johnson_index(read_ptr_utp);
    wire [3:0] committed   = (write_index >= read_index) ? (write_index - read_index)
                                                         : (write_index + SPAN - read_index);

    reg  word_stage1;
    reg  word_stage2;
    wire cell_pending = word_stage1 | word_stage2 | ~utp_rx_enb_n;
    wire room = (committed + {3'd0, cell_pending}) < PLACES;

    // POLLING AND SELECTION
    reg  [1:0] state;
    reg  [4:0] xfer_count;
    reg  [1:0] selected;
    reg  [3:0] avail;
    reg  [1:0] poll_last;
    reg  [2:0] poll_hist1;      // valid and PHY of the address one cycle ago
    reg  [2:0] poll_hist2;      // the same, two cycles ago, answered by clav now

    wire [3:0] selected_bit = 4'b0001 << selected;
    wire [3:0] answer_bit   = poll_hist2[2] ? (4'b0001 << poll_hist2[1:0]) : 4'b0000;

    // The selected PHY's clav changes meaning when its transfer starts, so
    // answers to polls made around that edge are dropped.
    wire answer_stale = (state == ST_SELECT) || ((state == ST_XFER) && (xfer_count <= 5'd1));
    wire [3:0] answer_use = answer_stale ? (answer_bit & ~selected_bit) : answer_bit;
    wire [3:0] avail_now  = (avail & ~answer_use) | (answer_use & {4{rx_clav_q}});
    wire [3:0] candidates = avail_now & utp_phy_mask;

    // A start of cell realigns the enable window to it, so a cell that
    // follows a runt is still received whole. The word came from the
    // enable two cycles back, which belongs to this window from count 2 on,
    // or always when the window continues the same PHY.
    reg  window_continued;
    wire realign = word_stage2 & rx_soc_q & (state == ST_XFER) &
                   ((xfer_count >= 5'd2) | window_continued);

    // LATE START OF CELL
    // A start of cell on the last two words of a window reaches the input
    // register after the window has ended. Its PHY is then selected again
    // at once and resumes the cell. If another PHY has been enabled
    // already, the first word waits in the hold register until that PHY's
    // cell is in and the words in flight have landed.
    reg  [1:0]  word_phy1;      // PHY of the word one cycle from the register
    reg  [1:0]  word_phy2;      // PHY of the word in the register
    reg         hold_valid;
    reg  [1:0]  hold_phy;
    reg  [15:0] hold_data;
    reg         hold_perr;
    reg         resume_held;    // this selection cycle resumes the held cell
    reg  [1:0]  resume_words;   // words of the cell taken before the resumed window
    reg         resume_due;     // a partial cell waits for its resumed window

    wire late_soc    = word_stage2 & rx_soc_q & ~realign;
    wire late_hold   = late_soc & (state == ST_XFER);
    wire late_resume = late_soc & (state != ST_XFER);
    wire held_go     = hold_valid & (state == ST_IDLE) & ~word_stage1 & ~word_stage2 & room;
    wire resume      = late_resume | held_go;
    wire [1:0] resume_phy = late_resume ? word_phy2 : hold_phy;

    // Round robin: at the end of a cell the next PHY in turn that reported a
    // cell is selected, and the same PHY goes on only when no other waits.
    // The turn starts after the PHY of the last new selection. A selection
    // that resumes a paused cell, and one that such a selection overrides,
    // leave it where it was, so that the PHY served during a pause is not
    // next in turn again.
    reg  [1:0] turn;
    wire can_start = utp_rx_en & utp_tables_ready & room & ~hold_valid;
    wire last_cycle = (state == ST_XFER) && (xfer_count == LAST_WORD) && !realign;
    wire [3:0] others = candidates & ~selected_bit;
    wire stay = last_cycle && can_start && candidates[selected] && (others == 4'b0000);

    wire [2:0] target = next_phy(last_cycle ? others : candidates, turn);
    wire       new_selection = (state == ST_SELECT) && !resume && (resume_words == 2'd0);
    wire       start_select = can_start && target[2] && ((state == ST_IDLE) || last_cycle);

    wire [1:0] state_next = resume                 ? ST_SELECT :
                            stay                   ? ST_XFER :
                            start_select           ? ST_SELECT :
                            (state == ST_SELECT)   ? ST_XFER :
                            last_cycle             ? ST_IDLE :
                                                     state;
    wire [4:0] count_next = realign                ? 5'd3 :
                            stay                   ? 5'd0 :
                            (state == ST_SELECT)   ? {3'd0, resume_words} :
                                                     xfer_count + 5'd1;

    // Polls skip the selected PHY in the first two cycles of its transfer.
    wire avoid_selected = (state_next == ST_XFER) && (count_next <= 5'd1);
    wire [2:0] poll = next_phy(utp_phy_mask & ~(avoid_selected ? selected_bit : 4'b0000), poll_last);
    wire [4:0] poll_addr = poll[2] ? {3'd0, poll[1:0]} : NULL_ADDR;

    always @(posedge utp_clk or negedge fsm_rst_n) begin
        if (!fsm_rst_n) begin
            state      <= ST_IDLE;
            xfer_count <= 5'd0;
            window_continued <= 1'b0;
            selected   <= 2'd0;
            turn       <= 2'd0;
            resume_words <= 2'd0;
            avail      <= 4'b0000;
            poll_last  <= 2'd0;
            poll_hist1 <= 3'd0;
            poll_hist2 <= 3'd0;
        end else begin
            state <= state_next;

            if (state_next == ST_XFER)
                xfer_count <= count_next;

            if (stay)
                window_continued <= 1'b1;
            else if (state == ST_SELECT)
                window_continued <= 1'b0;

            if (resume)
                selected <= resume_phy;
            else if (start_select)
                selected <= target[1:0];

            if (new_selection)
                turn <= selected;

            if (resume)
                resume_words <= (late_resume & word_stage1) ? 2'd2 : 2'd1;
            else if (start_select)
                resume_words <= 2'd0;

            if (stay || (state == ST_SELECT && !resume))
                avail <= avail_now & ~selected_bit;
            else
                avail <= avail_now;

            if (!start_select && !resume && poll[2])
                poll_last <= poll[1:0];

            poll_hist1 <= (utp_rx_addr == NULL_ADDR) ? 3'd0 : {1'b1, utp_rx_addr[1:0]};
            poll_hist2 <= poll_hist1;
        end
    end

    // PORT OUTPUTS
    always @(posedge utp_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            utp_rx_enb_n <= 1'b1;
            utp_rx_addr  <= NULL_ADDR;
        end else begin
            utp_rx_enb_n <= (state_next != ST_XFER);
            utp_rx_addr  <= resume       ? {3'd0, resume_phy} :
                            start_select ? {3'd0, target[1:0]} : poll_addr;
        end
    end

    // WORD RECEPTION
    // A word is in the input register two cycles after its enable.
    reg       receiving;
    reg [4:0] word_index;
    reg       perr_acc;

    wire hold_write = resume_held & (state == ST_SELECT);
    wire word_valid = word_stage2;
    wire word_perr  = ~(^{rx_data_q, rx_prty_q});
    wire word_write = (word_valid & (rx_soc_q | receiving) & ~late_hold) | hold_write;
    wire [4:0]  word_slot = (rx_soc_q | hold_write) ? 5'd0 : word_index;
    wire [15:0] word_data = hold_write ? hold_data : rx_data_q;
    wire cell_commit = word_valid & ~rx_soc_q & receiving & (word_index == LAST_WORD);
    wire runt = word_valid & rx_soc_q & receiving;
    wire perr_cell = perr_acc | word_perr;

    always @(posedge utp_clk or negedge fsm_rst_n) begin
        if (!fsm_rst_n) begin
            word_stage1 <= 1'b0;
            word_stage2 <= 1'b0;
            word_phy1   <= 2'd0;
            word_phy2   <= 2'd0;
            receiving   <= 1'b0;
            word_index  <= 5'd0;
            perr_acc    <= 1'b0;
        end else begin
            word_stage1 <= ~utp_rx_enb_n;
            word_stage2 <= word_stage1;
            word_phy1   <= selected;
            word_phy2   <= word_phy1;

            // A partial cell lives through a gap in the words only when a
            // late start of cell has it resumed.
            if (hold_write) begin
                receiving  <= 1'b1;
                word_index <= 5'd1;
                perr_acc   <= hold_perr;
            end else if (!word_valid) begin
                receiving <= receiving & resume_due;
            end else if (rx_soc_q) begin
                receiving  <= ~late_hold;
                word_index <= 5'd1;
                perr_acc   <= word_perr;
            end else if (receiving) begin
                word_index <= word_index + 5'd1;
                perr_acc   <= perr_cell;
                if (word_index == LAST_WORD)
                    receiving <= 1'b0;
            end
        end
    end

    // HOLD AND RESUME
    always @(posedge utp_clk or negedge fsm_rst_n) begin
        if (!fsm_rst_n) begin
            hold_valid  <= 1'b0;
            hold_phy    <= 2'd0;
            hold_perr   <= 1'b0;
            resume_held <= 1'b0;
            resume_due  <= 1'b0;
        end else begin
            if (late_hold) begin
                hold_valid <= 1'b1;
                hold_phy   <= word_phy2;
                hold_perr  <= word_perr;
            end else if (hold_write) begin
                hold_valid <= 1'b0;
            end
            resume_held <= held_go;

            if (late_resume || hold_write)
                resume_due <= 1'b1;
            else if (state == ST_XFER && word_valid)
                resume_due <= 1'b0;
        end
    end

    always @(posedge utp_clk)
        if (late_hold)
            hold_data <= rx_data_q;

    wire [CELLS-1:0] write_ptr_next = {write_ptr[CELLS-2:0], ~write_ptr[CELLS-1]};

    always @(posedge utp_clk or negedge utp_core_rst_n) begin
        if (!utp_core_rst_n) begin
            write_ptr   <= {CELLS{1'b0}};
            write_place <= {{(CELLS-1){1'b0}}, 1'b1};
        end else if (cell_commit) begin
            write_ptr   <= write_ptr_next;
            write_place <= {write_place[CELLS-2:0], write_place[CELLS-1]};
        end
    end

    // RUNT COUNT
    reg [2:0] runt_binary;
    reg [2:0] runt_gray;

    wire [2:0] runt_binary_next = runt_binary + 3'd1;

    always @(posedge utp_clk or negedge utp_core_rst_n) begin
        if (!utp_core_rst_n) begin
            runt_binary <= 3'd0;
            runt_gray   <= 3'd0;
        end else if (runt) begin
            runt_binary <= runt_binary_next;
            runt_gray   <= runt_binary_next ^ {1'b0, runt_binary_next[2:1]};
        end
    end

    wire [2:0] runt_gray_core;

    iwu_sync #(
        .WIDTH       (3),
        .RESET_VALUE (0)
    ) u_runt_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (runt_gray),
        .sync_out (runt_gray_core)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            runt_count <= 3'd0;
        else
            runt_count <= {runt_gray_core[2],
                           runt_gray_core[2] ^ runt_gray_core[1],
                           runt_gray_core[2] ^ runt_gray_core[1] ^ runt_gray_core[0]};
    end

    // CELL PLACES
    // Each place has its own gated clock, open only while its cell is
    // being written, and one load enable per word inside.
    wire [26:0] slot_bit = 27'd1 << word_slot;

    wire [32*CELLS-1:0]  place_hdr;
    wire [CELLS-1:0]     place_perr;
    wire [384*CELLS-1:0] place_payload;

    genvar p;
    generate
        for (p = 0; p < CELLS; p = p + 1) begin : g_place
            wire       place_clk;
            reg [31:0]  hdr;
            reg         perr;
            reg [383:0] payload;
            integer     q;

            iwu_clock_gate u_gate (
                .clk         (utp_clk),
                .enable      (word_write & write_place[p]),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                if (slot_bit[0])
                    hdr[31:16] <= word_data;
                if (slot_bit[1])
                    hdr[15:0] <= rx_data_q;
                for (q = 0; q < 24; q = q + 1)
                    if (slot_bit[q + 3])
                        payload[383 - 16 * q -: 16] <= rx_data_q;
                if (cell_commit)
                    perr <= perr_cell;
            end

            assign place_hdr[32*p +: 32]       = hdr;
            assign place_perr[p]               = perr;
            assign place_payload[384*p +: 384] = payload;
        end
    endgenerate

    // READ SIDE
    wire [CELLS-1:0] write_ptr_core;
    reg  [CELLS-1:0] read_place;

    iwu_sync #(
        .WIDTH       (CELLS),
        .RESET_VALUE (0)
    ) u_write_ptr_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (write_ptr),
        .sync_out (write_ptr_core)
    );

    wire [CELLS-1:0] read_ptr_next = {read_ptr[CELLS-2:0], ~read_ptr[CELLS-1]};

    assign cell_valid = (write_ptr_core != read_ptr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr   <= {CELLS{1'b0}};
            read_place <= {{(CELLS-1){1'b0}}, 1'b1};
        end else if (cell_pop && cell_valid) begin
            read_ptr   <= read_ptr_next;
            read_place <= {read_place[CELLS-2:0], read_place[CELLS-1]};
        end
    end

    // HEAD CELL MUX
    // The place select is one-hot from a flop and the word select comes
    // from a flop in the reassembly, so the mux is a shallow AND-OR.
    integer r;
    reg [383:0] head_payload;

    always @(*) begin
        cell_hdr     = 32'd0;
        cell_perr    = 1'b0;
        head_payload = 384'd0;
        for (r = 0; r < CELLS; r = r + 1) begin
            cell_hdr     = cell_hdr | (place_hdr[32*r +: 32] & {32{read_place[r]}});
            cell_perr    = cell_perr | (place_perr[r] & read_place[r]);
            head_payload = head_payload | (place_payload[384*r +: 384] & {384{read_place[r]}});
        end
        case (cell_word_sel)
            3'd0:    cell_word = head_payload[383:320];
            3'd1:    cell_word = head_payload[319:256];
            3'd2:    cell_word = head_payload[255:192];
            3'd3:    cell_word = head_payload[191:128];
            3'd4:    cell_word = head_payload[127:64];
            default: cell_word = head_payload[63:0];
        endcase
    end

endmodule
