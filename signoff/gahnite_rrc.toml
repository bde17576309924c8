# ---------------------------------------------------------------------------
# gahnite_rrc.toml
# Top-level sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/gahnite_rrc.limits.toml"
design   = "design.json"

# About 160,000 cells with the lanes flat, so every tool gets more time
patience = 4

# The lane flow writes the placed abstract and one timing view per corner
[vars]
lane_views = "build/rrc_lane/views"

[files]
synth = "build/gahnite_rrc/1_synth.v"
odb   = "build/gahnite_rrc/7_final.odb"
gds   = "build/gahnite_rrc/7_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gahnite_rrc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gahnite_rrc_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "rrc_lane"
lef  = "$lane_views/rrc_lane.lef"
gds  = "build/rrc_lane/7_final.gds"

[macro.lib]
slow    = "$lane_views/rrc_lane_SS.lib"
typical = "$lane_views/rrc_lane_TT.lib"
fast    = "$lane_views/rrc_lane_FF.lib"

# ---------------------------------------------------------------------------
# Crossings between clk_sym and clk_core
# ---------------------------------------------------------------------------

# Names are those of the synthesized registers. The core side's FIFO reset
# flag drives the FIFO's beat_flush output and takes its name, and the last
# stage of each reset synchronizer takes the name of the reset it drives.

[[crossing]]
scheme   = "synchroniser"
from     = ["u_axis_fifo.publish_gray", "u_axis_fifo.read_gray"]
gated_by = ["beat_flush", "u_axis_fifo.sym_fifo_reset"]
reason   = "FIFO pointers in Gray code, one bit changing per step; each synchronizer is cleared by its own side's FIFO reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axis_fifo.sym_fifo_reset", "beat_flush"]
reason = "FIFO reset handshake flags, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axis_fifo.drop_toggle"]
reason = "packet drop toggle, at most one change per clk_sym cycle, each level longer than one clk_core period"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_sym_n", "core_rst_n", "sym_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain; each released reset also enters the other side's FIFO reset through a synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_sym_n"]
reason = "in shift both domains run on scan_clk and the tester holds both resets released"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched by location into chains 16 to 19 after global placement"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The lane clocks are seen by no port, so the root gate simulation stands in
# for the testbench
[[fault]]
name    = "root_gate_test_enable"
patch   = "tests/faults/root_gate_1_test_enable.patch"
command = "make top-root-gates"
says    = "u_lane_1 clock ran at"

# The gearbox's rooms and the symbols behind the active dwell's reach no port
# in most runs, so the room check beside the testbench stands in for it
[[fault]]
name    = "room_before_leftover_discard"
patch   = "tests/faults/room_before_leftover_discard.patch"
command = "make top-room"
says    = "after the leftover discard"

[[fault]]
name    = "room_before_head_discard"
patch   = "tests/faults/room_before_head_discard.patch"
command = "make top-room"
says    = "after the head-drop discard"

[[fault]]
name    = "room_leftover_discard_takes_head"
patch   = "tests/faults/room_leftover_discard_takes_head.patch"
command = "make top-room"
says    = "after the leftover discard"

[[fault]]
name    = "room_next_without_head_limit"
patch   = "tests/faults/room_next_without_head_limit.patch"
command = "make top-room"
says    = "head symbols (A 24) after the move"

[[fault]]
name    = "room_head_drop_takes_own"
patch   = "tests/faults/room_head_drop_takes_own.patch"
command = "make top-room"
says    = "took symbol 0 as 0000"

[[fault]]
name    = "room_move_takes_head_symbols"
patch   = "tests/faults/room_move_takes_head_symbols.patch"
command = "make top-room"
says    = "expected 0000, with"

[[fault]]
name    = "room_active_pair_after_other_beat"
patch   = "tests/faults/room_active_pair_after_other_beat.patch"
command = "make top-room"
says    = "written, expected to be discarded"

[[fault]]
name    = "room_same_pair_waits"
patch   = "tests/faults/room_same_pair_waits.patch"
command = "make top-room"
says    = "waited with a room of"
