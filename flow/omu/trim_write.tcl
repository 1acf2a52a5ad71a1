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
write_def $build/final.def
