# Trial of the ECO's routing scripts on the flow's own gcd example for ASAP7, in build/eco_trial
# (about 3 minutes on 2 threads). Not part of make signoff or CI.
# - the incremental route stopped after two iterations must fail on its violation count;
# - the incremental route of up to 64 iterations and the full route, each in a session of its
#   own, must end clean;
# - both routes in one session: the second's violation count is printed for reading.
TRIAL_WORK = $(abspath build/eco_trial)
TRIAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(TRIAL_WORK) NUM_CORES=2

.PHONY: eco-route-trial
eco-route-trial:
	$(TRIAL_ORFS) finish
	$(TRIAL_ORFS) run RUN_SCRIPT=$(abspath flow/trial/placed.tcl) RUN_LOG_NAME_STEM=trial_placed
	if $(TRIAL_ORFS) ECO_ROUTE_MODE=incremental ECO_ROUTE_ITERATIONS=2 \
	    run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=trial_incremental; then \
	  echo "ECO ROUTE TRIAL FAIL: the incremental route of two iterations passed its violation check"; exit 1; fi
	$(TRIAL_ORFS) ECO_ROUTE_MODE=incremental ECO_ROUTE_ITERATIONS=64 \
	  run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=trial_incremental_64
	$(TRIAL_ORFS) ECO_ROUTE_MODE=full run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=trial_full
	$(TRIAL_ORFS) run RUN_SCRIPT=$(abspath flow/trial/same_session.tcl) RUN_LOG_NAME_STEM=trial_same_session
	@grep -H "Number of violations" $(TRIAL_WORK)/logs/asap7/gcd/base/trial_*.log
	@echo "ECO ROUTE TRIAL PASS: the incremental route of two iterations failed its check, that of 64 and the full route ended clean"
