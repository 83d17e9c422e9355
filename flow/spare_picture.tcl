# Layout picture with the spare cells marked

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Mark the spares in the first highlight colour
select -type Inst -name $::env(PICTURE_MARK) -highlight 0

# Show cells and macros without the grid and the wires
set hidden {}
foreach control {Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5 Nets/Power Nets/Ground
                 Instances/Physical/Welltap Instances/Physical/Fill Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
