# MUTANT PROOFS
# Sign-off mutants that no port can show, each proved on its own module. Each
# proof also runs a task that must fail, so that a miter or property that
# cannot see a difference is noticed. The work directories land in
# build/proofs.
PROOFS_DIR = build/proofs

.PHONY: proofs proof-input-busy proof-rotate8-gate
proofs: proof-input-busy proof-rotate8-gate

proof-input-busy:
	@mkdir -p $(PROOFS_DIR)
	@if sby -f --prefix $(PROOFS_DIR)/input_busy checks/input_busy.sby > $(PROOFS_DIR)/input_busy.log 2>&1; \
	then echo "PASS input_busy: with the sequencer idle, stages 1 to 6 hold no sample without stage 7 or x"; \
	else echo "FAIL input_busy: see $(PROOFS_DIR)/input_busy.log"; exit 1; fi

proof-rotate8-gate:
	@mkdir -p $(PROOFS_DIR)
	@if sby -f --prefix $(PROOFS_DIR)/rotate8_gate checks/rotate8_gate.sby > $(PROOFS_DIR)/rotate8_gate.log 2>&1; \
	then echo "PASS rotate8_gate: u_rotate8 with its gate always open gives the same valid samples and flags"; \
	else echo "FAIL rotate8_gate: see $(PROOFS_DIR)/rotate8_gate.log"; exit 1; fi
