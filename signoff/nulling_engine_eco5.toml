# ============================================================================
# nulling_engine_eco5.toml : sign-off configuration of release 1.5
# ============================================================================

# Release 1.5 is release 1.4's final layout with four registers of the
# capture buffer rewired through its spare cells, in metal alone, on the RTL
# in rtl/.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/nulling_engine.v"
def   = "build/final/nulling_engine.def"
gds   = "build/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.4
# ----------------------------------------------------------------------------

# The fix moves pins of used spares and of four registers between nets and
# routes the changed nets on M2 to M6. Cells, fill and the layers above and
# below are held.
[frozen]
start  = "build/release-1.4/final/nulling_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V0", "V6", "V7", "V8", "V9"]

# ----------------------------------------------------------------------------
# Targets of the fix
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
figure = "cells_resized"
max    = 0

# The plan's list of changed nets: 13 new, 17 tapped or cut start nets,
# four tie nets, and scan_en with the tree net that takes its one scan
# enable (specification, section 15)
[[goal]]
figure = "nets_rerouted"
min    = 36
max    = 36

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/final/nulling_engine.v"]

# Drops the H0 flush write that waits behind a held strobe, which only the
# bench's lost-word check and the later read-back of that word see
[[fault]]
name  = "lost_flush_word"
patch = "tests/faults/lost_flush_word.patch"
fails = "bench:run/test=held_strobe,then=strobe_reset"
