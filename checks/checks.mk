# PROJECT CHECKS
# Each target prints one PASS or FAIL line and fails on FAIL. The checks read
# the flow's latest database, or the one named by CHECK_DB (CHECK_NETLIST for
# the scan shift) on make's command line.
CHECKS_PYTHON ?= python3
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_OPENROAD ?= openroad -no_init -no_splash -exit -threads 2

.PHONY: checks check-xprop check-scan check-slvt check-m7 check-skew check-accumulate
checks: check-xprop check-scan check-slvt check-m7 check-skew check-accumulate

check-xprop:
	@$(CHECKS_PYTHON) checks/xprop.py

check-scan:
	@FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON) checks/scan_shift.py

check-slvt:
	@$(CHECKS_OPENROAD) checks/slvt.tcl

check-m7:
	@$(CHECKS_OPENROAD) checks/m7_free.tcl

check-skew:
	@FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_OPENROAD) checks/clock_skew.tcl

check-accumulate:
	@FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_OPENROAD) checks/accumulate_slack.tcl
