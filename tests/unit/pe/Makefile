# ============================================================================
# Makefile : PE unit tests against the fixed-point model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit/pe
PYTHON    ?= python3
VERILATOR ?= verilator
VECTORS   ?= 20000
SEED      ?= 1

PACKAGE   := $(ROOT)/rtl/nulling_pkg.sv
MODEL     := $(ROOT)/model/nulling_model.py
LINT      := -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL

.PHONY: all internal boundary lint clean

all: lint internal boundary

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

$(BUILD)/vectors/internal.hex $(BUILD)/vectors/boundary.hex &: make_vectors.py $(MODEL)
	$(PYTHON) make_vectors.py --output $(BUILD)/vectors --count $(VECTORS) --seed $(SEED)

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

$(BUILD)/internal/Vinternal_pe_tb: $(PACKAGE) $(ROOT)/rtl/internal_pe.sv internal_pe_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary -j 4 -Wno-fatal -Wno-WIDTH --top-module internal_pe_tb -Mdir $(BUILD)/internal $^

$(BUILD)/boundary/Vboundary_pe_tb: $(PACKAGE) $(ROOT)/rtl/boundary_pe.sv boundary_pe_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary -j 4 -Wno-fatal -Wno-WIDTH --top-module boundary_pe_tb -Mdir $(BUILD)/boundary $^

define run_bench
	$(BUILD)/$(1)/V$(1)_pe_tb +vectors=$(BUILD)/vectors/$(1).hex +count=$$(cat $(BUILD)/vectors/$(1).count) \
	  > $(BUILD)/$(1).log
	grep -E "BENCH|match" $(BUILD)/$(1).log
	grep -q "^BENCH PASS" $(BUILD)/$(1).log
	! grep -q "BENCH FAIL" $(BUILD)/$(1).log
endef

internal: $(BUILD)/internal/Vinternal_pe_tb $(BUILD)/vectors/internal.hex
	$(call run_bench,internal)

boundary: $(BUILD)/boundary/Vboundary_pe_tb $(BUILD)/vectors/boundary.hex
	$(call run_bench,boundary)

lint:
	$(VERILATOR) --lint-only $(LINT) $(PACKAGE) $(ROOT)/rtl/internal_pe.sv --top-module internal_pe
	$(VERILATOR) --lint-only $(LINT) $(PACKAGE) $(ROOT)/rtl/boundary_pe.sv --top-module boundary_pe

clean:
	rm -rf $(BUILD)
