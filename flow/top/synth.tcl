# ---------------------------------------------------------------------------
# synth.tcl
# Top synthesis with SRAMs and lanes as black boxes
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] .. common.tcl]

set netlist  $build_dir/1_synth.v
set reports  $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set logic_libs [kit_libs SS $synth_logic_vt {AO INVBUF OA SIMPLE}]
set flop_lib   [kit_libs SS $synth_flop_vt {SEQ}]
set stat_libs  [concat $logic_libs $flop_lib]

set liberty_args {}
foreach file $logic_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach file $stat_libs {
  read_liberty -lib $file
}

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
# Clock gates
# ---------------------------------------------------------------------------

# SE is tied low here and joined to the scan enable once scan flops are in.
if {$synth_clock_gate_min_flops > 0} {
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min_flops
}

# Registers keep the name of the wire they drive, for the equivalence proofs
splitnets
yosys rename -wire {t:$_*DFF*}

# ---------------------------------------------------------------------------
# Cell mapping
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin and the DFFHQN cells do, so only DFFHQN is allowed.
dfflibmap -liberty [lindex $flop_lib 0] {*}$dont_use_args \
  -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use ICG*
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
# ABC maps for delay alone. Its default script rewrites for area first,
# which folds the prefix adders back into ripple chains, and left the dwell
# sequencer and the phase accumulator 0.4 ns short of the cycle.
set abc_script "+strash;&get,-n;&st;&dch,-f;&nf,-D,$abc_period_ps;&put;buffer"
append abc_script ";upsize,-D,$abc_period_ps;dnsize,-D,$abc_period_ps;stime,-p"
abc -D $abc_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args -script $abc_script

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

# ---------------------------------------------------------------------------
# Reports and netlist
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

set stat_args {}
foreach file $stat_libs {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist.partial
file rename -force $netlist.partial $netlist
