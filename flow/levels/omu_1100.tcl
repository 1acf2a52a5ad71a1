# REPAIR
# Placement, tree and global route repair aim 20 ps past zero. Hold repair may
# take the kit's hold buffers: with BUFx2 alone the north band's centre held
# 2,283 hold buffers and the first route ended with 193 violations there.
dict set settings setup_margin 20
dict set settings hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair at global route sizes only the cells of failing paths. Sized all
# together, 14,053 cells of the repaired top changed, and the detailed route
# ended with 101 violations in the north band's centre.
dict set settings failing_paths_only 1

# USEFUL SKEW
# The port slices' allocation registers, whose hit inputs are the top's
# critical paths and whose outputs have time to spare.
dict set settings skewed_registers {
    g_column\[*\].u_port_slice.follow_q*/CLK
    g_column\[*\].u_port_slice.request_q*/CLK
    g_column\[*\].u_port_slice.head_tile_q*/CLK
}

# ECO ON THE ROUTED DATABASE
# Setup repair on the extracted wires with 5 ps in hand, twice, because the
# route of the first pass's changes can slow other paths (grade run 6: +5.1 ps
# on the repair's estimate, -39.8 ps on the new wires). The slew step runs
# more rounds, and from 270 ps, because sign-off read 330 ps on a net that the
# flow's extraction left under 290 ps (grade run 4).
dict set settings routed_setup_margin 5
dict set settings routed_setup_passes 2
dict set settings slew_rounds 4
dict set settings slew_floor 270.0

# Hold cells on paths that end under the setup margin step down while 5 ps
# of hold stays through them, as on revision 1.1's top.
dict set settings hold_trim_keep 5

# PINS
# Release 1.0's top pins, shape for shape, so that the grade drops into the
# release's place in the core.
dict set settings pins_from build/omu/floorplan.def

# HOISTED GATES
# The fill return's data registers sit at the port budgets' mean, and the
# fill inputs may change at the mean, so each of their 256 data inputs took
# about two hold cells (518 in all), in the north band's centre, where every
# routing violation of this top lay. Their gate is hung 35 ps at SS before
# the mean, inside the clock check's 45.5 ps, which left 259 of them.
dict set settings hoisted_gates {u_fill_return.u_beat_gate.u_icg -35}
