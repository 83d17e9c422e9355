# Broken placed layout for the placed design checks

source flow/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Move one SRAM onto its neighbour
set sram_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams $inst
  }
}
set target [lindex $srams 1]
[lindex $srams 0] setPlacementStatus PLACED
[lindex $srams 0] setLocation [lindex [$target getLocation] 0] [lindex [$target getLocation] 1]

# Take one cell off its power net
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VPWR]
  if {$iterm ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    $iterm disconnect
    break
  }
}

write_db $::env(STAGE_OUT)
puts "place_checks_bad_layout: wrote $::env(STAGE_OUT)"
