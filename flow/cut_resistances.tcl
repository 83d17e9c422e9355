# Cut resistances of the technology LEF

# Read them as a dictionary of layer and ohms
# The wire model of the earlier stages overwrites them in the database, but
# extraction needs the kit's own values, as sign-off uses.
proc tech_cut_resistances {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set resistances {}
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $resistances] == 0} {
    error "no cut resistance in $::env(TECH_LEF)"
  }
  return $resistances
}
