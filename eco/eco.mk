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
