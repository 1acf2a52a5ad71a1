# A picture of an ECO's new cells among the old: the cells whose names match
# HIGHLIGHT are marked, in the window AREA (um: x0 y0 x1 y1) of the top's DEF.
# Supplies, wires and fill are hidden, so the cells show. The selection needs
# the GUI, which runs offscreen (QT_QPA_PLATFORM=offscreen, openroad -gui).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef build/omu_tile/views/omu_tile.lef
read_def $::env(DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name $::env(HIGHLIGHT) -highlight 0
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(OUT)
exit
