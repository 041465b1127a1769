# ============================================================================
# nulling_engine.modes.toml : modes of the 1.1 GHz releases
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
