# ECO 1: a REPLAY_TIMEOUT write of 1 to 15 stores 16
# The frozen RTL and bench stay as they are. Their patched copies live in build/eco1, with a
# design.json of their own that signoff/courser_spa_eco1.toml reads.
ECO1 = build/eco1
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_TEST = +test=link_errors
ECO1_CORES ?= 6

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

# ECO stage, route part: the changed nets alone, in a scratch session from the DEF with every other
# net held as special wires, and their routes copied into the logic stage's database
# (eco/eco1_route.py). Layers and global route adjustments are the flow's.
eco1_orfs = $(shell $(ORFS) $(addprefix print-,$(1)) | sed -nE 's/^[A-Z_]+: //p')
ECO1_LEFS = $(call eco1_orfs,TECH_LEF SC_LEF ADDITIONAL_LEFS)

# A round that ends on violations against held nets adds them as neighbours and exits with 3; the
# next round routes them too. At most ECO1_ROUTE_ROUNDS rounds.
ECO1_ROUTE_ROUNDS ?= 8
ECO1_NEIGHBOURS = $(ECO1_RESULTS)/6_0_eco1_neighbours.txt

.PHONY: eco1-route
eco1-route:
	@test -f $(ECO1_RESULTS)/6_0_eco1_logic.odb || { echo "eco1-route: no logic stage result $(ECO1_RESULTS)/6_0_eco1_logic.odb"; exit 1; }
	@rm -rf $(ECO1_NEIGHBOURS) $(ECO1_RESULTS)/6_0_eco1_routed.odb $(ECO1_RESULTS)/6_0_eco1_route*.log $(ECO1)/scratch
	@for round in $$(seq $(ECO1_ROUTE_ROUNDS)); do \
	  log=$(ECO1_RESULTS)/6_0_eco1_route_$$round.log; \
	  ECO1_INPUT=$(ECO1_RESULTS)/6_0_eco1_logic.odb ECO1_TOUCHED=$(ECO1_RESULTS)/6_0_eco1_touched.txt \
	    ECO1_NEIGHBOURS=$(ECO1_NEIGHBOURS) ECO1_LEFS="$(ECO1_LEFS)" ECO1_SCRATCH=$(ECO1)/scratch \
	    ECO1_OUTPUT=$(ECO1_RESULTS)/6_0_eco1_routed.odb ECO1_THREADS=$(ECO1_CORES) \
	    MIN_ROUTING_LAYER=$(call eco1_orfs,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco1_orfs,MAX_ROUTING_LAYER) \
	    CLOCK_ROUTING_LAYERS=$(call eco1_orfs,CLOCK_ROUTING_LAYERS) \
	    openroad -python -no_init -exit -threads $(ECO1_CORES) eco/eco1_route.py > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(ECO1 ROUTE|neighbour)' $$log; \
	  if [ $$status = 0 ] && grep -q '^ECO1 ROUTE:' $$log; then cp $$log $(ECO1_RESULTS)/6_0_eco1_route.log; exit 0; fi; \
	  [ $$status = 3 ] || { tail -20 $$log; exit 1; }; \
	done; \
	echo "eco1-route: violations against held nets still after $(ECO1_ROUTE_ROUNDS) rounds"; exit 1

# ECO stage, finish: antenna check, fill, supplies (eco/eco1_finish.tcl), then the flow's own final
# report and GDS in the ECO's results folder. The constraints are the released block's.
ECO1_ORFS = $(ORFS) WORK_HOME=$(ECO1) FLOW_VARIANT=eco NUM_CORES=$(ECO1_CORES)

.PHONY: eco1-finish
eco1-finish:
	@test -f $(ECO1_RESULTS)/6_0_eco1_routed.odb || { echo "eco1-finish: no routed result $(ECO1_RESULTS)/6_0_eco1_routed.odb"; exit 1; }
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_eco1_routed.sdc
	cp $(ECO1_NETLIST) $(basename $(ECO1_NETLIST)).sdc $(ECO1_RESULTS)/
	$(ECO1_ORFS) run RUN_SCRIPT=eco/eco1_finish.tcl RUN_LOG_NAME_STEM=6_0_eco1_finish
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds

# the ECO against the released block (eco/eco1_compare.py): only the changed nets may have new
# wiring, and no released cell may move or change size
.PHONY: eco1-compare eco1-compare-bad
eco1-compare:
	@mkdir -p $(ECO1)/reports
	ECO1_BEFORE=$(RELEASE_RESULTS)/6_final.odb ECO1_AFTER=$(ECO1_RESULTS)/6_final.odb ECO1_TOUCHED=$(ECO1_RESULTS)/6_0_eco1_touched.txt \
	  ECO1_NEIGHBOURS=$(ECO1_NEIGHBOURS) \
	  openroad -python -no_init -exit eco/eco1_compare.py > $(ECO1)/reports/eco1_compare.log 2>&1; \
	  status=$$?; grep -E '^(cells|nets|signal|FAIL|ECO1)' $(ECO1)/reports/eco1_compare.log; exit $$status

# The check must fail here: the first changed net is left out of the list.
eco1-compare-bad:
	@mkdir -p $(ECO1)/reports/bad
	tail -n +2 $(ECO1_RESULTS)/6_0_eco1_touched.txt > $(ECO1)/reports/bad/touched.txt
	! ECO1_BEFORE=$(RELEASE_RESULTS)/6_final.odb ECO1_AFTER=$(ECO1_RESULTS)/6_final.odb ECO1_TOUCHED=$(ECO1)/reports/bad/touched.txt \
	  ECO1_NEIGHBOURS=$(ECO1_NEIGHBOURS) \
	  openroad -python -no_init -exit eco/eco1_compare.py > $(ECO1)/reports/bad/eco1_compare.log 2>&1
	grep "^FAIL 1 nets with new wiring that are neither changed nor neighbours" $(ECO1)/reports/bad/eco1_compare.log

# own checks on the ECO's database, the four-state simulation on the patched RTL
ECO1_REPORTS = $(ECO1)/reports
ECO1_OWN_CHECKS = eco1-four-state eco1-scan-shift eco1-reports eco1-power-sources eco1-compare

.PHONY: eco1-own-checks $(filter-out eco1-compare,$(ECO1_OWN_CHECKS))
eco1-own-checks:
	@mkdir -p $(ECO1_REPORTS)
	@rm -f $(ECO1_REPORTS)/own_checks.txt
	@for check in $(ECO1_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$check > $(ECO1_REPORTS)/$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$check" | tee -a $(ECO1_REPORTS)/own_checks.txt; \
	done
	@! grep -q '^FAIL' $(ECO1_REPORTS)/own_checks.txt

eco1-four-state: eco1-copy
	FOUR_STATE_RTL=$(ECO1)/rtl CHECKS_WORK=$(ECO1)/checks checks/four_state.sh

eco1-scan-shift:
	CHECKS_WORK=$(ECO1)/checks checks/scan_shift.sh $(ECO1_RESULTS)/6_final.odb

eco1-reports:
	$(MAKE) --no-print-directory -k reports ODB=$(ECO1_RESULTS)/6_final.odb REPORTS_DIR=$(ECO1_REPORTS)

eco1-power-sources:
	@mkdir -p $(ECO1_REPORTS)
	ODB=$(ECO1_RESULTS)/6_final.odb OUT=$(ECO1_REPORTS)/power_sources.toml openroad -exit -no_init scripts/power_sources.tcl
	cmp $(ECO1_REPORTS)/power_sources.toml signoff/power_sources.toml

# sign-off on the ECO's configuration
ECO1_SIGNOFF_CONFIG = signoff/courser_spa_eco1.toml

.PHONY: eco1-signoff eco1-bench
eco1-signoff:
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/eco1 $(SIGNOFF_FLAGS)

# the ECO configuration's bench on the patched copy, for CI
eco1-bench: eco1-copy
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1-bench

# The ECO on a built released block, stage by stage, then its own checks and sign-off.
.PHONY: eco1 eco1-release
# The sign-off run gives its verdict whatever the own checks' results; a failed own check still
# fails the target.
eco1:
	$(MAKE) --no-print-directory eco1-logic
	$(MAKE) --no-print-directory eco1-reference
	$(MAKE) --no-print-directory eco1-route
	$(MAKE) --no-print-directory eco1-finish
	@status=0; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

# Release 1.3 from a clean clone: the released block is built and signed off on its own
# configuration (make signoff), then the ECO is applied to its final database and signed off.
eco1-release: signoff
	$(MAKE) --no-print-directory eco1

# hand-off views from the ECO's database
.PHONY: eco1-handoff eco1-handoff-flat
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1)/handoff

eco1-handoff-flat:
	$(MAKE) --no-print-directory handoff-flat HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1)/handoff

# timing of the ECO's database in the flow's own sessions, with the worst slack at the changed
# registers' D pins
.PHONY: eco1-timing
eco1-timing:
	$(MAKE) --no-print-directory flow-timing ODB=$(ECO1_RESULTS)/6_final.odb REPORTS_DIR=$(ECO1_REPORTS) \
	  ENDPOINTS='u_link_regs.replay_timeout*/D'
