# Gouda-TRK flow settings

# Design
export DESIGN_NAME     = gouda_trk
export DESIGN_NICKNAME = gouda_trk
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES  ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FLOW_FILE   = constraints/gouda_trk_flow.sdc
export SDC_FILE        = $(SDC_FLOW_FILE)
export PLATFORM_TCL    = flow/setup.tcl

# SRAM views from the kit, at all three corners
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps at the slow corner, and the flow repairs hold at the fast one too.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIER_SEPARATOR = /
# Keep module boundaries through mapping, so that cells carry their lane's path for the lane fences
export SYNTH_HIERARCHICAL   = 1
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8145
# Pads are instantiated by hand. Left usable, ABC maps input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The core is square and sized for 53% utilization of the synthesized area, inside pads 320 um deep.
export FLOORPLAN_UTILIZATION = 53
export DIE_AREA  = 0 0 2233.98 2233.98
export CORE_AREA = 376.32 378.0 1854.24 1855.98
export FOOTPRINT_TCL = flow/floorplan.tcl
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_LENGTH          = 180
export KEEPOUT_FRACTION   = 0.2
# Rows are cut within SRAM_HALO of every SRAM, and over a further SRAM_PIN_BAND along each context memory's pin edge.
export SRAM_HALO          = 10
export SRAM_PIN_BAND      = 20
export MACRO_PLACE_HALO   = $(SRAM_HALO) $(SRAM_HALO)
export DONT_BUFFER_PORTS  = 1
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL            = flow/pdn.tcl
export MAKE_TRACKS        = flow/tracks.tcl

# Placement
# Wire parasitics for every estimate from placement on, scaled per corner toward sign-off's extraction
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
# Global placement sees the row-less halos and pin bands as blockages (flow/global_place.tcl), and the scan chains
# are stitched by location after it.
export PLACE_DENSITY       = 0.62
export PRE_GLOBAL_PLACE_TCL  = flow/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan.tcl
# Timing-driven global placement stops in its buffering inside the lane fences (RSZ-2008), so timing is repaired after the clock tree.
export GPL_TIMING_DRIVEN   = 0
export POST_DETAIL_PLACE_TCL = flow/place.tcl
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT     = 100

# Clock tree
# The tree builder takes only CTS_ARGS when it is set, so the fanout limit of 8 is given again here. The trunks get their double-width rule after repair (flow/clock.tcl), so the builder applies none.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05
# Up to placement only, since the tree and global-route repairs set a setup margin of 0.35 ns themselves
export SETUP_SLACK_MARGIN     = 0.0

# Routing
# Signals route on Metal2 to Metal5 and reach Metal1 only at pins. Supplies go up to TopMetal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Layer adjustments are set just before global routing, since placement reads them too
export PRE_GLOBAL_ROUTE_TCL = flow/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Trunk segments that the router leaves at the default width beside cell pins are widened where Metal2 has room
export POST_DETAIL_ROUTE_TCL = flow/trunk_taper.tcl

# Finishing
# Decap cells break Metal1 rules when placed after routing, so the gaps get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
