# HAND-OFF
# Each revision is handed off from its own final database, SPEF, netlist and
# GDS into build/handoff/REVISION. Any of the four can be named on make's
# command line. The ECO revisions' layouts are written into build/eco1 and
# build/eco2, and all three share the constraints in constraints/.
HANDOFF_REVISIONS = bse bse_eco1 bse_eco2

HANDOFF_ODB_bse ?= $(BUILD)/final.odb
HANDOFF_SPEF_bse ?= $(BUILD)/final.spef
HANDOFF_NETLIST_bse ?= $(BUILD)/final.v
HANDOFF_GDS_bse ?= $(BUILD)/final.gds

HANDOFF_ODB_bse_eco1 ?= build/eco1/final.odb
HANDOFF_SPEF_bse_eco1 ?= build/eco1/final.spef
HANDOFF_NETLIST_bse_eco1 ?= build/eco1/final.v
HANDOFF_GDS_bse_eco1 ?= build/eco1/final.gds

HANDOFF_ODB_bse_eco2 ?= build/eco2/final.odb
HANDOFF_SPEF_bse_eco2 ?= build/eco2/final.spef
HANDOFF_NETLIST_bse_eco2 ?= build/eco2/final.v
HANDOFF_GDS_bse_eco2 ?= build/eco2/final.gds

HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_SCRIPTS = flow/handoff.mk flow/config.mk constraints/bse_func.sdc constraints/bse_shift.sdc \
  flow/scripts/handoff_views.tcl flow/scripts/handoff_abstract.tcl flow/scripts/handoff_sdc.awk \
  flow/scripts/handoff_check.tcl
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(THREADS)

# KEYS
# As the flow's stage keys: a hash of the revision's layout files and of
# everything that writes the views, rewritten only when it changes.
$(HANDOFF_REVISIONS:%=build/handoff/%.key): build/handoff/%.key: FORCE
	@mkdir -p build/handoff
	@test -f build/handoff/$*/bse_shift.sdc || rm -f build/handoff/$*.done
	@sha256sum $(HANDOFF_ODB_$*) $(HANDOFF_SPEF_$*) $(HANDOFF_NETLIST_$*) $(HANDOFF_GDS_$*) \
	  $(HANDOFF_SCRIPTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VIEWS
# Every OpenROAD and OpenSTA session logs into reports/ and adds its time to
# reports/times.txt.
handoff_log = build/handoff/$*/reports/$(1).log
handoff_time = printf '%-20s %s %5d s\n' $(1) $$(date -d @$$start +%H:%M:%S) $$(( $$(date +%s) - start )) \
  >> build/handoff/$*/reports/times.txt
handoff_clean = ! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(call handoff_log,$(1))

$(HANDOFF_REVISIONS:%=build/handoff/%.done): build/handoff/%.done: build/handoff/%.key
	rm -rf build/handoff/$*
	mkdir -p build/handoff/$*/reports

# LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so every corner takes the same
# parasitics.
	start=$$(date +%s); cp $(HANDOFF_GDS_$*) build/handoff/$*/bse.gds; $(call handoff_time,bse.gds)
	start=$$(date +%s); cp $(HANDOFF_NETLIST_$*) build/handoff/$*/bse.v; $(call handoff_time,bse.v)
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  cp $(HANDOFF_SPEF_$*) build/handoff/$*/bse_$$corner.spef || exit 1; \
	  $(call handoff_time,bse_$$corner.spef); \
	done

# ABSTRACT
	start=$$(date +%s); \
	HANDOFF_DIR=build/handoff/$* HANDOFF_ODB=$(HANDOFF_ODB_$*) \
	  $(OPENROAD) flow/scripts/handoff_abstract.tcl 2>&1 | tee $(call handoff_log,abstract); \
	test $${PIPESTATUS[0]} -eq 0 && $(call handoff_time,bse.lef)

# TIMING MODELS
# One session for each mode and corner, which also resolves that corner's
# constraints.
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    HANDOFF_DIR=build/handoff/$* HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_SPEF=$(HANDOFF_SPEF_$*) \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(OPENROAD) flow/scripts/handoff_views.tcl 2>&1 | tee $(call handoff_log,views_$${mode}_$$corner); \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    $(call handoff_clean,views_$${mode}_$$corner) || exit 1; \
	    $(call handoff_time,bse_$${mode}_$$corner.lib); \
	  done; \
	done

# CONSTRAINTS
# The setup bounds as at SS and the hold bounds as at FF, read by plain
# OpenSTA at both corners.
	for mode in $(HANDOFF_MODES); do \
	  awk -f flow/scripts/handoff_sdc.awk build/handoff/$*/reports/bse_$${mode}_ff.sdc \
	    build/handoff/$*/reports/bse_$${mode}_ss.sdc > build/handoff/$*/bse_$$mode.sdc || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in ss ff; do \
	    start=$$(date +%s); \
	    HANDOFF_DIR=build/handoff/$* HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(HANDOFF_STA) flow/scripts/handoff_check.tcl 2>&1 | tee $(call handoff_log,check_$${mode}_$$corner); \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    ! grep -E '^(Warning|Error)' $(call handoff_log,check_$${mode}_$$corner) || exit 1; \
	    $(call handoff_time,check_$${mode}_$$corner); \
	  done; \
	done
	cp $< $@

.PHONY: handoff handoff_eco1 handoff_eco2 views
handoff: build/handoff/bse.done
handoff_eco1: build/handoff/bse_eco1.done
handoff_eco2: build/handoff/bse_eco2.done

# The views of all three revisions, with the layouts of the two rounds.
views: handoff eco1_views eco2_views
