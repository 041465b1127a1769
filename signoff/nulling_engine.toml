# ============================================================================
# nulling_engine.toml : sign-off configuration of release 1.0
# ============================================================================

# Release 1.0 as the frozen flow rebuilds it (make RELEASE=1.0), on the
# copy of its RTL that make writes to build/release-1.0. Its bench holds
# runs that fail on that RTL, listed in tb/pending.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "build/release-1.0/design.json"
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

# The planted fault is in the valid-bit reset of the weight history, which
# every release shares. The four-state bench runs on rtl/, since the copies
# of the older releases are made from it and their checksums would fail.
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
