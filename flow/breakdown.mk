BREAKDOWN_RESULTS ?= build/flow/results/asap7/courser_spa/eco
BREAKDOWN_SYNTH_ODB ?= build/flow/results/asap7/courser_spa/base/1_synth.odb
BREAKDOWN_ODB ?= $(BREAKDOWN_RESULTS)/6_final.odb
BREAKDOWN_SPEF ?= $(BREAKDOWN_RESULTS)/6_final.spef
BREAKDOWN_DIR ?= build/reports
# the unit also broken down by register group
BREAKDOWN_DETAIL ?= u_tag_tracker
BREAKDOWN_OPENROAD = openroad -exit -no_init -threads 2
# the flow's hold repair margin, which the report compares the paths with
HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
OPENROAD_BANNER = ^(OpenROAD |Features |This program|Components |\[INFO)

.PHONY: cell-breakdown hold-buffers scan-hops

# the synthesized netlist and the final block, both always run
cell-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; \
	for odb in $(BREAKDOWN_SYNTH_ODB) $(BREAKDOWN_ODB); do \
	  log=$(BREAKDOWN_DIR)/cell_breakdown_$$(basename $$odb .odb).log; \
	  ODB=$$odb DETAIL=$(BREAKDOWN_DETAIL) $(BREAKDOWN_OPENROAD) scripts/cell_breakdown.tcl > $$log 2>&1 || status=1; \
	  grep -vE "$(OPENROAD_BANNER)" $$log; \
	done; \
	exit $$status

# one session a corner and mode, two at a time with make -j2
HOLD_SESSIONS = SS_func SS_shift FF_func FF_shift
HOLD_RECORDS = $(foreach session,$(HOLD_SESSIONS),$(BREAKDOWN_DIR)/hold_paths_$(session).txt)

hold-buffers: $(HOLD_RECORDS)
	@ODB=$(BREAKDOWN_ODB) RECORDS="$(HOLD_RECORDS)" HOLD_MARGIN=$(HOLD_MARGIN) $(BREAKDOWN_OPENROAD) scripts/hold_buffers.tcl \
	  > $(BREAKDOWN_DIR)/hold_buffers.log 2>&1; \
	status=$$?; grep -vE "$(OPENROAD_BANNER)" $(BREAKDOWN_DIR)/hold_buffers.log; exit $$status

$(BREAKDOWN_DIR)/hold_paths_%.txt: $(BREAKDOWN_ODB) $(BREAKDOWN_SPEF) scripts/hold_buffers.tcl
	@mkdir -p $(BREAKDOWN_DIR)
	@session=$*; \
	ODB=$(BREAKDOWN_ODB) SPEF=$(BREAKDOWN_SPEF) HOLD_MARGIN=$(HOLD_MARGIN) CORNER=$${session%_*} MODE=$${session#*_} OUT=$@.part \
	  $(BREAKDOWN_OPENROAD) scripts/hold_buffers.tcl > $(BREAKDOWN_DIR)/hold_paths_$*.log 2>&1; \
	status=$$?; grep -E "^(hold buffers|PASS|FAIL|Error)" $(BREAKDOWN_DIR)/hold_paths_$*.log; \
	if [ $$status -eq 0 ]; then mv $@.part $@; else rm -f $@.part; fi; exit $$status

# scan hops by clock leaf net, and the buffers on them
SCAN_HOPS_ODB ?= $(BREAKDOWN_ODB)
scan-hops:
	@mkdir -p $(BREAKDOWN_DIR)
	@ODB=$(SCAN_HOPS_ODB) $(BREAKDOWN_OPENROAD) scripts/scan_hop_leaves.tcl > $(BREAKDOWN_DIR)/scan_hops.log 2>&1; \
	status=$$?; grep -E "^(scan flops|same|different|FAIL|Error)" $(BREAKDOWN_DIR)/scan_hops.log; exit $$status

