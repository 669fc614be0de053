# ECO 1: an increment in the cycle of a clearing write is counted (release 1.2)

ECO := $(BUILD)/eco1
ECO_SOURCE := $(ECO)/src
ECO_LAYOUT := $(ECO)/layout
ECO_PATCH := eco/counter_clear.patch
ECO_TABLE := eco/counter_clear.tsv
ECO_CONFIG := signoff/kelvin_aru_eco1.toml
ECO_SCRIPTS := eco/patch.tcl eco/netlist.tcl eco/counter_clear.tcl $(ECO_ROUTE_SETUP)
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_REGISTERS = $(shell awk -F'\t' 'NF == 4 && !/^\#/ {sub(/\$$.*/, "", $$2); print $$2}' $(ECO_TABLE))
ECO_SESSIONS := func_ss func_ff shift_ss shift_ff
ECO_HOLD_MARGIN := 9

.PHONY: eco1 eco1-source eco1-synth eco1-logic eco1-netlist eco1-layout eco1-timing eco1-bench eco1-mutants \
        eco1-function eco1-signoff eco1-checks eco1-handoff eco1-abstract eco1-picture

eco1: eco1-bench eco1-mutants eco1-logic eco1-netlist eco1-timing $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds

# patched copy of the sources
# The copy holds the RTL, the testbenches and design.json, with the patch applied. Its own
# design.json points sign-off at the copy.
eco1-source: $(ECO)/design.json

$(ECO)/source.sha256: FORCE
	$(call record_inputs,,$(ECO_PATCH) design.json scripts/eco_design.py $(RTL_FILES) \
	    $(wildcard rtl/models/*.sv tb/*.sv tests/unit/* tests/bench/*))

$(ECO)/design.json: $(ECO)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb design.json $(ECO_SOURCE)/
	cp -r tests/unit tests/bench $(ECO_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SOURCE)/design.json --prefix $(ECO_SOURCE) --out $@

# synthesis of the patched copy with the frozen script
eco1-synth: $(ECO)/synth/kelvin_aru.v

$(ECO)/synth/inputs.sha256: FORCE $(ECO)/design.json
	$(call record_inputs,LANES=$(LANES),tools/synth.tcl tools/flow.mk $(ECO_RTL) $(SDC_FUNC))

$(ECO)/synth/kelvin_aru.v: $(ECO)/synth/inputs.sha256
	rm -rf $(ECO)/synth/stages
	SYNTH_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL)" LIBERTY="$(LIBERTY)" \
	    $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(ECO)/synth/synth.log

# registers that the change reaches
# With the patch table's registers cut free in both, the frozen and the patched synthesis are
# equal at every other register and output. Without the cut they differ at exactly those.
eco1-logic: $(ECO)/logic/passed

$(ECO)/logic/inputs.sha256: FORCE $(NETLIST) $(ECO)/synth/kelvin_aru.v
	$(call record_inputs,,$(EQ_PAIR_INPUTS) $(ECO_TABLE) scripts/cut_registers.py $(NETLIST) $(ECO)/synth/kelvin_aru.v)

$(ECO)/logic/passed: $(ECO)/logic/inputs.sha256
	rm -f $@
	rm -rf $(ECO)/logic/cut $(ECO)/logic/whole
	mkdir -p $(ECO)/logic/cut/in $(ECO)/logic/whole/in
	$(PYTHON) scripts/cut_registers.py --netlist $(NETLIST) --out $(ECO)/logic/cut/in/golden.v \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)')
	$(PYTHON) scripts/cut_registers.py --netlist $(ECO)/synth/kelvin_aru.v --out $(ECO)/logic/cut/in/candidate.v \
	    $(foreach register,$(ECO_REGISTERS),--register '$(register)')
	$(call eq_pair_prepare,$(ECO)/logic/cut,)
	$(call eq_prove,$(ECO)/logic/cut)
	cp $(NETLIST) $(ECO)/logic/whole/in/golden.v
	cp $(ECO)/synth/kelvin_aru.v $(ECO)/logic/whole/in/candidate.v
	$(call eq_pair_prepare,$(ECO)/logic/whole,)
	$(call eq_expect_difference,$(ECO)/logic/whole,$(ECO_REGISTERS))
	touch $@

# the patch on the frozen routed netlist, proved equal to the patched synthesis before any layout
eco1-netlist: $(ECO)/netlist/passed

$(ECO)/netlist/inputs.sha256: FORCE $(LAYOUT)/9_eco.odb $(ECO)/synth/kelvin_aru.v
	$(call record_inputs,,$(EQ_PAIR_INPUTS) $(ECO_SCRIPTS) $(ECO_TABLE) flow/settings.tcl $(LAYOUT)/9_eco.odb \
	    $(ECO)/synth/kelvin_aru.v)

$(ECO)/netlist/passed: $(ECO)/netlist/inputs.sha256
	rm -f $@
	rm -rf $(ECO)/netlist/in
	mkdir -p $(ECO)/netlist/in
	BUILD_DIR=$(ECO) ODB_IN=$(LAYOUT)/9_eco.odb NETLIST_OUT=$(ECO)/netlist/patched.v \
	    $(PNR_RUN) eco/netlist.tcl 2>&1 | tee $(ECO)/netlist/patch.log
	$(call eq_drop_scan_out,$(ECO)/synth/kelvin_aru.v,$(ECO)/netlist/in/golden.v)
	$(call eq_drop_scan_out,$(ECO)/netlist/patched.v,$(ECO)/netlist/in/candidate.v)
	$(call eq_pair_prepare,$(ECO)/netlist,scan_en: 0)
	$(call eq_prove,$(ECO)/netlist)
	touch $@

# ECO on the frozen routed database
eco1-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/10_eco1.sha256: FORCE $(LAYOUT)/9_eco.odb
	$(call record_inputs,,$(ECO_SCRIPTS) $(ECO_TABLE) $(LAYOUT_INPUTS) $(LAYOUT)/9_eco.odb)

$(ECO_LAYOUT)/10_eco1.odb $(ECO_LAYOUT)/10_eco1.def &: $(ECO_LAYOUT)/10_eco1.sha256
	BUILD_DIR=$(ECO) ODB_IN=$(LAYOUT)/9_eco.odb ODB_OUT=$(ECO_LAYOUT)/10_eco1.odb \
	    $(PNR_RUN) eco/counter_clear.tcl 2>&1 | tee $(ECO_LAYOUT)/10_eco1.log
	test -s $(ECO_LAYOUT)/10_eco1.odb
	test -s $(ECO_LAYOUT)/10_eco1.def

$(ECO_LAYOUT)/10_eco1_spef.sha256: FORCE $(ECO_LAYOUT)/10_eco1.def
	$(call record_inputs,$(EXTRACT_RUN),$(EXTRACT_TCL) $(LAYOUT_INPUTS) $(ECO_LAYOUT)/10_eco1.def)

$(ECO_LAYOUT)/10_eco1.spef: $(ECO_LAYOUT)/10_eco1_spef.sha256
	BUILD_DIR=$(ECO) DEF_IN=$(ECO_LAYOUT)/10_eco1.def SPEF_OUT=$@ $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | \
	    tee $(ECO_LAYOUT)/10_extract.log
	test -s $@

$(ECO_LAYOUT)/gds.sha256: FORCE $(ECO_LAYOUT)/10_eco1.def
	$(call record_inputs,,scripts/stream_gds.py $(ECO_LAYOUT)/10_eco1.def)

$(ECO_LAYOUT)/kelvin_aru.gds: $(ECO_LAYOUT)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO_LAYOUT)/10_eco1.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(ECO_LAYOUT)/gds.log

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/10_eco1.def
	cp $< $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/kelvin_aru.gds
	cp $< $@

# Endpoint timing of the ECO layout against the frozen one, on the sign-off extractor's parasitics.
# An endpoint that loses more than 1 ps must have its worst path through a patch net, and the
# patch's own endpoints keep positive setup slack and the ECO's hold margin.
ECO_TIMING := $(ECO)/timing
ECO_SLACKS := $(foreach session,$(ECO_SESSIONS),$(ECO_TIMING)/frozen_$(session).tsv $(ECO_TIMING)/eco_$(session).tsv)

eco1-timing: $(ECO_TIMING)/passed

define eco_timing_session
$(ECO_TIMING)/frozen_$(1).tsv: $(LAYOUT)/9_eco.def $(LAYOUT)/9_eco.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) DESIGN_IN=$(LAYOUT)/9_eco.def \
	    SPEF_IN=$(LAYOUT)/9_eco.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(ECO_TIMING)/frozen_$(1).log 2>&1
	tail -1 $(ECO_TIMING)/frozen_$(1).log

$(ECO_TIMING)/eco_$(1).tsv: $(ECO_LAYOUT)/10_eco1.def $(ECO_LAYOUT)/10_eco1.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) DESIGN_IN=$(ECO_LAYOUT)/10_eco1.def \
	    SPEF_IN=$(ECO_LAYOUT)/10_eco1.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(ECO_TIMING)/eco_$(1).log 2>&1
	tail -1 $(ECO_TIMING)/eco_$(1).log
endef
$(foreach session,$(ECO_SESSIONS),$(eval $(call eco_timing_session,$(session))))

$(ECO_TIMING)/passed: $(ECO_SLACKS) $(ECO_TABLE) scripts/compare_slacks.py scripts/patch_paths.tcl
	rm -f $@
	@status=0; \
	for session in $(ECO_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    least=$$([ $$corner = ss ] && echo 0 || echo $(ECO_HOLD_MARGIN)); \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(ECO_TIMING)/frozen_$$session.tsv \
	        --after $(ECO_TIMING)/eco_$$session.tsv --patch $(ECO_TABLE) --patch-slack-ps $$least \
	        --candidates $(ECO_TIMING)/candidates_$$session.txt || exit 1; \
	    if [ -s $(ECO_TIMING)/candidates_$$session.txt ]; then \
	        MODE=$$mode CORNER=$$corner DESIGN_IN=$(ECO_LAYOUT)/10_eco1.def SPEF_IN=$(ECO_LAYOUT)/10_eco1.spef \
	            ENDPOINTS_IN=$(ECO_TIMING)/candidates_$$session.txt PATHS_OUT=$(ECO_TIMING)/paths_$$session.tsv \
	            PATCH_CELLS='eco_clear_*' THREADS=2 \
	            $(PNR_RUN) scripts/patch_paths.tcl > $(ECO_TIMING)/paths_$$session.log 2>&1 || exit 1; \
	    else \
	        : > $(ECO_TIMING)/paths_$$session.tsv; \
	    fi; \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(ECO_TIMING)/frozen_$$session.tsv \
	        --after $(ECO_TIMING)/eco_$$session.tsv --patch $(ECO_TABLE) --patch-slack-ps $$least \
	        --candidates $(ECO_TIMING)/candidates_$$session.txt --strict --paths $(ECO_TIMING)/paths_$$session.tsv \
	        --out $(ECO_TIMING)/compare_$$session.txt || status=1; \
	done; \
	test $$status -eq 0
	touch $@

# patched testbenches: the unit benches of the copy, with the new counter runs
eco1-bench: $(ECO)/design.json
	bash $(ECO_SOURCE)/tests/unit/run_infra.sh

# Every mutant of the changed RTL lines must fail a run of the patched benches.
eco1-mutants: $(ECO)/design.json
	MUTANT_DIR=$(ECO)/mutants bash eco/mutate_counter_clear.sh $(ECO_SOURCE)

# the ECO configuration's design and bench checks, for CI
eco1-function: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-eco1-function

# picture of the ECO's cells and the registers that they join, for runs/
eco1-picture: $(ECO_LAYOUT)/final.def
	$(KLAYOUT_PYTHON) scripts/draw_eco.py --def $(ECO_LAYOUT)/final.def --lef $(CELL_LEFS) --table $(ECO_TABLE) \
	    --run $(RUN_NAME) --png runs/eco-cells.png

# whole sign-off of the ECO layout
eco1-signoff: $(ECO)/synth/kelvin_aru.v $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks and the hand-off views of the ECO layout
ECO_CHECK_VARIABLES = FINAL_DEF=$(ECO_LAYOUT)/final.def FINAL_GDS=$(ECO_LAYOUT)/final.gds \
    FINAL_SPEF=$(ECO_LAYOUT)/10_eco1.spef FINAL_SPEF_DEF=$(ECO_LAYOUT)/10_eco1.def \
    SIGNOFF_RUN=$(BUILD)/signoff/kelvin_aru_eco1 CHECKS=$(ECO)/checks HANDOFF=$(ECO)/handoff

eco1-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARIABLES)

eco1-handoff:
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARIABLES)

# The ECO leaves the abstract and the bump view as release 1.1 has them. The 1.1 views are those
# that make signoff writes into build/frozen/handoff.
eco1-abstract:
	cmp $(BUILD)/frozen/handoff/kelvin_aru.lef $(ECO)/handoff/kelvin_aru.lef
	cmp $(BUILD)/frozen/handoff/kelvin_aru.bumps $(ECO)/handoff/kelvin_aru.bumps
	@echo "eco1-abstract: the LEF and the bump view equal those of the frozen layout"
