# ============================================================================
# nulling_engine_eco3.toml : sign-off configuration of release 1.3
# ============================================================================

# Release 1.3 is release 1.2's final layout with threshold flavours swapped,
# on the RTL of releases 1.2 to 1.4 that make writes to build/release-1.4.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "build/release-1.4/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-1.3/synth/nulling_engine.v"
def   = "build/release-1.3/final/nulling_engine.def"
gds   = "build/release-1.3/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------------

# The R, L and SL flavours of a cell share footprint and pins, so only the
# cells' masters may change. Every wire and via is held.
[frozen]
start  = "build/release-1.2/final/nulling_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.3 changes only the threshold flavour of standard cells on the signed-off layout of release 1.2"

# ----------------------------------------------------------------------------
# Targets of the swap
# ----------------------------------------------------------------------------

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
figure = "nets_rerouted"
max    = 0

[[goal]]
figure = "cells_resized"

# Release 1.2's figures (record run R12)
[[goal]]
figure = "power_mw"
max    = 159.861

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.011665

# ----------------------------------------------------------------------------
# Own checks, each planted with a fault that it must catch
# ----------------------------------------------------------------------------

[[fault]]
name    = "four_state_valid_reset"
patch   = "tests/faults/weight_valid_reset.patch"
command = "python3 scripts/four_state.py"
says    = "FAIL rtl"

[[fault]]
name    = "scan_link_cut"
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/release-1.3/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/release-1.3/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/release-1.3/final/nulling_engine.v"]

# Drops the H0 flush write that waits behind a held strobe, which only the
# bench's lost-word check and the later read-back of that word see
[[fault]]
name  = "lost_flush_word"
patch = "tests/faults/lost_flush_word.patch"
fails = "bench:run/test=held_strobe,then=strobe_reset"
