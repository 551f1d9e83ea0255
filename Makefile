SIGNOFF_CONFIG = signoff/courser_spa.toml
SIGNOFF_JOBS ?= 8

.PHONY: all lint bench function ci early signoff own-checks

all: bench

include flow/flow.mk
include flow/reports.mk
include flow/breakdown.mk
-include model/model.mk
-include flow/handoff.mk
-include flow/gray_table.mk
include flow/eco_route_trial.mk

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module courser_spa rtl/courser_pkg.sv $(filter-out rtl/courser_pkg.sv,$(wildcard rtl/*.sv)) sim/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# The bench at the other elastic buffer depth that the plan allows, on a copy of the RTL whose
# default is changed, since the bench cannot override parameters. Every run must pass.
DEPTH_WORK = build/depth12
DEPTH_RUNS = $(shell python3 -c "import json; print(' '.join(a.lstrip('+') for a in json.load(open('design.json'))['bench']['plusargs']))")
DEPTH_KIT_SEQ = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-depth12
bench-depth12:
	rm -rf $(DEPTH_WORK)
	mkdir -p $(DEPTH_WORK)
	cp -r rtl $(DEPTH_WORK)/rtl
	sed -i 's/parameter int EB_DEPTH = 10$$/parameter int EB_DEPTH = 12/' $(DEPTH_WORK)/rtl/courser_spa.sv
	grep -q 'parameter int EB_DEPTH = 12$$' $(DEPTH_WORK)/rtl/courser_spa.sv
	sed -E -e '/^\s*altos_dff(_sr)?_err \(/d' \
	  -e 's/^(\s*)(altos_dff|altos_dff_sr_0|altos_latch) \(/\1\2_nba u_state (/' $(DEPTH_KIT_SEQ) > $(DEPTH_WORK)/cells.v
	verilator --binary --timing -j $(SIGNOFF_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module courser_spa_tb -Mdir $(DEPTH_WORK)/obj -o bench -Itb \
	  $(DEPTH_WORK)/rtl/courser_pkg.sv $$(ls $(DEPTH_WORK)/rtl/*.sv | grep -v /courser_pkg.sv) sim/*.sv \
	  checks/cell_state.v $(DEPTH_WORK)/cells.v tb/courser_tb_pkg.sv tb/ring_controller.sv tb/courser_spa_tb.sv \
	  > $(DEPTH_WORK)/build.log 2>&1 || { grep %Error $(DEPTH_WORK)/build.log | head; exit 1; }
	@status=0; \
	for run in $(DEPTH_RUNS); do \
	  $(DEPTH_WORK)/obj/bench +$$run +period_ns=0.889 > $(DEPTH_WORK)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(DEPTH_WORK)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE '%Error|Assertion failed|BENCH FAIL' $(DEPTH_WORK)/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run: $${last:-no verdict}"; status=1; fi; \
	done; \
	exit $$status

# The deskew's wait rule against the writer's own occupancy, with internal monitors that the bench may
# not use: lane resets before a marker slot, lost MARKERs and one-word slips, at both depths.
LANE_WAIT_WORK = build/lane_wait
LANE_WAIT_SEEDS ?= 3

.PHONY: lane-wait lane-wait-bad
lane-wait:
	rm -rf $(LANE_WAIT_WORK)
	mkdir -p $(LANE_WAIT_WORK)/10 $(LANE_WAIT_WORK)/12
	sed -E -e '/^\s*altos_dff(_sr)?_err \(/d' \
	  -e 's/^(\s*)(altos_dff|altos_dff_sr_0|altos_latch) \(/\1\2_nba u_state (/' $(DEPTH_KIT_SEQ) > $(LANE_WAIT_WORK)/10/cells.v
	cp $(LANE_WAIT_WORK)/10/cells.v $(LANE_WAIT_WORK)/12/cells.v
	checks/lane_wait.sh rtl 10 $(LANE_WAIT_WORK)/10 $(LANE_WAIT_SEEDS) > $(LANE_WAIT_WORK)/10.log 2>&1; echo $$? > $(LANE_WAIT_WORK)/10.rc & \
	checks/lane_wait.sh rtl 12 $(LANE_WAIT_WORK)/12 $(LANE_WAIT_SEEDS) > $(LANE_WAIT_WORK)/12.log 2>&1; echo $$? > $(LANE_WAIT_WORK)/12.rc & \
	wait
	cat $(LANE_WAIT_WORK)/10.log $(LANE_WAIT_WORK)/12.log
	grep -qx 0 $(LANE_WAIT_WORK)/10.rc && grep -qx 0 $(LANE_WAIT_WORK)/12.rc

# The target must fail here: the check runs on the deskew of release 1.3.
lane-wait-bad:
	rm -rf $(LANE_WAIT_WORK)_bad
	mkdir -p $(LANE_WAIT_WORK)_bad/10
	cp -r rtl $(LANE_WAIT_WORK)_bad/rtl
	cd $(LANE_WAIT_WORK)_bad && patch -p1 -s < $(CURDIR)/tb/faults/lane_wait_from_marker.patch
	sed -E -e '/^\s*altos_dff(_sr)?_err \(/d' \
	  -e 's/^(\s*)(altos_dff|altos_dff_sr_0|altos_latch) \(/\1\2_nba u_state (/' $(DEPTH_KIT_SEQ) > $(LANE_WAIT_WORK)_bad/10/cells.v
	! checks/lane_wait.sh $(LANE_WAIT_WORK)_bad/rtl 10 $(LANE_WAIT_WORK)_bad/10 1 > $(LANE_WAIT_WORK)_bad/10.log 2>&1
	grep -x 'FAIL lane-wait depth 10' $(LANE_WAIT_WORK)_bad/10.log

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/signoff/function

early: ci-place
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_9_ci_checks
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Under make -j the function checks and the four-state simulations run beside the flow. Up to
# detailed placement the flow keeps one or two threads busy, so the cores are split about evenly
# and two are kept for the simulations.
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES ?= $(shell expr $(CI_CORES) / 2 - 1)
CI_SIGNOFF_JOBS ?= $(shell expr $(CI_CORES) - $(CI_FLOW_CORES) - 2)

ci: NUM_CORES = $(CI_FLOW_CORES)
ci: SIGNOFF_JOBS = $(CI_SIGNOFF_JOBS)
ci: function bench-depth12 lane-wait lane-wait-bad four-state four-state-bad signoff-own-check-bad early check-floorplan

# The own checks run whatever the result of each, and every report of make reports whatever the
# result of the others, since every miss stands in signoff/pending and the sign-off run still gives
# its verdict.
OWN_CHECKS = four-state scan-shift reports power-sources
OWN_CHECKS_DIR = build/reports

own-checks:
	@mkdir -p $(OWN_CHECKS_DIR)
	@rm -f $(OWN_CHECKS_DIR)/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$check" | tee -a $(OWN_CHECKS_DIR)/own_checks.txt; \
	done

# A failed own check fails the target once the sign-off run has given its verdict.
# SIGNOFF_BUILD names the stage that builds the database (none on a built one).
SIGNOFF_BUILD ?= eco
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_PICTURE ?= picture
# Where the sign-off run's routing check names violations, the nets are routed again on the final
# database (make eco-drc) and the own checks, the picture and the sign-off run are repeated once on the
# result. The first run's reports are kept beside the second's. The router's last iteration does not
# always count what the check finds (one M4 corner spacing on run r14).
SIGNOFF_DRC_REPAIR ?= 1

.PHONY: signoff-once
signoff-once:
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_DIR=$(OWN_CHECKS_DIR); \
	$(if $(SIGNOFF_PICTURE),$(MAKE) --no-print-directory $(SIGNOFF_PICTURE) || status=1;) \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	if [ ! -s $(OWN_CHECKS_DIR)/own_checks.txt ] || grep -qv '^PASS ' $(OWN_CHECKS_DIR)/own_checks.txt; then \
	  echo "own checks not all passed:"; cat $(OWN_CHECKS_DIR)/own_checks.txt 2>/dev/null; status=1; \
	fi; \
	exit $$status

signoff: $(SIGNOFF_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory signoff-once || status=1; \
	if [ $$status = 1 ] && [ -n "$(SIGNOFF_DRC_REPAIR)" ] && [ -s $(SIGNOFF_OUT)/routing/violations.txt ] && \
	   python3 -c "import json, sys; sys.exit(json.load(open('$(SIGNOFF_OUT)/report.json'))['checks']['routing']['status'] != 'fail')"; then \
	  echo "signoff: routing violations, repaired by eco-drc and signed off again"; \
	  rm -rf $(SIGNOFF_OUT)-first $(OWN_CHECKS_DIR)-first; \
	  cp -r $(SIGNOFF_OUT) $(SIGNOFF_OUT)-first; cp -r $(OWN_CHECKS_DIR) $(OWN_CHECKS_DIR)-first; \
	  status=0; \
	  $(MAKE) --no-print-directory eco-drc ECO_DRC_VIOLATIONS=$(SIGNOFF_OUT)-first/routing/violations.txt || status=1; \
	  [ $$status = 1 ] || $(MAKE) --no-print-directory signoff-once || status=1; \
	fi; \
	exit $$status

# The target must fail here: the four-state check runs on its bad input, sign-off runs only its
# lock and design checks, which pass, and no picture is drawn, so it needs no built block.
.PHONY: signoff-own-check-bad
signoff-own-check-bad:
	@mkdir -p build/checks
	! CHECKS_WORK=build/checks/own_bad $(MAKE) --no-print-directory signoff SIGNOFF_BUILD= SIGNOFF_PICTURE= OWN_CHECKS=four-state FOUR_STATE_ARGS=--bad \
	  OWN_CHECKS_DIR=build/checks/own_bad SIGNOFF_OUT=build/signoff/own-bad SIGNOFF_FLAGS='--only lock,design' \
	  > build/checks/signoff_own_check_bad.log 2>&1
	grep -x 'FAIL four-state' build/checks/own_bad/own_checks.txt
	grep -x 'own checks not all passed:' build/checks/signoff_own_check_bad.log
	grep '^SIGNOFF PARTIAL courser_spa' build/checks/signoff_own_check_bad.log
