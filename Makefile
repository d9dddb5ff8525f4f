# Build, test and implementation targets of the search co-processor.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       ?= build
TOP         := kaimai_top
SEED        ?= 1
export TMPDIR ?= /tmp

YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS_BB := $(YOSYS_DATDIR)/ecp5/cells_bb.v
ECP5_CELLS_SIM := $(YOSYS_DATDIR)/ecp5/cells_sim.v
RTL_FILES   := $(shell grep -v '^\s*\#' rtl/files.f)
SIM_PRIMS   := $(wildcard sim/ecp5/*.sv)
LPF         := constraints/kaimai_top.lpf
PNR_DEVICE  := --85k --package CABGA554 --speed 7
TMR_UNITS   := 11   # link credit, link manager and rx FSM per link, allocators, packer, register port, tag tracker

.PHONY: all lint unit-common ci synth unit-usage pack pack-check-selftest pnr bit full release model clean help output-selftest
all: ci

help:
	@echo "make ci        lint, unit and top-level short tests, synthesis and packing (the CI suite)"
	@echo "make synth     whole-design synthesis to $(BUILD)/synth/$(TOP).json"
	@echo "make unit-usage cells of the synthesized netlist by unit, against the requirements' estimate, and per copy"
	@echo "make pack      nextpnr packing of the synthesized design for the device"
	@echo "make pnr SEED=n  place and route on the domain checkerboard, domain check, timing with hold, placement picture, voted paths, crossings"
	@echo "make pnr-seeds seeds 1 to 4 side by side and one table of all four"
	@echo "make hold-selftest the timing summary must report the hold violation of a small case"
	@echo "make init-check every flip-flop has a reset or a start value, and every RAM a start value"
	@echo "make init-selftest the start value check must refuse a planted register and RAM and pass their fixed copy"
	@echo "make bit       ecppack of the routed design"
	@echo "make model     Murphi models"
	@echo "make full      full-length simulation runs at the reference load and the long unit runs"
	@echo "make release   everything a release needs, from a clean checkout"

# LINT
lint: $(BUILD)/lint.ok
$(BUILD)/lint.ok: $(RTL_FILES) $(SIM_PRIMS) rtl/files.f rtl/lint.vlt
	@mkdir -p $(BUILD)
	@ls rtl/*/*.sv | sort > $(BUILD)/rtl_present.txt
	@grep -v '^\s*#' rtl/files.f | sort > $(BUILD)/rtl_listed.txt
	@diff $(BUILD)/rtl_present.txt $(BUILD)/rtl_listed.txt || (echo "rtl/files.f does not list exactly the RTL files"; exit 1)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) rtl/lint.vlt $(SIM_PRIMS) $(RTL_FILES)
	@touch $@

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).json
# nextpnr 0.11.1 places SEDGA but its bitstream writer stops at the cell, so the image is built without the SED
# block unless SED_BLOCK=1, which builds the variant that shows the block packs and places.
SED_BLOCK ?= 0
export SED_BLOCK
# The image of this release is built without the priority class; PRIORITY_CLASS=1 builds the netlist with it.
PRIORITY_CLASS ?= 0
export PRIORITY_CLASS

$(BUILD)/synth/$(TOP).json: $(RTL_FILES) rtl/files.f flow/synth.tcl flow/cells_bb_extra.v $(BUILD)/synth/sed_block.$(SED_BLOCK) \
    $(BUILD)/synth/prio_class.$(PRIORITY_CLASS)
	@mkdir -p $(BUILD)/synth
	BUILD=$(BUILD) TOP=$(TOP) ECP5_CELLS_BB=$(ECP5_CELLS_BB) yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -30 $(BUILD)/synth/yosys.log; exit 1)
	python3 flow/report_util.py $(BUILD)/synth/yosys.log
	python3 flow/tmr_check.py $@ $(TMR_UNITS)

$(BUILD)/synth/sed_block.%:
	@mkdir -p $(@D)
	@rm -f $(BUILD)/synth/sed_block.*
	@touch $@

$(BUILD)/synth/prio_class.%:
	@mkdir -p $(@D)
	@rm -f $(BUILD)/synth/prio_class.*
	@touch $@

# LUTs, carry cells, flip-flops and RAMs of each unit of the requirements' estimate, then the voted bits, LUT sites
# and flip-flops of every copy and the shared logic of each triplicated unit. UNIT_USAGE_BEFORE names an earlier
# netlist, whose copies are printed beside this one.
UNIT_USAGE_BEFORE ?=
unit-usage: $(BUILD)/synth/$(TOP).json
	python3 flow/unit_usage.py $< --detail 4
	python3 flow/unit_usage.py $< --copies $(if $(UNIT_USAGE_BEFORE),--before $(UNIT_USAGE_BEFORE))

# Every pin, standard and clock constraint of the packed design must match the pin and bank plan and the clock plan
pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(PNR_DEVICE) --json $< --lpf $(LPF) --pack-only --write $(BUILD)/synth/packed.json > $(BUILD)/synth/pack.log 2>&1 || (tail -30 $(BUILD)/synth/pack.log; exit 1)
	python3 flow/report_util.py --pack $(BUILD)/synth/pack.log
	python3 flow/pack_check.py $(BUILD)/synth/packed.json $(BUILD)/synth/pack.log

# Each pin, standard or clock fault planted in a copy of the plan must fail the pack check
pack-check-selftest: flow/pack_check.py doc/pin_bank_table.rst doc/clock_reset_plan.rst
	python3 flow/pack_check.py --self-test $(BUILD)/pack_check_selftest

# PLACE AND ROUTE
# Copy k of each big unit (packer, both allocators, tag tracker) is held to its own block of the block table, and
# copy k of every other triplicated unit to domain k (flow/domains.py). The static placer places the whole design
# with these regions, and flow/domain_legalise.py moves the few copy cells left on lattice slices or in slices of
# two copies. KT_DOMAIN_LAYOUT=checker selects the earlier checkerboard of small blocks, whose recorded runs used
# PNR_METHOD=anneal: flow/domain_anneal.py anneals the LUT and flip-flop pairs for wire length and routing demand
# while it draws the copy pairs that the placer left outside their region into it, flow/domain_legalise.py moves
# what is left (carry chains, LUT RAMs and split pairs), and flow/domain_refine.py anneals the pairs within their
# regions once more, from a low temperature. PNR_METHOD=spread adds that refinement, with its demand term, after the
# legaliser of the block layout. PNR_METHOD=greedy leaves every stray to the legaliser and refines from the sampled
# temperature, as the earlier recorded runs did. PNR_METHOD=swap places without the regions and leaves the whole
# move to the legaliser. PNR_METHOD=load routes the placement in PNR_PLACEMENT (cell to bel, as
# flow/placement_dump.py writes it) after the refinement. PNR_METHOD=unzoned places and routes without the domains,
# in a folder of its own, to time the RTL apart from the floorplan; its domain check fails, as it must.
# PNR_METHOD=repair and preplace are the per-unit zone flows of flow/zones.py, kept to repeat the recorded runs. A
# stage runs again when the content of its inputs changes.
PNR_METHOD   ?= spread
export KT_DOMAIN_LAYOUT ?= blocks   # blocks sized to the units, or checker for the earlier checkerboard
PNR_BASE     := $(BUILD)/pnr_$(PNR_METHOD)$(if $(filter checker,$(KT_DOMAIN_LAYOUT)),_checker)
PNR_DIR      := $(PNR_BASE)/seed$(SEED)
PNR_NETLIST  := $(BUILD)/synth/$(TOP).json
PNR_THREADS  ?=
PNR_RUN      := nextpnr-ecp5 $(PNR_DEVICE) --json $(PNR_NETLIST) --lpf $(LPF) --seed $(SEED) \
                $(if $(PNR_THREADS),--threads $(PNR_THREADS))
PNR_ROUTER   ?= router1
PNR_STALL    ?= 3000   # static placer iterations before a run counts as stalled, about five times the usual
PNR_SEEDS    ?= 1 2 3 4
PNR_OUTPUTS   = --write $(PNR_DIR)/routed.json --report $(PNR_DIR)/report.json --detailed-timing-report \
                --sdf $(PNR_DIR)/routed.sdf --textcfg $(PNR_DIR)/$(TOP).config
export KT_DOMAIN_LATTICE ?= 3   # escape lattice pitch of the domain regions, see flow/domains.py
BLOCK_TABLE  := $(BUILD)/blocks/table.json
export KT_BLOCK_TABLE ?= $(BLOCK_TABLE)
PNR_PLACEMENT ?=
REFINE_BIN   := $(BUILD)/domain_refine
export KT_REFINE_BIN := $(REFINE_BIN)
export KT_REFINE_SECONDS ?= 900   # anneal time budget; the schedule normally ends well before it
export KT_REFINE_UNIT ?= pair     # LUT and flip-flop pairs, or slice or tile
# The legalising anneal starts from the sampled temperature, which melts the placement, and then needs twice the
# usual moves; the last refinement starts at 5 tiles, which keeps the legal structure that it is given. Both
# weigh the demand of each 3 by 3 tile bin above 1.3 times the mean.
ANNEAL_OPTIONS_anneal  := --inner 20 --congestion 1
REFINE_OPTIONS_anneal  := --start-temperature 5 --inner 25 --congestion 1
REFINE_OPTIONS_spread  := $(REFINE_OPTIONS_anneal)
export KT_ANNEAL_OPTIONS ?= $(ANNEAL_OPTIONS_$(PNR_METHOD))
export KT_REFINE_OPTIONS ?= $(REFINE_OPTIONS_$(PNR_METHOD))
PNR_CHECK    := $(if $(filter repair preplace,$(PNR_METHOD)),flow/zone_check.py,flow/domain_check.py)

.PHONY: pnr pnr-seeds release-rule-selftest hold-selftest pnr-watch-selftest domain-fill refine-selftest FORCE

FORCE:

# A stamp changes only with the content of what it lists, so a stage is redone after a real change
# The block table is an input of every run on the block layout, so it is made before the stamp reads it
PNR_BLOCK_INPUT = $(if $(filter checker,$(KT_DOMAIN_LAYOUT))$(filter unzoned,$(PNR_METHOD)),,$(BLOCK_TABLE))

$(PNR_DIR)/inputs.sha: $(PNR_NETLIST) $(PNR_BLOCK_INPUT) FORCE
	@mkdir -p $(@D)
	@(nextpnr-ecp5 --version 2>&1; echo "$(PNR_RUN) $(PNR_METHOD) $(KT_DOMAIN_LAYOUT) $(KT_PLACER_REGIONS) $(PNR_ROUTER) lattice $(KT_DOMAIN_LATTICE) $(KT_DOMAIN_LATTICE_TILES) refine $(KT_REFINE_UNIT) $(KT_ANNEAL_OPTIONS) / $(KT_REFINE_OPTIONS) anchors $(KT_ANCHOR_PAIRS) small corners $(KT_SMALL_CORNERS)"; sha256sum $(PNR_NETLIST) \
	  $(LPF) flow/zones.py flow/preplace.py flow/zone_repair.py flow/domains.py flow/domain_legalise.py \
	  flow/domain_refine.py flow/domain_refine.cpp flow/domain_anneal.py flow/placement_load.py flow/block_anchor.py \
	  $(PNR_PLACEMENT) \
	  $(if $(PNR_BLOCK_INPUT),$(KT_BLOCK_TABLE))) \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PNR_DIR)/unzoned.json: $(PNR_DIR)/inputs.sha
	$(PNR_RUN) --placer static --no-route --write $@ > $(PNR_DIR)/unzoned.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/unzoned.log; exit 1)

# nextpnr exits 1 when a clock or hold check fails, after writing its results; that verdict is kept for the end of
# the pnr target so the domain check and the reports still run.
PNR_PLACE_domains  := --placer static --pre-place flow/domains.py --pre-route flow/domain_legalise.py
PNR_PLACE_anchor   := --placer static --pre-place flow/domains.py --pre-place flow/block_anchor.py \
                      --pre-route flow/domain_legalise.py
PNR_PLACE_spread   := --placer static --pre-place flow/domains.py --pre-route flow/domain_legalise.py \
                      --pre-route flow/domain_refine.py
PNR_PLACE_anneal   := --placer static --pre-place flow/domains.py --pre-route flow/domain_anneal.py \
                      --pre-route flow/domain_legalise.py --pre-route flow/domain_refine.py
PNR_PLACE_greedy   := --placer static --pre-place flow/domains.py --pre-route flow/domain_legalise.py \
                      --pre-route flow/domain_refine.py
PNR_PLACE_load     := --no-place --pre-route flow/placement_load.py --pre-route flow/domain_refine.py
PNR_PLACE_swap     := --placer static --pre-route flow/domain_legalise.py
PNR_PLACE_unzoned  := --placer static
PNR_PLACE_repair   := --placer static --pre-place flow/zones.py --pre-route flow/zone_repair.py
ifeq ($(PNR_METHOD),preplace)
$(PNR_DIR)/routed.json: $(PNR_DIR)/unzoned.json
	KT_SEED_PLACEMENT=$< $(PNR_RUN) --placer heap --router $(PNR_ROUTER) --pre-place flow/zones.py \
	  --pre-place flow/preplace.py $(PNR_OUTPUTS) > $(PNR_DIR)/nextpnr.log 2>&1; echo $$? > $(PNR_DIR)/nextpnr.status
	@grep -q '^Info: Program finished normally' $(PNR_DIR)/nextpnr.log && test -s $@ \
	  || (rm -f $@; tail -40 $(PNR_DIR)/nextpnr.log; exit 1)
else
$(PNR_DIR)/routed.json: $(PNR_DIR)/inputs.sha $(REFINE_BIN) $(if $(filter checker,$(KT_DOMAIN_LAYOUT)),,$(BLOCK_TABLE))
	@test -n "$(PNR_PLACE_$(PNR_METHOD))" || (echo "unknown PNR_METHOD $(PNR_METHOD)"; exit 1)
	@test "$(PNR_METHOD)" != load -o -s "$(PNR_PLACEMENT)" || (echo "PNR_METHOD=load needs PNR_PLACEMENT"; exit 1)
	KT_REFINE_WORK=$(PNR_DIR)/refine KT_REFINE_SEED=$(SEED) KT_PLACEMENT_LOAD=$(PNR_PLACEMENT) flow/pnr_watch.sh $(PNR_DIR)/nextpnr.log $(PNR_STALL) $(PNR_RUN) $(PNR_PLACE_$(PNR_METHOD)) \
	  --router $(PNR_ROUTER) $(PNR_OUTPUTS); echo $$? > $(PNR_DIR)/nextpnr.status
	@grep -q '^Info: Program finished normally' $(PNR_DIR)/nextpnr.log && test -s $@ \
	  || (rm -f $@; tail -40 $(PNR_DIR)/nextpnr.log; exit 1)
endif

# The optimiser is built without -march=native, so its result does not depend on the build machine
$(REFINE_BIN): flow/domain_refine.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Wextra -o $@ $<

# Fill of every domain on the packed netlist, against the 65% rule. On the block layout the same run searches the
# block table (column grouping, row split, corner of each big unit) and checks the fill of every block with it.
domain-fill: $(PNR_NETLIST)
	@mkdir -p $(dir $(BLOCK_TABLE))
	python3 flow/domains.py --netlist $(PNR_NETLIST) --lpf $(LPF) $(if $(filter checker,$(KT_DOMAIN_LAYOUT)),,--table $(BLOCK_TABLE).new) \
	  | tee $(dir $(BLOCK_TABLE))fill.txt; test $${PIPESTATUS[0]} = 0
	$(if $(filter checker,$(KT_DOMAIN_LAYOUT)),,@cmp -s $(BLOCK_TABLE).new $(BLOCK_TABLE) && rm $(BLOCK_TABLE).new || mv $(BLOCK_TABLE).new $(BLOCK_TABLE))

# The block table changes only when the search gives another one
$(BLOCK_TABLE): $(PNR_NETLIST)
	@$(MAKE) --no-print-directory domain-fill KT_DOMAIN_LAYOUT=blocks
	@test -s $@ && touch $@

# Every report runs before the verdict, so a failed run still leaves its zone check, picture and paths. The verdict
# file names each check with its result and the routed design it judged, and the seed table reads it.
PNR_CHECKS := zone-check placement-png voted-paths cdc-routed clock-paths-core_clk clock-paths-tcam_clk output-skew \
              timing nextpnr-exit
pnr: $(PNR_DIR)/routed.json
	@rm -f $(PNR_DIR)/verdict.txt; failed=""; \
	python3 $(PNR_CHECK) $< --self-test > $(PNR_DIR)/zone_check.txt || failed="$$failed zone-check"; \
	tail -16 $(PNR_DIR)/zone_check.txt; \
	python3 flow/placement_png.py $< $(PNR_DIR)/placement.png || failed="$$failed placement-png"; \
	$(MAKE) --no-print-directory voted-paths RUN=$(PNR_DIR) || failed="$$failed voted-paths"; \
	$(MAKE) --no-print-directory cdc-routed RUN=$(PNR_DIR) || failed="$$failed cdc-routed"; \
	for clock in core_clk tcam_clk; do $(MAKE) --no-print-directory clock-paths RUN=$(PNR_DIR) CLOCK=$$clock \
	  > /dev/null || failed="$$failed clock-paths-$$clock"; done; \
	python3 flow/output_skew.py $(PNR_DIR) > $(PNR_DIR)/output_skew.txt || failed="$$failed output-skew"; \
	tail -6 $(PNR_DIR)/output_skew.txt; \
	python3 flow/timing_summary.py $(PNR_DIR) --worst 5 --require-met || failed="$$failed timing"; \
	test "$$(cat $(PNR_DIR)/nextpnr.status)" = 0 || failed="$$failed nextpnr-exit"; \
	for check in $(PNR_CHECKS); do case " $$failed " in *" $$check "*) echo "$$check fail";; *) echo "$$check pass";; \
	  esac; done > $(PNR_DIR)/verdict.txt; \
	echo "routed $$(sha256sum < $< | cut -d' ' -f1)" >> $(PNR_DIR)/verdict.txt; \
	test -z "$$failed" || (echo "pnr SEED=$(SEED) failed:$$failed (nextpnr exit $$(cat $(PNR_DIR)/nextpnr.status))"; exit 1)

# Seeds side by side; the release needs the committed seed and one other to pass every check of make pnr, which
# the table reads from each seed's verdict file rather than from the exit status dropped here
pnr-seeds:
	-$(MAKE) -k -j$(words $(PNR_SEEDS)) $(addprefix pnr-seed-,$(PNR_SEEDS))
	python3 flow/timing_summary.py --seeds $(foreach s,$(PNR_SEEDS),$(PNR_BASE)/seed$(s)) \
	  | tee $(PNR_BASE)/seeds.md

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

# HOLD CHECK SELF-TEST
# nextpnr must fail the case on hold, the summary must count its violation, and each damaged copy of the log must
# be refused as incomplete.
HOLD_CASE := $(BUILD)/hold_case
hold-selftest: tests/cases/hold/hold_case.sv tests/cases/hold/hold_case.lpf flow/timing_summary.py
	@mkdir -p $(HOLD_CASE)/run $(HOLD_CASE)/no_count $(HOLD_CASE)/no_fmax $(HOLD_CASE)/no_hold
	yosys -q -p "read_slang tests/cases/hold/hold_case.sv --top hold_case; \
	  synth_ecp5 -top hold_case -json $(HOLD_CASE)/hold_case.json" > /dev/null
	nextpnr-ecp5 $(PNR_DEVICE) --json $(HOLD_CASE)/hold_case.json --lpf tests/cases/hold/hold_case.lpf --seed 1 \
	  --write $(HOLD_CASE)/run/routed.json --report $(HOLD_CASE)/run/report.json > $(HOLD_CASE)/run/nextpnr.log 2>&1; \
	  test $$? = 1 || (echo "hold self-test: nextpnr passed the hold case"; exit 1)
	python3 flow/timing_summary.py $(HOLD_CASE)/run --require-met > $(HOLD_CASE)/run.out; \
	  test $$? = 1 && grep -q '^hold violations reported: [1-9]' $(HOLD_CASE)/run.out \
	  || (cat $(HOLD_CASE)/run.out; echo "hold self-test: the hold violation was not reported"; exit 1)
	for dir in no_count no_fmax no_hold; do cp $(HOLD_CASE)/run/report.json $(HOLD_CASE)/$$dir/; done
	grep -v 'Hold/min time violations (showing' $(HOLD_CASE)/run/nextpnr.log > $(HOLD_CASE)/no_count/nextpnr.log
	grep -v 'Max frequency for clock' $(HOLD_CASE)/run/nextpnr.log > $(HOLD_CASE)/no_fmax/nextpnr.log
	grep -v 'Hold/min' $(HOLD_CASE)/run/nextpnr.log > $(HOLD_CASE)/no_hold/nextpnr.log
	for dir in no_count no_fmax; do python3 flow/timing_summary.py $(HOLD_CASE)/$$dir > $(HOLD_CASE)/$$dir.out; \
	  test $$? = 2 || (cat $(HOLD_CASE)/$$dir.out; echo "hold self-test: $$dir was not refused"; exit 1); done
	python3 flow/timing_summary.py $(HOLD_CASE)/no_hold > $(HOLD_CASE)/no_hold.out \
	  && grep -q '^hold violations reported: 0$$' $(HOLD_CASE)/no_hold.out \
	  || (cat $(HOLD_CASE)/no_hold.out; echo "hold self-test: a complete log without hold lines was not read as 0"; exit 1)
	@echo "hold self-test: violation reported, 2 damaged logs refused, a log without hold lines counts 0"

# RELEASE RULE SELF-TEST
# A small case that meets its clock is routed once and copied into seeds with hand-written verdicts. A seed with
# every check passed counts; one whose routed crossing check failed, one without a verdict and one whose verdict
# judged another routed design must each keep the release rule from being met.
RELEASE_CASE := $(BUILD)/release_rule
release-rule-selftest: tests/cases/release_rule/pass_case.sv tests/cases/release_rule/pass_case.lpf \
                       flow/timing_summary.py
	@rm -rf $(RELEASE_CASE); mkdir -p $(RELEASE_CASE)/run
	yosys -q -p "read_slang tests/cases/release_rule/pass_case.sv --top pass_case; \
	  synth_ecp5 -top pass_case -json $(RELEASE_CASE)/pass_case.json" > /dev/null
	nextpnr-ecp5 $(PNR_DEVICE) --json $(RELEASE_CASE)/pass_case.json --lpf tests/cases/release_rule/pass_case.lpf \
	  --seed 1 --write $(RELEASE_CASE)/run/routed.json --report $(RELEASE_CASE)/run/report.json \
	  > $(RELEASE_CASE)/run/nextpnr.log 2>&1; echo $$? > $(RELEASE_CASE)/run/nextpnr.status
	@test "$$(cat $(RELEASE_CASE)/run/nextpnr.status)" = 0 || (echo "release rule self-test: the case failed to route"; exit 1)
	@echo "domain check: 0 cells outside their domain" > $(RELEASE_CASE)/run/zone_check.txt
	@cd $(RELEASE_CASE); routed=$$(sha256sum < run/routed.json | cut -d' ' -f1); \
	  for seed in seed1 seed2 cdc_fail no_verdict stale; do cp -r run $$seed; done; \
	  for seed in seed1 seed2 stale; do for check in $(PNR_CHECKS); do echo "$$check pass"; done > $$seed/verdict.txt; done; \
	  for check in $(PNR_CHECKS); do test $$check = cdc-routed && echo "$$check fail" || echo "$$check pass"; \
	    done > cdc_fail/verdict.txt; \
	  for seed in seed1 seed2 cdc_fail; do echo "routed $$routed" >> $$seed/verdict.txt; done; \
	  echo "routed $$(echo other | sha256sum | cut -d' ' -f1)" >> stale/verdict.txt
	python3 flow/timing_summary.py --seeds $(RELEASE_CASE)/seed1 $(RELEASE_CASE)/seed2 > $(RELEASE_CASE)/good.out \
	  || (cat $(RELEASE_CASE)/good.out; echo "release rule self-test: two passing seeds were refused"; exit 1)
	@for pair in "seed1 cdc_fail" "cdc_fail seed1 seed2" "seed1 no_verdict" "seed1 stale"; do \
	  python3 flow/timing_summary.py --seeds $$(for seed in $$pair; do echo $(RELEASE_CASE)/$$seed; done) \
	    > $(RELEASE_CASE)/bad.out; \
	  test $$? = 1 && grep -q 'release rule .*: NOT met' $(RELEASE_CASE)/bad.out \
	    || (cat $(RELEASE_CASE)/bad.out; echo "release rule self-test: seeds $$pair were accepted"; exit 1); done
	@echo "release rule self-test: passing seeds accepted; a failed crossing check, a missing verdict and a stale one refused"

# DOMAIN REFINEMENT SELF-TEST
# The case is placed on the domains, refined and routed, and must pass the domain check, whose self-test must catch a
# copy cell moved into another domain and one moved into another block of its own domain. Its legalised placement is
# then loaded and refined again, which must reach the same cost, once with one copy slice sent into the next domain,
# which the hook must refuse, and once with a slice sent among flip-flops of another control set, which its bel check
# must catch. The legalising anneal must refuse the same domain fault. The optimiser must refuse a copy unit outside
# its domain and a tile of two control sets, and in its legalising mode draw that unit into its domain. The case's
# copies count as a big unit of the block layout, so each is held to one block of the table in tests/cases/refine/,
# and the placer is given the block regions, since the case is too small for the strict legaliser to run out of room
# and its 100 MHz clock must still pass.
REFINE_CASE := $(BUILD)/refine_case
refine-selftest: export KT_DOMAIN_LAYOUT := blocks
refine-selftest: export KT_BLOCK_TABLE := tests/cases/refine/block_table.json
refine-selftest: export KT_BLOCK_UNITS := packer=
refine-selftest: export KT_PLACER_REGIONS := blocks
REFINE_RUN   = nextpnr-ecp5 $(PNR_DEVICE) --json $(REFINE_CASE)/refine_case.json \
               --lpf tests/cases/refine/refine_case.lpf --seed 1
refine-selftest: $(REFINE_BIN) tests/cases/refine/refine_case.sv tests/cases/refine/refine_case.lpf \
    tests/cases/refine/bad_domain.txt tests/cases/refine/bad_control.txt
	@mkdir -p $(REFINE_CASE)/good $(REFINE_CASE)/fault
	yosys -q -l $(REFINE_CASE)/yosys.log -p "read_slang --keep-hierarchy rtl/common/tmr_vote.sv \
	  rtl/common/reset_sync.sv tests/cases/refine/refine_case.sv --top refine_case; hierarchy -check -top refine_case; \
	  synth_ecp5 -top refine_case -nowidelut -nodsp -abc9 -json $(REFINE_CASE)/refine_case.json" > /dev/null
	KT_PLACEMENT_DUMP=$(REFINE_CASE)/placement.json KT_REFINE_WORK=$(REFINE_CASE)/good $(REFINE_RUN) \
	  --placer static --pre-place flow/domains.py --pre-route flow/domain_legalise.py \
	  --pre-route flow/placement_dump.py --pre-route flow/domain_refine.py \
	  --write $(REFINE_CASE)/good/routed.json > $(REFINE_CASE)/good/nextpnr.log 2>&1 \
	  || (tail -20 $(REFINE_CASE)/good/nextpnr.log; exit 1)
	@grep '^domain refine: wire length' $(REFINE_CASE)/good/nextpnr.log \
	  || (echo "refine self-test: no refinement in the good run"; exit 1)
	python3 flow/domain_check.py $(REFINE_CASE)/good/routed.json --self-test | tail -3
	KT_PLACEMENT_LOAD=$(REFINE_CASE)/placement.json KT_REFINE_WORK=$(REFINE_CASE)/fault KT_REFINE_FAULT=domain \
	  $(REFINE_RUN) --no-place --pre-route flow/placement_load.py --pre-route flow/domain_refine.py \
	  > $(REFINE_CASE)/fault/nextpnr.log 2>&1; test $$? -ne 0 \
	  && grep '^RuntimeError: domain refine: permutation refused' $(REFINE_CASE)/fault/nextpnr.log \
	  || (tail -20 $(REFINE_CASE)/fault/nextpnr.log; echo "refine self-test: the planted fault was not refused"; exit 1)
	@diff <(grep -o '^domain refine: cost [0-9]* to [0-9]*' $(REFINE_CASE)/good/nextpnr.log) \
	  <(grep -o '^domain refine: cost [0-9]* to [0-9]*' $(REFINE_CASE)/fault/nextpnr.log) > /dev/null \
	  && grep -q '^domain refine: cost' $(REFINE_CASE)/fault/nextpnr.log \
	  || (echo "refine self-test: the loaded placement refined to another cost"; exit 1)
	KT_PLACEMENT_LOAD=$(REFINE_CASE)/placement.json KT_REFINE_WORK=$(REFINE_CASE)/fault KT_REFINE_FAULT=domain \
	  $(REFINE_RUN) --no-place --pre-route flow/placement_load.py --pre-route flow/domain_anneal.py \
	  > $(REFINE_CASE)/fault/anneal.log 2>&1; test $$? -ne 0 \
	  && grep '^RuntimeError: domain refine: permutation refused' $(REFINE_CASE)/fault/anneal.log \
	  || (tail -20 $(REFINE_CASE)/fault/anneal.log; echo "refine self-test: the legalising anneal took the fault"; exit 1)
	KT_PLACEMENT_LOAD=$(REFINE_CASE)/placement.json KT_REFINE_WORK=$(REFINE_CASE)/fault KT_REFINE_FAULT=control \
	  $(REFINE_RUN) --no-place --pre-route flow/placement_load.py --pre-route flow/domain_refine.py \
	  > $(REFINE_CASE)/fault/control.log 2>&1; test $$? -ne 0 \
	  && grep '^RuntimeError: domain refine: [0-9]* bels are not valid after the moves' $(REFINE_CASE)/fault/control.log \
	  || (tail -20 $(REFINE_CASE)/fault/control.log; echo "refine self-test: the control set fault was not caught"; \
	  exit 1)
	$(REFINE_BIN) tests/cases/refine/bad_domain.txt $(REFINE_CASE)/bad_moves.txt > $(REFINE_CASE)/bad.out 2>&1; \
	  test $$? -eq 1 && grep 'X12/Y10 holds cells of domain 0 but lies in domain 1' $(REFINE_CASE)/bad.out \
	  || (cat $(REFINE_CASE)/bad.out; echo "refine self-test: the optimiser took a copy tile outside its domain"; \
	  exit 1)
	$(REFINE_BIN) tests/cases/refine/bad_control.txt $(REFINE_CASE)/bad_moves.txt > $(REFINE_CASE)/bad.out 2>&1; \
	  test $$? -eq 1 && grep 'X10/Y10/SLICEA shares its tile with another flip-flop control set' $(REFINE_CASE)/bad.out \
	  || (cat $(REFINE_CASE)/bad.out; echo "refine self-test: the optimiser took two control sets in one tile"; \
	  exit 1)
	$(REFINE_BIN) tests/cases/refine/bad_domain.txt $(REFINE_CASE)/stray_moves.txt --legalise \
	  > $(REFINE_CASE)/stray.out 2>&1 && grep -q '^domain refine: strays 1 at the start, 0 left' $(REFINE_CASE)/stray.out \
	  && grep -Eq '^X12/Y10 X1[01]/Y10$$' $(REFINE_CASE)/stray_moves.txt \
	  || (cat $(REFINE_CASE)/stray.out; echo "refine self-test: the legalising anneal left the stray"; exit 1)
	@echo "refine self-test: refined case passes the domain check, 3 planted faults caught, 2 bad inputs refused," \
	  "the stray drawn into its domain"

bit: $(PNR_DIR)/$(TOP).bit
$(PNR_DIR)/$(TOP).bit: $(PNR_DIR)/routed.json
	ecppack --compress $(PNR_DIR)/$(TOP).config $@

# UNIT TESTS OF THE COMMON LIBRARY
COMMON_RTL := $(filter rtl/common/%,$(RTL_FILES))
COMMON_OUT := $(BUILD)/unit/common
COMMON_RUNS := common-verilator common-icarus common-mutant-unchecked common-mutant-history common-mutant-wb-start \
               common-mutant-tmr_reg_novote common-mutant-async_fifo_onesync
.PHONY: $(COMMON_RUNS)

# The builds, runs and planted faults run side by side
unit-common:
	@$(MAKE) --no-print-directory -j4 -Otarget $(COMMON_RUNS)

common-verilator: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(COMMON_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_common \
	  -Mdir $(COMMON_OUT)/obj $(COMMON_RTL) tb/unit/common/tb_common.sv -o tb_common > $(COMMON_OUT)/build.log 2>&1 \
	  || (tail -20 $(COMMON_OUT)/build.log; exit 1)
	$(COMMON_OUT)/obj/tb_common | tee $(COMMON_OUT)/run.log | tail -3
	@for seed in 1 2 3 4; do \
	  $(COMMON_OUT)/obj/tb_common +powerup +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(COMMON_OUT)/run_powerup_$$seed.log 2>&1; \
	  echo "power-up seed $$seed: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COMMON_OUT)/run_powerup_$$seed.log)"; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(COMMON_OUT)/run_powerup_$$seed.log || \
	    { echo "tb_common failed from random start values with seed $$seed"; exit 1; }; \
	done

common-icarus: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(COMMON_OUT)
	iverilog -g2012 -o $(COMMON_OUT)/tb_icarus $(COMMON_RTL) tb/unit/common/tb_common.sv
	vvp -n $(COMMON_OUT)/tb_icarus > $(COMMON_OUT)/run_icarus.log
	grep -E '^[0-9]+ passed, 0 failed$$' $(COMMON_OUT)/run_icarus.log

# Scrub write-back faults in ecc_ram
COMMON_MUTANT_unchecked := s/wb_pending \&\& wb_intact \&\& !we_a/wb_pending \&\& !we_a/
COMMON_MUTANT_history   := s/ || history_bad;/;/

common-mutant-unchecked common-mutant-history: common-mutant-%: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(COMMON_OUT)/mutant
	@sed "$(COMMON_MUTANT_$*)" rtl/common/ecc_ram.sv > $(COMMON_OUT)/mutant/ecc_ram_$*.sv
	@! cmp -s rtl/common/ecc_ram.sv $(COMMON_OUT)/mutant/ecc_ram_$*.sv || \
	  { echo "the $* mutant did not change ecc_ram"; exit 1; }
	@iverilog -g2012 -o $(COMMON_OUT)/mutant/tb_$* \
	  $(subst rtl/common/ecc_ram.sv,$(COMMON_OUT)/mutant/ecc_ram_$*.sv,$(COMMON_RTL)) \
	  tb/unit/common/tb_common.sv || { echo "the $* mutant did not build"; exit 1; }
	@vvp -n $(COMMON_OUT)/mutant/tb_$* > $(COMMON_OUT)/mutant/run_$*.log 2>&1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(COMMON_OUT)/mutant/run_$*.log || \
	    { echo "tb_common did not fail with the $* scrub write-back mutant"; exit 1; }

common-mutant-wb-start: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(COMMON_OUT)/mutant
	@sed "/^    wb_pending = 1'b0;$$/,/^    wb_dropped = 1'b0;$$/d" rtl/common/ecc_ram.sv \
	  > $(COMMON_OUT)/mutant/ecc_ram_wb_start.sv
	@! cmp -s rtl/common/ecc_ram.sv $(COMMON_OUT)/mutant/ecc_ram_wb_start.sv || \
	  { echo "the write-back start value mutant did not change ecc_ram"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_common \
	  -Mdir $(COMMON_OUT)/mutant/obj_wb_start \
	  $(subst rtl/common/ecc_ram.sv,$(COMMON_OUT)/mutant/ecc_ram_wb_start.sv,$(COMMON_RTL)) \
	  tb/unit/common/tb_common.sv -o tb_common > $(COMMON_OUT)/mutant/build_wb_start.log 2>&1 || \
	  { echo "the write-back start value mutant did not build"; exit 1; }
	@for seed in 1 2 3 4; do \
	  $(COMMON_OUT)/mutant/obj_wb_start/tb_common +powerup +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(COMMON_OUT)/mutant/run_wb_start_$$seed.log 2>&1; \
	done; \
	cat $(COMMON_OUT)/mutant/run_wb_start_*.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	  { echo "tb_common did not fail with the write-back registers started from random values"; exit 1; }

# A vote that takes one copy, and a crossing with one synchronizer copy
COMMON_FILE_tmr_reg_novote       := rtl/common/tmr_reg.sv
COMMON_MUTANT_tmr_reg_novote     := s/\.b(cells\[1\]), \.c(cells\[2\])/.b(cells[0]), .c(cells[0])/
COMMON_FILE_async_fifo_onesync   := rtl/common/async_fifo.sv
COMMON_MUTANT_async_fifo_onesync := s/\.b(wptr_gray_sync\[1\]), \.c(wptr_gray_sync\[2\])/.b(wptr_gray_sync[0]), .c(wptr_gray_sync[0])/

common-mutant-tmr_reg_novote common-mutant-async_fifo_onesync: common-mutant-%: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(COMMON_OUT)/mutant
	@sed "$(COMMON_MUTANT_$*)" $(COMMON_FILE_$*) > $(COMMON_OUT)/mutant/$*.sv
	@! cmp -s $(COMMON_FILE_$*) $(COMMON_OUT)/mutant/$*.sv || { echo "the $* mutant changed nothing"; exit 1; }
	@iverilog -g2012 -o $(COMMON_OUT)/mutant/tb_$* \
	  $(subst $(COMMON_FILE_$*),$(COMMON_OUT)/mutant/$*.sv,$(COMMON_RTL)) tb/unit/common/tb_common.sv \
	  > $(COMMON_OUT)/mutant/build_$*.log 2>&1 || { echo "the $* mutant did not build"; exit 1; }
	@vvp -n $(COMMON_OUT)/mutant/tb_$* > $(COMMON_OUT)/mutant/run_$*.log 2>&1; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(COMMON_OUT)/mutant/run_$*.log || \
	    { echo "tb_common did not fail with the $* mutant"; exit 1; }

# START VALUES
# The design is elaborated as synthesis reads it, so a register that synthesis removes is not listed
.PHONY: init-check init-selftest
INIT_CHECK ?= flow/init_check.py
init-check: $(RTL_FILES) rtl/files.f flow/init_check.py flow/init_check.ys flow/cells_bb_extra.v
	python3 $(INIT_CHECK) --filelist rtl/files.f --top $(TOP) -G SED_BLOCK=$(SED_BLOCK) -G PRIORITY_CLASS=$(PRIORITY_CLASS) \
	  --work $(BUILD)/init_check

# The planted register must be listed alone, its fixed copy must pass, and the fixed copy without the RAM's
# start value must list the RAM
INIT_CASE := $(BUILD)/init_selftest
init-selftest: flow/init_check.py flow/init_check.ys tests/cases/init/init_case.sv
	@rm -rf $(INIT_CASE); mkdir -p $(INIT_CASE)
	@sed "s/^  always_ff @(posedge clk) tally /  initial tally = '0;\n&/" tests/cases/init/init_case.sv \
	  > $(INIT_CASE)/init_fixed.sv
	@sed "/^  initial for (int i = 0; i < 16; i++) mem\[i\] = '0;$$/d" $(INIT_CASE)/init_fixed.sv > $(INIT_CASE)/init_ram.sv
	@! cmp -s tests/cases/init/init_case.sv $(INIT_CASE)/init_fixed.sv && ! cmp -s $(INIT_CASE)/init_fixed.sv \
	  $(INIT_CASE)/init_ram.sv || (echo "init self-test: a copy of the case did not change"; exit 1)
	python3 $(INIT_CHECK) --top init_case --work $(INIT_CASE)/planted tests/cases/init/init_case.sv \
	  > $(INIT_CASE)/planted.out; test $$? = 1 && grep -q '^  tally: flip-flop with neither' $(INIT_CASE)/planted.out \
	  && test "$$(grep -c '^  ' $(INIT_CASE)/planted.out)" = 1 \
	  || (cat $(INIT_CASE)/planted.out; echo "init self-test: the planted register was not listed alone"; exit 1)
	python3 $(INIT_CHECK) --top init_case --work $(INIT_CASE)/fixed $(INIT_CASE)/init_fixed.sv > $(INIT_CASE)/fixed.out \
	  || (cat $(INIT_CASE)/fixed.out; echo "init self-test: the fixed copy was refused"; exit 1)
	python3 $(INIT_CHECK) --top init_case --work $(INIT_CASE)/ram $(INIT_CASE)/init_ram.sv > $(INIT_CASE)/ram.out; \
	  test $$? = 1 && grep -q '^  mem: RAM with no start value' $(INIT_CASE)/ram.out \
	  && test "$$(grep -c '^  ' $(INIT_CASE)/ram.out)" = 1 \
	  || (cat $(INIT_CASE)/ram.out; echo "init self-test: the RAM without a start value was not listed alone"; exit 1)
	@echo "init self-test: planted register and RAM listed, fixed copy passed"

# CONSTRAINTS MATCH THEIR GENERATOR
lpf-check:
	@mkdir -p $(BUILD)/lpf_check
	python3 flow/pinplan.py --lpf $(BUILD)/lpf_check/kaimai_top.lpf --table $(BUILD)/lpf_check/pin_table.rst \
	  --plan $(BUILD)/lpf_check/pin_bank_table.rst
	diff -u $(LPF) $(BUILD)/lpf_check/kaimai_top.lpf
	diff -u doc/pin_table.rst $(BUILD)/lpf_check/pin_table.rst
	diff -u doc/pin_bank_table.rst $(BUILD)/lpf_check/pin_bank_table.rst

-include mk/*.mk

# CI SUITE
# Every chain starts at once and runs its checks in order, and the chains are listed from the longest down. Pack,
# cdc-check, boundary-check and the planted-fault check read the netlist of synth, and the copies of the planted-fault
# check reuse it. The top-level testbench links the model library that model-test builds, and cdc-selftest and
# voted-selftest share their case folder. The priority class has its own testbench build and model library, so its
# chain starts at once. The unit suites run their builds and runs side by side inside each check. The runs kept out
# of CI for their length run in make full (unit-full and tb-full). The start value check ends the short chain, so
# its failure stops no other check. Every chain but the first runs at nice CI_NICE, because the many threads of the
# other chains would otherwise hold the single-threaded synthesis, which leads the longest chain, to a fraction of
# a core.
CI_NICE ?= 5
CI_CHECKS ?= synth,pack,cdc-check,boundary-check,mutants \
  model-test,tb-short \
  tcam-test \
  tb-priority \
  core-test-ci,packer-test \
  link-test,regport-test,refine-selftest \
  lpf-check,pack-check-selftest,lint,unit-common,cdc-selftest,voted-selftest,hold-selftest,release-rule-selftest,tb-runner-selftest,output-selftest,pnr-watch-selftest,boundary-selftest,init-selftest,init-check
ci:
	CHECK_NICE=$(CI_NICE) flow/run_checks.sh $(CI_CHECKS)

# STALL WATCHDOG SELF-TEST
# A log whose spreading never reaches legalisation must be stopped with status 3, and a converging one must pass
pnr-watch-selftest: flow/pnr_watch.sh
	@mkdir -p $(BUILD)/pnr_watch
	@PNR_WATCH_POLL=1 flow/pnr_watch.sh $(BUILD)/pnr_watch/stall.log 5 bash -c 'for i in $$(seq 1 60); do \
	  echo "Info: iter=$$i"; echo "Info: overlap: COMB=4.4%, FF=0.1%, RAM=21.4%, MUL=0.0%"; sleep 0.2; done'; \
	  status=$$?; test $$status -eq 3 || (echo "stalled placer not stopped (status $$status)"; exit 1)
	@PNR_WATCH_POLL=1 flow/pnr_watch.sh $(BUILD)/pnr_watch/good.log 5 bash -c 'for i in $$(seq 1 4); do \
	  echo "Info: iter=$$i"; sleep 0.2; done; echo "Info: Strict legalising 445 cells..."; \
	  for i in $$(seq 5 20); do echo "Info: iter=$$i"; sleep 0.2; done' \
	  || (echo "converging placer stopped"; exit 1)
	@echo "pnr watchdog self-test: stalled run stopped, converging run kept"

# OUTPUT REGISTER CHECK SELF-TEST
# Each register fault planted in a small design must fail the check that make pnr runs on the routed design
output-selftest:
	python3 flow/output_skew.py --self-test

# RELEASE
# Unit runs kept out of CI for their length: the Icarus runs of the allocator, the packer, the TCAM side FIFO and
# the link receiver
UNIT_FULL := core-test-icarus-full packer-test-icarus-full tcam-test-icarus-full link-test-icarus-full
.PHONY: unit-full
unit-full:
	@failed=""; for step in $(UNIT_FULL); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  test -z "$$failed" || (echo "unit-full failed:$$failed"; exit 1)

# Full-length simulation on two seeds, four-state run, netlist smoke test, line coverage and the long unit runs
TB_FULL_SEEDS ?= 1 2
full:
	@failed=""; for step in tb-icarus tb-netlist tb-coverage unit-full; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  for seed in $(TB_FULL_SEEDS); do \
	  $(MAKE) --no-print-directory tb-full SEED=$$seed || failed="$$failed tb-full-seed-$$seed"; done; \
	  test -z "$$failed" || (echo "full failed:$$failed"; exit 1)

# Every result of a release from the committed files, in one run
release:
	@failed=""; for step in ci pnr-seeds bit full model; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  test -z "$$failed" || (echo "release steps failed:$$failed"; exit 1)

clean:
	rm -rf $(BUILD)/*
