# ============================================================================
# nulling_engine_eco2.toml : sign-off configuration of release 1.2
# ============================================================================

# Release 1.2 is release 1.1's final layout with the strobe ECO, on the RTL
# of releases 1.2 to 1.4 that make writes to build/release-1.4.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "build/release-1.4/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-1.2/synth/nulling_engine.v"
def   = "build/release-1.2/final/nulling_engine.def"
gds   = "build/release-1.2/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/release-1.1/final/nulling_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO removes no start cell. Its one new register, the strobe's last
# sampled level, is a new sink of the clock tree on the leaf that clocks the
# strobe register beside it (build/release-1.2/patch/patch_cells.txt).
except = ["u_weight_history.strobe_last_q$_SDFF_PP0_"]
reason = "release 1.2 is a functional ECO on the signed-off layout of release 1.1, whose pins, outline, placement and clock tree integration has already taken; the excepted cell is the strobe's last-level register that the ECO adds, a new sink on an existing leaf of the clock tree"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/release-1.2/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/release-1.2/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/release-1.2/final/nulling_engine.v"]
