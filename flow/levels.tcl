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
        setup_margin 20
        hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
        routed_setup_margin 5
        skewed_registers {
            g_column\[*\].u_port_slice.follow_q*/CLK
            g_column\[*\].u_port_slice.request_q*/CLK
            g_column\[*\].u_port_slice.head_tile_q*/CLK
        }
        slew_rounds 4
    }]

proc level_setting {name default} {
    global level level_settings
    set settings [dict get $level_settings $level]
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : $default}]
}
