# TOP-LEVEL TESTBENCH
# make -f mk/tb.mk tb-build | tb-loop | tb-short | tb-full | tb-icarus | tb-netlist | tb-coverage | tb-priority
# TEST=name SEED=n make -f mk/tb.mk tb-run runs one test, and FAULT=name TEST=name make -f mk/tb.mk tb-plant
# runs it on a build with a planted RTL fault. tb-prio-run and tb-priority-plant do the same on the build with
# the priority class.

SHELL         := /bin/bash
ifeq ($(firstword $(MAKEFILE_LIST)),mk/tb.mk)
.SHELLFLAGS   := -eo pipefail -c
endif
BUILD         ?= build
TB_OUT        := $(BUILD)/tb
TB_JOBS       ?= 15
SEED          ?= 1
TEST          ?= smoke
VERILATOR     ?= verilator
IVERILOG      ?= iverilog
VVP           ?= vvp
YOSYS_DATDIR  := $(shell yosys-config --datdir 2>/dev/null)
# Yosys's ECP5 cell models, read in place. Its cells_sim.v declares DP16KD as a blackbox with no behaviour, so
# every block RAM of the netlist would read zero: the parts of cells_sim.v are read without it, and
# tb/ecp5_dp16kd.sv models the block RAM.
ECP5_CELLS_SIM := $(addprefix $(YOSYS_DATDIR)/ecp5/,common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh) tb/ecp5_dp16kd.sv
# Its own name, because mk/cdc.mk already sets NETLIST to the JSON netlist.
TB_NETLIST_V  ?= $(BUILD)/synth/kaimai_top_syn.v
KT_MODEL_LIB  := $(BUILD)/model/libktmodel.a

TB_RTL   ?= $(shell grep -v '^\s*\#' rtl/files.f)
TB_PRIMS := $(wildcard sim/ecp5/*.sv)
TB_PKGS  := tb/tb_pkg.sv tb/tb_model_pkg.sv
TB_MODS  := tb/link_sender.sv tb/link_receiver.sv tb/proc_model.sv tb/tcam_model.sv tb/spi_master.sv
TB_TOP   := tb/tb_top.sv
TB_INCS  := tb/tb_time.svh tb/tb_tests.svh tb/tb_tests_faults.svh tb/tb_tests_upsets.svh tb/tb_tests_sweep.svh tb/tb_tests_clocks.svh tb/tb_tests_voted.svh tb/tb_tests_tcam_defects.svh tb/tb_tests_link_defects.svh \
            tb/tb_probes.svh
TB_ALL   := $(TB_PKGS) $(TB_MODS) $(TB_TOP) $(TB_INCS)

# The testbench times itself with real-valued delays and schedules every pin process on its own, so the
# style and delay warnings are off for it; the RTL keeps its own lint in the main Makefile.
VL_JOBS  ?= 0
VL_FLAGS := --binary --timing -j $(VL_JOBS) --timescale 1ns/1ps -Itb -Imodel/cpp -Wno-fatal -Wno-lint -Wno-style \
            -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module tb_top -CFLAGS -O1

.PHONY: tb-build tb-loop tb-run tb-short tb-full tb-icarus tb-netlist tb-coverage tb-coverage-case tb-selftest tb-runner-selftest tb-plant \
        tb-prio-build tb-prio-run tb-priority tb-priority-plant

# The main Makefile includes mk/cppmodel.mk, which has the library's own rule. Here the library is made again
# whenever a model source changes, so a library built from older model sources is never linked.
ifeq ($(firstword $(MAKEFILE_LIST)),mk/tb.mk)
$(KT_MODEL_LIB): $(wildcard model/cpp/*.cpp model/cpp/*.h)
	$(MAKE) -f mk/cppmodel.mk model-lib
endif

# BUILDS
# Verilator's own make does not relink when only the model library changed, so the old binary goes first.
$(TB_OUT)/vtop/tb_top: $(TB_RTL) $(TB_PRIMS) $(TB_ALL) $(KT_MODEL_LIB) rtl/files.f
	@mkdir -p $(TB_OUT)
	rm -f $(TB_OUT)/vtop/tb_top
	$(VERILATOR) $(VL_FLAGS) -DTB_DPI -Mdir $(TB_OUT)/vtop -o tb_top $(TB_PRIMS) $(TB_RTL) \
	  $(TB_PKGS) $(TB_MODS) $(TB_TOP) $(abspath $(KT_MODEL_LIB)) > $(TB_OUT)/vtop.log 2>&1 \
	  || (grep -E '%Error' $(TB_OUT)/vtop.log | head -30; exit 1)

tb-build: $(TB_OUT)/vtop/tb_top

# Priority class: kaimai_top with PRIORITY_CLASS = 1. The build has its own folder and its own copy of the model
# library, so that it can run beside the short suite's build in CI.
TB_PRIO_OUT     := $(BUILD)/tb_prio
TB_PRIO_LIB     ?= $(TB_PRIO_OUT)/model/libktmodel.a
TB_PRIO_JOBS    ?= 9   # every test of tests/cases/tb_priority.list at once
TB_PRIO_VL_JOBS ?= 8
TB_PRIO_FLAGS   := $(filter-out -j $(VL_JOBS),$(VL_FLAGS)) -j $(TB_PRIO_VL_JOBS) -DTB_DPI -DTB_PRIORITY

$(TB_PRIO_LIB): $(wildcard model/cpp/*.cpp model/cpp/*.h)
	$(MAKE) --no-print-directory -f mk/cppmodel.mk model-lib BUILD=$(TB_PRIO_OUT)

$(TB_PRIO_OUT)/vtop/tb_top: $(TB_RTL) $(TB_PRIMS) $(TB_ALL) tb/tb_tests_priority.svh $(TB_PRIO_LIB) rtl/files.f
	@mkdir -p $(TB_PRIO_OUT)
	rm -f $@
	$(VERILATOR) $(TB_PRIO_FLAGS) -Mdir $(TB_PRIO_OUT)/vtop -o tb_top $(TB_PRIMS) $(TB_RTL) $(TB_PKGS) $(TB_MODS) \
	  $(TB_TOP) $(abspath $(TB_PRIO_LIB)) > $(TB_PRIO_OUT)/vtop.log 2>&1 \
	  || (grep -E '%Error' $(TB_PRIO_OUT)/vtop.log | head -30; exit 1)

tb-prio-build: $(TB_PRIO_OUT)/vtop/tb_top

$(TB_OUT)/vloop/tb_loop: tb/tb_pkg.sv tb/link_sender.sv tb/link_receiver.sv tb/tb_loop.sv tb/tb_time.svh
	@mkdir -p $(TB_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Itb -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_loop -Mdir $(TB_OUT)/vloop -o tb_loop tb/tb_pkg.sv tb/link_sender.sv tb/link_receiver.sv \
	  tb/tb_loop.sv > $(TB_OUT)/vloop.log 2>&1 || (grep -E '%Error' $(TB_OUT)/vloop.log | head -30; exit 1)

# LOOPBACK OF THE LINK MODELS, BOTH SIMULATORS
tb-loop: $(TB_OUT)/vloop/tb_loop
	$(TB_OUT)/vloop/tb_loop +seed=$(SEED) > $(TB_OUT)/loop.log 2>&1
	grep -E '^[0-9]+ passed, 0 failed$$' $(TB_OUT)/loop.log
	$(IVERILOG) -g2012 -Itb -o $(TB_OUT)/loop.vvp tb/tb_pkg.sv tb/link_sender.sv tb/link_receiver.sv tb/tb_loop.sv
	$(VVP) -n $(TB_OUT)/loop.vvp +seed=$(SEED) +packets=120 > $(TB_OUT)/loop_icarus.log 2>&1
	grep -E '^[0-9]+ passed, 0 failed$$' $(TB_OUT)/loop_icarus.log

# TESTS
tb-run: $(TB_OUT)/vtop/tb_top
	$(TB_OUT)/vtop/tb_top +test=$(TEST) +seed=$(SEED) $(PLUSARGS)

tb-prio-run: $(TB_PRIO_OUT)/vtop/tb_top
	$(TB_PRIO_OUT)/vtop/tb_top +test=$(TEST) +seed=$(SEED) $(PLUSARGS)

tb-priority: $(TB_PRIO_OUT)/vtop/tb_top
	python3 tb/run_tests.py --list tests/cases/tb_priority.list --logs $(TB_PRIO_OUT)/short --jobs $(TB_PRIO_JOBS) \
	  --seed $(SEED) --timeout 900 --known-misses tests/cases/tb_priority_misses.list -- $(TB_PRIO_OUT)/vtop/tb_top

# Each fault of TB_PRIO_PLANT_LIST (tests/cases/tb_priority_planted.list) is planted in its own copy of the RTL,
# which must change, and its test must fail on that build. The faults build one after the other. A fault with no
# file is planted in the testbench by its plusargs and runs on the build of the class.
TB_PRIO_PLANT_OUT  := $(TB_PRIO_OUT)/plant
TB_PRIO_PLANT_LIST ?= tests/cases/tb_priority_planted.list

tb-priority-plant: $(TB_PRIO_LIB) $(TB_PRIO_OUT)/vtop/tb_top
	@mkdir -p $(TB_PRIO_PLANT_OUT)
	status=0; caught=0; \
	while read -r fault file expression test plusargs; do \
	  case "$$fault" in ''|\#*) continue;; esac; \
	  out=$(TB_PRIO_PLANT_OUT)/$$fault; rm -rf $$out; mkdir -p $$out; \
	  if [ "$$file" = - ]; then \
	    echo "$$test $$plusargs" > $$out/list; \
	    if python3 tb/run_tests.py --list $$out/list --logs $$out/logs --jobs 1 --seed $(SEED) --timeout 1800 \
	        --expect-fail -- $(TB_PRIO_OUT)/vtop/tb_top; then echo "caught $$fault by $$test"; caught=$$((caught + 1)); \
	    else echo "FAIL $$fault: $$test did not fail"; status=1; fi; \
	    continue; \
	  fi; \
	  cp -r rtl $$out/rtl; \
	  perl -pi -e "$$expression" $$out/$$file; \
	  if cmp -s $$file $$out/$$file; then echo "FAIL $$fault: the substitution changed nothing in $$file"; \
	    status=1; continue; fi; \
	  rtl=$$(for f in $(TB_RTL); do echo $$out/$$f; done | tr '\n' ' '); \
	  if ! $(MAKE) --no-print-directory -f mk/tb.mk tb-prio-build BUILD=$$out TB_RTL="$$rtl" \
	      TB_PRIO_LIB=$(abspath $(TB_PRIO_LIB)) > $$out/build.log 2>&1; then \
	    tail -20 $$out/build.log; echo "FAIL $$fault: the planted build failed"; status=1; continue; fi; \
	  echo "$$test $$plusargs" > $$out/list; \
	  if python3 tb/run_tests.py --list $$out/list --logs $$out/logs --jobs 1 --seed $(SEED) --timeout 1800 \
	      --expect-fail -- $$out/tb_prio/vtop/tb_top; then echo "caught $$fault by $$test"; caught=$$((caught + 1)); \
	  else echo "FAIL $$fault: $$test did not fail"; status=1; fi; \
	done < $(TB_PRIO_PLANT_LIST); \
	echo "$$caught planted faults of the priority class caught"; \
	test $$caught -gt 0 && exit $$status

tb-short: $(TB_OUT)/vtop/tb_top tb-loop
	python3 tb/run_tests.py --list tests/cases/tb_short.list --logs $(TB_OUT)/short --jobs $(TB_JOBS) \
	  --seed $(SEED) --timeout 1800 --known-misses tests/cases/tb_known_misses.list -- $(TB_OUT)/vtop/tb_top

# The full-length runs of the priority class use their own build, and both lists run whatever the first gives. The
# short-suite tests of tb_long.list run with the full-length ones.
tb-full: $(TB_OUT)/vtop/tb_top $(TB_PRIO_OUT)/vtop/tb_top
	status=0; \
	python3 tb/run_tests.py --list tests/cases/tb_full.list --list tests/cases/tb_long.list \
	  --logs $(TB_OUT)/full_s$(SEED) --jobs $(TB_JOBS) \
	  --seed $(SEED) --timeout 10800 --plusarg +timeout_us=20000 -- $(TB_OUT)/vtop/tb_top || status=1; \
	python3 tb/run_tests.py --list tests/cases/tb_priority_full.list --logs $(TB_PRIO_OUT)/full_s$(SEED) \
	  --jobs $(TB_JOBS) --seed $(SEED) --timeout 10800 --plusarg +timeout_us=20000 -- $(TB_PRIO_OUT)/vtop/tb_top \
	  || status=1; \
	exit $$status

# FOUR-STATE RUN
# Icarus has no DPI-C, so the reference model is compiled out and a stand-in TCAM answers every lane.
tb-icarus:
	@mkdir -p $(TB_OUT)
	echo '`timescale 1ns/1ps' > $(TB_OUT)/timescale.v
	$(IVERILOG) -g2012 -Itb -o $(TB_OUT)/icarus.vvp -s tb_top $(TB_OUT)/timescale.v $(TB_PRIMS) $(TB_RTL) \
	  $(TB_PKGS) $(TB_MODS) $(TB_TOP) > $(TB_OUT)/icarus_build.log 2>&1 || (tail -30 $(TB_OUT)/icarus_build.log; exit 1)
	$(VVP) -n $(TB_OUT)/icarus.vvp +test=fourstate +seed=$(SEED) > $(TB_OUT)/icarus.log 2>&1; \
	  status=$$?; tail -25 $(TB_OUT)/icarus.log; \
	  grep -qx '1 passed, 0 failed' $(TB_OUT)/icarus.log && test $$status -eq 0

# NETLIST SMOKE TEST
# The synthesized netlist replaces the RTL. Yosys's own ECP5 cell models are read in place, and the I/O,
# clock and PLL primitives, which those models leave out, come from sim/ecp5. The sim/ecp5 IDDRX1F has no GSR
# parameter, which the netlist sets and Verilator then fails on, so a copy of the netlist drops it.
$(TB_OUT)/netlist_sim.v: $(TB_NETLIST_V)
	@test -f $(TB_NETLIST_V) || (echo "netlist $(TB_NETLIST_V) missing: run the synthesis flow first"; exit 1)
	@mkdir -p $(TB_OUT)
	perl -0pe 's/IDDRX1F #\(\s*\.GSR\("[A-Z]+"\)\s*\)/IDDRX1F/g' $(TB_NETLIST_V) > $@

$(TB_OUT)/vnet/tb_top: $(TB_OUT)/netlist_sim.v $(TB_PRIMS) $(TB_ALL) $(KT_MODEL_LIB) tb/ecp5_dp16kd.sv
	rm -f $(TB_OUT)/vnet/tb_top
	$(VERILATOR) $(VL_FLAGS) -DTB_DPI -DTB_NETLIST -Wno-PINMISSING -I$(YOSYS_DATDIR)/ecp5 -Mdir $(TB_OUT)/vnet \
	  -o tb_top $(ECP5_CELLS_SIM) $(TB_PRIMS) $(TB_OUT)/netlist_sim.v $(TB_PKGS) $(TB_MODS) $(TB_TOP) \
	  $(abspath $(KT_MODEL_LIB)) \
	  > $(TB_OUT)/vnet.log 2>&1 || (grep -E '%Error' $(TB_OUT)/vnet.log | head -30; exit 1)

tb-netlist: $(TB_OUT)/vnet/tb_top
	$(TB_OUT)/vnet/tb_top +test=netlist_smoke +seed=$(SEED) > $(TB_OUT)/netlist.log 2>&1; \
	  status=$$?; tail -25 $(TB_OUT)/netlist.log; \
	  grep -qx '1 passed, 0 failed' $(TB_OUT)/netlist.log && test $$status -eq 0

# LINE COVERAGE
TB_COVERAGE_LIST   ?= tests/cases/tb_short.list tests/cases/tb_long.list
TB_COVERAGE_MISSES ?= tests/cases/tb_known_misses.list

$(TB_OUT)/vcov/tb_top: $(TB_RTL) $(TB_PRIMS) $(TB_ALL) tb/tb_cov.cpp $(KT_MODEL_LIB) rtl/files.f
	@mkdir -p $(TB_OUT)
	rm -f $(TB_OUT)/vcov/tb_top
	$(VERILATOR) $(VL_FLAGS) --coverage-line -DTB_DPI -DTB_COVERAGE -Mdir $(TB_OUT)/vcov -o tb_top $(TB_PRIMS) \
	  $(TB_RTL) $(TB_PKGS) $(TB_MODS) $(TB_TOP) $(abspath tb/tb_cov.cpp) $(abspath $(KT_MODEL_LIB)) \
	  > $(TB_OUT)/vcov.log 2>&1 \
	  || (grep -E '%Error' $(TB_OUT)/vcov.log | head -30; exit 1)

# Verilator 5.046 with --coverage-line reads a function call in the index of a select of a wider-than-64-bit
# word from that call's previous result. The case picks such a word both ways: the form with the index in a
# signal of its own, which the RTL uses, must pass with coverage, and the form with the call in the select
# must pass without it. The call form with coverage is run to show whether the installed Verilator has the fault.
TB_CASE_OUT := $(TB_OUT)/coverage_select

tb-coverage-case: tests/cases/coverage_select/select_case.sv
	@mkdir -p $(TB_CASE_OUT)
	for run in 0:--coverage-line 1:--no-coverage 1:--coverage-line; do \
	  form=$${run%%:*}; option=$${run#*:}; dir=$(TB_CASE_OUT)/form$$form$$option; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style $$option -GCALL_IN_INDEX=$$form --Mdir $$dir \
	    --top-module select_case $(abspath $<) -o select_case > $$dir.log 2>&1 || { tail -20 $$dir.log; exit 1; }; \
	  (cd $$dir && ./select_case > run.log 2>&1); \
	  echo "call in index $$form, $$option: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log)"; \
	done
	grep -qx '63 passed, 0 failed' $(TB_CASE_OUT)/form0--coverage-line/run.log
	grep -qx '63 passed, 0 failed' $(TB_CASE_OUT)/form1--no-coverage/run.log

# A figure counts only from a suite that passes, known misses aside, because a failing test stops early and
# leaves its lines uncovered or covered by the wrong path.
tb-coverage: $(TB_OUT)/vcov/tb_top tb-coverage-case
	rm -rf $(TB_OUT)/coverage
	python3 tb/run_tests.py $(addprefix --list ,$(TB_COVERAGE_LIST)) --logs $(TB_OUT)/coverage --jobs $(TB_JOBS) \
	  --seed $(SEED) --timeout 1800 --known-misses $(TB_COVERAGE_MISSES) --coverage \
	  -- $(TB_OUT)/vcov/tb_top
	verilator_coverage --write $(TB_OUT)/coverage/merged.dat $(TB_OUT)/coverage/*.dat
	verilator_coverage --annotate $(TB_OUT)/coverage/annotated --annotate-all --annotate-min 1 \
	  $(TB_OUT)/coverage/merged.dat
	python3 tb/line_coverage.py --annotated $(TB_OUT)/coverage/annotated --files rtl/files.f --target 90

# PLANTED RTL FAULT
# TEST must fail on its own build of the RTL with FAULT planted by tb/unit/core/plant_fault.py.
FAULT     ?= no_age_mark
PLANT_OUT := $(BUILD)/tb_plant/$(FAULT)

tb-plant:
	@mkdir -p $(PLANT_OUT)
	planted=$$(python3 tb/unit/core/plant_fault.py $(FAULT) $(PLANT_OUT)/rtl); \
	  rtl=$$(for f in $(TB_RTL); do if [ "$$(basename $$f)" = "$$(basename $$planted)" ]; then echo $$planted; \
	    else echo $$f; fi; done | tr '\n' ' '); \
	  $(MAKE) -f mk/tb.mk tb-build BUILD=$(PLANT_OUT) TB_RTL="$$rtl"
	echo $(TEST) > $(PLANT_OUT)/list
	python3 tb/run_tests.py --list $(PLANT_OUT)/list --logs $(PLANT_OUT)/logs --jobs 1 --seed $(SEED) \
	  --timeout 3600 --expect-fail --plusarg +timeout_us=5000 -- $(PLANT_OUT)/tb/vtop/tb_top

# SELF-TEST OF THE KNOWN-MISS RULE
# A listed test that fails only its named check is a miss; one that also fails another check, or does not close
# its run, must fail the runner.
RUNNER_CASES := tests/cases/runner
tb-runner-selftest: tb/run_tests.py $(RUNNER_CASES)/fake_test.py $(RUNNER_CASES)/known_misses.list
	@mkdir -p $(TB_OUT)/runner
	@echo named_only > $(TB_OUT)/runner/named.list
	@grep '^named_only ' $(RUNNER_CASES)/known_misses.list > $(TB_OUT)/runner/named_misses.list
	python3 tb/run_tests.py --list $(TB_OUT)/runner/named.list --logs $(TB_OUT)/runner --jobs 1 \
	  --known-misses $(TB_OUT)/runner/named_misses.list -- $(RUNNER_CASES)/fake_test.py > $(TB_OUT)/runner/named.out \
	  && grep -q '^MISS named_only' $(TB_OUT)/runner/named.out \
	  || (cat $(TB_OUT)/runner/named.out; echo "runner self-test: the named failure alone was not a miss"; exit 1)
	@printf 'named_only\nother_failure\nno_close\n' > $(TB_OUT)/runner/all.list
	status=0; python3 tb/run_tests.py --list $(TB_OUT)/runner/all.list --logs $(TB_OUT)/runner --jobs 1 \
	  --known-misses $(RUNNER_CASES)/known_misses.list -- $(RUNNER_CASES)/fake_test.py > $(TB_OUT)/runner/all.out \
	  || status=$$?; test $$status = 1 && grep -q '^MISS named_only' $(TB_OUT)/runner/all.out \
	  && grep -q '^FAIL other_failure' $(TB_OUT)/runner/all.out && grep -q '^FAIL no_close' $(TB_OUT)/runner/all.out \
	  || (cat $(TB_OUT)/runner/all.out; echo "runner self-test: a listed test with another failure was excused"; exit 1)
	@echo "runner self-test: named failure excused, another failure and an unclosed run each fail the runner"

# SELF-TEST OF THE CHECKS
# Every run of this list plants a fault and must fail.
tb-selftest: $(TB_OUT)/vtop/tb_top
	python3 tb/run_tests.py --list tests/cases/tb_selftest.list --logs $(TB_OUT)/selftest --jobs $(TB_JOBS) \
	  --seed $(SEED) --timeout 900 --expect-fail --plusarg +run_us=3 -- $(TB_OUT)/vtop/tb_top
