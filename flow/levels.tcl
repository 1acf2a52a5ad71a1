# LEVEL SETTINGS
# Release 1.0 and the 1.1 GHz grade run the same scripts. The level's own
# constraints set its period and budgets, and these settings follow from it.
# A setting that a level leaves out keeps the release's value.
set level_settings [dict create \
    omu_tile {} \
    omu {} \
    omu_tile_1100 {
        tile_outline {1092 437}
    } \
    omu_1100 {
    }]

proc level_setting {name default} {
    global level level_settings
    set settings [dict get $level_settings $level]
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : $default}]
}
