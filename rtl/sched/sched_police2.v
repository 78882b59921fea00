`include "loge_defs.vh"

module sched_police2 #(
    parameter QUEUE    = 64,
    parameter INFLIGHT = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    push_valid,
    input  wire [`EVENT_W-1:0]     push_event,
    input  wire [`BUCKET_W-1:0]    push_bucket,

    input  wire                    rewrite_room,
    output wire                    dispatched,

    output wire                    read_request,
    output wire [`EVENT_W-1:0]     read_event,
    input  wire                    read_grant,
    input  wire                    read_valid,
    input  wire [`TIME_W-1:0]      read_arrival,
    input  wire [`LEN_W-1:0]       read_length,
    input  wire [`ACTION_W-1:0]    read_action,
    input  wire [1:0]              read_color,
    input  wire                    read_no_entry,

    output wire                    police2_disp_valid,
    input  wire                    police2_disp_ready,
    output wire [`EVENT_W-1:0]     police2_disp_event,
    output wire [45:0]             police2_disp_data,

    // completions from the collector, in dispatch order
    output wire                    collect_room,
    input  wire                    done_valid,
    input  wire [`EVENT_W-1:0]     done_event,
    input  wire [`STATUS_W-1:0]    done_status,

    // releases: on to rewrite, or dropped with the rewrite slot
    output wire                    release_valid,
    input  wire                    release_ready,
    output wire [`EVENT_W-1:0]     release_event,
    output wire [`BUCKET_W-1:0]    release_bucket,
    output wire                    release_drop
);

    localparam EW = `EVENT_W;
    localparam BW = `BUCKET_W;
    localparam PW = 46;

    wire          pending;
    wire [EW-1:0] head_event;
    wire [BW-1:0] head_bucket;
    wire          start_ready;
    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(EW+BW), .DEPTH(QUEUE)) queue (
        .clk(clk), .rst_n(rst_n), .push(push_valid), .push_data({push_event, push_bucket}),
        .pop(dispatched), .not_empty(pending), .head({head_event, head_bucket}), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    // the worker completes in dispatch order, so the events it holds are a queue too
    wire                inflight_room;
    wire [$clog2(INFLIGHT):0] inflight_count;
    assign dispatched = pending && start_ready && rewrite_room && inflight_room;

    wire [PW-1:0] payload = {read_no_entry, read_arrival, read_length, read_action, read_color};

    /* verilator lint_off PINCONNECTEMPTY */
    sched_dispatch #(.WORKERS(1), .PAYLOAD_W(PW)) dispatch (
        .clk(clk), .rst_n(rst_n),
        .start_valid(dispatched), .start_event(head_event), .start_ready(start_ready),
        .read_request(read_request), .read_event(read_event), .read_grant(read_grant),
        .read_valid(read_valid), .read_payload(payload),
        .held_valid(), .held_payload(), .allow(police2_disp_ready),
        .disp_valid(police2_disp_valid), .disp_ready(police2_disp_ready),
        .disp_event(police2_disp_event), .disp_data(police2_disp_data),
        .accepted(), .accepted_worker());
    /* verilator lint_on PINCONNECTEMPTY */

    // events from the start of their dispatch to their release, in dispatch order. The
    // dispatch returns to idle as it shows an event, so the next one can start before the
    // worker has taken the first, and the bucket is queued at the start.
    wire          held;
    wire [EW-1:0] held_event;
    wire [BW-1:0] held_bucket;
    wire          release_take = release_valid && release_ready;
    sched_fifo #(.WIDTH(EW+BW), .DEPTH(INFLIGHT)) inflight (
        .clk(clk), .rst_n(rst_n), .push(dispatched), .push_data({head_event, head_bucket}),
        .pop(release_take), .not_empty(held), .head({held_event, held_bucket}), .count(inflight_count));
    assign inflight_room = inflight_count < INFLIGHT;

    // completions wait here, oldest first, until the arbitration point or the drop funnel
    // takes them. The collector delivers two cycles after its grant and grants at most
    // every other cycle, so two free places cover what it has started.
    wire          finished;
    wire          finished_drop;
    wire [EW-1:0] finished_event;
    wire [2:0]    finished_count;
    sched_fifo #(.WIDTH(EW+1), .DEPTH(4)) completions (
        .clk(clk), .rst_n(rst_n), .push(done_valid), .push_data({done_event, done_status == `ST_DROP}),
        .pop(release_take), .not_empty(finished), .head({finished_event, finished_drop}),
        .count(finished_count));
    assign collect_room = finished_count < 3'd2;

`ifdef SIMULATION
    always @(posedge clk)
        if (rst_n && release_take && (!held || finished_event != held_event))
            $error("sched_police2: completion of event %0d where event %0d was dispatched first",
                   finished_event, held_event);
`else
    wire unused_finished = ^{finished_event, held};
`endif

    assign release_valid  = finished;
    assign release_event  = held_event;
    assign release_bucket = held_bucket;
    assign release_drop   = finished_drop;

endmodule
