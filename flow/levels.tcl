# LEVEL SETTINGS
# Release 1.0 and the 1.1 GHz grade run the same scripts. The level's own
# constraints set its period and budgets, and flow/levels/LEVEL.tcl sets what
# follows from them. A setting that a level leaves out keeps the release's
# value, and the release's levels have no file.
set settings {}
if {[file exists flow/levels/$level.tcl]} {
    source flow/levels/$level.tcl
}
set level_settings $settings

proc level_setting {name default} {
    global level_settings
    return [expr {[dict exists $level_settings $name] ? [dict get $level_settings $name] : $default}]
}
