#!/bin/sh
# Usage: scripts/repairs_bisect.sh WORK [SEED]
# The bench's hotspot run on revision 1.1's RTL with each of the three RTL
# mends of eco/repairs.patch alone and with all three, always with the
# repairs' bench, so that a change of throughput in the hot-spot windows can
# be put down to one mend. Each build binds scripts/lane_probe.sv into the
# lane selectors, which counts grants, credit and contenders per tile in the
# west window. A study, not a check: it prints figures and passes no verdict.
# The hotspot run's own verdict fails on revision 1.1 alone, whose port
# slices the run's last part (odd_ports) was written against.
set -e
work=$1
seed=${2:-1}
if [ -z "$work" ]; then
    echo "usage: scripts/repairs_bisect.sh WORK [SEED]" >&2
    exit 2
fi
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/repaired" "$work/icg"
cp -r rtl tb "$work/repaired/"
(cd "$work/repaired" && patch -s -p1 < "$root/eco/revision-1.1.patch" && cp -r rtl rtl-1.1 && patch -s -p1 < "$root/eco/repairs.patch")
make -s SIM_BUILD="$work/icg" "$work/icg/ICGx1_ASAP7_75t_L.sv" > /dev/null

# variant name and the files of the repaired RTL that it takes
variants="revision-1.1: reset:omu_reset_tree.sv results:omu_ray_table.sv follower:omu_port_slice.sv all:omu_reset_tree.sv,omu_ray_table.sv,omu_port_slice.sv"
for entry in $variants; do
    name=${entry%%:*}
    files=${entry#*:}
    dir=$work/$name
    mkdir -p "$dir/rtl"
    cp "$work/repaired/rtl-1.1/"*.sv "$dir/rtl/"
    for file in $(echo "$files" | tr ',' ' '); do
        cp "$work/repaired/rtl/$file" "$dir/rtl/"
    done
    (
        cd "$dir"
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
            --top-module omu_tb --Mdir obj -o omu_tb rtl/omu_pkg.sv $(ls rtl/*.sv | grep -v omu_pkg) \
            "$root/$work/icg/ICGx1_ASAP7_75t_L.sv" "$root/scripts/lane_probe.sv" \
            "$root/$work/repaired/tb/omu_ref.sv" "$root/$work/repaired/tb/omu_tb.sv" > build.log 2>&1
        obj/omu_tb +test=hotspot +seed=$seed +probe_from_ns=349.5 +probe_to_ns=749.5 > hotspot.log 2>&1 || true
    ) &
done
wait
for entry in $variants; do
    name=${entry%%:*}
    log=$work/$name/hotspot.log
    if ! grep -q '^FIGURE hits_per_cycle_hotspot_west' "$log"; then
        echo "$name: no hot-spot figures, see $log" >&2
        exit 1
    fi
    echo "== $name: $(grep -v '^- ' "$log" | tail -n 1)"
    grep -h '^FIGURE hits_per_cycle\|^PROBE tile [0-3]' "$log"
done
