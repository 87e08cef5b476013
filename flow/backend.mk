BACKEND = flow/backend.mk flow/scripts/corners.tcl

# OUTPUT KEYS
# As the stage keys, for stages that save no database under their own name.
define output_key
$(BUILD)/$(1).key: FORCE $(4)
	@mkdir -p $(BUILD)
	@test -f $(2) || rm -f $(BUILD)/$(1).done
	@sha256sum $(3) $(4) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,scan_stitch,$(COMMON) $(BACKEND) flow/scripts/scan_stitch.tcl flow/scripts/scan_trace.tcl,$(BUILD)/place.done))
$(eval $(call stage_key,cts,$(COMMON) $(BACKEND) flow/scripts/cts.tcl,$(BUILD)/scan_stitch.done))
$(eval $(call stage_key,groute,$(COMMON) $(BACKEND) flow/scripts/groute.tcl,$(BUILD)/cts.done))
$(eval $(call stage_key,droute,$(COMMON) $(BACKEND) flow/scripts/droute.tcl,$(BUILD)/groute.done))
$(eval $(call stage_key,eco,$(COMMON) $(BACKEND) flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_corners.tcl flow/scripts/eco_route.tcl flow/scripts/eco_splice.py flow/scripts/eco_load.tcl flow/scripts/eco_clear.sh flow/scripts/eco_clear.tcl flow/scripts/eco_clear_route.tcl flow/scripts/eco_patch.py,$(BUILD)/droute.done))
$(eval $(call output_key,finish,$(BUILD)/final.odb,$(COMMON) $(BACKEND) flow/scripts/finish.tcl flow/scripts/scan_trace.tcl,$(BUILD)/eco.done))
$(eval $(call output_key,gds,$(BUILD)/final.gds,$(BACKEND) flow/scripts/picture.py,$(BUILD)/finish.done))

# GLOBAL ROUTE
# The router writes its congestion file only where routing cells overflow,
# so its per-layer table of the full route is kept from the log as well.
$(BUILD)/groute.done: $(BUILD)/groute.key
	@date +"%s start $@" >> $(BUILD)/times.log
	$(OPENROAD) flow/scripts/groute.tcl 2>&1 | tee $(BUILD)/groute.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(BUILD)/groute.log
	awk '/Final congestion report/ {table = ""; keep = 1} keep {table = table $$0 "\n"} /^Total / {keep = 0} END {printf "%s", table}' \
	  $(BUILD)/groute.log > $(BUILD)/groute_congestion.txt
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

# ECO
# The routed database's antenna and M7 corridor counts must be zero. They
# are tested here rather than in the routing stage, so that a failure keeps
# the routed database. Extraction runs in a session of its own, whose
# database is not kept. A repair leaves its changed nets unrouted in
# eco/patched.def, and they are routed with every other wire held, as in the
# ECO rounds, then cleared of the markers that the scratch route leaves
# against the held nets (eco_clear.sh, as in the rounds): on ECO 2 of
# 69e9c3f, 129 nets so routed left 64 corner spacing and end-of-line
# markers that the router's own report of the scratch route did not show.
# The nets that only a threshold voltage swap left without wires take
# their wires back from the routed database as it was before the repair
# (eco/start.def, eco/restored_nets.txt).
$(BUILD)/eco.done: $(BUILD)/eco.key
	@date +"%s start $@" >> $(BUILD)/times.log
	awk 'NF != 2 || $$2 != 0 {print "routing check failed: " $$0; bad = 1} END {exit bad || NR != 2}' $(BUILD)/droute_checks.txt
	$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(BUILD)/extract.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(BUILD)/eco.log
	if test -s $(BUILD)/eco/restored_nets.txt; then \
	  $(CHECKS_PYTHON) flow/scripts/eco_splice.py --nets $(BUILD)/eco/restored_nets.txt $(BUILD)/eco/patched.def \
	    $(BUILD)/eco/start.def $(BUILD)/eco/restored.def || exit 1; \
	  mv $(BUILD)/eco/restored.def $(BUILD)/eco/patched.def; \
	fi
	if test -f $(BUILD)/eco/patched.def && ! grep -q . $(BUILD)/eco/round_nets.txt; then \
	  cp $(BUILD)/eco/patched.def $(BUILD)/eco/cleared.def; \
	elif test -f $(BUILD)/eco/patched.def; then \
	  ECO_OUT=$(BUILD)/eco ECO_LEFS="$(GDS_LEFS)" $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(BUILD)/eco_route.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  test ! -s $(BUILD)/eco/route_drc.rpt || { echo "eco: markers left in $(BUILD)/eco/route_drc.rpt"; exit 1; }; \
	  $(CHECKS_PYTHON) flow/scripts/eco_splice.py $(BUILD)/eco/patched.def $(BUILD)/eco/routed_nets.def $(BUILD)/eco/routed.def || exit 1; \
	  ECO_LEFS="$(GDS_LEFS)" flow/scripts/eco_clear.sh $(BUILD)/eco \
	    "openroad -no_init -no_splash -exit -threads $(ECO_CLEAR_THREADS)" $(CHECKS_PYTHON) || exit 1; \
	fi; \
	if test -f $(BUILD)/eco/cleared.def; then \
	  ECO_LEFS="$(GDS_LEFS)" $(OPENROAD) flow/scripts/eco_load.tcl 2>&1 | tee $(BUILD)/eco_load.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	fi
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

# GDS
# KLayout streams the final DEF with the platform's layer map and takes the
# cells from the kit's GDS. The .lyt names its LEFs relative to the DEF's
# folder, or the GDS loses its vias. The macros have no GDS and stay empty.
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)

$(BUILD)/gds.done: $(BUILD)/gds.key
	@date +"%s start $@" >> $(BUILD)/times.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(BUILD)/final.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0
	BSE_MACROS="$(BSE_MACROS)" $(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/final.def $(BUILD)/final.png
	@date +"%s end $@" >> $(BUILD)/times.log
	cp $< $@

.PHONY: scan_stitch cts groute droute eco finish gds backend
scan_stitch: $(BUILD)/scan_stitch.done
cts: $(BUILD)/cts.done
groute: $(BUILD)/groute.done
droute: $(BUILD)/droute.done
eco: $(BUILD)/eco.done
finish: $(BUILD)/finish.done
gds: $(BUILD)/gds.done
backend: gds

# POWER FEED POINTS
# Renews signoff/bse_power.toml after a change of the power grid. The
# sign-off needs the committed file to be that of the grid the flow built.
.PHONY: power_sources
power_sources: $(BUILD)/pdn.done
	$(OPENROAD) flow/scripts/power_sources.tcl

$(BUILD)/power_sources.done: $(BUILD)/pdn.done flow/scripts/power_sources.tcl signoff/bse_power.toml
	POWER_SOURCES_OUT=$(BUILD)/bse_power.toml $(OPENROAD) flow/scripts/power_sources.tcl
	@cmp -s $(BUILD)/bse_power.toml signoff/bse_power.toml || \
	  { echo "signoff/bse_power.toml differs from the feed points of the grid: run make power_sources"; exit 1; }
	touch $@
