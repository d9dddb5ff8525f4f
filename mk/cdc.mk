# Clock crossing check, worst voted paths and their self-tests.
# cdc-check needs only the synthesized netlist; cdc-routed and voted-paths read a place and route directory,
# for example: make cdc-routed RUN=build/pnr/seed1

BUILD       ?= build
TOP         ?= kaimai_top
LPF         ?= constraints/kaimai_top.lpf
PNR_DEVICE  ?= --85k --package CABGA554 --speed 7
YOSYS       ?= yosys
NEXTPNR     ?= nextpnr-ecp5

CDC_BUILD   ?= $(BUILD)/cdc
NETLIST     ?= $(BUILD)/synth/$(TOP).json
RUN         ?= $(BUILD)/pnr/seed1
CDC_OUT     ?= $(CDC_BUILD)/$(notdir $(abspath $(RUN)))

# Test case: one of each crossing structure, built clean, with a raw crossing and with a kept count that takes a
# one-sided reset as it asserts
CDC_CASE_RTL := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
                rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
                rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ecc_ram.sv \
                rtl/common/async_fifo_write_next.sv rtl/common/async_fifo.sv \
                rtl/common/cdc_snapshot.sv rtl/common/cdc_static.sv tests/cases/cdc/cdc_case.sv
CDC_CASE_LPF := tests/cases/cdc/cdc_case.lpf
CDC_CASE     := $(CDC_BUILD)/case
VOTED_RTL    := rtl/common/tmr_vote.sv rtl/common/reset_sync.sv tests/cases/cdc/voted_case.sv
VOTED_LPF    := tests/cases/cdc/voted_case.lpf

.PHONY: cdc-check cdc-routed cdc-selftest voted-paths voted-selftest clock-paths

cdc-check: $(NETLIST)
	@mkdir -p $(CDC_BUILD)
	python3 flow/cdc_check.py --netlist $(NETLIST) --lpf $(LPF) --out $(CDC_BUILD)/crossings.md

cdc-routed: $(NETLIST)
	@mkdir -p $(CDC_OUT)
	python3 flow/cdc_check.py --netlist $(NETLIST) --lpf $(LPF) --run $(RUN) --device "$(PNR_DEVICE)" \
	  --work $(CDC_OUT) --out $(CDC_OUT)/crossings_routed.md

voted-paths: $(NETLIST)
	@mkdir -p $(CDC_OUT)
	python3 flow/voted_paths.py --netlist $(NETLIST) --lpf $(LPF) --run $(RUN) --device "$(PNR_DEVICE)" \
	  --work $(CDC_OUT) --out $(CDC_OUT)/voted_paths.md

# Every capture pin of one clock that misses its period, grouped by launch and capture register
CLOCK ?= tcam_clk
clock-paths: $(NETLIST)
	@mkdir -p $(CDC_OUT)
	python3 flow/clock_paths.py --netlist $(NETLIST) --lpf $(LPF) --run $(RUN) --device "$(PNR_DEVICE)" \
	  --clock $(CLOCK) --work $(CDC_OUT) --out $(RUN)/paths_$(CLOCK).md

# SELF-TEST
$(CDC_CASE)/clean.json $(CDC_CASE)/raw.json $(CDC_CASE)/aset.json: $(CDC_CASE)/%.json: $(CDC_CASE_RTL)
	@mkdir -p $(CDC_CASE)
	$(YOSYS) -q -l $(CDC_CASE)/$*.yosys.log -p "read_slang --keep-hierarchy $(CDC_CASE_RTL) --top cdc_case \
	  -G RAW_CROSSING=$(if $(filter raw,$*),1,0) -G ASET_CROSSING=$(if $(filter aset,$*),1,0); \
	  hierarchy -check -top cdc_case; \
	  synth_ecp5 -top cdc_case -nowidelut -nodsp -abc9 -json $@" > /dev/null

$(CDC_CASE)/pnr/routed.json: $(CDC_CASE)/clean.json $(CDC_CASE_LPF)
	@mkdir -p $(dir $@)
	$(NEXTPNR) $(PNR_DEVICE) --json $< --lpf $(CDC_CASE_LPF) --seed 1 --write $@ \
	  --report $(dir $@)report.json --detailed-timing-report > $(dir $@)nextpnr.log 2>&1 \
	  || (tail -20 $(dir $@)nextpnr.log; exit 1)

# Each bad input must end in exit status 1 with the failure it plants named in the output
define cdc_expect_fail
	@echo "bad input: $(1)"
	@$(2) > $(CDC_CASE)/$(1).out 2>&1; status=$$?; cat $(CDC_CASE)/$(1).out; \
	  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(CDC_CASE)/$(1).out; then \
	    echo "cdc self-test: $(1) was not caught"; exit 1; fi
endef

CDC_CASE_CHECK = python3 flow/cdc_check.py --lpf $(CDC_CASE_LPF) --device "$(PNR_DEVICE)" --work $(CDC_CASE)

cdc-selftest: $(CDC_CASE)/clean.json $(CDC_CASE)/raw.json $(CDC_CASE)/aset.json $(CDC_CASE)/pnr/routed.json
	$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/clean.json --out $(CDC_CASE)/clean.md
	$(call cdc_expect_fail,raw,$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/raw.json,unsynchronized crossing: raw_b )
	$(call cdc_expect_fail,aset,$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/aset.json,\
	  unsynchronized crossing: kept .*<- u_rst_side_a.* (asynchronously set))
	$(call cdc_expect_fail,bypass,$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/clean.json --bypass-sync u_level,\
	  unsynchronized crossing: raw_b )
	$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/clean.json --run $(CDC_CASE)/pnr --out $(CDC_CASE)/routed.md
	$(call cdc_expect_fail,tight,$(CDC_CASE_CHECK) --netlist $(CDC_CASE)/clean.json --run $(CDC_CASE)/pnr \
	  --bound-scale 0.05,ns against)
	@echo "cdc self-test: 4 bad inputs caught, clean case passes"

# The voted case with VOTE=0 keeps its three copies apart, so no voted path exists and the report must fail
$(CDC_CASE)/voted.json $(CDC_CASE)/unvoted.json: $(CDC_CASE)/%.json: $(VOTED_RTL)
	@mkdir -p $(CDC_CASE)
	$(YOSYS) -q -l $(CDC_CASE)/$*.yosys.log -p "read_slang --keep-hierarchy $(VOTED_RTL) --top voted_case \
	  -G VOTE=$(if $(filter unvoted,$*),0,1); hierarchy -check -top voted_case; \
	  synth_ecp5 -top voted_case -nowidelut -nodsp -abc9 -json $@" > /dev/null

$(CDC_CASE)/pnr_voted/routed.json $(CDC_CASE)/pnr_unvoted/routed.json: $(CDC_CASE)/pnr_%/routed.json: \
    $(CDC_CASE)/%.json $(VOTED_LPF)
	@mkdir -p $(dir $@)
	$(NEXTPNR) $(PNR_DEVICE) --json $< --lpf $(VOTED_LPF) --seed 1 --write $@ \
	  --report $(dir $@)report.json > $(dir $@)nextpnr.log 2>&1 || (tail -20 $(dir $@)nextpnr.log; exit 1)

VOTED_CHECK = python3 flow/voted_paths.py --lpf $(VOTED_LPF) --device "$(PNR_DEVICE)" --work $(CDC_CASE)

voted-selftest: $(CDC_CASE)/pnr_voted/routed.json $(CDC_CASE)/pnr_unvoted/routed.json
	$(VOTED_CHECK) --netlist $(CDC_CASE)/voted.json --run $(CDC_CASE)/pnr_voted \
	  --out $(CDC_CASE)/pnr_voted/voted_paths.md
	$(call cdc_expect_fail,unvoted,$(VOTED_CHECK) --netlist $(CDC_CASE)/unvoted.json \
	  --run $(CDC_CASE)/pnr_unvoted,no routed path from one copy into another)
	@echo "voted path self-test: the unvoted case is caught, the voted case passes"
