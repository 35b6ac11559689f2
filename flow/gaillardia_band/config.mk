export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = gaillardia_band
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/gaillardia_pkg.sv \
                       $(filter-out %/gaillardia_pkg.sv %/sram_1p_512x64.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/band/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gaillardia_band.func.sdc

# SRAM
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps against the slow corner, where the clock is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Outline from scripts/derive_outline.tcl (make derive-outline): 405,068 um2 of cells after scan replacement and
# the 96,267 um2 SRAM at 52.0% of a 1,962.24 x 491.40 um core of 130 rows. It is the shortest partition whose top
# starts at no more than 50%: 3,398.88 x 2,124.36 um, 256,458 um2 of own cells and 1,200,819 um2 of banks over the
# 2,997,701 um2 left beside the partitions, 48.6%. One row less gives the top 50.4%.
export DIE_AREA = 0 0 1971.84 506.52
export CORE_AREA = 4.80 7.56 1967.04 498.96
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACE_HALO = 10 15
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/band_macro_place.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/band_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/band_pins.tcl
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
# A buffer and an antenna diode beside each signal pin, before repair (band_pin_cells.tcl)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/band_pin_cells.tcl

# SPARE ISLANDS
# No logic cell lies farther than this (um, x plus y) from a spare island's centre (spare_islands.tcl)
export SPARE_ISLAND_DISTANCE = 240

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/band_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/band_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BAND_SDC = $(SDC_FILE)

# REPAIR
# Sign-off takes the maximum RC as 1.12 times the extracted capacitance, so design repair keeps a margin above that.
# Setup margins of placement, the tree and global routing, and the hold margin, from each stage's slack against
# sign-off's on the same endpoints (doc/plan.rst, Repair margins)
export PLACE_SETUP_SLACK_MARGIN = 0.40
export CTS_SETUP_SLACK_MARGIN = 0.60
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.04
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# GLOBAL ROUTE
# The clock pin's diode joins its pin, and scan enable's fanout is buffered, before routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/band_grt_pre.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_antennas.tcl

# FILL
# Fill goes in after routing, and decap cells carry Metal1 inside them, so fill takes only the plain fillers
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# EXTRACTION
# Sign-off extracts with the kit's rules and takes 1.12 times their capacitance at slow and 0.88 times at fast.
# The flow's extractions after detailed routing scale each corner alike: the final report and the timing views.
export EXTRACTION_FACTORS = slow 1.12 typ 1.00 fast 0.88
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_corners.tcl
