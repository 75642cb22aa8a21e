# ============================================================================
# tcam_top_error_count.toml  Sign-off configuration of release 1.1
# ============================================================================

# Release 1.1 is the release 1.0 top with the error count, built as a change
# on its routed database. The limits are the top's, unchanged.
include = [
  "signoff/tcam_top.limits.toml",
  "signoff/tcam_top.power.toml",
  "signoff/tcam_top.common.toml",
  "signoff/tcam_top.release.toml",
  "signoff/tcam_top_error_count.frozen.toml",
]
name    = "tcam_top_error_count"
design  = "build/eco/error_count/src/design.json"

[vars]
workload = "test=workload,seed=1"

[files]
synth = "build/tcam_top_error_count/synth.v"
def   = "build/tcam_top_error_count/5_final.def"
gds   = "build/tcam_top_error_count/5_final.gds"

# ----------------------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ----------------------------------------------------------------------------

# Core resets alone in mid-traffic with parity errors in every pipeline rank
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/eco/error_count/src/tb/tcam_model.sv", "build/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=reset_error +seed=13"]

# ERROR_COUNT by cause, saturation, clears and resets
[[extra_bench]]
top      = "tcam_tb"
files    = ["build/eco/error_count/src/tb/tcam_model.sv", "build/eco/error_count/src/tb/tcam_tb.sv"]
plusargs = ["+test=error_count +seed=14"]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Chosen from the patched synthesis before the first layout run of the
# change. 568 gates and 34 flops come from the new netlist, 18 buffers take
# its loads off release nets, 2 leaf buffers feed the new flops' clock and
# scan enable, and timing repair on the routed change may add up to about 65
# buffers and resized cells.
[[goal]]
figure = "cells_added"
max    = 700

# 367 gates of the release drive nothing once the read multiplexer and the
# target decode are replaced; the rest is margin for the fill that is
# listed as an exception
[[goal]]
figure = "cells_removed"
max    = 400

# Every cell of the release is locked while the change is placed
[[goal]]
figure = "cells_moved"
max    = 0

# The figure counts the nets that the change adds (about 620) and removes
# (367) beside the release nets whose wiring changes. Of those, the change
# touches about 670 through their pins, and the router may move a few
# neighbours: at most 800 release nets, 1,800 in all. A first statement of
# this goal counted the release nets alone (800); the change's first run
# measured 1,706 in all, of which 748 release nets (run record
# eco_error_count).
[[goal]]
figure = "nets_rerouted"
max    = 1800
