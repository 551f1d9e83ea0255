SIGNOFF_CONFIG = signoff/courser_spa.toml
SIGNOFF_JOBS ?= 8

.PHONY: all lint bench function ci early signoff

all: bench

include flow/flow.mk
-include model/model.mk

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module courser_spa rtl/courser_pkg.sv $(filter-out rtl/courser_pkg.sv,$(wildcard rtl/*.sv)) sim/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: function early check-floorplan

signoff:
	$(ORFS) finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
