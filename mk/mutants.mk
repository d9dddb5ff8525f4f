# PLANTED FAULTS
# Each row of tests/cases/mutants.tsv runs in its own copy of the tree. The runner is first shown
# to report a surviving fault and a missing line on a scratch table. The copies reuse the netlist of
# this tree where their fault leaves synthesis unchanged, so the netlist is made first.

MUTANTS_BUILD ?= build/mutants
MUTANTS_JOBS  ?= 12

.PHONY: mutants mutants-self-check mutants-smoke

mutants-self-check:
	python3 flow/mutate.py --work $(MUTANTS_BUILD) --self-check

mutants: mutants-self-check $(BUILD)/synth/$(TOP).json
	python3 flow/mutate.py --work $(MUTANTS_BUILD) --jobs $(MUTANTS_JOBS) run --netlist $(BUILD)/synth/$(TOP).json

# TOP-LEVEL SMOKE TEST OF ONE FAULT
# Reference traffic on both links against the reference model, from the top-level testbench.
mutants-smoke:
	$(MAKE) --no-print-directory tb-build
	$(TB_OUT)/vtop/tb_top +test=smoke +seed=1 > $(TB_OUT)/mutants_smoke.log 2>&1; status=$$?; \
	  tail -n 3 $(TB_OUT)/mutants_smoke.log; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TB_OUT)/mutants_smoke.log && test $$status -eq 0
