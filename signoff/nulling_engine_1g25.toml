# ============================================================================
# nulling_engine_1g25.toml : sign-off configuration of release 2.0
# ============================================================================

# Release 2.0 is the 1.25 GHz grade of release 1.5: the same RTL and bench,
# synthesized and laid out again at 800 ps on release 1.5's outline, pins
# and macro placement. Its limits are the specification's at the grade's
# period (make limits-compare shows which items differ).
include  = ["signoff/nulling_engine_1g25.limits.toml", "signoff/nulling_engine.common.toml"]
design   = "design_1g25.json"
patience = 3

[vars]
layout = "release-2.0"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1g25.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-2.0-flow/synth/nulling_engine.v"
def   = "build/$layout/final/nulling_engine.def"
gds   = "build/$layout/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Release 1.5's block outline and pins
# ----------------------------------------------------------------------------

# The grade is placed and routed anew, so only what the chip floorplan sees
# is held to release 1.5's final layout.
[frozen]
start = "build/final/nulling_engine.def"
keep  = ["ports", "pins", "pin_order", "outline"]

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/$layout/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/$layout/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/$layout/final/nulling_engine.v"]

[[fault]]
name  = "lost_flush_word"
patch = "tests/faults/lost_flush_word.patch"
fails = "bench:run/test=held_strobe,then=strobe_reset"
