# Kelvin-ARU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
LANES ?= 16
PYTHON ?= python3
MUTANTS ?= 1
BUILD := build
FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk

# A speed grade builds the patched sources of release 1.2 (DESIGN_JSON) at its own core clock
# period (CLK_PERIOD_PS, which the constraints read) with its own layout settings (GRADE_TCL), in
# a build folder of its own (mk/fast.mk). Unset, the specification's 1000 ps and the 1.1 flow stand.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifdef CLK_PERIOD_PS
export CLK_PERIOD_PS
endif
ifdef GRADE_TCL
export GRADE_TCL
endif
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(BUILD)/synth/kelvin_aru.v
LAYOUT := $(BUILD)/layout

# Extraction runs in OpenROAD, whose extractor sign-off uses. The router's own gave about 10%
# more wire capacitance (runs/corr-1.rst).
EXTRACT_RUN := openroad -no_init -no_splash -exit -threads 1

export FLOW_HOME THREADS LANES SDC_FUNC SDC_SHIFT NETLIST EXTRACT_RUN

.PHONY: all synth floorplan place cts route eco final-timing gds timing picture unit-size bench bench-sim unit \
        model-test model ci test signoff signoff-function release early equivalence check-floorplan port-nets clean FORCE

all: place

# Record a stage's inputs by content in its stamp file. The stamp changes, and the stage runs
# again, only when the content of an input or one of the named settings changes.
# The new record has a name of its own for each shell, since two lanes of make signoff may record
# the same shared stage at once.
define record_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo "$(1)$(if $(CLK_PERIOD_PS), CLK_PERIOD_PS=$(CLK_PERIOD_PS))"; sha256sum $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha256: FORCE
	$(call record_inputs,LANES=$(LANES),tools/synth.tcl tools/flow.mk $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC))

$(NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" LIBERTY="$(LIBERTY)" \
	    $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log

# layout
# Every stage reads the previous database and writes its own, with the DEF beside it.
FLOORPLAN_TCL := flow/floorplan.tcl
PDN_TCL := flow/pdn.tcl
SCAN_SWAP_TCL := flow/scan_swap.tcl
GLOBAL_PLACE_TCL := flow/global_place.tcl
SCAN_STITCH_TCL := flow/scan_stitch.tcl
DETAIL_PLACE_TCL := flow/detail_place.tcl
CTS_TCL := flow/cts.tcl
SCAN_ORDER_TCL := flow/scan_order.tcl
CTS_REPAIR_TCL := flow/cts_repair.tcl
GLOBAL_ROUTE_TCL := flow/global_route.tcl
ROUTE_TCL := flow/route.tcl
ECO_TCL := flow/eco.tcl
EXTRACT_TCL := flow/extract.tcl
TIMING_TCL := flow/report_timing.tcl
FINAL_TIMING_TCL := flow/report_final.tcl
STAGE_TCL := $(FLOORPLAN_TCL) $(PDN_TCL) $(SCAN_SWAP_TCL) $(GLOBAL_PLACE_TCL) $(SCAN_STITCH_TCL) \
             $(DETAIL_PLACE_TCL) $(CTS_TCL) $(SCAN_ORDER_TCL) $(CTS_REPAIR_TCL) $(GLOBAL_ROUTE_TCL) $(ROUTE_TCL) $(ECO_TCL) $(EXTRACT_TCL) \
             $(TIMING_TCL) $(FINAL_TIMING_TCL)
FLOW_SHARED := $(filter-out $(STAGE_TCL),$(wildcard flow/*.tcl flow/*.csv))
# A layout's settings may name files of their own (GRADE_FILES), which its stages then depend on.
GRADE_FILES ?=
LAYOUT_INPUTS := $(FLOW_SHARED) $(GRADE_TCL) $(GRADE_FILES) $(SDC_FUNC) $(SDC_SHIFT) $(NETLIST)

# Run one stage script from ODB_IN to its target.
define run_stage
	BUILD_DIR=$(BUILD) ODB_IN=$(2) ODB_OUT=$(LAYOUT)/$(3).odb \
	    $(PNR_RUN) $(1) 2>&1 | tee $(LAYOUT)/$(3).log
	test -s $(LAYOUT)/$(3).odb
	test -s $(LAYOUT)/$(3).def
endef

floorplan: $(LAYOUT)/1_floorplan.odb

$(LAYOUT)/1_floorplan.sha256: FORCE $(NETLIST)
	$(call record_inputs,LANES=$(LANES),$(FLOORPLAN_TCL) $(LAYOUT_INPUTS))

$(LAYOUT)/1_floorplan.odb $(LAYOUT)/1_floorplan.def &: $(LAYOUT)/1_floorplan.sha256
	$(call run_stage,$(FLOORPLAN_TCL),,1_floorplan)

$(LAYOUT)/2_pdn.sha256: FORCE $(LAYOUT)/1_floorplan.odb
	$(call record_inputs,,$(PDN_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/1_floorplan.odb)

$(LAYOUT)/2_pdn.odb $(LAYOUT)/2_pdn.def &: $(LAYOUT)/2_pdn.sha256
	$(call run_stage,$(PDN_TCL),$(LAYOUT)/1_floorplan.odb,2_pdn)

$(LAYOUT)/3_scan.sha256: FORCE $(LAYOUT)/2_pdn.odb
	$(call record_inputs,,$(SCAN_SWAP_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/2_pdn.odb)

$(LAYOUT)/3_scan.odb $(LAYOUT)/3_scan.def &: $(LAYOUT)/3_scan.sha256
	$(call run_stage,$(SCAN_SWAP_TCL),$(LAYOUT)/2_pdn.odb,3_scan)

$(LAYOUT)/4_gplace.sha256: FORCE $(LAYOUT)/3_scan.odb
	$(call record_inputs,,$(GLOBAL_PLACE_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/3_scan.odb)

$(LAYOUT)/4_gplace.odb $(LAYOUT)/4_gplace.def &: $(LAYOUT)/4_gplace.sha256
	$(call run_stage,$(GLOBAL_PLACE_TCL),$(LAYOUT)/3_scan.odb,4_gplace)

$(LAYOUT)/5_stitch.sha256: FORCE $(LAYOUT)/4_gplace.odb
	$(call record_inputs,,$(SCAN_STITCH_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/4_gplace.odb)

$(LAYOUT)/5_stitch.odb $(LAYOUT)/5_stitch.def &: $(LAYOUT)/5_stitch.sha256
	$(call run_stage,$(SCAN_STITCH_TCL),$(LAYOUT)/4_gplace.odb,5_stitch)

$(LAYOUT)/6_dplace.sha256: FORCE $(LAYOUT)/5_stitch.odb
	$(call record_inputs,,$(DETAIL_PLACE_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/5_stitch.odb)

$(LAYOUT)/6_dplace.odb $(LAYOUT)/6_dplace.def $(LAYOUT)/6_dplace.v &: $(LAYOUT)/6_dplace.sha256
	$(call run_stage,$(DETAIL_PLACE_TCL),$(LAYOUT)/5_stitch.odb,6_dplace)
	test -s $(LAYOUT)/6_dplace.v

place: $(LAYOUT)/6_dplace.odb

# The tree is built first, the scan chains are then ordered by clock leaf, and timing is
# repaired on the final chains.
$(LAYOUT)/7_tree.sha256: FORCE $(LAYOUT)/6_dplace.odb
	$(call record_inputs,,$(CTS_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/6_dplace.odb)

$(LAYOUT)/7_tree.odb $(LAYOUT)/7_tree.def &: $(LAYOUT)/7_tree.sha256
	$(call run_stage,$(CTS_TCL),$(LAYOUT)/6_dplace.odb,7_tree)

$(LAYOUT)/7_order.sha256: FORCE $(LAYOUT)/7_tree.odb
	$(call record_inputs,,$(SCAN_ORDER_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/7_tree.odb)

$(LAYOUT)/7_order.odb $(LAYOUT)/7_order.def $(LAYOUT)/scan_chains_ordered.txt &: $(LAYOUT)/7_order.sha256
	$(call run_stage,$(SCAN_ORDER_TCL),$(LAYOUT)/7_tree.odb,7_order)
	test -s $(LAYOUT)/scan_chains_ordered.txt

$(LAYOUT)/7_cts.sha256: FORCE $(LAYOUT)/7_order.odb
	$(call record_inputs,,$(CTS_REPAIR_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/7_order.odb)

$(LAYOUT)/7_cts.odb $(LAYOUT)/7_cts.def &: $(LAYOUT)/7_cts.sha256
	$(call run_stage,$(CTS_REPAIR_TCL),$(LAYOUT)/7_order.odb,7_cts)

cts: $(LAYOUT)/7_cts.odb

$(LAYOUT)/8_groute.sha256: FORCE $(LAYOUT)/7_cts.odb
	$(call record_inputs,,$(GLOBAL_ROUTE_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/7_cts.odb)

$(LAYOUT)/8_groute.odb $(LAYOUT)/8_groute.def &: $(LAYOUT)/8_groute.sha256
	$(call run_stage,$(GLOBAL_ROUTE_TCL),$(LAYOUT)/7_cts.odb,8_groute)

$(LAYOUT)/8_route.sha256: FORCE $(LAYOUT)/8_groute.odb
	$(call record_inputs,,$(ROUTE_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/8_groute.odb)

$(LAYOUT)/8_route.odb $(LAYOUT)/8_route.def &: $(LAYOUT)/8_route.sha256
	$(call run_stage,$(ROUTE_TCL),$(LAYOUT)/8_groute.odb,8_route)

route: $(LAYOUT)/8_route.odb

# The ECO extracts the routed layout and repairs func, then shift, each in a session of its own.
$(LAYOUT)/9_eco.sha256: FORCE $(LAYOUT)/8_route.odb
	$(call record_inputs,,$(ECO_TCL) $(EXTRACT_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/8_route.odb)

$(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.def &: $(LAYOUT)/9_eco.sha256
	$(call run_stage,$(ECO_TCL),$(LAYOUT)/8_route.odb,9_eco)

eco: $(LAYOUT)/9_eco.odb

# extraction of the final layout
$(LAYOUT)/9_eco_spef.sha256: FORCE $(LAYOUT)/9_eco.def
	$(call record_inputs,$(EXTRACT_RUN),$(EXTRACT_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/9_eco.def)

$(LAYOUT)/9_eco.spef: $(LAYOUT)/9_eco_spef.sha256
	BUILD_DIR=$(BUILD) DEF_IN=$(LAYOUT)/9_eco.def SPEF_OUT=$@ $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | tee $(LAYOUT)/9_extract.log
	test -s $@

# routed timing, each mode and corner in a session of its own
final-timing: $(BUILD)/final_timing/done

$(BUILD)/final_timing/inputs.sha256: FORCE $(LAYOUT)/9_eco.spef
	$(call record_inputs,,$(FINAL_TIMING_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.spef)

$(BUILD)/final_timing/done: $(BUILD)/final_timing/inputs.sha256
	rm -f $@
	BUILD_DIR=$(BUILD) ODB_IN=$(LAYOUT)/9_eco.odb \
	    $(PNR_RUN) $(FINAL_TIMING_TCL) 2>&1 | tee $(BUILD)/final_timing/final_timing.log
	cat $(LAYOUT)/reports/final_*.summary
	touch $@

# GDS, merged by KLayout from the final DEF and the kit's cell layouts
# The SRAM macros have no layout in the kit and stay black boxes with their LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef \
            $(ASAP7)/lef/fakeram7_128x64.lef
GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(LAYOUT)/final.gds $(LAYOUT)/final.def

$(LAYOUT)/gds.sha256: FORCE $(LAYOUT)/9_eco.def
	$(call record_inputs,,scripts/stream_gds.py $(LAYOUT)/9_eco.def)

$(LAYOUT)/kelvin_aru.gds: $(LAYOUT)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(LAYOUT)/9_eco.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(LAYOUT)/gds.log

# Sign-off reads the final layout under these names. They are copies, so that a later run of a
# stage cannot change them while a sign-off run reads them.
$(LAYOUT)/final.def: $(LAYOUT)/9_eco.def
	cp $< $@

$(LAYOUT)/final.gds: $(LAYOUT)/kelvin_aru.gds
	cp $< $@

# placed timing at SS in both modes
timing: $(BUILD)/timing/done

$(BUILD)/timing/inputs.sha256: FORCE $(LAYOUT)/6_dplace.odb
	$(call record_inputs,,$(TIMING_TCL) $(LAYOUT_INPUTS) $(LAYOUT)/6_dplace.odb)

$(BUILD)/timing/done: $(BUILD)/timing/inputs.sha256
	rm -f $@
	for mode in func shift; do \
	    BUILD_DIR=$(BUILD) ODB_IN=$(LAYOUT)/6_dplace.odb MODE=$$mode \
	        $(PNR_RUN) $(TIMING_TCL) 2>&1 | tee $(BUILD)/timing/timing_$$mode.log || exit 1; \
	done
	cat $(LAYOUT)/reports/timing_func.summary $(LAYOUT)/reports/timing_shift.summary
	touch $@

# layout pictures, drawn by KLayout from the final DEF: cells by unit for the README, and cell and
# wire density for runs/. RUN_NAME names the run in their titles, and PICTURE_DEF the layout
# (the block's is build/block/layout/final.def).
RUN_NAME ?= $(notdir $(realpath $(BUILD)))
CELL_LEFS := $(filter-out %tech_1x_201209.lef,$(GDS_LEFS)) $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef

PICTURE_DEF ?= $(LAYOUT)/final.def

picture: doc/layout.png runs/density.png

# A revision's picture rings the cells of PICTURE_MARK, such as its used spares, under the legend
# PICTURE_MARK_LABEL.
PICTURE_MARK ?=
PICTURE_MARK_LABEL ?= used spare cell

$(BUILD)/picture/inputs.sha256: FORCE $(PICTURE_DEF)
	$(call record_inputs,$(RUN_NAME) $(PICTURE_MARK_LABEL),scripts/draw_layout.py scripts/draw_density.py scripts/unit_map.py \
	    $(PICTURE_DEF) $(PICTURE_MARK))

doc/layout.png runs/density.png &: $(BUILD)/picture/inputs.sha256
	$(KLAYOUT_PYTHON) scripts/draw_layout.py --def $(PICTURE_DEF) --lef $(CELL_LEFS) --run $(RUN_NAME) \
	    --png doc/layout.png $(if $(PICTURE_MARK),--mark $(PICTURE_MARK) --mark-label "$(PICTURE_MARK_LABEL)") \
	    2>&1 | tee $(BUILD)/picture/layout.log
	$(KLAYOUT_PYTHON) scripts/draw_density.py --def $(PICTURE_DEF) --lef $(CELL_LEFS) \
	    --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --run $(RUN_NAME) --png runs/density.png \
	    2>&1 | tee $(BUILD)/picture/density.log
	test -s doc/layout.png
	test -s runs/density.png

# size by unit, from the synthesized netlist
unit-size: doc/unit_size.rst

doc/unit_size.rst: $(NETLIST) scripts/unit_size.py scripts/unit_map.py
	$(PYTHON) scripts/unit_size.py --netlist $(NETLIST) --lef $(CELL_LEFS) \
	    --liberty "$(ASAP7)/lib/NLDM/*SS*.lib*" --cells $(BUILD)/synth/cells.txt --counts $(BUILD)/synth/counts.txt --out $@

# floorplan and scan targets held against the placed design
check-floorplan: $(LAYOUT)/6_dplace.def
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT)/6_dplace.def --netlist $(LAYOUT)/6_dplace.v

# nets between the ports and their cells on the final layout, from the whole sign-off run's extraction
PORT_NETS := $(BUILD)/checks/ports
SIGNOFF_SPEF := $(BUILD)/signoff/kelvin_aru/parasitics/SS.spef

port-nets: $(LAYOUT)/final.def $(SIGNOFF_SPEF)
	@mkdir -p $(PORT_NETS)
	$(PYTHON) scripts/port_nets.py --def $(LAYOUT)/final.def --spef $(SIGNOFF_SPEF) \
	    --out $(PORT_NETS)/port_nets.tsv --summary $(PORT_NETS)/summary.tsv

# equivalence of the placed and stitched netlist with the RTL
EQ_DIR := $(BUILD)/equivalence

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: FORCE $(LAYOUT)/6_dplace.v $(NETLIST)
	$(call record_inputs,LANES=$(LANES),$(EQ_INPUTS) $(RTL_FILES) $(LAYOUT)/6_dplace.v $(NETLIST))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(call eq_prepare,$(EQ_DIR),$(LAYOUT)/6_dplace.v)
	$(call eq_prove,$(EQ_DIR))
	touch $@

# sign-off
SIGNOFF_CONFIG := signoff/kelvin_aru.toml
comma := ,
FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# A partial run gets its own folder, since every run empties the one it writes.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-function

early: $(LAYOUT)/6_dplace.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/6_dplace.def

# The whole run reads the routed DEF and GDS that [files] names in the configuration.
# make signoff rebuilds and signs off the three products of release 1.8: the 1.0 GHz block, the
# 1.1 GHz grade and the compact derivative, each laid out afresh from its patched copy. It first
# builds the frozen layout of release 1.1, which every product's frozen check starts from. Two
# lanes run side by side. The sign-off lane runs one whole sign-off at a time, since two of them
# beside the checks ran out of memory on 47 GB (runs/release-5.rst). The other lane lays out the
# grade and the derivative (on 6 threads each) while the block is signed off, then runs the
# block's benches, mutants and seed sweeps, and then each product's own checks and views once its
# sign-off has ended, beside the next sign-off. Each lane's output goes to a log of its own,
# printed at the end, and every step runs even where one fails; each lane runs in a subshell of
# its own, so that its exit ends only the lane. The end gives each sign-off run's time, thread
# count and memory.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
FROZEN_CHECK_VARIABLES = CHECKS=$(BUILD)/frozen/checks
# Each sign-off run gets a label; /usr/bin/time gives its largest process's peak, and the machine's
# used memory is sampled every 5 s (scripts/memory_peaks.py puts the two together).
MEMORY_LOG := $(BUILD)/signoff-memory.log
MEMORY_SAMPLES := $(BUILD)/memory-samples.log
TIMED = timed() { label=$$1; shift; echo "$$label start $$(date +%s)" >> $(MEMORY_LOG); \
	/usr/bin/time -a -o $(MEMORY_LOG) -f "$$label: largest process peak %M KB, %e s, exit %x" "$$@"; s=$$?; \
	echo "$$label end $$(date +%s)" >> $(MEMORY_LOG); return $$s; }
LANE = lane() { log=$(BUILD)/lane-$$1.log; shift; s=0; for target in "$$@"; do \
	$(MAKE) --no-print-directory $$target >> $$log 2>&1 || { s=1; echo "== signoff: $$target FAILED" >> $$log; }; \
	done; return $$s; }

signoff:
	status=0; rm -f $(MEMORY_LOG) $(MEMORY_SAMPLES) $(BUILD)/lane-*.log; $(TIMED); $(LANE); \
	{ while sleep 5; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; done; } > $(MEMORY_SAMPLES) & sampler=$$!; \
	lane frozen $(LAYOUT)/final.def $(LAYOUT)/final.gds || status=1; \
	lane block block || status=1; \
	{ s=0; lane layouts fast compact || s=1; \
	  lane function block-bench block-mutants mend-tests block-inject-sweep block-special-sweep || s=1; \
	  exit $$s; } & second=$$!; \
	timed kelvin_aru_block/j$(THREADS) $(MAKE) --no-print-directory block-signoff || status=1; \
	wait $$second || status=1; \
	lane block block-checks block-handoff & second=$$!; \
	timed kelvin_aru_fast/j$(THREADS) $(MAKE) --no-print-directory fast-signoff || status=1; \
	wait $$second || status=1; \
	lane fast fast-checks fast-handoff fast-abstract & second=$$!; \
	timed kelvin_aru_compact/j$(THREADS) $(MAKE) --no-print-directory compact-signoff || status=1; \
	wait $$second || status=1; \
	lane compact compact-bench compact-mutants compact-checks compact-handoff compact-inject-sweep \
	    compact-special-sweep || status=1; \
	for level in frozen block layouts function fast compact; do echo "== signoff: lane $$level ($(BUILD)/lane-$$level.log)"; \
	    cat $(BUILD)/lane-$$level.log; done; \
	kill $$sampler; echo "== signoff: memory of each sign-off run"; \
	$(PYTHON) scripts/memory_peaks.py --runs $(MEMORY_LOG) --samples $(MEMORY_SAMPLES) || status=1; \
	echo "== signoff: exit status $$status"; \
	exit $$status

# The release run applies the release bars to each product, in folders of their own.
release:
	status=0; \
	for target in block-release fast-release compact-release; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# simulation
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

bench:
	bash tests/bench/run.sh

# Run each bench run of design.json in the four-state simulator.
# A run listed in BENCH_MISSES (plus-arguments, a tab, the reason) is a known miss: it is run,
# its failure is printed as a listed miss, and it fails the target if it passes, so that the list
# stays true.
BENCH_MISSES ?=

bench-sim:
	@mkdir -p $(BUILD)/bench-sim
	@passed=0; failed=0; missed=0; \
	while read -r args; do \
	    log=$(BUILD)/bench-sim/$$(echo "$$args" | sed 's/^+//; s/ +/,/g' | tr '=+,' '-__').log; \
	    listed=$$( [ -n "$(BENCH_MISSES)" ] && awk -F'\t' -v a="$$args" '$$1 == a {print $$2}' $(BENCH_MISSES) ); \
	    if $(SIM_BENCH) $(RTL_FILES) rtl/models/*.sv $(BENCH_FILES) $$args +period_ns=1 > $$log 2>&1 \
	            && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        if [ -n "$$listed" ]; then \
	            failed=$$((failed + 1)); echo "FAIL $$args passes and is listed as a miss in $(BENCH_MISSES)"; \
	        else \
	            passed=$$((passed + 1)); echo "PASS $$args"; \
	        fi; \
	    elif [ -n "$$listed" ]; then \
	        missed=$$((missed + 1)); echo "MISS $$args, listed: $$listed; see $$log"; \
	        grep -m 3 '^ERROR' $$log | sed 's/^/     /'; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$args, see $$log"; \
	    fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	echo "$$passed passed, $$failed failed, $$missed listed misses"; \
	test $$failed -eq 0

# The back-pressure test at many seeds, outside CI. Some seeds miss the verdict latency bound
# (runs/latency-1.rst), so the target fails and lists them.
SWEEP_SEEDS ?= 300

backpressure-sweep:
	bash tests/bench/sweep.sh $(SWEEP_SEEDS)

unit:
	@failed=0; \
	for script in tests/unit/run*.sh; do \
	    echo "== unit: $$script"; \
	    bash $$script || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py' -v

# protocol models, outside CI
model:
	MODEL_BUILD=$(BUILD)/model bash model/murphi/run.sh

# continuous integration
# The unit testbenches take about eleven minutes and run outside CI, with make unit.
CI_STEPS := signoff-function block-function fast-function compact-function bench-sim block-bench compact-bench \
            mend-tests model-test synth place equivalence early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "== ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/timing $(BUILD)/final_timing $(BUILD)/picture \
	    $(BUILD)/equivalence $(BUILD)/model $(BUILD)/bench-sim

include mk/checks.mk
include mk/access.mk
include tools/eco.mk
include mk/sources.mk
include mk/block.mk
include mk/fast.mk
include mk/compact.mk
include mk/seeds.mk

FORCE:
