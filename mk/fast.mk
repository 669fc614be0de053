# The 1.1 GHz speed grade (release 1.4)
# The patched sources of release 1.2 are synthesized and laid out afresh at a core clock period of
# 909 ps, in a build folder of their own, by the same stage scripts with the grade's settings
# (flow/grades/fast.tcl). Ports, pins, outline and the M8 and M9 grid are those of release 1.1.

FAST := $(BUILD)/fast
FAST_PERIOD_PS := 909
FAST_CONFIG := signoff/kelvin_aru_fast.toml
FAST_GRADE_TCL := flow/grades/fast.tcl
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) DESIGN_JSON=$(ECO)/design.json \
            CLK_PERIOD_PS=$(FAST_PERIOD_PS) GRADE_TCL=$(FAST_GRADE_TCL)

.PHONY: fast fast-synth fast-place fast-cts fast-route fast-timing fast-function

fast-synth: $(ECO)/design.json
	$(FAST_MAKE) synth

fast-place: $(ECO)/design.json
	$(FAST_MAKE) place timing

fast-cts: $(ECO)/design.json
	$(FAST_MAKE) cts

fast-route: $(ECO)/design.json
	$(FAST_MAKE) route

fast: $(ECO)/design.json
	$(FAST_MAKE) gds final-timing
