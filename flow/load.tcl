# Views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
