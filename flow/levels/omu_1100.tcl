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

# The core reset synchroniser and the running flag drive every hit_ready,
# res_valid, call_valid and fill port through one gate. The placer puts them
# in the north band by the fill and result logic, on a leaf whose midway
# arrival at SS lies 36 to 40 ps past the mean, and grade 19's flat timing
# missed by 11.7 ps on hit_ready[2] from there. They are hung 35 ps before
# the mean, as the fill gate is, and with them every register that the
# synchroniser output feeds. Hung alone, they took two hold cells on the
# synchroniser output, ahead of the port gate, which gave back 63.5 ps of
# the 72 ps gained on the tree (grade run 20).
dict set settings hoisted_registers {
    u_reset_tree.u_sync.stage1$_DFF_PN0_ -35
    u_reset_tree.u_sync.stage2$_DFF_PN0_ -35
    u_reset_tree.running_q$_DFF_P_ -35
    u_reset_tree.released_q*$_DFF_P_ -35
    u_reset_tree.west_q$_DFF_P_ -35
    u_reset_tree.east_q$_DFF_P_ -35
    u_reset_tree.centre_a_q$_DFF_P_ -35
}

# The hoisted gate moves the port budgets' mean 3.5 ps earlier, and the
# useful-skew registers of four port slices then lay up to 47.5 ps past it
# at sign-off, over the clock check's 45.45 ps (grade run 17). Skew buffers
# whose registers lie more than 50 ps past the mean on the tree stage's
# estimate, which read 57.5 ps for those and at most 37.9 ps for the rest,
# become BUFx3 (cts.tcl, USEFUL SKEW).
dict set settings skew_bound 50

# KEEP-OUT
# Every routing violation of grade run 17 (41, and 24 shorts) lay in front
# of the west end of u_tile4's north pins, x 380 to 385 um and y 158.5 to
# 171 um, where the router found more nets than tracks on M2 beside the
# centre's fill and call logic; 582 cells stood in x 376 to 392 um and
# y 158.5 to 170 um, 212 of them hold cells, against 275 in the same box
# over u_tile5. No cell stands in the first 4.5 um in front of those pins.
dict set settings cell_keepouts {{376.0 158.49 388.0 163.0}}

# ECO nets that the router led a long way round are routed again, and the
# slew step puts one buffer on every 120 um of a slow net (eco.tcl): grade
# run 17 kept a 291 um wire to scan_out[22]'s port buffer, 337 ps of slew at
# sign-off.
dict set settings reroute_detours 1
dict set settings slew_segment 120
