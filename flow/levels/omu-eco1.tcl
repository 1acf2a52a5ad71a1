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
