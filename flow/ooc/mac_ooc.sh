#!/bin/sh
# out-of-context place and route of one port MAC (loge_port_mac) with fabric registers in
# place of the DDR cells (LOGE_FABRIC_DDR), rx and tx clocks at 166 MHz and event_clk at
# 83 MHz, a third above 125 and 62.5 MHz; the seeds run side by side
# usage: flow/ooc/mac_ooc.sh <build folder> <seed>...
set -e
build=$1
shift
mkdir -p "$build"

files="$(cat rtl/mac/files.f rtl/common/files.f | grep -v '^#' | tr "\n" " ")"
yosys -q -l "$build/synth.log" -p "verilog_defaults -add -DLOGE_FABRIC_DDR -DSYNTHESIS -Irtl/include; \
    read_verilog $files; \
    synth_ecp5 -nowidelut -top loge_port_mac -json $build/mac.json; \
    tee -q -o $build/synth_stat.txt stat"

exec sh flow/ooc/run_seeds.sh "$build" "$build/mac.json" 3 "$*" --placer static \
    --pre-pack rtl/mac/ooc_clocks.py
