# Compact derivative (release 1.8)

COMPACT := $(BUILD)/compact
COMPACT_LAYOUT := $(COMPACT)/layout
COMPACT_CONFIG := signoff/kelvin_aru_compact.toml
COMPACT_GRADE_TCL := flow/grades/compact.tcl
COMPACT_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_compact
COMPACT_THREADS := 6
COMPACT_GRADE_FILES := flow/grades/spares.tcl flow/grades/compact_bumps.csv
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) DESIGN_JSON=$(COMPACT_DESIGN) \
               GRADE_TCL=$(COMPACT_GRADE_TCL) GRADE_FILES="$(COMPACT_GRADE_FILES)" THREADS=$(COMPACT_THREADS)

.PHONY: compact compact-synth compact-place compact-cts compact-groute compact-route compact-signoff \
        compact-checks compact-handoff compact-chain compact-function compact-floorplan compact-worst-paths \
        compact-clock-table compact-picture compact-release spare-table compact-bench compact-mutants compact-sweep

# The project's checks and views read the derivative's layout, its whole sign-off run, its settings
# and bump table, hold its starting utilization to at least 60%, check the spare cells and write
# their table beside the views.
COMPACT_SETTINGS := flow/settings.tcl $(COMPACT_GRADE_TCL)
COMPACT_CHECK_VARIABLES = SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) HANDOFF=$(COMPACT)/handoff \
    UTILIZATION_FLAGS="--target-pct 60 --at-least" FLOOR_SETTINGS="$(COMPACT_SETTINGS)" \
    BUMP_TABLE=flow/grades/compact_bumps.csv EXTRA_CHECKS=spare-table \
    EXTRA_VIEWS=$(COMPACT)/handoff/kelvin_aru_spares.tsv

compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

# placed timing, for judging a change at placement
compact-place: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place timing

compact-cts: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) cts

compact-groute: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/8_groute.odb

compact-route: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) route

compact: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.gds final-timing

# whole sign-off of the derivative, whose frozen check starts from the 1.1 layout
compact-signoff: compact $(LAYOUT)/final.def
	signoff run $(COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

compact-checks: compact
	$(COMPACT_MAKE) checks $(COMPACT_CHECK_VARIABLES)

compact-handoff: compact
	$(COMPACT_MAKE) views $(COMPACT_CHECK_VARIABLES)

compact-worst-paths: compact
	$(COMPACT_MAKE) worst-paths $(COMPACT_CHECK_VARIABLES) RUN_NAME=$(RUN_NAME)

compact-clock-table: compact
	$(COMPACT_MAKE) clock-table $(COMPACT_CHECK_VARIABLES) CLOCK_TABLE=doc/clock_arrival_compact.rst RUN_NAME=$(RUN_NAME)

# floorplan and scan targets held against the derivative's placed design
compact-floorplan: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_LAYOUT)/6_dplace.def --netlist $(COMPACT_LAYOUT)/6_dplace.v \
	    --bumps flow/grades/compact_bumps.csv $(addprefix --settings ,$(COMPACT_SETTINGS))

# The derivative's part of make signoff once the 1.1 layout is built: sign-off, checks and views
compact-chain:
	status=0; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	exit $$status

# the derivative's configuration, design and bench checks, for CI
compact-function: $(COMPACT_DESIGN)
	signoff validate $(COMPACT_CONFIG)
	signoff run $(COMPACT_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-compact-function

# The release run applies the release bars to the derivative on the same build, in a folder of
# its own so that the whole run's reports stay for the views.
compact-release: compact $(LAYOUT)/final.def
	signoff run $(COMPACT_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-compact

# picture of the derivative's cells by unit
compact-picture: $(COMPACT_LAYOUT)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(COMPACT_LAYOUT)/final.def RUN_NAME=$(RUN_NAME)

# The spare cells: every group whole, every input tied, every spare flop on a core chain
# (scripts/spare_table.py); the table goes with the views.
SPARE_INPUTS = $(FINAL_DEF) $(SCAN_CHAINS) scripts/spare_table.py flow/grades/spares.tcl

# A revision names the spare cells that it uses (SPARE_USED).
SPARE_USED ?=
SPARE_FLAGS = $(if $(SPARE_USED),--used $(SPARE_USED))

spare-table: $(SPARE_INPUTS) $(SPARE_USED)
	$(PYTHON) scripts/spare_table.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) $(SPARE_FLAGS)

$(HANDOFF)/kelvin_aru_spares.tsv: $(SPARE_INPUTS) $(SPARE_USED)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) $(SPARE_FLAGS) --out $@

# the derivative's benches
# Unit benches (the halt cause bench among them), the admission bench at both lane counts with its
# listed misses, the port-level benches of the two mends, and the top-level runs in both simulators
compact-bench: $(COMPACT_DESIGN)
	bash $(COMPACT_SOURCE)/src/tests/unit/run_infra.sh
	UNIT_LANES="16 8" UNIT_MISSES=eco/unit/misses.tsv bash eco/unit/run.sh $(COMPACT_SOURCE)/src $(COMPACT)/unit
	bash eco/unit/run_top.sh $(COMPACT_SOURCE)/src $(COMPACT)/top
	bash $(COMPACT_SOURCE)/src/tests/bench/run.sh
	$(MAKE) --no-print-directory bench-sim DESIGN_JSON=$(COMPACT_DESIGN) BUILD=$(COMPACT)

# Every mutant of the halt cause logic must fail a run of the derivative's benches.
compact-mutants: $(COMPACT_DESIGN)
	MUTANT_DIR=$(COMPACT)/mutants JOBS=4 bash eco/mutate_halt_cause.sh $(COMPACT_SOURCE)/src

# back-pressure sweep on the derivative's copy at both lane counts
compact-sweep: $(COMPACT_DESIGN)
	cd $(COMPACT_SOURCE)/src && bash tests/bench/sweep.sh $(SWEEP_SEEDS)
