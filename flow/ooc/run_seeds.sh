#!/bin/sh
# place and route one out-of-context netlist, one nextpnr-ecp5 per seed side by side,
# and print each seed's last <count> "Max frequency" lines. A seed whose nextpnr fails,
# or whose log holds no routed figure, fails the script, after every seed has run.
# usage: flow/ooc/run_seeds.sh <build folder> <netlist> <count> "<seeds>" <nextpnr option>...
build=$1
netlist=$2
count=$3
seeds=$4
shift 4
if [ ! -s "$netlist" ]; then
    echo "run_seeds: no netlist $netlist"
    exit 1
fi

pids=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context "$@" \
        --json "$netlist" --seed "$seed" \
        --report "$build/report_s$seed.json" -l "$build/nextpnr_s$seed.log" > /dev/null 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done
for seed in $seeds; do
    lines=$(grep "Max frequency for clock" "$build/nextpnr_s$seed.log" 2>/dev/null | tail -"$count")
    echo "seed $seed:"
    echo "${lines:-no routed figure}"
    [ -n "$lines" ] || status=1
done
exit $status
