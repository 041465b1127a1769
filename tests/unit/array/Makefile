# ============================================================================
# Makefile : array unit bench, Verilator
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/array
PES      ?= 1
PE_DIR   ?= $(ROOT)/rtl
THREADS  ?= 4
CASES    ?= $(shell awk '!/^#/ && NF {print $$1}' $(ROOT)/tests/cases/index.txt)
OVERLAP  ?= two_beams

OUTPUT   := $(BUILD)/pes$(PES)
BINARY   := $(OUTPUT)/array_tb

SOURCES  := $(ROOT)/rtl/nulling_pkg.sv \
            $(ROOT)/tb/bench_probe_pkg.sv \
            $(ROOT)/tb/models/fakeregfile_128x64.sv \
            ICGx1_ASAP7_75t_R.sv \
            $(ROOT)/rtl/clock_gate.sv \
            $(ROOT)/rtl/regfile_128x64.sv \
            $(ROOT)/rtl/scheduler.sv \
            $(ROOT)/rtl/factor_store.sv \
            $(ROOT)/rtl/flush_unit.sv \
            array_tb.sv

.PHONY: all run build clean

all: run

build: $(BINARY)

$(BINARY): $(SOURCES) $(wildcard $(PE_DIR)/*.sv)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module array_tb -GINTERNAL_PES=$(PES) -y $(PE_DIR) \
	  --Mdir $(OUTPUT) -o array_tb $(SOURCES)

# Every case runs even after a failure, and the summary lists the failures
run: $(BINARY)
	@failed=""; \
	for name in $(CASES); do \
	  (cd $(ROOT) && $(BINARY) +case=$$name) | tee $(OUTPUT)/$$name.log | grep '^UNIT'; \
	  if ! grep -q "^UNIT PASS" $(OUTPUT)/$$name.log || grep -q "^UNIT FAIL" $(OUTPUT)/$$name.log; then \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	for name in $(OVERLAP); do \
	  (cd $(ROOT) && $(BINARY) +case=$$name +overlap) | tee $(OUTPUT)/$$name.overlap.log | grep '^UNIT'; \
	  if ! grep -q "^UNIT PASS" $(OUTPUT)/$$name.overlap.log || grep -q "^UNIT FAIL" $(OUTPUT)/$$name.overlap.log; then \
	    failed="$$failed $$name+overlap"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "array unit bench failed:$$failed"; exit 1; fi; \
	echo "array unit bench passed at $(PES) internal PE(s)"

clean:
	rm -rf $(OUTPUT)
