# Project checks and hand-off views

CHECKS := $(BUILD)/checks
HANDOFF := $(BUILD)/handoff
FINAL_DEF ?= $(LAYOUT)/final.def
FINAL_GDS ?= $(LAYOUT)/final.gds
START_DEF ?= $(LAYOUT)/3_scan.def
SCAN_CHAINS ?= $(LAYOUT)/scan_chains_ordered.txt
GATE_NETLIST ?= $(HANDOFF)/kelvin_aru.v
IR_DIR ?= $(BUILD)/signoff/kelvin_aru/ir
CHECK_THREADS ?= 4

export SIM_XPROP SIM_SCAN

OWN_CHECKS := check-slvt check-utilization clock-skew xprop scan-shift scan-order
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/kelvin_aru,.gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc \
                   .bumps _ir.png _ir.csv)

.PHONY: checks $(OWN_CHECKS) handoff worst-paths clean-checks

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

check-utilization:
	$(PYTHON) scripts/check_utilization.py --start $(START_DEF) --final $(FINAL_DEF)

# The tree is timed on the flow's extraction of the final layout, the one sign-off's matches.
clock-skew: $(LAYOUT)/9_eco.spef
	@mkdir -p $(CHECKS)/clock
	rm -f $(CHECKS)/clock/arrivals.txt
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) SPEF_IN=$(LAYOUT)/9_eco.spef REPORT=$(CHECKS)/clock/arrivals.txt \
	    $(PNR_RUN) scripts/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock/clock_skew.log
	$(PYTHON) scripts/clock_skew.py $(CHECKS)/clock/arrivals.txt

xprop: $(GATE_NETLIST)
	$(PYTHON) tests/xprop/run.py --netlist $(GATE_NETLIST) --build $(CHECKS)/xprop

scan-shift: $(GATE_NETLIST)
	$(PYTHON) tests/scan/run.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) --build $(CHECKS)/scan

# The chains as ordered by clock leaf, held to the scan targets on the routed layout
scan-order:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) --only chains

# worst setup and hold path of each path class, from the whole sign-off run's timing
WORST := $(BUILD)/worst_paths
SIGNOFF_TIMING := $(BUILD)/signoff/kelvin_aru/timing
WORST_SESSIONS := func_ss func_ff shift_ss shift_ff

worst-paths: private THREADS = 2
worst-paths: $(FINAL_DEF) $(LAYOUT)/9_eco.spef
	@mkdir -p $(WORST)
	$(PYTHON) scripts/worst_paths.py --timing $(SIGNOFF_TIMING) --run $(RUN_NAME) --pairs $(WORST)/pairs.tsv
	for session in $(WORST_SESSIONS); do \
	    MODE=$${session%_*} CORNER=$${session#*_} BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) \
	        SPEF_IN=$(LAYOUT)/9_eco.spef PAIRS_IN=$(WORST)/pairs.tsv REPORT_OUT=$(WORST)/paths_$$session.rpt \
	        $(PNR_RUN) scripts/report_paths.tcl > $(WORST)/paths_$$session.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/worst_paths.py --timing $(SIGNOFF_TIMING) --run $(RUN_NAME) \
	    --reports $(foreach session,$(WORST_SESSIONS),$(WORST)/paths_$(session).rpt) --rst $(WORST)/worst_paths.rst

# hand-off views
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF)/kelvin_aru.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kelvin_aru.lef $(HANDOFF)/kelvin_aru.v $(HANDOFF)/kelvin_aru.spef &: $(FINAL_DEF) scripts/write_views.tcl
	@mkdir -p $(CHECKS)/handoff
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF) \
	    $(PNR_RUN) scripts/write_views.tcl 2>&1 | tee $(CHECKS)/handoff/views.log
	test -s $(HANDOFF)/kelvin_aru.lef
	test -s $(HANDOFF)/kelvin_aru.v
	test -s $(HANDOFF)/kelvin_aru.spef

# The timing views are written from constraints without the driving cell, whose delay would
# otherwise enter every arc.
$(CHECKS)/handoff/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's view in a session of its own, or the fast view takes the slow clock-to-output.
$(HANDOFF)/kelvin_aru_%.lib: $(FINAL_DEF) $(HANDOFF)/kelvin_aru.spef $(CHECKS)/handoff/model.sdc scripts/write_timing_model.tcl
	BUILD_DIR=$(BUILD) DESIGN_IN=$(FINAL_DEF) CORNER=$* MODEL=$@ MODEL_SDC=$(CHECKS)/handoff/model.sdc \
	    SPEF_IN=$(HANDOFF)/kelvin_aru.spef \
	    $(PNR_RUN) scripts/write_timing_model.tcl 2>&1 | tee $(CHECKS)/handoff/model_$*.log
	test -s $@

$(HANDOFF)/kelvin_aru_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kelvin_aru.bumps: flow/bumps.csv $(FINAL_DEF) scripts/write_bump_view.py
	$(PYTHON) scripts/write_bump_view.py --bumps flow/bumps.csv --def $(FINAL_DEF) --out $@

$(HANDOFF)/kelvin_aru_ir.png $(HANDOFF)/kelvin_aru_ir.csv &: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
        $(FINAL_DEF) scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py --ir-dir $(IR_DIR) --def $(FINAL_DEF) --bumps flow/bumps.csv \
	    --png $(HANDOFF)/kelvin_aru_ir.png --csv $(HANDOFF)/kelvin_aru_ir.csv

clean-checks:
	rm -rf $(CHECKS) $(HANDOFF)
