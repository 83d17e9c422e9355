# Corner, layout and mode of an analysis session

source flow/cut_resistances.tcl

# Read the corner's views and the layout
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ANALYSIS_DB)

# Extract the corner, or read the SPEF given for it
set given_spef [expr {[info exists ::env([string toupper $corner]_SPEF)] ? $::env([string toupper $corner]_SPEF) : ""}]
if {$given_spef ne ""} {
  set spef $given_spef
  puts "$name: parasitics from $spef"
} else {
  dict for {layer ohms} [tech_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
  set spef $out.spef
  write_spef $spef
}
read_spef $spef

# Constrain the mode as sign-off does
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The port budgets of the SDC time the design while it is read, and the timer
# keeps the net models of that pass unless the parasitics come in anew.
read_spef $spef
if {$given_spef eq ""} {
  file delete $spef
}
