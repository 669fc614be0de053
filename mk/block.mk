# 1.0 GHz block (release 1.8)

# The block is laid out afresh from its copy with the flow of release 1.1, a second hold round and
# release 1.3's power recovery.
BLOCK := $(BUILD)/block
BLOCK_LAYOUT := $(BLOCK)/layout
BLOCK_CONFIG := signoff/kelvin_aru_block.toml
BLOCK_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_block
BLOCK_THREADS := 8
BLOCK_GRADE_TCL := flow/grades/block.tcl
BLOCK_MAKE = $(MAKE) --no-print-directory BUILD=$(BLOCK) DESIGN_JSON=$(BLOCK_DESIGN) GRADE_TCL=$(BLOCK_GRADE_TCL) \
             THREADS=$(BLOCK_THREADS)
BLOCK_CHECK_VARIABLES = SIGNOFF_RUN=$(BLOCK_SIGNOFF_RUN) HANDOFF=$(BLOCK)/handoff \
    FINAL_DEF=$(BLOCK)/recovery/final.def FINAL_GDS=$(BLOCK)/recovery/final.gds \
    FINAL_SPEF=$(BLOCK)/recovery/12_checked.spef FINAL_SPEF_DEF=$(BLOCK)/recovery/12_checked.def \
    CELL_FLAVORS="LVT SLVT RVT"

.PHONY: block block-synth block-place block-cts block-route block-timing block-signoff block-checks block-handoff \
        block-function block-worst-paths block-clock-table block-picture block-release block-early \
        block-bench block-mutants block-sweep

block-synth: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) synth

block-place: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) place timing

block-cts: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) cts

block-route: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) route

block: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) $(BLOCK_LAYOUT)/9_eco.odb $(BLOCK_LAYOUT)/9_eco.spef final-timing
	$(MAKE) --no-print-directory block-recovery

# power recovery by threshold swap on the routed block, as release 1.3 did on its layout
# The stage keeps every endpoint at its floor, or at its slack before the stage where that was
# lower, in each mode and corner (doc/power_recovery.rst). The floors are the block's first
# sign-off figures with the 2 ps guard (runs/products-1.rst).
BLOCK_RECOVERY := $(BLOCK)/recovery
BLOCK_FLAVORS := LVT SLVT RVT
BLOCK_SETUP_FLOOR := 36.6
BLOCK_HOLD_FLOOR := 11.6
BLOCK_SESSIONS := func_ss func_ff shift_ss shift_ff
BLOCK_RECOVERY_TCL := eco/power_recovery.tcl
BLOCK_CHECK_TCL := eco/recovery_check.tcl
BLOCK_CHECK_ORDER := func_ss shift_ss func_ff shift_ff
BLOCK_GDS_LEFS := $(GDS_LEFS) $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef
BLOCK_GDS_CELLS := $(GDS_CELLS) $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds
BLOCK_START_SLACKS := $(foreach session,$(BLOCK_SESSIONS),$(BLOCK_RECOVERY)/start_$(session).tsv)

.PHONY: block-recovery

# The extraction is made here too, since the block's checks and views read it from a make of the
# block's own folder, which has no rule for it.
block-recovery: $(BLOCK_RECOVERY)/final.def $(BLOCK_RECOVERY)/final.gds $(BLOCK_RECOVERY)/12_checked.spef

define block_start_session
$(BLOCK_RECOVERY)/start_$(1).tsv: $(BLOCK_LAYOUT)/9_eco.def $(BLOCK_LAYOUT)/9_eco.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) DESIGN_IN=$(BLOCK_LAYOUT)/9_eco.def \
	    SPEF_IN=$(BLOCK_LAYOUT)/9_eco.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(BLOCK_RECOVERY)/start_$(1).log 2>&1
	tail -1 $(BLOCK_RECOVERY)/start_$(1).log
endef
$(foreach session,$(BLOCK_SESSIONS),$(eval $(call block_start_session,$(session))))

$(BLOCK_RECOVERY)/11_recovery.sha256: FORCE $(BLOCK_LAYOUT)/9_eco.odb $(BLOCK_LAYOUT)/9_eco.spef
	$(call record_inputs,$(BLOCK_FLAVORS) $(BLOCK_SETUP_FLOOR) $(BLOCK_HOLD_FLOOR),$(BLOCK_RECOVERY_TCL) \
	    $(FLOW_SHARED) $(BLOCK_GRADE_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_LAYOUT)/9_eco.odb $(BLOCK_LAYOUT)/9_eco.spef)

# Run the stage on 8 threads wherever make is called from, so that it repeats exactly.
$(BLOCK_RECOVERY)/11_recovery.odb $(BLOCK_RECOVERY)/12_checked.odb: private override THREADS = 8

$(BLOCK_RECOVERY)/11_recovery.odb $(BLOCK_RECOVERY)/11_recovery.def $(BLOCK_RECOVERY)/swaps.tsv &: \
        $(BLOCK_RECOVERY)/11_recovery.sha256
	BUILD_DIR=$(BLOCK_RECOVERY) GRADE_TCL=$(BLOCK_GRADE_TCL) CELL_FLAVORS="$(BLOCK_FLAVORS)" ODB_IN=$(BLOCK_LAYOUT)/9_eco.odb \
	    SPEF_IN=$(BLOCK_LAYOUT)/9_eco.spef ODB_OUT=$(BLOCK_RECOVERY)/11_recovery.odb \
	    SWAPS_OUT=$(BLOCK_RECOVERY)/swaps.tsv CLOCK_CELLS_OUT=$(BLOCK_RECOVERY)/clock_cells.txt \
	    SETUP_FLOOR=$(BLOCK_SETUP_FLOOR) HOLD_FLOOR=$(BLOCK_HOLD_FLOOR) \
	    $(PNR_RUN) $(BLOCK_RECOVERY_TCL) 2>&1 | tee $(BLOCK_RECOVERY)/11_recovery.log
	test -s $(BLOCK_RECOVERY)/11_recovery.odb
	test -s $(BLOCK_RECOVERY)/11_recovery.def

# Hold every mode and corner to the floors, one session each, undoing swaps where an endpoint falls
# under, until a whole round undoes none. The swaps move no wire, so the block's extraction serves.
$(BLOCK_RECOVERY)/12_checked.sha256: FORCE $(BLOCK_RECOVERY)/11_recovery.odb $(BLOCK_START_SLACKS)
	$(call record_inputs,$(BLOCK_FLAVORS) $(BLOCK_SETUP_FLOOR) $(BLOCK_HOLD_FLOOR) $(BLOCK_CHECK_ORDER),\
	    $(BLOCK_CHECK_TCL) $(FLOW_SHARED) $(BLOCK_GRADE_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_RECOVERY)/11_recovery.odb \
	    $(BLOCK_RECOVERY)/swaps.tsv $(BLOCK_LAYOUT)/9_eco.spef $(BLOCK_START_SLACKS))

$(BLOCK_RECOVERY)/12_checked.odb $(BLOCK_RECOVERY)/12_checked.def $(BLOCK_RECOVERY)/reverts.tsv &: \
        $(BLOCK_RECOVERY)/12_checked.sha256
	rm -f $(BLOCK_RECOVERY)/reverts.tsv $(BLOCK_RECOVERY)/12_checked.log
	touch $(BLOCK_RECOVERY)/reverts.tsv
	cp $(BLOCK_RECOVERY)/11_recovery.odb $(BLOCK_RECOVERY)/checking.odb
	for round in 1 2 3; do \
	    count=$$(wc -l < $(BLOCK_RECOVERY)/reverts.tsv); \
	    for session in $(BLOCK_CHECK_ORDER); do \
	        corner=$${session#*_}; \
	        MODE=$${session%_*} CORNER=$$corner CELL_FLAVORS="$(BLOCK_FLAVORS)" BUILD_DIR=$(BLOCK_RECOVERY) \
	            GRADE_TCL=$(BLOCK_GRADE_TCL) ODB_IN=$(BLOCK_RECOVERY)/checking.odb ODB_OUT=$(BLOCK_RECOVERY)/checking.odb \
	            SPEF_IN=$(BLOCK_LAYOUT)/9_eco.spef BEFORE=$(BLOCK_RECOVERY)/start_$$session.tsv \
	            SWAPS=$(BLOCK_RECOVERY)/swaps.tsv REVERTS_OUT=$(BLOCK_RECOVERY)/reverts.tsv \
	            FLOOR=$$([ $$corner = ss ] && echo $(BLOCK_SETUP_FLOOR) || echo $(BLOCK_HOLD_FLOOR)) \
	            $(PNR_RUN) $(BLOCK_CHECK_TCL) 2>&1 | tee -a $(BLOCK_RECOVERY)/12_checked.log | \
	            grep '^recovery_check' || exit 1; \
	    done; \
	    if [ $$(wc -l < $(BLOCK_RECOVERY)/reverts.tsv) -eq $$count ]; then break; fi; \
	    if [ $$round -eq 3 ]; then echo "block-recovery: swaps still undone in round 3"; exit 1; fi; \
	done
	mv $(BLOCK_RECOVERY)/checking.odb $(BLOCK_RECOVERY)/12_checked.odb
	mv $(BLOCK_RECOVERY)/checking.def $(BLOCK_RECOVERY)/12_checked.def

$(BLOCK_RECOVERY)/12_checked_spef.sha256: FORCE $(BLOCK_RECOVERY)/12_checked.def
	$(call record_inputs,$(EXTRACT_RUN) $(BLOCK_FLAVORS),$(EXTRACT_TCL) $(FLOW_SHARED) $(BLOCK_RECOVERY)/12_checked.def)

$(BLOCK_RECOVERY)/12_checked.spef: $(BLOCK_RECOVERY)/12_checked_spef.sha256
	BUILD_DIR=$(BLOCK_RECOVERY) CELL_FLAVORS="$(BLOCK_FLAVORS)" DEF_IN=$(BLOCK_RECOVERY)/12_checked.def SPEF_OUT=$@ \
	    $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | tee $(BLOCK_RECOVERY)/12_extract.log
	test -s $@

$(BLOCK_RECOVERY)/gds.sha256: FORCE $(BLOCK_RECOVERY)/12_checked.def
	$(call record_inputs,,scripts/stream_gds.py $(BLOCK_RECOVERY)/12_checked.def)

$(BLOCK_RECOVERY)/kelvin_aru.gds: $(BLOCK_RECOVERY)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BLOCK_RECOVERY)/12_checked.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(BLOCK_GDS_LEFS)) $(addprefix --gds ,$(BLOCK_GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(BLOCK_RECOVERY)/gds.log

$(BLOCK_RECOVERY)/final.def: $(BLOCK_RECOVERY)/12_checked.def
	cp $< $@

$(BLOCK_RECOVERY)/final.gds: $(BLOCK_RECOVERY)/kelvin_aru.gds
	cp $< $@

block-signoff: block $(LAYOUT)/final.def
	signoff run $(BLOCK_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

block-checks: block
	$(BLOCK_MAKE) checks $(BLOCK_CHECK_VARIABLES)

block-handoff: block
	$(BLOCK_MAKE) views $(BLOCK_CHECK_VARIABLES)

block-worst-paths: block
	$(BLOCK_MAKE) worst-paths $(BLOCK_CHECK_VARIABLES) RUN_NAME=$(RUN_NAME)

# the clock arrival table of the integration notes for the block
block-clock-table: block
	$(BLOCK_MAKE) clock-table $(BLOCK_CHECK_VARIABLES) CLOCK_TABLE=doc/clock_arrival.rst RUN_NAME=$(RUN_NAME)

block-function: $(BLOCK_DESIGN)
	signoff validate $(BLOCK_CONFIG)
	signoff run $(BLOCK_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-block-function

block-early: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) $(BLOCK_LAYOUT)/6_dplace.def
	signoff run $(BLOCK_CONFIG) --early $(BLOCK_LAYOUT)/6_dplace.def --out $(BUILD)/signoff-block-early

block-release: block $(LAYOUT)/final.def
	signoff run $(BLOCK_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-block

block-picture: $(BLOCK_RECOVERY)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(BLOCK_RECOVERY)/final.def RUN_NAME=$(RUN_NAME)

# the block's benches
# Unit benches, the admission bench at both lane counts with its listed misses, the port-level
# benches of the two mends, and the top-level runs in both simulators
block-bench: $(BLOCK_DESIGN)
	bash $(BLOCK_SOURCE)/src/tests/unit/run_infra.sh
	UNIT_LANES="16 8" UNIT_MISSES=eco/unit/misses.tsv bash eco/unit/run.sh $(BLOCK_SOURCE)/src $(BLOCK)/unit
	bash eco/unit/run_top.sh $(BLOCK_SOURCE)/src $(BLOCK)/top
	bash $(BLOCK_SOURCE)/src/tests/bench/run.sh
	$(MAKE) --no-print-directory bench-sim DESIGN_JSON=$(BLOCK_DESIGN) BUILD=$(BLOCK)

# Every mutant of the latency fix must fail a run of the block's benches.
block-mutants: $(BLOCK_DESIGN)
	MUTANT_DIR=$(BLOCK)/mutants JOBS=$(or $(MUTANT_JOBS),4) SURVIVORS=eco/mutant_survivors.tsv \
	    bash eco/mutate_verdict_latency.sh $(BLOCK_SOURCE)/src

# back-pressure sweep on the block's copy at both lane counts
block-sweep: $(BLOCK_DESIGN)
	cd $(BLOCK_SOURCE)/src && bash tests/bench/sweep.sh $(SWEEP_SEEDS)
