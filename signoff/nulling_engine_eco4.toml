# ============================================================================
# nulling_engine_eco4.toml : sign-off configuration of release 1.4
# ============================================================================

# Release 1.4 is release 1.3's final layout with spare-cell clusters in its
# fill, on the RTL of releases 1.2 to 1.4 that make writes to
# build/release-1.4.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "build/release-1.4/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-1.4/synth/nulling_engine.v"
def   = "build/release-1.4/final/nulling_engine.def"
gds   = "build/release-1.4/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.3
# ----------------------------------------------------------------------------

# The spares take fill sites only. Their tie wires run on M2 and M3, with
# V1 and V2, and each V1 lands on an M1 pin. Every other layer is held.
[frozen]
start  = "build/release-1.3/final/nulling_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_*"]
reason = "release 1.4 adds spare-cell clusters and their tie nets in the fill of the signed-off layout of release 1.3; the spare registers (spare_*_sdfh_*) count as new sinks of the clock tree and new registers of the logic, though their clock, scan enable and scan input are tied low and their outputs are open"

# ----------------------------------------------------------------------------
# Targets of the spares
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
min    = 703
max    = 703

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The sign-off counts a new net as rerouted, so the 74 tie nets are the
# whole figure. No start net may change (make start-nets).
[[goal]]
figure = "nets_rerouted"
min    = 74
max    = 74

[[goal]]
figure = "cells_resized"
max    = 0

# Release 1.3's power (record run R16) and the spares' own leakage at TT
[[goal]]
figure = "power_mw"
max    = 159.51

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/release-1.4/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/release-1.4/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/release-1.4/final/nulling_engine.v"]

# Drops the H0 flush write that waits behind a held strobe, which only the
# bench's lost-word check and the later read-back of that word see
[[fault]]
name  = "lost_flush_word"
patch = "tests/faults/lost_flush_word.patch"
fails = "bench:run/test=held_strobe,then=strobe_reset"
