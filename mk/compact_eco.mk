# Halt cause ECO on the compact derivative (release 1.6)

CECO := $(BUILD)/compact_eco
CECO_SOURCE := $(CECO)/src
CECO_LAYOUT := $(CECO)/metal
CECO_PATCHES := eco/counter_clear.patch eco/halt_cause.patch eco/halt_cause_bench.patch
CECO_CONFIG := signoff/kelvin_aru_compact_eco.toml
CECO_RTL := $(addprefix $(CECO_SOURCE)/,$(RTL_FILES))
CECO_START := $(COMPACT_LAYOUT)/9_eco.odb
CECO_SCRIPTS := eco/halt_cause.tcl eco/spare_patch.tcl $(ECO_ROUTE_SETUP)
CECO_TERMS := $(CECO)/terms.tsv
CECO_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_compact_eco
CECO_MAKE = $(MAKE) --no-print-directory BUILD=$(CECO) DESIGN_JSON=$(CECO)/design.json \
            GRADE_TCL=$(COMPACT_GRADE_TCL) GRADE_FILES="$(COMPACT_GRADE_FILES)" THREADS=$(COMPACT_THREADS)

.PHONY: compact-eco compact-eco-source compact-eco-synth compact-eco-terms compact-eco-layout compact-eco-bench \
        compact-eco-mutants compact-eco-function compact-eco-signoff compact-eco-checks compact-eco-handoff \
        compact-eco-masks compact-eco-abstract compact-eco-picture compact-eco-chain compact-eco-release

compact-eco: compact-eco-bench compact-eco-mutants $(CECO_LAYOUT)/final.def $(CECO_LAYOUT)/final.gds compact-eco-masks

# patched copy of the sources
# The copy takes the counter clear patch of release 1.2, the halt cause patch and its benches.
compact-eco-source: $(CECO)/design.json

$(CECO)/source.sha256: FORCE
	$(call record_inputs,,$(CECO_PATCHES) design.json scripts/eco_design.py $(RTL_FILES) eco/bench_misses.tsv \
	    $(wildcard rtl/models/*.sv tb/*.sv tests/unit/* tests/bench/*))

$(CECO)/design.json: $(CECO)/source.sha256
	rm -rf $(CECO_SOURCE)
	mkdir -p $(CECO_SOURCE)/tests
	cp -r rtl tb design.json $(CECO_SOURCE)/
	cp -r tests/unit tests/bench $(CECO_SOURCE)/tests/
	for patch in $(CECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(CECO_SOURCE) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(CECO_SOURCE)/design.json --prefix $(CECO_SOURCE) --out $@

# synthesis of the patched copy with the frozen script, for sign-off's equivalence check
compact-eco-synth: $(CECO)/synth/kelvin_aru.v

$(CECO)/synth/inputs.sha256: FORCE $(CECO)/design.json
	$(call record_inputs,LANES=$(LANES),tools/synth.tcl tools/flow.mk $(CECO_RTL) $(SDC_FUNC))

$(CECO)/synth/kelvin_aru.v: $(CECO)/synth/inputs.sha256
	rm -rf $(CECO)/synth/stages
	SYNTH_DIR=$(CECO)/synth RTL_FILES="$(CECO_RTL)" LIBERTY="$(LIBERTY)" \
	    $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(CECO)/synth/synth.log

# nets of the halt terms, the reset and the read values, found by their function in the start
compact-eco-terms: $(CECO_TERMS)

$(CECO)/terms.sha256: FORCE
	$(call record_inputs,,eco/find_terms.py $(COMPACT_LAYOUT)/9_eco.def)

$(CECO_TERMS): $(CECO)/terms.sha256
	$(PYTHON) eco/find_terms.py --def $(COMPACT_LAYOUT)/9_eco.def --liberty $(LIBERTY) --out $@

# the patch on the derivative's routed database, in metal only
compact-eco-layout: $(CECO_LAYOUT)/final.def $(CECO_LAYOUT)/final.gds

$(CECO_LAYOUT)/10_halt.sha256: FORCE $(CECO_START) $(CECO_TERMS)
	$(call record_inputs,,$(CECO_SCRIPTS) $(FLOW_SHARED) $(COMPACT_GRADE_TCL) $(COMPACT_GRADE_FILES) $(SDC_FUNC) \
	    $(CECO_START) $(COMPACT_LAYOUT)/9_eco.spef $(CECO_TERMS))

# Run the stage on 8 threads wherever make is called from, so that its route repeats exactly.
$(CECO_LAYOUT)/10_halt.odb $(CECO_LAYOUT)/10_halt.def: private override THREADS = 8

$(CECO_LAYOUT)/10_halt.odb $(CECO_LAYOUT)/10_halt.def &: $(CECO_LAYOUT)/10_halt.sha256
	BUILD_DIR=$(CECO) GRADE_TCL=$(COMPACT_GRADE_TCL) ODB_IN=$(CECO_START) ODB_OUT=$(CECO_LAYOUT)/10_halt.odb \
	    SPEF_IN=$(COMPACT_LAYOUT)/9_eco.spef TERMS_IN=$(CECO_TERMS) \
	    $(PNR_RUN) eco/halt_cause.tcl 2>&1 | tee $(CECO_LAYOUT)/10_halt.log
	test -s $(CECO_LAYOUT)/10_halt.odb
	test -s $(CECO_LAYOUT)/10_halt.def

$(CECO_LAYOUT)/10_halt_spef.sha256: FORCE $(CECO_LAYOUT)/10_halt.def
	$(call record_inputs,$(EXTRACT_RUN),$(EXTRACT_TCL) $(FLOW_SHARED) $(CECO_LAYOUT)/10_halt.def)

$(CECO_LAYOUT)/10_halt.spef: $(CECO_LAYOUT)/10_halt_spef.sha256
	BUILD_DIR=$(CECO) DEF_IN=$(CECO_LAYOUT)/10_halt.def SPEF_OUT=$@ $(EXTRACT_RUN) $(EXTRACT_TCL) 2>&1 | \
	    tee $(CECO_LAYOUT)/10_extract.log
	test -s $@

$(CECO_LAYOUT)/gds.sha256: FORCE $(CECO_LAYOUT)/10_halt.def
	$(call record_inputs,,scripts/stream_gds.py $(CECO_LAYOUT)/10_halt.def)

$(CECO_LAYOUT)/kelvin_aru.gds: $(CECO_LAYOUT)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(CECO_LAYOUT)/10_halt.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --black-box fakeram_256x64 --black-box fakeram7_128x64 --top kelvin_aru --out $@ \
	    2>&1 | tee $(CECO_LAYOUT)/gds.log

$(CECO_LAYOUT)/final.def: $(CECO_LAYOUT)/10_halt.def
	cp $< $@

$(CECO_LAYOUT)/final.gds: $(CECO_LAYOUT)/kelvin_aru.gds
	cp $< $@

# Endpoint timing of the revision against release 1.5's derivative, every endpoint in both modes
# at SS and FF on the sign-off extractor's parasitics. An endpoint that loses more than 1 ps must
# have its worst path through a patch net; the patch's own endpoints keep positive setup and the
# revision's 9 ps of hold.
CECO_TIMING := $(CECO)/timing
CECO_HOLD_MARGIN := 9
CECO_PATCH_TABLE := $(CECO_LAYOUT)/patch_registers.tsv
CECO_PATCH_CELLS = $(shell awk -F'\t' '!/^\#/ {print $$1}' $(CECO_LAYOUT)/used_spares.tsv 2>/dev/null)
CECO_SLACKS := $(foreach session,$(ECO_SESSIONS),$(CECO_TIMING)/start_$(session).tsv $(CECO_TIMING)/eco_$(session).tsv)

compact-eco-timing: $(CECO_TIMING)/passed

define ceco_timing_session
$(CECO_TIMING)/start_$(1).tsv: $(COMPACT_LAYOUT)/9_eco.def $(COMPACT_LAYOUT)/9_eco.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) DESIGN_IN=$(COMPACT_LAYOUT)/9_eco.def \
	    SPEF_IN=$(COMPACT_LAYOUT)/9_eco.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(CECO_TIMING)/start_$(1).log 2>&1
	tail -1 $(CECO_TIMING)/start_$(1).log

$(CECO_TIMING)/eco_$(1).tsv: $(CECO_LAYOUT)/10_halt.def $(CECO_LAYOUT)/10_halt.spef scripts/endpoint_slacks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) DESIGN_IN=$(CECO_LAYOUT)/10_halt.def \
	    SPEF_IN=$(CECO_LAYOUT)/10_halt.spef SLACKS_OUT=$$@ THREADS=2 \
	    $(PNR_RUN) scripts/endpoint_slacks.tcl > $(CECO_TIMING)/eco_$(1).log 2>&1
	tail -1 $(CECO_TIMING)/eco_$(1).log
endef
$(foreach session,$(ECO_SESSIONS),$(eval $(call ceco_timing_session,$(session))))

$(CECO_TIMING)/passed: $(CECO_SLACKS) $(CECO_PATCH_TABLE) scripts/compare_slacks.py scripts/patch_paths.tcl eco/new_paths.tcl
	rm -f $@
	@status=0; \
	for session in $(ECO_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    least=$$([ $$corner = ss ] && echo 0 || echo $(CECO_HOLD_MARGIN)); \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(CECO_TIMING)/start_$$session.tsv \
	        --after $(CECO_TIMING)/eco_$$session.tsv --patch $(CECO_PATCH_TABLE) --patch-slack-ps $$least \
	        --candidates $(CECO_TIMING)/candidates_$$session.txt || exit 1; \
	    if [ -s $(CECO_TIMING)/candidates_$$session.txt ]; then \
	        MODE=$$mode CORNER=$$corner DESIGN_IN=$(CECO_LAYOUT)/10_halt.def SPEF_IN=$(CECO_LAYOUT)/10_halt.spef \
	            ENDPOINTS_IN=$(CECO_TIMING)/candidates_$$session.txt PATHS_OUT=$(CECO_TIMING)/paths_$$session.tsv \
	            PATCH_CELLS='$(CECO_PATCH_CELLS)' THREADS=2 \
	            $(PNR_RUN) scripts/patch_paths.tcl > $(CECO_TIMING)/paths_$$session.log 2>&1 || exit 1; \
	    else \
	        : > $(CECO_TIMING)/paths_$$session.tsv; \
	    fi; \
	    $(PYTHON) scripts/compare_slacks.py --session $$session --before $(CECO_TIMING)/start_$$session.tsv \
	        --after $(CECO_TIMING)/eco_$$session.tsv --patch $(CECO_PATCH_TABLE) --patch-slack-ps $$least \
	        --candidates $(CECO_TIMING)/candidates_$$session.txt --paths $(CECO_TIMING)/paths_$$session.tsv \
	        --out $(CECO_TIMING)/compare_$$session.txt || status=1; \
	    grep '^patch' $(CECO_TIMING)/compare_$$session.txt; \
	    MODE=$$mode CORNER=$$corner BUILD_DIR=$(CECO) DESIGN_IN=$(CECO_LAYOUT)/10_halt.def \
	        SPEF_IN=$(CECO_LAYOUT)/10_halt.spef PATCH_TABLE=$(CECO_PATCH_TABLE) PATHS_OUT=$(CECO_TIMING)/new_$$session.tsv \
	        THREADS=2 $(PNR_RUN) eco/new_paths.tcl > $(CECO_TIMING)/new_$$session.log 2>&1 || status=1; \
	    grep '^new_paths:' $(CECO_TIMING)/new_$$session.log || status=1; \
	done; \
	test $$status -eq 0
	touch $@

# The layers that the revision changes, against release 1.5's derivative: routing metals and vias
# only
MASK_BEFORE ?= $(COMPACT_LAYOUT)/final.gds
MASK_LIST_INPUTS = scripts/mask_list.py $(MASK_BEFORE) $(FINAL_GDS)
MASK_LIST_COMMAND = $(KLAYOUT_PYTHON) scripts/mask_list.py --before $(MASK_BEFORE) --after $(FINAL_GDS) --top kelvin_aru \
    --lyp $(ASAP7)/KLayout/asap7.lyp

compact-eco-masks: $(CECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory mask-list FINAL_GDS=$(CECO_LAYOUT)/final.gds

mask-list: $(MASK_LIST_INPUTS)
	$(MASK_LIST_COMMAND)

$(HANDOFF)/kelvin_aru_masks.tsv: $(MASK_LIST_INPUTS)
	@mkdir -p $(@D)
	$(MASK_LIST_COMMAND) --out $@

# patched benches and mutants of the new logic
# The four-state runs listed in eco/bench_misses.tsv fail and are printed as listed misses.
compact-eco-bench: $(CECO)/design.json
	bash $(CECO_SOURCE)/tests/unit/run_infra.sh
	bash $(CECO_SOURCE)/tests/bench/run.sh
	$(MAKE) --no-print-directory bench-sim DESIGN_JSON=$(CECO)/design.json BUILD=$(CECO) BENCH_MISSES=eco/bench_misses.tsv

compact-eco-mutants: $(CECO)/design.json
	MUTANT_DIR=$(CECO)/mutants JOBS=4 bash eco/mutate_halt_cause.sh $(CECO_SOURCE)

# the revision's configuration, design and bench checks, for CI
compact-eco-function: $(CECO)/design.json
	signoff validate $(CECO_CONFIG)
	signoff run $(CECO_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-compact-eco-function

# whole sign-off of the revision, whose frozen check starts from release 1.5's derivative
compact-eco-signoff: $(CECO)/synth/kelvin_aru.v $(CECO_LAYOUT)/final.def $(CECO_LAYOUT)/final.gds compact
	signoff run $(CECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks and views of the revision: those of the derivative, with the used spares
# named in the spare table, and the mask list
# The revision's layout stands outside the build's layout folder, so that the sub-make finds no
# rule that would lay out the patched synthesis afresh in its place.
CECO_CHECK_VARIABLES = SIGNOFF_RUN=$(CECO_SIGNOFF_RUN) HANDOFF=$(CECO)/handoff \
    FINAL_DEF=$(CECO_LAYOUT)/final.def FINAL_GDS=$(CECO_LAYOUT)/final.gds \
    FINAL_SPEF=$(CECO_LAYOUT)/10_halt.spef FINAL_SPEF_DEF=$(CECO_LAYOUT)/10_halt.def \
    START_DEF=$(COMPACT_LAYOUT)/3_scan.def SCAN_CHAINS=$(COMPACT_LAYOUT)/scan_chains_ordered.txt \
    UTILIZATION_FLAGS="--target-pct 60 --at-least" FLOOR_SETTINGS="$(COMPACT_SETTINGS)" \
    BUMP_TABLE=flow/grades/compact_bumps.csv EXTRA_CHECKS="spare-table mask-list" \
    SPARE_USED=$(CECO_LAYOUT)/used_spares.tsv MASK_BEFORE=$(COMPACT_LAYOUT)/final.gds \
    EXTRA_VIEWS="$(CECO)/handoff/kelvin_aru_spares.tsv $(CECO)/handoff/kelvin_aru_masks.tsv"

compact-eco-checks: compact-eco-layout
	$(CECO_MAKE) checks $(CECO_CHECK_VARIABLES)

compact-eco-handoff: compact-eco-layout
	$(CECO_MAKE) views $(CECO_CHECK_VARIABLES)

# A revision in metal keeps the derivative's abstract and bump view.
compact-eco-abstract:
	cmp $(COMPACT)/handoff/kelvin_aru.lef $(CECO)/handoff/kelvin_aru.lef
	cmp $(COMPACT)/handoff/kelvin_aru.bumps $(CECO)/handoff/kelvin_aru.bumps
	@echo "compact-eco-abstract: the LEF and the bump view equal those of release 1.5's derivative"

compact-eco-chain:
	status=0; \
	$(MAKE) --no-print-directory compact-eco-signoff || status=1; \
	for target in compact-eco-checks compact-eco-handoff compact-eco-abstract; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The release run of release 1.6 applies the release bars to the revision, in a folder of its own.
compact-eco-release: compact-eco-layout
	signoff run $(CECO_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-compact-eco

# picture of the revision, with the used spares marked
compact-eco-picture: $(CECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(CECO_LAYOUT)/final.def RUN_NAME=$(RUN_NAME) \
	    PICTURE_MARK=$(CECO_LAYOUT)/used_spares.tsv
