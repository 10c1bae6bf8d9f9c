# Tool invocations for the Makefile

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= /usr/local/bin/laypnr
EQUIV_TOOL   ?= eqcheck
OPEN_PNR     ?= openroad

# Synthesis: OUT_DIR, Vt tags and RTL files
synth_run = SDC_FILE=$(ROOT)/constraints/mmse_engine_func.sdc FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) $(ROOT)/tools/synth.tcl $(1) "$(2)" $(3)

# Reference netlist of the RTL for the equivalence proof, without the scan outputs
equiv_reference = $(SYNTH_TOOL) ref --top mmse_engine --remove-port scan_out \
	$(foreach lib,$(2),--lib $(lib)) -o $(1) $(3)

# Place and route: the stock flow runs on this tool, with its own repair settings
# stored in the database before the grid is built
PNR_MAKE_VARS = OPENROAD_EXE=$(PNR_TOOL) PRE_PDN_TCL=$(ROOT)/tools/pnr_settings.tcl

# Timing settings of this tool for the hand-off Liberty views
PNR_VIEWS_VARS = VIEWS_TOOL_TCL=$(ROOT)/tools/views_settings.tcl

# A script on a saved database, in batch
pnr_script = $(PNR_TOOL) -threads $(THREADS) -exit $(1)

# The open tool for pictures, which reads DEF only
open_pnr_script = QT_QPA_PLATFORM=offscreen $(OPEN_PNR) -exit -no_init $(1)

# The same with its viewer loaded off screen, for highlights and heat maps
open_pnr_gui = QT_QPA_PLATFORM=offscreen timeout 900 $(OPEN_PNR) -no_init -gui -exit $(1)

# Equivalence job from the placed netlist: FOLDER, synthesis stages, libraries
equiv_prepare = python3 $(ROOT)/tools/equiv_job.py $(1) $(2) $(3)

# Equivalence proof of a job file, run in its own folder
equiv_run = cd $(1) && $(EQUIV_TOOL) --config $(2)
