# ============================================================================
# asap7.mk
# ASAP7 platform files and cells
# ============================================================================

export PLATFORM_DIR            := $(FLOW_HOME)/platforms/asap7
LIB_DIR                        := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
export TECH_LEF                := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
cell_lef                       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
export SET_RC_TCL              := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS             := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE              := asap7sc7p5t

# ----------------------------------------------------------------------------
# Liberty by corner and threshold voltage
# ----------------------------------------------------------------------------
# Each family carries its own release date, and SIMPLE_RVT_FF has two
# releases, so the files are named rather than globbed.
corner_libs                    = $(foreach vt,$(2), \
                                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# ----------------------------------------------------------------------------
# Special cells
# ----------------------------------------------------------------------------
export TAP_CELL_NAME           := TAPCELL_ASAP7_75t_R
export TIEHI_CELL_AND_PORT     := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT     := TIELOx1_ASAP7_75t_R L
export PORT_BUFFER_CELL        := BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Extraction, fill and stream
# ----------------------------------------------------------------------------
export RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE       := $(PLATFORM_DIR)/KLayout/asap7.lyt
cell_gds                       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(1)_220121a.gds

# Fill must match the implant of its neighbours, so each Vt has its own.
fill_cells                     = $(foreach vt,$(1),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 \
                                 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
