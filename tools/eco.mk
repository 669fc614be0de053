# Tool commands of the ECO's logic checks

# Write a job that compares two netlists in DIR/in register by register, with the given inputs
# held (a list such as "scan_en: 0", or empty).
EQ_PAIR_INPUTS = tools/flow.mk tools/eco.mk tools/eqcheck/pair_job.yaml tools/eqcheck/drop_port.py tools/eqcheck/differing_points.py
define eq_pair_prepare
	rm -f $(1)/report.json $(1)/eqcheck.log
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),"$(lib)",)|; s|,\]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@CONSTANTS@|$(2)|' \
	    tools/eqcheck/pair_job.yaml > $(1)/job.yaml
endef

# Run a job that must find a difference, and check that it lies at exactly the given registers
define eq_expect_difference
	cd $$(realpath $(1)) && { $(EQ_RUN) --config job.yaml; test $$? -eq 1; }
	$(PYTHON) tools/eqcheck/differing_points.py --report $(1)/report.json $(foreach register,$(2),--expect '$(register)')
endef

# The ECO stage's router options, sourced through ECO_ROUTE_SETUP
ECO_ROUTE_SETUP = tools/eco_route.tcl
export ECO_ROUTE_SETUP

# Copy a netlist without scan_out, for a job whose other netlist has it tied off or lacks it
define eq_drop_scan_out
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(1) $(2)
endef
