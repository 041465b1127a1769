# ============================================================================
# Makefile : build of the nulling engine from RTL to GDS
# ============================================================================

DESIGN_TOP ?= nulling_engine
ROOT_BUILD ?= build
FLOW_HOME  ?= /opt/orfs/flow

export DESIGN_TOP FLOW_HOME

include flow/config.mk
include tools/tools.mk

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

# rtl/ holds the RTL of the newest release. Releases 1.1 and 1.2 are
# functional ECOs on the final layout of the release before, release 1.3
# changes only threshold flavours on release 1.2's, release 1.4 adds spare
# cells and release 1.5 is a metal-only ECO on them, so a release build
# starts from the build of its base. The RTL of an older release is made
# from that of the next one by a reverse patch in eco/ and checked against
# the checksums kept beside it. Releases 1.2 to 1.4 share one RTL. Release
# 1.0 is rebuilt by the frozen flow.
RELEASE ?= 1.5

RELEASE_BUILD_1.5 = $(ROOT_BUILD)
RELEASE_BUILD_1.4 = $(ROOT_BUILD)/release-1.4
RELEASE_BUILD_1.3 = $(ROOT_BUILD)/release-1.3
RELEASE_BUILD_1.2 = $(ROOT_BUILD)/release-1.2
RELEASE_BUILD_1.1 = $(ROOT_BUILD)/release-1.1
RELEASE_BUILD_1.0 = $(ROOT_BUILD)/release-1.0

# Release 2.0 is the 1.25 GHz grade of release 1.5: its own synthesis and
# layout on release 1.5's floorplan (2.0-flow), then the threshold-voltage
# swap (2.0-swap) and the spare cells (2.0) on the routed layout, as
# releases 1.3 and 1.4 did on theirs.
RELEASE_BUILD_2.0      = $(ROOT_BUILD)/release-2.0
RELEASE_BUILD_2.0-swap = $(ROOT_BUILD)/release-2.0-swap
RELEASE_BUILD_2.0-flow = $(ROOT_BUILD)/release-2.0-flow

# Release 3.0 is release 1.5 on a compact outline at 1.1 GHz: its own
# synthesis and layout (3.0-flow), then the swap (3.0-swap) and the spare
# cells (3.0).
RELEASE_BUILD_3.0      = $(ROOT_BUILD)/release-3.0
RELEASE_BUILD_3.0-swap = $(ROOT_BUILD)/release-3.0-swap
RELEASE_BUILD_3.0-flow = $(ROOT_BUILD)/release-3.0-flow

BUILD ?= $(RELEASE_BUILD_$(RELEASE))

RTL_NAMES     = nulling_pkg.sv $(sort $(filter-out nulling_pkg.sv,$(notdir $(wildcard rtl/*.sv))))
RTL_DIR_1.5   = rtl
RTL_DIR_1.4   = $(RELEASE_BUILD_1.4)/rtl
RTL_DIR_1.3   = $(RTL_DIR_1.4)
RTL_DIR_1.2   = $(RTL_DIR_1.4)
RTL_DIR_1.1   = $(RELEASE_BUILD_1.1)/rtl
RTL_DIR_1.0   = $(RELEASE_BUILD_1.0)/rtl
RTL_FILES_1.5 = $(addprefix $(RTL_DIR_1.5)/,$(RTL_NAMES))
RTL_FILES_1.4 = $(addprefix $(RTL_DIR_1.4)/,$(RTL_NAMES))
RTL_FILES_1.3 = $(addprefix $(RTL_DIR_1.3)/,$(RTL_NAMES))
RTL_FILES_1.2 = $(addprefix $(RTL_DIR_1.2)/,$(RTL_NAMES))
RTL_FILES_1.1 = $(addprefix $(RTL_DIR_1.1)/,$(RTL_NAMES))
RTL_FILES_1.0 = $(addprefix $(RTL_DIR_1.0)/,$(RTL_NAMES))
RTL_DIR_2.0        = rtl
RTL_DIR_2.0-swap   = rtl
RTL_DIR_2.0-flow   = rtl
RTL_FILES_2.0      = $(RTL_FILES_1.5)
RTL_FILES_2.0-swap = $(RTL_FILES_1.5)
RTL_FILES_2.0-flow = $(RTL_FILES_1.5)
RTL_DIR_3.0        = rtl
RTL_DIR_3.0-swap   = rtl
RTL_DIR_3.0-flow   = rtl
RTL_FILES_3.0      = $(RTL_FILES_1.5)
RTL_FILES_3.0-swap = $(RTL_FILES_1.5)
RTL_FILES_3.0-flow = $(RTL_FILES_1.5)

ifeq ($(RELEASE),1.5)
LAYOUT             = metal_eco
BASE_RELEASE       = 1.4
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_eco5.toml
else ifeq ($(RELEASE),1.4)
LAYOUT             = spares
BASE_RELEASE       = 1.3
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_eco4.toml
else ifeq ($(RELEASE),1.3)
LAYOUT             = swap
BASE_RELEASE       = 1.2
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_eco3.toml
else ifeq ($(RELEASE),1.2)
LAYOUT             = patch
BASE_RELEASE       = 1.1
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_eco2.toml
PATCH_PREFIX       = eco12_
PATCH_CONE_OPTIONS = --old-synth $(BASE_SYNTH)
else ifeq ($(RELEASE),1.1)
LAYOUT             = patch
BASE_RELEASE       = 1.0
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_eco.toml
PATCH_PREFIX       = eco11_
PATCH_CONE_OPTIONS =
else ifeq ($(RELEASE),1.0)
LAYOUT             = flow
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP).toml
else ifeq ($(RELEASE),2.0)
LAYOUT             = spares
BASE_RELEASE       = 2.0-swap
PRODUCT            = 1g25
else ifeq ($(RELEASE),2.0-swap)
LAYOUT             = swap
BASE_RELEASE       = 2.0-flow
PRODUCT            = 1g25
else ifeq ($(RELEASE),2.0-flow)
LAYOUT             = flow
PRODUCT            = 1g25
else ifeq ($(RELEASE),3.0)
LAYOUT             = spares
BASE_RELEASE       = 3.0-swap
PRODUCT            = compact
else ifeq ($(RELEASE),3.0-swap)
LAYOUT             = swap
BASE_RELEASE       = 3.0-flow
PRODUCT            = compact
else ifeq ($(RELEASE),3.0-flow)
LAYOUT             = flow
PRODUCT            = compact
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 2.0, 2.0-swap, 2.0-flow, 3.0, 3.0-swap or 3.0-flow)
endif

# Release 1.5's pins as the derived products read them: the header, die area
# and PINS section of its final DEF, kept in the repository (make pin-file
# writes it, make pin-file-check compares it with the built DEF).
PIN_FILE_1.5 = flow/pins_1.5.def

# Products derived from release 1.5 have their own synthesis and placement
# for their three layout steps, and settings of their own in flow/config.mk.
# The 1.25 GHz grade keeps release 1.5's core and pins at its own clock.
# The compact outline keeps release 1.5's clock and the order of its pins
# on each edge.
ifeq ($(PRODUCT),1g25)
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_1g25.toml
PRODUCT_SDC_FUNC   = constraints/func_1g25.sdc
export CORE_SIZE   = 419.634 139.860
FLOW_RELEASE       = 2.0-flow
PRODUCT_SYNTH_DIR  = $(RELEASE_BUILD_2.0-flow)/synth
export PIN_SOURCE_DEF = $(PIN_FILE_1.5)
export PIN_ORDER_DEF  =
else ifeq ($(PRODUCT),compact)
SIGNOFF_CONFIG     = signoff/$(DESIGN_TOP)_compact.toml
PRODUCT_SDC_FUNC   = constraints/func.sdc
export CORE_SIZE   = 374.220 124.740
FLOW_RELEASE       = 3.0-flow
PRODUCT_SYNTH_DIR  = $(RELEASE_BUILD_3.0-flow)/synth
export PIN_SOURCE_DEF =
export PIN_ORDER_DEF  = $(PIN_FILE_1.5)
else
PRODUCT_SDC_FUNC   = constraints/func.sdc
export CORE_SIZE   =
export PIN_SOURCE_DEF =
export PIN_ORDER_DEF  =
FLOW_RELEASE       = 1.0
endif

RTL_DIR   = $(RTL_DIR_$(RELEASE))
RTL_FILES = $(RTL_FILES_$(RELEASE))
DESIGN_1.5 = design.json
DESIGN_1.4 = $(RELEASE_BUILD_1.4)/design.json
DESIGN_1.3 = $(DESIGN_1.4)
DESIGN_1.2 = $(DESIGN_1.4)
DESIGN_1.1 = $(RELEASE_BUILD_1.1)/design.json
DESIGN_1.0 = $(RELEASE_BUILD_1.0)/design.json
DESIGN_2.0      = design_1g25.json
DESIGN_2.0-swap = design_1g25.json
DESIGN_2.0-flow = design_1g25.json
DESIGN_3.0      = design.json
DESIGN_3.0-swap = design.json
DESIGN_3.0-flow = design.json
DESIGN     = $(DESIGN_$(RELEASE))

export RTL_FILES
export RTL_INCLUDE     = $(RTL_DIR)
export SDC_FUNC        = $(PRODUCT_SDC_FUNC)
export SDC_SHIFT       = constraints/shift.sdc
export SDC_HELPER_DIR  = /opt/signoff
export THREADS

# Older RTL, one reverse patch at a time
$(RTL_FILES_1.4) &: $(RTL_FILES_1.5) eco/release-1.4.patch eco/release-1.4.sha256
	scripts/older_rtl.sh $(RTL_DIR_1.5) $(RTL_DIR_1.4) eco/release-1.4.patch eco/release-1.4.sha256

$(RTL_FILES_1.1) &: $(RTL_FILES_1.2) eco/release-1.1.patch eco/release-1.1.sha256
	scripts/older_rtl.sh $(RTL_DIR_1.2) $(RTL_DIR_1.1) eco/release-1.1.patch eco/release-1.1.sha256

$(RTL_FILES_1.0) &: $(RTL_FILES_1.1) eco/release-1.0.patch eco/release-1.0.sha256
	scripts/older_rtl.sh $(RTL_DIR_1.1) $(RTL_DIR_1.0) eco/release-1.0.patch eco/release-1.0.sha256

# The design description of an older release names its RTL copy
$(RELEASE_BUILD_1.4)/design.json: design.json $(RTL_FILES_1.4)
	sed 's|"rtl/|"$(RTL_DIR_1.4)/|' $< > $@

$(RELEASE_BUILD_1.1)/design.json: design.json $(RTL_FILES_1.1)
	sed 's|"rtl/|"$(RTL_DIR_1.1)/|' $< > $@

$(RELEASE_BUILD_1.0)/design.json: design.json $(RTL_FILES_1.0)
	sed 's|"rtl/|"$(RTL_DIR_1.0)/|' $< > $@

.PHONY: rtl
rtl: $(RTL_FILES) $(DESIGN)

# The placed and clocked layouts of a later release are those of its
# grade's flow: release 1.0's, or 2.0-flow's.
BASE_BUILD = $(RELEASE_BUILD_$(BASE_RELEASE))
ifneq ($(LAYOUT),flow)
STAGE_BUILD = $(RELEASE_BUILD_$(FLOW_RELEASE))
else
STAGE_BUILD = $(BUILD)
endif

SYNTH_DIR     = $(or $(PRODUCT_SYNTH_DIR),$(BUILD)/synth)
FLOORPLAN_DIR = $(STAGE_BUILD)/floorplan
PLACE_DIR     = $(STAGE_BUILD)/place
CTS_DIR       = $(STAGE_BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
ECO_DIR       = $(BUILD)/eco
FINISH_DIR    = $(BUILD)/final
CHECK_DIR     = $(BUILD)/checks
EQUIV_DIR     = $(BUILD)/equiv
PATCH_DIR     = $(BUILD)/patch
SWAP_DIR      = $(BUILD)/swap

NETLIST   = $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN = $(FLOORPLAN_DIR)/floorplan.odb
PLACED    = $(PLACE_DIR)/place.odb
CLOCKED   = $(CTS_DIR)/cts.odb
ROUTED    = $(ROUTE_DIR)/route.odb
ECOED     = $(ECO_DIR)/eco.odb
FINAL     = $(FINISH_DIR)/$(DESIGN_TOP).odb
GDS       = $(FINISH_DIR)/$(DESIGN_TOP).gds

export SYNTH_NETLIST = $(NETLIST)
export SYNTH_STAGES  = $(SYNTH_DIR)/stages
export SYNTH_REPORTS = $(SYNTH_DIR)/reports

.PHONY: base base-views view-changes eco-slack patch swap all flow synth floorplan place cts route eco finish picture early checks equiv \
        equiv-final four-state scan-shift own-checks views clock-final bus-slack worst-paths \
        utilization ci signoff clean FORCE
.DELETE_ON_ERROR:

all: flow
flow: finish checks

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes: files,
# previous results and the values of its settings.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(@D)"; fi
endef

FLOW_COMMON = flow/common.tcl

# A derived product's pins, or their order, come from the pin file of
# release 1.5. Its own checks build release 1.5's final layout and compare
# the file with it.
RELEASE_1.5_DEF = $(RELEASE_BUILD_1.5)/final/$(DESIGN_TOP).def
ifneq ($(PRODUCT),)
$(RELEASE_1.5_DEF): FORCE
	$(MAKE) --no-print-directory RELEASE=1.5 BUILD=$(RELEASE_BUILD_1.5) finish
endif

.PHONY: pin-file pin-file-check
pin-file: $(RELEASE_1.5_DEF) scripts/pin_def.py
	python3 scripts/pin_def.py $(RELEASE_1.5_DEF) --out $(PIN_FILE_1.5)

pin-file-check: $(RELEASE_1.5_DEF) scripts/pin_def.py
	python3 scripts/pin_def.py $(RELEASE_1.5_DEF) --check $(PIN_FILE_1.5)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(SYNTH_SETTINGS) RTL_FILES)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_share.py $(NETLIST) --max-slvt $(SLVT_MAX_SHARE) > $(SYNTH_REPORTS)/share.rpt; \
	  status=$$?; cat $(SYNTH_REPORTS)/share.rpt; exit $$status

ifeq ($(LAYOUT),flow)

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, power grid, pins, scan swap
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN)

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS))

$(FLOORPLAN): $(FLOORPLAN_DIR)/inputs.sha
	STAGE_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) $(PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement: global, scan stitch, incremental, detailed
# ----------------------------------------------------------------------------

place: $(PLACED)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(PLACE_SETTINGS))

$(PLACED): $(PLACE_DIR)/inputs.sha
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN) $(PNR_RUN) $(PNR_LOG) $(PLACE_DIR)/place.log flow/place.tcl
	$(LOG_CHECK) $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/place.log

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

cts: $(CLOCKED) $(CHECK_DIR)/clock.rpt

$(CTS_DIR)/inputs.sha: $(PLACED) flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(CTS_SETTINGS))

$(CLOCKED): $(CTS_DIR)/inputs.sha
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACED) $(PNR_RUN) $(PNR_LOG) $(CTS_DIR)/cts.log flow/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(ROUTED)

$(ROUTE_DIR)/inputs.sha: $(CLOCKED) flow/route.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(ROUTE_SETTINGS))

$(ROUTED): $(ROUTE_DIR)/inputs.sha
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CLOCKED) $(PNR_RUN) $(PNR_LOG) $(ROUTE_DIR)/route.log flow/route.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database: repair on extracted parasitics
# ----------------------------------------------------------------------------

eco: $(ECOED)

$(ECO_DIR)/inputs.sha: $(ROUTED) flow/eco.tcl $(FLOW_COMMON) $(if $(SCAN_ENABLE_BEHIND_TREE),flow/scan_enable_sinks.tcl) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(CTS_SETTINGS) $(if $(SCAN_ENABLE_BEHIND_TREE),SCAN_ENABLE_BEHIND_TREE))

$(ECOED): $(ECO_DIR)/inputs.sha
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ROUTED) $(PNR_RUN) $(PNR_LOG) $(ECO_DIR)/eco.log flow/eco.tcl

else

# ----------------------------------------------------------------------------
# Base release
# ----------------------------------------------------------------------------

BASE_FINAL  = $(BASE_BUILD)/final/$(DESIGN_TOP).odb
BASE_DEF    = $(BASE_BUILD)/final/$(DESIGN_TOP).def
BASE_V      = $(BASE_BUILD)/final/$(DESIGN_TOP).v
BASE_SPEF   = $(BASE_BUILD)/final/$(DESIGN_TOP).spef
BASE_SYNTH  = $(BASE_BUILD)/synth/$(DESIGN_TOP).v

# The base release is built first, in its own folder. Its stages run again
# only when the content of their inputs changes. The placed and clocked
# layouts that the own checks read are release 1.0's.
base $(BASE_FINAL) $(BASE_DEF) $(BASE_V) $(BASE_SPEF) $(BASE_SYNTH) $(PLACED) $(CLOCKED) &: FORCE
	$(MAKE) --no-print-directory RELEASE=$(BASE_RELEASE) BUILD=$(BASE_BUILD) finish

endif

ifeq ($(LAYOUT),patch)

# ----------------------------------------------------------------------------
# Functional ECO on the final layout of the base release
# ----------------------------------------------------------------------------

PATCHED     = $(PATCH_DIR)/patch.odb
PATCH_EDITS = $(PATCH_DIR)/edits.tcl

patch: $(PATCHED)

# The changed points: the registers whose next state differs between the two
# synthesized netlists, and the registers that only the new one holds. The
# new netlist's cones of these are written as edits of the base layout.
$(PATCH_DIR)/points.txt: $(BASE_SYNTH) $(NETLIST) $(ECO_POINTS_RUN) scripts/eco_cut.py
	@mkdir -p $(@D)
	$(ECO_POINTS_RUN) $(BASE_SYNTH) $(NETLIST) $(PATCH_DIR)/points $@

$(PATCH_EDITS): $(PATCH_DIR)/points.txt $(NETLIST) $(BASE_V) $(BASE_SYNTH) scripts/eco_cone.py
	python3 scripts/eco_cone.py --new-synth $(NETLIST) --layout $(BASE_V) $(PATCH_CONE_OPTIONS) \
	  --points $(PATCH_DIR)/points.txt --liberty "$(LIB_SLOW) $(MACRO_LIBS)" --prefix $(PATCH_PREFIX) \
	  --edits $@ --report $(PATCH_DIR)/cone.rpt || { cat $(PATCH_DIR)/cone.rpt; exit 1; }
	cat $(PATCH_DIR)/cone.rpt

$(PATCH_DIR)/inputs.sha: $(BASE_FINAL) $(PATCH_EDITS) flow/patch.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(CTS_SETTINGS) $(FINISH_SETTINGS) PATCH_PREFIX)

$(PATCHED): $(PATCH_DIR)/inputs.sha
	STAGE_DIR=$(PATCH_DIR) INPUT_DB=$(BASE_FINAL) PATCH_EDITS=$(PATCH_EDITS) \
	  PATCH_FILL_PREFIX=$(shell echo $(PATCH_PREFIX) | tr a-z A-Z)FILL_ \
	  $(PNR_RUN) $(PNR_LOG) $(PATCH_DIR)/patch.log flow/patch.tcl

endif

ifeq ($(LAYOUT),swap)

# ----------------------------------------------------------------------------
# Threshold-voltage swap on the final layout of the base release
# ----------------------------------------------------------------------------

SWAPPED = $(SWAP_DIR)/swap.odb

swap: $(SWAPPED)

# The base layout's parasitics, extracted as the sign-off extracts them
$(SWAP_DIR)/base.spef: $(BASE_DEF) flow/extract.tcl
	$(call extract_spef,$(BASE_DEF),$@,$(SWAP_DIR)/extract.log)

$(SWAP_DIR)/swapped.tsv: $(SWAPPED)

$(SWAP_DIR)/vt_table.tsv: scripts/vt_table.py
	@mkdir -p $(@D)
	python3 scripts/vt_table.py $(LIB_SLOW) > $@

$(SWAP_DIR)/inputs.sha: $(BASE_FINAL) $(SWAP_DIR)/base.spef $(SWAP_DIR)/vt_table.tsv flow/swap.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(SWAP_SETTINGS))

# The swap keeps release 1.2's netlist, but the proofs and the sign-off
# read this release's own synthesis, so it is made as well.
$(SWAPPED): $(SWAP_DIR)/inputs.sha | $(NETLIST)
	STAGE_DIR=$(SWAP_DIR) INPUT_DB=$(BASE_FINAL) INPUT_SPEF=$(SWAP_DIR)/base.spef VT_TABLE=$(SWAP_DIR)/vt_table.tsv \
	  $(PNR_RUN) $(PNR_LOG) $(SWAP_DIR)/swap.log flow/swap.tcl

# The routed clock report of the base layout on the same extraction as the
# swapped one, since the swapped registers load the tree's leaves
$(CHECK_DIR)/clock_base.rpt: $(BASE_FINAL) $(SWAP_DIR)/base.spef scripts/clock_report.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(BASE_FINAL) INPUT_SPEF=$(SWAP_DIR)/base.spef REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/clock_base.log scripts/clock_report.tcl

# The flow's slack against the sign-off's at the base release's 20 worst
# endpoints, which sets the swap's floors. It reads the base release's own
# sign-off run (make RELEASE=1.2 signoff), or on the compact outline the
# sign-off's timing of the routed 3.0-flow layout (make RELEASE=3.0-swap
# guard-signoff).
GUARD_SIGNOFF_compact = $(ROOT_BUILD)/signoff/$(DESIGN_TOP)_compact-flow
GUARD_SIGNOFF ?= $(or $(GUARD_SIGNOFF_$(PRODUCT)),$(ROOT_BUILD)/signoff/$(DESIGN_TOP)_eco2)

.PHONY: guard-signoff
guard-signoff: $(BASE_FINAL)
	signoff run $(SIGNOFF_CONFIG) --only slack -D layout=$(notdir $(BASE_BUILD)) --out $(GUARD_SIGNOFF)

.PHONY: guard-band
guard-band: $(CHECK_DIR)/guard_band.tsv

$(CHECK_DIR)/guard_band.tsv: $(BASE_FINAL) $(SWAP_DIR)/base.spef $(GUARD_SIGNOFF)/report.json scripts/guard_band.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(BASE_FINAL) INPUT_SPEF=$(SWAP_DIR)/base.spef SIGNOFF_DIR=$(GUARD_SIGNOFF) ENDPOINT_COUNT=20 REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/guard_band.log scripts/guard_band.tcl
	@grep '^guard_band:' $(CHECK_DIR)/guard_band.log

endif

ifeq ($(LAYOUT),spares)

# ----------------------------------------------------------------------------
# Spare-cell clusters in the fill of the base release's final layout
# ----------------------------------------------------------------------------

SPARE_DIR = $(BUILD)/spares
SPARED    = $(SPARE_DIR)/spares.odb

.PHONY: spares
spares: $(SPARED)

$(SPARE_DIR)/inputs.sha: $(BASE_FINAL) $(SPARE_MIX) flow/spares.tcl flow/spare_routes.tcl flow/spare_wires.tcl $(ROUTE_CHECK_HOOK) \
                         scripts/spare_sites.py flow/extract.tcl \
                         flow/stage_report.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(FINISH_SETTINGS) $(SPARE_SETTINGS))

# The stage is timed on its DEF as the sign-off extracts it. The spares keep
# the base release's netlist, but the proofs and the sign-off read this
# release's own synthesis, so it is made as well.
$(SPARED): $(SPARE_DIR)/inputs.sha | $(NETLIST)
	STAGE_DIR=$(SPARE_DIR) INPUT_DB=$(BASE_FINAL) $(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/spares.log flow/spares.tcl
	STAGE_DIR=$(SPARE_DIR) INPUT_DB=$(SPARE_DIR)/placed.odb SPARE_WIRES=$(SPARE_DIR)/tie_wires.txt \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/spare_routes.log flow/spare_routes.tcl
	STAGE_DIR=$(SPARE_DIR) INPUT_DB=$(SPARE_DIR)/placed.odb SPARE_WIRES=$(SPARE_DIR)/tie_wires.txt \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/spare_wires.log flow/spare_wires.tcl
	$(call extract_spef,$(SPARE_DIR)/spares.def,$(SPARE_DIR)/spares.spef,$(SPARE_DIR)/extract.log)
	STAGE_DIR=$(SPARE_DIR) INPUT_DB=$@ INPUT_SPEF=$(SPARE_DIR)/spares.spef REPORT_NAME=spares \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/report.log flow/stage_report.tcl

$(SPARE_DIR)/spare_cells.txt $(SPARE_DIR)/changed_nets.tsv: $(SPARED)

endif

ifeq ($(LAYOUT),metal_eco)

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare cells of the base release's final layout
# ----------------------------------------------------------------------------

METAL_ECO_DIR = $(BUILD)/metal_eco
METAL_ECOED   = $(METAL_ECO_DIR)/metal_eco.odb

.PHONY: metal-eco eco-points
metal-eco: $(METAL_ECOED)

# The registers whose next state differs between the base release's final
# netlist and this release's synthesis, registers paired by name
eco-points: $(METAL_ECO_DIR)/points.txt

$(METAL_ECO_DIR)/points.txt: $(BASE_V) $(NETLIST) $(ECO_DIFF_RUN)
	@mkdir -p $(@D)
	$(ECO_DIFF_RUN) $(BASE_V) $(NETLIST) $(METAL_ECO_DIR)/points $@

$(METAL_ECO_DIR)/inputs.sha: $(BASE_FINAL) $(METAL_ECO_TABLE) $(METAL_ECO_TRIM) $(METAL_ECO_WAIVED) flow/metal_eco.tcl flow/metal_eco_routes.tcl \
                             flow/metal_eco_wires.tcl $(ROUTE_CHECK_HOOK) flow/extract.tcl flow/stage_report.tcl \
                             $(FLOW_COMMON) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(METAL_ECO_SETTINGS))

# Three sessions: the pins are moved and the changed nets' wires removed,
# the changed nets are routed in a scratch session against the held layout,
# and their wires are copied into the edited database.
$(METAL_ECOED): $(METAL_ECO_DIR)/inputs.sha | $(NETLIST)
	STAGE_DIR=$(METAL_ECO_DIR) INPUT_DB=$(BASE_FINAL) \
	  $(PNR_RUN) $(PNR_LOG) $(METAL_ECO_DIR)/metal_eco.log flow/metal_eco.tcl
	STAGE_DIR=$(METAL_ECO_DIR) INPUT_DB=$(METAL_ECO_DIR)/edited.odb METAL_ECO_NETS=$(METAL_ECO_DIR)/changed_nets.txt \
	  METAL_ECO_WIRES=$(METAL_ECO_DIR)/wires.txt \
	  $(PNR_RUN) $(PNR_LOG) $(METAL_ECO_DIR)/metal_eco_routes.log flow/metal_eco_routes.tcl
	STAGE_DIR=$(METAL_ECO_DIR) INPUT_DB=$(METAL_ECO_DIR)/edited.odb METAL_ECO_NETS=$(METAL_ECO_DIR)/changed_nets.txt \
	  METAL_ECO_WIRES=$(METAL_ECO_DIR)/wires.txt ROUTE_CHECK_WAIVED=$(METAL_ECO_WAIVED) \
	  $(PNR_RUN) $(PNR_LOG) $(METAL_ECO_DIR)/metal_eco_wires.log flow/metal_eco_wires.tcl
	$(call extract_spef,$(METAL_ECO_DIR)/metal_eco.def,$(METAL_ECO_DIR)/metal_eco.spef,$(METAL_ECO_DIR)/extract.log)
	STAGE_DIR=$(METAL_ECO_DIR) INPUT_DB=$@ INPUT_SPEF=$(METAL_ECO_DIR)/metal_eco.spef REPORT_NAME=metal_eco \
	  $(PNR_RUN) $(PNR_LOG) $(METAL_ECO_DIR)/report.log flow/stage_report.tcl

$(METAL_ECO_DIR)/used_spares.txt $(METAL_ECO_DIR)/changed_nets.txt: $(METAL_ECOED)

$(METAL_ECO_DIR)/net_names.txt: $(METAL_ECO_DIR)/changed_nets.txt
	cut -f1 $< > $@

# Every GDS layer against the base release's; only the plan's may change
METAL_ECO_MASKS = M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5

.PHONY: mask-changes
mask-changes: $(CHECK_DIR)/mask_changes.rpt

$(CHECK_DIR)/mask_changes.rpt: $(GDS) $(BASE_BUILD)/final/$(DESIGN_TOP).gds scripts/mask_changes.py
	@mkdir -p $(@D)
	python3 scripts/mask_changes.py $(BASE_BUILD)/final/$(DESIGN_TOP).gds $(GDS) --top $(DESIGN_TOP) \
	  --layer-map $(LAYER_MAP) --allowed $(METAL_ECO_MASKS) --threads $(THREADS) --report $@.new; \
	  status=$$?; [ $$status -eq 0 ] && mv $@.new $@

# The used spares and the changed wires over the capture buffer
.PHONY: picture-metal-eco
picture-metal-eco: $(FINISH_DIR)/$(DESIGN_TOP)_metal_eco.png

$(FINISH_DIR)/$(DESIGN_TOP)_metal_eco.png: $(FINAL) $(METAL_ECO_DIR)/used_spares.txt $(METAL_ECO_DIR)/net_names.txt \
                                           flow/picture_metal_eco.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINISH_DIR)/$(DESIGN_TOP).def PICTURE=$@ \
	  ECO_CELLS=$(METAL_ECO_DIR)/used_spares.txt ECO_NETS=$(METAL_ECO_DIR)/net_names.txt \
	  PICTURE_UNIT=u_capture_buffer PICTURE_MARGIN=5 PICTURE_WIDTH=1600 \
	  $(OPENROAD) -gui -no_init -exit flow/picture_metal_eco.tcl \
	  > $(FINISH_DIR)/picture_metal_eco.log 2>&1 || { tail -20 $(FINISH_DIR)/picture_metal_eco.log; exit 1; }
	@grep '^picture:' $(FINISH_DIR)/picture_metal_eco.log

endif

ifneq ($(filter spares metal_eco,$(LAYOUT)),)

# The base layout's routed clock report; its final SPEF is already the
# sign-off's extraction.
$(CHECK_DIR)/clock_base.rpt: $(BASE_FINAL) $(BASE_SPEF) scripts/clock_report.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(BASE_FINAL) INPUT_SPEF=$(BASE_SPEF) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/clock_base.log scripts/clock_report.tcl

# Reach of every register and clock gate to a complete cluster
SPARE_FAR_1.4 = flow/spare_far.tsv
SPARE_FAR_1.5 = flow/spare_far_1.5.tsv
SPARE_FAR_2.0 = flow/spare_far_2.0.tsv
SPARE_FAR_3.0 = flow/spare_far_3.0.tsv
SPARE_FAR     = $(SPARE_FAR_$(RELEASE))

.PHONY: spare-reach
spare-reach: $(CHECK_DIR)/spare_reach.rpt

$(CHECK_DIR)/spare_reach.rpt: $(FINISH_DIR)/$(DESIGN_TOP).def $(SPARE_MIX) $(SPARE_FAR) scripts/spare_reach.py
	@mkdir -p $(@D)
	python3 scripts/spare_reach.py $(FINISH_DIR)/$(DESIGN_TOP).def --mix $(SPARE_MIX) --limit-um $(SPARE_REACH) \
	  --listed $(SPARE_FAR) --kinds-for u_capture_buffer > $@.new; status=$$?; \
	  grep -E '^(incomplete|FAIL|PASS)' $@.new | head -40; [ $$status -eq 0 ] && mv $@.new $@

# Every start net keeps its wiring, and every new net is a tie net or one
# of the listed nets of a metal-only fix
.PHONY: start-nets
start-nets: $(CHECK_DIR)/start_nets.rpt

START_NET_OPTIONS_spares    = --new spare_ --listed $(SPARE_DIR)/changed_nets.tsv
START_NET_OPTIONS_metal_eco = --listed $(METAL_ECO_LISTED)

$(CHECK_DIR)/start_nets.rpt: $(BASE_DEF) $(FINISH_DIR)/$(DESIGN_TOP).def scripts/start_nets.py \
                              $(if $(filter spares,$(LAYOUT)),$(SPARE_DIR)/changed_nets.tsv,$(METAL_ECO_LISTED))
	@mkdir -p $(@D)
	python3 scripts/start_nets.py $(BASE_DEF) $(FINISH_DIR)/$(DESIGN_TOP).def $(START_NET_OPTIONS_$(LAYOUT)) > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# The flow's slack against the sign-off's at every endpoint within
# GUARD_WINDOW ps of the worst, on this release's own sign-off run
GUARD_SIGNOFF ?= $(ROOT_BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
GUARD_WINDOW  ?= 40

.PHONY: guard-band
guard-band: $(CHECK_DIR)/guard_band.tsv

$(CHECK_DIR)/guard_band.tsv: $(FINAL) $(FINISH_DIR)/$(DESIGN_TOP).spef $(GUARD_SIGNOFF)/report.json scripts/guard_band.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(FINAL) INPUT_SPEF=$(FINISH_DIR)/$(DESIGN_TOP).spef SIGNOFF_DIR=$(GUARD_SIGNOFF) ENDPOINT_WINDOW=$(GUARD_WINDOW) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/guard_band.log scripts/guard_band.tcl
	@grep '^guard_band:' $(CHECK_DIR)/guard_band.log

endif

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------

finish: $(GDS)

FINISH_INPUT_flow  = $(ECOED)
FINISH_INPUT_patch = $(PATCHED)
FINISH_INPUT_swap  = $(SWAPPED)
FINISH_INPUT_spares = $(SPARED)
FINISH_INPUT_metal_eco = $(METAL_ECOED)
FINISH_INPUT       = $(FINISH_INPUT_$(LAYOUT))

# From release 1.3 on, the final SPEF is extracted again from the DEF as the
# sign-off extracts it and replaces the layout session's, whose wire and
# coupling capacitances differ from the sign-off's (tools/README.rst).
EXTRACT_SIGNOFF_1.3 = 1
EXTRACT_SIGNOFF_1.4 = 1
EXTRACT_SIGNOFF_1.5 = 1
EXTRACT_SIGNOFF_2.0-swap = 1
EXTRACT_SIGNOFF_2.0 = 1
EXTRACT_SIGNOFF_3.0-swap = 1
EXTRACT_SIGNOFF_3.0 = 1
EXTRACT_SIGNOFF     = $(or $(EXTRACT_SIGNOFF_$(RELEASE)),0)

# From release 1.4 on, the final stage's own report is timed on that SPEF.
SIGNOFF_REPORT_1.4 = 1
SIGNOFF_REPORT_1.5 = 1
SIGNOFF_REPORT_2.0 = 1
SIGNOFF_REPORT_3.0 = 1
SIGNOFF_REPORT     = $(or $(SIGNOFF_REPORT_$(RELEASE)),0)

# Parasitics of a DEF as the sign-off extracts them: DEF, SPEF and log. The
# date line is cleared, so that an unchanged layout gives the same file.
define extract_spef
@mkdir -p $(dir $(2))
INPUT_DEF=$(1) OUTPUT_SPEF=$(2) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/extract.tcl \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
sed -i '3s/^\*DATE .*/*DATE ""/' $(2)
endef

$(FINISH_DIR)/inputs.sha: $(FINISH_INPUT) flow/finish.tcl flow/extract.tcl $(FLOW_COMMON) \
                          $(if $(filter 1,$(SIGNOFF_REPORT)),flow/stage_report.tcl) FORCE
	$(call input_hash,$(COMMON_SETTINGS) $(FINISH_SETTINGS) EXTRACT_SIGNOFF)

$(FINAL): $(FINISH_DIR)/inputs.sha
	STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(FINISH_INPUT) $(PNR_RUN) $(PNR_LOG) $(FINISH_DIR)/finish.log flow/finish.tcl
	$(if $(filter 1,$(EXTRACT_SIGNOFF)),$(call extract_spef,$(FINISH_DIR)/$(DESIGN_TOP).def,$(FINISH_DIR)/$(DESIGN_TOP).spef,$(FINISH_DIR)/extract.log))
	$(if $(filter 1,$(SIGNOFF_REPORT)),STAGE_DIR=$(FINISH_DIR) INPUT_DB=$@ INPUT_SPEF=$(FINISH_DIR)/$(DESIGN_TOP).spef \
	  REPORT_NAME=$(DESIGN_TOP) $(PNR_RUN) $(PNR_LOG) $(FINISH_DIR)/report.log flow/stage_report.tcl)

# The GDS is written without time stamps, so that one layout gives one file.
$(GDS): $(FINAL) flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	  -rd design_def=$(FINISH_DIR)/$(DESIGN_TOP).def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)"

# The pictures are drawn by OpenROAD from the DEF. Labels and display
# controls need its GUI, which runs without a screen.
picture: $(FINISH_DIR)/$(DESIGN_TOP).png

# The GUI leaves out cells smaller than a pixel, so the layout is drawn at
# 0.25 um a pixel and then scaled down to 1,200 pixels wide.
$(FINISH_DIR)/$(DESIGN_TOP).png: $(FINAL) flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINISH_DIR)/$(DESIGN_TOP).def PICTURE=$(FINISH_DIR)/$(DESIGN_TOP)_full.png \
	  PICTURE_RESOLUTION=0.25 $(OPENROAD) -gui -no_init -exit flow/picture.tcl \
	  > $(FINISH_DIR)/picture.log 2>&1 || { tail -20 $(FINISH_DIR)/picture.log; exit 1; }
	convert $(FINISH_DIR)/$(DESIGN_TOP)_full.png -resize 1200x $@

# The ECO picture marks the cells listed in ECO_CELLS, one name a line. Its
# region is ECO_AREA (x0 y0 x1 y1 in um) or else their bounding box with
# ECO_MARGIN um around it. The picture is drawn on every call, so that a new
# region or list always takes effect.
ECO_CELLS  ?= $(PATCH_DIR)/eco_cells.txt
ECO_AREA   ?=
ECO_MARGIN ?= 5

.PHONY: picture-eco
picture-eco: $(FINISH_DIR)/$(DESIGN_TOP)_eco.png

$(FINISH_DIR)/$(DESIGN_TOP)_eco.png: $(FINAL) $(ECO_CELLS) flow/picture_eco.tcl FORCE
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINISH_DIR)/$(DESIGN_TOP).def PICTURE=$@ \
	  ECO_CELLS=$(ECO_CELLS) PICTURE_AREA="$(ECO_AREA)" PICTURE_MARGIN=$(ECO_MARGIN) PICTURE_WIDTH=1200 \
	  $(OPENROAD) -gui -no_init -exit flow/picture_eco.tcl \
	  > $(FINISH_DIR)/picture_eco.log 2>&1 || { tail -20 $(FINISH_DIR)/picture_eco.log; exit 1; }

# The swapped cells coloured by new flavour, with the SLVT cells left outside
# the clock tree
.PHONY: picture-swap
picture-swap: $(FINISH_DIR)/$(DESIGN_TOP)_swap.png

$(FINISH_DIR)/$(DESIGN_TOP)_swap.png: $(FINAL) $(SWAP_DIR)/swapped.tsv flow/picture_swap.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINISH_DIR)/$(DESIGN_TOP).def SWAPPED_CELLS=$(SWAP_DIR)/swapped.tsv \
	  PICTURE=$@ PICTURE_RESOLUTION=0.15 $(OPENROAD) -gui -no_init -exit flow/picture_swap.tcl \
	  > $(FINISH_DIR)/picture_swap.log 2>&1 || { tail -20 $(FINISH_DIR)/picture_swap.log; exit 1; }
	@grep '^picture:' $(FINISH_DIR)/picture_swap.log

# The spare clusters coloured by kind over the placed cells
.PHONY: picture-spares
picture-spares: $(FINISH_DIR)/$(DESIGN_TOP)_spares.png

$(FINISH_DIR)/$(DESIGN_TOP)_spares.png: $(FINAL) flow/picture_spares.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINISH_DIR)/$(DESIGN_TOP).def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.15 $(OPENROAD) -gui -no_init -exit flow/picture_spares.tcl \
	  > $(FINISH_DIR)/picture_spares.log 2>&1 || { tail -20 $(FINISH_DIR)/picture_spares.log; exit 1; }
	@grep '^picture:' $(FINISH_DIR)/picture_spares.log

# ----------------------------------------------------------------------------
# Hand-off views: LEF, Liberty per corner, standalone SDC, pin and macro tables
# ----------------------------------------------------------------------------

VIEW_DIR     = $(BUILD)/views
VIEW_WORK    = $(BUILD)/views_work
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
VIEW_SDC     = $(VIEW_WORK)/$(DESIGN_TOP)_func_model.sdc
FINAL_SPEF   = $(FINISH_DIR)/$(DESIGN_TOP).spef
FINAL_DEF    = $(FINISH_DIR)/$(DESIGN_TOP).def

# Each mode's hand-off SDC is written from the product's constraints of that
# mode, and read back against the clock periods of the product's limits.
VIEW_MODE_SDC_func  = $(SDC_FUNC)
VIEW_MODE_SDC_shift = $(SDC_SHIFT)
VIEW_LIMITS         = signoff/$(DESIGN_TOP)$(if $(PRODUCT),_$(PRODUCT)).limits.toml
view_mode           = $(firstword $(subst _, ,$(1)))

VIEW_MODE_CORNERS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
STANDALONE_SDC    = $(foreach name,$(VIEW_MODE_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(name).sdc)
VIEW_TABLES       = $(VIEW_DIR)/$(DESIGN_TOP)_pins.csv $(VIEW_DIR)/$(DESIGN_TOP)_macros.csv
SDC_COMPARE       = $(VIEW_WORK)/sdc_compare.rpt

SPARE_TABLE = $(if $(filter spares metal_eco,$(LAYOUT)),$(VIEW_DIR)/$(DESIGN_TOP)_spares.csv)

VIEWS = $(VIEW_DIR)/$(DESIGN_TOP).lef \
        $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib) \
        $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.v .spef .gds) \
        $(STANDALONE_SDC) $(VIEW_TABLES) $(SPARE_TABLE)

# Releases 1.0 and 1.1 were handed off with port delays counted from the
# mean clock arrival, which the flow's timing does not use, so only the
# newest release holds its SDC to the comparison with the flow.
SDC_REFERENCE_1.0 = mean
SDC_REFERENCE_1.1 = mean
SDC_REFERENCE_1.2 = register
SDC_REFERENCE_1.3 = register
SDC_REFERENCE_1.4 = register
SDC_REFERENCE_1.5 = register
SDC_REFERENCE_2.0 = register
SDC_REFERENCE_3.0 = register
SDC_REFERENCE     = $(SDC_REFERENCE_$(RELEASE))

# Releases 1.0 to 1.2 were handed off with the layout session's extraction,
# and their SDC was compared with the flow's timing on it (final). From
# release 1.3 on, the SDC is written and compared on a reference SPEF that
# is extracted from the final DEF as the sign-off extracts it (signoff),
# apart from the hand-off SPEF.
SPEF_REFERENCE_1.0 = final
SPEF_REFERENCE_1.1 = final
SPEF_REFERENCE_1.2 = final
SPEF_REFERENCE_1.3 = signoff
SPEF_REFERENCE_1.4 = signoff
SPEF_REFERENCE_1.5 = signoff
SPEF_REFERENCE_2.0 = signoff
SPEF_REFERENCE_3.0 = signoff
SPEF_REFERENCE     = $(SPEF_REFERENCE_$(RELEASE))
REFERENCE_SPEF     = $(if $(filter signoff,$(SPEF_REFERENCE)),$(VIEW_WORK)/$(DESIGN_TOP)_signoff.spef,$(FINAL_SPEF))

views: $(VIEWS) $(VIEW_WORK)/sdc_readback.rpt $(VIEW_WORK)/figures.txt \
       $(if $(filter register,$(SDC_REFERENCE)),$(SDC_COMPARE))

# The views of the base release beside those of the ECO: the LEF, the pin
# order and the macro placement must not change. A derived product is
# compared with the views of release 1.5.
VIEW_BASE_RELEASE = $(if $(PRODUCT),1.5,$(BASE_RELEASE))
BASE_VIEWS = $(RELEASE_BUILD_$(VIEW_BASE_RELEASE))/views

# The compact outline moves every pin and macro, so it keeps only release
# 1.5's pin direction, edge and order, and its LEF is compared class by class.
VIEWS_MOVED_compact = 1
VIEWS_MOVED = $(VIEWS_MOVED_$(PRODUCT))
SAME_VIEWS  = $(if $(VIEWS_MOVED),,$(DESIGN_TOP).lef $(DESIGN_TOP)_pins.csv $(DESIGN_TOP)_macros.csv)
SAME_ORDER  = $(if $(VIEWS_MOVED),$(DESIGN_TOP)_pins.csv)
LEF_CHANGES = $(if $(VIEWS_MOVED),$(VIEW_WORK)/lef_changes.rpt)
LEF_COMPARE = $(if $(LEF_CHANGES),python3 scripts/lef_changes.py $(BASE_VIEWS)/$(DESIGN_TOP).lef \
              $(VIEW_DIR)/$(DESIGN_TOP).lef > $(LEF_CHANGES) || status=1; cat $(LEF_CHANGES); )

base-views: $(if $(PRODUCT),,$(BASE_FINAL))
	$(MAKE) --no-print-directory RELEASE=$(VIEW_BASE_RELEASE) BUILD=$(RELEASE_BUILD_$(VIEW_BASE_RELEASE)) views

view-changes: $(VIEW_WORK)/view_changes.rpt

$(VIEW_WORK)/view_changes.rpt: base-views $(VIEWS) scripts/view_changes.py $(if $(LEF_CHANGES),scripts/lef_changes.py)
	python3 scripts/view_changes.py --old $(BASE_VIEWS) --new $(VIEW_DIR) $(if $(SAME_VIEWS),--same $(SAME_VIEWS)) \
	  $(if $(SAME_ORDER),--same-order $(SAME_ORDER) )$(if $(filter 1.4,$(RELEASE)),--added $(notdir $(SPARE_TABLE))) > $@; \
	  status=$$?; cat $@; $(LEF_COMPARE)exit $$status

# The netlist, the DEF and the SPEF come from the same stage as the final database.
$(FINISH_DIR)/$(DESIGN_TOP).v $(FINAL_DEF) $(FINAL_SPEF): $(FINAL)

# The reference SPEF is extracted once, from the final DEF, whatever SPEF the
# final stage wrote.
$(VIEW_WORK)/reference.sha: $(FINAL_DEF) flow/extract.tcl FORCE
	$(call input_hash,$(COMMON_SETTINGS) EXTRACT_CUT_RESISTANCE RCX_RULES)

$(VIEW_WORK)/$(DESIGN_TOP)_signoff.spef: $(VIEW_WORK)/reference.sha
	$(call extract_spef,$(FINAL_DEF),$@,$(VIEW_WORK)/extract.log)

# The timing models are written from the functional constraints without
# set_driving_cell, so that no port driver enters their arcs.
$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "FAIL set_driving_cell left in $@"; exit 1; fi

$(VIEW_WORK)/inputs.sha: $(FINAL) $(FINAL_SPEF) $(VIEW_SDC) flow/views.tcl FORCE
	$(call input_hash,$(COMMON_SETTINGS))

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_WORK)/inputs.sha
	VIEW=abstract STAGE_DIR=$(VIEW_DIR) INPUT_DB=$(FINAL) \
	  $(PNR_RUN) $(PNR_LOG) $(VIEW_WORK)/abstract.log flow/views.tcl

# Each corner is written in a session of its own.
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_WORK)/inputs.sha
	VIEW=$* STAGE_DIR=$(VIEW_DIR) INPUT_DB=$(FINAL) INPUT_SPEF=$(FINAL_SPEF) VIEW_SDC=$(VIEW_SDC) \
	  $(PNR_RUN) $(PNR_LOG) $(VIEW_WORK)/$*.log flow/views.tcl

$(VIEW_DIR)/$(DESIGN_TOP).%: $(FINISH_DIR)/$(DESIGN_TOP).%
	@mkdir -p $(@D)
	cp $< $@

# Standalone SDC, one for each mode and corner: the port budgets are resolved
# against the clock arrival at the constraints' reference register, measured
# on the final layout in a session a corner as the sign-off reads them. The
# same session writes the flow's slack at every port. A warning other than the
# kit's Liberty notes (STA-1212) fails the rule, because a SPEF net that the
# DEF lacks, for example, means that another layout was timed.
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc $(VIEW_WORK)/flow_slack_%.csv: $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_DEF) $(REFERENCE_SPEF) \
                   scripts/standalone_sdc.tcl scripts/port_slack.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	MODE_SDC=$(VIEW_MODE_SDC_$(call view_mode,$*)) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  OUTPUT_SDC=$(VIEW_DIR)/$(DESIGN_TOP)_$*.sdc FLOW_SLACK=$(VIEW_WORK)/flow_slack_$*.csv SDC_REFERENCE=$(SDC_REFERENCE) \
	  INPUT_DEF=$(FINAL_DEF) INPUT_SPEF=$(REFERENCE_SPEF) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/standalone_sdc.tcl \
	  > $(VIEW_WORK)/standalone_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/standalone_$*.log; exit 1; }
	@grep '^standalone_sdc:' $(VIEW_WORK)/standalone_$*.log
	@if grep -v 'STA-1212' $(VIEW_WORK)/standalone_$*.log | grep -E 'WARNING|ERROR' | head -5 | grep .; then \
	  echo "FAIL standalone_$*: warnings in the timer session"; exit 1; fi

# Each standalone SDC is read back in a fresh session on the netlist and SPEF
# of the views, and each clock's period as read is held to the period that
# the product's limits give its mode. The log stays in the work folder, also
# when the check fails.
$(VIEW_WORK)/readback_%.rpt $(VIEW_WORK)/handoff_slack_%.csv: $(VIEW_DIR)/$(DESIGN_TOP)_%.sdc $(VIEW_DIR)/$(DESIGN_TOP).v \
                             $(VIEW_DIR)/$(DESIGN_TOP).spef scripts/sdc_readback.tcl scripts/sdc_readback.py \
                             scripts/port_slack.tcl $(VIEW_LIMITS)
	python3 scripts/sdc_readback.py --timer "$(OPENROAD) -threads $(THREADS) -no_init -exit" --sdc $< \
	  --corner $(lastword $(subst _, ,$*)) --mode $(call view_mode,$*) --limits $(VIEW_LIMITS) \
	  --views $(VIEW_DIR) --log $(VIEW_WORK)/readback_$*.log \
	  --port-slack $(VIEW_WORK)/handoff_slack_$*.csv > $(VIEW_WORK)/readback_$*.rpt; \
	  status=$$?; cat $(VIEW_WORK)/readback_$*.rpt; exit $$status

$(VIEW_WORK)/sdc_readback.rpt: $(foreach name,$(VIEW_MODE_CORNERS),$(VIEW_WORK)/readback_$(name).rpt)
	cat $^ > $@

# Every port of the read-back against the reference timing, in each mode and
# corner. A hand-off slack more than 1 ps above the reference fails, as does
# a port that only one side lists or times.
.PHONY: sdc-compare
sdc-compare: $(SDC_COMPARE)

$(SDC_COMPARE): $(foreach name,$(VIEW_MODE_CORNERS),$(VIEW_WORK)/flow_slack_$(name).csv \
                $(VIEW_WORK)/handoff_slack_$(name).csv) scripts/sdc_compare.py
	python3 scripts/sdc_compare.py --flow $(VIEW_WORK) --handoff $(VIEW_WORK) --reference $(SPEF_REFERENCE) > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Pin order and macro placement, read from the final database
$(VIEW_TABLES) &: $(FINAL) scripts/handoff_tables.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	INPUT_DB=$(FINAL) VIEW_DIR=$(VIEW_DIR) \
	  $(PNR_RUN) $(PNR_LOG) $(VIEW_WORK)/tables.log scripts/handoff_tables.tcl

# Spare cells of the final DEF: place, kind, flavour and tie nets
$(VIEW_DIR)/$(DESIGN_TOP)_spares.csv: $(FINAL_DEF) $(SPARE_MIX) scripts/spare_table.py scripts/spare_reach.py
	@mkdir -p $(@D)
	python3 scripts/spare_table.py $(FINAL_DEF) --mix $(SPARE_MIX) > $@

# Figures of the integration notes, read from the views
$(VIEW_WORK)/figures.txt: $(VIEWS) $(VIEW_WORK)/sdc_readback.rpt scripts/view_figures.py
	python3 scripts/view_figures.py --views $(VIEW_DIR) --top $(DESIGN_TOP) \
	  --readback $(VIEW_WORK)/sdc_readback.rpt > $@; \
	  status=$$?; cat $@; exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

checks: $(CHECK_DIR)/targets.rpt $(CHECK_DIR)/constrained.rpt $(CHECK_DIR)/clock.rpt

$(CHECK_DIR)/targets.rpt: $(PLACED) scripts/target_check.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(PLACED) REPORT=$@ $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/targets.log scripts/target_check.tcl

$(CHECK_DIR)/clock.rpt: $(CLOCKED) scripts/clock_report.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(CLOCKED) REPORT=$@ $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/clock.log scripts/clock_report.tcl

# An endpoint that both modes leave untimed fails the check.
$(CHECK_DIR)/constrained.rpt: $(PLACED) $(SDC_FUNC) $(SDC_SHIFT) scripts/unconstrained.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(PLACED) SDC_MODE=$(SDC_FUNC) REPORT=$(CHECK_DIR)/untimed_func.txt \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/untimed_func.log scripts/unconstrained.tcl
	INPUT_DB=$(PLACED) SDC_MODE=$(SDC_SHIFT) REPORT=$(CHECK_DIR)/untimed_shift.txt \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/untimed_shift.log scripts/unconstrained.tcl
	LC_ALL=C comm -12 $(CHECK_DIR)/untimed_func.txt $(CHECK_DIR)/untimed_shift.txt > $@
	@if [ -s $@ ]; then echo "FAIL endpoints untimed in every mode:"; head -20 $@; exit 1; \
	  else echo "PASS every endpoint is timed in some mode"; fi

# The clock report again on the routed tree, and the trunk's wires per layer
clock-final: $(CHECK_DIR)/clock_final.rpt $(CHECK_DIR)/trunk_layers.rpt

$(CHECK_DIR)/clock_final.rpt: $(FINAL) $(FINAL_SPEF) scripts/clock_report.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(FINAL) INPUT_SPEF=$(FINAL_SPEF) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/clock_final.log scripts/clock_report.tcl

$(CHECK_DIR)/trunk_layers.rpt: $(FINAL) scripts/trunk_layers.py
	@mkdir -p $(@D)
	python3 scripts/trunk_layers.py $(FINISH_DIR)/$(DESIGN_TOP).def > $@ || { cat $@; exit 1; }
	cat $@

bus-slack: $(CHECK_DIR)/bus_slack.rpt

# Slack is reported here and judged by the sign-off. The check fails only
# when a segment matches no register, has no timed path, or has wire that
# does not join a driver to its load. Each corner is a session of its own.
$(CHECK_DIR)/bus_%.tsv: $(FINAL) $(FINAL_SPEF) $(SDC_FUNC) scripts/bus_slack.tcl
	@mkdir -p $(@D)
	TIMING_CORNER=$* INPUT_DB=$(FINAL) INPUT_SPEF=$(FINAL_SPEF) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/bus_$*.log scripts/bus_slack.tcl > /dev/null

# The report ends with the tables of the bus plan, ready to paste.
$(CHECK_DIR)/bus_slack.rpt: $(CHECK_DIR)/bus_slow.tsv $(CHECK_DIR)/bus_fast.tsv scripts/bus_tables.py
	python3 scripts/bus_tables.py $(CHECK_DIR)/bus_slow.tsv $(CHECK_DIR)/bus_fast.tsv > $@; \
	  status=$$?; tail -1 $@; exit $$status

worst-paths: $(CHECK_DIR)/worst_paths.rpt

# Each section is timed in a session of its own, with one corner loaded. The
# stem of a section is check_mode_corner.
PATH_SECTIONS = setup_func_slow hold_func_fast hold_shift_fast

$(CHECK_DIR)/paths_%.rpt: $(FINAL) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) scripts/worst_paths.tcl
	@mkdir -p $(@D)
	TIMING_CHECK=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(word 2,$(subst _, ,$*)) \
	  TIMING_CORNER=$(word 3,$(subst _, ,$*)) INPUT_DB=$(FINAL) INPUT_SPEF=$(FINAL_SPEF) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/paths_$*.log scripts/worst_paths.tcl

$(CHECK_DIR)/worst_paths.rpt: $(foreach section,$(PATH_SECTIONS),$(CHECK_DIR)/paths_$(section).rpt)
	cat $^ > $@
	@grep -h '^PASS' $^

# Slack of the registers that an ECO changed, in the base layout and in the
# ECO's own
ECO_PINS_1.1 = u_capture_buffer.gap_count*/D
ECO_PINS_1.2 = u_weight_history.strobe_*/D u_weight_history.strobe_*/SI
ECO_REGISTERS_1.2 = u_weight_history.strobe_q$$_SDFF_PP0_ u_weight_history.strobe_last_q$$_SDFF_PP0_

eco-slack: $(CHECK_DIR)/eco_slack.rpt

$(CHECK_DIR)/eco_slack.rpt: $(FINAL) $(FINAL_SPEF) $(BASE_FINAL) $(BASE_SPEF) scripts/endpoint_slack.tcl
	@mkdir -p $(@D)
	ENDPOINTS='$(ECO_PINS_$(RELEASE))' INPUT_DB=$(BASE_FINAL) INPUT_SPEF=$(BASE_SPEF) \
	  REPORT=$(CHECK_DIR)/eco_slack_$(BASE_RELEASE).rpt \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/eco_slack_$(BASE_RELEASE).log scripts/endpoint_slack.tcl
	ENDPOINTS='$(ECO_PINS_$(RELEASE))' REGISTERS='$(ECO_REGISTERS_$(RELEASE))' \
	  INPUT_DB=$(FINAL) INPUT_SPEF=$(FINAL_SPEF) REPORT=$(CHECK_DIR)/eco_slack_$(RELEASE).rpt \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/eco_slack_$(RELEASE).log scripts/endpoint_slack.tcl
	cat $(CHECK_DIR)/eco_slack_$(BASE_RELEASE).rpt $(CHECK_DIR)/eco_slack_$(RELEASE).rpt > $@
	cat $@

# Setup slack of the placed layout by path class, with the counts below 0
# and below -40 ps, under ideal clocks as placement times it. The window
# takes in every endpoint.
.PHONY: path-classes
path-classes: $(CHECK_DIR)/path_classes.rpt

$(CHECK_DIR)/path_classes.rpt: $(PLACED) $(SDC_FUNC) scripts/path_classes.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(PLACED) WINDOW=1000 REPORT=$@ $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/path_classes.log scripts/path_classes.tcl
	cat $@

# A trial floorplan judged on its placement before the clock tree: cell
# density of each region's placeable area and a global route with the route
# stage's settings, whose congestion report lies beside the report.
.PHONY: floorplan-trial
floorplan-trial: $(CHECK_DIR)/floorplan_trial.rpt

$(CHECK_DIR)/floorplan_trial.rpt: $(PLACED) scripts/floorplan_trial.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(PLACED) REPORT=$@ $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/floorplan_trial.log scripts/floorplan_trial.tcl
	@grep -E 'GRT-9010|GRT-9011' $(CHECK_DIR)/floorplan_trial.log

# Static IR drop of the placed layout, an estimate before routing for
# choosing the grid's strap pitches. The block draws the workload's power
# of its product's sign-off (release 1.5 in run R23, the 1.25 GHz grade in
# run R26), with the macro estimates of its limits file.
IR_POWER_MW      = $(or $(IR_POWER_MW_$(PRODUCT)),159.51)
IR_POWER_MW_1g25 = 181.08
IR_LIMITS        = signoff/$(DESIGN_TOP)$(if $(PRODUCT),_$(PRODUCT)).limits.toml

.PHONY: ir-trial
ir-trial: $(CHECK_DIR)/ir_trial.rpt

$(CHECK_DIR)/ir_trial.rpt: $(PLACED) $(IR_LIMITS) scripts/ir_trial.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(PLACED) POWER_MW=$(IR_POWER_MW) LIMITS=$(IR_LIMITS) REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/ir_trial.log scripts/ir_trial.tcl
	cat $@

# Each derived product's limits, as its sign-off configuration includes
# them, equal the specification's but for its own items: the functional
# period and the two SRAM estimates of the 1.25 GHz grade, the die-area goal
# of the compact outline. Every product is compared before the target fails.
LIMITS_PRODUCTS       = 1g25 compact
LIMITS_CONFIG_1g25    = signoff/$(DESIGN_TOP)_1g25.toml
LIMITS_CONFIG_compact = signoff/$(DESIGN_TOP)_compact.toml
LIMITS_DIFFER_1g25    = timing.clock[clk|func].period_ns power.macro_mw.fakeram7_64x256 power.macro_mw.fakeregfile_128x64
LIMITS_DIFFER_compact = goal[die_area_um2].max

.PHONY: limits-compare
limits-compare:
	@status=0; $(foreach product,$(LIMITS_PRODUCTS),\
	  echo "limits-compare $(product): $(LIMITS_CONFIG_$(product))"; \
	  python3 scripts/limits_compare.py signoff/$(DESIGN_TOP).limits.toml $(LIMITS_CONFIG_$(product)) \
	    $(foreach item,$(LIMITS_DIFFER_$(product)),--differ '$(item)') || status=1;) \
	  exit $$status

utilization: $(CHECK_DIR)/utilization.rpt

$(CHECK_DIR)/utilization.rpt: $(FINAL) scripts/utilization.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(FINAL) REPORT=$@ $(PNR_RUN) $(PNR_LOG) $(CHECK_DIR)/utilization.log scripts/utilization.tcl

# ----------------------------------------------------------------------------
# Power by unit and class, leakage at each corner
# ----------------------------------------------------------------------------

SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_DIR  = $(ROOT_BUILD)/signoff/$(SIGNOFF_NAME)
POWER_LIMITS = signoff/$(DESIGN_TOP).limits.toml

.PHONY: power-table leakage

# The workload's power of the last whole sign-off run of this release, by
# unit, class, flavour and kind. The sums must equal the sign-off's figures.
power-table: $(CHECK_DIR)/power_table.rpt

$(CHECK_DIR)/power_table.rpt: $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/power/instances.tsv \
                              $(FINISH_DIR)/$(DESIGN_TOP).v $(POWER_LIMITS) scripts/power_table.py scripts/power_cells.py
	@mkdir -p $(@D)
	python3 scripts/power_table.py $(SIGNOFF_DIR) --netlist $(FINISH_DIR)/$(DESIGN_TOP).v \
	  --liberty "$(LIB_TYPICAL) $(MACRO_LIBS)" --limits $(POWER_LIMITS) > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Standard-cell leakage of the final netlist at SS and TT, from the Liberty
# of each corner, and its reduction against the base release's netlist
LEAKAGE_BEFORE ?= $(if $(BASE_RELEASE),$(BASE_V))

leakage: $(CHECK_DIR)/leakage.rpt

$(CHECK_DIR)/leakage.rpt: $(FINISH_DIR)/$(DESIGN_TOP).v $(LEAKAGE_BEFORE) scripts/leakage_corners.py scripts/power_cells.py
	@mkdir -p $(@D)
	python3 scripts/leakage_corners.py $(FINISH_DIR)/$(DESIGN_TOP).v --corner SS "$(LIB_SLOW)" \
	  --corner TT "$(LIB_TYPICAL)" --macro-liberty "$(MACRO_LIBS)" \
	  $(if $(LEAKAGE_BEFORE),--before $(LEAKAGE_BEFORE)) $(if $(filter spares metal_eco,$(LAYOUT)),--group 'spare=spare_*') > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

equiv: $(PLACED)
	$(EQUIV_RUN) $(PLACE_DIR)/place.v $(EQUIV_DIR)

# The final routed netlist against the RTL, scan outputs off and scan_en at 0
equiv-final: $(FINAL) $(NETLIST)
	$(EQUIV_RUN) $(FINISH_DIR)/$(DESIGN_TOP).v $(EQUIV_DIR)/final

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def

# ----------------------------------------------------------------------------
# Own simulations: four-state after reset, scan shift through every chain
# ----------------------------------------------------------------------------

four-state: $(NETLIST) $(RTL_FILES)
	python3 scripts/four_state.py --netlist $(NETLIST) --rtl-dir $(RTL_DIR) --build $(BUILD)/checks_own/four_state

scan-shift: $(PLACED)
	python3 scripts/scan_shift.py $(PLACE_DIR)/place.v --chains $(SCAN_CHAINS) --build $(BUILD)/checks_own/scan

# The same checks on the final netlist, with the SLVT share, the routed clock
# report, the bus and worst path reports, the utilization and the proof of
# the final netlist
LAYOUT_CHECKS_swap   = $(CHECK_DIR)/clock_base.rpt leakage picture-swap
LAYOUT_CHECKS_spares = $(CHECK_DIR)/clock_base.rpt leakage picture-spares spare-reach start-nets
LAYOUT_CHECKS_metal_eco = $(CHECK_DIR)/clock_base.rpt leakage picture-metal-eco spare-reach start-nets mask-changes
LAYOUT_CHECKS        = $(LAYOUT_CHECKS_$(LAYOUT))

own-checks: $(GDS) checks clock-final bus-slack worst-paths utilization equiv-final $(LAYOUT_CHECKS) \
            $(if $(PRODUCT),pin-file-check)
	python3 scripts/four_state.py --no-rtl --netlist $(FINISH_DIR)/$(DESIGN_TOP).v --build $(BUILD)/checks_own/four_state_final
	python3 scripts/scan_shift.py $(FINISH_DIR)/$(DESIGN_TOP).v --chains $(SCAN_CHAINS) --build $(BUILD)/checks_own/scan_final
	python3 scripts/cell_share.py $(FINISH_DIR)/$(DESIGN_TOP).v --max-slvt $(SLVT_MAX_SHARE)

# ----------------------------------------------------------------------------
# Reference model: cases regenerated and compared, then the model report
# ----------------------------------------------------------------------------

MODEL_PYTHON ?= python3
MODEL_DIR     = $(BUILD)/model

.PHONY: model
model:
	rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)/cases
	$(MODEL_PYTHON) model/make_cases.py --out $(MODEL_DIR)/cases > $(MODEL_DIR)/make_cases.log || { cat $(MODEL_DIR)/make_cases.log; exit 1; }
	$(MODEL_PYTHON) tests/make_bench_cases.py --out $(MODEL_DIR)/cases > $(MODEL_DIR)/make_bench_cases.log || { cat $(MODEL_DIR)/make_bench_cases.log; exit 1; }
	diff -r --brief tests/cases $(MODEL_DIR)/cases || { echo "FAIL the regenerated cases differ from tests/cases"; exit 1; }
	$(MODEL_PYTHON) model/nulling_model.py --cases tests/cases --range-check 20000

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# The test command of the repository: function checks of the sign-off on
# the RTL of release 1.5, the limits of both derived products, the 1.25 GHz
# grade's bench, the compact outline's configuration and design (its bench
# is release 1.5's), the benches of releases 1.4, 1.1 and 1.0 with their
# listed misses, the flow through placement with its checks on the shipped
# RTL for both products (2.0-flow, then 3.0-flow) and on release 1.0's RTL
# for the frozen flow, the four-state simulation, the scan shift on each
# placed netlist and the model. Each step line gives the time since the
# start, and the summary counts the steps that ran.
CI_STEPS = "$(MAKE) model" \
           "signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci" \
           "$(MAKE) --no-print-directory limits-compare" \
           "signoff run signoff/$(DESIGN_TOP)_1g25.toml --only lock,design,bench --out $(BUILD)/signoff/ci-release-2.0" \
           "signoff run signoff/$(DESIGN_TOP)_compact.toml --only lock,design --out $(BUILD)/signoff/ci-release-3.0" \
           "$(MAKE) --no-print-directory RELEASE=1.4 rtl" \
           "signoff run signoff/$(DESIGN_TOP)_eco4.toml --only bench --out $(BUILD)/signoff/ci-release-1.4" \
           "$(MAKE) --no-print-directory RELEASE=1.1 rtl" \
           "signoff run signoff/$(DESIGN_TOP)_eco.toml --only bench --out $(BUILD)/signoff/ci-release-1.1" \
           "$(MAKE) --no-print-directory RELEASE=1.0 rtl" \
           "signoff run signoff/$(DESIGN_TOP).toml --only bench --out $(BUILD)/signoff/ci-release-1.0" \
           "RELEASE=2.0-flow BUILD=$(RELEASE_BUILD_2.0-flow) bash scripts/ci_flow.sh" \
           "RELEASE=3.0-flow BUILD=$(RELEASE_BUILD_3.0-flow) bash scripts/ci_flow.sh" \
           "RELEASE=1.0 BUILD=$(RELEASE_BUILD_1.0) bash scripts/ci_flow.sh" \
           "$(MAKE) four-state" \
           "$(MAKE) --no-print-directory RELEASE=2.0-flow BUILD=$(RELEASE_BUILD_2.0-flow) scan-shift" \
           "$(MAKE) --no-print-directory RELEASE=3.0-flow BUILD=$(RELEASE_BUILD_3.0-flow) scan-shift" \
           "$(MAKE) --no-print-directory RELEASE=1.0 BUILD=$(RELEASE_BUILD_1.0) scan-shift"

ci: rtl
	@passed=0; start=$$(date +%s); \
	elapsed() { seconds=$$(($$(date +%s) - start)); printf '%d:%02d' $$((seconds / 60)) $$((seconds % 60)); }; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$((passed + 1)) at $$(elapsed): $$step"; \
	  if ! eval "$$step"; then echo "ci: $$passed passed, 1 failed at $$(elapsed): $$step"; exit 1; fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed in $$(elapsed)"

# A full rebuild to GDS, the own checks, then the whole sign-off run.
# SIGNOFF_OPTIONS passes --record or --release to the sign-off.
SIGNOFF_OPTIONS ?=

# The sign-off of an ECO release reads the view changes against its base.
ifneq ($(LAYOUT),flow)
SIGNOFF_INPUTS = view-changes
endif

signoff: own-checks picture views rtl $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINISH_DIR) \
	       $(CHECK_DIR) $(EQUIV_DIR) $(ECO_DIR) $(VIEW_DIR) $(VIEW_WORK)
