SHELL       := /bin/bash
LINK_BUILD  ?= build/link
LINK_COMMON := rtl/common/kt_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
               rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
               rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
               rtl/common/async_fifo_write_next.sv rtl/common/async_fifo.sv rtl/common/cdc_static.sv \
               rtl/common/ecc_ram.sv rtl/common/crc32_word.sv
LINK_RTL    := rtl/link/link_event_counter.sv rtl/link/link_rx_eye.sv rtl/link/link_rx_align.sv \
               rtl/link/link_rx_fsm_copy.sv rtl/link/link_rx_fsm.sv rtl/link/link_rx_packet.sv \
               rtl/link/link_rx_fabric.sv rtl/link/link_rx.sv rtl/link/link_mgr_copy.sv rtl/link/link_mgr.sv \
               rtl/link/link_credit_copy.sv rtl/link/link_credit.sv rtl/link/link_tx_fabric.sv rtl/link/link_tx.sv
LINK_PRIMS  := sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv \
               sim/ecp5/ODDRX2F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/EHXPLLL.sv
LINK_TOPS   := link_rx link_tx link_mgr link_credit

VERILATOR   ?= verilator
IVERILOG    ?= iverilog
VVP         ?= vvp
YOSYS       ?= yosys
LINK_SEED   ?= 1
NEXTPNR     ?= nextpnr-ecp5

# Test runs: name, top module, compile options, run options
LINK_RUNS   := rx:tb_link_rx::+packets=300 rx_edge:tb_link_rx:FRAME_TARGET=8:+packets=150 tx:tb_link_tx::+packets=600 \
               pll:tb_ecp5_pll::

# Runs that are built to fail: each must end in a failure line or a non-zero exit
LINK_BAD    := rx:tb_link_rx::+packets=60+corrupt_good=20 tx:tb_link_tx::+packets=100+bad_credit_crc=1 \
               pll:tb_ecp5_pll::+bad_scale rx:tb_link_rx::+packets=60+keep_sequence=1 \
               tx:tb_link_tx::+packets=100+keep_sequence=1

.PHONY: link-lint link-test link-test-verilator link-test-icarus link-test-icarus-full link-selftest link-timing \
        link-timing-fabric \
        link-timing-zoned

link-lint:
	@for top in $(LINK_TOPS); do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps mk/link_lint.vlt $(LINK_PRIMS) $(LINK_COMMON) \
	    $(LINK_RTL) --top-module $$top || exit 1; \
	done

# The builds and runs go side by side. The Icarus runs of the receiver take about three minutes each and run in
# make full (link-test-icarus-full).
LINK_JOBS        ?= 4
LINK_ICARUS_FULL := rx rx_edge
LINK_NAMES       := $(foreach run,$(LINK_RUNS),$(firstword $(subst :, ,$(run))))
LINK_MAKE         = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(LINK_JOBS) -Otarget
link_run          = $(filter $(1):%,$(LINK_RUNS))

link-test:
	@$(LINK_MAKE) link-lint $(LINK_NAMES:%=link-verilator-%) \
	  $(filter-out $(LINK_ICARUS_FULL:%=link-icarus-%),$(LINK_NAMES:%=link-icarus-%)) link-selftest

link-test-verilator:
	@$(LINK_MAKE) $(LINK_NAMES:%=link-verilator-%)

link-test-icarus:
	@$(LINK_MAKE) $(filter-out $(LINK_ICARUS_FULL:%=link-icarus-%),$(LINK_NAMES:%=link-icarus-%))

link-test-icarus-full:
	@$(LINK_MAKE) $(LINK_ICARUS_FULL:%=link-icarus-%)

# Each run must close with its own "N passed, 0 failed" line
define link_verilator_build
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ns/1ps \
	  $(if $(3),-G$(3)) --Mdir $(LINK_BUILD)/obj_$(1) --top-module $(2) -o $(1) \
	  $(LINK_PRIMS) $(LINK_COMMON) $(LINK_RTL) tb/unit/link/$(2).sv > $(LINK_BUILD)/$(1).build.log 2>&1 \
	  || { cat $(LINK_BUILD)/$(1).build.log; exit 1; }
endef

link-verilator-%:
	@mkdir -p $(LINK_BUILD)
	@test -n "$(call link_run,$*)" || { echo "no link run $*"; exit 1; }
	@IFS=: read name top param args <<< "$(call link_run,$*)"; \
	  $(MAKE) -s -f mk/link.mk LINK_NAME=$$name LINK_TOP=$$top LINK_PARAM=$$param link-verilator-build; \
	  $(LINK_BUILD)/obj_$$name/$$name +verilator+quiet $${args//+/ +} | tee $(LINK_BUILD)/$$name.verilator.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LINK_BUILD)/$$name.verilator.log | tail -n 1 \
	    | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "$$name failed"; exit 1; }

link-verilator-build:
	$(call link_verilator_build,$(LINK_NAME),$(LINK_TOP),$(LINK_PARAM))

# Icarus runs the same tests four-state; the timescale file gives the RTL a time unit
link-icarus-%:
	@mkdir -p $(LINK_BUILD)/icarus
	@test -n "$(call link_run,$*)" || { echo "no link run $*"; exit 1; }
	@echo '`timescale 1ns / 1ps' > $(LINK_BUILD)/icarus/timescale_$*.v
	@IFS=: read name top param args <<< "$(call link_run,$*)"; \
	  $(IVERILOG) -g2012 $${param:+-P$$top.$$param} -s $$top -o $(LINK_BUILD)/icarus/$$name.vvp \
	    $(LINK_BUILD)/icarus/timescale_$*.v $(LINK_PRIMS) $(LINK_COMMON) $(LINK_RTL) tb/unit/link/$$top.sv \
	    > $(LINK_BUILD)/icarus/$$name.build.log 2>&1 || { cat $(LINK_BUILD)/icarus/$$name.build.log; exit 1; }; \
	  $(VVP) -n -l $(LINK_BUILD)/icarus/$$name.log $(LINK_BUILD)/icarus/$$name.vvp $${args//+/ +} > /dev/null 2>&1 || true; \
	  tail -n 3 $(LINK_BUILD)/icarus/$$name.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LINK_BUILD)/icarus/$$name.log | tail -n 1 \
	    | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "$$name failed under Icarus"; exit 1; }

# The checks must catch a corrupted packet that is still expected, a credit word whose CRC-6
# check is inverted, and a gearbox sequence run where the testbench means to skip it. A bad run
# that passes, or that cannot run, fails this target.
link-selftest: $(LINK_NAMES:%=link-verilator-%)
	@set -e; count=0; for run in $(LINK_BAD); do \
	  IFS=: read name top param args <<< "$$run"; \
	  count=$$((count + 1)); \
	  log=$(LINK_BUILD)/$$name.bad$$count.log; \
	  if $(LINK_BUILD)/obj_$$name/$$name +verilator+quiet $${args//+/ +} > $$log 2>&1; then \
	    echo "$$name $$args: bad input passed"; exit 1; \
	  fi; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log || { echo "$$name $$args: bad run gave no failure line"; exit 1; }; \
	  echo "$$name $$args: bad input caught ($$(grep -E 'passed, [0-9]+ failed' $$log | tail -n 1))"; \
	done

# OUT-OF-CONTEXT TIMING
# The fabric parts are timed without their I/O primitives, which must sit at the pins. Clocks
# are a third above their targets: rx and tx 167 MHz, core 100 MHz, tcam 133 MHz.
link-timing: $(LINK_BUILD)/ooc/link_rx_fabric.timing $(LINK_BUILD)/ooc/link_tx_fabric.timing \
             $(LINK_BUILD)/ooc/link_mgr.timing $(LINK_BUILD)/ooc/link_credit.timing
	@for f in $^; do echo "== $$f"; cat $$f; done

$(LINK_BUILD)/ooc/%.json: $(LINK_COMMON) $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)/ooc
	$(YOSYS) -q -l $(LINK_BUILD)/ooc/$*.yosys.log -p "read_slang --keep-hierarchy $(LINK_COMMON) $(LINK_RTL) --top $*; \
	  synth_ecp5 -top $* -nowidelut -abc9 -json $@; stat" > /dev/null

# The same with a register-only stand-in for async_fifo, which times the link logic on its own
LINK_STANDIN := $(filter-out rtl/common/async_fifo_write_next.sv rtl/common/async_fifo.sv,$(LINK_COMMON)) \
                tb/unit/link/async_fifo_standin.sv

link-timing-fabric: $(LINK_BUILD)/ooc_fabric/link_rx_fabric.timing $(LINK_BUILD)/ooc_fabric/link_tx_fabric.timing
	@for f in $^; do echo "== $$f"; cat $$f; done

$(LINK_BUILD)/ooc_fabric/%.json: $(LINK_STANDIN) $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)/ooc_fabric
	$(YOSYS) -q -l $(LINK_BUILD)/ooc_fabric/$*.yosys.log -p "read_slang --keep-hierarchy $(LINK_STANDIN) $(LINK_RTL) \
	  --top $*; synth_ecp5 -top $* -nowidelut -abc9 -json $@; stat" > /dev/null

# nextpnr stops with an error when a clock misses its target; the figures are read from its log
# either way, and a log without them fails. Only the last, post-route figure of each clock counts.
define link_ooc_pnr
	-$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --json $< \
	  --pre-pack mk/link_clocks.py --seed $(LINK_SEED) --log $(basename $@).pnr.log > /dev/null 2>&1
	@grep -q "Max frequency for clock" $(basename $@).pnr.log || { echo "$@: no timing figures"; exit 1; }
	grep -E "Max frequency for clock" $(basename $@).pnr.log | awk '{last[$$6] = $$0} END {for (c in last) print last[c]}' > $@.tmp
	grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" $(basename $@).pnr.log | head -n 4 >> $@.tmp
	@if grep -q "FAIL" $@.tmp; then echo "$@: a clock misses its target"; cat $@.tmp; mv $@.tmp $@.failed; exit 1; fi
	mv $@.tmp $@
endef

.PRECIOUS: $(LINK_BUILD)/ooc/%.json $(LINK_BUILD)/ooc_fabric/%.json
$(LINK_BUILD)/ooc/%.timing: $(LINK_BUILD)/ooc/%.json mk/link_clocks.py
	$(link_ooc_pnr)

$(LINK_BUILD)/ooc_fabric/%.timing: $(LINK_BUILD)/ooc_fabric/%.json mk/link_clocks.py
	$(link_ooc_pnr)

# The triplicated units again, with the copies held in their zones from the flow's zone table, so
# every voted loop includes its route across the zone gaps. A run is named <top>.<zone table unit>.
LINK_ZONED := link_rx_fabric.rx_fsm_a link_rx_fabric.rx_fsm_b link_mgr.link_mgr_a link_mgr.link_mgr_b \
              link_credit.link_credit_a link_credit.link_credit_b

link-timing-zoned: $(foreach run,$(LINK_ZONED),$(LINK_BUILD)/ooc_zoned/$(run).timing)
	@for f in $^; do echo "== $$f"; cat $$f; done

.SECONDEXPANSION:
$(LINK_BUILD)/ooc_zoned/%.timing: $(LINK_BUILD)/ooc/$$(basename $$*).json mk/link_clocks.py mk/link_zones.py flow/zones.py
	@mkdir -p $(LINK_BUILD)/ooc_zoned
	-KT_LINK_OOC_TOP=$(basename $*) KT_LINK_ZONE_UNIT=$(subst .,,$(suffix $*)) $(NEXTPNR) --85k --package CABGA554 \
	  --speed 7 --out-of-context --json $< --pre-pack mk/link_clocks.py --pre-place mk/link_zones.py \
	  --seed $(LINK_SEED) --log $(basename $@).pnr.log > $(basename $@).pnr.out 2>&1
	@grep -q "^zones: .* copies [1-9][0-9]* [1-9][0-9]* [1-9][0-9]* cells" $(basename $@).pnr.out \
	  || { echo "$@: zones not applied"; exit 1; }
	@grep -q "Max frequency for clock" $(basename $@).pnr.log || { echo "$@: no timing figures"; exit 1; }
	grep -E "Max frequency for clock" $(basename $@).pnr.log | awk '{last[$$6] = $$0} END {for (c in last) print last[c]}' > $@.tmp
	@if grep -q "FAIL" $@.tmp; then echo "$@: a clock misses its target"; cat $@.tmp; mv $@.tmp $@.failed; exit 1; fi
	mv $@.tmp $@

# SEEDS SIDE BY SIDE
# The receiver with its packet FIFO and zoned state machine, and the transmitter, on each seed in a build folder
# of its own. Run with -j to take the seeds in parallel; the target fails when any clock of any seed misses.
LINK_SEEDS ?= 1 2 3

.PHONY: link-ooc
link-ooc: $(foreach seed,$(LINK_SEEDS),link-ooc-seed$(seed))
	@for seed in $(LINK_SEEDS); do for f in $(LINK_BUILD)/seed$$seed/ooc_zoned/link_rx_fabric.rx_fsm_a.timing \
	  $(LINK_BUILD)/seed$$seed/ooc/link_tx_fabric.timing; do echo "== seed $$seed $$f"; cat $$f; done; done

link-ooc-seed%:
	$(MAKE) -f mk/link.mk LINK_BUILD=$(LINK_BUILD)/seed$* LINK_SEED=$* \
	  $(LINK_BUILD)/seed$*/ooc_zoned/link_rx_fabric.rx_fsm_a.timing $(LINK_BUILD)/seed$*/ooc/link_tx_fabric.timing
