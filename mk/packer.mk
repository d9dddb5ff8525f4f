PACKER_BUILD   ?= build/packer
PACKER_RTL     := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
                  rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
                  rtl/core/packer_pkg.sv rtl/core/packer_copy.sv rtl/core/packer.sv rtl/core/packer_credit.sv
PACKER_TB      := tb/unit/packer/tb_packer.sv
DESC_RAM_RTL   := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
                  rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/cdc_static.sv rtl/common/ecc_ram.sv \
                  rtl/core/core_pkg.sv rtl/core/desc_ram.sv
DESC_RAM_TB    := tb/unit/packer/tb_desc_ram.sv
PACKER_WAIVERS := tb/unit/packer/lint.vlt
PACKER_SEEDS   ?= 1 2 3
PACKER_FREQ    ?= 100
PACKER_MODEL_US ?= 20000

VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5
CXX       ?= g++

# A run passes only on a final line "N passed, 0 failed" with N above zero
PACKER_PASS = tail -n 20 $(1) | grep -E '^[1-9][0-9]* passed, 0 failed$$' > /dev/null || \
              { echo "packer test failed: $(1)"; tail -n 20 $(1); exit 1; }

.PHONY: packer-lint packer-test packer-test-verilator packer-test-icarus packer-test-icarus-full packer-selftest \
        packer-model \
        packer-test-prio-verilator packer-test-prio-icarus packer-selftest-prio \
        packer-ooc packer-ooc-blocks packer-zone-selftest desc-ram-test packer-timing

packer-lint:
	$(VERILATOR) --lint-only -Wall --top-module packer $(PACKER_WAIVERS) $(PACKER_RTL)
	$(VERILATOR) --lint-only -Wall --top-module packer -GPRIORITY_CLASS=1 $(PACKER_WAIVERS) $(PACKER_RTL)
	$(VERILATOR) --lint-only -Wall --top-module packer_credit rtl/common/tmr_vote.sv rtl/core/packer_credit.sv
	$(YOSYS) -q -p "read_slang --keep-hierarchy $(PACKER_RTL) --top packer --top packer_credit; hierarchy -check"

$(PACKER_BUILD)/verilator/tb_packer: $(PACKER_RTL) $(PACKER_TB) $(PACKER_WAIVERS)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer \
	  -Mdir $(PACKER_BUILD)/verilator -o tb_packer $(PACKER_WAIVERS) $(PACKER_RTL) $(PACKER_TB)

packer-test-verilator: $(PACKER_BUILD)/verilator/tb_packer
	$(PACKER_BUILD)/verilator/tb_packer > $(PACKER_BUILD)/verilator/run.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/verilator/run.log)
	@grep -E 'passed, [0-9]+ failed' $(PACKER_BUILD)/verilator/run.log | tail -n 1

packer-test-icarus: $(PACKER_RTL) $(PACKER_TB)
	@mkdir -p $(PACKER_BUILD)/icarus
	$(IVERILOG) -g2012 -o $(PACKER_BUILD)/icarus/tb_packer.vvp $(PACKER_RTL) $(PACKER_TB)
	$(VVP) -n $(PACKER_BUILD)/icarus/tb_packer.vvp > $(PACKER_BUILD)/icarus/run.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/icarus/run.log)
	@grep -E 'passed, [0-9]+ failed' $(PACKER_BUILD)/icarus/run.log | tail -n 1

# The same testbench with the priority class, whose cases run only there
$(PACKER_BUILD)/verilator_prio/tb_packer: $(PACKER_RTL) $(PACKER_TB) $(PACKER_WAIVERS)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer -GPRIORITY_CLASS=1 \
	  -Mdir $(PACKER_BUILD)/verilator_prio -o tb_packer $(PACKER_WAIVERS) $(PACKER_RTL) $(PACKER_TB)

packer-test-prio-verilator: $(PACKER_BUILD)/verilator_prio/tb_packer
	$(PACKER_BUILD)/verilator_prio/tb_packer > $(PACKER_BUILD)/verilator_prio/run.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/verilator_prio/run.log)
	@grep -E 'passed, [0-9]+ failed' $(PACKER_BUILD)/verilator_prio/run.log | tail -n 1

packer-test-prio-icarus: $(PACKER_RTL) $(PACKER_TB)
	@mkdir -p $(PACKER_BUILD)/icarus_prio
	$(IVERILOG) -g2012 -P tb_packer.PRIORITY_CLASS=1 -o $(PACKER_BUILD)/icarus_prio/tb_packer.vvp $(PACKER_RTL) $(PACKER_TB)
	$(VVP) -n $(PACKER_BUILD)/icarus_prio/tb_packer.vvp > $(PACKER_BUILD)/icarus_prio/run.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/icarus_prio/run.log)
	@grep -E 'passed, [0-9]+ failed' $(PACKER_BUILD)/icarus_prio/run.log | tail -n 1

# The lint, the builds and the descriptor RAM test run side by side. The Icarus runs of the packer testbench take
# about ten minutes each and run in make full (packer-test-icarus-full).
PACKER_JOBS ?= 4
PACKER_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -Otarget

packer-test:
	@$(PACKER_MAKE) -j$(PACKER_JOBS) packer-lint packer-test-verilator packer-test-prio-verilator desc-ram-test

packer-test-icarus-full:
	@$(PACKER_MAKE) -j2 packer-test-icarus packer-test-prio-icarus

# DESCRIPTOR RAM
$(PACKER_BUILD)/desc_ram/tb_desc_ram: $(DESC_RAM_RTL) $(DESC_RAM_TB)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_desc_ram \
	  -Mdir $(PACKER_BUILD)/desc_ram -o tb_desc_ram $(DESC_RAM_RTL) $(DESC_RAM_TB)

desc-ram-test: $(PACKER_BUILD)/desc_ram/tb_desc_ram
	$(PACKER_BUILD)/desc_ram/tb_desc_ram > $(PACKER_BUILD)/desc_ram/run.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/desc_ram/run.log)
	$(IVERILOG) -g2012 -o $(PACKER_BUILD)/desc_ram/tb_desc_ram.vvp $(DESC_RAM_RTL) $(DESC_RAM_TB)
	$(VVP) -n $(PACKER_BUILD)/desc_ram/tb_desc_ram.vvp > $(PACKER_BUILD)/desc_ram/icarus.log 2>&1 || true
	@$(call PACKER_PASS,$(PACKER_BUILD)/desc_ram/icarus.log)
	@grep -hE 'passed, [0-9]+ failed' $(PACKER_BUILD)/desc_ram/run.log $(PACKER_BUILD)/desc_ram/icarus.log

# The checker must reject a descriptor stream whose last marks are flipped, the upset test must fail when
# two copies' stores take the same upsets, which no vote can mask, and the descriptor RAM test must fail when
# both codewords of a slot are lost where it expects one
packer-selftest: $(PACKER_BUILD)/verilator/tb_packer $(PACKER_BUILD)/desc_ram/tb_desc_ram packer-selftest-prio
	$(PACKER_BUILD)/verilator/tb_packer +corrupt_last > $(PACKER_BUILD)/verilator/selftest.log 2>&1 || true
	@tail -n 20 $(PACKER_BUILD)/verilator/selftest.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	  { echo "planted fault not caught: +corrupt_last"; exit 1; }
	$(PACKER_BUILD)/verilator/tb_packer +upset_same_bit > $(PACKER_BUILD)/verilator/selftest_upset.log 2>&1 || true
	@tail -n 20 $(PACKER_BUILD)/verilator/selftest_upset.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	  { echo "planted fault not caught: +upset_same_bit"; exit 1; }
	$(PACKER_BUILD)/desc_ram/tb_desc_ram +plant=1 > $(PACKER_BUILD)/desc_ram/selftest.log 2>&1 || true
	@tail -n 20 $(PACKER_BUILD)/desc_ram/selftest.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	  { echo "planted fault not caught: desc_ram +plant=1"; exit 1; }

# Each planted fault of the priority class, built into a copy of its file, must fail the testbench with the
# priority class
PACKER_FAULTS := reserve_spent no_rate_limit

packer-fault-%: $(PACKER_RTL) $(PACKER_TB) tb/unit/packer/plant_fault.py
	@mkdir -p $(PACKER_BUILD)/plant/$*
	@planted=$$(python3 tb/unit/packer/plant_fault.py $* $(PACKER_BUILD)/plant/$*) || exit 1; \
	files=""; \
	for f in $(PACKER_RTL); do \
	  if [ "$$(basename $$f)" = "$$(basename $$planted)" ]; then files="$$files $$planted"; else files="$$files $$f"; fi; \
	done; \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer -GPRIORITY_CLASS=1 \
	  -Mdir $(PACKER_BUILD)/plant/$*/obj -o tb_packer $(PACKER_WAIVERS) $$files $(PACKER_TB) \
	  > $(PACKER_BUILD)/plant/$*/build.log 2>&1 || { tail -20 $(PACKER_BUILD)/plant/$*/build.log; exit 1; }; \
	$(PACKER_BUILD)/plant/$*/obj/tb_packer > $(PACKER_BUILD)/plant/$*/run.log 2>&1; \
	result=$$(tail -n 20 $(PACKER_BUILD)/plant/$*/run.log | grep -E '^[0-9]+ passed, [0-9]+ failed$$'); \
	echo "$*: $$result"; grep '^FAIL' $(PACKER_BUILD)/plant/$*/run.log | head -n 3; \
	echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "planted fault not caught: $*"; exit 1; }

packer-selftest-prio: $(PACKER_FAULTS:%=packer-fault-%)

# PACKER MODEL
$(PACKER_BUILD)/model/packer_model: model/cpp/packer_model.cpp model/cpp/traffic.cpp model/cpp/kt_formats.cpp \
                                    model/cpp/tcam_model.cpp
	@mkdir -p $(dir $@)
	$(CXX) -std=c++17 -O2 -Wall -Wextra -o $@ $^

packer-model: $(PACKER_BUILD)/model/packer_model
	$(PACKER_BUILD)/model/packer_model --traffic reference --us $(PACKER_MODEL_US)

# OUT-OF-CONTEXT TIMING
# The copies stay separate only with read_slang --keep-hierarchy. Seeds run side by side.
$(PACKER_BUILD)/ooc/packer.json: $(PACKER_RTL)
	@mkdir -p $(dir $@)
	$(YOSYS) -l $(PACKER_BUILD)/ooc/synth.log -q \
	  -p "read_slang --keep-hierarchy $(PACKER_RTL) --top packer; synth_ecp5 -top packer -json $@; stat"

# Every seed is checked and reported before the target fails on any of them
packer-ooc: $(PACKER_BUILD)/ooc/packer.json
	for seed in $(PACKER_SEEDS); do \
	  KT_ZONE_TOP=packer KT_ZONE_ROUTES=$(PACKER_BUILD)/ooc/zone_routes_$$seed.json $(NEXTPNR) --85k \
	    --package CABGA554 --speed 7 --out-of-context --json $< --pre-place flow/zones.py \
	    --post-route tb/unit/packer/zone_routes.py --freq $(PACKER_FREQ) --seed $$seed --router router2 --threads 4 \
	    --report $(PACKER_BUILD)/ooc/report_$$seed.json --detailed-timing-report \
	    --write $(PACKER_BUILD)/ooc/routed_$$seed.json -l $(PACKER_BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	status=0; for seed in $(PACKER_SEEDS); do \
	  echo "seed $$seed"; \
	  grep -E "Max frequency for clock" $(PACKER_BUILD)/ooc/pnr_$$seed.log | tail -n 1; \
	  python3 tb/unit/packer/ooc_paths.py $(PACKER_BUILD)/ooc/report_$$seed.json \
	    $(PACKER_BUILD)/ooc/zone_routes_$$seed.json || status=1; \
	  KT_ZONE_TOP=packer python3 flow/zone_check.py $(PACKER_BUILD)/ooc/routed_$$seed.json || status=1; \
	done; exit $$status

# ON ITS BLOCK CORNER
# Copy k is held to the block of the packer's copy k in the device's block table (flow/domains.py, written by make
# domain-fill from the full netlist), with the place and route flow of make pnr, and each routed netlist must pass
# the domain check with its self-test and the fill check of its pre-place hook.
PACKER_BLOCKS ?= build/blocks/table.json
PACKER_ENV     = KT_BLOCK_TABLE=$(PACKER_BLOCKS) KT_BLOCK_UNITS="packer=" KT_FILL_PROBLEMS=report KT_DOMAIN_LATTICE=3

packer-ooc-blocks: $(PACKER_BUILD)/ooc/packer.json
	@test "$$KT_DOMAIN_LAYOUT" = checker -o -s $(PACKER_BLOCKS) || (echo "no block table $(PACKER_BLOCKS), run make domain-fill"; exit 1)
	@mkdir -p $(PACKER_BUILD)/ooc_blocks
	@for seed in $(PACKER_SEEDS); do \
	  $(PACKER_ENV) flow/pnr_watch.sh $(PACKER_BUILD)/ooc_blocks/pnr_$$seed.log 3000 $(NEXTPNR) --85k \
	    --package CABGA554 --speed 7 --out-of-context --json $< --freq $(PACKER_FREQ) --seed $$seed --threads 1 \
	    --placer static --pre-place flow/domains.py --pre-route flow/domain_legalise.py \
	    --report $(PACKER_BUILD)/ooc_blocks/report_$$seed.json --detailed-timing-report \
	    --write $(PACKER_BUILD)/ooc_blocks/routed_$$seed.json > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(PACKER_SEEDS); do \
	  $(PACKER_ENV) python3 flow/domain_check.py $(PACKER_BUILD)/ooc_blocks/routed_$$seed.json --self-test \
	    > $(PACKER_BUILD)/ooc_blocks/domains_$$seed.log 2>&1 || status=1; \
	  tail -n 3 $(PACKER_BUILD)/ooc_blocks/domains_$$seed.log | sed "s/^/packer seed $$seed: /"; \
	  ! grep '^domains: FAIL' $(PACKER_BUILD)/ooc_blocks/pnr_$$seed.log | sed "s/^/packer seed $$seed: /" | grep . \
	    || status=1; \
	  fmax=$$(grep "Max frequency for clock" $(PACKER_BUILD)/ooc_blocks/pnr_$$seed.log | tail -n 1 | \
	    sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  [ -n "$$fmax" ] || { echo "packer seed $$seed: place and route failed"; status=1; continue; }; \
	  echo "packer seed $$seed: $$fmax MHz (target $(PACKER_FREQ))"; \
	  awk -v f="$$fmax" -v t=$(PACKER_FREQ) 'BEGIN { exit !(f >= t) }' || status=1; \
	done; exit $$status

# The zone check must fail on a routed netlist with one copy-0 cell moved into zone 2
packer-zone-selftest:
	python3 tb/unit/packer/move_cell.py $(PACKER_BUILD)/ooc/routed_1.json $(PACKER_BUILD)/ooc/moved.json
	! KT_ZONE_TOP=packer python3 flow/zone_check.py $(PACKER_BUILD)/ooc/moved.json

# OUT OF CONTEXT WITHOUT ZONES
# The packer alone on an empty device, placed and routed without zones or domains, core_clk at 100 MHz. Seeds run
# side by side and every seed is reported before the target fails on any of them. PRIORITY_CLASS=1 times the
# packer with the priority class, in a folder of its own.
PRIORITY_CLASS ?= 0
PACKER_TIMING := $(PACKER_BUILD)/timing$(if $(filter 1,$(PRIORITY_CLASS)),_prio)

$(PACKER_TIMING)/packer.json: $(PACKER_RTL)
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(PACKER_TIMING)/yosys.log -p "read_slang --keep-hierarchy $(PACKER_RTL) --top packer \
	  -G PRIORITY_CLASS=$(PRIORITY_CLASS); \
	  hierarchy -top packer; setattr -mod -set keep_hierarchy 1 packer_copy*; \
	  synth_ecp5 -top packer -nowidelut -nodsp -abc9 -json $@; stat" > /dev/null

packer-timing: $(PACKER_TIMING)/packer.json
	for seed in $(PACKER_SEEDS); do \
	  $(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --json $< \
	    --pre-pack tb/unit/packer/packer_clocks.py --seed $$seed --threads 1 --detailed-timing-report \
	    --report $(PACKER_TIMING)/report_$$seed.json -l $(PACKER_TIMING)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	status=0; for seed in $(PACKER_SEEDS); do \
	  echo "seed $$seed"; \
	  python3 tb/unit/packer/timing_path.py $(PACKER_TIMING)/report_$$seed.json || status=1; \
	done; exit $$status
