export DESIGN_NAME = mie
export DESIGN_NICKNAME = mie
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(MIE_NETLIST)
export SDC_FILE = $(MIE_ROOT)/constraints/mie_flow.sdc

# libraries: three thresholds, slow and fast corners, SRAM views in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_VIEWS = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: 3:2 core at 53% of the first scan netlist, fixed at RTL freeze
export DIE_AREA = 0 0 260.010 174.960
export CORE_AREA = 2.160 2.160 257.850 172.800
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
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MIE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MIE_ROOT)/flow/placed_views.tcl
