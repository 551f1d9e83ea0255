# Hand-off views of the block for chip integration, from the final routed database. Nothing here
# runs the flow: a missing source stops the target.
HANDOFF_RESULTS ?= build/flow/results/asap7/courser_spa/eco
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_OPENROAD = openroad -exit -no_init -threads 4
HANDOFF_STA = sta -no_init -exit
HANDOFF_SOURCES = 6_final.odb 6_final.spef 6_final.gds 6_final.v 6_final.def 6_final.sdc
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SDC_func = constraints/courser_spa.sdc
HANDOFF_SDC_shift = constraints/courser_spa_shift.sdc
HANDOFF_SDC_RUNS = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)-,$(HANDOFF_CORNERS)))

# Inputs that the func constraints hold constant (scan_in, scan_en, test_mode), the reset ports,
# which have no hold check, and model_rsp_last, which the block does not read, have no such arcs
# in the timing model.
HANDOFF_UNTIMED = scan_in* setup,hold scan_en setup,hold test_mode setup,hold *_rst_n* hold model_rsp_last setup,hold

# The worst slack of each port group, and each port's slack, under a standalone file must come
# within this of the committed constraints' at the file's corner. Both count from the same register
# there, so only rounding to 0.01 ps is left.
HANDOFF_TOLERANCE ?= 1.0

# The check reads the standalone file of each mode and corner; handoff-check-sdc-bad points it at
# its own.
HANDOFF_CHECKED ?= standalone
HANDOFF_CHECKED_SDC ?= $(HANDOFF_DIR)/courser_spa

# session log lines that carry no result
HANDOFF_QUIET = ^(OpenROAD |Features |This program|Components |\[INFO|OpenSTA |License |This is free|under certain|\[WARNING STA-1010\]|Warning 1010:|$$)

.PHONY: handoff handoff-check handoff-sources handoff-views handoff-copies
.PHONY: $(addprefix handoff-arrival-,$(HANDOFF_MODES)) handoff-sdc $(addprefix handoff-model-,$(HANDOFF_CORNERS))
.PHONY: handoff-clocks $(addprefix handoff-clock-report-,SS FF)
.PHONY: $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS))
.PHONY: handoff-check-lef handoff-check-gds
.PHONY: $(addprefix handoff-arrival-,$(HANDOFF_SDC_RUNS)) $(addprefix handoff-check-sdc-,$(HANDOFF_SDC_RUNS)) handoff-check-sdc-bad

# at most three OpenROAD sessions at a time, or HANDOFF_JOBS
HANDOFF_JOBS ?= 3
handoff: handoff-sources
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-copies handoff-views $(addprefix handoff-arrival-,$(HANDOFF_MODES))
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-model-,$(HANDOFF_CORNERS))
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-clock-report-,SS FF)
	@$(MAKE) --no-print-directory handoff-clocks
	@$(MAKE) --no-print-directory handoff-check

handoff-sources:
	@missing=""; \
	for file in $(HANDOFF_SOURCES); do \
	  test -r $(HANDOFF_RESULTS)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL  handoff: no$$missing in $(HANDOFF_RESULTS); run the flow first or set HANDOFF_RESULTS"; \
	  exit 1; \
	fi; \
	echo "handoff from $(HANDOFF_RESULTS)"

# The kit has one extraction rule set, so the one SPEF serves SS, TT and FF.
handoff-copies:
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/courser_spa.odb
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/courser_spa.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/courser_spa.spef

handoff-views:
	@ODB=$(HANDOFF_RESULTS)/6_final.odb OUT=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/views.log 2>&1; \
	status=$$?; grep -vE "$(HANDOFF_QUIET)" $(HANDOFF_LOGS)/views.log; exit $$status

# committed constraints, one mode and corner a session, as sign-off reads them
$(addprefix handoff-arrival-,$(HANDOFF_MODES)): handoff-arrival-%: $(addprefix handoff-arrival-%-,$(HANDOFF_CORNERS))

$(addprefix handoff-arrival-,$(HANDOFF_SDC_RUNS)): handoff-arrival-%:
	@ODB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=$(HANDOFF_SDC_$(firstword $(subst -, ,$*))) \
	  CORNER=$(lastword $(subst -, ,$*)) ARRIVALS=$(HANDOFF_WORK)/arrivals_$(subst -,_,$*).txt \
	  SLACKS=$(HANDOFF_WORK)/port_slacks_$(subst -,_,$*)_committed.txt SETUP_LOG=$(HANDOFF_WORK)/check_setup_$(subst -,_,$*)_committed.log \
	  $(HANDOFF_OPENROAD) scripts/handoff_arrival.tcl > $(HANDOFF_LOGS)/arrival_$(subst -,_,$*).log 2>&1; \
	status=$$?; grep -E "^(mean arrival|reference|PASS|FAIL|Error)" $(HANDOFF_LOGS)/arrival_$(subst -,_,$*).log; exit $$status

# The committed constraints count from another register at each corner, so the standalone
# constraints are one file a mode and corner. courser_spa_func.sdc and courser_spa_shift.sdc are
# the SS files under their earlier names.
handoff-sdc:
	python3 scripts/handoff_sdc.py --model $(HANDOFF_WORK)/courser_spa_model.sdc $(HANDOFF_SDC_func) \
	  $(HANDOFF_DIR)/courser_spa_func_{corner}.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_func_$(corner).txt)
	python3 scripts/handoff_sdc.py $(HANDOFF_SDC_shift) \
	  $(HANDOFF_DIR)/courser_spa_shift_{corner}.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_shift_$(corner).txt)
	cp $(HANDOFF_DIR)/courser_spa_func_ss.sdc $(HANDOFF_DIR)/courser_spa_func.sdc
	cp $(HANDOFF_DIR)/courser_spa_shift_ss.sdc $(HANDOFF_DIR)/courser_spa_shift.sdc

# write_timing_model leaves the block's derate out of every arc. With HANDOFF_MODEL_DERATE at 1 the
# written model, read as the top reads it, and the block are timed port by port under the func
# constraints, and handoff_liberty.py moves each arc by the difference into a late view and an
# early view. At 0 the view is left as written, without an early view.
HANDOFF_MODEL_DERATE ?= 1

# one corner a session: with several corners loaded the fast view takes the slow clock-to-output
$(addprefix handoff-model-,$(HANDOFF_CORNERS)): handoff-model-%:
	@corner=$(shell echo $* | tr A-Z a-z); written=$(HANDOFF_WORK)/courser_spa_$${corner}_written.lib; \
	flat=$(HANDOFF_WORK)/edge_slacks_$*_flat.txt; model=$(HANDOFF_WORK)/edge_slacks_$*_written.txt; \
	rm -f $$written $$flat $$model $(HANDOFF_DIR)/courser_spa_$$corner.lib $(HANDOFF_DIR)/courser_spa_$${corner}_early.lib; \
	{ ODB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=$(HANDOFF_WORK)/courser_spa_model.sdc \
	    DRIVERS_SDC=$(HANDOFF_DIR)/courser_spa_func.sdc CORNER=$* LIBERTY=$$written $(if $(filter 1,$(HANDOFF_MODEL_DERATE)),FLAT_SLACKS=$$flat) \
	    $(HANDOFF_OPENROAD) scripts/handoff_model.tcl \
	  && python3 scripts/handoff_liberty.py $$written \
	  && if [ "$(HANDOFF_MODEL_DERATE)" = 1 ]; then \
	    python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/courser_spa.v courser_spa $(HANDOFF_WORK)/courser_spa_top_$*.v \
	    && CORNER=$* LIBERTY=$$written WRAPPER=$(HANDOFF_WORK)/courser_spa_top_$*.v SDC=$(HANDOFF_WORK)/courser_spa_model.sdc \
	      DRIVERS_SDC=$(HANDOFF_DIR)/courser_spa_func.sdc MODEL_CELL_DERATE=0 SLACKS=$$model \
	      $(HANDOFF_STA) scripts/handoff_model_slack.tcl \
	    && python3 scripts/handoff_liberty.py $$written $$flat $$model \
	      $(HANDOFF_DIR)/courser_spa_$$corner.lib $(HANDOFF_DIR)/courser_spa_$${corner}_early.lib; \
	  else \
	    cp $$written $(HANDOFF_DIR)/courser_spa_$$corner.lib; \
	  fi; } > $(HANDOFF_LOGS)/model_$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|Error|wrote)|supply pins|moved by|edges timed" $(HANDOFF_LOGS)/model_$*.log; exit $$status

# The clock report judges the trees against the block's limits. Its verdict is not the hand-off's,
# but a report that stops before its verdict line fails.
$(addprefix handoff-clock-report-,SS FF): handoff-clock-report-%:
	@ODB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef CORNER=$* \
	  $(HANDOFF_OPENROAD) scripts/clock_report.tcl > $(HANDOFF_DIR)/clock_report_$*.log 2>&1; \
	grep -qE "^(PASS|FAIL)  clock report $*: " $(HANDOFF_DIR)/clock_report_$*.log || \
	  { echo "FAIL  clock report $* did not finish (see $(HANDOFF_DIR)/clock_report_$*.log)"; exit 1; }

handoff-clocks:
	python3 scripts/handoff_clocks.py $(HANDOFF_DIR)/clock_report_SS.log $(HANDOFF_DIR)/clock_report_FF.log \
	  $(HANDOFF_DIR)/clock_tree.rpt $(HANDOFF_DIR)/clocks.rst

# read-back of every view
handoff-check: handoff-sources
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/courser_spa.v courser_spa $(HANDOFF_WORK)/courser_spa_top.v
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) \
	  $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)) handoff-check-lef handoff-check-gds

$(addprefix handoff-check-sdc-,$(HANDOFF_MODES)): handoff-check-sdc-%: $(addprefix handoff-check-sdc-%-,$(HANDOFF_CORNERS))

$(addprefix handoff-check-sdc-,$(HANDOFF_SDC_RUNS)): handoff-check-sdc-%:
	@run=$(subst -,_,$*); sdc=$(HANDOFF_CHECKED_SDC)_$(shell echo $* | tr A-Z- a-z_).sdc; log=$(HANDOFF_LOGS)/check_sdc_$${run}_$(HANDOFF_CHECKED).log; \
	NETLIST=$(HANDOFF_DIR)/courser_spa.v SPEF=$(HANDOFF_DIR)/courser_spa.spef SDC=$$sdc CORNER=$(lastword $(subst -, ,$*)) \
	  REFERENCE=$(HANDOFF_WORK)/port_slacks_$${run}_committed.txt SLACKS=$(HANDOFF_WORK)/port_slacks_$${run}_$(HANDOFF_CHECKED).txt \
	  REFERENCE_SETUP_LOG=$(HANDOFF_WORK)/check_setup_$${run}_committed.log SETUP_LOG=$(HANDOFF_WORK)/check_setup_$${run}_$(HANDOFF_CHECKED).log \
	  TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_STA) scripts/handoff_check_sdc.tcl > $$log 2>&1; \
	status=$$?; grep -vE "$(HANDOFF_QUIET)" $$log; \
	if grep -E "^(Warning|Error)" $$log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading $$(basename $$sdc)"; status=1; \
	fi; \
	exit $$status

# The check must fail here: a func file in the earlier form, with the SS mean arrivals, read at FF.
handoff-check-sdc-bad:
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/handoff_sdc.py --numeric $(HANDOFF_SDC_func) $(HANDOFF_WORK)/courser_spa_numeric_func_ff.sdc \
	  $(HANDOFF_WORK)/arrivals_func_SS.txt
	! $(MAKE) --no-print-directory HANDOFF_CHECKED=numeric HANDOFF_CHECKED_SDC=$(HANDOFF_WORK)/courser_spa_numeric \
	  handoff-check-sdc-func-FF > $(HANDOFF_LOGS)/check_sdc_bad.log 2>&1
	grep "^FAIL  .* differ by more than .* at FF$$" $(HANDOFF_LOGS)/check_sdc_bad.log

$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)): handoff-check-liberty-%:
	@CORNER=$* LIBERTY=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z).lib WRAPPER=$(HANDOFF_WORK)/courser_spa_top.v \
	  SDC=$(HANDOFF_DIR)/courser_spa_func_$(shell echo $* | tr A-Z a-z).sdc UNTIMED="$(HANDOFF_UNTIMED)" SETUP_LOG=$(HANDOFF_WORK)/check_setup_model_$*.log \
	  $(HANDOFF_STA) scripts/handoff_check_liberty.tcl > $(HANDOFF_LOGS)/check_liberty_$*.log 2>&1; \
	status=$$?; grep -vE "$(HANDOFF_QUIET)" $(HANDOFF_LOGS)/check_liberty_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_LOGS)/check_liberty_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading the $* Liberty or the func constraints"; status=1; \
	fi; \
	exit $$status

handoff-check-lef:
	@LEF=$(HANDOFF_DIR)/courser_spa.lef DEF=$(HANDOFF_RESULTS)/6_final.def $(HANDOFF_OPENROAD) \
	  scripts/handoff_check_lef.tcl > $(HANDOFF_LOGS)/check_lef.log 2>&1; \
	status=$$?; grep -vE "$(HANDOFF_QUIET)" $(HANDOFF_LOGS)/check_lef.log; exit $$status

handoff-check-gds:
	@$(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF_DIR)/courser_spa.gds $(HANDOFF_RESULTS)/6_final.def courser_spa \
	  > $(HANDOFF_LOGS)/check_gds.log 2>&1; \
	status=$$?; cat $(HANDOFF_LOGS)/check_gds.log; exit $$status

# Flat timing of the hand-off netlist with its SPEF beside the timing model, worst slack per port
# group under the standalone func constraints. The flat side reads once as written and once
# without derates. The wrapper has no register pins to count budgets from, so both sides read the
# numeric form: the model constraints with the func constraints' driving cells. The check fails
# where a group's model slack exceeds derated flat timing by more than HANDOFF_FLAT_BOUND at SS or
# FF. For views built elsewhere, set HANDOFF_DIR and HANDOFF_FLAT_OUT; views written without the
# derate need HANDOFF_MODEL_DERATE=0.
HANDOFF_FLAT_OUT ?= $(HANDOFF_WORK)/flat
HANDOFF_FLAT_CORNERS ?= SS FF
HANDOFF_FLAT_GROUPS ?= trace_in* trace_out* tx_data* rx_data* model_rsp_data* model_req_data* ring_in* ring_out*
HANDOFF_FLAT_BOUND ?= 2.0
HANDOFF_FLAT_STA = sta -no_init -exit -threads 2
HANDOFF_BAD_DIR ?= $(HANDOFF_WORK)/bad

.PHONY: handoff-flat handoff-flat-bad $(addprefix handoff-flat-model-,$(HANDOFF_CORNERS)) $(addprefix handoff-flat-netlist-,$(HANDOFF_CORNERS))

# one session at a time
handoff-flat:
	@mkdir -p $(HANDOFF_FLAT_OUT)
	@python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/courser_spa.v courser_spa $(HANDOFF_FLAT_OUT)/courser_spa_top.v
	@$(MAKE) --no-print-directory -j1 $(foreach corner,$(HANDOFF_FLAT_CORNERS),handoff-flat-model-$(corner) handoff-flat-netlist-$(corner))
	@python3 scripts/handoff_flat.py --bound $(HANDOFF_FLAT_BOUND) --corners "$(HANDOFF_FLAT_CORNERS)" --groups "$(HANDOFF_FLAT_GROUPS)" \
	  $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_FLAT_OUT)/model_$(corner).log $(HANDOFF_FLAT_OUT)/flat_$(corner).log)

$(addprefix handoff-flat-model-,$(HANDOFF_CORNERS)): handoff-flat-model-%:
	@CORNER=$* LIBERTY=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z).lib WRAPPER=$(HANDOFF_FLAT_OUT)/courser_spa_top.v \
	  $(if $(filter 1,$(HANDOFF_MODEL_DERATE)),EARLY=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z)_early.lib MODEL_CELL_DERATE=0) \
	  SDC=$(HANDOFF_WORK)/courser_spa_model.sdc DRIVERS_SDC=$(HANDOFF_DIR)/courser_spa_func.sdc PORT_GROUPS="$(HANDOFF_FLAT_GROUPS)" \
	  $(HANDOFF_FLAT_STA) scripts/handoff_model_slack.tcl > $(HANDOFF_FLAT_OUT)/model_$*.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Error)" $(HANDOFF_FLAT_OUT)/model_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_FLAT_OUT)/model_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading the $* timing model (see $(HANDOFF_FLAT_OUT)/model_$*.log)"; status=1; \
	fi; \
	exit $$status

$(addprefix handoff-flat-netlist-,$(HANDOFF_CORNERS)): handoff-flat-netlist-%:
	@CORNER=$* NETLIST=$(HANDOFF_DIR)/courser_spa.v SPEF=$(HANDOFF_DIR)/courser_spa.spef \
	  SDC=$(HANDOFF_WORK)/courser_spa_model.sdc DRIVERS_SDC=$(HANDOFF_DIR)/courser_spa_func.sdc PORT_GROUPS="$(HANDOFF_FLAT_GROUPS)" \
	  $(HANDOFF_FLAT_STA) scripts/handoff_flat.tcl > $(HANDOFF_FLAT_OUT)/flat_$*.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Error)" $(HANDOFF_FLAT_OUT)/flat_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_FLAT_OUT)/flat_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading the netlist, SPEF or constraints at $* (see $(HANDOFF_FLAT_OUT)/flat_$*.log)"; status=1; \
	fi; \
	exit $$status

# The check must fail here: SS and FF models written without the derate into a folder of their
# own, with the hand-off's netlist, SPEF and constraints.
handoff-flat-bad:
	@mkdir -p $(HANDOFF_BAD_DIR)/logs $(HANDOFF_BAD_DIR)/work
	@for file in courser_spa.v courser_spa.spef courser_spa_func.sdc work/courser_spa_model.sdc; do \
	  test -r $(HANDOFF_DIR)/$$file || { echo "FAIL  cannot read $(HANDOFF_DIR)/$$file"; exit 1; }; \
	  ln -sf $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_BAD_DIR)/$$file; \
	done
	@$(MAKE) --no-print-directory -j2 HANDOFF_DIR=$(HANDOFF_BAD_DIR) HANDOFF_MODEL_DERATE=0 $(addprefix handoff-model-,$(HANDOFF_FLAT_CORNERS))
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_BAD_DIR) HANDOFF_FLAT_OUT=$(HANDOFF_BAD_DIR)/work/flat HANDOFF_MODEL_DERATE=0 \
	  handoff-flat > $(HANDOFF_BAD_DIR)/flat.log 2>&1
	grep "^FAIL .* above derated flat" $(HANDOFF_BAD_DIR)/flat.log
