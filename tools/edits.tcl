# INCREMENTAL EDITS
# The layout tool follows the netlist edits made after edits_begin and places,
# routes and extracts them at edits_finish, leaving other wires in place.
proc edits_begin {} {
    follow_edits
}

proc edits_finish {rules} {
    follow_edits -detailed -extract_args [list -ext_model_file $rules]
}
