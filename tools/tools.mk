# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================

# Layout results repeat exactly only at one thread count.
THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
export SYNTH_EFFORT ?= medium

# ----------------------------------------------------------------------------
# Place and route (laypnr)
# ----------------------------------------------------------------------------

PNR           = laypnr
PNR_RUN       = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG       = -log
LOG_CHECK     = tools/check_log.sh

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------

SIM           = poppy
SIM_RUN       = $(SIM) sim

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------

EQUIV         = eqcheck
EQUIV_RUN     = tools/equiv.sh
ECO_POINTS_RUN = tools/eco_points.sh
ECO_DIFF_RUN   = tools/eco_diff.sh
export EQUIV_BUDGET_S ?= 1500

# ----------------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------------

OPENROAD      = openroad
KLAYOUT       = klayout

# ----------------------------------------------------------------------------
# Hooks sourced by the layout stages
# ----------------------------------------------------------------------------

export CTS_TRUNK_HOOK   = tools/hooks/cts_trunk.tcl
export ROUTE_CHECK_HOOK = tools/hooks/route_check.tcl

# laypnr's tree builder spends skew on data paths unless it is bounded (ps).
export CTS_TOOL_OPTIONS = -max_skew 40
