# 1.1 GHz speed grade (release 1.8)

FAST := $(BUILD)/fast
FAST_LAYOUT := $(FAST)/layout
FAST_PERIOD_PS := 909
FAST_CONFIG := signoff/kelvin_aru_fast.toml
FAST_GRADE_TCL := flow/grades/fast.tcl
FAST_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_fast
# The grade's layout runs on 6 threads, pinned, since a stage repeats exactly only at the same
# count, and it leaves 8 of the machine's 15 cores to the block that make signoff lays out beside it.
FAST_THREADS := 6
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) DESIGN_JSON=$(BLOCK_DESIGN) \
            CLK_PERIOD_PS=$(FAST_PERIOD_PS) GRADE_TCL=$(FAST_GRADE_TCL) THREADS=$(FAST_THREADS)
# The project's checks and views read the grade's layout, its whole sign-off run and the constraints
# at its period, and write the views to a folder of their own.
# The grade starts at the utilization that its netlist gives on the frozen outline, not at 52%.
FAST_CHECK_VARIABLES = SIGNOFF_RUN=$(FAST_SIGNOFF_RUN) HANDOFF=$(FAST)/handoff UTILIZATION_FLAGS=--start-as-synthesized

.PHONY: fast fast-chain fast-synth fast-place fast-cts fast-route fast-timing fast-signoff fast-checks fast-handoff \
        fast-abstract fast-function fast-worst-paths fast-clock-table fast-picture fast-release

fast-synth: $(BLOCK_DESIGN)
	$(FAST_MAKE) synth

# placed timing, for judging a change at placement
fast-place: $(BLOCK_DESIGN)
	$(FAST_MAKE) place timing

fast-cts: $(BLOCK_DESIGN)
	$(FAST_MAKE) cts

fast-route: $(BLOCK_DESIGN)
	$(FAST_MAKE) route

# the routed grade with its last repairs, its GDS and the flow's routed timing
fast: $(BLOCK_DESIGN)
	$(FAST_MAKE) $(FAST_LAYOUT)/final.def $(FAST_LAYOUT)/final.gds final-timing

# whole sign-off of the grade, whose frozen check starts from the 1.1 layout
fast-signoff: fast $(LAYOUT)/final.def
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

fast-checks: fast
	$(FAST_MAKE) checks $(FAST_CHECK_VARIABLES)

fast-handoff: fast
	$(FAST_MAKE) views $(FAST_CHECK_VARIABLES)

fast-worst-paths: fast
	$(FAST_MAKE) worst-paths $(FAST_CHECK_VARIABLES) RUN_NAME=$(RUN_NAME)

# The grade's part of make signoff once the 1.1 layout is built: sign-off, checks and views, on
# the grade's threads
fast-chain:
	status=0; \
	$(MAKE) --no-print-directory fast-signoff THREADS=$(FAST_THREADS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory fast-handoff || status=1; \
	$(MAKE) --no-print-directory fast-abstract || status=1; \
	exit $$status

# the clock arrival table of the integration notes for the grade
fast-clock-table: fast
	$(FAST_MAKE) clock-table $(FAST_CHECK_VARIABLES) CLOCK_TABLE=doc/clock_arrival_fast.rst RUN_NAME=$(RUN_NAME)

# The grade has the block's abstract and bump view.
fast-abstract:
	cmp $(BLOCK)/handoff/kelvin_aru.lef $(FAST)/handoff/kelvin_aru.lef
	cmp $(BLOCK)/handoff/kelvin_aru.bumps $(FAST)/handoff/kelvin_aru.bumps
	@echo "fast-abstract: the LEF and the bump view equal the 1.0 GHz block's"

# the grade's configuration, design and bench checks, for CI
fast-function: $(BLOCK_DESIGN)
	signoff validate $(FAST_CONFIG)
	signoff run $(FAST_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-fast-function

# The release run applies the release bars to the grade on the same build, in a folder of its own
# so that the whole run's reports stay for the hand-off views.
fast-release: fast $(LAYOUT)/final.def
	signoff run $(FAST_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-fast

# picture of the grade's cells by unit, for the README
fast-picture: $(FAST_LAYOUT)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(FAST_LAYOUT)/final.def RUN_NAME=$(RUN_NAME)
