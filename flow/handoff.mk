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

# Inputs that the func constraints hold constant (scan_in, scan_en, test_mode), the reset ports,
# which have no hold check, and model_rsp_last, which the block does not read, have no such arcs
# in the timing model.
HANDOFF_UNTIMED = scan_in* setup,hold scan_en setup,hold test_mode setup,hold *_rst_n* hold model_rsp_last setup,hold

# Standalone port slacks must come within this of the committed constraints' at SS. The committed
# constraints time the ports from one register near the mean, whose own spread between early and
# late arrival differs from the mean spread by some picoseconds.
HANDOFF_TOLERANCE ?= 10.0

# session log lines that carry no result
HANDOFF_QUIET = ^(OpenROAD |Features |This program|Components |\[INFO|OpenSTA |License |This is free|under certain|\[WARNING STA-1010\]|Warning 1010:|$$)

.PHONY: handoff handoff-check handoff-sources handoff-views handoff-copies
.PHONY: $(addprefix handoff-arrival-,$(HANDOFF_MODES)) handoff-sdc $(addprefix handoff-model-,$(HANDOFF_CORNERS))
.PHONY: handoff-clocks $(addprefix handoff-clock-report-,SS FF)
.PHONY: $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS))
.PHONY: handoff-check-lef handoff-check-gds

# at most three OpenROAD sessions at a time
handoff: handoff-sources
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -j3 handoff-copies handoff-views $(addprefix handoff-arrival-,$(HANDOFF_MODES))
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory -j3 $(addprefix handoff-model-,$(HANDOFF_CORNERS))
	@$(MAKE) --no-print-directory -j2 $(addprefix handoff-clock-report-,SS FF)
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

$(addprefix handoff-arrival-,$(HANDOFF_MODES)): handoff-arrival-%:
	@ODB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=$(HANDOFF_SDC_$*) \
	  ARRIVALS=$(HANDOFF_WORK)/arrivals_$*.txt SLACKS=$(HANDOFF_WORK)/port_slacks_$*_committed.txt \
	  SETUP_LOG=$(HANDOFF_WORK)/check_setup_$*_committed.log \
	  $(HANDOFF_OPENROAD) scripts/handoff_arrival.tcl > $(HANDOFF_LOGS)/arrival_$*.log 2>&1; \
	status=$$?; grep -E "^(mean arrival|PASS|FAIL|Error)" $(HANDOFF_LOGS)/arrival_$*.log; exit $$status

handoff-sdc:
	python3 scripts/handoff_sdc.py $(HANDOFF_SDC_func) $(HANDOFF_WORK)/arrivals_func.txt \
	  $(HANDOFF_DIR)/courser_spa_func.sdc $(HANDOFF_WORK)/courser_spa_model.sdc
	python3 scripts/handoff_sdc.py $(HANDOFF_SDC_shift) $(HANDOFF_WORK)/arrivals_shift.txt \
	  $(HANDOFF_DIR)/courser_spa_shift.sdc

# one corner a session: with several corners loaded the fast view takes the slow clock-to-output
$(addprefix handoff-model-,$(HANDOFF_CORNERS)): handoff-model-%:
	@lib=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z).lib; \
	ODB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=$(HANDOFF_WORK)/courser_spa_model.sdc \
	  CORNER=$* LIBERTY=$$lib $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  && python3 scripts/handoff_liberty.py $$lib >> $(HANDOFF_LOGS)/model_$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|Error)|supply pins" $(HANDOFF_LOGS)/model_$*.log; exit $$status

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
	@$(MAKE) --no-print-directory -k -j3 $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) \
	  $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)) handoff-check-lef handoff-check-gds

$(addprefix handoff-check-sdc-,$(HANDOFF_MODES)): handoff-check-sdc-%:
	@NETLIST=$(HANDOFF_DIR)/courser_spa.v SPEF=$(HANDOFF_DIR)/courser_spa.spef SDC=$(HANDOFF_DIR)/courser_spa_$*.sdc \
	  REFERENCE=$(HANDOFF_WORK)/port_slacks_$*_committed.txt SLACKS=$(HANDOFF_WORK)/port_slacks_$*_standalone.txt \
	  REFERENCE_SETUP_LOG=$(HANDOFF_WORK)/check_setup_$*_committed.log SETUP_LOG=$(HANDOFF_WORK)/check_setup_$*_standalone.log TOLERANCE=$(HANDOFF_TOLERANCE) \
	  $(HANDOFF_STA) scripts/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/check_sdc_$*.log 2>&1; \
	status=$$?; grep -vE "$(HANDOFF_QUIET)" $(HANDOFF_LOGS)/check_sdc_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_LOGS)/check_sdc_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading courser_spa_$*.sdc"; status=1; \
	fi; \
	exit $$status

$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)): handoff-check-liberty-%:
	@CORNER=$* LIBERTY=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z).lib WRAPPER=$(HANDOFF_WORK)/courser_spa_top.v \
	  SDC=$(HANDOFF_DIR)/courser_spa_func.sdc UNTIMED="$(HANDOFF_UNTIMED)" SETUP_LOG=$(HANDOFF_WORK)/check_setup_model_$*.log \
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
# without derates. For views built elsewhere, set HANDOFF_DIR and HANDOFF_FLAT_OUT.
HANDOFF_FLAT_OUT ?= $(HANDOFF_WORK)/flat
HANDOFF_FLAT_CORNERS ?= SS FF
HANDOFF_FLAT_GROUPS ?= trace_in* trace_out* tx_data* rx_data* model_rsp_data* model_req_data* ring_in* ring_out*
HANDOFF_FLAT_STA = sta -no_init -exit -threads 2

.PHONY: handoff-flat $(addprefix handoff-flat-model-,$(HANDOFF_CORNERS)) $(addprefix handoff-flat-netlist-,$(HANDOFF_CORNERS))

# one session at a time
handoff-flat:
	@mkdir -p $(HANDOFF_FLAT_OUT)
	@python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/courser_spa.v courser_spa $(HANDOFF_FLAT_OUT)/courser_spa_top.v
	@$(MAKE) --no-print-directory -j1 $(foreach corner,$(HANDOFF_FLAT_CORNERS),handoff-flat-model-$(corner) handoff-flat-netlist-$(corner))
	@python3 scripts/handoff_flat.py $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_FLAT_OUT)/model_$(corner).log $(HANDOFF_FLAT_OUT)/flat_$(corner).log)

$(addprefix handoff-flat-model-,$(HANDOFF_CORNERS)): handoff-flat-model-%:
	@CORNER=$* LIBERTY=$(HANDOFF_DIR)/courser_spa_$(shell echo $* | tr A-Z a-z).lib WRAPPER=$(HANDOFF_FLAT_OUT)/courser_spa_top.v \
	  SDC=$(HANDOFF_DIR)/courser_spa_func.sdc PORT_GROUPS="$(HANDOFF_FLAT_GROUPS)" \
	  $(HANDOFF_FLAT_STA) scripts/handoff_model_slack.tcl > $(HANDOFF_FLAT_OUT)/model_$*.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Error)" $(HANDOFF_FLAT_OUT)/model_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_FLAT_OUT)/model_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading the $* timing model (see $(HANDOFF_FLAT_OUT)/model_$*.log)"; status=1; \
	fi; \
	exit $$status

$(addprefix handoff-flat-netlist-,$(HANDOFF_CORNERS)): handoff-flat-netlist-%:
	@CORNER=$* NETLIST=$(HANDOFF_DIR)/courser_spa.v SPEF=$(HANDOFF_DIR)/courser_spa.spef \
	  SDC=$(HANDOFF_DIR)/courser_spa_func.sdc PORT_GROUPS="$(HANDOFF_FLAT_GROUPS)" \
	  $(HANDOFF_FLAT_STA) scripts/handoff_flat.tcl > $(HANDOFF_FLAT_OUT)/flat_$*.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Error)" $(HANDOFF_FLAT_OUT)/flat_$*.log; \
	if grep -E "^(Warning|Error)" $(HANDOFF_FLAT_OUT)/flat_$*.log | grep -qv "^Warning 1010:"; then \
	  echo "FAIL  warnings reading the netlist, SPEF or constraints at $* (see $(HANDOFF_FLAT_OUT)/flat_$*.log)"; status=1; \
	fi; \
	exit $$status
