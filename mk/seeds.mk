# Seed sweeps of the bench tests
# A sweep fails on a failing seed that its list does not name, and on a listed seed that passes.
# The released benches read tests/bench/seed_misses.tsv, and the products' copies, whose bench
# patches fix the inject test's draw, eco/verdict_latency_seed_misses.tsv.

SEED_MISSES := tests/bench/seed_misses.tsv
COPY_SEED_MISSES := eco/verdict_latency_seed_misses.tsv
SWEEP_TEST ?= inject

.PHONY: seed-sweep inject-sweep special-sweep block-inject-sweep block-special-sweep compact-inject-sweep \
        compact-special-sweep

# released RTL
seed-sweep:
	SWEEP_LOGS=$(abspath $(BUILD))/seeds/$(SWEEP_TEST) bash tests/bench/seed_sweep.sh $(SWEEP_TEST) $(SWEEP_SEEDS) $(SEED_MISSES)

inject-sweep special-sweep: %-sweep:
	SWEEP_LOGS=$(abspath $(BUILD))/seeds/$* bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) $(SEED_MISSES)

# the block's and the grade's copy, and the derivative's
block-inject-sweep block-special-sweep: block-%-sweep: $(BLOCK_DESIGN)
	cd $(BLOCK_SOURCE)/src && SWEEP_LOGS=$(abspath $(BLOCK_SOURCE))/seeds/$* \
	    bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) $(abspath $(COPY_SEED_MISSES))

compact-inject-sweep compact-special-sweep: compact-%-sweep: $(COMPACT_DESIGN)
	cd $(COMPACT_SOURCE)/src && SWEEP_LOGS=$(abspath $(COMPACT_SOURCE))/seeds/$* \
	    bash tests/bench/seed_sweep.sh $* $(SWEEP_SEEDS) $(abspath $(COPY_SEED_MISSES))
