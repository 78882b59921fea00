#!/bin/sh
# out-of-context place and route of loge_rv_core with its RAMs, one nextpnr per seed
# usage: flow/ooc/rv_core_ooc.sh <build folder> <seed>...   (FREQ overrides 67 MHz); the
# figures are clk and the preload clock of the RAMs (load_clk)
set -e
build=$1
shift
freq=${FREQ:-67}
mkdir -p "$build"

yosys -q -l "$build/synth.log" -p "read_verilog rtl/slowpath/loge_rv_core.v flow/ooc/rv_core_ooc.v; \
    synth_ecp5 -nowidelut -top rv_core_ooc -json $build/rv_core.json; \
    tee -q -o $build/synth_stat.txt stat"

exec sh flow/ooc/run_seeds.sh "$build" "$build/rv_core.json" 2 "$*" --placer static --freq "$freq"
