# Request parser and context allocator: lint, unit test, planted faults and out-of-context timing.
# Use from the repository root: make -f mk/core.mk core-test

CORE_BUILD  ?= build/core
CORE_COMMON := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
               rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
               rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ecc_ram.sv \
               rtl/common/async_fifo_write_next.sv rtl/common/async_fifo.sv \
               rtl/common/cdc_static.sv
CORE_RTL    := rtl/core/core_pkg.sv rtl/core/fifo_stage.sv rtl/core/alloc_copy.sv rtl/core/ctx_alloc.sv rtl/core/req_parser.sv \
               rtl/core/profile_table.sv rtl/core/ctx_table.sv rtl/core/key_store.sv rtl/core/desc_ram.sv \
               rtl/core/slot_free_list.sv rtl/core/req_core.sv
CORE_TB     := tb/unit/core/tb_req_core.sv
CORE_FAULTS := no_bypass short_history gearbox scrub_guard reserved_uncounted refused_write_flag flush_write_flag \
               first_copy_only no_age_mark no_admission_wait wait_past_link_loss room_ahead slot_ahead cut_checked
CORE_PASS   := grep -E '^[0-9]+ passed, [0-9]+ failed$$'

.PHONY: core-lint core-test core-test-ci core-test-icarus-full core-test-verilator core-test-late core-test-icarus \
        core-selftest core-timing \
        core-test-prio core-test-prio-icarus \
        core-timing-seeds core-timing-seeds-unzoned core-timing-alloc

core-lint:
	verilator --lint-only -Wall rtl/core/lint.vlt $(CORE_COMMON) $(CORE_RTL) --top-module req_core
	verilator --lint-only -Wall rtl/core/lint.vlt $(CORE_COMMON) $(CORE_RTL) --top-module req_core -GPRIORITY_CLASS=1

# CI runs the lint and the three Verilator builds side by side. The Icarus runs take five to six minutes each
# and run in make full (core-test-icarus-full).
CORE_JOBS ?= 4
CORE_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -Otarget

core-test: core-test-ci core-test-icarus-full core-selftest

core-test-ci:
	@$(CORE_MAKE) -j$(CORE_JOBS) core-lint core-test-verilator core-test-late core-test-prio

core-test-icarus-full:
	@$(CORE_MAKE) -j2 core-test-icarus core-test-prio-icarus

# Each run must end with "N passed, 0 failed". Verilator 5.046 splits the testbench's main sequence into C++
# functions apart from the fork state that they share, which does not compile, so functions are not split. That
# one function takes about eight minutes to compile optimised and the run takes seconds, so the C++ is built at
# -O0, which builds in about a minute and runs in about 25 s.
CORE_VERILATOR_OPTIONS := --output-split-cfuncs 0 -CFLAGS -O0 -j 2

core-test-verilator:
	@mkdir -p $(CORE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_req_core \
	  $(CORE_VERILATOR_OPTIONS) -Mdir $(CORE_BUILD)/obj_tb_req_core $(CORE_COMMON) $(CORE_RTL) $(CORE_TB) -o tb_req_core \
	  > $(CORE_BUILD)/verilator.build.log 2>&1 || { tail -30 $(CORE_BUILD)/verilator.build.log; exit 1; }
	$(CORE_BUILD)/obj_tb_req_core/tb_req_core +verilator+quiet | tee $(CORE_BUILD)/verilator.log | grep -E 'FAIL|INFO|passed'
	$(CORE_PASS) $(CORE_BUILD)/verilator.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

# Key store and descriptor reads with the extra register, as at the top level
core-test-late:
	@mkdir -p $(CORE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_req_core \
	  -GREAD_LATENCY=3 $(CORE_VERILATOR_OPTIONS) -Mdir $(CORE_BUILD)/obj_tb_req_core_late $(CORE_COMMON) $(CORE_RTL) $(CORE_TB) -o tb_req_core \
	  > $(CORE_BUILD)/verilator_late.build.log 2>&1 || { tail -30 $(CORE_BUILD)/verilator_late.build.log; exit 1; }
	$(CORE_BUILD)/obj_tb_req_core_late/tb_req_core +verilator+quiet | tee $(CORE_BUILD)/verilator_late.log \
	  | grep -E 'FAIL|INFO|passed'
	$(CORE_PASS) $(CORE_BUILD)/verilator_late.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The priority class, whose cases run only there, with the allocator's other cases unchanged
core-test-prio:
	@mkdir -p $(CORE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_req_core \
	  -GPRIORITY_CLASS=1 $(CORE_VERILATOR_OPTIONS) -Mdir $(CORE_BUILD)/obj_tb_req_core_prio $(CORE_COMMON) $(CORE_RTL) $(CORE_TB) -o tb_req_core \
	  > $(CORE_BUILD)/verilator_prio.build.log 2>&1 || { tail -30 $(CORE_BUILD)/verilator_prio.build.log; exit 1; }
	$(CORE_BUILD)/obj_tb_req_core_prio/tb_req_core +verilator+quiet | tee $(CORE_BUILD)/verilator_prio.log \
	  | grep -E 'FAIL|INFO|passed'
	$(CORE_PASS) $(CORE_BUILD)/verilator_prio.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

core-test-prio-icarus:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -P tb_req_core.PRIORITY_CLASS=1 -o $(CORE_BUILD)/tb_req_core_prio.vvp -s tb_req_core $(CORE_COMMON) \
	  $(CORE_RTL) $(CORE_TB) 2> $(CORE_BUILD)/icarus_prio.build.log \
	  || { grep -v 'sorry: constant selects' $(CORE_BUILD)/icarus_prio.build.log; exit 1; }
	vvp -n $(CORE_BUILD)/tb_req_core_prio.vvp | tee $(CORE_BUILD)/icarus_prio.log | grep -E 'FAIL|INFO|passed'
	$(CORE_PASS) $(CORE_BUILD)/icarus_prio.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

core-test-icarus:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -o $(CORE_BUILD)/tb_req_core.vvp -s tb_req_core $(CORE_COMMON) $(CORE_RTL) $(CORE_TB) \
	  2> $(CORE_BUILD)/icarus.build.log || { grep -v 'sorry: constant selects' $(CORE_BUILD)/icarus.build.log; exit 1; }
	vvp -n $(CORE_BUILD)/tb_req_core.vvp | tee $(CORE_BUILD)/icarus.log | grep -E 'FAIL|INFO|passed'
	$(CORE_PASS) $(CORE_BUILD)/icarus.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The testbench must fail on every planted fault (make -j runs them side by side). A run stops at its first
# failure.
core-selftest: $(CORE_FAULTS:%=core-fault-%)

core-fault-%:
	@mkdir -p $(CORE_BUILD)/plant
	@planted=$$(python3 tb/unit/core/plant_fault.py $* $(CORE_BUILD)/plant/$*) || exit 1; \
	files=""; \
	for f in $(CORE_COMMON) $(CORE_RTL); do \
	  if [ "$$(basename $$f)" = "$$(basename $$planted)" ]; then files="$$files $$planted"; else files="$$files $$f"; fi; \
	done; \
	iverilog -g2012 -o $(CORE_BUILD)/plant/$*.vvp -s tb_req_core $$files $(CORE_TB) \
	  2> $(CORE_BUILD)/plant/$*.build.log || { cat $(CORE_BUILD)/plant/$*.build.log; exit 1; }; \
	vvp -n $(CORE_BUILD)/plant/$*.vvp +first_fail > $(CORE_BUILD)/plant/$*.log; \
	result=$$($(CORE_PASS) $(CORE_BUILD)/plant/$*.log | tail -n 1); \
	echo "$*: $$result"; \
	echo "$$result" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "$* was not caught"; exit 1; }

# Parser and allocator of one link alone at 100 MHz core and 133 MHz tcam, a third above their clocks, with
# the tcam-side read latencies of the top level. SEED picks the placement.
CORE_SEED ?= 1
CORE_TIMING := $(CORE_BUILD)/timing
CORE_SYNTH  := read_slang --best-effort-hierarchy -G KS_READ_LATENCY=3 -G DR_READ_LATENCY=3 $(CORE_COMMON) \
               $(CORE_RTL) --top req_core; hierarchy -top req_core; setattr -mod -set keep_hierarchy 1 alloc_copy*; \
               synth_ecp5 -top req_core -nowidelut -nodsp -abc9 -json $(CORE_TIMING)/req_core.json; stat

$(CORE_TIMING)/req_core.json: $(CORE_COMMON) $(CORE_RTL)
	@mkdir -p $(CORE_TIMING)
	yosys -q -l $(CORE_TIMING)/yosys.log -p "$(CORE_SYNTH)" > /dev/null

# Copy k of the allocator is held to the block of allocator A's copy k in the device's block table (flow/domains.py,
# written by make domain-fill from the full netlist), with the escape lattice of the device flow, and
# the hooks of make pnr (flow/domain_anneal.py, flow/domain_legalise.py, flow/domain_refine.py, same options) draw
# the copy cells into their block and refine the placement before routing.
# KT_DOMAIN_LAYOUT=checker holds copy k to domain k of the earlier checkerboard instead. CORE_PLACER=heap places
# with HeAP instead of the device flow's static placer. make -k -j3 core-timing-seeds runs CORE_SEEDS side by side.
CORE_SEEDS   ?= 1 2 3
CORE_THREADS ?= 1
CORE_STALL   ?= 3000   # static placer iterations before a run counts as stalled
CORE_LATTICE ?= 3
CORE_PLACER  ?= static
CORE_HOOKS   ?= --pre-route flow/domain_legalise.py
CORE_BLOCKS  ?= build/blocks/table.json
CORE_ENV      = KT_BLOCK_TABLE=$(CORE_BLOCKS) KT_BLOCK_UNITS="allocator A=u_alloc" KT_FILL_PROBLEMS=report \
                KT_REFINE_BIN=build/domain_refine KT_ANNEAL_OPTIONS="--inner 20 --congestion 1" \
                KT_REFINE_OPTIONS="--start-temperature 5 --inner 25 --congestion 1"

core-timing: core-timing-seed-$(CORE_SEED)

core-timing-seeds: $(CORE_SEEDS:%=core-timing-seed-%)

core-timing-seed-%: $(CORE_TIMING)/req_core.json
	rm -f $(CORE_TIMING)/routed_$*.json
	@$(MAKE) --no-print-directory -f Makefile build/domain_refine
	@test "$$KT_DOMAIN_LAYOUT" = checker -o -s $(CORE_BLOCKS) || (echo "no block table $(CORE_BLOCKS), run make domain-fill"; exit 1)
	$(CORE_ENV) KT_REFINE_SEED=$* KT_REFINE_WORK=$(CORE_TIMING)/refine_$* KT_DOMAIN_LATTICE=$(CORE_LATTICE) flow/pnr_watch.sh $(CORE_TIMING)/nextpnr_$*.log $(CORE_STALL) \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(CORE_TIMING)/req_core.json \
	  --threads $(CORE_THREADS) --seed $* --pre-pack tb/unit/core/req_core_clocks.py \
	  --placer $(CORE_PLACER) --pre-place flow/domains.py $(CORE_HOOKS) \
	  --report $(CORE_TIMING)/report_$*.json --write $(CORE_TIMING)/routed_$*.json --detailed-timing-report; \
	  status=$$?; \
	  grep -E "Max frequency for clock" $(CORE_TIMING)/nextpnr_$*.log | tail -n 2 | sed 's/^/seed $*: /'; \
	  grep -q "Program finished normally" $(CORE_TIMING)/nextpnr_$*.log || tail -30 $(CORE_TIMING)/nextpnr_$*.log; \
	  $(CORE_ENV) python3 flow/domain_check.py $(CORE_TIMING)/routed_$*.json --self-test > $(CORE_TIMING)/domains_$*.log 2>&1; \
	  domain=$$?; \
	  tail -n 4 $(CORE_TIMING)/domains_$*.log | sed 's/^/seed $*: /'; \
	  grep '^domains: FAIL' $(CORE_TIMING)/nextpnr_$*.log | sed 's/^/seed $*: /'; \
	  fill=$$(grep -c '^domains: FAIL' $(CORE_TIMING)/nextpnr_$*.log); \
	  [ $$status -eq 0 ] && [ $$domain -eq 0 ] && [ $$fill -eq 0 ]

# The same placement and routing without domains, the reference for every change to the request core
core-timing-seeds-unzoned: $(CORE_SEEDS:%=core-timing-unzoned-%)

core-timing-unzoned-%: $(CORE_TIMING)/req_core.json
	rm -f $(CORE_TIMING)/unzoned_routed_$*.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(CORE_TIMING)/req_core.json \
	  --threads $(CORE_THREADS) --seed $* --pre-pack tb/unit/core/req_core_clocks.py --placer $(CORE_PLACER) \
	  --report $(CORE_TIMING)/unzoned_report_$*.json --write $(CORE_TIMING)/unzoned_routed_$*.json \
	  --detailed-timing-report > $(CORE_TIMING)/unzoned_$*.log 2>&1; \
	  status=$$?; \
	  grep -E "Max frequency for clock" $(CORE_TIMING)/unzoned_$*.log | tail -n 2 | sed 's/^/seed $*: /'; \
	  grep -q "Program finished normally" $(CORE_TIMING)/unzoned_$*.log || tail -30 $(CORE_TIMING)/unzoned_$*.log; \
	  [ $$status -eq 0 ]

# The triplicated allocator alone, without domains, whose voted loop must close at 100 MHz
core-timing-alloc:
	@mkdir -p $(CORE_BUILD)/timing_alloc
	yosys -q -l $(CORE_BUILD)/timing_alloc/yosys.log -p "read_slang --best-effort-hierarchy $(CORE_COMMON) \
	  rtl/core/core_pkg.sv rtl/core/alloc_copy.sv rtl/core/ctx_alloc.sv --top ctx_alloc; hierarchy -top ctx_alloc; \
	  setattr -mod -set keep_hierarchy 1 alloc_copy*; \
	  synth_ecp5 -top ctx_alloc -nowidelut -abc9 -json $(CORE_BUILD)/timing_alloc/ctx_alloc.json; stat" > /dev/null
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(CORE_BUILD)/timing_alloc/ctx_alloc.json \
	  --threads $(CORE_THREADS) --pre-pack tb/unit/core/ctx_alloc_clocks.py --seed $(CORE_SEED) --detailed-timing-report \
	  > $(CORE_BUILD)/timing_alloc/nextpnr.log 2>&1 || { tail -30 $(CORE_BUILD)/timing_alloc/nextpnr.log; exit 1; }
	grep -E "Max frequency for clock" $(CORE_BUILD)/timing_alloc/nextpnr.log | tail -n 1
