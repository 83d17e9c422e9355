# Timing setup

set_thread_count $::env(THREADS)
read_sdc $::env(FUNC_SDC)

# Wire models
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells kept out of the flow
set dont_use_file [open $::env(DONT_USE_FILE)]
set dont_use_names [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file
set dont_use_cells {}
foreach name $dont_use_names {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$name]
}
if {[llength $dont_use_cells] > 0} {
  set_dont_use $dont_use_cells
}
