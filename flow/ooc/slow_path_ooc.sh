#!/bin/sh
# out-of-context place and route of loge_slow_path, one nextpnr per seed, each clock a
# third above its target: event_clk (clk) 83 MHz, core_clk 67 MHz
# usage: flow/ooc/slow_path_ooc.sh <build folder> <seed>...
set -e
build=$1
shift
mkdir -p "$build"
root=$(pwd)

files="$(cat rtl/common/files.f rtl/slowpath/files.f | tr "\n" " ")"
yosys -q -l "$build/synth.log" -p "verilog_defaults -add -DSYNTHESIS -Irtl/include \
    -DLOGE_FW_IRAM=\"$root/build/fw/iram.hex\" -DLOGE_FW_DRAM=\"$root/build/fw/dram.hex\"; \
    read_verilog $files; \
    synth_ecp5 -nowidelut -top loge_slow_path -json $build/slow_path.json; \
    tee -q -o $build/synth_stat.txt stat"

printf 'ctx.addClock("clk", 83.4)\nctx.addClock("core_clk", 66.7)\n' > "$build/clocks.py"
exec sh flow/ooc/run_seeds.sh "$build" "$build/slow_path.json" 2 "$*" --placer static \
    --pre-pack "$build/clocks.py"
