# ECO REVISIONS
# bse_eco1 is the committed tree with eco/eco1.patch applied, and bse_eco2
# the same with eco/eco2.patch on top, each in a copy of its own under
# $(ECO_BUILD)/ecoN/tree, so that the base tree and its build stay as they
# are. A revision is signed off in its copy, whose configuration reads the
# revision's databases one folder up, in $(ECO_BUILD)/ecoN. ECO_COMMIT names
# another commit to copy.
ECO_BUILD ?= build
ECO_COMMIT ?= HEAD
ECO_PATCHES_1 = eco/eco1.patch
ECO_PATCHES_2 = eco/eco1.patch eco/eco2.patch

# A release run compares its figures with the record and can't write it, so
# the revisions may take other sign-off arguments than the base.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# A patch that does not apply stops the copy. GNU patch still places a hunk
# of tb/bse_tb.sv or design.json whose outer context lines have moved or
# changed.
define eco_revision
.PHONY: eco$(1)_tree eco$(1)_bench eco$(1)_function

eco$(1)_tree:
	rm -rf $(ECO_BUILD)/eco$(1)/tree
	mkdir -p $(ECO_BUILD)/eco$(1)/tree
	git archive $(ECO_COMMIT) | tar -x -C $(ECO_BUILD)/eco$(1)/tree
	for patch in $(ECO_PATCHES_$(1)); do \
	  patch -d $(ECO_BUILD)/eco$(1)/tree -p1 --forward --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done

eco$(1)_bench: eco$(1)_tree
	cd $(ECO_BUILD)/eco$(1)/tree && signoff run signoff/bse_eco$(1).toml --only lock,design,bench \
	  --out $(abspath $(ECO_BUILD))/signoff-eco$(1)-bench -j $(THREADS)

eco$(1)_function: eco$(1)_bench
	cd $(ECO_BUILD)/eco$(1)/tree && signoff run signoff/bse_eco$(1).toml --only mutants,coverage \
	  --out $(abspath $(ECO_BUILD))/signoff-eco$(1)-function -j $(THREADS)
endef

$(eval $(call eco_revision,1))
$(eval $(call eco_revision,2))

# ECO LAYOUT
# Each round is a script on the previous revision's routed database: base
# final.odb to ECO 1, ECO 1's final.odb to ECO 2. The revision's RTL is
# synthesized by the project's own recipe in its patched copy, the changed
# registers are found by comparing their cones with the previous netlist,
# and the round copies the new cones into the database, then routes the
# changed nets and writes the revision's final files into $(ECO_BUILD)/ecoN.
# The previous revision's files are only read, so a missing one stops the
# round rather than building it.
ECO_PREVIOUS_1 = $(BUILD)
ECO_PREVIOUS_2 = $(ECO_BUILD)/eco1
ECO_COMMON = $(COMMON) $(BACKEND) flow/scripts/scan_trace.tcl
ECO_SYNTH_FILES = rtl flow/config.mk flow/scripts/flatten.tcl flow/scripts/synth_report.tcl \
  flow/scripts/synth_canonicalize.tcl Makefile
ECO_CLEAR_SCRIPTS = flow/scripts/eco_clear.sh flow/scripts/eco_clear.tcl flow/scripts/eco_clear_route.tcl \
  flow/scripts/eco_route.tcl flow/scripts/eco_patch.py flow/scripts/eco_splice.py
ECO_CLEAR_PREVIOUS_2 = $(ECO_BUILD)/eco1/repair_counted_nets.txt
ECO_CLEAR_THREADS ?= 8
ECO_SCOPE_1 = u_average.
ECO_SCOPE_2 = u_control. u_average.
ECO_REPAIR_SCRIPTS = flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_nets.tcl \
  flow/scripts/eco_corners.tcl flow/scripts/eco_judge.tcl flow/scripts/eco_route.tcl flow/scripts/eco_splice.py \
  $(ECO_CLEAR_SCRIPTS)

# As the flow's stage keys: a hash of the inputs and of the step before
# (whose .done file holds its own key), rewritten only when it changes, and
# the step runs again when its output is gone. The synthesis key hashes the
# committed files that the copy is made of, with the patches.
define eco_key
$(ECO_BUILD)/eco$(1)/$(2).key: FORCE $(5)
	@mkdir -p $(ECO_BUILD)/eco$(1)
	@test -f $(ECO_BUILD)/eco$(1)/$(3) || rm -f $(ECO_BUILD)/eco$(1)/$(2).done
	@{ $(4); $(if $(5),sha256sum $(5);) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define eco_layout
$(eval $(call eco_key,$(1),synth,synth.v,git ls-tree -r $(ECO_COMMIT) $(ECO_SYNTH_FILES); cat $(ECO_PATCHES_$(1)),))
$(eval $(call eco_key,$(1),cones,plan.tcl,sha256sum $(ECO_PREVIOUS_$(1))/final.v $(ECO_BUILD)/eco$(1)/synth.v flow/scripts/eco_cones.py,$(ECO_BUILD)/eco$(1)/synth.done))
$(eval $(call eco_key,$(1),round,patched.odb,sha256sum $(ECO_PREVIOUS_$(1))/final.odb $(ECO_PREVIOUS_$(1))/final_scan_order.txt $(ECO_BUILD)/eco$(1)/plan.tcl $(ECO_COMMON) flow/scripts/eco_round.tcl flow/scripts/eco_nets.tcl,$(ECO_BUILD)/eco$(1)/cones.done))
$(eval $(call eco_key,$(1),route,routed.def,sha256sum $(BACKEND) flow/scripts/eco_route.tcl flow/scripts/eco_splice.py,$(ECO_BUILD)/eco$(1)/round.done))
$(eval $(call eco_key,$(1),clear,cleared.def,sha256sum $(BACKEND) $(ECO_CLEAR_SCRIPTS) $(ECO_CLEAR_PREVIOUS_$(1)),$(ECO_BUILD)/eco$(1)/route.done))
$(eval $(call eco_key,$(1),repair,repaired.def,sha256sum $(ECO_COMMON) $(ECO_REPAIR_SCRIPTS),$(ECO_BUILD)/eco$(1)/clear.done))
$(eval $(call eco_key,$(1),finish,final.odb,sha256sum $(ECO_COMMON) flow/scripts/eco_finish.tcl,$(ECO_BUILD)/eco$(1)/repair.done))
$(eval $(call eco_key,$(1),gds,final.gds,sha256sum $(BACKEND),$(ECO_BUILD)/eco$(1)/finish.done))

.PHONY: eco$(1)_synth eco$(1)_cones eco$(1)_round eco$(1)_route eco$(1)_clear eco$(1)_repair eco$(1)_layout eco$(1)_views eco$(1)_checks eco$(1)_signoff signoff_eco$(1)

# SYNTHESIS
# The make file of the copy runs the base's synthesis recipe there. The
# base's flow/config.mk exports VERILOG_FILES with ?=, so the copy would take
# the base's RTL from the environment unless it is unset.
$(ECO_BUILD)/eco$(1)/synth.done: $(ECO_BUILD)/eco$(1)/synth.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	$(MAKE) --no-print-directory eco$(1)_tree
	unset VERILOG_FILES; $(MAKE) -C $(ECO_BUILD)/eco$(1)/tree synth THREADS=$(THREADS)
	cp $(ECO_BUILD)/eco$(1)/tree/build/flow/synth.v $(ECO_BUILD)/eco$(1)/synth.v
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# CHANGED REGISTERS
$(ECO_BUILD)/eco$(1)/cones.done: $(ECO_BUILD)/eco$(1)/cones.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	$(CHECKS_PYTHON) flow/scripts/eco_cones.py --old $(ECO_PREVIOUS_$(1))/final.v --new $(ECO_BUILD)/eco$(1)/synth.v \
	  --work $(ECO_BUILD)/eco$(1)/cones --plan $(ECO_BUILD)/eco$(1)/plan.tcl --report $(ECO_BUILD)/eco$(1)/cones.txt \
	  --prefix eco$(1) --expect-change 2>&1 | tee $(ECO_BUILD)/eco$(1)/cones.log; test $$$${PIPESTATUS[0]} -eq 0
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# ROUND
$(ECO_BUILD)/eco$(1)/round.done: $(ECO_BUILD)/eco$(1)/round.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	ECO_START=$(ECO_PREVIOUS_$(1))/final.odb ECO_SCAN_ORDER=$(ECO_PREVIOUS_$(1))/final_scan_order.txt \
	  ECO_PLAN=$(ECO_BUILD)/eco$(1)/plan.tcl ECO_OUT=$(ECO_BUILD)/eco$(1) ECO_PREFIX=eco$(1) \
	  $(OPENROAD) flow/scripts/eco_round.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/round.log; test $$$${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(ECO_BUILD)/eco$(1)/round.log
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# ROUTING OF THE CHANGED NETS
$(ECO_BUILD)/eco$(1)/route.done: $(ECO_BUILD)/eco$(1)/route.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	ECO_OUT=$(ECO_BUILD)/eco$(1) ECO_LEFS="$(GDS_LEFS)" $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | \
	  tee $(ECO_BUILD)/eco$(1)/route.log; test $$$${PIPESTATUS[0]} -eq 0
	$(CHECKS_PYTHON) flow/scripts/eco_splice.py $(ECO_BUILD)/eco$(1)/patched.def $(ECO_BUILD)/eco$(1)/routed_nets.def \
	  $(ECO_BUILD)/eco$(1)/routed.def
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# CLEARING PASSES
# The scratch route holds the other nets as special wiring, which the router
# does not hold to the LEF58 corner spacing and end-of-line rules, so the
# spliced layout has markers between the round's nets and held ones.
# eco_clear.sh finds them with the router's check and mends them by metal
# patches and routes under blockages, pass by pass (clear.log), and writes
# cleared.def. ECO 2 counts the nets that ECO 1 routed or patched as well.
$(ECO_BUILD)/eco$(1)/clear.done: $(ECO_BUILD)/eco$(1)/clear.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	ECO_LEFS="$(GDS_LEFS)" flow/scripts/eco_clear.sh $(ECO_BUILD)/eco$(1) \
	  "openroad -no_init -no_splash -exit -threads $(ECO_CLEAR_THREADS)" $(CHECKS_PYTHON) $(ECO_CLEAR_PREVIOUS_$(1))
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# REPAIR
# The base's ECO stage on the cleared layout: extracted, and repaired where
# setup misses, hold is under 5 ps at any corner, or a pin misses its slew
# or capacitance limit. The rounds' own repair works on placement
# estimates, and the 911 nets that ECO 2's round routed again took 16 ps of
# hold at FF from the control unit's sequencer, which the base had kept.
# The changed nets are routed with every other wire held and spliced into
# repaired.def, and repair/changes.txt records what the repair added,
# resized, moved or removed. A scratch route that leaves markers drops the
# repair, says so, and the cleared layout goes on unrepaired. The spliced
# layout is cleared as the round's (eco_clear.sh), counting the round's
# nets too, since the scratch route leaves corner spacing and end-of-line
# markers against the held nets (64 on ECO 2 of 69e9c3f after 129 nets).
# repair_counted_nets.txt lists every net that the revision routed or
# patched, for the next revision's clearing. The nets that only a
# threshold voltage swap left without wires take their wires back from the
# cleared layout (restored_nets.txt). The repaired layout is then
# extracted and timed (eco_judge.tcl), and dropped for the cleared one
# when setup or hold got worse under its margin, or slew or capacitance
# misses grew: in the build of 5aca4a6, ECO 1's repair went from +4.04 ps
# of setup at SS to +0.8 at sign-off.
$(ECO_BUILD)/eco$(1)/repair.done: $(ECO_BUILD)/eco$(1)/repair.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	EXTRACT_DEF=$(ECO_BUILD)/eco$(1)/cleared.def EXTRACT_SPEF=$(ECO_BUILD)/eco$(1)/cleared.spef ECO_LEFS="$(GDS_LEFS)" \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/extract.log; test $$$${PIPESTATUS[0]} -eq 0
	ECO_REPAIR_DEF=$(ECO_BUILD)/eco$(1)/cleared.def ECO_REPAIR_SPEF=$(ECO_BUILD)/eco$(1)/cleared.spef \
	  ECO_REPAIR_OUT=$(ECO_BUILD)/eco$(1)/repair ECO_LEFS="$(GDS_LEFS)" \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/repair.log; test $$$${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(ECO_BUILD)/eco$(1)/repair.log
	cp $(ECO_BUILD)/eco$(1)/counted_nets.txt $(ECO_BUILD)/eco$(1)/repair_counted_nets.txt
	if test -s $(ECO_BUILD)/eco$(1)/repair/restored_nets.txt; then \
	  $(CHECKS_PYTHON) flow/scripts/eco_splice.py --nets $(ECO_BUILD)/eco$(1)/repair/restored_nets.txt $(ECO_BUILD)/eco$(1)/repair/patched.def \
	    $(ECO_BUILD)/eco$(1)/cleared.def $(ECO_BUILD)/eco$(1)/repair/restored.def || exit 1; \
	  mv $(ECO_BUILD)/eco$(1)/repair/restored.def $(ECO_BUILD)/eco$(1)/repair/patched.def; \
	fi
	if test -f $(ECO_BUILD)/eco$(1)/repair/patched.def && ! grep -q . $(ECO_BUILD)/eco$(1)/repair/round_nets.txt; then \
	  cp $(ECO_BUILD)/eco$(1)/repair/patched.def $(ECO_BUILD)/eco$(1)/repaired.def; \
	elif test -f $(ECO_BUILD)/eco$(1)/repair/patched.def; then \
	  ECO_OUT=$(ECO_BUILD)/eco$(1)/repair ECO_LEFS="$(GDS_LEFS)" $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | \
	    tee $(ECO_BUILD)/eco$(1)/repair_route.log; test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if test -s $(ECO_BUILD)/eco$(1)/repair/route_drc.rpt; then \
	    echo "repair: markers left in $(ECO_BUILD)/eco$(1)/repair/route_drc.rpt, the repair is dropped"; \
	    mv $(ECO_BUILD)/eco$(1)/repair/changes.txt $(ECO_BUILD)/eco$(1)/repair/changes_dropped.txt; \
	    cp $(ECO_BUILD)/eco$(1)/cleared.def $(ECO_BUILD)/eco$(1)/repaired.def; \
	  else \
	    $(CHECKS_PYTHON) flow/scripts/eco_splice.py $(ECO_BUILD)/eco$(1)/repair/patched.def \
	      $(ECO_BUILD)/eco$(1)/repair/routed_nets.def $(ECO_BUILD)/eco$(1)/repair/routed.def || exit 1; \
	    ECO_LEFS="$(GDS_LEFS)" flow/scripts/eco_clear.sh $(ECO_BUILD)/eco$(1)/repair \
	      "openroad -no_init -no_splash -exit -threads $(ECO_CLEAR_THREADS)" $(CHECKS_PYTHON) \
	      $(ECO_BUILD)/eco$(1)/counted_nets.txt || exit 1; \
	    cp $(ECO_BUILD)/eco$(1)/repair/cleared.def $(ECO_BUILD)/eco$(1)/repaired.def; \
	    cp $(ECO_BUILD)/eco$(1)/repair/counted_nets.txt $(ECO_BUILD)/eco$(1)/repair_counted_nets.txt; \
	  fi; \
	else \
	  cp $(ECO_BUILD)/eco$(1)/cleared.def $(ECO_BUILD)/eco$(1)/repaired.def; \
	fi
	if ! cmp -s $(ECO_BUILD)/eco$(1)/repaired.def $(ECO_BUILD)/eco$(1)/cleared.def; then \
	  EXTRACT_DEF=$(ECO_BUILD)/eco$(1)/repaired.def EXTRACT_SPEF=$(ECO_BUILD)/eco$(1)/repair/repaired.spef ECO_LEFS="$(GDS_LEFS)" \
	    $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/repair_extract.log; test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  ECO_JUDGE_DEF=$(ECO_BUILD)/eco$(1)/repaired.def ECO_JUDGE_SPEF=$(ECO_BUILD)/eco$(1)/repair/repaired.spef \
	    ECO_JUDGE_BEFORE=$(ECO_BUILD)/eco$(1)/repair/margins_before.txt ECO_JUDGE_OUT=$(ECO_BUILD)/eco$(1)/repair/verdict.txt ECO_LEFS="$(GDS_LEFS)" \
	    $(OPENROAD) flow/scripts/eco_judge.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/repair_judge.log; test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  cat $(ECO_BUILD)/eco$(1)/repair/verdict.txt; \
	  if test "$$$$(head -n 1 $(ECO_BUILD)/eco$(1)/repair/verdict.txt)" = drop; then \
	    echo "repair: the routed repair is worse than its start, the repair is dropped"; \
	    mv $(ECO_BUILD)/eco$(1)/repair/changes.txt $(ECO_BUILD)/eco$(1)/repair/changes_dropped.txt; \
	    cp $(ECO_BUILD)/eco$(1)/cleared.def $(ECO_BUILD)/eco$(1)/repaired.def; \
	    cp $(ECO_BUILD)/eco$(1)/counted_nets.txt $(ECO_BUILD)/eco$(1)/repair_counted_nets.txt; \
	  elif test "$$$$(head -n 1 $(ECO_BUILD)/eco$(1)/repair/verdict.txt)" != keep; then \
	    echo "repair: no verdict in $(ECO_BUILD)/eco$(1)/repair/verdict.txt"; exit 1; \
	  fi; \
	fi
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# FINISH
$(ECO_BUILD)/eco$(1)/finish.done: $(ECO_BUILD)/eco$(1)/finish.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	ECO_OUT=$(ECO_BUILD)/eco$(1) ECO_LEFS="$(GDS_LEFS)" $(OPENROAD) flow/scripts/eco_finish.tcl 2>&1 | tee $(ECO_BUILD)/eco$(1)/finish.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(ECO_BUILD)/eco$(1)/finish.log
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

# GDS
# As the base's stream, with the technology file's LEF paths counted from
# the revision's folder.
$(ECO_BUILD)/eco$(1)/gds.done: $(ECO_BUILD)/eco$(1)/gds.key
	@date +"%s start $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt --output $(ECO_BUILD)/eco$(1)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_BUILD)/eco$(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_BUILD)/eco$(1)/final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(ECO_BUILD)/eco$(1)/final.gds \
	  -rd tech_file=$(ECO_BUILD)/eco$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/eco$(1)/gds.log; test $$$${PIPESTATUS[0]} -eq 0
	@date +"%s end $$@" >> $(ECO_BUILD)/eco$(1)/times.log
	cp $$< $$@

eco$(1)_synth: $(ECO_BUILD)/eco$(1)/synth.done
eco$(1)_cones: $(ECO_BUILD)/eco$(1)/cones.done
eco$(1)_round: $(ECO_BUILD)/eco$(1)/round.done
eco$(1)_route: $(ECO_BUILD)/eco$(1)/route.done
eco$(1)_clear: $(ECO_BUILD)/eco$(1)/clear.done
eco$(1)_repair: $(ECO_BUILD)/eco$(1)/repair.done
eco$(1)_layout: $(ECO_BUILD)/eco$(1)/gds.done

eco$(1)_views: eco$(1)_layout
	$(MAKE) --no-print-directory handoff_eco$(1)

# PROJECT CHECKS OF THE REVISION
# The four-state reset check on the revision's RTL, the scan shift against
# its own chain report, and the database checks on its final database. Each
# check runs even when one before it failed. The accumulate's 150 ps are the
# base's reserve for the rounding operand of ECO 1, which the revisions
# spend, so they are held to a positive slack.
eco$(1)_checks: eco$(1)_layout
	@status=0; \
	$(CHECKS_PYTHON) checks/xprop.py --rtl $(ECO_BUILD)/eco$(1)/tree/rtl --work $(ECO_BUILD)/eco$(1)/checks/xprop || status=1; \
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON) checks/scan_shift.py --netlist $(ECO_BUILD)/eco$(1)/final.v \
	  --chains $(ECO_BUILD)/eco$(1)/scan_chains.txt --work $(ECO_BUILD)/eco$(1)/checks/scan || status=1; \
	for check in accumulate_slack m7_free slvt clock_skew; do \
	  CHECK_DB=$(ECO_BUILD)/eco$(1)/final.odb CHECK_SLACK_LIMIT=0 FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_OPENROAD) checks/$$$$check.tcl || status=1; \
	done; \
	exit $$$$status

# FROZEN EXCEPTIONS
# The names of the cells that the round removed and that its repair moved
# or removed are written into the copy's [frozen] except list from the
# round's records; the round may remove cells only in the units that the
# revision's patch changes (ECO_SCOPE_N).
.PHONY: eco$(1)_except
eco$(1)_except:
	$(CHECKS_PYTHON) flow/scripts/eco_except.py --config $(ECO_BUILD)/eco$(1)/tree/signoff/bse_eco$(1).toml \
	  --round $(ECO_BUILD)/eco$(1)/round_changes.txt --repair $(ECO_BUILD)/eco$(1)/repair/changes.txt \
	  --scope $(ECO_SCOPE_$(1))

# SIGN-OFF
# The copy is made again after the layout, so that it holds the committed
# configuration, and the run writes into a folder of its own. In make
# signoff the project's checks and the hand-off views run beside it. With --record the copy's rows
# of the revision replace those of runs/signoff.csv.
eco$(1)_signoff: eco$(1)_layout
	$(MAKE) --no-print-directory eco$(1)_tree
	$(MAKE) --no-print-directory eco$(1)_except
	cd $(ECO_BUILD)/eco$(1)/tree && signoff run signoff/bse_eco$(1).toml \
	  --out $(abspath $(ECO_BUILD))/signoff-eco$(1) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS)

signoff_eco$(1):
	@status=0; \
	{ $(MAKE) --no-print-directory eco$(1)_tree && $(MAKE) --no-print-directory eco$(1)_except; } \
	  > build/signoff_bse_eco$(1).log 2>&1 || status=1; \
	(cd $(ECO_BUILD)/eco$(1)/tree && signoff run signoff/bse_eco$(1).toml --out $(abspath $(ECO_BUILD))/signoff-eco$(1) \
	  -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS)) >> build/signoff_bse_eco$(1).log 2>&1 & \
	job=$$$$!; \
	rm -f build/checks_bse_eco$(1).log; \
	for target in eco$(1)_checks handoff_eco$(1); do \
	  $(MAKE) --no-print-directory -k $$$$target >> build/checks_bse_eco$(1).log 2>&1 || status=1; \
	done; \
	wait $$$$job || status=1; \
	case " $(ECO_SIGNOFF_ARGS) " in *" --record "*) \
	  { grep -v '^bse_eco$(1),' runs/signoff.csv; grep '^bse_eco$(1),' $(ECO_BUILD)/eco$(1)/tree/runs/signoff.csv; } \
	    > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv || status=1;; \
	esac; \
	echo $$$$status > build/signoff_bse_eco$(1).status; \
	exit $$$$status
endef

$(eval $(call eco_layout,1))
$(eval $(call eco_layout,2))
