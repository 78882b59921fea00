`timescale 1ps/1ps
`include "loge_defs.vh"

// slow path of the top-level testbench: four cores that answer each detour by the
// rules of slowpath.txt, with learn writes through the learn port
module loge_slow_path (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   sp_req_valid,
    output wire                   sp_req_ready,
    output wire [1:0]             sp_req_core,
    input  wire [`EVENT_W-1:0]    sp_req_event,
    input  wire [1:0]             sp_req_reason,
    input  wire [`BASE_W-1:0]     sp_req_base,
    input  wire [`PR_W-1:0]       sp_req_pr,
    output wire                   sp_rsp_valid,
    input  wire                   sp_rsp_ready,
    output wire [1:0]             sp_rsp_core,
    output wire [`EVENT_W-1:0]    sp_rsp_event,
    output wire [1:0]             sp_rsp_verdict,
    output wire [`LR_W-1:0]       sp_rsp_lr,
    output wire [3:0]             sp_core_reset,
    output wire                   sp_freeze_valid,
    input  wire                   sp_freeze_ready,
    output wire [`BUCKET_W-1:0]   sp_freeze_bucket,
    output wire [1:0]             sp_freeze_core,
    output wire                   sp_thaw_valid,
    output wire [1:0]             sp_thaw_core,
    output wire                   sp_orig_valid,
    input  wire                   sp_orig_ready,
    output wire [`BASE_W-1:0]     sp_orig_base,
    output wire [1:0]             sp_orig_port,
    output wire                   learn_req_valid,
    input  wire                   learn_req_ready,
    output wire                   learn_req_write,
    output wire [`SRAM_ADDR_W-1:0] learn_req_addr,
    output wire [`SRAM_DATA_W-1:0] learn_req_wdata,
    output wire [1:0]             learn_req_core,
    input  wire                   learn_rsp_valid,
    input  wire [`SRAM_DATA_W-1:0] learn_rsp_data,
    input  wire                   learn_rsp_error,
    output wire                   sp_alloc_valid,
    input  wire                   sp_alloc_ready,
    input  wire                   sp_alloc_rvalid,
    input  wire [`CELL_W-1:0]     sp_alloc_cell,
    output wire                   sp_link_valid,
    output wire [`CELL_W-1:0]     sp_link_cell,
    output wire [`CELL_W-1:0]     sp_link_next,
    output wire                   sp_free_valid,
    input  wire                   sp_free_ready,
    output wire [`CELL_W-1:0]     sp_free_cell,
    output wire                   sp_buf_valid,
    input  wire                   sp_buf_ready,
    output wire                   sp_buf_write,
    output wire [`BUF_ADDR_W-1:0] sp_buf_addr,
    output wire [`BUF_DATA_W-1:0] sp_buf_wdata,
    input  wire                   sp_buf_rvalid,
    input  wire [`BUF_DATA_W-1:0] sp_buf_rdata,
    input  wire                   sp_buf_rerror,
    input  wire                   rb_valid,
    input  wire                   rb_write,
    input  wire [`REG_ADDR_W-1:0] rb_addr,
    input  wire [31:0]            rb_wdata,
    output wire                   rb_ack,
    output wire [31:0]            rb_rdata,
    output wire                   firmware_kick
);

    localparam RULES      = 256;
    localparam QUEUE      = 64;
    localparam CHAINS     = 8;
    localparam MAX_ERRORS = 5;

    localparam IDLE = 3'd0, LATENCY = 3'd1, WRITING = 3'd2, ANSWER = 3'd3, SILENT = 3'd4, SETTLING = 3'd5,
               REPLYING = 3'd6;
    localparam W_IDLE = 3'd0, W_READ = 3'd1, W_ALLOC = 3'd2, W_WRITE = 3'd3, W_ORIG = 3'd4;

    // rules of slowpath.txt
    reg [1:0]             rule_kind    [0:RULES-1];
    reg [1:0]             rule_reason  [0:RULES-1];
    reg [107:0]           rule_key     [0:RULES-1];
    reg [1:0]             rule_verdict [0:RULES-1];
    reg [63:0]            rule_latency [0:RULES-1];
    reg [`LR_W-1:0]       rule_lr      [0:RULES-1];
    reg [2:0]             rule_writes  [0:RULES-1];
    reg [`SRAM_ADDR_W-1:0] rule_addr   [0:4*RULES-1];
    reg [`SRAM_DATA_W-1:0] rule_data   [0:4*RULES-1];
    reg                   rule_swept   [0:RULES-1];
    integer               rules;

    // extras of standin.txt: re-injection gaps, freeze chains, ARP replies
    reg [3:0]             reply_reasons;
    reg [47:0]            reply_mac;
    reg [`BUCKET_W-1:0]   chain_bucket [0:CHAINS-1];
    reg [63:0]            chain_start  [0:CHAINS-1];
    reg [63:0]            chain_hold   [0:CHAINS-1];
    reg [63:0]            chain_step   [0:CHAINS-1];
    integer               chains;

    // the scheduler takes an answer some cycles after it is presented, so each swept learn aims
    // at the next gap not yet reached and presents its answer earlier by a lead that follows
    // the delays seen so far
    integer     sweep_low, sweep_high, sweep_count, lead;
    reg [127:0] gaps_reached;

    reg [8*512-1:0] folder;
    integer         observed;
    integer         errors;

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $fwrite(observed, "err slow path at %0.3f ns: %0s\n", $realtime / 1000.0, text);
        end
    endtask

    initial begin : load_rules
        integer    file, count, w, r;
        reg [63:0] kind, reason, verdict, latency, writes;
        reg [107:0] key;
        reg [63:0] lr, address, data, bucket, start, hold, step;
        reg [8*16-1:0] name;
        integer    low, high;

        errors = 0;
        rules = 0;
        chains = 0;
        sweep_low = 0;
        sweep_high = -1;
        sweep_count = 0;
        lead = 2;
        gaps_reached = 128'd0;
        reply_reasons = 4'd0;
        reply_mac = 48'd0;
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        #1;
        observed = tb_top.observed;
        file = $fopen($sformatf("%0s/slowpath.txt", folder), "r");
        if (file == 0) begin
            $fwrite(observed, "err slow path: cannot open slowpath.txt\n");
            $finish;
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%d %d %h %d %d %h %d", kind, reason, key, verdict, latency, lr, writes);
            if (count == 7 && rules < RULES) begin
                rule_kind[rules]    = kind[1:0];
                rule_reason[rules]  = reason[1:0];
                rule_key[rules]     = key;
                rule_verdict[rules] = verdict[1:0];
                rule_latency[rules] = latency;
                rule_lr[rules]      = lr[`LR_W-1:0];
                rule_writes[rules]  = writes[2:0];
                rule_swept[rules]   = 1'b0;
                if (kind > 1 || verdict > 3 || !(writes == 0 || writes == 4))
                    report($sformatf("slowpath.txt rule %0d out of range", rules));
                for (w = 0; w < 4; w = w + 1) begin
                    count = $fscanf(file, "%h %h", address, data);
                    if (count != 2)
                        report($sformatf("slowpath.txt rule %0d has too few fields", rules));
                    rule_addr[4 * rules + w] = address[`SRAM_ADDR_W-1:0];
                    rule_data[4 * rules + w] = data[`SRAM_DATA_W-1:0];
                end
                rules = rules + 1;
            end else if (count > 0) begin
                report("unparsed line in slowpath.txt");
                count = $fscanf(file, "%s", key);
            end
        end
        $fclose(file);

        file = $fopen($sformatf("%0s/standin.txt", folder), "r");
        if (file == 0) begin
            $fwrite(observed, "err slow path: cannot open standin.txt\n");
            $finish;
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "%s", name);
            if (count != 1)
                ;
            else if (name == "sweep") begin
                count = $fscanf(file, "%d %d", low, high);
                if (count != 2 || low < -32 || high > 95 || low > high)
                    report("standin.txt: bad sweep line");
                else begin
                    sweep_low  = low;
                    sweep_high = high;
                end
            end else if (name == "swept") begin
                count = $fscanf(file, "%h", key);
                r = -1;
                for (w = 0; w < rules; w = w + 1)
                    if (rule_kind[w] == 2'd0 && rule_key[w] == key && rule_writes[w] == 3'd4)
                        r = w;
                if (count != 1 || r < 0)
                    report("standin.txt: a swept key without a learn rule");
                else
                    rule_swept[r] = 1'b1;
            end else if (name == "freeze") begin
                count = $fscanf(file, "%d %d %d %d", bucket, start, hold, step);
                if (count != 4 || chains == CHAINS || step > 900)
                    report("standin.txt: bad freeze line");
                else begin
                    chain_bucket[chains] = bucket[`BUCKET_W-1:0];
                    chain_start[chains]  = start;
                    chain_hold[chains]   = hold;
                    chain_step[chains]   = step;
                    chains = chains + 1;
                end
            end else if (name == "reply") begin
                count = $fscanf(file, "%d %h", reason, address);
                if (count != 2 || reason > 3)
                    report("standin.txt: bad reply line");
                else begin
                    reply_reasons[reason[1:0]] = 1'b1;
                    reply_mac = address[47:0];
                end
            end else
                report("unparsed line in standin.txt");
        end
        $fclose(file);
        for (w = 0; w < rules; w = w + 1)
            if (rule_swept[w] && sweep_high < sweep_low)
                report("standin.txt: swept keys without a sweep line");
    end

    function integer find_rule(input [`KEY_W-1:0] key, input [1:0] reason);
        integer i;
        begin
            find_rule = -1;
            for (i = rules - 1; i >= 0; i = i - 1)
                if (rule_kind[i] == 2'd1 && rule_reason[i] == reason)
                    find_rule = i;
            if (reason == `SP_REASON_MISS || reason == `SP_REASON_PUNT)
                for (i = rules - 1; i >= 0; i = i - 1)
                    if (rule_kind[i] == 2'd0 && rule_key[i][`KEY_W-1:0] == key)
                        find_rule = i;
        end
    endfunction

    // cores; every output is a register, so the scheduler never sees a change
    // made in the same edge
    reg [2:0]          state      [0:3];
    reg [`EVENT_W-1:0] held       [0:3];
    reg [`BASE_W-1:0]  held_base  [0:3];
    reg [1:0]          held_reason[0:3];
    integer            rule_of    [0:3];
    reg [63:0]         due        [0:3];
    reg [7:0]          generation [0:3];
    integer            acked      [0:3];

    // event_clk cycles since the reset, the same count as the arrival stamps
    reg [31:0] cycle;

    // a swept learn: the cycles of its word 0 response and of its re-injection are compared, and
    // the core takes no new detour until both are known
    reg [31:0] write_latency [0:3];
    reg [31:0] settle_due    [0:3];
    reg        gap_watch     [0:3];
    reg [7:0]  gap_generation[0:3];
    integer    gap_target    [0:3];
    reg [31:0] gap_write     [0:3];
    reg [31:0] gap_answer    [0:3];
    reg        gap_have_write[0:3];
    reg        gap_have_answer[0:3];

    // core reset: the core_clk domain reset, or CORE_RESET
    reg [1:0] core_sync;
    reg [3:0] core_hold;
    reg [3:0] core_in_reset;
    reg [3:0] reset_out;
    reg       ready_out;
    reg [1:0] core_out;

    assign sp_core_reset = rst_n ? reset_out : 4'hf;
    assign sp_req_ready  = rst_n && ready_out;
    assign sp_req_core   = core_out;

    // learn writes in issue order, with the core that owns them
    reg [`SRAM_ADDR_W-1:0] queue_addr [0:QUEUE-1];
    reg [`SRAM_DATA_W-1:0] queue_data [0:QUEUE-1];
    reg [1:0]              queue_core [0:QUEUE-1];
    reg [7:0]              queue_gen  [0:QUEUE-1];
    reg                    queue_last [0:QUEUE-1];
    integer                queue_head, queue_tail;

    reg [1:0]              pending_core   [0:QUEUE-1];
    reg [7:0]              pending_gen    [0:QUEUE-1];
    reg                    pending_last   [0:QUEUE-1];
    reg [31:0]             pending_accept [0:QUEUE-1];
    integer                pending_head, pending_tail;

    reg                    write_valid;
    reg [`SRAM_ADDR_W-1:0] write_addr;
    reg [`SRAM_DATA_W-1:0] write_data;
    reg [1:0]              write_core;
    reg [7:0]              write_gen;
    reg                    write_last;

    assign learn_req_valid = write_valid;
    assign learn_req_write = 1'b1;
    assign learn_req_addr  = write_addr;
    assign learn_req_wdata = write_data;
    assign learn_req_core  = write_core;

    // answers in the order the cores become ready
    reg [1:0] answer_core [0:7];
    integer   answer_head, answer_tail;

    reg                answer_valid;
    reg [1:0]          answer_owner;
    reg [`EVENT_W-1:0] answer_event;
    reg [1:0]          answer_verdict;
    reg [`LR_W-1:0]    answer_lr;

    assign sp_rsp_valid   = answer_valid;
    assign sp_rsp_core    = answer_owner;
    assign sp_rsp_event   = answer_event;
    assign sp_rsp_verdict = answer_verdict;
    assign sp_rsp_lr      = answer_lr;

    // buffer window: one core at a time reads its request and originates the reply
    reg [1:0]             job_core [0:7];
    integer               job_head, job_tail;
    reg [2:0]             window_state;
    reg [1:0]             window_core;
    reg [7:0]             window_gen;
    integer               reads_issued, reads_back, writes_done;
    reg [383:0]           request_bytes;
    reg [511:0]           reply_bytes;
    reg [`CELL_W-1:0]     reply_cell;

    reg                   alloc_out;
    reg                   alloc_wait;
    reg                   buf_out, buf_write_out;
    reg [`BUF_ADDR_W-1:0] buf_addr_out;
    reg [`BUF_DATA_W-1:0] buf_data_out;
    reg                   orig_out;
    reg [`BASE_W-1:0]     orig_base_out;
    reg [1:0]             orig_port_out;
    integer               originated;

    // freeze chains
    reg                   freeze_out;
    reg [`BUCKET_W-1:0]   freeze_bucket_out;
    reg [1:0]             freeze_core_out;
    reg                   thaw_out;
    reg [1:0]             thaw_core_out;
    integer               chain_index;
    reg                   chain_running, holder_valid, holder_late;
    reg [1:0]             holder_core;
    reg [63:0]            holder_ack, chain_end;
    reg [31:0]            freeze_asked;
    integer               freezes_acked;

    // request payload of the previous cycle, for the hold check
    reg                    last_valid;
    reg [`EVENT_W-1:0]     last_event;
    reg [1:0]              last_reason;
    reg [`BASE_W-1:0]      last_base;
    reg [`PR_W-1:0]        last_pr;

    // register blocks RB_SLOW and RB_FIRMWARE
    reg        bus_ack;
    reg [31:0] bus_rdata;
    reg [31:0] firmware_words [0:15];

    assign rb_ack   = bus_ack;
    assign rb_rdata = bus_rdata;

    integer requests, answers, learn_writes;

    initial begin : clear
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            state[i]      = IDLE;
            generation[i] = 8'd0;
            acked[i]      = 0;
            gap_watch[i]  = 1'b0;
        end
        for (i = 0; i < 16; i = i + 1)
            firmware_words[i] = 32'd0;
        requests     = 0;
        answers      = 0;
        learn_writes = 0;
        originated   = 0;
        freezes_acked = 0;
        core_sync    = 2'b00;
        core_hold    = 4'd0;
        reset_out    = 4'hf;
        ready_out    = 1'b0;
        core_out     = 2'd0;
        write_valid  = 1'b0;
        write_core   = 2'd0;
        write_addr   = {`SRAM_ADDR_W{1'b0}};
        write_data   = {`SRAM_DATA_W{1'b0}};
        answer_valid = 1'b0;
        answer_owner = 2'd0;
        answer_event = {`EVENT_W{1'b0}};
        answer_verdict = 2'd0;
        answer_lr    = {`LR_W{1'b0}};
        alloc_out    = 1'b0;
        alloc_wait   = 1'b0;
        buf_out      = 1'b0;
        buf_write_out = 1'b0;
        buf_addr_out = {`BUF_ADDR_W{1'b0}};
        buf_data_out = {`BUF_DATA_W{1'b0}};
        orig_out     = 1'b0;
        orig_base_out = {`BASE_W{1'b0}};
        orig_port_out = 2'd0;
        freeze_out   = 1'b0;
        freeze_bucket_out = {`BUCKET_W{1'b0}};
        freeze_core_out = 2'd0;
        thaw_out     = 1'b0;
        thaw_core_out = 2'd0;
        bus_ack      = 1'b0;
        bus_rdata    = 32'd0;
    end

    task forget(input integer core);
        begin
            state[core]      = IDLE;
            generation[core] = generation[core] + 8'd1;
            acked[core]      = 0;
        end
    endtask

    task queue_write(input integer core, input integer rule, input integer word);
        begin
            queue_addr[queue_tail % QUEUE] = rule_addr[4 * rule + word];
            queue_data[queue_tail % QUEUE] = rule_data[4 * rule + word];
            queue_core[queue_tail % QUEUE] = core[1:0];
            queue_gen[queue_tail % QUEUE]  = generation[core];
            queue_last[queue_tail % QUEUE] = word == 3;
            queue_tail = queue_tail + 1;
            if (queue_tail - queue_head > QUEUE)
                report("learn write queue overflow");
        end
    endtask

    task queue_answer(input integer core);
        begin
            answer_core[answer_tail % 8] = core[1:0];
            answer_tail = answer_tail + 1;
            state[core] = ANSWER;
        end
    endtask

    function integer next_target(input integer dummy);
        integer step, gap, span;
        begin
            span = sweep_high - sweep_low + 1;
            next_target = sweep_low + sweep_count % span;
            for (step = span - 1; step >= 0; step = step - 1) begin
                gap = sweep_low + (sweep_count + step) % span;
                if (!gaps_reached[gap + 32])
                    next_target = gap;
            end
        end
    endfunction

    task gap_result(input integer core);
        integer achieved;
        begin
            achieved = gap_answer[core] - gap_write[core];
            $display("%t slow path stand-in: core %0d re-injected %0d cycles after its learn write completed (aimed at %0d, lead %0d)",
                     $realtime, core, achieved, gap_target[core], lead);
            if (achieved >= -32 && achieved <= 95)
                gaps_reached[achieved + 32] = 1'b1;
            // half the miss, and at least one cycle, so a miss of one cycle is corrected too
            if (achieved > gap_target[core])
                lead = lead + (achieved - gap_target[core] + 1) / 2;
            else if (achieved < gap_target[core])
                lead = lead - (gap_target[core] - achieved + 1) / 2;
            if (lead < 0)
                lead = 0;
            if (lead > 16)
                lead = 16;
            gap_watch[core] = 1'b0;
        end
    endtask

    // called by the testbench before it closes the observed file
    task final_checks;
        integer gap, missing;
        string  text;
        begin
            missing = 0;
            text = "";
            for (gap = sweep_low; gap <= sweep_high; gap = gap + 1)
                if (!gaps_reached[gap + 32]) begin
                    missing = missing + 1;
                    text = $sformatf("%0s %0d", text, gap);
                end
            if (missing)
                report($sformatf("re-injection gaps not reached:%0s", text));
            $display("slow path stand-in: %0d requests, %0d answers, %0d learn writes, %0d frames originated, %0d freezes acknowledged",
                     requests, answers, learn_writes, originated, freezes_acked);
        end
    endtask

    // ARP reply: Ethernet and ARP addresses turned round, the gateway as the sender
    task build_reply;
        integer k;
        reg [7:0] request [0:47];
        reg [7:0] reply   [0:63];
        begin
            for (k = 0; k < 48; k = k + 1)
                request[k] = request_bytes[8*k +: 8];
            for (k = 0; k < 64; k = k + 1)
                reply[k] = 8'h00;
            for (k = 0; k < 6; k = k + 1) begin
                reply[k]      = request[6 + k];
                reply[6 + k]  = reply_mac[8*(5 - k) +: 8];
                reply[22 + k] = reply_mac[8*(5 - k) +: 8];
                reply[32 + k] = request[22 + k];
            end
            for (k = 12; k < 20; k = k + 1)
                reply[k] = request[k];
            reply[21] = 8'h02;
            for (k = 0; k < 4; k = k + 1) begin
                reply[28 + k] = request[38 + k];
                reply[38 + k] = request[28 + k];
            end
            for (k = 0; k < 64; k = k + 1)
                reply_bytes[8*k +: 8] = reply[k];
        end
    endtask

    function is_arp_request(input [383:0] bytes);
        is_arp_request = bytes[8*12 +: 16] == 16'h0608 && bytes[8*20 +: 16] == 16'h0100;
    endfunction

    always @(posedge clk or negedge rst_n) begin : cores
        integer    i, w, r, holder;
        reg        presented, thawed;
        reg [31:0] status;
        reg [`TIME_W-1:0] age;

        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                forget(i);
                gap_watch[i] = 1'b0;
            end
            cycle          = 32'd0;
            core_sync      = 2'b00;
            core_hold      = 4'd0;
            core_in_reset  = 4'hf;
            reset_out      <= 4'hf;
            ready_out      <= 1'b0;
            core_out       <= 2'd0;
            queue_head     = 0;
            queue_tail     = 0;
            pending_head   = 0;
            pending_tail   = 0;
            answer_head    = 0;
            answer_tail    = 0;
            job_head       = 0;
            job_tail       = 0;
            window_state   = W_IDLE;
            write_valid    <= 1'b0;
            answer_valid   <= 1'b0;
            alloc_out      <= 1'b0;
            alloc_wait     = 1'b0;
            buf_out        <= 1'b0;
            orig_out       <= 1'b0;
            freeze_out     <= 1'b0;
            thaw_out       <= 1'b0;
            chain_index    = 0;
            chain_running  = 1'b0;
            holder_valid   = 1'b0;
            holder_late    = 1'b0;
            last_valid     = 1'b0;
            bus_ack        <= 1'b0;
            bus_rdata      <= 32'd0;
        end else begin
            cycle = cycle + 32'd1;

            // protocol of the request port
            if (sp_req_valid === 1'bx)
                report("sp_req_valid unknown");
            if (last_valid && sp_req_valid &&
                    {last_event, last_reason, last_base, last_pr} !== {sp_req_event, sp_req_reason, sp_req_base, sp_req_pr})
                report($sformatf("request payload changed while waiting, event %0d", last_event));

            // a new detour
            if (sp_req_valid && sp_req_ready) begin
                holder = -1;
                for (i = 0; i < 4; i = i + 1)
                    if (state[i] != IDLE && held[i] == sp_req_event)
                        holder = i;
                if (holder >= 0)
                    report($sformatf("request for event %0d, which core %0d holds", sp_req_event, holder));
                age = cycle[`TIME_W-1:0] - sp_req_base[`BASE_ARRIVAL];
                if (age[`TIME_W-1])
                    report($sformatf("arrival stamp of event %0d is ahead of the event_clk cycle count", sp_req_event));
                r = find_rule(sp_req_pr[`PR_KEY], sp_req_reason);
                $fwrite(observed, "sp %0.3f %0d %0d %h\n", $realtime / 1000.0, sp_req_reason, core_out,
                        {2'b00, sp_req_pr[`PR_KEY]});
                requests = requests + 1;
                if (r < 0)
                    report($sformatf("no rule for the detour of event %0d, reason %0d", sp_req_event, sp_req_reason));
                else if (state[core_out] != IDLE || core_in_reset[core_out] || gap_watch[core_out])
                    report($sformatf("request taken by core %0d, which is busy or in reset", core_out));
                else begin
                    state[core_out]       = LATENCY;
                    held[core_out]        = sp_req_event;
                    held_base[core_out]   = sp_req_base;
                    held_reason[core_out] = sp_req_reason;
                    rule_of[core_out]     = r;
                    due[core_out]         = $time + rule_latency[r] * 1000;
                    acked[core_out]       = 0;
                end
            end
            last_valid  = sp_req_valid && !sp_req_ready;
            last_event  = sp_req_event;
            last_reason = sp_req_reason;
            last_base   = sp_req_base;
            last_pr     = sp_req_pr;

            // latency elapsed: queue the writes, start a reply or answer
            for (i = 0; i < 4; i = i + 1)
                if (state[i] == LATENCY && $time >= due[i]) begin
                    r = rule_of[i];
                    if (rule_writes[r] == 3'd4) begin
                        // a swept learn holds word 0 back until the other three have completed,
                        // so the re-injection can be placed before its completion
                        for (w = 0; w < (rule_swept[r] ? 3 : 4); w = w + 1)
                            queue_write(i, r, w);
                        state[i] = WRITING;
                    end else if (rule_verdict[r] == 2'd3)
                        state[i] = SILENT;
                    else if (rule_verdict[r] == `SP_VERDICT_CONSUME && reply_reasons[held_reason[i]]) begin
                        job_core[job_tail % 8] = i[1:0];
                        job_tail = job_tail + 1;
                        state[i] = REPLYING;
                    end else
                        queue_answer(i);
                end

            // learn port: responses come back in request order
            if (learn_rsp_valid) begin
                if (pending_head == pending_tail)
                    report("learn response with no write outstanding");
                else begin
                    i = pending_core[pending_head % QUEUE];
                    if (learn_rsp_error)
                        $display("%t slow path stand-in: learn write of core %0d completed with error", $realtime, i);
                    if (pending_last[pending_head % QUEUE] && gap_watch[i] &&
                            pending_gen[pending_head % QUEUE] == gap_generation[i]) begin
                        gap_write[i] = cycle;
                        gap_have_write[i] = 1'b1;
                        if (gap_have_answer[i])
                            gap_result(i);
                    end
                    if (pending_gen[pending_head % QUEUE] == generation[i]) begin
                        write_latency[i] = cycle - pending_accept[pending_head % QUEUE];
                        if (state[i] == WRITING) begin
                            acked[i] = acked[i] + 1;
                            r = rule_of[i];
                            if (rule_swept[r] && acked[i] == 3)
                                queue_write(i, r, 3);
                            else if (acked[i] == 4 && rule_swept[r]) begin
                                settle_due[i] = cycle + gap_target[i] - 1 - lead;
                                state[i] = SETTLING;
                            end else if (acked[i] == 4) begin
                                if (rule_verdict[r] == 2'd3)
                                    state[i] = SILENT;
                                else
                                    queue_answer(i);
                            end
                        end
                    end
                    pending_head = pending_head + 1;
                end
            end
            presented = write_valid;
            if (write_valid && learn_req_ready) begin
                pending_core[pending_tail % QUEUE]   = write_core;
                pending_gen[pending_tail % QUEUE]    = write_gen;
                pending_last[pending_tail % QUEUE]   = write_last;
                pending_accept[pending_tail % QUEUE] = cycle;
                pending_tail = pending_tail + 1;
                learn_writes = learn_writes + 1;
                presented = 1'b0;
                i = write_core;
                if (write_last && write_gen == generation[i] && state[i] == WRITING && rule_swept[rule_of[i]]) begin
                    gap_watch[i]       = 1'b1;
                    gap_generation[i]  = write_gen;
                    gap_target[i]      = next_target(0);
                    sweep_count        = sweep_count + 1;
                    gap_have_write[i]  = 1'b0;
                    gap_have_answer[i] = 1'b0;
                    // an early re-injection is placed by the latency of the write before
                    if (gap_target[i] <= lead) begin
                        settle_due[i] = cycle + write_latency[i] + gap_target[i] - 1 - lead;
                        state[i] = SETTLING;
                    end
                end
            end
            // writes of a core reset before they were presented are dropped
            while (queue_head != queue_tail &&
                   queue_gen[queue_head % QUEUE] != generation[queue_core[queue_head % QUEUE]])
                queue_head = queue_head + 1;
            if (!presented) begin
                if (queue_head != queue_tail) begin
                    write_valid <= 1'b1;
                    write_addr  <= queue_addr[queue_head % QUEUE];
                    write_data  <= queue_data[queue_head % QUEUE];
                    write_core  <= queue_core[queue_head % QUEUE];
                    write_gen   <= queue_gen[queue_head % QUEUE];
                    write_last  <= queue_last[queue_head % QUEUE];
                    queue_head = queue_head + 1;
                end else
                    write_valid <= 1'b0;
            end

            // swept re-injections due
            for (i = 0; i < 4; i = i + 1)
                if (state[i] == SETTLING && $signed(cycle - settle_due[i]) >= 0)
                    queue_answer(i);

            // buffer window
            if (sp_buf_rvalid) begin
                if (window_state != W_READ || reads_back >= reads_issued)
                    report("read data from the buffer window with no read outstanding");
                else begin
                    request_bytes[128*reads_back +: 128] = sp_buf_rdata;
                    reads_back = reads_back + 1;
                end
            end
            if (buf_out && sp_buf_ready) begin
                if (buf_write_out)
                    writes_done = writes_done + 1;
                else
                    reads_issued = reads_issued + 1;
            end
            case (window_state)
                W_IDLE:
                    if (job_head != job_tail) begin
                        window_core  = job_core[job_head % 8];
                        window_gen   = generation[window_core];
                        job_head     = job_head + 1;
                        reads_issued = 0;
                        reads_back   = 0;
                        if (state[window_core] == REPLYING)
                            window_state = W_READ;
                    end
                W_READ:
                    if (reads_issued < 3) begin
                        buf_out       <= 1'b1;
                        buf_write_out <= 1'b0;
                        buf_addr_out  <= {held_base[window_core][`BASE_HEAD], reads_issued[1:0]};
                    end else begin
                        buf_out <= 1'b0;
                        if (reads_back == 3) begin
                            if (generation[window_core] != window_gen)
                                window_state = W_IDLE;
                            else if (is_arp_request(request_bytes)) begin
                                build_reply;
                                window_state = W_ALLOC;
                            end else begin
                                queue_answer(window_core);
                                window_state = W_IDLE;
                            end
                        end
                    end
                W_ALLOC:
                    if (alloc_wait && sp_alloc_rvalid) begin
                        alloc_wait   = 1'b0;
                        reply_cell   = sp_alloc_cell;
                        writes_done  = 0;
                        window_state = W_WRITE;
                    end else if (alloc_out && sp_alloc_ready) begin
                        alloc_out  <= 1'b0;
                        alloc_wait = 1'b1;
                    end else if (!alloc_wait)
                        alloc_out <= 1'b1;
                W_WRITE:
                    if (writes_done < 4) begin
                        buf_out       <= 1'b1;
                        buf_write_out <= 1'b1;
                        buf_addr_out  <= {reply_cell, writes_done[1:0]};
                        buf_data_out  <= reply_bytes[128*writes_done +: 128];
                    end else begin
                        buf_out <= 1'b0;
                        window_state = W_ORIG;
                    end
                W_ORIG:
                    if (orig_out && sp_orig_ready) begin
                        orig_out <= 1'b0;
                        originated = originated + 1;
                        if (generation[window_core] == window_gen && state[window_core] == REPLYING)
                            queue_answer(window_core);
                        window_state = W_IDLE;
                    end else if (!orig_out) begin
                        // the reply leaves on the port the request came from, stamped with the
                        // cycle it was handed over
                        orig_out      <= 1'b1;
                        orig_port_out <= held_base[window_core][`BASE_PORT];
                        orig_base_out <= {1'b1, cycle[`TIME_W-1:0], 4'd0, reply_cell, 11'd60,
                                          held_base[window_core][`BASE_PORT]};
                    end
                default:
                    window_state = W_IDLE;
            endcase

            // answer taken
            presented = answer_valid;
            if (answer_valid && sp_rsp_ready) begin
                if (state[answer_owner] != ANSWER || held[answer_owner] != answer_event)
                    report($sformatf("answer for event %0d, which core %0d does not hold", answer_event, answer_owner));
                if (gap_watch[answer_owner] && !gap_have_answer[answer_owner]) begin
                    gap_answer[answer_owner] = cycle;
                    gap_have_answer[answer_owner] = 1'b1;
                    if (gap_have_write[answer_owner])
                        gap_result(answer_owner);
                end
                forget(answer_owner);
                answers = answers + 1;
                presented = 1'b0;
            end

            // core resets as the scheduler sees them from the next edge, cores in reset forget
            core_in_reset = {4{!core_sync[1]}} | core_hold;
            core_sync = {core_sync[0], core_rst_n};
            for (i = 0; i < 4; i = i + 1)
                if (core_in_reset[i]) begin
                    if (state[i] != IDLE)
                        forget(i);
                    gap_watch[i] = 1'b0;
                end
            reset_out <= core_in_reset;

            // next answer; one of a core in reset is withdrawn, because the scheduler drops its event
            if (presented && core_in_reset[answer_owner])
                presented = 1'b0;
            while (answer_head != answer_tail && state[answer_core[answer_head % 8]] != ANSWER)
                answer_head = answer_head + 1;
            if (!presented) begin
                if (answer_head != answer_tail) begin
                    i = answer_core[answer_head % 8];
                    answer_valid   <= 1'b1;
                    answer_owner   <= i[1:0];
                    answer_event   <= held[i];
                    answer_verdict <= rule_verdict[rule_of[i]];
                    answer_lr      <= rule_lr[rule_of[i]];
                    answer_head = answer_head + 1;
                end else
                    answer_valid <= 1'b0;
            end

            // freeze chains: the next core asks for the bucket halfway through the hold of the one
            // before, and each core thaws within 1 us of its own acknowledgement. Core 0 opens the
            // chain and the others take turns, because the scheduler starts no freeze for a core
            // while events parked under its last freeze still wait. A chain with no step is one
            // freeze held to its end, past the 1 us rule.
            thawed = 1'b0;
            thaw_out <= 1'b0;
            if (freeze_out && sp_freeze_ready) begin
                freezes_acked = freezes_acked + 1;
                $display("%t slow path stand-in: freeze of bucket %0d by core %0d acknowledged after %0d cycles",
                         $realtime, freeze_bucket_out, freeze_core_out, cycle - freeze_asked);
                if (holder_valid) begin
                    thaw_out      <= 1'b1;
                    thaw_core_out <= holder_core;
                    thawed = 1'b1;
                end
                holder_valid = 1'b1;
                holder_late  = 1'b0;
                holder_core  = freeze_core_out;
                holder_ack   = $time;
                freeze_out <= 1'b0;
            end else if (holder_valid && ((chain_step[chain_index] != 0 &&
                                           $time >= holder_ack + chain_step[chain_index] * 1000) ||
                                          (!freeze_out && $time >= chain_end))) begin
                thaw_out      <= 1'b1;
                thaw_core_out <= holder_core;
                thawed = 1'b1;
                holder_valid  = 1'b0;
            end
            if (chain_running && !freeze_out && !holder_valid && !thawed && $time >= chain_end) begin
                chain_running = 1'b0;
                chain_index   = chain_index + 1;
            end else if (chain_running && !freeze_out && holder_valid && $time < chain_end &&
                         chain_step[chain_index] != 0 &&
                         $time >= holder_ack + chain_step[chain_index] * 500) begin
                freeze_asked       = cycle;
                freeze_out        <= 1'b1;
                freeze_core_out   <= holder_core == 2'd3 ? 2'd1 : holder_core + 2'd1;
                freeze_bucket_out <= chain_bucket[chain_index];
            end else if (!chain_running && chain_index < chains && $time >= chain_start[chain_index] * 1000) begin
                chain_running = 1'b1;
                chain_end     = chain_start[chain_index] * 1000 + chain_hold[chain_index] * 1000;
                freeze_asked  = cycle;
                freeze_out        <= 1'b1;
                freeze_core_out   <= 2'd0;
                freeze_bucket_out <= chain_bucket[chain_index];
            end
            if (holder_valid && !holder_late && chain_step[chain_index] != 0 && $time > holder_ack + 64'd1000000) begin
                holder_late = 1'b1;
                report($sformatf("freeze of core %0d held more than 1 us after its acknowledgement", holder_core));
            end

            // free core for the next edge, never one in reset
            ready_out <= 1'b0;
            for (i = 3; i >= 0; i = i - 1)
                if (state[i] == IDLE && !core_in_reset[i] && !gap_watch[i]) begin
                    ready_out <= 1'b1;
                    core_out  <= i[1:0];
                end

            // registers
            bus_ack <= 1'b0;
            if (rb_valid && !bus_ack) begin
                bus_ack   <= 1'b1;
                bus_rdata <= 32'd0;
                if (rb_addr == `RB_SLOW) begin
                    if (rb_write)
                        core_hold = rb_wdata[3:0];
                    else
                        bus_rdata <= {28'd0, core_hold};
                end else if (rb_addr == `RB_SLOW + 18'h004) begin
                    status = 32'd0;
                    for (i = 0; i < 4; i = i + 1)
                        status[i] = state[i] != IDLE;
                    bus_rdata <= status;
                end else if (rb_addr >= `RB_SLOW + 18'h040 && rb_addr < `RB_SLOW + 18'h080) begin
                    if (rb_write)
                        firmware_words[rb_addr[5:2]] = rb_wdata;
                    else
                        bus_rdata <= firmware_words[rb_addr[5:2]];
                end
            end
        end
    end

    // no transfer while event_clk is in reset
    always @(posedge clk)
        if (rst_n === 1'b0 && (sp_req_valid || sp_rsp_ready || learn_req_ready || learn_rsp_valid ||
                               sp_freeze_ready || sp_orig_ready || sp_alloc_ready || sp_buf_ready ||
                               sp_buf_rvalid || rb_valid))
            report("a slow-path port is active while event_clk is in reset");

    assign sp_freeze_valid  = freeze_out;
    assign sp_freeze_bucket = freeze_bucket_out;
    assign sp_freeze_core   = freeze_core_out;
    assign sp_thaw_valid    = thaw_out;
    assign sp_thaw_core     = thaw_core_out;
    assign sp_orig_valid    = orig_out;
    assign sp_orig_base     = orig_base_out;
    assign sp_orig_port     = orig_port_out;
    assign sp_alloc_valid   = alloc_out;
    assign sp_buf_valid     = buf_out;
    assign sp_buf_write     = buf_write_out;
    assign sp_buf_addr      = buf_addr_out;
    assign sp_buf_wdata     = buf_data_out;

    // never used by the stand-in: a reply fits one cell, so nothing is linked
    assign sp_link_valid    = 1'b0;
    assign sp_link_cell     = {`CELL_W{1'b0}};
    assign sp_link_next     = {`CELL_W{1'b0}};
    assign sp_free_valid    = 1'b0;
    assign sp_free_cell     = {`CELL_W{1'b0}};
    assign firmware_kick    = 1'b0;

endmodule
