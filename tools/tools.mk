# LIBRARIES
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FAMILIES := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach family,$(CELL_FAMILIES),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Layout repair may take RVT cells, which synthesis leaves out.
LAYOUT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,$(CELL_FAMILIES),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

# SYNTHESIS
SYNTH_VERSION = $(shell gatesyn --version)
SYNTH = gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_THREADS) $(FUNC_SDC) $(RTL)

# LAYOUT
LAYOUT_VERSION = $(shell laypnr -version)
LAYOUT_ENV = BUILD_DIR=$(FLOW_DIR) VIEW_HOOK=tools/views_hook.tcl NETLIST=$(NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) THREADS=$(THREADS) \
             FLOW_SETTINGS=$(FLOW_SETTINGS) SCHEDULE_FILE=$(SCHEDULE_CSV) PIN_DEF=$(PIN_DEF) PLACE_SEED=$(PLACE_SEED) \
             REPAIR_DESIGN_ARGS='$(REPAIR_DESIGN_ARGS)' CTS_ARGS='$(CTS_ARGS)' REPAIR_TIMING_ARGS='$(REPAIR_TIMING_ARGS)' EXTRACT_ARGS='$(EXTRACT_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)'
LAYOUT = $(LAYOUT_ENV) laypnr -exit
LAYOUT_BIG = $(LAYOUT_ENV) THREADS=$(BIG_THREADS) laypnr -exit

# The router's own options, which the stage scripts take from the environment.
# scan_en is held by case analysis in both modes, and its repair buffers
# ports under case analysis only when asked. The tree builder spends skew on
# timing unless a limit bounds it. Repair leaves the tree alone only without
# its last pass, which would move the scheduled offsets.
REPAIR_DESIGN_ARGS = -case_ports
CTS_ARGS = -max_skew 50
REPAIR_TIMING_ARGS = -skip_last_gasp

# Extraction keeps no parasitics on a layout with a short unless it is asked
# to warn only, and the ECO stage must still time such a layout.
EXTRACT_ARGS = -for_timing

# On the routed layout hold repair pads only the endpoints that miss. Without
# this it kept margin at every narrow endpoint and added 1,447 buffers for a
# single miss.
ECO_HOLD_ARGS = -hold_missed_only

# EQUIVALENCE
# The placed netlist is proved in two steps, the synthesized netlist against the
# RTL and the placed netlist against the synthesized one. A direct proof ended
# with no answer after five minutes, because the synthesis stages no longer
# guide it once layout has buffered and resized the netlist.
# Scan stitching rewires the scan outputs, so they are taken off both sides.
REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
            --remove-port scan_out --findings $(EQ_DIR)/rtl/in/ref.found -o $(EQ_DIR)/rtl/in/ref.v $(RTL)

comma := ,
space := $(subst x, ,x)
EQ_LIBERTY = $(subst $(space),$(comma) ,$(patsubst %,'%',$(LAYOUT_LIBS) $(MACRO_LIBS)))
EQ_JOB = sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL)|'

# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real folder of each job with its inputs one level below.
EQUIVALENCE = eqcheck --config job.yaml

# FOUR-STATE SIMULATION
# The RTL's own assertions are left to the bench. From an unknown start they
# fire before reset has acted, which this run does not judge.
XPROP_SIM_VERSION = $(shell poppy --version)
XPROP_SIM = poppy sim -nospecify --no-assert --timescale 1ns/1ps --top xprop_tb -f

# TOOL CHECK
# CI calls this first, so a missing tool stops the run before any stage.
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
