# ---------------------------------------------------------------------------
# synth.tcl
# Top synthesis with SRAMs and lanes as black boxes
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] .. common.tcl]

read_synth_libraries

# The clock muxes instantiate RVT logic cells, and the SRAMs are cells of
# their own Liberty files.
foreach file [kit_libs SS RVT {AO INVBUF OA SIMPLE}] {
  read_liberty -lib $file
}
foreach macro $kit_macros {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

set parameter_args {}
dict for {name value} $parameters {
  lappend parameter_args -G $name=$value
}
set blackbox_args {}
foreach module $synth_blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --threads 4 --top $design {*}$parameter_args {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Assertions are for simulation and proofs, and map to no cell
chformal -remove
synth -flatten -top $design -booth -run :fine

# ---------------------------------------------------------------------------
# Generic mapping
# ---------------------------------------------------------------------------

# Carries use a Kogge-Stone prefix network in place of a ripple chain,
# because the dwell sequencer's 48-bit time arithmetic misses the 1 ns cycle
# by 0.7 ns as a ripple.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -noabc -run fine:check
opt -purge

# ---------------------------------------------------------------------------
# Cell mapping
# ---------------------------------------------------------------------------

gate_clocks
map_flops

# ABC maps for delay alone. Its default script rewrites for area first,
# which folds the prefix adders back into ripple chains, and left the dwell
# sequencer and the phase accumulator 0.4 ns short of the cycle.
set abc_script "+strash;&get,-n;&st;&dch,-f;&nf,-D,$abc_period_ps;&put;buffer"
append abc_script ";upsize,-D,$abc_period_ps;dnsize,-D,$abc_period_ps;stime,-p"
map_logic -script $abc_script

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The lane instances carry every parameter of their module, localparams too,
# and OpenROAD reads no parameters on a cell, so they are dropped.
foreach module $synth_blackboxes {
  tee -q -o $build_dir/blackbox.il dump t:$module
  set channel [open $build_dir/blackbox.il r]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*parameter (?:signed )?\\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

write_synth_netlist
