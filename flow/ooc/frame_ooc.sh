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

exec sh flow/ooc/run_seeds.sh "$build" "$build/frame.json" 1 "$*" --placer static --freq 83
