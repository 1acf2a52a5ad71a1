# SETUP REPAIR
# The router's repair ends by sizing every cell of the design together. With
# few set it sizes only the cells of failing paths.
proc repair_setup {margin few} {
    if {$few} {
        repair_timing -setup -few_cells -setup_margin $margin
    } else {
        repair_timing -setup -setup_margin $margin
    }
}
