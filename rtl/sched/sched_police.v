`include "loge_defs.vh"

module sched_police #(
    parameter QUEUE    = 128,
    parameter INFLIGHT = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    push_valid,
    input  wire [`EVENT_W-1:0]     push_event,

    input  wire                    rewrite_room,
    output wire                    dispatched,

    output wire                    read_request,
    output wire [`EVENT_W-1:0]     read_event,
    input  wire                    read_grant,
    input  wire                    read_valid,
    input  wire [`TIME_W-1:0]      read_arrival,
    input  wire [`LEN_W-1:0]       read_length,
    input  wire [`ACTION_W-1:0]    read_action,
    input  wire [`FLOW_ENTRY_W-1:0] read_entry,
    input  wire                    read_no_entry,

    output wire [1:0]              police_disp_valid,
    input  wire [1:0]              police_disp_ready,
    output wire [`EVENT_W-1:0]     police_disp_event,
    output wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data,

    input  wire                    finished_valid,
    input  wire [`EVENT_W-1:0]     finished_event,
    input  wire                    finished_worker
);

    localparam PW = 1 + `TIME_W + `LEN_W + `ACTION_W + `FLOW_ENTRY_W;
    localparam EW = `EVENT_W;
    localparam FW = `FLOW_ENTRY_W;

    wire          pending;
    wire [EW-1:0] head;
    wire          start_ready;
    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(EW), .DEPTH(QUEUE)) queue (
        .clk(clk), .rst_n(rst_n), .push(push_valid), .push_data(push_event),
        .pop(dispatched), .not_empty(pending), .head(head), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    assign dispatched = pending && start_ready && rewrite_room;

    wire [PW-1:0] payload = {read_no_entry, read_arrival, read_length, read_action, read_entry};

    // flow entries in each policer, so a meter update is never in flight twice. An event
    // without an entry (a DEFAULT re-injection) neither waits for nor takes one.
    reg [INFLIGHT-1:0] used   [0:1];
    reg [EW-1:0]       owner  [0:1][0:INFLIGHT-1];
    reg [FW-1:0]       entry  [0:1][0:INFLIGHT-1];

    wire          held_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PW-1:0] held_payload;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [FW-1:0] held_entry = held_payload[FW-1:0];
    wire          held_no_entry = held_payload[PW-1];

    reg [1:0] conflict;
    reg [1:0] full;
    integer w, i, fw;
    always @(*)
        for (w = 0; w < 2; w = w + 1) begin
            conflict[w] = 1'b0;
            for (i = 0; i < INFLIGHT; i = i + 1)
                if (used[w][i] && entry[w][i] == held_entry && !held_no_entry)
                    conflict[w] = 1'b1;
            full[w] = &used[w] && !held_no_entry;
        end

    // the conflict check is registered; an event is offered to a policer only after its
    // check has seen the policers' entries for a full cycle
    reg conflict_q;
    reg checked;
    wire accepted_now;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            conflict_q <= 1'b0;
            checked    <= 1'b0;
        end else begin
            conflict_q <= conflict != 2'b00;
            checked    <= held_valid && !accepted_now && !finished_valid;
        end

    wire [1:0] allow = police_disp_ready & ~full & {2{!conflict_q && checked && held_valid}};

    wire       accepted;
    wire       accepted_worker;
    assign accepted_now = accepted;

    sched_dispatch #(.WORKERS(2), .PAYLOAD_W(PW)) dispatch (
        .clk(clk), .rst_n(rst_n),
        .start_valid(dispatched), .start_event(head), .start_ready(start_ready),
        .read_request(read_request), .read_event(read_event), .read_grant(read_grant),
        .read_valid(read_valid), .read_payload(payload),
        .held_valid(held_valid), .held_payload(held_payload), .allow(allow),
        .disp_valid(police_disp_valid), .disp_ready(police_disp_ready),
        .disp_event(police_disp_event), .disp_data(police_disp_data),
        .accepted(accepted), .accepted_worker(accepted_worker));

    reg [INFLIGHT-1:0] free_bit [0:1];
    always @(*)
        for (fw = 0; fw < 2; fw = fw + 1)
            free_bit[fw] = ~used[fw] & (used[fw] + 1'b1);

    integer uw, ui;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            used[0] <= 0;
            used[1] <= 0;
        end else
            for (uw = 0; uw < 2; uw = uw + 1)
                for (ui = 0; ui < INFLIGHT; ui = ui + 1) begin
                    if (finished_valid && finished_worker == uw[0] && owner[uw][ui] == finished_event)
                        used[uw][ui] <= 1'b0;
                    if (accepted && accepted_worker == uw[0] && free_bit[uw][ui] && !police_disp_data[PW-1])
                        used[uw][ui] <= 1'b1;
                end

    integer ow, oi;
    always @(posedge clk)
        for (ow = 0; ow < 2; ow = ow + 1)
            for (oi = 0; oi < INFLIGHT; oi = oi + 1)
                if (accepted && accepted_worker == ow[0] && free_bit[ow][oi]) begin
                    owner[ow][oi] <= police_disp_event;
                    entry[ow][oi] <= police_disp_data[FW-1:0];
                end

endmodule
