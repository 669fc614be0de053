# Patched copies of the sources (release 1.8)

# The block and the grade take the counter clear patch, the verdict latency fix and the APB
# answer mend with the latency benches. The derivative takes the halt cause patch as well, with a
# bench patch that joins the halt cause and latency benches.
BLOCK_PATCHES := eco/counter_clear.patch eco/verdict_latency.patch eco/apb_reset.patch eco/verdict_latency_bench.patch
COMPACT_PATCHES := eco/counter_clear.patch eco/halt_cause.patch eco/halt_cause_bench.patch eco/verdict_latency.patch \
                   eco/apb_reset.patch eco/compact_latency_bench.patch
BLOCK_SOURCE := $(BUILD)/source/block
COMPACT_SOURCE := $(BUILD)/source/compact
BLOCK_DESIGN := $(BLOCK_SOURCE)/design.json
COMPACT_DESIGN := $(COMPACT_SOURCE)/design.json

.PHONY: sources

sources: $(BLOCK_DESIGN) $(COMPACT_DESIGN)

define source_copy
$(1)/source.sha256: FORCE
	$$(call record_inputs,,$(2) design.json scripts/eco_design.py $$(RTL_FILES) \
	    $$(wildcard rtl/models/*.sv tb/*.sv tests/unit/* tests/bench/*))

$(1)/design.json: $(1)/source.sha256
	rm -rf $(1)/src
	mkdir -p $(1)/src/tests
	cp -r rtl tb design.json $(1)/src/
	cp -r tests/unit tests/bench $(1)/src/tests/
	for patch in $(2); do \
	    patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$patch || exit 1; \
	done
	$$(PYTHON) scripts/eco_design.py --design $(1)/src/design.json --prefix $(1)/src --out $$@
endef
$(eval $(call source_copy,$(BLOCK_SOURCE),$(BLOCK_PATCHES)))
$(eval $(call source_copy,$(COMPACT_SOURCE),$(COMPACT_PATCHES)))

# released copies, for the port-level benches of the two mends
# Each bench fails on the copies without its mend: the 1.0 GHz block of release 1.7.1, the
# function of release 1.2 that the grade of release 1.4 has, and the derivative's revision 1.6.
RELEASED_BLOCK_SOURCE := $(BUILD)/source/released_block
RELEASED_GRADE_SOURCE := $(BUILD)/source/released_grade
RELEASED_COMPACT_SOURCE := $(BUILD)/source/released_compact
$(eval $(call source_copy,$(RELEASED_BLOCK_SOURCE),eco/counter_clear.patch eco/verdict_latency.patch))
$(eval $(call source_copy,$(RELEASED_GRADE_SOURCE),eco/counter_clear.patch))
$(eval $(call source_copy,$(RELEASED_COMPACT_SOURCE),eco/counter_clear.patch eco/halt_cause.patch))

# The port-level benches fail on the released copies as listed, and pass on the products' copies
# (block-bench, compact-bench).
.PHONY: mend-tests

mend-tests: $(RELEASED_BLOCK_SOURCE)/design.json $(RELEASED_GRADE_SOURCE)/design.json $(RELEASED_COMPACT_SOURCE)/design.json
	status=0; \
	bash eco/unit/run_top.sh $(RELEASED_GRADE_SOURCE)/src $(BUILD)/mend/grade eco/unit/released_misses.tsv || status=1; \
	bash eco/unit/run_top.sh $(RELEASED_COMPACT_SOURCE)/src $(BUILD)/mend/compact eco/unit/released_misses.tsv || status=1; \
	bash eco/unit/run_top.sh $(RELEASED_BLOCK_SOURCE)/src $(BUILD)/mend/block eco/unit/released_block_misses.tsv || status=1; \
	exit $$status
