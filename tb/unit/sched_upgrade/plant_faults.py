#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the scheduler RTL and runs the test of the upgrade
image that must catch it.

The bench is tb_sched built with -DUPGRADE on the cases of tests/cases/sched_upgrade. Each fault
is one or more text substitutions in a file of rtl/sched. The copy goes to
build/tbsched_upgrade/faults/<fault>/, the unmodified RTL is run first with the same tests, and a
fault counts as caught when its test passes on the original and fails on the copy. Prints one
line per fault and "N caught, N missed"; exits 1 if any fault is missed or does not build. A
fault whose text no longer matches the RTL stops the run before anything is simulated.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import plant  # noqa: E402

# a second event that enters the queue while the one before it is parked overtakes it
SWAP_LOGIC = """    reg             parked_valid = 1'b0;
    reg             parked_passed = 1'b0;
    reg [5:0]       parked_age = 6'd0;
    reg [EW+BW-1:0] parked_data;
    wire            parked_out = !push_valid && parked_valid && (parked_passed || parked_age == 6'd63);
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            parked_valid  <= 1'b0;
            parked_passed <= 1'b0;
        end else if (push_valid && !parked_valid) begin
            parked_valid  <= 1'b1;
            parked_passed <= 1'b0;
            parked_age    <= 6'd0;
            parked_data   <= {push_event, push_bucket};
        end else if (push_valid) begin
            parked_passed <= 1'b1;
        end else if (parked_out) begin
            parked_valid  <= 1'b0;
        end else if (parked_valid) begin
            parked_age    <= parked_age + 1'b1;
        end
    wire             swap_push = (push_valid && parked_valid) || parked_out;
    wire [EW+BW-1:0] swap_data = push_valid ? {push_event, push_bucket} : parked_data;

    sched_fifo #(.WIDTH(EW+BW), .DEPTH(QUEUE)) queue ("""

# name, checker, file, original text, planted text, test
FAULTS = [
    ("second_queue_swaps_entries", "per-flow order at the second policing dispatch and at egress",
     "sched_police2.v",
     ["    sched_fifo #(.WIDTH(EW+BW), .DEPTH(QUEUE)) queue (",
      ".push(push_valid), .push_data({push_event, push_bucket}),"],
     [SWAP_LOGIC, ".push(swap_push), .push_data(swap_data),"],
     "second_order_stalls"),
    ("police_not_gated_by_second_room", "second policing capacity", "loge_scheduler.v",
     "wire police_next_room    = (UPGRADE != 0) ? police2_room : rewrite_room;",
     "wire police_next_room    = (UPGRADE != 0) ? 1'b1 : rewrite_room;", "second_fill"),
    ("flow_red_keeps_second_slot", "second policing fill reached and idle", "loge_scheduler.v",
     ".decrement({police2_dispatched, police_drop_taken}),",
     ".decrement({police2_dispatched, 1'b0}),", "flow_red_frees_slot"),
    ("rewrite_takes_flow_colour", "rewrite dispatch colour", "loge_scheduler.v",
     ".read_color((UPGRADE != 0) ? read_color2 : read_color),",
     ".read_color(read_color),", "second_smoke"),
    ("second_not_gated_by_rewrite_room", "rewrite capacity", "loge_scheduler.v",
     ".rewrite_room(rewrite_room), .dispatched(police2_dispatched),",
     ".rewrite_room(1'b1), .dispatched(police2_dispatched),", "rewrite_fill"),
    ("subscriber_red_keeps_rewrite_slot", "rewrite fill reached and idle", "loge_scheduler.v",
     ".decrement({rewrite_dispatched, release_valid_drop && release_stage_drop == 2'd3}),",
     ".decrement({rewrite_dispatched, 1'b0}),", "rewrite_fill"),
    ("subscriber_red_counted_as_meter_red", "drop cause", "loge_scheduler.v",
     "`ST_DROP_SUBSCRIBER_RED,", "`ST_DROP_METER_RED,", "subscriber_red"),
    ("flow_red_keeps_second_slot_idle", "idle second policing fill", "loge_scheduler.v",
     ".decrement({police2_dispatched, police_drop_taken}),",
     ".decrement({police2_dispatched, 1'b0}),", "subscriber_red"),
    ("subscriber_red_keeps_rewrite_slot_idle", "idle rewrite fill", "loge_scheduler.v",
     ".decrement({rewrite_dispatched, release_valid_drop && release_stage_drop == 2'd3}),",
     ".decrement({rewrite_dispatched, 1'b0}),", "subscriber_red"),
    ("policed_event_skips_second", "rewrite dispatch only after the second pass", "sched_arbiter.v",
     ["police2_push       <= grant[3] && UPGRADE != 0;", "(grant[3] && UPGRADE == 0) ||"],
     ["police2_push       <= 1'b0;", "grant[3] ||"], "second_smoke"),
    ("default_event_enters_second", "second policing dispatch only of events policed OK",
     "sched_arbiter.v",
     ["police2_push       <= grant[3] && UPGRADE != 0;",
      "rewrite_push       <= (grant[0] && parse_outcome == OUT_DEFAULT) ||"],
     ["police2_push       <= (grant[3] || (grant[0] && parse_outcome == OUT_DEFAULT)) && UPGRADE != 0;",
      "rewrite_push       <= 1'b0 ||"], "second_smoke"),
    ("second_payload_colour", "second policing dispatch payload", "sched_police2.v",
     "{read_no_entry, read_arrival, read_length, read_action, read_color};",
     "{read_no_entry, read_arrival, read_length, read_action, read_color ^ 2'd1};", "second_smoke"),
    ("second_payload_action", "second policing dispatch payload", "sched_police2.v",
     "{read_no_entry, read_arrival, read_length, read_action, read_color};",
     "{read_no_entry, read_arrival, read_length, read_action ^ 12'd1, read_color};", "second_smoke"),
    ("second_payload_length", "second policing dispatch payload", "sched_police2.v",
     "{read_no_entry, read_arrival, read_length, read_action, read_color};",
     "{read_no_entry, read_arrival, read_length ^ 11'd1, read_action, read_color};", "second_smoke"),
    ("second_payload_arrival", "second policing dispatch payload", "sched_police2.v",
     "{read_no_entry, read_arrival, read_length, read_action, read_color};",
     "{read_no_entry, read_arrival ^ 20'd1, read_length, read_action, read_color};", "second_smoke"),
    ("b_slow_reset_golden", "B_SLOW reset value", "sched_regs.v",
     "slow_allowance <= (UPGRADE != 0) ? 12'd400 : 12'd475;",
     "slow_allowance <= 12'd475;", "reset_values_upgrade"),
    ("b_slow_reset_golden_reinject", "B_SLOW rule on a re-injected frame", "sched_regs.v",
     "slow_allowance <= (UPGRADE != 0) ? 12'd400 : 12'd475;",
     "slow_allowance <= 12'd475;", "b_slow_upgrade"),
]

UNITS = ("sched", "common")
SIM_LIMIT = 900
CASES = "tests/cases/sched_upgrade"


def run(root, name, test, build):
    output, errors = plant.simulate(root, UNITS, "tb_sched", ["tb/unit/sched/tb_sched.v"],
                                    plant.binary_path(build, name), ["+cases=" + CASES, "+only=" + test],
                                    SIM_LIMIT, defines=["-DUPGRADE"])
    if output is None:
        return None, errors
    lines = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL ", "TIME-OUT "))]
    return (lines[-1] if lines else "no result"), output


if __name__ == "__main__":
    plant.main(FAULTS, UNITS, run, "build/tbsched_upgrade/faults")
