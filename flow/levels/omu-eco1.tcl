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

# HOISTED GATES
# The fill return's data registers were clocked 36.6 ps at SS after the
# port budgets' mean behind their gate, and 518 hold buffers stood in front
# of them, in the north band's centre. The fill inputs may change at the
# mean, and their hold (8 ps of uncertainty, 6 ps of the flop's hold and the
# tree stage's 10 ps margin, against 13 ps of input buffer at FF) is met
# without delay cells once the registers are clocked some 25 ps at SS before
# the mean. Two drivers up the band tree, 43 ps before it, 84 remain.
dict set settings hoisted_gates {u_fill_return.u_beat_gate.u_icg -25}

# ECO ON THE ROUTED DATABASE
# Setup repair on the extracted wires, as on the grade's top: the route of
# revision 1.1's top ends some 20 ps short of setup, which the release's ECO
# does not repair.
dict set settings routed_setup_margin 5
dict set settings routed_setup_passes 2

# Hold cells on paths that end under the setup margin step down while 5 ps
# of hold stays through them. On the first layout of this top (without the
# hoisted gate) that took the close stage's -2.3 ps to +0.9 ps, with hold at
# +5.1 ps and the route clean.
dict set settings hold_trim_keep 5
