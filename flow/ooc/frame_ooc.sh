#!/bin/sh
# out-of-context place and route of the frame path (loge_frame_path) with event_clk at
# 83 MHz, a third above 62.5 MHz; the seeds run side by side
# usage: flow/ooc/frame_ooc.sh <build folder> <seed>...
set -e
build=$1
shift
mkdir -p "$build"

files="$(cat rtl/frame/files.f rtl/common/files.f | grep -v '^#' | tr "\n" " ")"
yosys -q -l "$build/synth.log" -p "verilog_defaults -add -DSYNTHESIS -Irtl/include; \
    read_verilog $files; \
    synth_ecp5 -nowidelut -top loge_frame_path -json $build/frame.json; \
    tee -q -o $build/synth_stat.txt stat"

pids=""
for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$build/frame.json" --freq 83 --seed "$seed" \
        --report "$build/report_s$seed.json" -l "$build/nextpnr_s$seed.log" > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done
for seed in "$@"; do
    lines=$(grep "Max frequency for clock" "$build/nextpnr_s$seed.log" | tail -1)
    echo "seed $seed:"
    echo "${lines:-no routed figure}"
    [ -n "$lines" ] || status=1
done
exit $status
