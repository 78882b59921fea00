`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_sram_phy;

    reg clk = 0;
    always #5 clk = !clk;

    reg rst_n = 0;

    integer cycle = 0;
    integer seed  = 1;

    // device under test
    reg         req_valid = 0;
    reg  [55:0] req_data  = 0;
    wire        req_ready;
    wire        rsp_valid;
    wire [35:0] rsp_data;
    reg         sweep_tick   = 0;
    reg         sweep_enable = 1;
    reg  [2:0]  age_limit    = 3'd6;
    wire        sweep_visited, sweep_removed;

    wire        sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_zz;
    wire [18:0] sram_addr;
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;

    // The pin clock is clk itself. With zero-delay pins the model then takes an address at
    // the edge after it left, which stands in for the 180-degree pin clock plus the board
    // delays, and read data is back for the capture three edges after the address left.
    loge_sram_phy dut (
        .clk(clk), .clk_pin(clk), .rst_n(rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
        .rsp_valid(rsp_valid), .rsp_data(rsp_data),
        .sweep_tick(sweep_tick), .sweep_enable(sweep_enable), .age_limit(age_limit),
        .sweep_visited(sweep_visited), .sweep_removed(sweep_removed),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n), .sram_zz(sram_zz)
    );

    zbt_sram_model sram (
        .clk(sram_clk_out), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
        .oe_n(sram_oe_n), .adv_n(sram_adv_n), .bw_n(sram_bw_n), .zz(sram_zz)
    );

    // results
    localparam REQUEST_ACCESSES = 0;
    localparam NO_STRAY_ACCESS  = 1;
    localparam RESPONSES        = 2;
    localparam SWEEP_ATOMIC     = 3;
    localparam TURNAROUND_IDLE  = 4;
    localparam SWEEP_AGE        = 5;
    localparam SWEEP_REMOVE     = 6;
    localparam SWEEP_QUARANTINE = 7;
    localparam SWEEP_FREE       = 8;
    localparam SWEEP_FLAGS      = 9;
    localparam SWEEP_PER_TICK   = 10;
    localparam SWEEP_WALK       = 11;
    localparam SWEEP_ENABLE     = 12;
    localparam PIN_LEVELS       = 13;
    localparam DRAIN            = 14;
    localparam CHECKS           = 15;

    string  check_name  [0:CHECKS-1];
    string  first_fault [0:CHECKS-1];
    integer faults      [0:CHECKS-1];
    integer total_faults = 0;
    integer passed = 0, failed = 0;
    integer i;

    initial begin
        check_name[REQUEST_ACCESSES] = "request_accesses";
        check_name[NO_STRAY_ACCESS]  = "no_stray_access";
        check_name[RESPONSES]        = "responses";
        check_name[SWEEP_ATOMIC]     = "sweep_atomic";
        check_name[TURNAROUND_IDLE]  = "turnaround_idle";
        check_name[SWEEP_AGE]        = "sweep_age";
        check_name[SWEEP_REMOVE]     = "sweep_remove";
        check_name[SWEEP_QUARANTINE] = "sweep_quarantine";
        check_name[SWEEP_FREE]       = "sweep_free";
        check_name[SWEEP_FLAGS]      = "sweep_flags";
        check_name[SWEEP_PER_TICK]   = "sweep_per_tick";
        check_name[SWEEP_WALK]       = "sweep_walk";
        check_name[SWEEP_ENABLE]     = "sweep_enable";
        check_name[PIN_LEVELS]       = "pin_levels";
        check_name[DRAIN]            = "drain";
        for (i = 0; i < CHECKS; i = i + 1) begin
            faults[i]      = 0;
            first_fault[i] = "";
        end
    end

    task automatic fault(input integer id, input string text);
        begin
            faults[id]   = faults[id] + 1;
            total_faults = total_faults + 1;
            if (faults[id] == 1)
                first_fault[id] = $sformatf("%0s (cycle %0d)", text, cycle);
            if (faults[id] <= 5)
                $display("  %0s, cycle %0d: %0s", check_name[id], cycle, text);
        end
    endtask

    task automatic report(input bit ok, input string name, input string detail);
        begin
            if (ok)
                passed = passed + 1;
            else
                failed = failed + 1;
            if (detail.len() == 0)
                $display("%0s %0s", ok ? "PASS" : "FAIL", name);
            else
                $display("%0s %0s: %0s", ok ? "PASS" : "FAIL", name, detail);
        end
    endtask

    function integer pick(input integer range);
        pick = $unsigned($random(seed)) % range;
    endfunction

    function [35:0] any_word(input integer dummy);
        any_word = {$random(seed), $random(seed)};
    endfunction

    // word 0 as the table holds it: valid, quarantined or free
    function [35:0] signature_word(input integer dummy);
        integer    kind;
        reg [35:0] word;
        begin
            kind = pick(10);
            word = any_word(0);
            if (kind < 4)
                signature_word = {1'b1, word[34:0]};
            else if (kind < 6)
                signature_word = {3'b000, 33'd1 + pick(3)};
            else if (kind == 6)
                signature_word = {3'b000, word[32:0]};
            else
                signature_word = 36'd0;
        end
    endfunction

    // reference of the SRAM contents, updated in the order the accesses reach the pins
    reg [35:0] reference [0:524287];

    task fill_table;
        integer entry;
        reg [35:0] word;
        begin
            for (entry = 0; entry < 131072; entry = entry + 1) begin
                word = signature_word(0);
                reference[{entry[16:0], 2'd0}] = word;
                sram.memory[{entry[16:0], 2'd0}] = word;
                word = any_word(0);
                reference[{entry[16:0], 2'd1}] = word;
                sram.memory[{entry[16:0], 2'd1}] = word;
                word = any_word(0);
                reference[{entry[16:0], 2'd2}] = word;
                sram.memory[{entry[16:0], 2'd2}] = word;
                word = any_word(0);
                reference[{entry[16:0], 2'd3}] = word;
                sram.memory[{entry[16:0], 2'd3}] = word;
            end
        end
    endtask

    // request FIFO, read side
    localparam FIFO_DEPTH = 16;
    reg [55:0] fifo [0:FIFO_DEPTH-1];
    integer fifo_head = 0, fifo_count = 0;

    // accepted, not yet seen on the pins
    reg [55:0] accepted [0:1023];
    integer accepted_head = 0, accepted_tail = 0;
    integer accepted_total = 0;

    // seen on the pins, answer due
    reg        due_write [0:1023];
    reg [35:0] due_data  [0:1023];
    integer    due_cycle [0:1023];
    integer    due_head = 0, due_tail = 0;

    // answers received, not yet matched
    reg [35:0] answer_data  [0:1023];
    integer    answer_cycle [0:1023];
    integer    answer_head = 0, answer_tail = 0;

    // sweep bookkeeping
    localparam KIND_AGE        = 0;
    localparam KIND_REMOVE     = 1;
    localparam KIND_QUARANTINE = 2;
    localparam KIND_FREE       = 3;

    localparam VISIT_IDLE   = 0;
    localparam VISIT_FIRST  = 1;
    localparam VISIT_SECOND = 2;

    // owed: 0 no tick, 1 a visit is required, 2 a visit is allowed (tick while disabled)
    integer    owed = 0;
    integer    visit_state = VISIT_IDLE;
    reg        visit_tentative;
    reg [16:0] visit_entry;
    reg [35:0] visit_word0, visit_word3;
    integer    visit_cycle, visit_second_cycle, visit_before1, visit_before2;
    integer    visit_kind;
    reg        visit_writes;
    reg [18:0] visit_write_addr;
    reg [35:0] visit_write_data;

    integer    visits_started = 0, visits_done = 0, removals = 0;
    integer    kind_count [0:3];
    reg [16:0] last_entry = 0;
    integer    last_kind = KIND_FREE, last_done_cycle = -1000;
    integer    visited_pulses = 0, removed_pulses = 0;
    integer    last_tick_cycle = -1000;
    integer    disabled_from = -1, disabled_to = -1;
    integer    after_write_starts = 0, after_read_starts = 0;
    integer    tentative_requests = 0, tentative_sweeps = 0;

    initial
        for (i = 0; i < 4; i = i + 1)
            kind_count[i] = 0;

    function [16:0] next_entry(input integer dummy);
        next_entry = visits_started == 0 ? 17'd0 : last_entry + 17'd1;
    endfunction

    // classifier of the accesses on the pins
    function head_matches(input write, input [18:0] addr, input [35:0] data);
        reg [55:0] head;
        begin
            head = accepted[accepted_head % 1024];
            head_matches = accepted_head != accepted_tail && head[55] == write &&
                           head[54:36] == addr && (!write || head[35:0] === data);
        end
    endfunction

    task take_request(input write, input [18:0] addr, input [35:0] data, input integer seen);
        begin
            accepted_head = accepted_head + 1;
            due_write[due_tail % 1024] = write;
            due_data[due_tail % 1024]  = reference[addr];
            due_cycle[due_tail % 1024] = seen + 2;
            due_tail = due_tail + 1;
            if (write)
                reference[addr] = data;
        end
    endtask

    task stray(input write, input [18:0] addr, input [35:0] data);
        integer n;
        reg [55:0] entry;
        reg        later;
        begin
            later = 0;
            for (n = accepted_head + 1; n < accepted_tail; n = n + 1) begin
                entry = accepted[n % 1024];
                if (entry[55] == write && entry[54:36] == addr && (!write || entry[35:0] === data))
                    later = 1;
            end
            entry = accepted[accepted_head % 1024];
            if (later)
                fault(REQUEST_ACCESSES, $sformatf("%0s of %05x overtook the oldest accepted request",
                                                  write ? "write" : "read", addr));
            else if (write && addr[18:2] == last_entry && last_kind == KIND_FREE && cycle - last_done_cycle < 40)
                fault(SWEEP_FREE, $sformatf("write of %09x to word %0d of free entry %0d", data, addr[1:0], last_entry));
            else if (addr == {next_entry(0), 2'd0})
                fault(NO_STRAY_ACCESS, $sformatf("%0s of %05x data %09x to word 0 of entry %0d, which the sweep visits next",
                                                 write ? "write" : "read", addr, data, next_entry(0)));
            else if (accepted_head == accepted_tail)
                fault(NO_STRAY_ACCESS, $sformatf("%0s of %05x data %09x with no accepted request waiting",
                                                 write ? "write" : "read", addr, data));
            else
                fault(NO_STRAY_ACCESS, $sformatf("%0s of %05x data %09x, oldest accepted request %0s of %05x data %09x",
                                                 write ? "write" : "read", addr, data,
                                                 entry[55] ? "write" : "read", entry[54:36], entry[35:0]));
        end
    endtask

    task start_visit;
        begin
            if (owed == 0)
                fault(SWEEP_PER_TICK, $sformatf("visit of entry %0d without a tick", visit_entry));
            owed = 0;
            if (disabled_from >= 0 && visit_cycle > disabled_from && (disabled_to < 0 || visit_cycle < disabled_to))
                fault(SWEEP_ENABLE, $sformatf("visit of entry %0d while the sweep is disabled", visit_entry));
            if (visit_entry != next_entry(0))
                fault(SWEEP_WALK, $sformatf("visit of entry %0d, expected %0d", visit_entry, next_entry(0)));
            visits_started = visits_started + 1;
            if (visit_before1 == 0 && visit_before2 == 2)
                after_write_starts = after_write_starts + 1;
            if (visit_before1 == 1)
                after_read_starts = after_read_starts + 1;

            // the write-back that the entry calls for
            visit_writes     = 1'b1;
            visit_write_addr = {visit_entry, 2'd0};
            visit_write_data = 36'd0;
            if (visit_word0[`FT_VALID]) begin
                if (visit_word3[`METER_AGE] >= age_limit) begin
                    visit_kind       = KIND_REMOVE;
                    visit_write_data = {1'b0, 2'b00, 33'd2};
                end else begin
                    visit_kind       = KIND_AGE;
                    visit_write_addr = {visit_entry, 2'd3};
                    visit_write_data = {visit_word3[`METER_AGE] + 3'd1, visit_word3[`METER_STATE]};
                end
            end else if (visit_word0[`FT_SIG] != 33'd0) begin
                visit_kind       = KIND_QUARANTINE;
                visit_write_data = {1'b0, 2'b00, visit_word0[`FT_SIG] - 33'd1};
            end else begin
                visit_kind   = KIND_FREE;
                visit_writes = 1'b0;
            end
        end
    endtask

    task finish_visit;
        begin
            visits_done = visits_done + 1;
            kind_count[visit_kind] = kind_count[visit_kind] + 1;
            if (visit_kind == KIND_REMOVE)
                removals = removals + 1;
            last_entry      = visit_entry;
            last_kind       = visit_kind;
            last_done_cycle = cycle;
            visit_state     = VISIT_IDLE;
        end
    endtask

    task take_access(input write, input [18:0] addr, input [35:0] data, input integer seen,
                     input integer before1, input integer before2);
        reg done;
        begin
            done = 0;

            // word 3 read confirms a visit, anything else ends a tentative one as a request
            if (visit_state == VISIT_FIRST) begin
                if (!write && addr == {visit_entry, 2'd3}) begin
                    if (visit_tentative)
                        tentative_sweeps = tentative_sweeps + 1;
                    visit_word3        = reference[addr];
                    visit_second_cycle = seen;
                    start_visit;
                    if (visit_writes)
                        visit_state = VISIT_SECOND;
                    else
                        finish_visit;
                    done = 1;
                end else if (visit_tentative) begin
                    tentative_requests = tentative_requests + 1;
                    take_request(1'b0, {visit_entry, 2'd0}, 36'd0, visit_cycle);
                    visit_state = VISIT_IDLE;
                end else begin
                    fault(SWEEP_ATOMIC, $sformatf("sweep read of word 0 of entry %0d followed by %0s of %05x",
                                                  visit_entry, write ? "write" : "read", addr));
                    visit_state = VISIT_IDLE;
                end
            end

            if (!done && visit_state == VISIT_SECOND) begin
                if (write && addr[18:2] == visit_entry) begin
                    if (addr != visit_write_addr || data !== visit_write_data)
                        fault(visit_kind == KIND_AGE ? SWEEP_AGE :
                              visit_kind == KIND_REMOVE ? SWEEP_REMOVE : SWEEP_QUARANTINE,
                              $sformatf("entry %0d words %09x, %09x, limit %0d: wrote %09x to word %0d, expected %09x to word %0d",
                                        visit_entry, visit_word0, visit_word3, age_limit, data, addr[1:0],
                                        visit_write_data, visit_write_addr[1:0]));
                    reference[addr] = data;
                    finish_visit;
                    done = 1;
                end else
                    fault(SWEEP_ATOMIC, $sformatf("%0s of %05x between the sweep reads of entry %0d and its write-back",
                                                  write ? "write" : "read", addr, visit_entry));
            end

            if (!done) begin
                if (visit_state == VISIT_IDLE && !write && addr[1:0] == 2'd0 && owed != 0) begin
                    visit_state     = VISIT_FIRST;
                    visit_tentative = head_matches(write, addr, data);
                    visit_entry     = addr[18:2];
                    visit_word0     = reference[addr];
                    visit_cycle     = seen;
                    visit_before1   = before1;
                    visit_before2   = before2;
                end else if (head_matches(write, addr, data))
                    take_request(write, addr, data, seen);
                else begin
                    stray(write, addr, data);
                    if (write)
                        reference[addr] = data;
                end
            end
        end
    endtask

    task watch_visit_time;
        begin
            if (visit_state == VISIT_FIRST && cycle - visit_cycle > 16) begin
                if (visit_tentative) begin
                    tentative_requests = tentative_requests + 1;
                    take_request(1'b0, {visit_entry, 2'd0}, 36'd0, visit_cycle);
                end else
                    fault(SWEEP_ATOMIC, $sformatf("sweep read of word 0 of entry %0d and no read of word 3", visit_entry));
                visit_state = VISIT_IDLE;
            end
            if (visit_state == VISIT_SECOND && cycle - visit_second_cycle > 40) begin
                fault(visit_kind == KIND_AGE ? SWEEP_AGE : visit_kind == KIND_REMOVE ? SWEEP_REMOVE : SWEEP_QUARANTINE,
                      $sformatf("entry %0d words %09x, %09x: no write-back", visit_entry, visit_word0, visit_word3));
                finish_visit;
            end
        end
    endtask

    // pins: the command at edge t, its write data at edge t + 2, as the model takes them
    reg        pipe_valid [0:1];
    reg        pipe_write [0:1];
    reg [18:0] pipe_addr  [0:1];
    integer    pipe_cycle [0:1];
    integer    pipe_before1 [0:1];
    integer    pipe_before2 [0:1];
    integer    command_now, command_last = 0, command_before = 0;

    initial begin
        pipe_valid[0] = 0;
        pipe_valid[1] = 0;
    end

    task watch_pins;
        begin
            if (^{sram_ce_n, sram_we_n, sram_zz, sram_adv_n} === 1'bx)
                fault(PIN_LEVELS, $sformatf("control pins ce_n %b we_n %b zz %b adv_n %b",
                                            sram_ce_n, sram_we_n, sram_zz, sram_adv_n));
            command_now = sram_ce_n === 1'b0 ? (sram_we_n === 1'b0 ? 2 : 1) : 0;
            if (command_now != 0 && ^sram_addr === 1'bx)
                fault(PIN_LEVELS, "address unknown in an access");

            if (command_now != 0 && command_last != 0 && command_now != command_last)
                fault(TURNAROUND_IDLE, $sformatf("%0s of %05x right behind a %0s",
                                                 command_now == 2 ? "write" : "read", sram_addr,
                                                 command_last == 2 ? "write" : "read"));

            if (pipe_valid[1])
                take_access(pipe_write[1], pipe_addr[1], pipe_write[1] ? sram_dq : 36'd0, pipe_cycle[1],
                            pipe_before1[1], pipe_before2[1]);

            pipe_valid[1]   = pipe_valid[0];
            pipe_write[1]   = pipe_write[0];
            pipe_addr[1]    = pipe_addr[0];
            pipe_cycle[1]   = pipe_cycle[0];
            pipe_before1[1] = pipe_before1[0];
            pipe_before2[1] = pipe_before2[0];
            pipe_valid[0]   = command_now != 0;
            pipe_write[0]   = command_now == 2;
            pipe_addr[0]    = sram_addr;
            pipe_cycle[0]   = cycle;
            pipe_before1[0] = command_last;
            pipe_before2[0] = command_before;

            command_before = command_last;
            command_last   = command_now;
        end
    endtask

    task watch_answers;
        begin
            if (rsp_valid === 1'bx)
                fault(PIN_LEVELS, "rsp_valid unknown");
            if (rsp_valid === 1'b1) begin
                answer_data[answer_tail % 1024]  = rsp_data;
                answer_cycle[answer_tail % 1024] = cycle;
                answer_tail = answer_tail + 1;
            end
            while (answer_head != answer_tail && due_head != due_tail) begin
                if (due_write[due_head % 1024]) begin
                    if (answer_cycle[answer_head % 1024] <= due_cycle[due_head % 1024])
                        fault(RESPONSES, $sformatf("answer %0d, a write, came before its data was on the pins", due_head));
                end else if (answer_data[answer_head % 1024] !== due_data[due_head % 1024])
                    fault(RESPONSES, $sformatf("answer %0d, a read, returned %09x, the SRAM held %09x",
                                               due_head, answer_data[answer_head % 1024], due_data[due_head % 1024]));
                answer_head = answer_head + 1;
                due_head    = due_head + 1;
            end
        end
    endtask

    task watch_sweep;
        begin
            if (sweep_tick === 1'b1) begin
                if (sweep_enable)
                    owed = 1;
                else if (owed == 0)
                    owed = 2;
                last_tick_cycle = cycle;
            end
            if (^{sweep_visited, sweep_removed} === 1'bx)
                fault(PIN_LEVELS, "sweep_visited or sweep_removed unknown");
            if (sweep_visited === 1'b1)
                visited_pulses = visited_pulses + 1;
            if (sweep_removed === 1'b1)
                removed_pulses = removed_pulses + 1;
        end
    endtask

    // traffic
    localparam TRAFFIC_NONE      = 0;
    localparam TRAFFIC_READS     = 1;
    localparam TRAFFIC_ALTERNATE = 2;
    localparam TRAFFIC_WRITES    = 3;
    localparam TRAFFIC_RANDOM    = 4;

    integer    traffic = TRAFFIC_NONE;
    integer    push_percent = 50, write_percent = 50, tick_spacing = 20;
    reg        last_push_write = 0;
    reg [18:0] last_push_addr  = 0;
    reg        tick_request = 0, tick_armed = 0, random_ticks = 0;
    integer    tick_offset = 0, tick_countdown = -1;

    function [55:0] make_request(input write);
        reg [16:0] entry;
        reg [1:0]  word;
        reg [35:0] data;
        begin
            if (pick(8) == 0) begin
                entry = next_entry(0);
                word  = pick(2) ? 2'd0 : 2'd3;
            end else begin
                if (pick(2))
                    entry = next_entry(0) + pick(4);
                else
                    entry = $random(seed);
                word = pick(4);
            end

            // a read of word 0 directly followed by a read of word 3 of the same entry looks
            // like a sweep visit on the pins, so that pair is not requested
            if (!write && word == 2'd3 && !last_push_write && last_push_addr == {entry, 2'd0})
                word = 2'd2;

            if (word == 2'd0)
                data = signature_word(0);
            else
                data = any_word(0);
            make_request = {write, entry, word, data};
        end
    endfunction

    task push(input [55:0] request);
        begin
            fifo[(fifo_head + fifo_count) % FIFO_DEPTH] = request;
            fifo_count      = fifo_count + 1;
            last_push_write = request[55];
            last_push_addr  = request[54:36];
        end
    endtask

    task generate_traffic;
        reg write;
        begin
            case (traffic)
                TRAFFIC_READS, TRAFFIC_ALTERNATE, TRAFFIC_WRITES:
                    while (fifo_count < FIFO_DEPTH) begin
                        write = traffic == TRAFFIC_WRITES || (traffic == TRAFFIC_ALTERNATE && !last_push_write);
                        push(make_request(write));
                    end
                TRAFFIC_RANDOM:
                    if (fifo_count < FIFO_DEPTH && pick(100) < push_percent) begin
                        if (pick(4) == 0)
                            write = pick(100) < write_percent;
                        else
                            write = last_push_write;
                        push(make_request(write));
                    end
                default: ;
            endcase
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            watch_pins;
            watch_answers;
            watch_sweep;
            watch_visit_time;
        end

        // request handshake
        if (req_valid && req_ready) begin
            accepted[accepted_tail % 1024] = req_data;
            accepted_tail  = accepted_tail + 1;
            accepted_total = accepted_total + 1;
            fifo_head  = (fifo_head + 1) % FIFO_DEPTH;
            fifo_count = fifo_count - 1;
            if (tick_armed && tick_countdown < 0)
                tick_countdown = tick_offset;
        end

        generate_traffic;
        req_valid <= fifo_count != 0;
        req_data  <= fifo[fifo_head];

        // ticks: on request, a set number of cycles after an acceptance, or at random
        sweep_tick <= 1'b0;
        if (tick_request) begin
            sweep_tick   <= 1'b1;
            tick_request = 0;
        end else if (tick_armed && tick_countdown == 0) begin
            sweep_tick     <= 1'b1;
            tick_armed     = 0;
            tick_countdown = -1;
        end else if (tick_armed && tick_countdown > 0)
            tick_countdown = tick_countdown - 1;
        else if (random_ticks && owed != 1 && visit_state == VISIT_IDLE && cycle - last_done_cycle >= 6 &&
                 cycle - last_tick_cycle >= tick_spacing && pick(16) == 0)
            sweep_tick <= 1'b1;
    end

    // phases
    task finish_test;
        integer word, mismatches;
        begin
            mismatches = 0;
            for (word = 0; word < 524288; word = word + 1)
                if (sram.memory[word] !== reference[word]) begin
                    if (mismatches < 3)
                        $display("  memory word %05x holds %09x, expected %09x", word, sram.memory[word], reference[word]);
                    mismatches = mismatches + 1;
                end
            report(mismatches == 0, "memory_contents", $sformatf("%0d words differ from the reference", mismatches));
            report(sram.errors == 0, "sram_model", $sformatf("%0d protocol errors seen by the model", sram.errors));
            for (i = 0; i < CHECKS; i = i + 1)
                if (faults[i] == 0)
                    report(1'b1, check_name[i], "");
                else
                    report(1'b0, check_name[i], $sformatf("%0d faults, first: %0s", faults[i], first_fault[i]));
            report(kind_count[KIND_AGE] > 100 && kind_count[KIND_REMOVE] > 100 && kind_count[KIND_QUARANTINE] > 100 &&
                   kind_count[KIND_FREE] > 100 && after_write_starts > 10 && after_read_starts > 10 &&
                   tentative_requests > 10, "coverage",
                   $sformatf("visits %0d (age %0d, removal %0d, quarantine %0d, free %0d), started behind a write %0d, behind a read %0d, reads of word 0 while a visit was due %0d requested and %0d by the sweep, %0d requests, %0d cycles",
                             visits_done, kind_count[KIND_AGE], kind_count[KIND_REMOVE], kind_count[KIND_QUARANTINE],
                             kind_count[KIND_FREE], after_write_starts, after_read_starts, tentative_requests,
                             tentative_sweeps, accepted_total, cycle));
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    endtask

    // wait until every request is answered and the sweep is at rest
    task settle(output bit rested);
        integer quiet, waited;
        begin
            quiet  = 0;
            waited = 0;
            while (quiet < 24 && waited < 3000) begin
                @(negedge clk);
                waited = waited + 1;
                if (fifo_count == 0 && accepted_head == accepted_tail && due_head == due_tail &&
                    visit_state == VISIT_IDLE && owed != 1 && !pipe_valid[0] && !pipe_valid[1])
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
            rested = quiet >= 24;
        end
    endtask

    task drain(input string phase);
        bit rested;
        begin
            settle(rested);

            // A stuck request FIFO is emptied by hand so that the later phases still run.
            // A device that stays stuck after that ends the test.
            if (!rested) begin
                fault(DRAIN, $sformatf("%0s did not come to rest in 3000 cycles, %0d requests waiting in the FIFO",
                                       phase, fifo_count));
                fifo_count = 0;
                settle(rested);
            end
            if (!rested) begin
                if (accepted_head != accepted_tail)
                    fault(REQUEST_ACCESSES, $sformatf("%0d accepted requests never reached the SRAM in %0s",
                                                      accepted_tail - accepted_head, phase));
                if (due_head != due_tail)
                    fault(RESPONSES, $sformatf("%0d requests without an answer in %0s", due_tail - due_head, phase));
                if (owed == 1)
                    fault(SWEEP_PER_TICK, $sformatf("tick without a visit in %0s", phase));
                fault(DRAIN, $sformatf("%0s still not at rest with the FIFO empty", phase));
                finish_test;
            end
            if (answer_head != answer_tail) begin
                fault(RESPONSES, $sformatf("%0d answers without a request in %0s", answer_tail - answer_head, phase));
                answer_head = answer_tail;
            end
            if (visited_pulses != visits_done || removed_pulses != removals)
                fault(SWEEP_FLAGS, $sformatf("%0d visits and %0d removals, %0d sweep_visited and %0d sweep_removed pulses in %0s",
                                             visits_done, removals, visited_pulses, removed_pulses, phase));
            visited_pulses = visits_done;
            removed_pulses = removals;
        end
    endtask

    task tick_and_drain(input string phase);
        begin
            @(negedge clk);
            tick_request = 1;
            repeat (2) @(negedge clk);
            drain(phase);
        end
    endtask

    // entries 0 to 13 at the start of the walk, each with the age limit of its visit
    reg [35:0] case_word0 [0:13];
    reg [35:0] case_word3 [0:13];
    reg [2:0]  case_limit [0:13];
    reg [35:0] case_after0 [0:13];
    reg [35:0] case_after3 [0:13];

    task set_case(input integer n, input [35:0] word0, input [35:0] word3, input [2:0] limit,
                  input [35:0] after0, input [35:0] after3);
        begin
            case_word0[n]  = word0;
            case_word3[n]  = word3;
            case_limit[n]  = limit;
            case_after0[n] = after0;
            case_after3[n] = after3;
        end
    endtask

    task directed_decisions;
        integer n, faults_before, removed_before, bad;
        reg [35:0] valid0, state;
        string detail;
        begin
            valid0 = {1'b1, 2'd1, 33'h0_1234_5678};
            state  = 36'h1_5555_AAAA;
            set_case(0,  valid0, {3'd0, state[32:0]}, 3'd6, valid0, {3'd1, state[32:0]});
            set_case(1,  valid0, {3'd5, state[32:0]}, 3'd6, valid0, {3'd6, state[32:0]});
            set_case(2,  valid0, {3'd6, state[32:0]}, 3'd6, 36'd2,  {3'd6, state[32:0]});
            set_case(3,  valid0, {3'd7, state[32:0]}, 3'd6, 36'd2,  {3'd7, state[32:0]});
            set_case(4,  36'd2, {3'd4, state[32:0]}, 3'd6, 36'd1, {3'd4, state[32:0]});
            set_case(5,  36'd1, {3'd4, state[32:0]}, 3'd6, 36'd0, {3'd4, state[32:0]});
            set_case(6,  {3'b000, 33'h1_FFFF_FFFF}, 36'd0, 3'd6, {3'b000, 33'h1_FFFF_FFFE}, 36'd0);
            set_case(7,  36'd0, {3'd3, state[32:0]}, 3'd6, 36'd0, {3'd3, state[32:0]});
            set_case(8,  valid0, {3'd0, state[32:0]}, 3'd1, valid0, {3'd1, state[32:0]});
            set_case(9,  valid0, {3'd1, state[32:0]}, 3'd1, 36'd2,  {3'd1, state[32:0]});
            set_case(10, valid0, {3'd6, state[32:0]}, 3'd7, valid0, {3'd7, state[32:0]});
            set_case(11, valid0, {3'd7, state[32:0]}, 3'd7, 36'd2,  {3'd7, state[32:0]});
            set_case(12, 36'hF_FFFF_FFFF, 36'hB_FFFF_FFFF, 3'd6, 36'hF_FFFF_FFFF, 36'hD_FFFF_FFFF);
            set_case(13, 36'd0, 36'd0, 3'd6, 36'd0, 36'd0);

            faults_before  = total_faults;
            removed_before = removed_pulses;
            for (n = 0; n < 14; n = n + 1) begin
                @(negedge clk);
                while (fifo_count > FIFO_DEPTH - 2)
                    @(negedge clk);
                push({1'b1, n[16:0], 2'd3, case_word3[n]});
                push({1'b1, n[16:0], 2'd0, case_word0[n]});
            end
            drain("directed sweep set-up");

            bad = 0;
            for (n = 0; n < 14; n = n + 1) begin
                @(negedge clk);
                age_limit = case_limit[n];
                repeat (3) @(negedge clk);
                tick_and_drain($sformatf("directed visit of entry %0d", n));
                if (visits_done != n + 1)
                    bad = bad + 1;
            end
            @(negedge clk);
            age_limit = 3'd6;

            detail = "";
            for (n = 0; n < 14; n = n + 1)
                if (sram.memory[{n[16:0], 2'd0}] !== case_after0[n] || sram.memory[{n[16:0], 2'd3}] !== case_after3[n]) begin
                    bad = bad + 1;
                    detail = {detail, $sformatf(" entry %0d holds %09x, %09x, expected %09x, %09x;", n,
                                                sram.memory[{n[16:0], 2'd0}], sram.memory[{n[16:0], 2'd3}],
                                                case_after0[n], case_after3[n])};
                end
            if (removed_pulses - removed_before != 4) begin
                bad = bad + 1;
                detail = {detail, $sformatf(" %0d sweep_removed pulses, expected 4;", removed_pulses - removed_before)};
            end
            if (bad == 0 && total_faults == faults_before)
                report(1'b1, "sweep_decisions_directed", "");
            else
                report(1'b0, "sweep_decisions_directed",
                       $sformatf("%0d wrong results, %0d faults;%0s", bad, total_faults - faults_before, detail));
        end
    endtask

    // a stream that keeps the FIFO full while a tick lands at each offset after an acceptance
    task stream_case(input integer kind, input string name);
        integer offset, faults_before, visits_before, target, bad_offsets, write_before, read_before;
        string  detail;
        begin
            bad_offsets  = 0;
            detail       = "";
            write_before = after_write_starts;
            read_before  = after_read_starts;
            for (offset = 0; offset < 8; offset = offset + 1) begin
                faults_before = total_faults;
                visits_before = visits_done;
                @(negedge clk);
                traffic = kind;
                target  = accepted_total + 12;
                while (accepted_total < target)
                    @(negedge clk);
                tick_offset = offset;
                tick_armed  = 1;
                while (tick_armed)
                    @(negedge clk);
                repeat (40) @(negedge clk);
                traffic = TRAFFIC_NONE;
                drain($sformatf("%0s, tick offset %0d", name, offset));
                if (total_faults != faults_before || visits_done != visits_before + 1) begin
                    bad_offsets = bad_offsets + 1;
                    detail = {detail, $sformatf(" offset %0d: %0d faults, %0d visits;", offset,
                                                total_faults - faults_before, visits_done - visits_before)};
                end
            end
            if (kind == TRAFFIC_WRITES && after_write_starts == write_before) begin
                bad_offsets = bad_offsets + 1;
                detail = {detail, " no visit started right behind a write;"};
            end
            if (kind == TRAFFIC_READS && after_read_starts == read_before) begin
                bad_offsets = bad_offsets + 1;
                detail = {detail, " no visit started right behind a read;"};
            end
            report(bad_offsets == 0, name, detail);
        end
    endtask

    task disabled_case;
        integer faults_before, visits_before;
        begin
            faults_before = total_faults;
            @(negedge clk);
            sweep_enable = 0;
            repeat (10) @(negedge clk);
            disabled_from = cycle;
            visits_before = visits_done;
            push_percent  = 60;
            write_percent = 50;
            traffic       = TRAFFIC_RANDOM;
            repeat (3) begin
                repeat (60) @(negedge clk);
                tick_request = 1;
            end
            repeat (60) @(negedge clk);
            disabled_to = cycle;
            traffic = TRAFFIC_NONE;
            drain("sweep disabled");
            report(total_faults == faults_before && visits_done == visits_before, "sweep_disabled",
                   $sformatf("%0d faults, %0d visits with the sweep disabled", total_faults - faults_before,
                             visits_done - visits_before));
            @(negedge clk);
            sweep_enable = 1;
            repeat (30) @(negedge clk);
            drain("sweep enabled again");

            // a tick seen while disabled may have its visit now, and never later
            if (owed == 2)
                owed = 0;
        end
    endtask

    task random_traffic(input integer segments, input integer length);
        integer segment, faults_before, accepted_before, visits_before;
        begin
            faults_before   = total_faults;
            accepted_before = accepted_total;
            visits_before   = visits_done;
            for (segment = 0; segment < segments; segment = segment + 1) begin
                @(negedge clk);
                age_limit     = 3'd1 + pick(7);
                push_percent  = segment % 4 == 3 ? 100 : 20 + pick(80);
                write_percent = 10 + pick(81);
                tick_spacing  = 8 + pick(30);
                repeat (3) @(negedge clk);
                traffic      = TRAFFIC_RANDOM;
                random_ticks = 1;
                repeat (length) @(negedge clk);
                traffic      = TRAFFIC_NONE;
                random_ticks = 0;
                drain($sformatf("random segment %0d", segment));
            end
            report(total_faults == faults_before, "random_traffic",
                   $sformatf("%0d segments, %0d requests, %0d visits, %0d faults", segments,
                             accepted_total - accepted_before, visits_done - visits_before, total_faults - faults_before));
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        #1;
        fill_table;
        repeat (4) @(negedge clk);
        rst_n = 1;
        repeat (4) @(negedge clk);

        directed_decisions;
        stream_case(TRAFFIC_READS, "read_stream_sweep");
        stream_case(TRAFFIC_ALTERNATE, "alternating_stream_sweep");
        stream_case(TRAFFIC_WRITES, "write_stream_sweep");
        disabled_case;
        random_traffic(12, 5000);
        finish_test;
    end

    initial begin
        #2000000;
        report(1'b0, "time-out", "the test did not finish in 200,000 cycles");
        finish_test;
    end

endmodule
