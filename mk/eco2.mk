# ECO 2: power recovery on the routed 1.2 layout (release 1.3)

RECOVERY := $(BUILD)/eco2
RECOVERY_LAYOUT := $(RECOVERY)/layout
RECOVERY_CONFIG := signoff/kelvin_aru_eco2.toml
RECOVERY_FLAVORS := LVT SLVT RVT
RECOVERY_TCL := eco/power_recovery.tcl
RECOVERY_SETUP_FLOOR := 35.4
RECOVERY_HOLD_FLOOR := 10.8
RECOVERY_TIMING := $(RECOVERY)/timing
RECOVERY_SESSIONS := func_ss func_ff shift_ss shift_ff
RECOVERY_GDS_LEFS := $(GDS_LEFS) $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RECOVERY_GDS_CELLS := $(GDS_CELLS) $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: handoff eco2 eco2-function eco2-layout eco2-timing eco2-signoff eco2-checks eco2-handoff eco2-abstract eco2-power eco2-picture

eco2: eco2-timing $(RECOVERY_LAYOUT)/final.def $(RECOVERY_LAYOUT)/final.gds

# threshold swap by slack on the 1.2 database
eco2-layout: $(RECOVERY_LAYOUT)/final.def $(RECOVERY_LAYOUT)/final.gds

$(RECOVERY_LAYOUT)/11_recovery.sha256: FORCE $(ECO_LAYOUT)/10_eco1.odb $(ECO_LAYOUT)/10_eco1.spef
	$(call record_inputs,$(RECOVERY_FLAVORS) $(RECOVERY_SETUP_FLOOR) $(RECOVERY_HOLD_FLOOR),$(RECOVERY_TCL) \
	    $(LAYOUT_INPUTS) $(ECO_LAYOUT)/10_eco1.odb $(ECO_LAYOUT)/10_eco1.spef)

$(RECOVERY_LAYOUT)/11_recovery.odb $(RECOVERY_LAYOUT)/11_recovery.def $(RECOVERY_LAYOUT)/swaps.tsv &: \
        $(RECOVERY_LAYOUT)/11_recovery.sha256
	BUILD_DIR=$(RECOVERY) CELL_FLAVORS="$(RECOVERY_FLAVORS)" ODB_IN=$(ECO_LAYOUT)/10_eco1.odb \
	    SPEF_IN=$(ECO_LAYOUT)/10_eco1.spef ODB_OUT=$(RECOVERY_LAYOUT)/11_recovery.odb \
	    SWAPS_OUT=$(RECOVERY_LAYOUT)/swaps.tsv CLOCK_CELLS_OUT=$(RECOVERY_LAYOUT)/clock_cells.txt \
	    SETUP_FLOOR=$(RECOVERY_SETUP_FLOOR) HOLD_FLOOR=$(RECOVERY_HOLD_FLOOR) \
	    $(PNR_RUN) $(RECOVERY_TCL) 2>&1 | tee $(RECOVERY_LAYOUT)/11_recovery.log
	test -s $(RECOVERY_LAYOUT)/11_recovery.odb
	test -s $(RECOVERY_LAYOUT)/11_recovery.def

# Hold every mode and corner to the floors, one session each, undoing swaps where an endpoint falls
# under, until a whole round undoes none. The swaps move no wire, so the 1.2 extraction serves.
RECOVERY_CHECK_TCL := eco/recovery_check.tcl
RECOVERY_CHECK_ORDER := func_ss shift_ss func_ff shift_ff

$(RECOVERY_LAYOUT)/12_checked.sha256: FORCE $(RECOVERY_LAYOUT)/11_recovery.odb \
        $(foreach session,$(RECOVERY_CHECK_ORDER),$(ECO_TIMING)/eco_$(session).tsv)
	$(call record_inputs,$(RECOVERY_FLAVORS) $(RECOVERY_SETUP_FLOOR) $(RECOVERY_HOLD_FLOOR) $(RECOVERY_CHECK_ORDER),\
	    $(RECOVERY_CHECK_TCL) $(LAYOUT_INPUTS) $(RECOVERY_LAYOUT)/11_recovery.odb $(RECOVERY_LAYOUT)/swaps.tsv \
	    $(ECO_LAYOUT)/10_eco1.spef $(foreach session,$(RECOVERY_CHECK_ORDER),$(ECO_TIMING)/eco_$(session).tsv))

$(RECOVERY_LAYOUT)/12_checked.odb $(RECOVERY_LAYOUT)/12_checked.def $(RECOVERY_LAYOUT)/reverts.tsv &: \
        $(RECOVERY_LAYOUT)/12_checked.sha256
	rm -f $(RECOVERY_LAYOUT)/reverts.tsv $(RECOVERY_LAYOUT)/12_checked.log
	touch $(RECOVERY_LAYOUT)/reverts.tsv
	cp $(RECOVERY_LAYOUT)/11_recovery.odb $(RECOVERY_LAYOUT)/checking.odb
	for round in 1 2 3; do \
	    count=$$(wc -l < $(RECOVERY_LAYOUT)/reverts.tsv); \
	    for session in $(RECOVERY_CHECK_ORDER); do \
	        corner=$${session#*_}; \
	        MODE=$${session%_*} CORNER=$$corner CELL_FLAVORS="$(RECOVERY_FLAVORS)" BUILD_DIR=$(RECOVERY) \
	            ODB_IN=$(RECOVERY_LAYOUT)/checking.odb ODB_OUT=$(RECOVERY_LAYOUT)/checking.odb \
	            SPEF_IN=$(ECO_LAYOUT)/10_eco1.spef BEFORE=$(ECO_TIMING)/eco_$$session.tsv \
	            SWAPS=$(RECOVERY_LAYOUT)/swaps.tsv REVERTS_OUT=$(RECOVERY_LAYOUT)/reverts.tsv \
	            FLOOR=$$([ $$corner = ss ] && echo $(RECOVERY_SETUP_FLOOR) || echo $(RECOVERY_HOLD_FLOOR)) \
	            $(PNR_RUN) $(RECOVERY_CHECK_TCL) 2>&1 | tee -a $(RECOVERY_LAYOUT)/12_checked.log | \
	            grep '^recovery_check' || exit 1; \
	    done; \
	    if [ $$(wc -l < $(RECOVERY_LAYOUT)/reverts.tsv) -eq $$count ]; then break; fi; \
	    if [ $$round -eq 3 ]; then echo "eco2: swaps still undone in round 3"; exit 1; fi; \
	done
	mv $(RECOVERY_LAYOUT)/checking.odb $(RECOVERY_LAYOUT)/12_checked.odb
	mv $(RECOVERY_LAYOUT)/checking.def $(RECOVERY_LAYOUT)/12_checked.def

$(RECOVERY_LAYOUT)/12_checked_spef.sha256: FORCE $(RECOVERY_LAYOUT)/12_checked.def
	$(call record_inputs,$(EXTRACT_RUN) $(RECOVERY_FLAVORS),$(EXTRACT_TCL) $(LAYOUT_INPUTS) $(RECOVERY_LAYOUT)/12_checked.def)

$(RECOVERY_LAYOUT)/12_checked.spef: $(RECOVERY_LAYOUT)/12_checked_spef.sha256
	BUILD_DIR=$(RECOVERY) CELL_FLAVORS="$(RECOVERY_FLAVORS)" DEF_IN=$(RECOVERY_LAYOUT)/12_checked.def SPEF_OUT=$@ \
	    $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | tee $(RECOVERY_LAYOUT)/12_extract.log
	test -s $@

$(RECOVERY_LAYOUT)/gds.sha256: FORCE $(RECOVERY_LAYOUT)/12_checked.def
	$(call record_inputs,,scripts/stream_gds.py $(RECOVERY_LAYOUT)/12_checked.def)

$(RECOVERY_LAYOUT)/kelvin_aru.gds: $(RECOVERY_LAYOUT)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(RECOVERY_LAYOUT)/12_checked.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(RECOVERY_GDS_LEFS)) $(addprefix --gds ,$(RECOVERY_GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(RECOVERY_LAYOUT)/gds.log

$(RECOVERY_LAYOUT)/final.def: $(RECOVERY_LAYOUT)/12_checked.def
	cp $< $@

$(RECOVERY_LAYOUT)/final.gds: $(RECOVERY_LAYOUT)/kelvin_aru.gds
	cp $< $@

# Every endpoint in every mode and corner, timed on the extraction that matches sign-off's, keeps
# the stage's floor or its 1.2 slack where that was lower. The 1.2 endpoints are those of eco1-timing.
RECOVERY_SLACKS := $(foreach session,$(RECOVERY_SESSIONS),$(RECOVERY_TIMING)/eco2_$(session).tsv)

eco2-timing: $(RECOVERY_TIMING)/passed

define recovery_timing_session
$(RECOVERY_TIMING)/eco2_$(1).tsv: $(RECOVERY_LAYOUT)/12_checked.def $(RECOVERY_LAYOUT)/12_checked.spef \
        scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) CELL_FLAVORS="$(RECOVERY_FLAVORS)" \
	    DESIGN_IN=$(RECOVERY_LAYOUT)/12_checked.def SPEF_IN=$(RECOVERY_LAYOUT)/12_checked.spef SLACKS_OUT=$$@ \
	    THREADS=2 $(PNR_RUN) scripts/endpoint_slacks.tcl > $(RECOVERY_TIMING)/eco2_$(1).log 2>&1
	tail -1 $(RECOVERY_TIMING)/eco2_$(1).log
endef
$(foreach session,$(RECOVERY_SESSIONS),$(eval $(call recovery_timing_session,$(session))))

$(RECOVERY_TIMING)/passed: $(RECOVERY_SLACKS) $(foreach session,$(RECOVERY_SESSIONS),$(ECO_TIMING)/eco_$(session).tsv) \
        scripts/check_floors.py
	rm -f $@
	@status=0; \
	for session in $(RECOVERY_SESSIONS); do \
	    floor=$$([ $${session#*_} = ss ] && echo $(RECOVERY_SETUP_FLOOR) || echo $(RECOVERY_HOLD_FLOOR)); \
	    $(PYTHON) scripts/check_floors.py --session $$session --before $(ECO_TIMING)/eco_$$session.tsv \
	        --after $(RECOVERY_TIMING)/eco2_$$session.tsv --floor-ps $$floor \
	        --out $(RECOVERY_TIMING)/floors_$$session.txt || status=1; \
	done; \
	test $$status -eq 0
	touch $@

# whole sign-off of the recovery layout
eco2-signoff: $(ECO)/synth/kelvin_aru.v $(RECOVERY_LAYOUT)/final.def $(RECOVERY_LAYOUT)/final.gds
	signoff run $(RECOVERY_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks and the hand-off views of the recovery layout
RECOVERY_CHECK_VARIABLES = FINAL_DEF=$(RECOVERY_LAYOUT)/final.def FINAL_GDS=$(RECOVERY_LAYOUT)/final.gds \
    FINAL_SPEF=$(RECOVERY_LAYOUT)/12_checked.spef FINAL_SPEF_DEF=$(RECOVERY_LAYOUT)/12_checked.def \
    SIGNOFF_RUN=$(BUILD)/signoff/kelvin_aru_eco2 CHECKS=$(RECOVERY)/checks HANDOFF=$(BUILD)/handoff \
    CELL_FLAVORS="$(RECOVERY_FLAVORS)"

eco2-checks:
	$(MAKE) --no-print-directory checks $(RECOVERY_CHECK_VARIABLES)

eco2-handoff:
	$(MAKE) --no-print-directory views $(RECOVERY_CHECK_VARIABLES)

handoff: eco2-handoff

# The recovery leaves the abstract and the bump view as release 1.1 has them.
eco2-abstract:
	cmp $(BUILD)/frozen/handoff/kelvin_aru.lef $(BUILD)/handoff/kelvin_aru.lef
	cmp $(BUILD)/frozen/handoff/kelvin_aru.bumps $(BUILD)/handoff/kelvin_aru.bumps
	@echo "eco2-abstract: the LEF and the bump view equal those of the frozen layout"

# Workload power by group before and after the recovery, from the two ECOs' whole sign-off runs
RECOVERY_POWER := $(RECOVERY)/power

eco2-power:
	@mkdir -p $(RECOVERY_POWER)
	for run in kelvin_aru_eco1 kelvin_aru_eco2; do \
	    SIGNOFF_RUN=$(BUILD)/signoff/$$run POWER_OUT=$(RECOVERY_POWER)/$$run.tsv \
	        $(EXTRACT_RUN) scripts/power_groups.tcl > $(RECOVERY_POWER)/$$run.log 2>&1 || exit 1; \
	    tail -1 $(RECOVERY_POWER)/$$run.log; \
	done
	$(PYTHON) scripts/power_breakdown.py --limits signoff/kelvin_aru.limits.toml \
	    --def $(RECOVERY_LAYOUT)/final.def --lef $(CELL_LEFS) \
	    --clock-cells $(RECOVERY_LAYOUT)/clock_cells.txt \
	    --before $(RECOVERY_POWER)/kelvin_aru_eco1.tsv --after $(RECOVERY_POWER)/kelvin_aru_eco2.tsv \
	    --report-before $(BUILD)/signoff/kelvin_aru_eco1/report.json \
	    --report-after $(BUILD)/signoff/kelvin_aru_eco2/report.json --out $(RECOVERY_POWER)/breakdown.txt

# the recovery configuration's design and bench checks, for CI
eco2-function: $(ECO)/design.json
	signoff validate $(RECOVERY_CONFIG)
	signoff run $(RECOVERY_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-eco2-function

# picture of the recovery layout's cells by threshold flavour, for runs/
eco2-picture: $(RECOVERY_LAYOUT)/final.def
	$(KLAYOUT_PYTHON) scripts/draw_flavors.py --def $(RECOVERY_LAYOUT)/final.def \
	    --lef $(CELL_LEFS) --run $(RUN_NAME) --png runs/flavours.png
