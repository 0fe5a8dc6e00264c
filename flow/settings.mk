# Flow settings

# Design and kit
export DESIGN ?= aurichalcite_sr
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS ?= 8
export CLOCK_PERIOD_PS ?= 941

# Standard-cell libraries
lib_dir := $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(lib_dir)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(lib_dir)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(lib_dir)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(lib_dir)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(lib_dir)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
macro_names := fakeram7_2048x39 fakeram7_64x256
macro_libs := $(foreach name,$(macro_names),$(lib_dir)/$(name).lib)

# Load RVT for the port driver of the limits and the RVT clock gate of the RTL.
flow_vts := LVT SLVT RVT
export LIBS_SS := $(foreach vt,$(flow_vts),$(call vt_libs,$(vt),SS)) $(macro_libs)
export LIBS_FF := $(foreach vt,$(flow_vts),$(call vt_libs,$(vt),FF)) $(macro_libs)
export LIBS_TT := $(foreach vt,$(flow_vts),$(call vt_libs,$(vt),TT)) $(macro_libs)

# Physical views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach name,$(macro_names),$(PLATFORM_DIR)/lef/$(name).lef)
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L

# Cells kept out of mapping and repair
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* *_ASAP7_75t_R

# Constraints
export SDC_FUNC := flow/constraints/func.sdc
export SDC_SHIFT := flow/constraints/shift.sdc
export SDC_CAPTURE := flow/constraints/capture.sdc

# Synthesis
# ABC maps with LVT and SLVT only, and flops come from the LVT library.
export SYNTH_ABC_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS)
export SYNTH_DFF_LIB := $(lib_dir)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_LATCH_MAP := $(PLATFORM_DIR)/yoSys/cells_latch_L.v
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y
# Registers that stay distinct per tree, as Yosys selections inside each module.
export SYNTH_KEEP_REGISTERS ?= sr_tree* sr_sample_delay*
# Tree count passed to the top; empty keeps the default of the RTL.
export NUM_TREES ?=

# Floorplan
export CORE_UTILIZATION ?= 0.53
export CORE_ASPECT ?= 1.3
export CORE_MARGIN_UM ?= 2.16
export WEST_CHANNEL_UM ?= 17.28
export MACRO_HALO_UM ?= 2.16
export LEAF_STORE_X_FRACTION ?= 0.62
export PIN_PITCH_UM ?= 0.864

# Power grid
export PDN_M5_PITCH_UM ?= 5.4
export PDN_M6_PITCH_UM ?= 5.4
export PDN_M7_PITCH_UM ?= 10.24
export PDN_M7_WIDTH_UM ?= 0.544
export PDN_MESH_PITCH_UM ?= 20.48
export PDN_MESH_WIDTH_UM ?= 1.6

# Placement
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
export PLACE_DENSITY ?= 0.62
export MAX_FANOUT ?= 24
export SCAN_CELL ?= SDFHx1_ASAP7_75t_L
# Reset synchronizer stages, which test mode bypasses
export SCAN_EXCLUDE ?= *reset_sync.*
export CLONE_FANOUT ?= 48
export CLONE_CLUSTER_LOADS ?= 32
export GATE_CLONE_SPAN_UM ?= 50
export SETUP_MARGIN_PS ?= 0
export HOLD_MARGIN_PS ?= 0
export PORT_TREE_SPAN_UM ?= 40
export PORT_TREE_BUFFER ?= BUFx4_ASAP7_75t_L

# Scan stitching
export SCAN_CHAINS ?= 8
export SCAN_BAND_UM ?= 1.08
export SCAN_PORT_BUFFER ?= BUFx2_ASAP7_75t_L

# Clock tree
export CTS_WIRE_LAYER ?= M5
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export BRANCH_SPREAD_PS ?= 30
export CLOCK_SLEW_LIMIT_PS ?= 60
export CTS_CLUSTER_SIZE ?= 12
export CTS_CLUSTER_DIAMETER_UM ?= 25
export FAR_CLOCK_SINK_UM ?= 60
export FAR_SINK_BUFFER ?= BUFx4_ASAP7_75t_L
# A macro's clock gate further than this from the centre of its remaining registers moves there
export GATE_CENTRE_UM ?= 15
# Registers on port paths are held this close to their clock's mean at SS on the placement estimate.
# Sign-off allows 47 ps after routing, and on the release layout it read the worst one 2.2 ps later
# than this estimate at the end of the tree stage.
export PORT_WINDOW_PS ?= 40
# About 0.9 of the SS slew on flops, so 55 ps here stays under 50 ps at TT
export CLOCK_SINK_SLEW_SS_PS ?= 55

# Routing
export GRT_LAYER_ADJUSTMENT ?= 0.25
export DRT_END_ITERATION ?= 64

# Fill and stream-out
# Each threshold flavour needs fillers of its own implant.
export FILL_CELLS ?= $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_FILES ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakeram macros have no layout and stay empty cells in the GDS.
export GDS_BLACK_BOXES ?= fakeram7_
export CTS_MACRO_CANDIDATES ?= 6
export CTS_SPREAD_PS ?= 20
export CTS_DELAY_ROUNDS ?= 6
export CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
export APB_CLOCK_MUX ?= u_apb_clock_mux.u_mux
export APB_CLOCK_MUX_LEG ?= A1
export APB_CLOCK_MUX_PCLK_LEG ?= B1
export CTS_MACRO_BUFFER ?= BUFx8_ASAP7_75t_L

# Repair after routing
export ECO_SETUP_MARGIN_PS ?= 0
export ECO_HOLD_MARGIN_PS ?= 5
export ECO_SCAN_LINK_BUFFERS ?= 8

# Last hold misses after the repair stage's routing
export HOLD_ECO_MARGIN_PS ?= 3
# and the setup slack at SS that the same stage's SLVT swaps aim at
export SETUP_ECO_MARGIN_PS ?= 5
