# ============================================================================
# nulling_engine_eco.toml : sign-off configuration of release 1.1
# ============================================================================

# Release 1.1 is release 1.0's final layout with the gap count ECO (make
# RELEASE=1.1), on the copy of its RTL that make writes to build/release-1.1.
include  = ["signoff/nulling_engine.limits.toml", "signoff/nulling_engine.common.toml",
            "signoff/nulling_engine.modes.toml"]
design   = "build/release-1.1/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Implementation views
# ----------------------------------------------------------------------------

[files]
synth = "build/release-1.1/synth/nulling_engine.v"
def   = "build/release-1.1/final/nulling_engine.def"
gds   = "build/release-1.1/final/nulling_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/release-1.0/final/nulling_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The only start cells that the ECO removes are the 43 gates of the old
# next-state logic of u_capture_buffer.gap_count, which nothing reads once
# the new logic drives the registers (listed by the patch stage in
# build/release-1.1/patch/patch_cells.txt).
except = ["_077389_", "_077390_", "_077391_", "_077392_", "_077393_",
          "_077394_", "_077395_", "_077396_", "_077397_", "_077398_",
          "_077399_", "_077400_", "_077401_", "_077402_", "_077403_",
          "_077404_", "_077405_", "_077406_", "_077407_", "_077408_",
          "_077409_", "_077410_", "_077411_", "_077412_", "_077413_",
          "_077414_", "_077415_", "_077416_", "_077609_", "_077610_",
          "_077611_", "_077612_", "_077613_", "_077614_", "_077615_",
          "_077616_", "_077617_", "_077618_", "_077619_", "_077620_",
          "_077621_", "_077622_", "_077623_"]
reason = "release 1.1 is a functional ECO on the signed-off layout of release 1.0, whose pins, outline, placement and clock tree integration has already taken; the excepted cells are the old gap count logic that the ECO removes"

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
build   = "sed -i '0,/\\.SI(_[0-9]*_)/s//.SI()/' build/release-1.1/final/nulling_engine.v"
command = "python3 scripts/scan_shift.py build/release-1.1/final/nulling_engine.v"
says    = "FAIL chain"
needs   = ["build/release-1.1/final/nulling_engine.v"]
