#!/bin/bash
set -euo pipefail

level=$1
def=${DEF:-build/$level/route.def}
work=${SCAN_WORK:-build/$level/scan}
tile_def=${TILE_DEF:-build/omu_tile/route.def}
tile_chains=${TILE_CHAINS:-build/omu_tile/scan_chains.txt}
tile_views=${TILE_VIEWS:-build/omu_tile/views}
mkdir -p $work

# STEPS
# Each step writes its own log. A step that fails names itself, its exit
# status and the end of its log here, so that the check's log shows the cause.
step() {
    local log=$1 status=0
    shift
    "$@" >> $log 2>&1 || status=$?
    if [ $status -ne 0 ]; then
        echo "scan shift: '$1' failed with exit status $status; the end of $log:" >&2
        tail -n 30 $log >&2
        exit $status
    fi
}
library=$FLOW_HOME/platforms/asap7/lib/NLDM

# CELL MODELS
# Cell models come from the kit's Liberty. The clock gate's latch has no
# function there, so its model is written here. Each run writes its own copy
# in its work folder: checks that run side by side then never read a model
# that another is still writing.
cells=$work/cells
rm -rf $cells $work/cells.v
mkdir -p $cells
reads=""
for group in AO OA SIMPLE INVBUF; do
    for flavor in LVT SLVT; do
        zcat $library/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib.gz > $cells/${group}_${flavor}.lib
        reads="$reads read_liberty -ignore_miss_func $cells/${group}_${flavor}.lib;"
    done
done
reads="$reads read_liberty -ignore_miss_func $library/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib;"
: > $cells/yosys.log
step $cells/yosys.log yosys -q -p "$reads write_verilog -noattr $cells/liberty.v"
cat $cells/liberty.v - > $work/cells.v <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# NETLISTS
# NETLIST names a netlist of this level to take in place of the routed one.
# The top reads the tile's abstract from TILE_VIEWS and the tile's routed
# netlist from TILE_DEF.
if [ -n "${NETLIST:-}" ]; then
    netlists=$NETLIST
else
    : > $work/netlist.log
    LEVEL=$level DEF=$def OUT=$work/$level.v TILE_VIEWS=$tile_views \
        step $work/netlist.log openroad -no_splash -exit scripts/write_netlist.tcl
    netlists="$work/$level.v"
fi
if [ "$level" = omu ]; then
    LEVEL=omu_tile DEF=$tile_def OUT=$work/omu_tile.v \
        step $work/netlist.log openroad -no_splash -exit scripts/write_netlist.tcl
    netlists="$netlists $work/omu_tile.v"
fi

# CHAIN LENGTHS
# Lines of the chain files: scan_in port, scan_out port, flop count, flops.
# At the top, chain 4t+c runs through chain c of tile t. The lines are Tcl
# lists, so a port name may come in braces. TOP_CHAINS and TILE_CHAINS name
# the chain files of another layout.
chain_length() {
    local length
    length=$(awk -v port="scan_in[$2]" '{ gsub(/[{}]/, "", $1) } $1 == port { print $3 }' $1)
    if ! [[ "$length" =~ ^[0-9]+$ ]]; then
        echo "scan shift: no length for scan_in[$2] in $1" >&2
        exit 1
    fi
    printf '%x\n' $length >> $work/lengths.hex
}
: > $work/lengths.hex
if [ "$level" = omu ]; then
    chains=38
    for chain in $(seq 0 31); do
        chain_length $tile_chains $((chain % 4))
    done
    for chain in $(seq 32 37); do
        chain_length ${TOP_CHAINS:-build/omu/scan_chains.txt} $chain
    done
    define=-DTOP
else
    chains=4
    for chain in $(seq 0 3); do
        chain_length $tile_chains $chain
    done
    define=
fi

# SIMULATION
# At the top the tile is compiled once as a block of its own, since eight
# inlined copies take Verilator far longer. Verilator's makefile for such a
# build names the block's Verilog and its makefile as two targets of one rule,
# which a parallel make runs twice at once: the two runs then rewrite the
# block's precompiled header under each other's compiler, which ends in a bus
# error. So the block is verilated first by a make of one job, and only then
# is everything compiled in parallel.
rm -rf $work/obj
config=""
if [ "$level" = omu ]; then
    printf '`verilator_config\nhier_block -module "omu_tile"\n' > $work/hierarchy.vlt
    config="--hierarchical $work/hierarchy.vlt"
fi
: > $work/verilator.log
step $work/verilator.log verilator --main --exe --timing -j ${THREADS:-8} -O1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style $config \
    -DCHAINS=$chains $define --top-module scan_shift_tb --Mdir $work/obj \
    scripts/scan_shift_tb.sv $work/cells.v $netlists
if [ "$level" = omu ]; then
    step $work/verilator.log make -j 1 -C $work/obj -f Vscan_shift_tb_hier.mk Vomu_tile/Vomu_tile.mk
    step $work/verilator.log make -j ${THREADS:-8} -C $work/obj -f Vscan_shift_tb_hier.mk hier_build
else
    step $work/verilator.log make -j ${THREADS:-8} -C $work/obj -f Vscan_shift_tb.mk
fi
$work/obj/Vscan_shift_tb +lengths=$work/lengths.hex +verilator+rand+reset+2 | tee $work/shift.log
