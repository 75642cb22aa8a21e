# ============================================================================
# tcam_top_shadow_slots.toml  Sign-off configuration of release 1.3.1
# ============================================================================

# Release 1.3.1 is release 1.3's top with SHADOW_ERROR slots, built on its
# spare cells as a metal-only change of the routed database. The limits are
# the 1.2 GHz grade's, unchanged.
include = [
  "signoff/tcam_top_1200.limits.toml",
  "signoff/tcam_top.power.toml",
  "signoff/tcam_top.common.toml",
]
name    = "tcam_top_shadow_slots"
design  = "build/spares_1200/design/tcam_top_shadow_slots.json"

[vars]
workload = "test=workload,seed=1"

# The patched RTL's own synthesis is the reference of the equivalence check
[files]
synth = "build/spares_1200/tcam_top_shadow_slots/synth.v"
def   = "build/spares_1200/tcam_top_shadow_slots/5_final.def"
gds   = "build/spares_1200/tcam_top_shadow_slots/5_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade's period from TCAM_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/tcam_top/func.sdc"]
vars = { TCAM_GRADE = "1200" }

[[mode]]
name = "mbist"
sdc  = ["constraints/tcam_top/mbist.sdc"]
vars = { TCAM_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_top/shift.sdc"]
vars = { TCAM_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Hardened tiles
# ----------------------------------------------------------------------------

# Release 1.3's tile, unchanged by the change
[[macro]]
name   = "tcam_tile"
lef    = "build/spares_1200/tcam_tile/views/tcam_tile.lef"
gds    = "build/spares_1200/tcam_tile/5_final.gds"
lib    = { slow = "build/spares_1200/tcam_tile/views/tcam_tile_ss.lib", typical = "build/spares_1200/tcam_tile/views/tcam_tile_tt.lib", fast = "build/spares_1200/tcam_tile/views/tcam_tile_ff.lib" }
report = "build/spares_1200/signoff/tcam_tile/report.json"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/spares_1200/eco/shadow_slots/src/tb/tcam_model.sv", "build/spares_1200/eco/shadow_slots/src/tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]

# ERROR_COUNT by cause, saturation, clears and resets
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/spares_1200/eco/shadow_slots/src/tb/tcam_model.sv", "build/spares_1200/eco/shadow_slots/src/tb/tcam_tb.sv"]
plusargs = ["+test=error_count +seed=14"]

# SLOTS by failing word, replacement by a later load, the clears and what
# must not clear, every reset and the meetings at one edge
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/spares_1200/eco/shadow_slots/src/tb/tcam_model.sv", "build/spares_1200/eco/shadow_slots/src/tb/tcam_tb.sv"]
plusargs = ["+test=shadow_slots +seed=15"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The change may only rewire the cells of release 1.3. Its signal nets are
# routed on M1 to M7 as the top's are, so the grid's M8 and M9 and the vias
# between M7 and M9, which no signal uses, stay as they are.
[frozen]
start  = "build/spares_1200/tcam_top/5_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Spares take every gate and flop of the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change touches 50 nets on release 1.3: the delta's new nets, the
# tapped nets, the read-data inputs that move and the tie nets that lose
# loads (the stage's log prints the count). Only those are unrouted and
# routed again, so the router moving any other net breaks this goal.
[[goal]]
figure = "nets_rerouted"
max    = 50
