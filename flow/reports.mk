ODB ?= $(RELEASE_RESULTS)/6_final.odb
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
REPORTS_DIR ?= build/reports
BAD_DIR = $(REPORTS_DIR)/bad
REPORT_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: reports clock-report gray-report slvt-share outline-check
.PHONY: reports-bad clock-report-bad gray-report-bad slvt-share-bad outline-check-bad

reports: clock-report gray-report slvt-share outline-check

# one session a corner, both always run
clock-report gray-report:
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	for corner in SS FF; do \
	  log=$(REPORTS_DIR)/$(subst -,_,$@)_$$corner.log; \
	  ODB=$(ODB) CORNER=$$corner $(REPORT_OPENROAD) scripts/$(subst -,_,$@).tcl > $$log 2>&1 || status=1; \
	  grep -vE "^(OpenROAD |Features |This program|Components |\[INFO)" $$log; \
	done; \
	exit $$status

slvt-share:
	@mkdir -p $(REPORTS_DIR)
	@ODB=$(ODB) $(REPORT_OPENROAD) scripts/slvt_share.tcl > $(REPORTS_DIR)/slvt_share.log 2>&1; \
	status=$$?; grep -E "^(SLVT share  |counted|LVT|RVT|SLVT)|PASS|FAIL|^Error" $(REPORTS_DIR)/slvt_share.log; exit $$status

# utilization is judged where placement starts
outline-check:
	@mkdir -p $(REPORTS_DIR)
	@ODB=$(FLOORPLAN_ODB) $(REPORT_OPENROAD) scripts/outline_check.tcl > $(REPORTS_DIR)/outline_check.log 2>&1; \
	status=$$?; grep -E "^(outline|die|core|area)|PASS|FAIL|^Error" $(REPORTS_DIR)/outline_check.log; exit $$status

# bad inputs
# Each report must fail on its own bad input. The doctored copies start from the database after
# the clock tree, which has no SPEF beside it to go stale.
BAD_BASE_ODB ?= $(FLOW_RESULTS)/4_cts.odb

define MOVE_POINTER_BIT
read_db $$::env(ODB)
set block [ord::get_db_block]
set inst [$$block findInst {u_tx_fifo.u_wr_gray_sync.meta\[0\]$$_DFF_P_}]
if {$$inst eq "NULL"} {
  error "no first stage for bit 0 of the transmit FIFO write pointer"
}
set core [$$block getCoreArea]
lassign [$$inst getLocation] x y
set x [expr {2 * $$x > [$$core xMin] + [$$core xMax] ? [$$core xMin] : [$$core xMax] - 10000}]
set y [expr {2 * $$y > [$$core yMin] + [$$core yMax] ? [$$core yMin] : [$$core yMax] - 10000}]
$$inst setLocation $$x $$y
puts "moved [$$inst getName] to the far corner of the core"
write_db $$::env(BAD_ODB)
endef

define SWAP_TO_SLVT
read_db $$::env(ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$$} $$name _ASAP7_75t_SL]]
  if {$$twin ne "NULL" && [$$twin getName] ne $$name} {
    $$inst swapMaster $$twin
    incr swapped
  }
}
puts "$$swapped LVT and RVT instances swapped to their SLVT twins"
write_db $$::env(BAD_ODB)
endef

define CUT_CORE_ROWS
read_db $$::env(ODB)
set block [ord::get_db_block]
set core [$$block getCoreArea]
set cut [expr {[$$core yMax] - [$$core dy] / 4}]
foreach row [$$block getRows] {
  if {[[$$row getBBox] yMin] >= $$cut} {
    odb::dbRow_destroy $$row
  }
}
$$block setCoreArea [$$block computeCoreArea]
puts "rows of the top quarter of the core removed"
write_db $$::env(BAD_ODB)
endef

export MOVE_POINTER_BIT SWAP_TO_SLVT CUT_CORE_ROWS

reports-bad: clock-report-bad gray-report-bad slvt-share-bad outline-check-bad

# The placed database has no clock tree, so core_clk drives every sink from its port.
clock-report-bad:
	@mkdir -p $(BAD_DIR)
	! ODB=$(FLOW_RESULTS)/3_place.odb CORNER=SS $(REPORT_OPENROAD) scripts/clock_report.tcl \
	  > $(BAD_DIR)/clock_report.log 2>&1
	grep -E "^core_clk +insertion .* FAIL$$" $(BAD_DIR)/clock_report.log

gray-report-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' "$$MOVE_POINTER_BIT" > $(BAD_DIR)/move_pointer_bit.tcl
	ODB=$(BAD_BASE_ODB) BAD_ODB=$(BAD_DIR)/pointer_bit.odb $(REPORT_OPENROAD) $(BAD_DIR)/move_pointer_bit.tcl \
	  > $(BAD_DIR)/move_pointer_bit.log 2>&1
	! ODB=$(BAD_DIR)/pointer_bit.odb CORNER=SS $(REPORT_OPENROAD) scripts/gray_report.tcl \
	  > $(BAD_DIR)/gray_report.log 2>&1
	grep -E "^u_tx_fifo.u_wr_gray_sync .* FAIL$$" $(BAD_DIR)/gray_report.log

slvt-share-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' "$$SWAP_TO_SLVT" > $(BAD_DIR)/swap_to_slvt.tcl
	ODB=$(BAD_BASE_ODB) BAD_ODB=$(BAD_DIR)/slvt.odb $(REPORT_OPENROAD) $(BAD_DIR)/swap_to_slvt.tcl \
	  > $(BAD_DIR)/swap_to_slvt.log 2>&1
	! ODB=$(BAD_DIR)/slvt.odb $(REPORT_OPENROAD) scripts/slvt_share.tcl > $(BAD_DIR)/slvt_share.log 2>&1
	grep -E "^SLVT share of cells .* FAIL$$" $(BAD_DIR)/slvt_share.log

outline-check-bad:
	@mkdir -p $(BAD_DIR)
	printf '%s\n' "$$CUT_CORE_ROWS" > $(BAD_DIR)/cut_core_rows.tcl
	ODB=$(FLOORPLAN_ODB) BAD_ODB=$(BAD_DIR)/floorplan.odb $(REPORT_OPENROAD) $(BAD_DIR)/cut_core_rows.tcl \
	  > $(BAD_DIR)/cut_core_rows.log 2>&1
	! ODB=$(BAD_DIR)/floorplan.odb $(REPORT_OPENROAD) scripts/outline_check.tcl > $(BAD_DIR)/outline_check.log 2>&1
	grep -E "^core aspect .* FAIL$$" $(BAD_DIR)/outline_check.log
	grep -E "^utilization .* FAIL$$" $(BAD_DIR)/outline_check.log

# The flow's own timing of a routed database, each mode and corner in a session of its own, with
# the SPEF beside the database and the sign-off constraints. All six always run.
SPEF ?= $(basename $(ODB)).spef

.PHONY: flow-timing
flow-timing:
	@mkdir -p $(REPORTS_DIR)
	@status=0; pids=""; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    ODB=$(ODB) SPEF=$(SPEF) MODE=$$mode CORNER=$$corner $(REPORT_OPENROAD) scripts/flow_timing.tcl \
	      > $(REPORTS_DIR)/flow_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    grep -E "^(flow timing|FAIL|Error)" $(REPORTS_DIR)/flow_timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Clock arrival growth from one database to another at one corner: each sink's arrival from
# scripts/clock_report.tcl (ARRIVALS), then scripts/clock_growth.py. A diagnosis, not a check.
GROWTH_BEFORE ?= $(FLOW_RESULTS)/4_cts.odb
GROWTH_AFTER ?= $(ODB)
GROWTH_CORNER ?= SS
GROWTH_CLOCK ?= core_clk
# pins whose arrival is printed too: the core_clk trunk's
GROWTH_PINS ?= core_clk_root/Y core_clk_trunk_0/Y core_clk_trunk_1/A core_clk_trunk_1/Y core_clk_trunk_west/A \
	core_clk_trunk_west/Y core_clk_trunk_gates/A core_clk_trunk_gates/Y

.PHONY: clock-growth
clock-growth:
	@mkdir -p $(REPORTS_DIR)
	@for side in before after; do \
	  odb=$$([ $$side = before ] && echo $(GROWTH_BEFORE) || echo $(GROWTH_AFTER)); \
	  ODB=$$odb CORNER=$(GROWTH_CORNER) ARRIVALS=$(REPORTS_DIR)/clock_arrivals_$${side}_$(GROWTH_CORNER).txt PINS='$(GROWTH_PINS)' \
	    $(REPORT_OPENROAD) scripts/clock_report.tcl > $(REPORTS_DIR)/clock_growth_$${side}_$(GROWTH_CORNER).log 2>&1; \
	  grep -E "^(clock report|pin arrival|FAIL)" $(REPORTS_DIR)/clock_growth_$${side}_$(GROWTH_CORNER).log; \
	  test -s $(REPORTS_DIR)/clock_arrivals_$${side}_$(GROWTH_CORNER).txt || { echo "FAIL  no arrivals from $$odb"; exit 1; }; \
	done
	python3 scripts/clock_growth.py $(REPORTS_DIR)/clock_arrivals_before_$(GROWTH_CORNER).txt \
	  $(REPORTS_DIR)/clock_arrivals_after_$(GROWTH_CORNER).txt $(GROWTH_CLOCK) 20

# figures of the integration notes' macro, port, scan and supply tables
.PHONY: integration-tables
integration-tables:
	@mkdir -p $(REPORTS_DIR)
	ODB=$(ODB) $(REPORT_OPENROAD) scripts/integration_tables.tcl > $(REPORTS_DIR)/integration_tables.log 2>&1 \
	  || { tail -3 $(REPORTS_DIR)/integration_tables.log; exit 1; }
	@grep -vE "^(OpenROAD |Features |This program|Components |\[INFO)" $(REPORTS_DIR)/integration_tables.log | head -40
