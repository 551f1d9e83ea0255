NUM_CORES ?= 8
# Detailed routing is half of the run: it gets more threads, a fixed number of its own.
ROUTE_CORES ?= 12

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin and would stop the flop swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=build/flow NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_VARIANT ?= base
FLOW_RESULTS = build/flow/results/asap7/courser_spa/$(FLOW_VARIANT)

.PHONY: picture synth floorplan place cts grt route final eco ci-place check-floorplan check-floorplan-bad power-sources

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# detailed routing starts only once global routing and its repair have been read
grt:
	$(ORFS) grt

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# Timing repair on the routed block, as a variant of its own: the routed database is copied in,
# repaired against its extracted parasitics and routed again, then reported and streamed.
ECO_VARIANT ?= eco
ECO_RESULTS = build/flow/results/asap7/courser_spa/$(ECO_VARIANT)
ECO_LOGS = build/flow/logs/asap7/courser_spa/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_FLOOR ?= 1
ECO_REPAIR_HOLD ?= 1
# slew and capacitance repair ahead of the full reroute, in percent of the limits
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
# register clock pins farther than this from their leaf buffer, in um, get a second leaf buffer
# (flow/eco_clock_leaves.tcl); on run r10 one at 69.6 um saw 73.3 ps of clock slew at TT (limit 60)
ECO_CLOCK_LEAF_REACH ?= 60
# With ECO_ROUTE_ATTEMPTS above 0 the changed nets are routed first on their own, in at most
# ECO_ROUTE_ITERATIONS iterations, and a route that stops on a pin without an access point
# (DRT-1231) is run again with that pin's net rerouted too. Should they leave violations or stop,
# the whole block is routed again from its guides in a new session (flow/eco_route.tcl). The
# incremental route is off: on run r1's ECO its second attempt got past the first such pin, took
# 45 min at 8 threads for two iterations (766 violations left) and stopped on two new pins (run
# eco-access-1), while the full route takes 49 min at 12 threads.
ECO_ROUTE_ITERATIONS ?= 16
ECO_ROUTE_ATTEMPTS ?= 0

# the database that sign-off, the own checks and the hand-off read
RELEASE_RESULTS = $(ECO_RESULTS)

eco: final
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_REPAIR_HOLD=$(ECO_REPAIR_HOLD) \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_CLOCK_LEAF_REACH=$(ECO_CLOCK_LEAF_REACH) \
		run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	if [ -f $(ECO_RESULTS)/6_0_eco_swaps.txt ]; then \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap; \
	else \
	  rm -f $(ECO_RESULTS)/6_0_eco_route_access.txt; routed=0; \
	  for attempt in $(shell seq $(ECO_ROUTE_ATTEMPTS)); do \
	    before=$$(cat $(ECO_RESULTS)/6_0_eco_route_access.txt 2>/dev/null | wc -l); \
	    if $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_ROUTE_MODE=incremental ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	        run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_incremental_$$attempt; then routed=1; break; fi; \
	    after=$$(cat $(ECO_RESULTS)/6_0_eco_route_access.txt 2>/dev/null | wc -l); \
	    [ $$after -gt $$before ] || break; \
	  done; \
	  { [ $$routed = 1 ] || $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_ROUTE_MODE=full \
	      run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_full; } && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish; \
	fi
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory eco-trim
	$(MAKE) --no-print-directory eco-ff

# Hold at the fast corner in a session of its own, as sign-off times it (see flow/eco.tcl): with
# both corners loaded the port budgets count from another reference register. Where the ECO's
# result misses the hold floor there, hold buffers are added, the block is routed again in full,
# and the trim round follows; otherwise the result stands.
.PHONY: eco-ff
eco-ff:
	for ext in odb sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_3_ff_in.$$ext; done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=BC ECO_INPUT=6_3_ff_in ECO_HOLD_ONLY=1 ECO_FRESH_SDC=1 \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) \
		run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_3_eco_ff
	@if [ -f $(ECO_RESULTS)/6_0_eco_swaps.txt ]; then \
	  if grep -q . $(ECO_RESULTS)/6_0_eco_swaps.txt; then echo "eco-ff: unexpected swaps"; exit 1; fi; \
	  echo "eco-ff: hold at the fast corner meets the floor, the ECO's result stands"; \
	else \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_ROUTE_MODE=full \
	    run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_3_eco_ff_route_full && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_3_eco_ff_finish && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
	  $(MAKE) --no-print-directory eco-trim; \
	fi

# The trim round: the ECO's own result, extracted, is timed again and repaired by threshold voltage
# swaps alone (flow/eco.tcl with ECO_TRIM), which need no routing. A full reroute moves timing
# from the repair session's figures (on run r1 setup from +19.2 to +5.9 ps at SS and hold from
# +5.0 to +0.4 ps at FF), and this round recovers that where swaps can. With no swap the ECO's
# result stands as it is; with swaps they are applied to the routed database (flow/eco_swap.tcl),
# which is reported and streamed again. A trim that would change any net stops with an error.
.PHONY: eco-trim
eco-trim:
	@[ ! -f $(ECO_RESULTS)/6_0_eco_swaps.txt ] || cp $(ECO_RESULTS)/6_0_eco_swaps.txt $(ECO_RESULTS)/6_1_eco_swaps.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT=6_final ECO_TRIM=1 \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_REPAIR_HOLD=0 \
		run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_2_trim
	@test -f $(ECO_RESULTS)/6_0_eco_swaps.txt || { echo "eco-trim: no swap file written"; exit 1; }
	@if grep -q . $(ECO_RESULTS)/6_0_eco_swaps.txt; then \
	  cp $(ECO_RESULTS)/6_0_eco_swaps.txt $(ECO_RESULTS)/6_2_trim_swaps.txt; \
	  for log in 6_report.log 6_report.json; do \
	    [ ! -f $(ECO_LOGS)/$$log ] || cp $(ECO_LOGS)/$$log $(ECO_LOGS)/6_2_before_trim_$$log; \
	  done; \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT=6_final \
	    run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_2_trim_swap && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; \
	else \
	  echo "eco-trim: no threshold voltage swap needed, the ECO's result stands"; \
	fi

# The last routing violations that sign-off finds, mended on the final routed database: the nets
# that ECO_DRC_VIOLATIONS names are routed again (flow/eco_drc.tcl), and the block is reported,
# extracted and streamed again. The database it starts from is kept as 6_4_drc_in.odb.
ECO_DRC_VIOLATIONS ?= build/signoff/full/routing/violations.txt
# attempts, each after a stop on a pin without an access point (DRT-1231)
ECO_DRC_ATTEMPTS ?= 4

.PHONY: eco-drc
eco-drc:
	@test -s $(ECO_DRC_VIOLATIONS) || { echo "eco-drc: no violations file $(ECO_DRC_VIOLATIONS)"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DRC_VIOLATIONS) $(ECO_RESULTS)/6_4_drc_violations.txt
	for ext in odb sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_4_drc_in.$$ext; done
	rm -f $(ECO_RESULTS)/6_4_drc_access.txt
	@routed=0; \
	for attempt in $(shell seq $(ECO_DRC_ATTEMPTS)); do \
	  before=$$(cat $(ECO_RESULTS)/6_4_drc_access.txt 2>/dev/null | wc -l); \
	  if $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_DRC_VIOLATIONS=$(abspath $(ECO_RESULTS)/6_4_drc_violations.txt) \
	      ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) run RUN_SCRIPT=flow/eco_drc.tcl RUN_LOG_NAME_STEM=6_4_eco_drc_$$attempt; then routed=1; break; fi; \
	  after=$$(cat $(ECO_RESULTS)/6_4_drc_access.txt 2>/dev/null | wc -l); \
	  [ $$after -gt $$before ] || break; \
	done; \
	[ $$routed = 1 ] || { echo "eco-drc: the reroute did not end clean"; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# The drop analysis feeds the grid at the bump sites over the block. The committed points must be
# the ones that the final database gives.
power-sources:
	@mkdir -p build/reports
	ODB=$(RELEASE_RESULTS)/6_final.odb OUT=build/reports/power_sources.toml \
		openroad -exit -no_init scripts/power_sources.tcl
	cmp build/reports/power_sources.toml signoff/power_sources.toml

# The flow's makefile builds both results of synthesis by one rule, which make -j runs twice at
# once, so the flow itself always runs serially.
ci-place:
	$(ORFS) -j1 3_3_place_gp

# Halos are judged on legal placement, so the check runs after detailed placement. Detailed
# placement waits for global placement, so that under make -j the two don't both start the flow.
check-floorplan: ci-place
	$(ORFS) -j1 place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

# The check must fail here: one receive buffer is turned and pushed into the link band.
check-floorplan-bad: place
	$(ORFS) run RUN_SCRIPT=scripts/move_macro.tcl RUN_LOG_NAME_STEM=3_9_move_macro \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=build/check_bad/3_place.odb
	! $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_bad \
		CHECK_ODB=build/check_bad/3_place.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
		> build/check_bad/check_floorplan.log 2>&1
	grep "^FAIL .* is MY, R0 planned" build/check_bad/check_floorplan.log

# own simulations
SCAN_CHECK_ODB ?= $(RELEASE_RESULTS)/6_final.odb

.PHONY: four-state four-state-bad scan-shift scan-shift-bad scan-shift-exceptions-bad

FOUR_STATE_ARGS ?=

four-state:
	checks/four_state.sh $(FOUR_STATE_ARGS)

# The check must fail here: the transmit FIFO read pointer loses its reset.
four-state-bad:
	mkdir -p build/checks
	! checks/four_state.sh --bad > build/checks/four_state_bad.log 2>&1
	grep "tx_ctl = xxxxxxxx" build/checks/four_state_bad.log

scan-shift:
	checks/scan_shift.sh $(SCAN_CHECK_ODB)

# The check must fail here: two SI nets of chain 5 are swapped.
scan-shift-bad:
	mkdir -p build/checks
	! checks/scan_shift.sh --bad $(SCAN_CHECK_ODB) > build/checks/scan_shift_bad.log 2>&1
	grep "^chain 5: FAIL" build/checks/scan_shift_bad.log

# The check must fail here: scan_en drops to 0 for one cycle, so every scan flop takes its
# disturbed D pin.
scan-shift-exceptions-bad:
	mkdir -p build/checks
	! checks/scan_shift.sh --bad-scan-en $(SCAN_CHECK_ODB) > build/checks/scan_shift_exceptions_bad.log 2>&1
	grep "^SCAN-SHIFT FAIL: 16 of 16 chains do not shift" build/checks/scan_shift_exceptions_bad.log

# picture of the routed block
PYTHON_EXE ?= python3
picture:
	@mkdir -p build/reports
	PICTURE_DEF=$(RELEASE_RESULTS)/6_final.def PICTURE_PNG=build/reports/routed.png $(PYTHON_EXE) scripts/layout_picture.py
