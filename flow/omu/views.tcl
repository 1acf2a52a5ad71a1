source flow/omu/setup.tcl

read_platform 0
read_tile_views 0
read_db $build/close.odb
set_platform_rules

# HAND-OFF VIEWS
file mkdir $build/views
write_verilog $build/views/omu.v
write_abstract_lef -bloat_occupied_layers $build/views/omu.lef
