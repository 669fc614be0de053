# Tool commands

# libraries
# LVT is the base flavour and comes first. SLVT follows for paths short of slack, and the SRAM
# views come last, since the first file sets the time unit.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
          $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
          $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
          $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_RUN = gatesyn

# place and route
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# simulation
# Run the top-level testbench in four states, on at most two threads.
SIM_BENCH = poppy sim --threads 2 --timescale 1ns/1ps -I tb --top kelvin_aru_tb

# equivalence
# The reference is the RTL without scan_out, which only the stitched netlist drives.
EQ_REFERENCE = gatesyn ref --top kelvin_aru -G LANES=$(LANES) --remove-port scan_out \
               $(addprefix --lib ,$(LIBERTY))
EQ_RUN = eqcheck
EQ_BUDGET_S = 1800
EQ_INPUTS = tools/flow.mk tools/eqcheck/job.yaml tools/eqcheck/drop_port.py

# Write the reference, the netlist without scan_out and the job into DIR/in.
define eq_prepare
	rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log
	mkdir -p $(1)/in
	$(EQ_REFERENCE) -o $(1)/in/reference.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(2) $(1)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),"$(lib)",)|; s|,\]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	    tools/eqcheck/job.yaml > $(1)/job.yaml
endef

# Run the job in the real folder, since the checker refuses paths through a link.
define eq_prove
	cd $$(realpath $(1)) && $(EQ_RUN) --config job.yaml
endef

# gate-level checks
# Run a netlist in four states with the kit's cell models, with paths and timing checks off.
SIM_GATES = poppy sim --threads 2 --timescale 1ns/1ps -nospecify
SIM_XPROP = $(SIM_GATES) --top xprop_tb
SIM_SCAN = $(SIM_GATES) --top scan_tb

# timer settings that the model writer sources before it reads its constraints
MODEL_TIMER_SETUP = tools/model_timer.tcl
export MODEL_TIMER_SETUP

# read-back of the hand-off abstract beside the technology LEF alone
READ_ABSTRACT = $(PNR_RUN) scripts/read_abstract.tcl
ROUTER_PROBLEMS = ^\[(WARNING|ERROR)
export READ_ABSTRACT
