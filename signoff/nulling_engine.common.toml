# ============================================================================
# nulling_engine.common.toml : settings that every release shares
# ============================================================================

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
# Registers of unpacked arrays
# ----------------------------------------------------------------------------

# Synthesis keeps every register and its name, but names the bits of an
# unpacked array by element and bit (xr_re_r_re_2[1][33]), where the
# register comparison reads the RTL with the bits counted over the whole
# array (xr_re_r_re_2[66]). In run R4 these array registers found no partner
# (981 of the RTL, 970 of the netlist), and 693 registers that they feed,
# such as g_pe[0].u_internal_pe.s_xj_im_3, were reported as differing. The
# groups below are those arrays. The equivalence tool proves the placed and
# the final netlist equal to the RTL (make equiv in CI, make signoff).
# Each pattern names one array and ends at its index, so that no plain
# register of the same stem (such as the scheduler's boundary_valid) is
# listed.
[[retimed]]
registers = ["g_pe[0].u_internal_pe.xr_re_r_re_2[*", "g_pe[0].u_internal_pe.xr_im_r_im_2[*",
             "g_pe[0].u_internal_pe.xr_re_r_im_2[*", "g_pe[0].u_internal_pe.xr_im_r_re_2[*",
             "g_pe[0].u_internal_pe.s_re_xj_re_2[*", "g_pe[0].u_internal_pe.s_im_xj_im_2[*",
             "g_pe[0].u_internal_pe.s_re_xj_im_2[*", "g_pe[0].u_internal_pe.s_im_xj_re_2[*",
             "u_scheduler.operation[*", "u_scheduler.jobs[*", "u_scheduler.boundary[*",
             "u_flush_unit.tag_delay[*"]
reason    = "synthesis names the bits of these unpacked arrays by element, the RTL reading counts them over the whole array; the netlists are proved equal to the RTL by the equivalence tool"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "asserted asynchronously at the pin and taken through a two-flop synchroniser; with scan_en low at a capture edge mode shift reaches the synchroniser too"
