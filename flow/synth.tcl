# ---------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 at the slow corner
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] common.tcl]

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

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

set parameter_args {}
dict for {name value} $parameters {
  lappend parameter_args -G $name=$value
}
read_slang --threads 4 --top $design {*}$parameter_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
synth -flatten -top $design -booth -run :fine

# ---------------------------------------------------------------------------
# Generic mapping
# ---------------------------------------------------------------------------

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
abc -D $abc_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

set stat_args {}
foreach file $stat_libs {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist.partial
file rename -force $netlist.partial $netlist
