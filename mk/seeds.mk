# Seed sweeps of the bench tests
# A sweep fails on a failing seed that its list does not name, and on a listed seed that passes.
# The released benches read tests/bench/seed_misses.tsv and the latency copy its own list.

SEED_MISSES := tests/bench/seed_misses.tsv
ECO3_SEED_MISSES := eco/verdict_latency_seed_misses.tsv
SWEEP_TEST ?= inject

.PHONY: seed-sweep inject-sweep special-sweep eco3-seed-sweep eco3-inject-sweep eco3-special-sweep \
        eco1-inject-sweep eco1-special-sweep compact-eco-inject-sweep compact-eco-special-sweep

# released RTL
seed-sweep:
	SWEEP_LOGS=$(abspath $(BUILD))/seeds/$(SWEEP_TEST) bash tests/bench/seed_sweep.sh $(SWEEP_TEST) $(SWEEP_SEEDS) $(SEED_MISSES)

inject-sweep special-sweep: %-sweep:
	SWEEP_LOGS=$(abspath $(BUILD))/seeds/$* bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) $(SEED_MISSES)

# latency copy of release 1.7
eco3-seed-sweep: $(ECO3)/design.json
	cd $(ECO3_SOURCE) && SWEEP_LOGS=$(abspath $(ECO3))/seeds/$(SWEEP_TEST) \
	    bash tests/bench/seed_sweep.sh $(SWEEP_TEST) $(SWEEP_SEEDS) $(abspath $(ECO3_SEED_MISSES))

eco3-inject-sweep eco3-special-sweep: eco3-%-sweep: $(ECO3)/design.json
	cd $(ECO3_SOURCE) && SWEEP_LOGS=$(abspath $(ECO3))/seeds/$* \
	    bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) $(abspath $(ECO3_SEED_MISSES))

# other copies with the released bench
# The 1.1 GHz grade and the compact derivative run the copy of release 1.2, and the compact
# revision of release 1.6 its own copy.
eco1-inject-sweep eco1-special-sweep: eco1-%-sweep: $(ECO)/design.json
	cd $(ECO_SOURCE) && SWEEP_LOGS=$(abspath $(ECO))/seeds/$* \
	    bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) tests/bench/seed_misses.tsv

compact-eco-inject-sweep compact-eco-special-sweep: compact-eco-%-sweep: $(CECO)/design.json
	cd $(CECO_SOURCE) && SWEEP_LOGS=$(abspath $(CECO))/seeds/$* \
	    bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) tests/bench/seed_misses.tsv
