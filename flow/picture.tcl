# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Show cells, macros and blockages without the grid
set hidden {}
foreach control {Layers/met1 Layers/met4 Layers/met5 Nets/Power Nets/Ground
                 Instances/Physical/Welltap Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$hidden $::env(PICTURE)
