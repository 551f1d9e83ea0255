# ECO 1: a REPLAY_TIMEOUT write of 1 to 15 stores 16
# The frozen RTL and bench stay as they are. Their patched copies live in build/eco1, with a
# design.json of their own that signoff/courser_spa_eco1.toml reads.
ECO1 = build/eco1
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_TEST = +test=link_errors
ECO1_CORES ?= 3

.PHONY: eco1-copy eco1-test eco1-synth

# patched copy
eco1-copy: $(ECO1)/design.json

$(ECO1)/design.json: design.json $(wildcard rtl/*.sv tb/*) $(ECO1_PATCHES) eco/design_copy.py
	rm -rf $(ECO1)/rtl $(ECO1)/tb $@
	mkdir -p $(ECO1)
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(ECO1) -i $(abspath .)/$$patch || exit 1; \
	done
	python3 eco/design_copy.py design.json $(ECO1) $@

# direct runs of the new items
# The bench is built twice with the project's simulator, on the frozen RTL and on the patched
# copy, both with the patched bench. The frozen RTL must fail and the patched one must pass.
# The clock gate takes the kit's model, its latch from checks/cell_state.v as in the scan check.
ECO1_SIM = $(ECO1)/sim
ECO1_KIT_SEQ = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO1_BENCH_FILES = tb/courser_tb_pkg.sv tb/ring_controller.sv tb/courser_spa_tb.sv

$(ECO1_SIM)/cells.v: $(ECO1_KIT_SEQ)
	mkdir -p $(ECO1_SIM)
	sed -E -e '/^\s*altos_dff(_sr)?_err \(/d' \
	  -e 's/^(\s*)(altos_dff|altos_dff_sr_0|altos_latch) \(/\1\2_nba u_state (/' $< > $@
	! grep -q '^\s*altos_[a-z0-9_]* (' $@

# $(1) variant, $(2) RTL folder
define eco1_bench
$(ECO1_SIM)/$(1)/bench: $(ECO1)/design.json $(ECO1_SIM)/cells.v
	rm -rf $(ECO1_SIM)/$(1)
	verilator --binary --timing -j $(ECO1_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module courser_spa_tb -Mdir $(ECO1_SIM)/$(1) -o bench -I$(ECO1)/tb \
	  $(2)/courser_pkg.sv $$$$(ls $(2)/*.sv | grep -v /courser_pkg.sv) sim/*.sv \
	  checks/cell_state.v $(ECO1_SIM)/cells.v $(addprefix $(ECO1)/,$(ECO1_BENCH_FILES)) \
	  > $(ECO1_SIM)/$(1).build.log 2>&1 || { grep %Error $(ECO1_SIM)/$(1).build.log | head; exit 1; }
endef
$(eval $(call eco1_bench,frozen,rtl))
$(eval $(call eco1_bench,patched,$(ECO1)/rtl))

# The verdict is the bench's: its last BENCH line, with no assertion or error printed. The frozen
# RTL must fail on the new items themselves, not on anything else.
ECO1_ITEMS = REPLAY_TIMEOUT after a write|timer replays|replayed flit

eco1-test: $(ECO1_SIM)/frozen/bench $(ECO1_SIM)/patched/bench
	@for variant in frozen patched; do \
	  $(ECO1_SIM)/$$variant/bench $(ECO1_TEST) > $(ECO1_SIM)/$$variant.log 2>&1; \
	  echo "$$variant, exit $$?:"; \
	  grep -E 'REPLAY_TIMEOUT|timer replays|BENCH|%Error|Assertion' $(ECO1_SIM)/$$variant.log | sed 's/^/  /'; \
	done
	@verdict() { \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_SIM)/$$1.log | tail -1); \
	  if grep -qE '%Error|Assertion failed' $(ECO1_SIM)/$$1.log; then echo ERROR; \
	  elif [ "$$last" = "BENCH PASS" ]; then echo PASS; \
	  elif echo "$$last" | grep -qE '^BENCH FAIL .*($(ECO1_ITEMS))'; then echo FAIL; \
	  elif [ -n "$$last" ]; then echo OTHER; \
	  else echo NONE; fi; \
	}; \
	frozen=$$(verdict frozen); patched=$$(verdict patched); \
	if [ $$frozen = FAIL ] && [ $$patched = PASS ]; then \
	  echo "ECO1 TEST PASS: the frozen RTL fails the new items and the patched RTL passes $(ECO1_TEST)"; \
	else \
	  echo "ECO1 TEST FAIL: the frozen RTL reads $$frozen and the patched RTL $$patched on $(ECO1_TEST)"; exit 1; \
	fi

# synthesis of the patched copy, by the flow's own script, for the ECO's netlist
eco1-synth: eco1-copy
	$(ORFS) WORK_HOME=$(ECO1) NUM_CORES=$(ECO1_CORES) VERILOG_FILES="$(addprefix $(ECO1)/,$(sort $(wildcard rtl/*.sv)))" synth

# ECO stage, logic part: the new cones on the released routed database, with no routing
ECO1_NETLIST = $(ECO1)/results/asap7/courser_spa/base/1_2_yosys.v
ECO1_RESULTS = $(ECO1)/results/asap7/courser_spa/eco
ECO1_START ?= $(RELEASE_RESULTS)/6_final.odb

.PHONY: eco1-logic
eco1-logic: eco1-synth
	@test -f $(ECO1_START) || { echo "eco1-logic: no released database $(ECO1_START)"; exit 1; }
	mkdir -p $(ECO1_RESULTS)
	ECO1_START=$(ECO1_START) ECO1_NETLIST=$(ECO1_NETLIST) ECO1_OUTPUT=$(ECO1_RESULTS)/6_0_eco1_logic.odb \
	  ECO1_TOUCHED=$(ECO1_RESULTS)/6_0_eco1_touched.txt ECO1_REMOVED=$(ECO1_RESULTS)/6_0_eco1_removed.txt \
	  openroad -exit -no_init -threads $(ECO1_CORES) eco/eco1_logic.tcl > $(ECO1_RESULTS)/6_0_eco1_logic.log 2>&1 \
	  || { tail -20 $(ECO1_RESULTS)/6_0_eco1_logic.log; exit 1; }
	@grep -E '^(netlist|cones|dead gates|cells added)' $(ECO1_RESULTS)/6_0_eco1_logic.log

# The released synthesis with the same new cones, in place of a full resynthesis, for an equivalence
# check of like against like. Between the released block and the patched synthesis, which ABC maps
# anew throughout, 38 CRC and header registers were left undecided.
ECO1_REFERENCE = $(ECO1)/reference

.PHONY: eco1-reference
eco1-reference: eco1-synth
	@test -f $(FLOW_RESULTS)/1_synth.odb || { echo "eco1-reference: no released synthesis $(FLOW_RESULTS)/1_synth.odb"; exit 1; }
	mkdir -p $(ECO1_REFERENCE)
	ECO1_PLACE=0 ECO1_START=$(FLOW_RESULTS)/1_synth.odb ECO1_NETLIST=$(ECO1_NETLIST) \
	  ECO1_OUTPUT=$(ECO1_REFERENCE)/1_synth_eco1.odb ECO1_VERILOG=$(ECO1_REFERENCE)/1_2_yosys.v \
	  ECO1_TOUCHED=$(ECO1_REFERENCE)/touched.txt ECO1_REMOVED=$(ECO1_REFERENCE)/removed.txt \
	  openroad -exit -no_init -threads $(ECO1_CORES) eco/eco1_logic.tcl > $(ECO1_REFERENCE)/logic.log 2>&1 \
	  || { tail -20 $(ECO1_REFERENCE)/logic.log; exit 1; }
	@grep -E '^(netlist|cones|dead gates|cells added)' $(ECO1_REFERENCE)/logic.log
