# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Synthesis, driven by the SYNTH_* variables in the environment
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# A layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = $(LAYPNR) -exit $(1) > $(2) 2>&1 && tools/check_log.sh $(2) || { tail -20 $(2); exit 1; }

# Equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/equivalence.sh

# Pictures and the floorplan check run in the open timer and layout viewer
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit
