# 1.0 GHz block (release 1.8)

# The block is laid out afresh from its copy with the flow of release 1.1 and a second hold round.
BLOCK := $(BUILD)/block
BLOCK_LAYOUT := $(BLOCK)/layout
BLOCK_CONFIG := signoff/kelvin_aru_block.toml
BLOCK_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_block
BLOCK_THREADS := 8
BLOCK_GRADE_TCL := flow/grades/block.tcl
BLOCK_MAKE = $(MAKE) --no-print-directory BUILD=$(BLOCK) DESIGN_JSON=$(BLOCK_DESIGN) GRADE_TCL=$(BLOCK_GRADE_TCL) \
             THREADS=$(BLOCK_THREADS)
BLOCK_CHECK_VARIABLES = SIGNOFF_RUN=$(BLOCK_SIGNOFF_RUN) HANDOFF=$(BLOCK)/handoff

.PHONY: block block-synth block-place block-cts block-route block-timing block-signoff block-checks block-handoff \
        block-function block-worst-paths block-picture block-release block-early

block-synth: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) synth

block-place: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) place timing

block-cts: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) cts

block-route: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) route

block: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) $(BLOCK_LAYOUT)/final.def $(BLOCK_LAYOUT)/final.gds final-timing

block-signoff: block $(LAYOUT)/final.def
	signoff run $(BLOCK_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

block-checks: block
	$(BLOCK_MAKE) checks $(BLOCK_CHECK_VARIABLES)

block-handoff: block
	$(BLOCK_MAKE) views $(BLOCK_CHECK_VARIABLES)

block-worst-paths: block
	$(BLOCK_MAKE) worst-paths $(BLOCK_CHECK_VARIABLES) RUN_NAME=$(RUN_NAME)

block-function: $(BLOCK_DESIGN)
	signoff validate $(BLOCK_CONFIG)
	signoff run $(BLOCK_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-block-function

block-early: $(BLOCK_DESIGN)
	$(BLOCK_MAKE) $(BLOCK_LAYOUT)/6_dplace.def
	signoff run $(BLOCK_CONFIG) --early $(BLOCK_LAYOUT)/6_dplace.def --out $(BUILD)/signoff-block-early

block-release: block $(LAYOUT)/final.def
	signoff run $(BLOCK_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-block

block-picture: $(BLOCK_LAYOUT)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(BLOCK_LAYOUT)/final.def RUN_NAME=$(RUN_NAME)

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
