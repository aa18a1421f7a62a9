# Picture of a placed or routed level, from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
