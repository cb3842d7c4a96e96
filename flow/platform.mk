# ASAP7 views for the flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Technology and cell abstracts, one set for each threshold flavour
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Slow corner (SS, 0.63 V, 100 C); LVT comes first, so its units (ps, fF) rule
slow_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(call slow_libs,$(flavour)))

# Typical and fast corners, for timing models and hold
corner_libs = $(foreach flavour,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
CORNER_LIBS_SS = $(SLOW_LIBS)
CORNER_LIBS_TT = $(TYPICAL_LIBS)
CORNER_LIBS_FF = $(FAST_LIBS)
export TYPICAL_LIBS FAST_LIBS

# Scratchpad macro, typical view only
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

# Parasitic estimates and routing tracks of the kit
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS SRAM_LEF SRAM_LIB RC_SCRIPT TRACKS_SCRIPT
