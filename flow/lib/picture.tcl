# Layout picture

source flow/lib/kit.tcl
foreach lef [kit_lefs {LVT RVT SLVT} $::env(FLOW_MACROS)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins without the supply grid and the lower metals
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $::env(FLOW_IMAGE)
