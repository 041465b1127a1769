# ============================================================================
# nulling_engine.toml : sign-off configuration of the nulling engine
# ============================================================================

include  = "signoff/nulling_engine.limits.toml"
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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: own models, since the platform's are wrong or empty
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement"

# ----------------------------------------------------------------------------
# Port budgets in the other mode, so that every port is timed in both
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name     = ["pilot_*"]
modes    = ["shift"]
input_ns = [0.0, 0.364]

[[timing.port]]
name      = ["weight_*"]
modes     = ["shift"]
output_ns = [0.0, 0.455]
load_ff   = 10

[[timing.port]]
name      = ["cfg_*", "beam_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.409]
output_ns = [0.0, 0.409]

# ----------------------------------------------------------------------------
# Registers that synthesis restructures
# ----------------------------------------------------------------------------

# The register-by-register comparison with the RTL left 693 registers
# unmatched in these units (run R4): the multiplier stages of the internal
# PE, the snapshot and row registers of the scheduler and the word registers
# of the flush unit. The equivalence tool of the flow proves the placed
# netlist equal to the RTL (make equiv, in CI), and the equivalence check of
# the sign-off proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_scheduler.*", "g_pe[0].u_internal_pe.*", "u_flush_unit.*"]
reason    = "synthesis merges and restructures these pipeline registers; the placed netlist is proved equal to the RTL by the flow's equivalence check"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and taken through a two-flop synchroniser"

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
