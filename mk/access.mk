# Pin access from a top level

ACCESS_CHECKS := $(CHECKS)/handoff/access
ACCESS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ACCESS_PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

.PHONY: handoff-access access-picture

# Route a top with one port facing each signal pin of the abstract, with the technology LEF
# alone. Every net must be routed and join its port to its pin, with no violation left.
handoff-access: private THREADS = 3
handoff-access: $(HANDOFF)/kelvin_aru.lef scripts/access_top.py scripts/access_top.tcl
	@mkdir -p $(ACCESS_CHECKS)
	$(PYTHON) scripts/access_top.py netlist --lef $< --out $(ACCESS_CHECKS)/kelvin_aru_access.v
	@status=0; \
	TECH_LEF=$(ACCESS_TECH_LEF) ABSTRACT_LEF=$< TOP_NETLIST=$(ACCESS_CHECKS)/kelvin_aru_access.v \
	    ACCESS_DIR=$(ACCESS_CHECKS) PYTHON=$(PYTHON) \
	    $(PNR_RUN) scripts/access_top.tcl > $(ACCESS_CHECKS)/access_top.log 2>&1 || status=1; \
	grep '^access_top:' $(ACCESS_CHECKS)/access_top.log; \
	grep -q '^access_top: PASS' $(ACCESS_CHECKS)/access_top.log || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff-access: PASS"; else echo "handoff-access: FAIL"; fi; \
	exit $$status

# Picture of the southwest corner of the routed top, with the clock and reset pins
access-picture: handoff-access
	PICTURE=runs/access-corner.png PICTURE_SIZE=48 \
	    PICTURE_TITLE="kelvin_aru_access routed on the $(RUN_NAME) abstract, southwest corner" \
	    TECH_LEF=$(ACCESS_TECH_LEF) ABSTRACT_LEF=$(HANDOFF)/kelvin_aru.lef ACCESS_DIR=$(ACCESS_CHECKS) \
	    $(ACCESS_PICTURE_RUN) scripts/access_top.tcl 2>&1 | tail -1
	test -s runs/access-corner.png
