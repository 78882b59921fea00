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

pids=""
for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$build/mac.json" --pre-pack rtl/mac/ooc_clocks.py --seed "$seed" \
        --report "$build/report_s$seed.json" -l "$build/nextpnr_s$seed.log" > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done
for seed in "$@"; do
    lines=$(grep "Max frequency for clock" "$build/nextpnr_s$seed.log" | tail -3)
    echo "seed $seed:"
    echo "${lines:-no routed figure}"
    [ -n "$lines" ] || status=1
done
exit $status
