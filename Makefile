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

.PHONY: all lint unit-common ci synth pack pnr bit full release model clean help
all: ci

help:
	@echo "make ci        lint, unit and top-level short tests, synthesis and packing (the CI suite)"
	@echo "make synth     whole-design synthesis to $(BUILD)/synth/$(TOP).json"
	@echo "make pack      nextpnr packing of the synthesized design for the device"
	@echo "make pnr SEED=n  full place and route with the zone script"
	@echo "make bit       ecppack of the routed design"
	@echo "make model     Murphi models"
	@echo "make full      full-length simulation runs at the reference load"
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
$(BUILD)/synth/$(TOP).json: $(RTL_FILES) rtl/files.f flow/synth.tcl
	@mkdir -p $(BUILD)/synth
	BUILD=$(BUILD) TOP=$(TOP) ECP5_CELLS_BB=$(ECP5_CELLS_BB) yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -30 $(BUILD)/synth/yosys.log; exit 1)
	python3 flow/report_util.py $(BUILD)/synth/yosys.log
	python3 flow/tmr_check.py $@ $(TMR_UNITS)

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(PNR_DEVICE) --json $< --lpf $(LPF) --pack-only > $(BUILD)/synth/pack.log 2>&1 || (tail -30 $(BUILD)/synth/pack.log; exit 1)
	python3 flow/report_util.py --pack $(BUILD)/synth/pack.log

# PLACE AND ROUTE
PNR_DIR := $(BUILD)/pnr/seed$(SEED)
pnr: $(PNR_DIR)/routed.json
$(PNR_DIR)/routed.json: $(BUILD)/synth/$(TOP).json $(LPF) flow/zones.py
	@mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(PNR_DEVICE) --json $< --lpf $(LPF) --seed $(SEED) --placer static \
	  --pre-place flow/zones.py --textcfg $(PNR_DIR)/$(TOP).config --write $@ \
	  --report $(PNR_DIR)/report.json --detailed-timing-report --sdf $(PNR_DIR)/routed.sdf \
	  > $(PNR_DIR)/nextpnr.log 2>&1 || (tail -40 $(PNR_DIR)/nextpnr.log; exit 1)
	python3 flow/zone_check.py $@
	python3 flow/timing_summary.py $(PNR_DIR)

bit: $(PNR_DIR)/$(TOP).bit
$(PNR_DIR)/$(TOP).bit: $(PNR_DIR)/routed.json
	ecppack --compress $(PNR_DIR)/$(TOP).config $@

# UNIT TESTS OF THE COMMON LIBRARY
COMMON_RTL := $(filter rtl/common/%,$(RTL_FILES))
unit-common: $(COMMON_RTL) tb/unit/common/tb_common.sv
	@mkdir -p $(BUILD)/unit/common
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_common \
	  -Mdir $(BUILD)/unit/common/obj $(COMMON_RTL) tb/unit/common/tb_common.sv -o tb_common > $(BUILD)/unit/common/build.log 2>&1 \
	  || (tail -20 $(BUILD)/unit/common/build.log; exit 1)
	$(BUILD)/unit/common/obj/tb_common | tee $(BUILD)/unit/common/run.log | tail -3
	iverilog -g2012 -o $(BUILD)/unit/common/tb_icarus $(COMMON_RTL) tb/unit/common/tb_common.sv
	vvp -n $(BUILD)/unit/common/tb_icarus > $(BUILD)/unit/common/run_icarus.log
	grep -E '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit/common/run_icarus.log

# CONSTRAINTS MATCH THEIR GENERATOR
lpf-check:
	@mkdir -p $(BUILD)/lpf_check
	python3 flow/pinplan.py --lpf $(BUILD)/lpf_check/kaimai_top.lpf --table $(BUILD)/lpf_check/pin_table.rst
	diff -u $(LPF) $(BUILD)/lpf_check/kaimai_top.lpf
	diff -u doc/pin_table.rst $(BUILD)/lpf_check/pin_table.rst

-include mk/*.mk

# CI SUITE
# Every chain starts at once and runs its checks in order. The top-level testbench links the model
# library that model-test builds, and pack and cdc-check read the netlist of synth. The allocator's
# planted testbench faults (core-selftest, about 14 minutes on one core) run only under core-test.
CI_CHECKS ?= model-test,tb-short \
  synth,pack,cdc-check \
  tcam-test \
  core-test-ci,link-test \
  lpf-check,lint,unit-common,regport-test,packer-test \
  cdc-selftest,voted-selftest \
  mutants
ci:
	flow/run_checks.sh $(CI_CHECKS)

clean:
	rm -rf $(BUILD)/*
