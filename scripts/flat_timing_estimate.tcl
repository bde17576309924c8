# ---------------------------------------------------------------------------
# flat_timing_estimate.tcl
# Netlist and estimated parasitics of an unrouted level
# ---------------------------------------------------------------------------

# The SPEF holds the placement estimate of every net, so that a level can
# be timed flat before it is routed. Its first line says that it is an
# estimate, and the flat sessions print that.

set ::env(BUILD_DIR) [file dirname $::env(ESTIMATE_NETLIST)]
source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(ESTIMATE_DB)
set netlist  $::env(ESTIMATE_NETLIST)
set spef     $::env(ESTIMATE_SPEF)

if {![file exists $database]} {
  flow_error "$database is missing"
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

read_platform TT
if {$level eq "top"} {
  foreach macro $kit_macros {
    read_liberty -corner TT $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $database
set_layer_parasitics

# The trees route on M4 and M5, as in the clock stage of the flow
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $netlist.partial

estimate_parasitics -placement -spef_file $spef.partial
if {![file exists $spef.partial] || [file size $spef.partial] == 0} {
  flow_error "estimate_parasitics wrote no SPEF for $database"
}

set source [open $spef.partial r]
set target [open $spef.marked w]
puts $target "// Placement estimate from [file tail $database], not extracted"
fcopy $source $target
close $source
close $target
file delete $spef.partial

file rename -force $netlist.partial $netlist
file rename -force $spef.marked $spef
puts "Estimate: [file tail $database] -> [file tail $netlist], [file tail $spef]"
