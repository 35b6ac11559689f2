export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = gaillardia_trg
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# SOURCES
# The partition's source stays out: synthesis takes it as the black box of its Liberty view
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/gaillardia_pkg.sv \
                       $(filter-out %/gaillardia_pkg.sv %/sram_2p_256x32.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gaillardia_trg.func.sdc

# The flow leaves scan_en and test_mode free, so shift paths get hold repair
export SCAN_FREE = 1

# PARTITION VIEWS
# Abstract, timing views and register latency written from the partition's routed database
export BAND_VIEWS ?= $(PROJECT_ROOT)/build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base

# MACROS
# Bank timing views are the kit's with the output capacitance limit corrected (flow.mk, top-bank-views)
BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
BANK_VIEWS = $(PROJECT_ROOT)/build/flow/gaillardia_trg/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK).lef $(BAND_VIEWS)/gaillardia_band.lef
# The partition's layout comes from its own finished run
BAND_GDS ?= $(PROJECT_ROOT)/build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base/6_final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK).gds $(BAND_GDS)
export ADDITIONAL_SLOW_LIBS = $(BANK_VIEWS)/$(BANK)_slow_1p08V_125C.lib $(BAND_VIEWS)/gaillardia_band_slow.lib
export ADDITIONAL_FAST_LIBS = $(BANK_VIEWS)/$(BANK)_fast_1p32V_m55C.lib $(BAND_VIEWS)/gaillardia_band_fast.lib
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
# Sizes that the outline, the macro placement and scripts/derive_outline.tcl share. The partition channel is the
# least plain gap before it is rounded up to the 0.42 um Metal3 pitch. The input strip is a row of sites west of
# the partitions for the band input buffers. The east strip east of the bank column keeps its 1.0 width, which holds
# the read engine (top_engine_region.tcl), and the logic column takes the rest. A wider strip (285.92 um)
# drew the event queue east of the banks, and its nets across the bank column overflowed Metal5 over the banks.
export PARTITION_CHANNEL = 30.0
export INPUT_STRIP = 20.16
# The pin channels are two rows wider than the plan's 70 um, since global routing left one or two tracks of
# overflow at the channels' ends with 70 um (pairs 1 and 2, 7 overflows at best)
export BANK_PIN_CHANNEL = 77.56
export EAST_STRIP = 245.12

# The outline follows the partition's abstract. The core holds four partitions stacked at a pitch of their height
# and the channel, rounded up to the 0.42 um Metal3 pitch, in whole 3.78 um rows. The die adds one row at the south
# and north and 4.8 um at the west and east, and is 1.6 times as wide as high.
BAND_HEIGHT = $(shell test -f $(BAND_VIEWS)/gaillardia_band.lef && awk '$$1 == "SIZE" { print $$4; exit }' $(BAND_VIEWS)/gaillardia_band.lef)
TOP_OUTLINE = $(shell awk -v height=$(BAND_HEIGHT) -v channel=$(PARTITION_CHANNEL) 'BEGIN { \
  pitch = 0.42 * int((height + channel) / 0.42 + 0.999999); \
  rows = int((3 * pitch + height) / 3.78 + 0.999999); \
  core_height = rows * 3.78; \
  die_height = core_height + 2 * 3.78; \
  die_width = 0.48 * int(1.6 * die_height / 0.48 + 0.5); \
  printf "%.2f %.2f %.2f %.2f", die_width, die_height, die_width - 4.8, core_height + 3.78 }')
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = 4.80 3.78 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_revision_ties.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_macro_place.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export TOP_PIN_POSITIONS = $(PROJECT_ROOT)/flow/gaillardia_trg/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_fences.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_fence_sides.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_place_repair.tcl
# The timing-driven placer's trial buffering stops on the scan enable net, which reaches every flop
# (RSZ-2008, wire step options empty). Timing is repaired after legalization instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# SPARE ISLANDS
# No logic cell lies farther than this (um, x plus y) from a spare island's centre (spare_islands.tcl)
export SPARE_ISLAND_DISTANCE = 240

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too. The banks and partitions leave the clock net for the tree
# and get their own branches after it (top_cts_pre.tcl, top_cts_post.tcl), so the macros' insertion delays play
# no part in it. Levels are balanced across the clock gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 -no_insertion_delay -balance_levels
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)

# REPAIR
# Setup margins of placement, the tree and global routing, and the hold margin, from each stage's slack against
# sign-off's on the same endpoints (doc/plan.rst, Repair margins)
export PLACE_SETUP_SLACK_MARGIN = 0.60
export CTS_SETUP_SLACK_MARGIN = 1.00
export SETUP_SLACK_MARGIN = 0.85
export HOLD_SLACK_MARGIN = 0.09
# Long nets across the bank column came out up to 43% over the capacitance limit after extraction, and the antenna
# diodes on them over the slew limit, so repair keeps wide margins
export CAP_MARGIN = 20
export SLEW_MARGIN = 50

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_grt_pre.tcl
# Every round that drops clock nets' non-default rules repeats the iterations, so rounds are kept short
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose

# DETAILED ROUTE
# Sizing ECO on the extracted routed database
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_route_eco.tcl

# EXTRACTION
# Sign-off extracts with the kit's rules and takes 1.12 times their capacitance at slow and 0.88 times at fast.
# The flow's extractions after detailed routing scale each corner alike: the final report, the timing views and the
# sizing ECO on the routed database.
export EXTRACTION_FACTORS = slow 1.12 typ 1.00 fast 0.88
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_corners.tcl
