# ============================================================================
# cts_trunk.tcl : laypnr layer range for the clock trunk nets
# ============================================================================

set_net_routing -layers $::env(CTS_TRUNK_LAYER) [lmap net $trunk_nets {$net getName}]
