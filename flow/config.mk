export DESIGN_NAME = mie
export DESIGN_NICKNAME = mie
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(MIE_NETLIST)
export SDC_FILE = $(MIE_ROOT)/constraints/mie_flow.sdc

# libraries at three thresholds, slow and fast corners, SRAM views in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_VIEWS = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, frozen with the RTL: a 3:2 core at 53% of its scan netlist
export DIE_AREA = 0 0 245.160 165.240
export CORE_AREA = 2.160 2.160 243.000 163.080
export POST_FLOORPLAN_TCL = $(MIE_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(MIE_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# macros
export MACRO_PLACEMENT_TCL = $(MIE_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2.5 2.5
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16

# power grid
export PDN_TCL = $(MIE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MIE_ROOT)/flow/pdn_check.tcl

# signals on M2 to M7, the mesh alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MIE_ROOT)/flow/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MIE_ROOT)/flow/placed_views.tcl

# platform wire values, clocks on M5, resistance on the mesh layers
export LAYER_PARASITICS_FILE = $(MIE_ROOT)/flow/wire_rc.tcl

# clock tree in SLVT buffers, skew bounded, repair after the tree
export MIE_FLOW_SDC = $(MIE_ROOT)/constraints/mie_flow.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(MIE_ROOT)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MIE_ROOT)/flow/clock_repair.tcl
export HOLD_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(MIE_ROOT)/flow/route_layers.tcl

# reports without the flow's metrics, which the sign-off measures
export SKIP_REPORT_METRICS = 1
