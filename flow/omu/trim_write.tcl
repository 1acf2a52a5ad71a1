# TRIMMED DEF
# Applies the trunk flavours that flow/omu/trim_choose.py chose to the closing
# route's DEF, which is read without extraction, so every wire and patch stays
# as routed.
source flow/omu/setup.tcl

read_platform 1 SS
read_tile_views 1 SS
read_def $build/close.def

set block [ord::get_db_block]
set channel [open $build/trim_cells.txt]
set count 0
while {[gets $channel line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "trim: cannot set $name to $master_name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
        incr count
    }
}
close $channel
if {$count == 0} {
    puts "trim: no trunk cell changed"
}
puts "trim: $count trunk cells changed flavour"

# NAMES
# A net may not bear the name of an instance in a Verilog module, and
# sign-off's gate-level reader stops on one that does. The hoisted gate's
# buffer and its net were both named clk_hoist_N (grade 19's hot-spot run),
# so every such net takes the suffix _net here.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL" || [$block findInst ${name}_net] ne "NULL"} {
        error "trim: ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
}
puts "trim: $renamed nets renamed apart from instances"
write_def $build/final.def
