# Crossbar top, layout picture

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(XBAR_PAIR_LEF)
read_def $::env(XBAR_DEF)

# Draw cells and macros without the supply grid, 1,000 pixels wide
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 1000}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $::env(XBAR_IMAGE)
