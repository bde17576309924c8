# ---------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 at the slow corner
# ---------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] common.tcl]

read_synth_libraries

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
# Cell mapping
# ---------------------------------------------------------------------------

gate_clocks
map_flops
map_logic

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_synth_netlist
