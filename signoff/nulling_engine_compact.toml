# ============================================================================
# nulling_engine_compact.toml : sign-off configuration of release 3.0
# ============================================================================

# Release 3.0 is release 1.5 on a compact outline: the same RTL, bench and
# constraints at 909 ps, synthesized and laid out again on a smaller die.
# Its limits are the specification's but for the die-area goal (make
# limits-compare shows that no other item differs).
include  = ["signoff/nulling_engine_compact.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "design.json"
patience = 3

[vars]
layout = "release-3.0"

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-3.0-flow/synth/nulling_engine.v"
def   = "build/$layout/final/nulling_engine.def"
gds   = "build/$layout/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Release 1.5's ports and pin order
# ----------------------------------------------------------------------------

# The outline, the pins' shapes and the macros change by design, so only
# the ports and their order on each edge are held to release 1.5's layout.
[frozen]
start = "build/final/nulling_engine.def"
keep  = ["ports", "pin_order"]

# ----------------------------------------------------------------------------
# Targets of the release
# ----------------------------------------------------------------------------

# Setup bar kept after the leakage swap, as in release 1.5
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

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

# Drops the H0 flush write that waits behind a held strobe, which only the
# bench's lost-word check and the later read-back of that word see
[[fault]]
name  = "lost_flush_word"
patch = "tests/faults/lost_flush_word.patch"
fails = "bench:run/test=held_strobe,then=strobe_reset"
