# ECO 3: the verdict latency fix on the 1.0 GHz block (release 1.7)

ECO3 := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3)/src
ECO3_LAYOUT := $(ECO3)/layout
ECO3_PATCHES := eco/counter_clear.patch eco/verdict_latency.patch $(wildcard eco/verdict_latency_bench.patch)
ECO3_CONFIG := signoff/kelvin_aru_eco3.toml
ECO3_RTL := $(addprefix $(ECO3_SOURCE)/,$(RTL_FILES))

.PHONY: eco3 eco3-source eco3-synth

# patched copy of the sources
# The copy takes the counter clear patch of release 1.2, then the latency fix and its benches.
eco3-source: $(ECO3)/design.json

$(ECO3)/source.sha256: FORCE
	$(call record_inputs,,$(ECO3_PATCHES) design.json scripts/eco_design.py $(RTL_FILES) \
	    $(wildcard rtl/models/*.sv tb/*.sv tests/unit/* tests/bench/*))

$(ECO3)/design.json: $(ECO3)/source.sha256
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)/tests
	cp -r rtl tb design.json $(ECO3_SOURCE)/
	cp -r tests/unit tests/bench $(ECO3_SOURCE)/tests/
	for patch in $(ECO3_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO3_SOURCE) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(ECO3_SOURCE)/design.json --prefix $(ECO3_SOURCE) --out $@

# synthesis of the patched copy with the frozen script, for sign-off's equivalence check
# It builds each operator as release 1.1's synthesis did, since the final netlist keeps that
# synthesis outside the patch (runs/equiv-1.rst).
eco3-synth: $(ECO3)/synth/kelvin_aru.v

$(ECO3)/synth/inputs.sha256: FORCE $(ECO3)/design.json $(NETLIST)
	$(call record_inputs,LANES=$(LANES) LIBERTY=$(notdir $(LIBERTY)),tools/synth.tcl tools/flow.mk $(ECO3_RTL) $(SDC_FUNC) \
	    $(BUILD)/synth/choices.txt)

$(ECO3)/synth/kelvin_aru.v: $(ECO3)/synth/inputs.sha256
	rm -rf $(ECO3)/synth/stages
	SYNTH_DIR=$(ECO3)/synth RTL_FILES="$(ECO3_RTL)" LIBERTY="$(LIBERTY)" SYNTH_LIKE=$(BUILD)/synth/choices.txt \
	    $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(ECO3)/synth/synth.log

# adder inputs of the tolerance unit's sum registers in release 1.1's synthesis, the 1.7 final
# netlist, the counter clear copy's synthesis and the latency copy's
ECO3_CONE_REGISTERS := $(foreach bit,4 5 6 7 8 9 10 11 12 13,checksum_checker.out_tolerance_unit.grid_sum_lower_2[$(bit)]) \
    $(foreach bit,8 9 10 11 12 13,checksum_checker.out_tolerance_unit.grid_sum_upper_2[$(bit)])

.PHONY: eco3-cones
eco3-cones: $(NETLIST) $(ECO3)/synth/kelvin_aru.v
	$(PYTHON) scripts/cone_compare.py --liberty "$(ASAP7_LIB_DIR)/*_SS_nldm_2*.lib*" "$(ASAP7_LIB_DIR)/fakeram*.lib" \
	    --netlist rel11=$(NETLIST) --netlist final=$(ECO3)/handoff/kelvin_aru.v \
	    --netlist clear=$(BUILD)/eco1/synth/kelvin_aru.v --netlist latency=$(ECO3)/synth/kelvin_aru.v \
	    $(addprefix --register ,$(ECO3_CONE_REGISTERS))

ECO3_START := $(RECOVERY_LAYOUT)/12_checked.odb
ECO3_START_DEF := $(RECOVERY_LAYOUT)/12_checked.def
ECO3_PATCH := $(ECO3)/patch
ECO3_TERMS := $(ECO3)/terms.tsv
ECO3_FLAVORS := LVT SLVT RVT
ECO3_SCRIPTS := eco/verdict_latency.tcl $(ECO_ROUTE_SETUP)
ECO3_RVT_LIBERTY = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))

.PHONY: eco3-patch eco3-terms eco3-netlist eco3-layout

# patch cells, synthesized from their own description of the fix
eco3-patch: $(ECO3_PATCH)/cells.tsv

$(ECO3_PATCH)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	$(call record_inputs,,tools/patch_synth.tcl tools/flow.mk eco/latency_patch.sv constraints/latency_patch.sdc \
	    eco/admission_cells.tsv eco/patch_cells.py)

$(ECO3_PATCH)/cells.tsv: $(ECO3_PATCH)/inputs.sha256
	rm -rf $(ECO3_PATCH)/gates
	mkdir -p $(ECO3_PATCH)/gates
	PATCH_DIR=$(ECO3_PATCH)/gates PATCH_TOP=aru_latency_patch PATCH_RTL=eco/latency_patch.sv \
	    PATCH_SDC=constraints/latency_patch.sdc LIBERTY="$(LIBERTY)" \
	    $(SYNTH_RUN) tools/patch_synth.tcl 2>&1 | tee $(ECO3_PATCH)/gates/synth.log
	$(PYTHON) eco/patch_cells.py --netlist $(ECO3_PATCH)/gates/patch.v --prefix eco_latency_ --out $(ECO3_PATCH)/gates/cells.tsv
	cat $(ECO3_PATCH)/gates/cells.tsv eco/admission_cells.tsv > $@

# the admission term that the replay hold joins, found by its function in the start
eco3-terms: $(ECO3_TERMS)

$(ECO3)/terms.sha256: FORCE
	@mkdir -p $(@D)
	$(call record_inputs,,eco/find_hold_net.py eco/find_terms.py $(ECO3_START_DEF))

$(ECO3_TERMS): $(ECO3)/terms.sha256
	$(PYTHON) eco/find_hold_net.py --def $(ECO3_START_DEF) --liberty $(LIBERTY) --out $@

# the patch on release 1.3's routed netlist, proved equal to the patched synthesis before any layout
eco3-netlist: $(ECO3)/netlist/passed

$(ECO3)/netlist/inputs.sha256: FORCE $(ECO3_START) $(ECO3)/synth/kelvin_aru.v $(ECO3_PATCH)/cells.tsv $(ECO3_TERMS)
	@mkdir -p $(@D)
	$(call record_inputs,,$(EQ_PAIR_INPUTS) $(ECO3_SCRIPTS) flow/settings.tcl $(ECO3_START) $(ECO3)/synth/kelvin_aru.v \
	    $(ECO3_PATCH)/cells.tsv $(ECO3_TERMS))

# Keep the RVT views to the patch proof, since a prerequisite built from here, the latency
# copy's synthesis among them, would take them too (runs/release-9.rst).
$(ECO3)/netlist/passed: private LIBERTY += $(ECO3_RVT_LIBERTY)
$(ECO3)/netlist/passed: $(ECO3)/netlist/inputs.sha256
	rm -f $@
	rm -rf $(ECO3)/netlist/in
	mkdir -p $(ECO3)/netlist/in
	BUILD_DIR=$(ECO3) CELL_FLAVORS="$(ECO3_FLAVORS)" ODB_IN=$(ECO3_START) NETLIST_OUT=$(ECO3)/netlist/patched.v \
	    PATCH_CELLS=$(ECO3_PATCH)/cells.tsv TERMS_IN=$(ECO3_TERMS) \
	    $(PNR_RUN) eco/verdict_latency.tcl 2>&1 | tee $(ECO3)/netlist/patch.log
	$(call eq_drop_scan_out,$(ECO3)/synth/kelvin_aru.v,$(ECO3)/netlist/in/golden.v)
	$(call eq_drop_scan_out,$(ECO3)/netlist/patched.v,$(ECO3)/netlist/in/candidate.v)
	$(call eq_pair_prepare,$(ECO3)/netlist,scan_en: 0)
	$(call eq_prove,$(ECO3)/netlist)
	touch $@

# the patch on release 1.3's routed database
eco3-layout: $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.gds

$(ECO3_LAYOUT)/10_latency.sha256: FORCE $(ECO3_START) $(ECO3_PATCH)/cells.tsv $(ECO3_TERMS)
	@mkdir -p $(@D)
	$(call record_inputs,,$(ECO3_SCRIPTS) $(LAYOUT_INPUTS) $(ECO3_START) $(ECO3_PATCH)/cells.tsv $(ECO3_TERMS))

# Run the stage on 8 threads wherever make is called from, so that its route repeats exactly.
$(ECO3_LAYOUT)/10_latency.odb $(ECO3_LAYOUT)/10_latency.def: private override THREADS = 8

$(ECO3_LAYOUT)/10_latency.odb $(ECO3_LAYOUT)/10_latency.def &: $(ECO3_LAYOUT)/10_latency.sha256
	BUILD_DIR=$(ECO3) CELL_FLAVORS="$(ECO3_FLAVORS)" ODB_IN=$(ECO3_START) ODB_OUT=$(ECO3_LAYOUT)/10_latency.odb \
	    PATCH_CELLS=$(ECO3_PATCH)/cells.tsv TERMS_IN=$(ECO3_TERMS) TIMING_CORNERS="ss ff" \
	    $(PNR_RUN) eco/verdict_latency.tcl 2>&1 | tee $(ECO3_LAYOUT)/10_latency.log
	test -s $(ECO3_LAYOUT)/10_latency.odb
	test -s $(ECO3_LAYOUT)/10_latency.def

$(ECO3_LAYOUT)/10_latency_spef.sha256: FORCE $(ECO3_LAYOUT)/10_latency.def
	$(call record_inputs,$(EXTRACT_RUN) $(ECO3_FLAVORS),$(EXTRACT_TCL) $(LAYOUT_INPUTS) $(ECO3_LAYOUT)/10_latency.def)

$(ECO3_LAYOUT)/10_latency.spef: $(ECO3_LAYOUT)/10_latency_spef.sha256
	BUILD_DIR=$(ECO3) CELL_FLAVORS="$(ECO3_FLAVORS)" DEF_IN=$(ECO3_LAYOUT)/10_latency.def SPEF_OUT=$@ \
	    $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | tee $(ECO3_LAYOUT)/10_extract.log
	test -s $@

$(ECO3_LAYOUT)/gds.sha256: FORCE $(ECO3_LAYOUT)/10_latency.def
	$(call record_inputs,,scripts/stream_gds.py $(ECO3_LAYOUT)/10_latency.def)

$(ECO3_LAYOUT)/kelvin_aru.gds: $(ECO3_LAYOUT)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO3_LAYOUT)/10_latency.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(RECOVERY_GDS_LEFS)) $(addprefix --gds ,$(RECOVERY_GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(ECO3_LAYOUT)/gds.log

$(ECO3_LAYOUT)/final.def: $(ECO3_LAYOUT)/10_latency.def
	cp $< $@

$(ECO3_LAYOUT)/final.gds: $(ECO3_LAYOUT)/kelvin_aru.gds
	cp $< $@

# Endpoint timing of the patched layout against release 1.3, every endpoint in both modes at SS
# and FF on the sign-off extractor's parasitics. Every register endpoint keeps positive setup at
# SS and 9 ps of hold at FF, and the endpoints that lose more than 1 ps are listed, through a
# patch net or outside it; port budgets are judged by sign-off. The permit paths into the two
# ready registers are printed before and after.
ECO3_TIMING := $(ECO3)/timing
ECO3_HOLD_MARGIN := 9
ECO3_PATCH_TABLE := eco/verdict_latency.tsv
ECO3_SLACKS := $(foreach session,$(ECO_SESSIONS),$(ECO3_TIMING)/start_$(session).tsv $(ECO3_TIMING)/eco_$(session).tsv)

.PHONY: eco3-timing eco3-bench eco3-mutants eco3-function eco3-signoff eco3-checks eco3-handoff eco3-abstract \
        eco3-picture eco3-sweep

eco3-timing: $(ECO3_TIMING)/passed

define eco3_timing_session
$(ECO3_TIMING)/start_$(1).tsv: $(ECO3_START_DEF) $(RECOVERY_LAYOUT)/12_checked.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) CELL_FLAVORS="$(ECO3_FLAVORS)" \
	    DESIGN_IN=$(ECO3_START_DEF) SPEF_IN=$(RECOVERY_LAYOUT)/12_checked.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(ECO3_TIMING)/start_$(1).log 2>&1
	tail -1 $(ECO3_TIMING)/start_$(1).log

$(ECO3_TIMING)/eco_$(1).tsv: $(ECO3_LAYOUT)/10_latency.def $(ECO3_LAYOUT)/10_latency.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) CELL_FLAVORS="$(ECO3_FLAVORS)" \
	    DESIGN_IN=$(ECO3_LAYOUT)/10_latency.def SPEF_IN=$(ECO3_LAYOUT)/10_latency.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(ECO3_TIMING)/eco_$(1).log 2>&1
	tail -1 $(ECO3_TIMING)/eco_$(1).log
endef
$(foreach session,$(ECO_SESSIONS),$(eval $(call eco3_timing_session,$(session))))

$(ECO3_TIMING)/passed: $(ECO3_SLACKS) $(ECO3_PATCH_TABLE) scripts/compare_slacks.py scripts/patch_paths.tcl
	rm -f $@
	@status=0; \
	for session in $(ECO_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    least=$$([ $$corner = ss ] && echo 0 || echo $(ECO3_HOLD_MARGIN)); \
	    for register in up_input.ready dma_input.ready; do \
	        printf '%s %s/D: start %s ps, patched %s ps\n' $$session $$register \
	            "$$(awk -F'\t' -v r="$$register" 'index($$1, r "$$") == 1 && $$1 ~ /\/D$$/ {print $$3}' $(ECO3_TIMING)/start_$$session.tsv)" \
	            "$$(awk -F'\t' -v r="$$register" 'index($$1, r "$$") == 1 && $$1 ~ /\/D$$/ {print $$3}' $(ECO3_TIMING)/eco_$$session.tsv)"; \
	    done; \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(ECO3_TIMING)/start_$$session.tsv \
	        --after $(ECO3_TIMING)/eco_$$session.tsv --patch $(ECO3_PATCH_TABLE) --patch-slack-ps $$least \
	        --candidates $(ECO3_TIMING)/candidates_$$session.txt || exit 1; \
	    if [ -s $(ECO3_TIMING)/candidates_$$session.txt ]; then \
	        MODE=$$mode CORNER=$$corner CELL_FLAVORS="$(ECO3_FLAVORS)" DESIGN_IN=$(ECO3_LAYOUT)/10_latency.def \
	            SPEF_IN=$(ECO3_LAYOUT)/10_latency.spef ENDPOINTS_IN=$(ECO3_TIMING)/candidates_$$session.txt \
	            PATHS_OUT=$(ECO3_TIMING)/paths_$$session.tsv PATCH_CELLS='eco_latency_* eco_admit_*' THREADS=2 \
	            $(PNR_RUN) scripts/patch_paths.tcl > $(ECO3_TIMING)/paths_$$session.log 2>&1 || exit 1; \
	    else \
	        : > $(ECO3_TIMING)/paths_$$session.tsv; \
	    fi; \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(ECO3_TIMING)/start_$$session.tsv \
	        --after $(ECO3_TIMING)/eco_$$session.tsv --patch $(ECO3_PATCH_TABLE) --patch-slack-ps $$least \
	        --candidates $(ECO3_TIMING)/candidates_$$session.txt --paths $(ECO3_TIMING)/paths_$$session.tsv \
	        --floor-ps $$least --out $(ECO3_TIMING)/compare_$$session.txt || status=1; \
	done; \
	test $$status -eq 0
	touch $@

# patched benches: unit benches, the admission bench at both lane counts with its listed misses,
# and the top-level runs in both simulators
eco3-bench: $(ECO3)/design.json
	bash $(ECO3_SOURCE)/tests/unit/run_infra.sh
	UNIT_LANES="16 8" UNIT_MISSES=eco/unit/misses.tsv bash eco/unit/run.sh $(ECO3_SOURCE) $(ECO3)/unit
	bash $(ECO3_SOURCE)/tests/bench/run.sh
	$(MAKE) --no-print-directory bench-sim DESIGN_JSON=$(ECO3)/design.json BUILD=$(ECO3)

# Every mutant of the new logic must fail a run of the patched benches.
eco3-mutants: $(ECO3)/design.json
	MUTANT_DIR=$(ECO3)/mutants JOBS=$(or $(MUTANT_JOBS),4) SURVIVORS=eco/mutant_survivors.tsv \
	    bash eco/mutate_verdict_latency.sh $(ECO3_SOURCE)

# the level's configuration, design and bench checks, for CI
eco3-function: $(ECO3)/design.json
	signoff validate $(ECO3_CONFIG)
	signoff run $(ECO3_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-eco3-function

# whole sign-off of the patched layout, whose frozen check starts from release 1.3
eco3-signoff: $(ECO3)/synth/kelvin_aru.v $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.gds $(RECOVERY_LAYOUT)/final.def
	signoff run $(ECO3_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks and the hand-off views of the patched layout, the set of release 1.3
ECO3_CHECK_VARIABLES = FINAL_DEF=$(ECO3_LAYOUT)/final.def FINAL_GDS=$(ECO3_LAYOUT)/final.gds \
    FINAL_SPEF=$(ECO3_LAYOUT)/10_latency.spef FINAL_SPEF_DEF=$(ECO3_LAYOUT)/10_latency.def \
    SIGNOFF_RUN=$(BUILD)/signoff/kelvin_aru_eco3 CHECKS=$(ECO3)/checks HANDOFF=$(ECO3)/handoff \
    CELL_FLAVORS="$(ECO3_FLAVORS)"

eco3-checks:
	$(MAKE) --no-print-directory checks $(ECO3_CHECK_VARIABLES)

eco3-handoff:
	$(MAKE) --no-print-directory views $(ECO3_CHECK_VARIABLES)

# The patch changes no port, pin or outline, so the abstract and the bump view are release 1.3's.
eco3-abstract:
	cmp $(BUILD)/handoff/kelvin_aru.lef $(ECO3)/handoff/kelvin_aru.lef
	cmp $(BUILD)/handoff/kelvin_aru.bumps $(ECO3)/handoff/kelvin_aru.bumps
	@echo "eco3-abstract: the LEF and the bump view equal release 1.3's"

# back-pressure sweep on the patched RTL at both lane counts
eco3-sweep: $(ECO3)/design.json
	cd $(ECO3_SOURCE) && bash tests/bench/sweep.sh $(SWEEP_SEEDS)

# the level's function, patch proof and layout, for make signoff's layout lane
eco3: eco3-bench eco3-mutants eco3-netlist $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.gds

# The release run of release 1.7 applies the release bars to the new level, in a folder of its own.
release eco3-release: $(ECO3)/synth/kelvin_aru.v $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.gds $(RECOVERY_LAYOUT)/final.def
	signoff run $(ECO3_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-eco3

# picture of the new level, with the patch cells marked
eco3-picture: $(ECO3_LAYOUT)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO3_LAYOUT)/final.def RUN_NAME=$(RUN_NAME) \
	    PICTURE_MARK=$(ECO3_LAYOUT)/patch_cells.tsv PICTURE_MARK_LABEL="patch cell"

# The back-pressure test at five seeds on the level's final netlist, in the four-state simulator,
# with the cell models that the project's X check wrote
ECO3_NETLIST_SEEDS ?= 3 4 5 6 7

.PHONY: eco3-netlist-sweep

eco3-netlist-sweep: $(ECO3)/design.json
	@test -s $(ECO3)/checks/xprop/models.list || { echo "run make eco3-checks first"; exit 1; }
	@mkdir -p $(ECO3)/netlist-sweep
	@failed=0; for seed in $(ECO3_NETLIST_SEEDS); do \
	    log=$(ECO3)/netlist-sweep/backpressure_$$seed.log; \
	    $(SIM_GATES) --top kelvin_aru_tb $$(cat $(ECO3)/checks/xprop/models.list) $(ECO3)/checks/xprop/cells.v \
	        $(ECO3)/handoff/kelvin_aru.v $(ECO3_SOURCE)/tb/aru_ref_pkg.sv $(ECO3_SOURCE)/tb/kelvin_aru_tb.sv \
	        +test=backpressure +seed=$$seed +period_ns=1 > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        echo "PASS seed $$seed: $$(grep -m1 'largest verdict latency' $$log | sed 's/.*largest/largest/')"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL seed $$seed, see $$log"; \
	    fi; \
	done; \
	echo "$(words $(ECO3_NETLIST_SEEDS)) seeds on the final netlist, $$failed failed"; \
	test $$failed -eq 0
