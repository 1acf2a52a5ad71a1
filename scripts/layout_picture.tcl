set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$::env(LEVEL) eq "omu"} {
    read_lef build/omu_tile/views/omu_tile.lef
}
read_def $::env(DEF)

# Fill and decap hide the logic, so they are left out of the picture.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width $::env(WIDTH) $::env(OUT)
