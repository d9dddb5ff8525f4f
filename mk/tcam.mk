TCAM_BUILD  ?= build/tcam
TCAM_COMMON := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
               rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
               rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ecc_ram.sv \
               rtl/common/async_fifo_write_next.sv rtl/common/async_fifo.sv \
               rtl/common/crc16_bits.sv rtl/common/cdc_static.sv rtl/common/error_count.sv
TCAM_RTL    := rtl/tcam/tcam_pkg.sv rtl/tcam/tcam_small_fifo.sv rtl/tcam/tcam_crc16.sv \
               rtl/tcam/tcam_cmd_builder.sv \
               rtl/tcam/tcam_resp_buffer.sv rtl/tcam/tcam_splitter.sv rtl/tcam/tcam_tracker_copy.sv \
               rtl/tcam/tcam_tracker.sv rtl/tcam/tcam_unit.sv
TCAM_PINS   := sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv rtl/top/tcam_io.sv
TCAM_TOPS   := tcam_cmd_builder tcam_resp_buffer tcam_splitter tcam_tracker tcam_unit
# name:top:key store latency:descriptor RAM latency (- for a testbench without them)
TCAM_TESTS  := tb_cmd_builder:tb_cmd_builder:2:2 tb_cmd_builder_l3:tb_cmd_builder:3:3 \
               tb_cmd_builder_l23:tb_cmd_builder:2:3 tb_cmd_builder_l32:tb_cmd_builder:3:2 \
               tb_splitter:tb_splitter:-:- tb_tcam_unit:tb_tcam_unit:2:2 tb_tcam_unit_l3:tb_tcam_unit:3:3 \
               tb_tcam_io:tb_tcam_io:-:- tb_small_fifo:tb_small_fifo:-:- tb_resp_buffer:tb_resp_buffer:-:-
TCAM_NAMES  := $(foreach t,$(TCAM_TESTS),$(word 1,$(subst :, ,$(t))))

VERILATOR   ?= verilator
IVERILOG    ?= iverilog
VVP         ?= vvp

.PHONY: tcam-lint tcam-test tcam-test-verilator tcam-test-icarus tcam-test-icarus-full tcam-test-powerup tcam-selftest \
        tcam-plant-verilator tcam-plant-icarus-unknown tcam-plant-icarus-race tcam-mutant-lane tcam-mutant-name \
        tcam-mutant-pair tcam-mutant-fifo \
        tcam-timing \
        tcam-tracker-timing \
        tcam-tracker-timing-unzoned \
        tcam-unit-timing

tcam-lint:
	@yosys -q -p "read_slang $(TCAM_COMMON) $(TCAM_RTL) --top tcam_unit" > /dev/null || { echo "read_slang failed"; exit 1; }
	@echo "read_slang tcam_unit"
	@for top in $(TCAM_TOPS); do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall tb/unit/tcam/lint.vlt $(TCAM_COMMON) $(TCAM_RTL) --top-module $$top || exit 1; \
	done

# The builds, runs and planted faults run side by side. The Icarus run of tb_small_fifo takes about eight minutes
# and runs in make full (tcam-test-icarus-full).
TCAM_JOBS        ?= 6
TCAM_VL_JOBS     ?= 2
TCAM_ICARUS_FULL := tb_small_fifo
TCAM_ICARUS_CI   := $(filter-out $(TCAM_ICARUS_FULL),$(TCAM_NAMES))
TCAM_VERILATOR   := $(TCAM_NAMES:%=tcam-verilator-%)
TCAM_ICARUS      := $(TCAM_ICARUS_CI:%=tcam-icarus-%)
TCAM_SELFTESTS   := tcam-plant-verilator tcam-plant-icarus-unknown tcam-plant-icarus-race tcam-mutant-lane \
                    tcam-mutant-name tcam-mutant-pair tcam-mutant-fifo
TCAM_ICARUS_FIRST := tcam-icarus-tb_tcam_unit tcam-icarus-tb_tcam_unit_l3   # the longest, started first
TCAM_MAKE         = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(TCAM_JOBS) -Otarget
tcam_spec         = $(subst :, ,$(filter $(1):%,$(TCAM_TESTS)))

tcam-test:
	@$(TCAM_MAKE) $(TCAM_ICARUS_FIRST) tcam-lint $(TCAM_VERILATOR) $(filter-out $(TCAM_ICARUS_FIRST),$(TCAM_ICARUS)) \
	  $(TCAM_SELFTESTS) tcam-test-powerup
	@cat $(foreach t,$(TCAM_NAMES),$(TCAM_BUILD)/$(t).verilator.log) \
	  $(foreach t,$(TCAM_ICARUS_CI),$(TCAM_BUILD)/$(t).icarus.log) | \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' | \
	  awk '{ p += $$1; f += $$3 } END { printf "%d passed, %d failed\n", p, f; \
	    exit (NR != $(words $(TCAM_NAMES) $(TCAM_ICARUS_CI)) || f != 0) }'

tcam-test-verilator:
	@$(TCAM_MAKE) $(TCAM_VERILATOR)

tcam-test-icarus:
	@$(TCAM_MAKE) $(TCAM_ICARUS)

tcam-test-icarus-full:
	@$(TCAM_MAKE) $(TCAM_ICARUS_FULL:%=tcam-icarus-%)

# Each run must close with its own "N passed, 0 failed" line. The runs take seconds, so the C++ is built at -O0,
# which halves the build.
tcam-verilator-%:
	@mkdir -p $(TCAM_BUILD)
	@set -- $(call tcam_spec,$*); t=$$1; top=$$2; ks=$$3; dr=$$4; gen=""; \
	  test -n "$$top" || { echo "no TCAM test $*"; exit 1; }; \
	  [ "$$ks" = "-" ] || gen="-GKS_LATENCY=$$ks -GDR_LATENCY=$$dr"; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O0 -j $(TCAM_VL_JOBS) \
	    --Mdir $(TCAM_BUILD)/obj_$$t --top-module $$top $$gen $(TCAM_COMMON) $(TCAM_RTL) $(TCAM_PINS) \
	    tb/unit/tcam/tcam_responder.sv tb/unit/tcam/$$top.sv -o $$t > $(TCAM_BUILD)/$$t.build.log 2>&1 \
	    || { cat $(TCAM_BUILD)/$$t.build.log; exit 1; }; \
	  echo "$$t"; \
	  $(TCAM_BUILD)/obj_$$t/$$t +verilator+quiet | tee $(TCAM_BUILD)/$$t.verilator.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/$$t.verilator.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

tcam-icarus-%:
	@mkdir -p $(TCAM_BUILD)
	@set -- $(call tcam_spec,$*); t=$$1; top=$$2; ks=$$3; dr=$$4; gen=""; \
	  test -n "$$top" || { echo "no TCAM test $*"; exit 1; }; \
	  [ "$$ks" = "-" ] || gen="-P$$top.KS_LATENCY=$$ks -P$$top.DR_LATENCY=$$dr"; \
	  $(IVERILOG) -g2012 -o $(TCAM_BUILD)/$$t.vvp -s $$top $$gen \
	    $(TCAM_COMMON) $(TCAM_RTL) $(TCAM_PINS) tb/unit/tcam/tcam_responder.sv tb/unit/tcam/$$top.sv || exit 1; \
	  echo "$$t"; \
	  $(VVP) -n $(TCAM_BUILD)/$$t.vvp | tee $(TCAM_BUILD)/$$t.icarus.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/$$t.icarus.log | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The response buffer from random start values, as far as the RTL gives none
tcam-test-powerup: tcam-verilator-tb_resp_buffer
	@for seed in 1 2 3 4; do \
	  $(TCAM_BUILD)/obj_tb_resp_buffer/tb_resp_buffer +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(TCAM_BUILD)/tb_resp_buffer.powerup$$seed.log 2>&1; \
	  echo "tb_resp_buffer power-up seed $$seed: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/tb_resp_buffer.powerup$$seed.log)"; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(TCAM_BUILD)/tb_resp_buffer.powerup$$seed.log || exit 1; \
	done

# PLANTED FAULTS
tcam-selftest: $(TCAM_SELFTESTS)

tcam-plant-verilator: $(TCAM_VERILATOR)
	@for t in $(TCAM_NAMES); do \
	  $(TCAM_BUILD)/obj_$$t/$$t +verilator+quiet +plant=1 > $(TCAM_BUILD)/$$t.plant.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/$$t.plant.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/$$t.plant.log | tail -n 1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	    { echo "$$t did not fail with its planted fault"; exit 1; }; \
	done
	@$(TCAM_BUILD)/obj_tb_splitter/tb_splitter +verilator+quiet +plant=2 > $(TCAM_BUILD)/tb_splitter.plant2.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/tb_splitter.plant2.log | tail -n 1; \
	  grep -q 'refused by the full retire FIFO' $(TCAM_BUILD)/tb_splitter.plant2.log || \
	    { echo "tb_splitter did not catch a retire word refused by the full retire FIFO"; exit 1; }

tcam-plant-icarus-unknown: tcam-icarus-tb_tcam_unit
	@$(VVP) -n $(TCAM_BUILD)/tb_tcam_unit.vvp +plant=2 > $(TCAM_BUILD)/tb_tcam_unit.plant2.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/tb_tcam_unit.plant2.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/tb_tcam_unit.plant2.log > /dev/null || \
	    { echo "tb_tcam_unit did not report an unknown output"; exit 1; }

tcam-plant-icarus-race: tcam-icarus-tb_tcam_unit
	@$(VVP) -n $(TCAM_BUILD)/tb_tcam_unit.vvp +plant=3 > $(TCAM_BUILD)/tb_tcam_unit.plant3.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/tb_tcam_unit.plant3.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/tb_tcam_unit.plant3.log > /dev/null || \
	    { echo "tb_tcam_unit did not report a response buffer read racing its write"; exit 1; }

# Each RTL mutant is written to a file of its own, so the mutants can build side by side. The tracker mutants stop
# at their first failure, because the name word mutant otherwise runs about ten minutes.
tcam-mutant-lane:
	@mkdir -p $(TCAM_BUILD)/mutant
	@sed "s/lane_ahead ? 3'b001 : 3'b010/lane_ahead ? 3'b010 : 3'b001/" rtl/tcam/tcam_tracker_copy.sv \
	  > $(TCAM_BUILD)/mutant/tcam_tracker_copy_lane.sv
	@! cmp -s rtl/tcam/tcam_tracker_copy.sv $(TCAM_BUILD)/mutant/tcam_tracker_copy_lane.sv || \
	  { echo "the tracker mutant did not change the classifier"; exit 1; }
	@$(IVERILOG) -g2012 -o $(TCAM_BUILD)/mutant/tb_tcam_unit.vvp -s tb_tcam_unit $(TCAM_COMMON) \
	  $(subst rtl/tcam/tcam_tracker_copy.sv,$(TCAM_BUILD)/mutant/tcam_tracker_copy_lane.sv,$(TCAM_RTL)) \
	  tb/unit/tcam/tcam_responder.sv tb/unit/tcam/tb_tcam_unit.sv 2> /dev/null || { echo "tracker mutant did not build"; exit 1; }
	@$(VVP) -n $(TCAM_BUILD)/mutant/tb_tcam_unit.vvp +first_fail > $(TCAM_BUILD)/mutant/tb_tcam_unit.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/mutant/tb_tcam_unit.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/mutant/tb_tcam_unit.log > /dev/null || \
	    { echo "tb_tcam_unit did not fail with a late beat inside a tag taken as a skip"; exit 1; }

tcam-mutant-name:
	@mkdir -p $(TCAM_BUILD)/mutant
	@sed "s/assign name_only  = tm_runcorr \&\& !tm_name_uncorr;/assign name_only  = 1'b0;/" rtl/tcam/tcam_tracker_copy.sv \
	  > $(TCAM_BUILD)/mutant/tcam_tracker_copy_name.sv
	@! cmp -s rtl/tcam/tcam_tracker_copy.sv $(TCAM_BUILD)/mutant/tcam_tracker_copy_name.sv || \
	  { echo "the name word mutant did not change the tracker"; exit 1; }
	@$(IVERILOG) -g2012 -o $(TCAM_BUILD)/mutant/tb_tcam_unit_name.vvp -s tb_tcam_unit $(TCAM_COMMON) \
	  $(subst rtl/tcam/tcam_tracker_copy.sv,$(TCAM_BUILD)/mutant/tcam_tracker_copy_name.sv,$(TCAM_RTL)) \
	  tb/unit/tcam/tcam_responder.sv tb/unit/tcam/tb_tcam_unit.sv 2> /dev/null || { echo "name word mutant did not build"; exit 1; }
	@$(VVP) -n $(TCAM_BUILD)/mutant/tb_tcam_unit_name.vvp +first_fail > $(TCAM_BUILD)/mutant/tb_tcam_unit_name.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/mutant/tb_tcam_unit_name.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/mutant/tb_tcam_unit_name.log > /dev/null || \
	    { echo "tb_tcam_unit did not fail with the tag map name word ignored"; exit 1; }

tcam-mutant-pair:
	@mkdir -p $(TCAM_BUILD)/mutant
	@sed "s/    paired  = rd_stage.cmp.is_write ? 4'b0000 :/    paired  = 4'b0000; if (1'b0) paired =/" rtl/tcam/tcam_splitter.sv \
	  > $(TCAM_BUILD)/mutant/tcam_splitter.sv
	@! cmp -s rtl/tcam/tcam_splitter.sv $(TCAM_BUILD)/mutant/tcam_splitter.sv || \
	  { echo "the pair mutant did not change the splitter"; exit 1; }
	@$(IVERILOG) -g2012 -o $(TCAM_BUILD)/mutant/tb_splitter_pair.vvp -s tb_splitter $(TCAM_COMMON) \
	  $(subst rtl/tcam/tcam_splitter.sv,$(TCAM_BUILD)/mutant/tcam_splitter.sv,$(TCAM_RTL)) \
	  tb/unit/tcam/tcam_responder.sv tb/unit/tcam/tb_splitter.sv 2> /dev/null || { echo "pair mutant did not build"; exit 1; }
	@$(VVP) -n $(TCAM_BUILD)/mutant/tb_splitter_pair.vvp > $(TCAM_BUILD)/mutant/tb_splitter_pair.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/mutant/tb_splitter_pair.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/mutant/tb_splitter_pair.log > /dev/null || \
	    { echo "tb_splitter did not fail with the halves of a 160-bit key reported apart"; exit 1; }

tcam-mutant-fifo:
	@mkdir -p $(TCAM_BUILD)/mutant
	@sed "s/.c(rptr_copy\[2\]), .y(rptr)/.c(rptr_copy[0]), .y(rptr)/" rtl/tcam/tcam_small_fifo.sv \
	  > $(TCAM_BUILD)/mutant/tcam_small_fifo.sv
	@! cmp -s rtl/tcam/tcam_small_fifo.sv $(TCAM_BUILD)/mutant/tcam_small_fifo.sv || \
	  { echo "the pointer vote mutant did not change the FIFO"; exit 1; }
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O0 -j $(TCAM_VL_JOBS) \
	  --Mdir $(TCAM_BUILD)/mutant/obj_tb_small_fifo --top-module tb_small_fifo $(TCAM_COMMON) \
	  $(subst rtl/tcam/tcam_small_fifo.sv,$(TCAM_BUILD)/mutant/tcam_small_fifo.sv,$(TCAM_RTL)) \
	  tb/unit/tcam/tb_small_fifo.sv -o tb_small_fifo > $(TCAM_BUILD)/mutant/tb_small_fifo.build.log 2>&1 || \
	  { echo "pointer vote mutant did not build"; exit 1; }
	@$(TCAM_BUILD)/mutant/obj_tb_small_fifo/tb_small_fifo +verilator+quiet > $(TCAM_BUILD)/mutant/tb_small_fifo.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TCAM_BUILD)/mutant/tb_small_fifo.log | tail -n 1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TCAM_BUILD)/mutant/tb_small_fifo.log > /dev/null || \
	    { echo "tb_small_fifo did not fail with one read pointer copy taken as the vote"; exit 1; }

# OUT-OF-CONTEXT TIMING, A THIRD ABOVE THE 100 MHz tcam_clk
TCAM_OOC_FREQ  ?= 133
TCAM_OOC_SEED  ?= 1
TCAM_OOC_UNITS ?= tcam_cmd_builder tcam_splitter tcam_resp_buffer

tcam-timing:
	@mkdir -p $(TCAM_BUILD)/ooc
	@for top in $(TCAM_OOC_UNITS); do \
	  yosys -q -l $(TCAM_BUILD)/ooc/$$top.yosys.log \
	    -p "read_slang --keep-hierarchy $(TCAM_COMMON) $(TCAM_RTL) --top $$top; hierarchy -top $$top; \
	        setattr -mod -set keep_hierarchy 1 *_copy\$$*; \
	        synth_ecp5 -top $$top -nowidelut -nodsp -abc9 -json $(TCAM_BUILD)/ooc/$$top.json" \
	    > /dev/null || { echo "$$top: synthesis failed"; exit 1; }; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(TCAM_OOC_FREQ) \
	    --seed $(TCAM_OOC_SEED) --json $(TCAM_BUILD)/ooc/$$top.json \
	    --log $(TCAM_BUILD)/ooc/$$top.nextpnr.log > /dev/null 2>&1; \
	  fmax=$$(grep "Max frequency for clock" $(TCAM_BUILD)/ooc/$$top.nextpnr.log | \
	    sed -E "s/.*clock '([^']+)': ([0-9.]+) MHz.*/\1 \2/" | \
	    awk '{ f[$$1] = $$2 } END { for (c in f) if (m == "" || f[c] + 0 < m + 0) m = f[c]; print m }'); \
	  [ -n "$$fmax" ] || { echo "$$top: place and route failed, no frequency in the report"; exit 1; }; \
	  echo "$$top: $$fmax MHz, slowest clock (target $(TCAM_OOC_FREQ))"; \
	  awk -v f="$$fmax" -v t=$(TCAM_OOC_FREQ) 'BEGIN { exit !(f >= t) }' || exit 1; \
	done

# TRACKER ON THE DOMAINS, THREE SEEDS SIDE BY SIDE
# Copy k is held to the block of the tag tracker's copy k in the device's block table (flow/domains.py, written by
# make domain-fill from the full netlist), or with KT_DOMAIN_LAYOUT=checker to domain k of the earlier
# checkerboard, and the hooks of make pnr (flow/domain_anneal.py, flow/domain_legalise.py, flow/domain_refine.py,
# same options) draw the copy cells into their region and refine the placement before routing. TCAM_PLACER=heap places with HeAP instead of the device
# flow's static placer. Nextpnr exits with an error when the target is missed, so the verdict comes from the
# report and the domain check.
TCAM_TRACKER_SEEDS ?= 1 2 3
TCAM_THREADS       ?= 1
TCAM_STALL         ?= 3000   # static placer iterations before a run counts as stalled
TCAM_LATTICE       ?= 3
TCAM_PLACER        ?= static
TCAM_HOOKS         ?= --pre-route flow/domain_legalise.py
TCAM_BLOCKS        ?= build/blocks/table.json
TCAM_ENV            = KT_BLOCK_TABLE=$(TCAM_BLOCKS) KT_BLOCK_UNITS="tag tracker=" KT_FILL_PROBLEMS=report \
                      KT_REFINE_BIN=build/domain_refine KT_ANNEAL_OPTIONS="--inner 20 --congestion 1" \
                      KT_REFINE_OPTIONS="--start-temperature 5 --inner 25 --congestion 1"

$(TCAM_BUILD)/tracker/tracker.json: $(TCAM_COMMON) $(TCAM_RTL)
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log \
	  -p "read_slang --keep-hierarchy $(TCAM_COMMON) $(TCAM_RTL) --top tcam_tracker; hierarchy -top tcam_tracker; \
	      setattr -mod -set keep_hierarchy 1 *_copy\$$*; \
	      synth_ecp5 -top tcam_tracker -nowidelut -nodsp -abc9 -json $@" \
	  > /dev/null || { rm -f $@; echo "tcam_tracker: synthesis failed"; exit 1; }

tcam-tracker-timing: $(TCAM_BUILD)/tracker/tracker.json
	@test "$$KT_DOMAIN_LAYOUT" = checker -o -s $(TCAM_BLOCKS) || (echo "no block table $(TCAM_BLOCKS), run make domain-fill"; exit 1)
	@$(MAKE) --no-print-directory -f Makefile build/domain_refine
	@for seed in $(TCAM_TRACKER_SEEDS); do \
	  rm -f $(TCAM_BUILD)/tracker/routed_$$seed.json; \
	  $(TCAM_ENV) KT_REFINE_SEED=$$seed KT_REFINE_WORK=$(TCAM_BUILD)/tracker/refine_$$seed KT_DOMAIN_LATTICE=$(TCAM_LATTICE) flow/pnr_watch.sh $(TCAM_BUILD)/tracker/pnr_$$seed.log $(TCAM_STALL) \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(TCAM_OOC_FREQ) \
	    --threads $(TCAM_THREADS) --seed $$seed --json $< \
	    --placer $(TCAM_PLACER) --pre-place flow/domains.py $(TCAM_HOOKS) \
	    --write $(TCAM_BUILD)/tracker/routed_$$seed.json --report $(TCAM_BUILD)/tracker/report_$$seed.json \
	    --detailed-timing-report > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(TCAM_TRACKER_SEEDS); do \
	  $(TCAM_ENV) python3 flow/domain_check.py $(TCAM_BUILD)/tracker/routed_$$seed.json --self-test \
	    > $(TCAM_BUILD)/tracker/domains_$$seed.log 2>&1 || status=1; \
	  tail -n 2 $(TCAM_BUILD)/tracker/domains_$$seed.log | sed "s/^/tcam_tracker seed $$seed: /"; \
	  ! grep '^domains: FAIL' $(TCAM_BUILD)/tracker/pnr_$$seed.log | sed "s/^/tcam_tracker seed $$seed: /" | grep . \
	    || status=1; \
	  fmax=$$(grep "Max frequency for clock" $(TCAM_BUILD)/tracker/pnr_$$seed.log | tail -n 1 | \
	    sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  [ -n "$$fmax" ] || { echo "seed $$seed: place and route failed, no frequency in the report"; status=1; continue; }; \
	  echo "tcam_tracker seed $$seed: $$fmax MHz (target $(TCAM_OOC_FREQ))"; \
	  awk -v f="$$fmax" -v t=$(TCAM_OOC_FREQ) 'BEGIN { exit !(f >= t) }' || status=1; \
	done; exit $$status

# TRACKER WITHOUT DOMAINS, SAME NETLIST AND SEEDS
# The reference for every change of the tracker: the copies are placed freely, so the figures show the RTL's own
# paths. Each seed also prints the worst path's LUT levels and its split between logic and routing.
tcam-tracker-timing-unzoned: $(TCAM_BUILD)/tracker/tracker.json
	@for seed in $(TCAM_TRACKER_SEEDS); do \
	  flow/pnr_watch.sh $(TCAM_BUILD)/tracker/unzoned_$$seed.log $(TCAM_STALL) \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(TCAM_OOC_FREQ) \
	    --threads $(TCAM_THREADS) --seed $$seed --json $< --placer $(TCAM_PLACER) \
	    --report $(TCAM_BUILD)/tracker/unzoned_report_$$seed.json --detailed-timing-report > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(TCAM_TRACKER_SEEDS); do \
	  log=$(TCAM_BUILD)/tracker/unzoned_$$seed.log; \
	  fmax=$$(grep "Max frequency for clock" $$log | tail -n 1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  [ -n "$$fmax" ] || { echo "seed $$seed: place and route failed, no frequency in the report"; status=1; continue; }; \
	  split=$$(grep -E "^Info: [0-9.]+ ns logic, [0-9.]+ ns routing" $$log | head -n 1 | sed 's/^Info: //'); \
	  [ -n "$$split" ] || { echo "seed $$seed: no critical path in the report"; status=1; continue; }; \
	  levels=$$(awk '/^Info: Critical path report for clock/ { on = 1; n = 0 } \
	    on && /^Info: +logic / { n++ } on && /ns logic, .* ns routing/ { print n; exit }' $$log); \
	  echo "tcam_tracker unzoned seed $$seed: $$fmax MHz (target $(TCAM_OOC_FREQ)), worst path $$levels LUT levels, $$split"; \
	  awk -v f="$$fmax" -v t=$(TCAM_OOC_FREQ) 'BEGIN { exit !(f >= t) }' || status=1; \
	done; exit $$status

# WHOLE TCAM UNIT, THREE SEEDS SIDE BY SIDE
TCAM_UNIT_SEEDS ?= 1 2 3

$(TCAM_BUILD)/unit/tcam_unit.json: $(TCAM_COMMON) $(TCAM_RTL)
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log \
	  -p "read_slang --keep-hierarchy $(TCAM_COMMON) $(TCAM_RTL) --top tcam_unit; hierarchy -top tcam_unit; \
	      setattr -mod -set keep_hierarchy 1 *_copy\$$*; \
	      synth_ecp5 -top tcam_unit -nowidelut -nodsp -abc9 -json $@" \
	  > /dev/null || { rm -f $@; echo "tcam_unit: synthesis failed"; exit 1; }

tcam-unit-timing: $(TCAM_BUILD)/unit/tcam_unit.json
	@for seed in $(TCAM_UNIT_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(TCAM_OOC_FREQ) \
	    --seed $$seed --json $(TCAM_BUILD)/unit/tcam_unit.json --report $(TCAM_BUILD)/unit/report_$$seed.json \
	    --log $(TCAM_BUILD)/unit/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(TCAM_UNIT_SEEDS); do \
	  grep "Max frequency for clock" $(TCAM_BUILD)/unit/pnr_$$seed.log | \
	    sed -E "s/.*clock '([^']+)': ([0-9.]+) MHz.*/\1 \2/" | \
	    awk '{ f[$$1] = $$2 } END { for (c in f) print c, f[c] }' | sort > $(TCAM_BUILD)/unit/fmax_$$seed.txt; \
	  grep -q "^tcam_clk " $(TCAM_BUILD)/unit/fmax_$$seed.txt || \
	    { echo "seed $$seed: place and route failed, no tcam_clk frequency in the report"; status=1; continue; }; \
	  while read clock fmax; do \
	    echo "tcam_unit seed $$seed $$clock: $$fmax MHz (target $(TCAM_OOC_FREQ))"; \
	    awk -v f="$$fmax" -v t=$(TCAM_OOC_FREQ) 'BEGIN { exit !(f >= t) }' || status=1; \
	  done < $(TCAM_BUILD)/unit/fmax_$$seed.txt; \
	done; exit $$status
