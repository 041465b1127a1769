# ============================================================================
# config.mk : layout settings of the block, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export PLATFORM      = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR              = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib \
                    $(LIB_DIR)/fakeregfile_128x64.lib
export GDS_FILES  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_MAP  = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty of one threshold flavour at one corner
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

export LIB_SLOW_LVT  = $(call corner_libs,LVT,SS)
export LIB_SLOW_RVT  = $(call corner_libs,RVT,SS)
export LIB_SLOW_SLVT = $(call corner_libs,SLVT,SS)
export LIB_SLOW      = $(LIB_SLOW_LVT) $(LIB_SLOW_RVT) $(LIB_SLOW_SLVT)
export LIB_TYPICAL   = $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),TT))
export LIB_FAST      = $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),FF))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export SLVT_MAX_SHARE  = 0.35

# DFFHQx4 has no scan twin. Scan flops come in at the scan swap.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* \
                         DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                         ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE        = asap7sc7p5t
export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 3
export CORE_MARGIN       = 2.16
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Macro columns as shares of the core length
export SPAN_UNIT         = $(or $(SPAN_UNIT_$(PRODUCT)),share)
export CAPTURE_SPAN      = $(or $(CAPTURE_SPAN_$(PRODUCT)),0.04 0.45)
export FACTOR_SPAN       = $(or $(FACTOR_SPAN_$(PRODUCT)),0.55 0.75)
export HISTORY_SPAN      = $(or $(HISTORY_SPAN_$(PRODUCT)),0.80 1.00)
export CAPTURE_CHANNEL   = $(or $(CAPTURE_CHANNEL_$(PRODUCT)),16.2)
export FACTOR_CHANNEL    = 9.72
export HISTORY_CHANNEL   = 14.04

# The compact outline's columns in um from the core's west edge
# (specification, section 17.3). A capture channel carries the 521 signal
# pins of each of its two facing SRAMs to the spine. At release 1.5's 16.2 um
# the global route overflowed at the channels' mouths, and at 21.6 um the
# processing region lost the room that its placed slack needed; 18.9 um kept
# the mouths clear. The register-file columns keep release 1.5's 6.52 um
# between backs (runs record of release 3.0).
SPAN_UNIT_compact        = um
export PIN_COLUMN_CENTRE = $(if $(filter compact,$(PRODUCT)),both)
CAPTURE_SPAN_compact     = 2.16 177.28
CAPTURE_CHANNEL_compact  = 18.9
FACTOR_SPAN_compact      = 200.00 284.00
HISTORY_SPAN_compact     = 293.00 374.22

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# At 43.2 um of M7 pitch the register files of the factor region, 8.4 um wide,
# mostly had no M7 above them and drew their current along thin M6 straps:
# 7.2% of static drop at R3 against the limit of 3% (run R4).
export PDN_M7_PITCH = 10.8
export PDN_M8_PITCH = 10.8
export PDN_M9_PITCH = 21.6

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = 8

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Times in ps
export CTS_TRUNK_BUFFERS  = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Trunk layers (horizontal, then vertical) and their width in um
export CTS_TRUNK_LAYERS   = M6 M7
export CTS_TRUNK_WIDTH    = 0.160
export CTS_TRUNK_LEVELS   = 3
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_GATE_CELL      = ICGx4_ASAP7_75t_SL
export CTS_MACRO_BUFFER   = BUFx8_ASAP7_75t_SL
export CTS_MACRO_LEVELS   = 2
export CTS_WIRE_LAYER     = M5
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export ROUTE_LAYER_ADJUSTMENT = 0.25
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Extraction and threshold-voltage swap
# ----------------------------------------------------------------------------

# Resistance of one cut in ohms, as the sign-off's extraction sets it: the
# platform's via resistances, V9 taking V8's value
export EXTRACT_CUT_RESISTANCE = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 \
                                V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Floors in ps, from the guard band of the plan (section 10.7): the setup
# bar of 15 ps plus the flow's largest difference from the sign-off at
# release 1.2's 20 worst endpoints at SS, and release 1.2's hold slack at FF
# plus the largest difference there
export SWAP_SETUP_FLOOR    = $(or $(SWAP_SETUP_FLOOR_$(PRODUCT)),19.1)
export SWAP_HOLD_FLOOR     = $(or $(SWAP_HOLD_FLOOR_$(PRODUCT)),11.7)

# The 1.25 GHz grade has no setup bar above zero. At the 20 worst endpoints
# the flow's slack lay within 0.5 ps of the sign-off's (guard band of release
# 1.4), so a floor of 5 ps keeps margin at sign-off. Hold keeps the flow's
# repair margin.
SWAP_SETUP_FLOOR_1g25      = 5
SWAP_HOLD_FLOOR_1g25       = 10

# The compact outline keeps the bar of 15 ps. Its floor is that bar plus the
# flow's largest excess over the sign-off on its own routed layout, and never
# below release 1.5's. At the 20 worst endpoints of 3.0-flow the flow read
# 0.06 to 3.76 ps below the sign-off at SS, so release 1.5's floor stands.
SWAP_SETUP_FLOOR_compact   = 19.1
SWAP_HOLD_FLOOR_compact    = 11.7
export SWAP_BATCH          = 200
export SWAP_ESTIMATE_SHARE = 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Reach in um from a register or clock gate to the centre of a cluster. The
# centres are chosen for the reach less the margin, since packing moves a
# cluster's centre off its candidate point. In the 1.25 GHz grade's placement
# packing spread two clusters beside the capture SRAMs over 14 and 24 um of
# row, which left 55 scheduler registers up to 35.75 um from a cluster at a
# margin of 2 um, so the grade takes 6 um.
export SPARE_MIX            = flow/spare_mix.tsv
export SPARE_REACH          = 30
export SPARE_MARGIN         = $(or $(SPARE_MARGIN_$(PRODUCT)),2)
SPARE_MARGIN_1g25           = 6
SPARE_MARGIN_compact        = 6
export SPARE_STEP           = 3
export SPARE_MAX_SHARE      = 0.02
export SPARE_ROUTING_LAYERS = M2-M3
export SPARE_HOLD_MARGIN    = 5

# Two cells of the mix (SDFHx1, XOR2x1) have pins and blockages on M2. A
# site is refused where these come within SPARE_CLEARANCE um of a start
# wire on M1, V1 or M2.
export SPARE_CHECKED_LAYERS = M1 V1 M2

# Regions of the plan's free-area table, by west edge in um
export SPARE_REGIONS        = west 0 middle 120 crossbar 240 east 320
export SPARE_CLEARANCE      = 0.036

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The ECO stage moves the scan enables that the repair left on the scan_en
# port net onto the tree (flow/scan_enable_sinks.tcl). Set by product, and
# not with ?=, for the reason given at DIE_AREA_MAX below. Release 1.0's layout,
# from which releases 1.1 to 1.5 start, is rebuilt without it; release 1.5
# moves its one such scan enable in its metal-only ECO.
export SCAN_ENABLE_BEHIND_TREE = $(SCAN_ENABLE_BEHIND_TREE_$(PRODUCT))
SCAN_ENABLE_BEHIND_TREE_1g25    = 1
SCAN_ENABLE_BEHIND_TREE_compact = 1

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare cells
# ----------------------------------------------------------------------------

# The fix table of the plan, the nets that it may rewire, routed on M2 to
# M6, the pieces cut from the wires of nets that only lose loads, and the
# route check's findings at what those cuts leave
export METAL_ECO_TABLE  = flow/metal_eco.tsv
export METAL_ECO_LISTED = flow/metal_eco_nets.tsv
export METAL_ECO_TRIM   = flow/metal_eco_trim.tsv
export METAL_ECO_WAIVED = flow/metal_eco_waived.tsv
export METAL_ECO_LAYERS = M2-M6

# ----------------------------------------------------------------------------
# Targets held by the target check and the clock report
# ----------------------------------------------------------------------------

# Clock times in ps
export UTILIZATION_MAX       ?= 70
export MACRO_CHANNEL_MIN     ?= 8
export CLOCK_INSERTION_MAX   ?= 350
export CLOCK_SKEW_MAX        ?= 80
export CLOCK_PORT_SPREAD_MAX ?= 30

# Die area in um2, held only on the compact outline. It is set by product
# and not with ?=, because a make of another release passes its own empty
# value down in the environment.
export DIE_AREA_MAX           = $(DIE_AREA_MAX_$(PRODUCT))
DIE_AREA_MAX_compact          = 48900

# ----------------------------------------------------------------------------
# Settings that each stage's input hash covers
# ----------------------------------------------------------------------------

COMMON_SETTINGS    = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIB_SLOW LIB_TYPICAL \
                     LIB_FAST DONT_USE_CELLS SYNTH_RUN PNR_RUN
SYNTH_SETTINGS     = CLOCK_GATE_CELL SYNTH_EFFORT
FLOORPLAN_SETTINGS = PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO $(if $(CORE_SIZE),CORE_SIZE PIN_SOURCE_DEF) \
                     $(if $(PIN_ORDER_DEF),PIN_ORDER_DEF SPAN_UNIT PIN_COLUMN_CENTRE) CORE_MARGIN TAP_CELL_NAME \
                     TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CAPTURE_SPAN FACTOR_SPAN \
                     HISTORY_SPAN CAPTURE_CHANNEL FACTOR_CHANNEL HISTORY_CHANNEL IO_PLACER_H \
                     IO_PLACER_V PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH SCAN_CHAINS
PLACE_SETTINGS     = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
CTS_SETTINGS       = CTS_TRUNK_BUFFERS CTS_TRUNK_LAYERS CTS_TRUNK_WIDTH CTS_TRUNK_LEVELS CTS_BUF_LIST CTS_GATE_CELL \
                     CTS_MACRO_BUFFER CTS_MACRO_LEVELS CTS_WIRE_LAYER CTS_TOOL_OPTIONS \
                     HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_SETTINGS     = MIN_CLK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
FINISH_SETTINGS    = FILL_CELLS
SWAP_SETTINGS      = EXTRACT_CUT_RESISTANCE SWAP_SETUP_FLOOR SWAP_HOLD_FLOOR SWAP_BATCH SWAP_ESTIMATE_SHARE
SPARE_SETTINGS     = EXTRACT_CUT_RESISTANCE SPARE_REACH SPARE_MARGIN SPARE_STEP SPARE_MAX_SHARE \
                     SPARE_ROUTING_LAYERS SPARE_HOLD_MARGIN SPARE_CHECKED_LAYERS SPARE_CLEARANCE \
                     SPARE_REGIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
METAL_ECO_SETTINGS = EXTRACT_CUT_RESISTANCE METAL_ECO_LAYERS
