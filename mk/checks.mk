# Project checks and hand-off views

CHECKS := $(BUILD)/checks
HANDOFF ?= $(BUILD)/frozen/handoff
FINAL_DEF ?= $(LAYOUT)/final.def
FINAL_GDS ?= $(LAYOUT)/final.gds
START_DEF ?= $(LAYOUT)/3_scan.def
SCAN_CHAINS ?= $(LAYOUT)/scan_chains_ordered.txt
FINAL_SPEF ?= $(LAYOUT)/9_eco.spef
FINAL_SPEF_DEF ?= $(LAYOUT)/9_eco.def
GATE_NETLIST ?= $(HANDOFF)/kelvin_aru.v
SIGNOFF_RUN ?= $(BUILD)/signoff/kelvin_aru
IR_DIR ?= $(SIGNOFF_RUN)/ir
CHECK_THREADS ?= 4

export SIM_XPROP SIM_SCAN

# A layout's own checks and views (EXTRA_CHECKS, EXTRA_VIEWS) join the block's; the derivative's
# settings (FLOOR_SETTINGS) and bump table (BUMP_TABLE) stand in for the block's.
EXTRA_CHECKS ?=
EXTRA_VIEWS ?=
FLOOR_SETTINGS ?= flow/settings.tcl
BUMP_TABLE ?= flow/bumps.csv
OWN_CHECKS := check-slvt check-utilization clock-skew xprop scan-shift scan-order port-cells outline-pins handoff-sdc \
              handoff-model handoff-abstract handoff-access $(EXTRA_CHECKS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/kelvin_aru,.gds .lef .v .spef .bumps _ir.png _ir.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _shift_$(corner).lib) \
                  $(foreach session,$(HANDOFF_SESSIONS),_$(session).sdc)) $(EXTRA_VIEWS)

.PHONY: checks $(OWN_CHECKS) views worst-paths pin-table clock-table clean-checks

# Run the router sessions of these targets on fewer threads, beside the flow's own jobs. The
# variable is private, so that a flow stage that they pull in keeps its own thread count.
$(OWN_CHECKS) $(HANDOFF_VIEWS): private THREADS = $(CHECK_THREADS)

# targets that the sign-off command does not measure
checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== checks: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); echo "== checks: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "== checks: $$check FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(FINAL_DEF)

# A speed grade's netlist sets its own starting utilization on the frozen outline
# (UTILIZATION_FLAGS=--start-as-synthesized).
UTILIZATION_FLAGS ?=

check-utilization:
	$(PYTHON) scripts/check_utilization.py --start $(START_DEF) --final $(FINAL_DEF) $(UTILIZATION_FLAGS)

# The tree is timed on the flow's extraction of the final layout, the one sign-off's matches.
clock-skew: $(FINAL_SPEF)
	@mkdir -p $(CHECKS)/clock
	rm -f $(CHECKS)/clock/arrivals.txt
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) SPEF_IN=$(FINAL_SPEF) REPORT=$(CHECKS)/clock/arrivals.txt \
	    $(PNR_RUN) scripts/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock/clock_skew.log
	$(PYTHON) scripts/clock_skew.py $(CHECKS)/clock/arrivals.txt

xprop: $(GATE_NETLIST)
	$(PYTHON) tests/xprop/run.py --netlist $(GATE_NETLIST) --build $(CHECKS)/xprop

scan-shift: $(GATE_NETLIST)
	$(PYTHON) tests/scan/run.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) --build $(CHECKS)/scan

# The chains as ordered by clock leaf, held to the scan targets on the routed layout
scan-order:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) --only chains

# Every port cell within its bound of the pin on the routed layout, the clock roots too
port-cells:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --only ports --routed $(addprefix --settings ,$(FLOOR_SETTINGS))

# The routed outline is 3:2 with its long side east to west, every pin is on its edge and layer,
# and the supply pins stand on the bump table's bumps
outline-pins:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --only outline,pins,bumps --bumps $(BUMP_TABLE) \
	    $(addprefix --settings ,$(FLOOR_SETTINGS))

# worst setup and hold path of each path class, from the whole sign-off run's timing
WORST := $(BUILD)/worst_paths
SIGNOFF_TIMING := $(SIGNOFF_RUN)/timing
WORST_SESSIONS := func_ss func_ff shift_ss shift_ff

worst-paths: private THREADS = 2
worst-paths: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(WORST)
	$(PYTHON) scripts/worst_paths.py --timing $(SIGNOFF_TIMING) --run $(RUN_NAME) --pairs $(WORST)/pairs.tsv
	for session in $(WORST_SESSIONS); do \
	    MODE=$${session%_*} CORNER=$${session#*_} BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) \
	        SPEF_IN=$(FINAL_SPEF) PAIRS_IN=$(WORST)/pairs.tsv REPORT_OUT=$(WORST)/paths_$$session.rpt \
	        $(PNR_RUN) scripts/report_paths.tcl > $(WORST)/paths_$$session.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/worst_paths.py --timing $(SIGNOFF_TIMING) --run $(RUN_NAME) \
	    --reports $(foreach session,$(WORST_SESSIONS),$(WORST)/paths_$(session).rpt) --rst $(WORST)/worst_paths.rst

# hand-off views
HANDOFF_TIMING := $(CHECKS)/handoff/timing
STA_RUN := sta -no_init -no_splash -exit

views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF)/kelvin_aru.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kelvin_aru.lef $(HANDOFF)/kelvin_aru.v &: $(FINAL_DEF) scripts/write_views.tcl
	@mkdir -p $(CHECKS)/handoff
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF) \
	    $(PNR_RUN) scripts/write_views.tcl 2>&1 | tee $(CHECKS)/handoff/views.log
	test -s $(HANDOFF)/kelvin_aru.lef
	test -s $(HANDOFF)/kelvin_aru.v

# The SPEF is the final layout's extraction, the one that matches sign-off's.
$(HANDOFF)/kelvin_aru.spef: $(FINAL_SPEF) $(FINAL_DEF)
	@mkdir -p $(@D)
	cmp -s $(FINAL_SPEF_DEF) $(FINAL_DEF)
	cp $< $@

# The timing views are written from constraints without the driving cell, whose delay would
# otherwise enter every arc.
$(CHECKS)/handoff/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# The functional models carry the workload's energy per cycle of clk at the build's period.
MODEL_CLOCK_MHZ = $(shell $(PYTHON) -c 'print(1e6 / $(or $(CLK_PERIOD_PS),1000))')

# Leakage and workload power of each corner for the models, from the whole sign-off run's layout,
# extraction and workload activity, with the corner's cell views. The SRAM views have one corner.
POWER_CORNER_LOGS := $(foreach corner,$(HANDOFF_CORNERS),$(CHECKS)/handoff/power_$(corner).log)

$(POWER_CORNER_LOGS): $(CHECKS)/handoff/power_%.log: $(FINAL_DEF) scripts/power_groups.tcl
	@mkdir -p $(@D)
	SIGNOFF_RUN=$(SIGNOFF_RUN) CORNER=$* $(EXTRACT_RUN) scripts/power_groups.tcl > $@.new 2>&1
	grep '^power_groups: corner' $@.new
	mv $@.new $@

# Write each corner's view in a session of its own, or the fast view takes the slow clock-to-output.
$(HANDOFF)/kelvin_aru_%.lib: $(FINAL_DEF) $(HANDOFF)/kelvin_aru.spef $(CHECKS)/handoff/model.sdc scripts/write_timing_model.tcl \
        $(MODEL_TIMER_SETUP) $(CHECKS)/handoff/power_%.log scripts/model_power.py
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) CORNER=$* MODEL=$@ MODEL_SDC=$(CHECKS)/handoff/model.sdc \
	    SPEF_IN=$(HANDOFF)/kelvin_aru.spef \
	    $(PNR_RUN) scripts/write_timing_model.tcl 2>&1 | tee $(CHECKS)/handoff/model_$*.log
	test -s $@
	$(PYTHON) scripts/model_power.py --model $@ --totals $(CHECKS)/handoff/power_$*.log --corner $* \
	    --limits signoff/kelvin_aru.limits.toml --clock-mhz $(MODEL_CLOCK_MHZ)

# The shift views are written from each corner's hand-off shift constraints without the driving
# cell. Those hold scan_en on the scan path alone, since held at the port it would reach the clock
# gates' SE pins and leave every gated register without a rising clock in OpenSTA.
# The rules name their targets, or the functional view's pattern would take these too.
SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kelvin_aru_shift_$(corner).lib)
SHIFT_MODEL_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(CHECKS)/handoff/model_shift_$(corner).sdc)

$(SHIFT_MODEL_SDCS): $(CHECKS)/handoff/model_shift_%.sdc: $(HANDOFF)/kelvin_aru_shift_%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	! grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $@

$(SHIFT_MODELS): $(HANDOFF)/kelvin_aru_shift_%.lib: $(FINAL_DEF) $(HANDOFF)/kelvin_aru.spef \
        $(CHECKS)/handoff/model_shift_%.sdc scripts/write_timing_model.tcl $(MODEL_TIMER_SETUP) \
        $(CHECKS)/handoff/power_%.log scripts/model_power.py
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) CORNER=$* MODEL=$@ MODEL_SDC=$(CHECKS)/handoff/model_shift_$*.sdc \
	    MODEL_LIBRARY=kelvin_aru_shift_$* \
	    SPEF_IN=$(HANDOFF)/kelvin_aru.spef \
	    $(PNR_RUN) scripts/write_timing_model.tcl 2>&1 | tee $(CHECKS)/handoff/model_shift_$*.log
	test -s $@
	$(PYTHON) scripts/model_power.py --model $@ --totals $(CHECKS)/handoff/power_$*.log --corner $* \
	    --limits signoff/kelvin_aru.limits.toml --leakage-only

# Time the block's ports with its own functional constraints, one corner a session, and record
# the clock arrival at the reference register that each budget counts from. Both modes take these
# arrivals, since the timer clocks no register behind a clock gate whose test enable is held high,
# and the shift constraints would pick their reference among the ungated registers alone.
$(HANDOFF_TIMING)/block_func_%.tsv $(HANDOFF_TIMING)/arrival_%.tsv &: $(HANDOFF)/kelvin_aru.v \
        $(HANDOFF)/kelvin_aru.spef $(SDC_FUNC) scripts/port_timing.tcl
	@mkdir -p $(@D)
	MODE=func CORNER=$* NETLIST_IN=$(HANDOFF)/kelvin_aru.v SPEF_IN=$(HANDOFF)/kelvin_aru.spef SDC_IN=$(SDC_FUNC) \
	    BUDGET_CLOCKS="clk pclk" ARRIVAL_OUT=$(HANDOFF_TIMING)/arrival_$*.tsv PORTS_OUT=$(HANDOFF_TIMING)/block_func_$*.tsv \
	    $(STA_RUN) scripts/port_timing.tcl > $(HANDOFF_TIMING)/block_func_$*.log 2>&1
	tail -3 $(HANDOFF_TIMING)/block_func_$*.log

# Write the hand-off constraints with the budgets as plain delays, and time the ports with them
define handoff_session
$(HANDOFF)/kelvin_aru_$(1)_$(2).sdc: $(HANDOFF_TIMING)/arrival_$(2).tsv constraints/$(1).sdc scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(1).sdc --arrivals $$< --corner $(2) \
	    --period-ps $(or $(CLK_PERIOD_PS),1000) --out $$@

$(HANDOFF_TIMING)/handoff_$(1)_$(2).tsv: $(HANDOFF)/kelvin_aru_$(1)_$(2).sdc $(HANDOFF)/kelvin_aru.v \
        $(HANDOFF)/kelvin_aru.spef scripts/port_timing.tcl
	@mkdir -p $$(@D)
	MODE=$(1) CORNER=$(2) NETLIST_IN=$(HANDOFF)/kelvin_aru.v SPEF_IN=$(HANDOFF)/kelvin_aru.spef SDC_IN=$$< \
	    PORTS_OUT=$$@.new $(STA_RUN) scripts/port_timing.tcl > $(HANDOFF_TIMING)/handoff_$(1)_$(2).log 2>&1
	mv $$@.new $$@

$(HANDOFF_TIMING)/signoff_$(1)_$(2).tsv: $(SIGNOFF_TIMING)/$(1)/$(call upper,$(2))/sta.tsv scripts/signoff_port_slacks.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/signoff_port_slacks.py --facts $$< --out $$@
endef
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(mode),$(corner)))))

# The hand-off constraints must read with no warning. In the functional mode they must give the
# port slacks of the block's own constraints within 1 ps in the same timer. In both modes no port
# may read more than 1 ps better than the sign-off run's timing of the same port, which lists some
# path of each port, not always its worst. Each session runs on one thread, so six run side by side.
HANDOFF_SDC_RESULTS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/handoff_$(session).tsv \
                       $(HANDOFF_TIMING)/signoff_$(session).tsv) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/block_func_$(corner).tsv)

handoff-sdc:
	$(MAKE) --no-print-directory -j 6 $(HANDOFF_SDC_RESULTS)
	@status=0; \
	for session in $(HANDOFF_SESSIONS); do \
	    log=$(HANDOFF_TIMING)/handoff_$$session.log; \
	    grep -q '^port_timing: reading' $$log || { echo "handoff-sdc: $$session: no constraints read"; status=1; }; \
	    if sed -n '/^port_timing: reading/,$$p' $$log | grep -E '^(Warning|Error)'; then \
	        echo "handoff-sdc: $$session: the hand-off constraints gave warnings"; status=1; \
	    fi; \
	    if [ $${session%_*} = func ]; then \
	        $(PYTHON) scripts/compare_port_slacks.py --label "$$session, block" --tolerance 1.0 \
	            --reference $(HANDOFF_TIMING)/block_func_$${session#*_}.tsv \
	            --candidate $(HANDOFF_TIMING)/handoff_$$session.tsv || status=1; \
	    fi; \
	    $(PYTHON) scripts/compare_port_slacks.py --label "$$session, sign-off" --tolerance 1.0 --bound \
	        --reference $(HANDOFF_TIMING)/signoff_$$session.tsv \
	        --candidate $(HANDOFF_TIMING)/handoff_$$session.tsv | grep -v 'not judged' || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-sdc: PASS"; else echo "handoff-sdc: FAIL"; fi; \
	exit $$status

# Time the model of each mode and corner in a top with one instance of the block, with the
# hand-off constraints, and compare each port group with the flat block. The flat block takes its
# own constraints in the functional mode and the hand-off ones in shift, since its own shift
# constraints leave the chains through gated registers untimed in OpenSTA.
MODEL_CHECK := $(CHECKS)/handoff/model

$(MODEL_CHECK)/kelvin_aru_top.v: $(HANDOFF)/kelvin_aru_ss.lib $(HANDOFF)/kelvin_aru.v scripts/model_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_top.py --liberty $< --netlist $(HANDOFF)/kelvin_aru.v --out $@

$(MODEL_CHECK)/model_func_%.tsv: $(HANDOFF)/kelvin_aru_%.lib $(HANDOFF)/kelvin_aru_func_%.sdc \
        $(MODEL_CHECK)/kelvin_aru_top.v scripts/time_model.tcl
	CORNER=$* MODEL_LIB=$(HANDOFF)/kelvin_aru_$*.lib TOP_NETLIST=$(MODEL_CHECK)/kelvin_aru_top.v \
	    SDC_IN=$(HANDOFF)/kelvin_aru_func_$*.sdc PORTS_OUT=$@ \
	    $(STA_RUN) scripts/time_model.tcl > $(MODEL_CHECK)/time_model_func_$*.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK)/time_model_func_$*.log; exit 1; }
	grep '^time_model: wrote' $(MODEL_CHECK)/time_model_func_$*.log

$(MODEL_CHECK)/kelvin_aru_shift_top.v: $(HANDOFF)/kelvin_aru_shift_ss.lib $(HANDOFF)/kelvin_aru.v scripts/model_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_top.py --liberty $< --netlist $(HANDOFF)/kelvin_aru.v --out $@

$(MODEL_CHECK)/model_shift_%.tsv: $(HANDOFF)/kelvin_aru_shift_%.lib $(HANDOFF)/kelvin_aru_shift_%.sdc \
        $(MODEL_CHECK)/kelvin_aru_shift_top.v scripts/time_model.tcl
	CORNER=$* MODEL_LIB=$(HANDOFF)/kelvin_aru_shift_$*.lib TOP_NETLIST=$(MODEL_CHECK)/kelvin_aru_shift_top.v \
	    SDC_IN=$(HANDOFF)/kelvin_aru_shift_$*.sdc PORTS_OUT=$@ \
	    $(STA_RUN) scripts/time_model.tcl > $(MODEL_CHECK)/time_model_shift_$*.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK)/time_model_shift_$*.log; exit 1; }
	grep '^time_model: wrote' $(MODEL_CHECK)/time_model_shift_$*.log

$(MODEL_CHECK)/insertion.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kelvin_aru_$(corner).lib) \
        scripts/model_insertion.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_insertion.py $(filter %.lib,$^) --out $@

handoff-model: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_CHECK)/model_func_$(corner).tsv \
               $(HANDOFF_TIMING)/block_func_$(corner).tsv $(MODEL_CHECK)/model_shift_$(corner).tsv \
               $(HANDOFF_TIMING)/handoff_shift_$(corner).tsv) $(MODEL_CHECK)/insertion.tsv
	@passed=0; failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "== handoff-model: func $$corner"; \
	    if $(PYTHON) scripts/compare_ports.py --mode func --model $(MODEL_CHECK)/model_func_$$corner.tsv \
	            --block $(HANDOFF_TIMING)/block_func_$$corner.tsv --out $(MODEL_CHECK)/groups_func_$$corner.tsv \
	            > $(MODEL_CHECK)/compare_func_$$corner.log 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	    cat $(MODEL_CHECK)/compare_func_$$corner.log; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "== handoff-model: shift $$corner"; \
	    if $(PYTHON) scripts/compare_ports.py --mode shift --model $(MODEL_CHECK)/model_shift_$$corner.tsv \
	            --block $(HANDOFF_TIMING)/handoff_shift_$$corner.tsv --out $(MODEL_CHECK)/groups_shift_$$corner.tsv \
	            > $(MODEL_CHECK)/compare_shift_$$corner.log 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	    cat $(MODEL_CHECK)/compare_shift_$$corner.log; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in func shift; do \
	        echo "== handoff-model: power $$mode $$corner"; \
	        if $(PYTHON) scripts/compare_model_power.py --model-log $(MODEL_CHECK)/time_model_$${mode}_$$corner.log \
	                --totals $(CHECKS)/handoff/power_$$corner.log --limits signoff/kelvin_aru.limits.toml \
	                $$([ $$mode = shift ] && echo --leakage-only); then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	cat $(MODEL_CHECK)/insertion.tsv; \
	echo "handoff-model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The abstract holds the pins on their edges and layers and the supply pins on the bumps, and
# reads back with no warning beside the technology LEF alone.
ABSTRACT_CHECKS := $(CHECKS)/handoff/abstract
ABSTRACT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

handoff-abstract: private THREADS = 1
handoff-abstract: $(HANDOFF)/kelvin_aru.lef $(HANDOFF)/kelvin_aru.bumps $(FINAL_DEF)
	@mkdir -p $(ABSTRACT_CHECKS)
	@status=0; \
	$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/kelvin_aru.lef --bumps $(HANDOFF)/kelvin_aru.bumps \
	    --def $(FINAL_DEF) 2>&1 | tee $(ABSTRACT_CHECKS)/check_abstract.log || status=1; \
	TECH_LEF=$(ABSTRACT_TECH_LEF) ABSTRACT_LEF=$(HANDOFF)/kelvin_aru.lef \
	    $(READ_ABSTRACT) 2>&1 | tee $(ABSTRACT_CHECKS)/read_abstract.log || status=1; \
	if grep -E '$(ROUTER_PROBLEMS)' $(ABSTRACT_CHECKS)/read_abstract.log; then \
	    echo "handoff-abstract: the read-back session printed warnings or errors"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "handoff-abstract: PASS"; else echo "handoff-abstract: FAIL"; fi; \
	exit $$status

# Table of the pin groups for the integration notes, from the hand-off abstract
pin-table: $(HANDOFF)/kelvin_aru.lef
	$(PYTHON) scripts/pin_table.py --lef $< --run $(RUN_NAME) --out doc/pin_table.rst

$(HANDOFF)/kelvin_aru.bumps: $(BUMP_TABLE) $(FINAL_DEF) scripts/write_bump_view.py
	$(PYTHON) scripts/write_bump_view.py --bumps $(BUMP_TABLE) --def $(FINAL_DEF) --out $@

$(HANDOFF)/kelvin_aru_ir.png $(HANDOFF)/kelvin_aru_ir.csv &: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
        $(FINAL_DEF) scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --ir-dir $(IR_DIR) --def $(FINAL_DEF) --bumps $(BUMP_TABLE) \
	    --png $(HANDOFF)/kelvin_aru_ir.png --csv $(HANDOFF)/kelvin_aru_ir.csv

clean-checks:
	rm -rf $(CHECKS) $(HANDOFF)

# Clock arrival table of the integration notes, from the hand-off timing
CLOCK_TABLE ?= doc/clock_arrival.rst

clock-table: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/arrival_$(corner).tsv) $(MODEL_CHECK)/insertion.tsv
	$(PYTHON) scripts/clock_table.py --arrivals $(filter %arrival_ss.tsv %arrival_tt.tsv %arrival_ff.tsv,$^) \
	    --insertion $(MODEL_CHECK)/insertion.tsv --run $(RUN_NAME) --out $(CLOCK_TABLE)
