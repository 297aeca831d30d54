# Picture of a DEF, without the supply nets.

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(MACRO_LEF)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$env(IMAGE_WIRES) ? true : false}]] \
    $env(IMAGE_PNG)
