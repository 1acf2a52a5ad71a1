# CONSTRAINTS
# Revision 1.1 at 1.0 GHz keeps the release's constraints.
dict set settings constraints omu

# REPAIR
# Hold repair takes the kit's hold buffers, as the grade's does. Repair at
# global route sizes only the cells of failing paths: sized all together,
# 20,332 cells changed, the south band's centre asked for 46,025 tracks over
# 115%, and the detailed route ended with 1,225 violations.
dict set settings hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
dict set settings failing_paths_only 1

# PINS
# Release 1.0's top pins, shape for shape.
dict set settings pins_from build/omu/floorplan.def

# ECO ON THE ROUTED DATABASE
# Setup repair on the extracted wires, as on the grade's top: the route of
# revision 1.1's top ends some 20 ps short of setup, which the release's ECO
# does not repair. Sign-off read the worst end 4.7 ps below the flow's
# estimate, and the slew and close steps after the repair took up to 4 ps,
# so the repair aims 10 ps past zero. The slew step runs four rounds from
# 270 ps, as on the grade's top, since after two rounds a buffer of the
# second round read 2.9 ns of slew at sign-off, behind a wire that the router
# took through the north band.
dict set settings routed_setup_margin 10
dict set settings routed_setup_passes 2
dict set settings slew_rounds 4
dict set settings slew_floor 270.0

# Hold cells on paths that end under the setup margin step down while 5 ps
# of hold stays through them. After the close stage of this top's layout,
# that took setup from -2.3 ps to +0.9 ps, with hold at +5.1 ps and the route
# clean; the worst end, u_fill_return.valid_q[7], had three HB3 cells and
# 47 ps of hold at FF.
dict set settings hold_trim_keep 5

# Nets of the ECO that the router led a long way round are routed again
# (eco.tcl, DETOURS): on eco1 top 6 four of them broke the slew limit at
# sign-off, worst 3.574 ns.
dict set settings reroute_detours 1
