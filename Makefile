SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS ?= 6
BUILD := build/flow

include flow/config.mk
include flow/stages.mk
include checks/checks.mk
include checks/proofs.mk

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_JOBS ?= $(THREADS)
# A round is longer than the sign-off beside it, so it gets the larger share
# of the machine: ECO_THREADS for the round, SIDE_JOBS for that sign-off.
ECO_THREADS ?= 7
SIDE_JOBS ?= 6
RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/bse_func.sdc constraints/bse_shift.sdc
COMMON = flow/config.mk flow/stages.mk flow/scripts/load.tcl $(SDC)

.PHONY: all synth scan floorplan pdn gplace place ci check bench function early clean FORCE
all: place

# STAGE KEYS
# A stage runs again only when the content of its inputs changes. Each key
# holds a hash of the inputs and of the stage before, and is rewritten only
# when that hash changes, so that make sees a new date on a real change alone.
define stage_key
$(BUILD)/$(1).key: FORCE $(3)
	@mkdir -p $(BUILD)
	@test -f $(BUILD)/$(1).odb || rm -f $(BUILD)/$(1).done
	@sha256sum $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,synth,$(RTL) flow/config.mk flow/scripts/flatten.tcl flow/scripts/synth_report.tcl flow/scripts/synth_canonicalize.tcl,))
$(eval $(call stage_key,scan,$(COMMON) flow/scripts/scan.tcl,$(BUILD)/synth.done))
$(eval $(call stage_key,floorplan,$(COMMON) flow/scripts/floorplan.tcl,$(BUILD)/scan.done))
$(eval $(call stage_key,pdn,$(COMMON) flow/scripts/pdn.tcl,$(BUILD)/floorplan.done))
$(eval $(call stage_key,gplace,$(COMMON) flow/scripts/gplace.tcl,$(BUILD)/pdn.done))
$(eval $(call stage_key,place,$(COMMON) flow/scripts/place.tcl flow/scripts/picture.py,$(BUILD)/gplace.done))

# SYNTHESIS
ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/bse/base

$(BUILD)/synth.done: $(BUILD)/synth.key
	@date +"%s start $@" >> $(BUILD)/times.log
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(BSE_DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth_hier.v
	yosys -q -c flow/scripts/flatten.tcl
	cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(BSE_DONT_USE)" do-1_synth
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb
	cp $(ORFS_WORK)/reports/asap7/bse/base/synth_stat.txt $(BUILD)/synth_stat.txt
	$(OPENROAD) flow/scripts/synth_report.tcl 2>&1 | tee $(BUILD)/synth_report.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(BUILD)/synth_report.log
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

# OWN STAGES
$(BUILD)/%.done: $(BUILD)/%.key
	@date +"%s start $@" >> $(BUILD)/times.log
	$(OPENROAD) flow/scripts/$*.tcl 2>&1 | tee $(BUILD)/$*.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(BUILD)/$*.log
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

$(BUILD)/place.done: $(BUILD)/place.key
	@date +"%s start $@" >> $(BUILD)/times.log
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(BUILD)/place.log
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/place.def $(BUILD)/place.png
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

synth: $(BUILD)/synth.done
scan: $(BUILD)/scan.done
floorplan: $(BUILD)/floorplan.done
pdn: $(BUILD)/pdn.done
gplace: $(BUILD)/gplace.done
place: $(BUILD)/place.done

.PHONY: unit_picture
unit_picture: $(BUILD)/final.def
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(BUILD)/final.def $(BUILD)/units.png

# CHECKS
check:
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

bench:
	signoff run signoff/bse.toml --only lock,design,bench --out build/signoff-bench -j $(THREADS)

coverage:
	signoff run signoff/bse.toml --only coverage --out build/signoff-coverage -j $(THREADS)

mutants:
	signoff run signoff/bse.toml --only mutants --out build/signoff-mutants -j $(THREADS)

function: bench coverage mutants

early: gplace
	signoff run signoff/bse.toml --early $(BUILD)/gplace.odb --out build/signoff-early -j $(THREADS)

# CONTINUOUS INTEGRATION
# The function checks run beside the flow to global placement, and the
# floorplan check and then the early sign-off follow the flow. Each part
# writes build/ci/PART.log and leaves its exit code and seconds in
# PART.status, so that every part runs even when another failed. The summary
# fails ci if any part failed or did not run.
CI = build/ci
CI_PARTS = bench coverage mutants proofs flow check early

# Synthesis is a single Yosys process, so the flow starts on one thread. The
# bench and then the coverage take a quarter of the rest, the mutants the
# remainder, and each flow stage takes whatever the checks still running
# leave when it starts. Below four threads every part takes one.
CI_BENCH_THREADS := $(shell echo $$(( ($(THREADS) - 1) / 4 > 1 ? ($(THREADS) - 1) / 4 : 1 )))
CI_MUTANT_THREADS := $(shell echo $$(( $(THREADS) - 1 - $(CI_BENCH_THREADS) > 1 ? $(THREADS) - 1 - $(CI_BENCH_THREADS) : 1 )))

# Threads, logs and status
ci_free = busy=0; \
  test -f $(CI)/coverage.status || busy=$$(( busy + $(CI_BENCH_THREADS) )); \
  test -f $(CI)/mutants.status || busy=$$(( busy + $(CI_MUTANT_THREADS) )); \
  free=$$(( $(THREADS) - busy > 1 ? $(THREADS) - busy : 1 ))
ci_flow_passed = grep -q '^0 ' $(CI)/flow.status
ci_run = run() { local part=$$1 start=$$(date +%s); shift; \
  "$$@" > $(CI)/$$part.log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(CI)/$$part.status; }; run

.PHONY: coverage mutants ci-parts ci-bench ci-coverage ci-mutants ci-proofs ci-flow ci-stages ci-early ci-check
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j 3 ci-parts || status=1; \
	for part in $(CI_PARTS); do \
	  if ! test -f $(CI)/$$part.status; then \
	    printf 'CI %-9s NOT RUN\n' $$part; status=1; continue; \
	  fi; \
	  read code seconds < $(CI)/$$part.status; \
	  test $$code -eq 0 && verdict=PASS || { verdict=FAIL; status=1; }; \
	  printf 'CI %-9s %s %5d s  %s\n' $$part $$verdict $$seconds $(CI)/$$part.log; \
	done; \
	cd $(CI) && grep -hsE '^(PASS|FAIL|ERROR|OPEN|N/A) ' $(filter-out flow.log,$(CI_PARTS:=.log)); \
	for part in $(CI_PARTS); do \
	  test -f $$part.status && ! grep -q '^0 ' $$part.status && { echo "CI end of $$part.log"; tail -n 20 $$part.log; }; \
	done; \
	echo "CI $$(( $$(date +%s) - start )) s on $(THREADS) threads"; \
	exit $$status

ci-parts: ci-bench ci-coverage ci-mutants ci-proofs ci-flow ci-check ci-early

ci-bench:
	@$(ci_run) bench $(MAKE) bench THREADS=$(CI_BENCH_THREADS)

ci-coverage: ci-bench
	@$(ci_run) coverage $(MAKE) coverage THREADS=$(CI_BENCH_THREADS)

ci-mutants:
	@$(ci_run) mutants $(MAKE) mutants THREADS=$(CI_MUTANT_THREADS)

ci-proofs: ci-coverage
	@$(ci_run) proofs $(MAKE) proofs

# The flow and the early run take -j1, and make warns that it leaves the
# jobserver of the parts. ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two
# targets of one recipe, which parallel jobs can run twice at once.
ci-flow:
	@$(ci_run) flow $(MAKE) -j1 ci-stages

ci-stages:
	@for stage in synth scan floorplan pdn gplace; do \
	  $(ci_free); \
	  echo "$$stage with $$free of $(THREADS) threads from $$(date +%T)"; \
	  $(MAKE) $$stage THREADS=$$free || exit 1; \
	done

# The floorplan check takes seconds, so the early run follows it on every
# free thread rather than lose one for its whole length.
ci-check: ci-flow
	@if $(ci_flow_passed); then $(ci_free); $(ci_run) check $(MAKE) check THREADS=$$free; fi

ci-early: ci-check
	@if $(ci_flow_passed); then $(ci_free); $(ci_run) early $(MAKE) -j1 early THREADS=$$free; fi

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include eco/eco.mk
include flow/handoff.mk

# SIGN-OFF
# The base's layout runs first and alone, since its detailed route takes
# most of the memory. Then the sign-off of each revision, with the project's
# checks and the hand-off views beside it, runs while the round of the next
# revision builds on ECO_THREADS, the sign-off beside it taking SIDE_JOBS.
# A round starts only from a finished
# revision before it. Every other step runs even when one before it failed,
# and the target fails at the end if any did. SIGNOFF_ARGS=--record renews
# the rows of runs/signoff.csv of each revision.

.PHONY: signoff signoff_bse signoff_eco1 signoff_eco2 signoff_summary
signoff: gds $(BUILD)/power_sources.done
	@mkdir -p build
	@rm -f build/signoff_*.status
	@date +"%s start signoff" >> $(BUILD)/times.log
	@$(MAKE) --no-print-directory signoff_bse SIGNOFF_JOBS=$(SIDE_JOBS) > build/signoff_bse.out 2>&1 & job=$$!; \
	status=0; \
	$(MAKE) --no-print-directory eco1_layout THREADS=$(ECO_THREADS) > build/eco1_layout.log 2>&1 || status=1; \
	date +"%s end eco1 layout" >> $(BUILD)/times.log; \
	wait $$job; \
	date +"%s end signoff bse" >> $(BUILD)/times.log; \
	test $$status -eq 0 || exit 0; \
	$(MAKE) --no-print-directory signoff_eco1 SIGNOFF_JOBS=$(SIDE_JOBS) > build/signoff_eco1.out 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory eco2_layout THREADS=$(ECO_THREADS) > build/eco2_layout.log 2>&1 || status=1; \
	date +"%s end eco2 layout" >> $(BUILD)/times.log; \
	wait $$job; \
	date +"%s end signoff bse_eco1" >> $(BUILD)/times.log; \
	test $$status -eq 0 || exit 0; \
	$(MAKE) --no-print-directory signoff_eco2 > build/signoff_eco2.out 2>&1; \
	date +"%s end signoff bse_eco2" >> $(BUILD)/times.log
	@$(MAKE) --no-print-directory signoff_summary

# Each revision's part leaves its exit code in build/signoff_REVISION.status,
# and the summary fails on a part that failed or did not run.
signoff_summary:
	@status=0; \
	for revision in bse bse_eco1 bse_eco2; do \
	  log=build/signoff_$$revision.log; \
	  echo "== $$revision"; \
	  if ! test -f build/signoff_$$revision.status; then echo "$$revision NOT RUN"; status=1; continue; fi; \
	  grep -hE '^(FAIL|ERROR|OPEN) ' $$log; \
	  grep -hE '^(PASS|FAIL) ' build/checks_$$revision.log; \
	  grep -hE '^SIGNOFF ' $$log || echo "$$revision: no verdict in $$log"; \
	  test "$$(cat build/signoff_$$revision.status)" = 0 || status=1; \
	done; \
	for part in eco1 eco2; do \
	  grep -q '^Error\|\*\*\*' build/$${part}_layout.log 2>/dev/null && { echo "== $$part layout failed"; tail -n 20 build/$${part}_layout.log; status=1; }; \
	done; \
	exit $$status

# The base's sign-off beside the floorplan check, the project's checks on two
# threads each and the hand-off views.
signoff_bse:
	@status=0; \
	signoff run signoff/bse.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_bse.log 2>&1 & \
	job=$$!; \
	rm -f build/checks_bse.log; \
	for target in check checks handoff; do \
	  $(MAKE) --no-print-directory -k $$target >> build/checks_bse.log 2>&1 || status=1; \
	done; \
	wait $$job || status=1; \
	echo $$status > build/signoff_bse.status; \
	exit $$status

# RELEASE BARS
# After a make signoff with SIGNOFF_ARGS=--record, when no layout is being
# built any more: each revision's sign-off again with the release bars,
# whose record check compares its figures with the rows that its sign-off
# wrote. The base runs in the project's tree, each revision in its patched
# copy (build/ecoN/tree), one after the other on RELEASE_JOBS jobs. A
# release run beside a round's route took the machine's memory in the
# build of 0a5d689 (the route was killed), and in the build of 5aca4a6 the
# release runs of bse_eco1 and bse_eco2, side by side, failed rtl after a
# second reading of the RTL that no other run made, and passed each alone
# on 14 jobs (33 and 35 minutes). A revision whose release run fails does
# not stop the next one.
RELEASE_JOBS ?= 14
.PHONY: release
release:
	@test -f build/eco1/tree/signoff/bse_eco1.toml && test -f build/eco2/tree/signoff/bse_eco2.toml || \
	  { echo "release: no revision copies; run make signoff first"; exit 1; }
	@signoff run signoff/bse.toml --release --out build/signoff-release-bse -j $(RELEASE_JOBS) \
	  > build/release_bse.log 2>&1; \
	for n in 1 2; do \
	  (cd build/eco$$n/tree && signoff run signoff/bse_eco$$n.toml --release \
	    --out $(abspath build)/signoff-release-eco$$n -j $(RELEASE_JOBS)) > build/release_bse_eco$$n.log 2>&1; \
	done; \
	status=0; \
	for revision in bse bse_eco1 bse_eco2; do \
	  grep -hE '^SIGNOFF ' build/release_$$revision.log || echo "$$revision: no verdict in build/release_$$revision.log"; \
	  grep -qE '^SIGNOFF PASS ' build/release_$$revision.log || status=1; \
	done; \
	exit $$status
