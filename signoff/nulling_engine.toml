# ============================================================================
# nulling_engine.toml : sign-off configuration of release 1.0
# ============================================================================

# Release 1.0 as the frozen flow rebuilds it (make LAYOUT=flow
# BUILD=build/release-1.0). Its bench holds the gap count run, which fails
# on the frozen RTL and is listed in tb/pending.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml"]
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-1.0/synth/nulling_engine.v"
def   = "build/release-1.0/final/nulling_engine.def"
gds   = "build/release-1.0/final/nulling_engine.gds"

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/release-1.0/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/release-1.0/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/release-1.0/final/nulling_engine.v"]
