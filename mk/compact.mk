# Compact derivative (release 1.5)

COMPACT := $(BUILD)/compact
COMPACT_LAYOUT := $(COMPACT)/layout
COMPACT_CONFIG := signoff/kelvin_aru_compact.toml
COMPACT_GRADE_TCL := flow/grades/compact.tcl
COMPACT_SIGNOFF_RUN := $(BUILD)/signoff/kelvin_aru_compact
COMPACT_THREADS := 6
COMPACT_GRADE_FILES := flow/grades/spares.tcl flow/grades/compact_bumps.csv
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) DESIGN_JSON=$(ECO)/design.json \
               GRADE_TCL=$(COMPACT_GRADE_TCL) GRADE_FILES="$(COMPACT_GRADE_FILES)" THREADS=$(COMPACT_THREADS)

.PHONY: compact compact-synth compact-synth-same compact-place compact-cts compact-groute compact-route compact-signoff \
        compact-checks compact-handoff compact-chain compact-function compact-floorplan compact-worst-paths \
        compact-clock-table compact-picture compact-release spare-table

# The project's checks and views read the derivative's layout, its whole sign-off run, its settings
# and bump table, hold its starting utilization to at least 60%, check the spare cells and write
# their table beside the views.
COMPACT_SETTINGS := flow/settings.tcl $(COMPACT_GRADE_TCL)
COMPACT_CHECK_VARIABLES = SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) HANDOFF=$(COMPACT)/handoff \
    UTILIZATION_FLAGS="--target-pct 60 --at-least" FLOOR_SETTINGS="$(COMPACT_SETTINGS)" \
    BUMP_TABLE=flow/grades/compact_bumps.csv EXTRA_CHECKS=spare-table \
    EXTRA_VIEWS=$(COMPACT)/handoff/kelvin_aru_spares.tsv

compact-synth: $(ECO)/design.json
	$(COMPACT_MAKE) synth

# The derivative's synthesis is release 1.2's: same script, sources and period.
compact-synth-same: compact-synth eco1-synth
	cmp $(ECO)/synth/kelvin_aru.v $(COMPACT)/synth/kelvin_aru.v
	@echo "compact-synth-same: the derivative's netlist equals the 1.2 synthesis"

# placed timing, for judging a change at placement
compact-place: $(ECO)/design.json
	$(COMPACT_MAKE) place timing

compact-cts: $(ECO)/design.json
	$(COMPACT_MAKE) cts

compact-groute: $(ECO)/design.json
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/8_groute.odb

compact-route: $(ECO)/design.json
	$(COMPACT_MAKE) route

compact: $(ECO)/design.json
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.gds final-timing

# whole sign-off of the derivative, whose frozen check starts from the 1.2 layout
compact-signoff: compact $(ECO_LAYOUT)/final.def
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
compact-floorplan: $(ECO)/design.json
	$(COMPACT_MAKE) place
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_LAYOUT)/6_dplace.def --netlist $(COMPACT_LAYOUT)/6_dplace.v \
	    --bumps flow/grades/compact_bumps.csv $(addprefix --settings ,$(COMPACT_SETTINGS))

# The derivative's part of make signoff once the 1.2 layout is built: sign-off, checks and views
compact-chain:
	status=0; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	exit $$status

# the derivative's configuration, design and bench checks, for CI
compact-function: $(ECO)/design.json
	signoff validate $(COMPACT_CONFIG)
	signoff run $(COMPACT_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-compact-function

# The release run of release 1.5 applies the release bars to the derivative on the same build, in
# a folder of its own so that the whole run's reports stay for the views.
compact-release: compact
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
