`include "loge_defs.vh"

module loge_sp_shell #(
    parameter CLAIM_HOLD = 512
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    sp_req_valid,
    output wire                    sp_req_ready,
    output reg  [1:0]              sp_req_core,
    input  wire [`EVENT_W-1:0]     sp_req_event,
    input  wire [1:0]              sp_req_reason,
    input  wire [`BASE_W-1:0]      sp_req_base,
    input  wire [`PR_W-1:0]        sp_req_pr,
    output wire                    sp_rsp_valid,
    input  wire                    sp_rsp_ready,
    output reg  [1:0]              sp_rsp_core,
    output reg  [`EVENT_W-1:0]     sp_rsp_event,
    output reg  [1:0]              sp_rsp_verdict,
    output reg  [`LR_W-1:0]        sp_rsp_lr,
    output wire [3:0]              sp_core_reset,
    output reg                     sp_freeze_valid,
    input  wire                    sp_freeze_ready,
    output reg  [`BUCKET_W-1:0]    sp_freeze_bucket,
    output reg  [1:0]              sp_freeze_core,
    output reg                     sp_thaw_valid,
    output reg  [1:0]              sp_thaw_core,
    output reg                     sp_orig_valid,
    input  wire                    sp_orig_ready,
    output reg  [`BASE_W-1:0]      sp_orig_base,
    output reg  [1:0]              sp_orig_port,

    output wire                    learn_req_valid,
    input  wire                    learn_req_ready,
    output reg                     learn_req_write,
    output reg  [`SRAM_ADDR_W-1:0] learn_req_addr,
    output reg  [`SRAM_DATA_W-1:0] learn_req_wdata,
    output reg  [1:0]              learn_req_core,
    input  wire                    learn_rsp_valid,
    input  wire [`SRAM_DATA_W-1:0] learn_rsp_data,
    input  wire                    learn_rsp_error,

    output reg                     sp_alloc_valid,
    input  wire                    sp_alloc_ready,
    input  wire                    sp_alloc_rvalid,
    input  wire [`CELL_W-1:0]      sp_alloc_cell,
    output reg                     sp_link_valid,
    output reg  [`CELL_W-1:0]      sp_link_cell,
    output reg  [`CELL_W-1:0]      sp_link_next,
    output reg                     sp_free_valid,
    input  wire                    sp_free_ready,
    output reg  [`CELL_W-1:0]      sp_free_cell,
    output wire                    sp_buf_valid,
    input  wire                    sp_buf_ready,
    output reg                     sp_buf_write,
    output reg  [`BUF_ADDR_W-1:0]  sp_buf_addr,
    output reg  [`BUF_DATA_W-1:0]  sp_buf_wdata,
    input  wire                    sp_buf_rvalid,
    input  wire [`BUF_DATA_W-1:0]  sp_buf_rdata,
    input  wire                    sp_buf_rerror,

    input  wire                    rb_valid,
    input  wire                    rb_write,
    input  wire [`REG_ADDR_W-1:0]  rb_addr,
    input  wire [31:0]             rb_wdata,
    output reg                     rb_ack,
    output reg  [31:0]             rb_rdata,
    output reg                     firmware_kick,

    output reg  [3:0]              core_hold,
    input  wire [3:0]              core_live,
    input  wire [3:0]              core_stopped,
    output wire [3:0]              mbox_valid,
    input  wire [3:0]              mbox_ready,
    output wire [31:0]             mbox_data,
    input  wire [4*6-1:0]          mbox_level,
    output wire [3:0]              resp_valid,
    input  wire [3:0]              resp_ready,
    output wire [4*37-1:0]         resp_data,
    input  wire [4*5-1:0]          resp_level,
    input  wire [3:0]              cmd_valid,
    output wire [3:0]              cmd_ready,
    input  wire [4*38-1:0]         cmd_data,
    output wire [3:0]              iram_write,
    output wire [3:0]              dram_write,
    output wire [10:0]             ram_addr,
    output wire [31:0]             ram_wdata,
    input  wire [4*32-1:0]         iram_rdata,
    input  wire [4*32-1:0]         dram_rdata,
    input  wire [3:0]              core_halted,
    input  wire [4*19-1:0]         halt_info
);

    `include "loge_hash.vh"

    // command offsets, in words
    localparam [5:0] OP_LEARN_HI   = 6'h00, OP_LEARN_LO   = 6'h01, OP_LEARN_WRITE  = 6'h02,
                     OP_LEARN_READ = 6'h03, OP_FENCE      = 6'h04, OP_HASH_KEY0    = 6'h05,
                     OP_HASH_KEY1  = 6'h06, OP_HASH_KEY2  = 6'h07, OP_HASH_KEY3    = 6'h08,
                     OP_HASH       = 6'h09, OP_VERDICT_LR = 6'h0a, OP_VERDICT      = 6'h0b,
                     OP_FREEZE     = 6'h0c, OP_THAW       = 6'h0d, OP_CLAIM        = 6'h0e,
                     OP_RELEASE    = 6'h0f, OP_ALLOC      = 6'h10, OP_LINK         = 6'h11,
                     OP_BUF_DATA0  = 6'h12, OP_BUF_DATA1  = 6'h13, OP_BUF_DATA2    = 6'h14,
                     OP_BUF_DATA3  = 6'h15, OP_BUF_WRITE  = 6'h16, OP_BUF_READ     = 6'h17,
                     OP_ORIG_LEN   = 6'h18, OP_ORIGINATE  = 6'h19, OP_CONFIG       = 6'h1a,
                     OP_PUBLISH_DATA = 6'h1b, OP_PUBLISH  = 6'h1c, OP_KICK         = 6'h1d;

    localparam HOLD_W = $clog2(CLAIM_HOLD);
    localparam integer HOLD_LAST = CLAIM_HOLD - 1;

    // round robin: the first wanting core after the last one served
    function [2:0] pick_next(input [3:0] want, input [1:0] last);
        integer k;
        reg [1:0] index;
        begin
            pick_next = 3'd0;
            for (k = 4; k >= 1; k = k - 1) begin
                index = last + k[1:0];
                if (want[index])
                    pick_next = {1'b1, index};
            end
        end
    endfunction

    // event time, the same count as the scheduler's arrival stamps
    reg [`TIME_W-1:0] now;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            now <= {`TIME_W{1'b0}};
        else
            now <= now + 1'b1;

    assign sp_core_reset = ~core_live;

    // FW_CONFIG and FW_WORDS are cleared in the 32 cycles after an event_clk reset
    reg  [5:0] clear_index;
    wire       clearing = !clear_index[5];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_index <= 6'd0;
        else if (clearing)
            clear_index <= clear_index + 1'b1;

    // per-core views exported by the executors
    wire [3:0]   record_valid, frozen;
    wire [8:0]   record_event   [0:3];
    wire [105:0] hash_keys      [0:3];
    wire [30:0]  verdict_lrs    [0:3];
    wire [35:0]  learn_datas    [0:3];
    wire [127:0] buf_datas      [0:3];
    wire [21:0]  orig_frames    [0:3];
    wire [31:0]  publish_datas  [0:3];
    wire [4:0]   discard_counts [0:3];
    wire [37:0]  commands       [0:3];
    wire [31:0]  iram_words     [0:3];
    wire [31:0]  dram_words     [0:3];
    wire [18:0]  halt_words     [0:3];
    wire [3:0]   release_mark, release_fire;

    // the executors' wants are registered, which keeps the arbiters off the paths
    // through the fifo pointers; a want stays true until its grant, because only the
    // core's own grant or reset can take away what it waits for
    wire [3:0]   learn_next, rsp_next, freeze_next, alloc_next, buf_next, orig_next, hash_next, quick_next,
                 kick_next;
    wire [3:0]   granted_now, link_next;
    reg  [3:0]   learn_wanted, rsp_wanted, freeze_wanted, alloc_wanted, buf_wanted, orig_wanted, hash_wanted,
                 quick_wanted, kick_wanted, link_wanted;
    wire [3:0]   still = core_live;
    wire [3:0]   learn_want  = learn_wanted & still;
    wire [3:0]   rsp_want    = rsp_wanted & still;
    wire [3:0]   freeze_want = freeze_wanted & still;
    wire [3:0]   alloc_want  = alloc_wanted & still;
    wire [3:0]   buf_want    = buf_wanted & still;
    wire [3:0]   orig_want   = orig_wanted & still;
    wire [3:0]   hash_want   = hash_wanted & still;
    wire [3:0]   quick_want  = quick_wanted & still;
    wire [3:0]   kick_want   = kick_wanted & still;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            learn_wanted  <= 4'd0;
            rsp_wanted    <= 4'd0;
            freeze_wanted <= 4'd0;
            alloc_wanted  <= 4'd0;
            buf_wanted    <= 4'd0;
            orig_wanted   <= 4'd0;
            hash_wanted   <= 4'd0;
            quick_wanted  <= 4'd0;
            kick_wanted   <= 4'd0;
            link_wanted   <= 4'd0;
        end else begin
            learn_wanted  <= learn_next & ~granted_now;
            rsp_wanted    <= rsp_next & ~granted_now;
            freeze_wanted <= freeze_next & ~granted_now;
            alloc_wanted  <= alloc_next & ~granted_now;
            buf_wanted    <= buf_next & ~granted_now;
            orig_wanted   <= orig_next & ~granted_now;
            hash_wanted   <= hash_next & ~granted_now;
            quick_wanted  <= quick_next & ~granted_now;
            kick_wanted   <= kick_next & ~granted_now;
            link_wanted   <= link_next & ~granted_now;
        end

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : port_words
            assign commands[c]   = cmd_data[c*38 +: 38];
            assign iram_words[c] = iram_rdata[c*32 +: 32];
            assign dram_words[c] = dram_rdata[c*32 +: 32];
            assign halt_words[c] = halt_info[c*19 +: 19];
        end
    endgenerate

    // shared hash block, used by the mailbox fill and by HASH in different cycles
    reg          fill_hashing;
    reg          hash_computing;
    reg  [1:0]   hash_owner;
    reg  [173:0] fill_pr;
    wire [105:0] hash_input = fill_hashing ? fill_pr[105:0] : hash_keys[hash_owner];
    wire [67:0]  hash_candidates = {loge_candidate(hash_input, 3), loge_candidate(hash_input, 2),
                                    loge_candidate(hash_input, 1), loge_candidate(hash_input, 0)};
    wire [9:0]   hash_bucket = {hash_input[105], loge_bucket_hash(hash_input)};

    // learn port: one request register, a tag per request in flight. The valid is the
    // register itself; a request whose core has left live is withdrawn only in a cycle
    // without ready, and one handed over in that cycle is dropped by the controller.
    reg        learn_held;
    reg        learn_fill;
    reg  [3:0] tag_store [0:15];
    reg  [4:0] tag_head, tag_tail;
    wire [4:0] tag_count = tag_tail - tag_head;
    wire       learn_owner_live = core_live[learn_req_core];
    wire       learn_taken      = learn_held && learn_req_ready;
    wire       learn_dropped    = learn_held && !learn_owner_live && !learn_req_ready;
    wire       learn_free       = !learn_held || learn_taken || learn_dropped;
    wire       learn_room       = learn_free && tag_count < 5'd14;

    assign learn_req_valid = learn_held;

    reg          fill_busy;
    reg  [1:0]   fill_core;
    reg  [2:0]   fill_issued;
    reg  [67:0]  fill_candidates;
    wire         fill_want  = fill_busy && !fill_hashing && fill_issued != 3'd4 && core_live[fill_core];
    wire         fill_grant = learn_room && fill_want;
    wire [16:0]  fill_issue_index = fill_issued[1] ? (fill_issued[0] ? fill_candidates[67:51] : fill_candidates[50:34]) :
                                                     (fill_issued[0] ? fill_candidates[33:17] : fill_candidates[16:0]);
    wire [2:0]   learn_pick = pick_next(learn_want, learn_req_core);
    wire         learn_load = learn_room && !fill_want && learn_pick[2];
    wire [3:0]   learn_grant = {4{learn_load}} & (4'd1 << learn_pick[1:0]);
    wire [1:0]   learn_index = learn_pick[1:0];
    wire [37:0]  learn_command = commands[learn_index];
    wire [5:0]   learn_op    = learn_command[37:32];
    wire [31:0]  learn_word  = learn_command[31:0];
    wire         unused_learn_word = ^learn_word[31:`SRAM_ADDR_W];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            learn_held      <= 1'b0;
            learn_fill      <= 1'b0;
            learn_req_write <= 1'b0;
            learn_req_addr  <= {`SRAM_ADDR_W{1'b0}};
            learn_req_wdata <= {`SRAM_DATA_W{1'b0}};
            learn_req_core  <= 2'd0;
        end else if (fill_grant) begin
            learn_held      <= 1'b1;
            learn_fill      <= 1'b1;
            learn_req_write <= 1'b0;
            learn_req_addr  <= {fill_issue_index, 2'd0};
            learn_req_core  <= fill_core;
        end else if (learn_load) begin
            learn_held      <= 1'b1;
            learn_fill      <= 1'b0;
            learn_req_write <= learn_op == OP_LEARN_WRITE;
            learn_req_addr  <= learn_word[`SRAM_ADDR_W-1:0];
            learn_req_wdata <= learn_datas[learn_index];
            learn_req_core  <= learn_index;
        end else if (learn_free)
            learn_held <= 1'b0;

    // tags in request order, since the controller answers each requester in order
    always @(posedge clk)
        if (learn_taken)
            tag_store[tag_tail[3:0]] <= {learn_fill, learn_req_write, learn_req_core};

    wire [3:0] tag_now = tag_store[tag_head[3:0]];

    reg          answer_valid, answer_fill, answer_write, answer_error;
    reg  [1:0]   answer_core;
    reg  [35:0]  answer_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_head     <= 5'd0;
            tag_tail     <= 5'd0;
            answer_valid <= 1'b0;
        end else begin
            if (learn_taken)
                tag_tail <= tag_tail + 1'b1;
            if (learn_rsp_valid)
                tag_head <= tag_head + 1'b1;
            answer_valid <= learn_rsp_valid;
        end

    always @(posedge clk) begin
        answer_fill  <= tag_now[3];
        answer_write <= tag_now[2];
        answer_core  <= tag_now[1:0];
        answer_data  <= learn_rsp_data;
        answer_error <= learn_rsp_error;
    end

    wire answer_kept = answer_valid && discard_counts[answer_core] == 5'd0;

    // mailbox fill: candidates and bucket, four word-0 reads, then the 21-word record
    reg  [`EVENT_W-1:0] fill_event;
    reg  [1:0]          fill_reason;
    reg  [`BASE_W-1:0]  fill_base;
    reg  [9:0]          fill_bucket;
    reg  [2:0]          fill_answered;
    reg  [36:0]         fill_answers [0:3];
    reg  [4:0]          fill_word;

    reg         offer_ready;
    wire        take = sp_req_valid && sp_req_ready;
    wire [3:0]  mbox_empty;
    wire [3:0]  offer = core_live & ~core_hold & ~record_valid & mbox_empty;
    wire [2:0]  offer_pick = pick_next(offer, sp_req_core);
    wire        fill_answer = answer_kept && answer_fill && fill_busy && answer_core == fill_core;
    wire [4:0]  fill_pair = fill_word - 5'd13;
    wire        unused_fill_pair = fill_pair[0];
    wire        fill_ready_word = fill_word < 5'd13 || {2'd0, fill_answered} > {1'b0, fill_pair[4:1]};
    wire        fill_push = fill_busy && !fill_hashing && fill_ready_word;
    reg  [31:0] fill_data;

    generate
        for (c = 0; c < 4; c = c + 1) begin : empty
            assign mbox_empty[c] = mbox_level[c*6 +: 6] == 6'd0;
        end
    endgenerate

    always @(*)
        case (fill_word)
            5'd0:    fill_data = {fill_bucket, 4'd0, fill_reason, 7'd0, fill_event};
            5'd1:    fill_data = fill_base[31:0];
            5'd2:    fill_data = {15'd0, fill_base[48:32]};
            5'd3:    fill_data = fill_pr[31:0];
            5'd4:    fill_data = fill_pr[63:32];
            5'd5:    fill_data = fill_pr[95:64];
            5'd6:    fill_data = fill_pr[127:96];
            5'd7:    fill_data = fill_pr[159:128];
            5'd8:    fill_data = {18'd0, fill_pr[173:160]};
            5'd9:    fill_data = {15'd0, fill_candidates[16:0]};
            5'd10:   fill_data = {15'd0, fill_candidates[33:17]};
            5'd11:   fill_data = {15'd0, fill_candidates[50:34]};
            5'd12:   fill_data = {15'd0, fill_candidates[67:51]};
            default: fill_data = fill_word[0] ? fill_answers[fill_pair[2:1]][31:0] :
                                 {fill_answers[fill_pair[2:1]][36], 27'd0, fill_answers[fill_pair[2:1]][35:32]};
        endcase

    // a CORE_RESET write withdraws the offer in the cycle it lands, because the core's
    // own reset reaches core_live only a few cycles later
    assign sp_req_ready = offer_ready && !core_hold[sp_req_core];

    assign mbox_valid = {4{fill_push}} & (4'd1 << fill_core);
    assign mbox_data  = fill_data;
    wire   fill_moved = fill_push && mbox_ready[fill_core];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            offer_ready   <= 1'b0;
            sp_req_core   <= 2'd0;
            fill_busy     <= 1'b0;
            fill_core     <= 2'd0;
            fill_hashing  <= 1'b0;
            fill_issued   <= 3'd0;
            fill_answered <= 3'd0;
            fill_word     <= 5'd0;
        end else begin
            fill_hashing <= take;
            if (take) begin
                offer_ready   <= 1'b0;
                fill_busy     <= 1'b1;
                fill_core     <= sp_req_core;
                fill_issued   <= 3'd0;
                fill_answered <= 3'd0;
                fill_word     <= 5'd0;
            end else if (fill_busy) begin
                offer_ready <= 1'b0;
                if (fill_grant)
                    fill_issued <= fill_issued + 1'b1;
                if (fill_answer)
                    fill_answered <= fill_answered + 1'b1;
                if (fill_moved)
                    fill_word <= fill_word + 1'b1;
                if (!core_live[fill_core] || (fill_moved && fill_word == 5'd20))
                    fill_busy <= 1'b0;
            end else begin
                offer_ready <= offer_pick[2];
                if (offer_pick[2])
                    sp_req_core <= offer_pick[1:0];
            end
        end

    always @(posedge clk) begin
        if (take) begin
            fill_event  <= sp_req_event;
            fill_reason <= sp_req_reason;
            fill_base   <= sp_req_base;
            fill_pr     <= sp_req_pr;
        end
        if (fill_hashing) begin
            fill_candidates <= hash_candidates;
            fill_bucket     <= hash_bucket;
        end
        if (fill_answer)
            fill_answers[fill_answered[1:0]] <= {answer_error, answer_data};
    end

    // HASH: the owner's key is hashed in the cycle after the grant, never in the cycle
    // after a take, which belongs to the fill
    reg  [3:0]  hash_done;
    reg  [67:0] hash_words;
    reg  [9:0]  hash_word4;
    reg         hash_busy;
    wire [3:0]  hash_free;
    wire [2:0]  hash_pick  = pick_next(hash_want, hash_owner);
    wire        hash_start = !hash_busy && !take && hash_pick[2];
    wire [3:0]  hash_grant = {4{hash_start}} & (4'd1 << hash_pick[1:0]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            hash_busy      <= 1'b0;
            hash_owner     <= 2'd0;
            hash_computing <= 1'b0;
            hash_done      <= 4'd0;
        end else begin
            hash_computing <= hash_start;
            hash_done      <= {4{hash_computing}} & (4'd1 << hash_owner);
            if (hash_start) begin
                hash_busy  <= 1'b1;
                hash_owner <= hash_pick[1:0];
            end else if (hash_free[hash_owner] || !core_live[hash_owner])
                hash_busy <= 1'b0;
        end

    always @(posedge clk)
        if (hash_computing) begin
            hash_words <= hash_candidates;
            hash_word4 <= hash_bucket;
        end

    // verdicts; one of a core in reset is withdrawn, because the scheduler drops its event
    reg        rsp_held;
    wire [2:0] rsp_pick     = pick_next(rsp_want, sp_rsp_core);
    wire       rsp_taken    = rsp_held && sp_rsp_ready;
    wire       rsp_withdraw = rsp_held && !sp_rsp_ready && !core_live[sp_rsp_core];
    wire       rsp_start    = (!rsp_held || rsp_taken || rsp_withdraw) && rsp_pick[2];
    wire [3:0] rsp_grant = {4{rsp_start}} & (4'd1 << rsp_pick[1:0]);
    wire [3:0] rsp_done  = {4{rsp_taken}} & (4'd1 << sp_rsp_core);
    wire [1:0] rsp_index = rsp_pick[1:0];
    wire [37:0] rsp_command = commands[rsp_index];

    assign sp_rsp_valid = rsp_held;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rsp_held       <= 1'b0;
            sp_rsp_core    <= 2'd0;
            sp_rsp_event   <= {`EVENT_W{1'b0}};
            sp_rsp_verdict <= 2'd0;
            sp_rsp_lr      <= {`LR_W{1'b0}};
        end else if (rsp_start) begin
            rsp_held       <= 1'b1;
            sp_rsp_core    <= rsp_index;
            sp_rsp_event   <= record_event[rsp_index];
            sp_rsp_verdict <= rsp_command[1:0];
            sp_rsp_lr      <= verdict_lrs[rsp_index];
        end else if (rsp_taken || rsp_withdraw)
            rsp_held <= 1'b0;

    // freezes: a request stays up until the scheduler answers, because the scheduler may
    // already have started it, and one whose core was reset meanwhile is thawed at once.
    // The next request waits for that thaw, which would otherwise meet it at the
    // scheduler and release the new freeze as it starts.
    reg        freeze_stale;
    reg        stale_thaw;
    reg  [1:0] stale_core;
    wire [2:0] freeze_pick  = pick_next(freeze_want, sp_freeze_core);
    wire       freeze_start = !sp_freeze_valid && !stale_thaw && freeze_pick[2];
    wire [3:0] freeze_grant = {4{freeze_start}} & (4'd1 << freeze_pick[1:0]);
    wire [37:0] freeze_command = commands[freeze_pick[1:0]];
    wire       freeze_acked = sp_freeze_valid && sp_freeze_ready;
    wire [3:0] freeze_done  = {4{freeze_acked && !freeze_stale && core_live[sp_freeze_core]}} &
                              (4'd1 << sp_freeze_core);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sp_freeze_valid  <= 1'b0;
            sp_freeze_bucket <= {`BUCKET_W{1'b0}};
            sp_freeze_core   <= 2'd0;
            freeze_stale     <= 1'b0;
        end else if (freeze_start) begin
            sp_freeze_valid  <= 1'b1;
            sp_freeze_core   <= freeze_pick[1:0];
            sp_freeze_bucket <= freeze_command[`BUCKET_W-1:0];
            freeze_stale     <= 1'b0;
        end else begin
            if (freeze_acked)
                sp_freeze_valid <= 1'b0;
            if (sp_freeze_valid && !core_live[sp_freeze_core])
                freeze_stale <= 1'b1;
        end

    // cells for originated frames: the request is handed over, and the cell comes back
    // (sp_alloc_rvalid) a cycle or more later. A request of a core in reset is withdrawn
    // while it waits for ready. A cell that arrives after its core was seen in reset is
    // kept as an orphan, because the core may be live again by then.
    reg        alloc_held, alloc_stale;
    reg  [1:0] alloc_owner;
    wire [2:0] alloc_pick     = pick_next(alloc_want, alloc_owner);
    wire       alloc_withdraw = sp_alloc_valid && !sp_alloc_ready && !core_live[alloc_owner];
    wire       alloc_taken    = alloc_held && sp_alloc_rvalid;
    wire       alloc_start    = (!alloc_held || alloc_taken || alloc_withdraw) && alloc_pick[2];
    wire [3:0] alloc_grant    = {4{alloc_start}} & (4'd1 << alloc_pick[1:0]);
    wire [3:0] alloc_done     = {4{alloc_taken && !alloc_stale}} & (4'd1 << alloc_owner);
    wire       alloc_orphan   = alloc_stale || !core_live[alloc_owner];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            alloc_held     <= 1'b0;
            alloc_stale    <= 1'b0;
            sp_alloc_valid <= 1'b0;
            alloc_owner    <= 2'd0;
        end else if (alloc_start) begin
            alloc_held     <= 1'b1;
            alloc_stale    <= 1'b0;
            sp_alloc_valid <= 1'b1;
            alloc_owner    <= alloc_pick[1:0];
        end else begin
            if (alloc_withdraw) begin
                alloc_held     <= 1'b0;
                sp_alloc_valid <= 1'b0;
            end else if (sp_alloc_ready)
                sp_alloc_valid <= 1'b0;
            if (alloc_taken)
                alloc_held <= 1'b0;
            if (alloc_held && !core_live[alloc_owner])
                alloc_stale <= 1'b1;
        end

    // buffer window: a read keeps the window until its owner has taken the four words
    reg          buf_held, buf_busy, buf_reading;
    reg  [1:0]   buf_owner;
    reg  [127:0] window_data;
    reg          window_error;
    reg  [3:0]   buf_done;
    wire [3:0]   buf_free;
    wire [2:0]   buf_pick  = pick_next(buf_want, buf_owner);
    wire         buf_taken = buf_held && sp_buf_ready;
    wire         buf_start = !buf_busy && buf_pick[2];
    wire [3:0]   buf_grant = {4{buf_start}} & (4'd1 << buf_pick[1:0]);
    wire [1:0]   buf_index = buf_pick[1:0];
    wire [37:0]  buf_command = commands[buf_index];
    wire [5:0]   buf_op    = buf_command[37:32];

    assign sp_buf_valid = buf_held;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            buf_held     <= 1'b0;
            buf_busy     <= 1'b0;
            buf_reading  <= 1'b0;
            buf_owner    <= 2'd0;
            buf_done     <= 4'd0;
            sp_buf_write <= 1'b0;
            sp_buf_addr  <= {`BUF_ADDR_W{1'b0}};
        end else begin
            buf_done <= 4'd0;
            if (buf_start) begin
                buf_held     <= 1'b1;
                buf_busy     <= 1'b1;
                buf_owner    <= buf_index;
                sp_buf_write <= buf_op == OP_BUF_WRITE;
                sp_buf_addr  <= buf_command[`BUF_ADDR_W-1:0];
            end else if (buf_held && !core_live[buf_owner] && !sp_buf_ready) begin
                buf_held <= 1'b0;
                buf_busy <= 1'b0;
            end else if (buf_taken) begin
                buf_held    <= 1'b0;
                buf_reading <= !sp_buf_write;
                buf_busy    <= !sp_buf_write;
                buf_done    <= {4{sp_buf_write}} & (4'd1 << buf_owner);
            end else if (buf_reading && sp_buf_rvalid) begin
                buf_reading <= 1'b0;
                buf_busy    <= core_live[buf_owner];
                buf_done    <= 4'd1 << buf_owner;
            end else if (!buf_held && !buf_reading && (buf_free[buf_owner] || !core_live[buf_owner]))
                buf_busy <= 1'b0;
        end

    always @(posedge clk) begin
        if (buf_start)
            sp_buf_wdata <= buf_datas[buf_index];
        if (buf_reading && sp_buf_rvalid) begin
            window_data  <= sp_buf_rdata;
            window_error <= sp_buf_rerror;
        end
    end

    // originated frames: the chain is walked first, and a request stays up until the
    // scheduler takes it, because the scheduler has taken it once it answers
    reg  [1:0] orig_owner;
    reg        walk_accept, walk_refuse;
    wire       scan_busy, link_active, link_start;
    wire [21:0] link_cells;
    wire [2:0] orig_pick  = pick_next(orig_want, orig_owner);
    wire       orig_taken = sp_orig_valid && sp_orig_ready;
    wire       orig_start = !sp_orig_valid && !scan_busy && !link_active && orig_pick[2];
    wire       orig_live  = core_live[orig_owner];
    wire       orig_shown = walk_accept && orig_live;
    wire [3:0] orig_grant = {4{orig_start}} & (4'd1 << orig_pick[1:0]);
    wire [3:0] orig_done  = {4{orig_taken || walk_refuse}} & (4'd1 << orig_owner);
    wire [1:0] orig_index = orig_pick[1:0];
    wire [21:0] orig_frame = orig_frames[orig_index];
    wire [37:0] orig_command = commands[orig_index];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sp_orig_valid <= 1'b0;
            sp_orig_base  <= {`BASE_W{1'b0}};
            sp_orig_port  <= 2'd0;
            orig_owner    <= 2'd0;
        end else if (orig_start) begin
            orig_owner    <= orig_index;
            sp_orig_port  <= orig_command[1:0];
            sp_orig_base  <= {1'b1, now + 1'b1, {`HDR_SLOT_W{1'b0}}, orig_frame[21:11], orig_frame[10:0],
                              orig_command[1:0]};
        end else if (orig_shown) begin
            sp_orig_valid               <= 1'b1;
            sp_orig_base[`BASE_ARRIVAL] <= now + 1'b1;
        end else if (orig_taken)
            sp_orig_valid <= 1'b0;

    // cells given out by ALLOC, kept until their core's next ORIGINATE. It hands them over
    // when its chain runs through exactly these cells, as many as its length needs, and
    // frees them all otherwise. A reset core's cells are freed too. Frees go one at a time,
    // four cycles after the last ALLOC at the earliest, because the cell manager writes
    // the end mark of a new cell two cycles after its grant and the free reads that entry.
    reg  [31:0]        cell_valid, cell_orphan, cell_linked;
    reg  [2:0]         alloc_age;
    reg  [1:0]         cell_core   [0:31];
    reg  [`CELL_W-1:0] cell_number [0:31];
    reg  [`CELL_W-1:0] cell_next   [0:31];
    reg  [5:0]         cell_count  [0:3];
    reg  [4:0]         cell_slot, orphan_slot, free_index;
    reg                orphan_found;
    wire               free_taken = sp_free_valid && sp_free_ready;
    integer            k, m;

    always @(*) begin
        cell_slot    = 5'd0;
        orphan_slot  = 5'd0;
        orphan_found = 1'b0;
        for (k = 31; k >= 0; k = k - 1) begin
            if (!cell_valid[k])
                cell_slot = k[4:0];
            if (cell_orphan[k]) begin
                orphan_slot  = k[4:0];
                orphan_found = 1'b1;
            end
        end
    end

    // lookup of a cell number, one place a cycle. LINK copies the next cell into the place
    // of the linked cell, and the walk of an ORIGINATE follows these copies from the head.
    reg                scan_active, scan_walk;
    reg  [4:0]         scan_index;
    reg  [5:0]         walk_count;
    reg  [`CELL_W-1:0] scan_cell, scan_next;
    reg  [15:0]        refuse_count;
    wire [`CELL_W-1:0] scan_number = cell_number[scan_index];
    wire               scan_step   = scan_active && !walk_accept && !walk_refuse;
    wire               scan_hit    = scan_step && cell_valid[scan_index] && !cell_orphan[scan_index] &&
                                     scan_number == scan_cell &&
                                     (!scan_walk || cell_core[scan_index] == orig_owner);
    wire               scan_miss   = scan_step && !scan_hit && scan_index == 5'd31;
    wire [10:0]        orig_length = sp_orig_base[`BASE_LEN];
    wire [5:0]         orig_cells  = {1'b0, orig_length[10:6]} + {5'd0, orig_length[5:0] != 6'd0};
    wire               walk_fit    = orig_cells == cell_count[orig_owner];
    wire               walk_on     = scan_walk && scan_hit;
    wire               walk_last   = walk_count == orig_cells;
    wire               walk_next   = walk_on && walk_fit && cell_linked[scan_index] && !walk_last;
    wire               walk_good   = walk_on && walk_fit && !cell_linked[scan_index] && walk_last;

    assign scan_busy = scan_active;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_walk   <= 1'b0;
            scan_index  <= 5'd0;
            walk_accept <= 1'b0;
            walk_refuse <= 1'b0;
        end else begin
            walk_accept <= 1'b0;
            walk_refuse <= 1'b0;
            if (orig_start || link_start) begin
                scan_active <= 1'b1;
                scan_walk   <= orig_start;
                scan_index  <= 5'd0;
            end else if (walk_accept || walk_refuse || (scan_walk && !orig_live))
                scan_active <= 1'b0;
            else if (walk_good)
                walk_accept <= 1'b1;
            else if (walk_next)
                scan_index <= 5'd0;
            else if (walk_on || (scan_walk && scan_miss))
                walk_refuse <= 1'b1;
            else if (scan_hit || scan_miss)
                scan_active <= 1'b0;
            else if (scan_step)
                scan_index <= scan_index + 1'b1;
        end

    always @(posedge clk) begin
        if (orig_start) begin
            scan_cell  <= orig_frame[21:11];
            walk_count <= 6'd1;
        end else if (link_start)
            {scan_next, scan_cell} <= link_cells;
        else if (walk_next) begin
            scan_cell  <= cell_next[scan_index];
            walk_count <= walk_count + 1'b1;
        end
        if (scan_hit && !scan_walk)
            cell_next[scan_index] <= scan_next;
    end

    // refused ORIGINATEs, read in ORIG_ERRORS
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            refuse_count <= 16'd0;
        else if (walk_refuse && orig_live && refuse_count != 16'hffff)
            refuse_count <= refuse_count + 1'b1;

    integer core;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cell_count[0] <= 6'd0;
            cell_count[1] <= 6'd0;
            cell_count[2] <= 6'd0;
            cell_count[3] <= 6'd0;
        end else
            for (core = 0; core < 4; core = core + 1)
                if (!core_live[core] || ((walk_accept || walk_refuse) && orig_owner == core[1:0]))
                    cell_count[core] <= 6'd0;
                else if (alloc_taken && alloc_owner == core[1:0])
                    cell_count[core] <= cell_count[core] + 1'b1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cell_valid    <= 32'd0;
            cell_orphan   <= 32'd0;
            cell_linked   <= 32'd0;
            free_index    <= 5'd0;
            sp_free_valid <= 1'b0;
            alloc_age     <= 3'd0;
        end else begin
            if (alloc_taken)
                alloc_age <= 3'd0;
            else if (!alloc_age[2])
                alloc_age <= alloc_age + 1'b1;

            if (scan_hit && !scan_walk)
                cell_linked[scan_index] <= 1'b1;

            for (m = 0; m < 32; m = m + 1) begin
                if (orig_live && cell_valid[m] && !cell_orphan[m] && cell_core[m] == orig_owner) begin
                    if (orig_shown)
                        cell_valid[m] <= 1'b0;
                    if (walk_refuse)
                        cell_orphan[m] <= 1'b1;
                end
                if (cell_valid[m] && !core_live[cell_core[m]])
                    cell_orphan[m] <= 1'b1;
            end

            if (alloc_taken) begin
                cell_valid[cell_slot]  <= 1'b1;
                cell_orphan[cell_slot] <= alloc_orphan;
                cell_linked[cell_slot] <= 1'b0;
            end

            if (free_taken) begin
                sp_free_valid           <= 1'b0;
                cell_valid[free_index]  <= 1'b0;
                cell_orphan[free_index] <= 1'b0;
            end else if (!sp_free_valid && orphan_found && alloc_age[2]) begin
                sp_free_valid <= 1'b1;
                free_index    <= orphan_slot;
            end
        end

    always @(posedge clk) begin
        if (alloc_taken) begin
            cell_core[cell_slot]   <= alloc_owner;
            cell_number[cell_slot] <= sp_alloc_cell;
        end
        if (!sp_free_valid)
            sp_free_cell <= cell_number[orphan_slot];
    end

    // quick commands (THAW, CLAIM, LINK, CONFIG_READ, PUBLISH), one at a time: the owner's
    // command is captured at the grant and carried out in the next cycle
    reg         quick_active;
    reg  [1:0]  quick_owner;
    reg  [5:0]  quick_op;
    reg  [31:0] quick_word;
    reg  [31:0] quick_publish;
    // a LINK waits while the lookup is busy or an ORIGINATE waits for it
    wire        link_blocked = scan_busy || link_active || orig_want != 4'd0;
    wire [2:0]  quick_pick  = pick_next(quick_want & ~(link_wanted & {4{link_blocked}}), quick_owner);
    wire        quick_start = !quick_active && !clearing && quick_pick[2];
    wire [3:0]  quick_grant = {4{quick_start}} & (4'd1 << quick_pick[1:0]);
    wire [3:0]  quick_done  = {4{quick_active}} & (4'd1 << quick_owner);
    wire [1:0]  quick_index = quick_pick[1:0];
    wire [37:0] quick_command = commands[quick_index];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            quick_active  <= 1'b0;
            quick_owner   <= 2'd0;
            quick_op      <= 6'd0;
            quick_word    <= 32'd0;
            quick_publish <= 32'd0;
        end else begin
            quick_active <= quick_start;
            if (quick_start) begin
                quick_owner   <= quick_index;
                quick_op      <= quick_command[37:32];
                quick_word    <= quick_command[31:0];
                quick_publish <= publish_datas[quick_index];
            end
        end

    wire unused_quick_word = ^quick_word[31:27];
    wire quick_claim   = quick_active && quick_op == OP_CLAIM && core_live[quick_owner];
    wire quick_publish_write = quick_active && quick_op == OP_PUBLISH && core_live[quick_owner];

    // LINK lookups
    assign link_active = quick_active && quick_op == OP_LINK;
    assign link_start  = link_active && core_live[quick_owner];
    assign link_cells  = {quick_word[26:16], quick_word[10:0]};

    // kicks: one pulse per KICK with a low cycle after it, so a counter of cycles or of
    // edges sees every kick, also of two cores in the same cycle
    reg  [1:0] kick_owner;
    wire [2:0] kick_pick  = pick_next(kick_want, kick_owner);
    wire       kick_start = !firmware_kick && kick_pick[2];
    wire [3:0] kick_grant = {4{kick_start}} & (4'd1 << kick_pick[1:0]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            kick_owner <= 2'd0;
        else if (kick_start)
            kick_owner <= kick_pick[1:0];

    // links and thaws, one each per cycle; a thaw for a stale freeze waits for a free cycle
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sp_link_valid <= 1'b0;
            sp_link_cell  <= {`CELL_W{1'b0}};
            sp_link_next  <= {`CELL_W{1'b0}};
            sp_thaw_valid <= 1'b0;
            sp_thaw_core  <= 2'd0;
            stale_thaw    <= 1'b0;
            stale_core    <= 2'd0;
            firmware_kick <= 1'b0;
        end else begin
            sp_link_valid <= quick_active && quick_op == OP_LINK && core_live[quick_owner];
            sp_link_cell  <= quick_word[10:0];
            sp_link_next  <= quick_word[26:16];
            firmware_kick <= kick_start;
            if (freeze_acked && freeze_stale) begin
                stale_thaw <= 1'b1;
                stale_core <= sp_freeze_core;
            end
            if (quick_active && quick_op == OP_THAW) begin
                sp_thaw_valid <= 1'b1;
                sp_thaw_core  <= quick_owner;
            end else if (stale_thaw) begin
                sp_thaw_valid <= 1'b1;
                sp_thaw_core  <= stale_core;
                stale_thaw    <= freeze_acked && freeze_stale;
            end else
                sp_thaw_valid <= 1'b0;
        end

    // claims, eight places per core
    reg  [31:0]    claim_valid, claim_doomed;
    reg  [16:0]    claim_entry [0:31];
    reg  [31:0]    claim_match;
    integer        i, place;

    always @(*)
        for (i = 0; i < 32; i = i + 1)
            claim_match[i] = claim_valid[i] && claim_entry[i] == quick_word[16:0];

    wire [31:0] own_places = 32'hff << {quick_owner, 3'b000};
    wire [31:0] own_shifted = claim_valid >> {quick_owner, 3'b000};
    wire [7:0]  own_valid  = own_shifted[7:0];
    wire        unused_selects = ^{rsp_command[37:2], freeze_command[37:10], buf_command[31:13],
                                   orig_command[37:2], own_shifted[31:8]};
    wire        claim_other = (claim_match & ~own_places) != 32'd0;
    wire        claim_own   = (claim_match & own_places) != 32'd0;
    wire        claim_ok    = !claim_other && (claim_own || own_valid != 8'hff);
    reg  [2:0]  claim_free;
    wire [4:0]  claim_place = {quick_owner, claim_free};

    integer j;
    always @(*) begin
        claim_free = 3'd0;
        for (j = 7; j >= 0; j = j - 1)
            if (!own_valid[j])
                claim_free = j[2:0];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            claim_valid  <= 32'd0;
            claim_doomed <= 32'd0;
        end else begin
            for (place = 0; place < 32; place = place + 1) begin
                if (release_fire[place / 8] && claim_doomed[place]) begin
                    claim_valid[place]  <= 1'b0;
                    claim_doomed[place] <= 1'b0;
                end
                if (release_mark[place / 8])
                    claim_doomed[place] <= claim_valid[place];
                if (!core_live[place / 8]) begin
                    claim_valid[place]  <= 1'b0;
                    claim_doomed[place] <= 1'b0;
                end
            end

            // a claim of an entry the core already holds takes it back from a pending release
            if (quick_claim && claim_ok) begin
                if (claim_own)
                    claim_doomed <= claim_doomed & ~(claim_match & own_places);
                else begin
                    claim_valid[claim_place]             <= 1'b1;
                    claim_doomed[claim_place]            <= 1'b0;
                end
            end
        end

    always @(posedge clk)
        if (quick_claim && claim_ok && !claim_own)
            claim_entry[claim_place] <= quick_word[16:0];

    // FW_CONFIG and FW_WORDS, cleared after an event_clk reset
    reg  [31:0] fw_config [0:31];
    reg  [31:0] fw_words  [0:15];

    wire [31:0] config_for_core = fw_config[quick_word[4:0]];

    // register blocks
    localparam [17:0] SLOW_BASE = `RB_SLOW;

    wire        in_slow     = rb_addr[17:12] == SLOW_BASE[17:12];
    wire        in_firmware = rb_addr[17];
    wire [1:0]  window_core = rb_addr[16:15];
    wire        window_iram = in_firmware && rb_addr[14:13] == 2'b00;
    wire        window_dram = in_firmware && rb_addr[14:12] == 3'b100;
    wire        window_open = core_stopped[window_core];
    reg         rb_lead, rb_step;
    wire        rb_doing = rb_valid && rb_step && !rb_ack;
    wire [11:0] rb_offset = rb_addr[11:0];
    wire        config_write = rb_doing && rb_write && in_slow && rb_offset[11:7] == 5'b00001 && !clearing;

    always @(posedge clk) begin
        if (clearing)
            fw_config[clear_index[4:0]] <= 32'd0;
        else if (config_write)
            fw_config[rb_offset[6:2]] <= rb_wdata;
        if (clearing)
            fw_words[clear_index[3:0]] <= 32'd0;
        else if (quick_publish_write)
            fw_words[quick_word[3:0]] <= quick_publish;
    end

    // firmware window port, registered without a reset behind a gate that samples rst_n,
    // because the core RAMs keep their words through every reset and an asserting reset
    // must not change a write in the cycle that it is taken
    // verilator lint_off PROCASSINIT
    reg        window_gate = 1'b0;
    // verilator lint_on PROCASSINIT
    reg [10:0] window_addr;
    reg [31:0] window_wdata;
    reg [3:0]  window_iram_write;
    reg [3:0]  window_dram_write;

    always @(posedge clk) begin
        window_gate       <= rst_n;
        window_addr       <= rb_addr[12:2];
        window_wdata      <= rb_wdata;
        window_iram_write <= {4{rb_doing && rb_write && window_iram && window_open}} & (4'd1 << window_core);
        window_dram_write <= {4{rb_doing && rb_write && window_dram && window_open}} & (4'd1 << window_core);
    end

    assign ram_addr   = window_addr;
    assign ram_wdata  = window_wdata;
    assign iram_write = window_iram_write & {4{window_gate}};
    assign dram_write = window_dram_write & {4{window_gate}};

    reg [31:0] status_word;

    always @(*) begin
        status_word = 32'd0;
        if (in_firmware) begin
            if (window_open && window_iram)
                status_word = iram_words[window_core];
            else if (window_open && window_dram)
                status_word = dram_words[window_core];
        end else if (in_slow)
            case (rb_offset[11:6])
                6'd0:
                    if (rb_offset[5:2] == 4'd0)
                        status_word = {28'd0, core_hold};
                    else if (rb_offset[5:2] == 4'd1)
                        status_word = {16'd0, ~core_live, core_halted, frozen, record_valid};
                    else if (rb_offset[5:2] == 4'd2)
                        status_word = {16'd0, refuse_count};
                    else if (rb_offset[5:4] == 2'd1)
                        status_word = {13'd0, halt_words[rb_offset[3:2]]};
                6'd1:    status_word = fw_words[rb_offset[5:2]];
                6'd2,
                6'd3:    status_word = fw_config[rb_offset[6:2]];
                default: status_word = 32'd0;
            endcase
    end

    // every access takes three cycles, so a RAM read from the registered window address
    // has its word when it is answered
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_ack    <= 1'b0;
            rb_lead   <= 1'b0;
            rb_step   <= 1'b0;
            rb_rdata  <= 32'd0;
            core_hold <= 4'd0;
        end else begin
            rb_ack  <= rb_doing;
            rb_lead <= rb_valid && !rb_lead && !rb_step && !rb_ack && !clearing;
            rb_step <= rb_lead;
            if (rb_doing) begin
                rb_rdata <= rb_write ? 32'd0 : status_word;
                if (rb_write && in_slow && rb_offset == 12'h000)
                    core_hold <= rb_wdata[3:0];
            end
        end

    // executors, one per core
    generate
        for (c = 0; c < 4; c = c + 1) begin : exec
            localparam [1:0] ME = c;
            wire [5:0]  op    = commands[c][37:32];
            wire [31:0] word  = commands[c][31:0];
            wire        live  = core_live[c];
            wire [4:0]  level = resp_level[c*5 +: 5];

            reg [3:0]   learn_hi;
            reg [31:0]  learn_lo;
            reg [105:0] key;
            reg [30:0]  lr;
            reg [127:0] data;
            reg [21:0]  frame;
            reg [31:0]  publish;
            reg         record;
            reg [8:0]   event_id;
            reg         freeze;
            reg [4:0]   outstanding, reads, writes, discard;
            reg [15:0]  errors;
            reg         waiting, pushing, out_pending;
            reg [2:0]   step;
            reg [31:0]  out_word;
            reg         release_pending, release_verdict;
            reg [4:0]   release_writes;
            reg [HOLD_W-1:0] release_timer;

            // with no read outstanding the free places are those of the fifo alone
            wire [5:0] space = 6'd16 - {1'b0, level} - {1'b0, reads};
            wire       room1 = !level[4];
            wire       room4 = level <= 5'd12;
            wire       room5 = level <= 5'd11;
            wire       free  = cmd_valid[c] && live && !waiting && !pushing && !out_pending;
            wire       quiet = free && reads == 5'd0;

            wire is_staging = op == OP_LEARN_HI || op == OP_LEARN_LO || (op >= OP_HASH_KEY0 && op <= OP_HASH_KEY3) ||
                              op == OP_VERDICT_LR || (op >= OP_BUF_DATA0 && op <= OP_BUF_DATA3) ||
                              op == OP_ORIG_LEN || op == OP_PUBLISH_DATA;
            wire is_known   = op <= OP_KICK;
            wire is_plain   = is_staging || !is_known || op == OP_RELEASE ||
                              (op == OP_VERDICT && !record) || (op == OP_THAW && !freeze);
            wire fence_now  = quiet && op == OP_FENCE && outstanding == 5'd0 && room1;

            assign learn_next[c]  = free && (op == OP_LEARN_WRITE || (op == OP_LEARN_READ && space != 6'd0));
            // a verdict goes out only after the core's last write has left the learn register,
            // because the learn gate judges that write as it leaves and the verdict closes it
            assign rsp_next[c]    = free && op == OP_VERDICT && record && !(learn_held && learn_req_write &&
                                                                             !learn_fill && learn_req_core == ME);
            assign freeze_next[c] = quiet && op == OP_FREEZE && room1;
            assign alloc_next[c]  = quiet && op == OP_ALLOC && room1;
            assign buf_next[c]    = free && (op == OP_BUF_WRITE || (op == OP_BUF_READ && reads == 5'd0 && room4));
            assign orig_next[c]   = free && op == OP_ORIGINATE;
            assign hash_next[c]   = quiet && op == OP_HASH && room5;
            assign quick_next[c]  = free && ((op == OP_THAW && freeze) || op == OP_LINK || op == OP_PUBLISH ||
                                             ((op == OP_CLAIM || op == OP_CONFIG) && reads == 5'd0 && room1));

            wire granted = rsp_grant[c] || freeze_grant[c] || alloc_grant[c] || buf_grant[c] || orig_grant[c] ||
                           hash_grant[c] || quick_grant[c];
            wire done    = rsp_done[c] || freeze_done[c] || alloc_done[c] || orig_done[c] || quick_done[c] ||
                           (buf_done[c] && op == OP_BUF_WRITE);
            wire start_push = (buf_done[c] && op == OP_BUF_READ) || hash_done[c];
            wire push_last  = pushing && resp_ready[c] && step == (op == OP_HASH ? 3'd4 : 3'd3);

            assign cmd_ready[c] = (free && (is_plain || fence_now)) || learn_grant[c] || kick_grant[c] ||
                                  (waiting && done) || push_last;

            // responses: learn answers, single words, then the words of HASH and BUF_READ
            wire answer_mine = answer_kept && answer_core == ME && !answer_fill;
            wire answer_push = answer_mine && !answer_write;
            reg [31:0] push_word;

            always @(*)
                case ({op == OP_HASH, step})
                    4'b1000: push_word = {15'd0, hash_words[16:0]};
                    4'b1001: push_word = {15'd0, hash_words[33:17]};
                    4'b1010: push_word = {15'd0, hash_words[50:34]};
                    4'b1011: push_word = {15'd0, hash_words[67:51]};
                    4'b1100: push_word = {22'd0, hash_word4};
                    4'b0001: push_word = window_data[63:32];
                    4'b0010: push_word = window_data[95:64];
                    4'b0011: push_word = window_data[127:96];
                    default: push_word = window_data[31:0];
                endcase

            assign resp_valid[c] = answer_push || out_pending || pushing;
            assign resp_data[c*37 +: 37] = answer_push ? {answer_error, answer_data} :
                                           out_pending ? {5'd0, out_word} :
                                           {op == OP_BUF_READ && window_error, 4'd0, push_word};

            assign hash_free[c]   = push_last && op == OP_HASH;
            assign buf_free[c]    = push_last && op == OP_BUF_READ;
            assign release_mark[c] = free && op == OP_RELEASE;
            assign release_fire[c] = release_pending && !release_verdict && release_writes == 5'd0 &&
                                     release_timer == HOLD_LAST[HOLD_W-1:0];
            assign kick_next[c]    = free && op == OP_KICK;
            assign link_next[c]    = free && op == OP_LINK;

            // counts of learn requests from the grant to the answer
            wire       issue        = (learn_load && learn_index == ME) || (fill_grant && fill_core == ME);
            wire       withdraw     = learn_dropped && learn_req_core == ME;
            wire       answered     = answer_valid && answer_core == ME;
            wire [4:0] outstanding_next = outstanding + {4'd0, issue} - {4'd0, withdraw} - {4'd0, answered};
            wire       write_answer = answer_mine && answer_write;
            wire       write_issue  = learn_load && learn_index == ME && op == OP_LEARN_WRITE;
            wire       write_drop   = withdraw && !learn_fill && learn_req_write;
            wire [4:0] writes_next  = writes + {4'd0, write_issue} - {4'd0, write_drop} - {4'd0, write_answer};

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    outstanding <= 5'd0;
                    discard     <= 5'd0;
                end else begin
                    outstanding <= outstanding_next;
                    if (!live)
                        discard <= outstanding_next;
                    else if (answered && discard != 5'd0)
                        discard <= discard - 1'b1;
                end

            // live is low from the start of an event_clk reset, so this clears the
            // executor while the reset is asserted
            always @(posedge clk)
                if (!live) begin
                    record          <= 1'b0;
                    freeze          <= 1'b0;
                    reads           <= 5'd0;
                    writes          <= 5'd0;
                    errors          <= 16'd0;
                    waiting         <= 1'b0;
                    pushing         <= 1'b0;
                    out_pending     <= 1'b0;
                    release_pending <= 1'b0;
                end else begin
                    if (take && sp_req_core == ME) begin
                        record   <= 1'b1;
                        event_id <= sp_req_event;
                    end else if (rsp_done[c])
                        record <= 1'b0;

                    reads  <= reads + {4'd0, learn_grant[c] && op == OP_LEARN_READ} - {4'd0, answer_push};
                    writes <= writes_next;
                    if (fence_now)
                        errors <= 16'd0;
                    else if (answer_mine && answer_error && errors != 16'hffff)
                        errors <= errors + 1'b1;

                    if (granted)
                        waiting <= 1'b1;
                    else if (done || start_push)
                        waiting <= 1'b0;
                    if (start_push) begin
                        pushing <= 1'b1;
                        step    <= 3'd0;
                    end else if (push_last)
                        pushing <= 1'b0;
                    else if (pushing && resp_ready[c])
                        step <= step + 1'b1;

                    // single-word responses
                    if (out_pending && !answer_push && resp_ready[c])
                        out_pending <= 1'b0;
                    if (fence_now) begin
                        out_pending <= 1'b1;
                        out_word    <= {16'd0, errors};
                    end else if (waiting && freeze_done[c]) begin
                        out_pending <= 1'b1;
                        out_word    <= 32'd1;
                        freeze      <= 1'b1;
                    end else if (waiting && alloc_done[c]) begin
                        out_pending <= 1'b1;
                        out_word    <= {{(32 - `CELL_W){1'b0}}, sp_alloc_cell};
                    end else if (waiting && quick_done[c] && op == OP_CLAIM) begin
                        out_pending <= 1'b1;
                        out_word    <= {31'd0, claim_ok};
                    end else if (waiting && quick_done[c] && op == OP_CONFIG) begin
                        out_pending <= 1'b1;
                        out_word    <= config_for_core;
                    end
                    if (waiting && quick_done[c] && op == OP_THAW)
                        freeze <= 1'b0;

                    // deferred release
                    if (release_mark[c]) begin
                        release_pending <= 1'b1;
                        release_verdict <= record;
                        release_writes  <= writes_next;
                        release_timer   <= {HOLD_W{1'b0}};
                    end else if (release_pending) begin
                        if (!record)
                            release_verdict <= 1'b0;
                        if (write_answer && release_writes != 5'd0)
                            release_writes <= release_writes - 1'b1;
                        if (!release_verdict && release_writes == 5'd0)
                            release_timer <= release_timer + 1'b1;
                        if (release_fire[c])
                            release_pending <= 1'b0;
                    end
                end

            // staging registers
            always @(posedge clk)
                if (!live) begin
                    learn_hi <= 4'd0;
                    learn_lo <= 32'd0;
                    key      <= 106'd0;
                    lr       <= 31'd0;
                    data     <= 128'd0;
                    frame    <= 22'd0;
                    publish  <= 32'd0;
                end else if (free)
                    case (op)
                        OP_LEARN_HI:     learn_hi <= word[3:0];
                        OP_LEARN_LO:     learn_lo <= word;
                        OP_HASH_KEY0:    key[31:0] <= word;
                        OP_HASH_KEY1:    key[63:32] <= word;
                        OP_HASH_KEY2:    key[95:64] <= word;
                        OP_HASH_KEY3:    key[105:96] <= word[9:0];
                        OP_VERDICT_LR:   lr <= word[30:0];
                        OP_BUF_DATA0:    data[31:0] <= word;
                        OP_BUF_DATA1:    data[63:32] <= word;
                        OP_BUF_DATA2:    data[95:64] <= word;
                        OP_BUF_DATA3:    data[127:96] <= word;
                        OP_ORIG_LEN:     frame <= {word[26:16], word[10:0]};
                        OP_PUBLISH_DATA: publish <= word;
                        default:         ;
                    endcase

            assign record_valid[c]              = record;
            assign record_event[c]              = event_id;
            assign frozen[c]                    = freeze;
            assign hash_keys[c]                 = key;
            assign verdict_lrs[c]               = lr;
            assign learn_datas[c]               = {learn_hi, learn_lo};
            assign buf_datas[c]                 = data;
            assign orig_frames[c]               = frame;
            assign publish_datas[c]             = publish;
            assign discard_counts[c]            = discard;
            assign granted_now[c]               = granted || learn_grant[c] || kick_grant[c];
        end
    endgenerate

endmodule
