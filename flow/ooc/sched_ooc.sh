#!/bin/sh
# out-of-context place and route of loge_scheduler with event_clk (clk) at 83 MHz, a
# third above its 62.5 MHz; the seeds run one after another
# usage: flow/ooc/sched_ooc.sh <build folder> <seed>...
set -e
build=$1
shift
mkdir -p "$build"

files="$(cat rtl/common/files.f rtl/sched/files.f | tr "\n" " ")"
yosys -q -l "$build/synth.log" -p "verilog_defaults -add -DSYNTHESIS -Irtl/include; \
    read_verilog $files; \
    synth_ecp5 -nowidelut -top loge_scheduler -json $build/sched.json; \
    tee -q -o $build/synth_stat.txt stat"

for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --router router2 --json "$build/sched.json" --freq 83 --seed "$seed" \
        --report "$build/report_s$seed.json" -l "$build/nextpnr_s$seed.log" > /dev/null 2>&1
    echo "seed $seed:"
    grep "Max frequency for clock" "$build/nextpnr_s$seed.log" | tail -1
done
