FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
BAND_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gaillardia_band/config.mk WORK_HOME=$(FLOW_ROOT)/build/flow/gaillardia_band
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gaillardia_trg/config.mk WORK_HOME=$(FLOW_ROOT)/build/flow/gaillardia_trg
BAND_RESULTS = $(FLOW_ROOT)/build/flow/gaillardia_band/results/ihp-sg13g2/gaillardia_band/base
TOP_RESULTS = $(FLOW_ROOT)/build/flow/gaillardia_trg/results/ihp-sg13g2/gaillardia_trg/base
BAND_LOGS = $(FLOW_ROOT)/build/flow/gaillardia_band/logs/ihp-sg13g2/gaillardia_band/base
BAND_OBJECTS = $(FLOW_ROOT)/build/flow/gaillardia_band/objects/ihp-sg13g2/gaillardia_band/base
TOP_OBJECTS = $(FLOW_ROOT)/build/flow/gaillardia_trg/objects/ihp-sg13g2/gaillardia_trg/base
PYTHON_EXE ?= python3

.PHONY: flow-platform band-synth band-floorplan band-global-place band-place band-cts band-grt band-route band-final band-abstract band-image
.PHONY: top-bank-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-image
.PHONY: check-withdrawn-shape check-withdrawn-shape-case check-floorplan check-floorplan-case

# KIT
# The script compares input digests, so an unchanged kit keeps its dates and no stage reruns.
flow-platform:
	$(FLOW_ROOT)/flow/setup_platform.sh $(FLOW_ROOT)/build/platform

# PARTITION
band-synth: flow-platform
	$(BAND_FLOW) synth

band-floorplan: band-synth
	$(BAND_FLOW) floorplan

# Global placement alone, for CI's placed-database checks
band-global-place: band-floorplan
	$(BAND_FLOW) $(BAND_RESULTS)/3_3_place_gp.odb

band-place: band-floorplan
	$(BAND_FLOW) place

band-cts: band-place
	$(BAND_FLOW) cts

band-grt: band-cts
	$(BAND_FLOW) grt

band-route: band-grt
	$(BAND_FLOW) route

band-final: band-route
	$(BAND_FLOW) finish

# Views are rewritten only when their source database is newer, so the top keeps its stages otherwise. CI's top
# synthesis reads the placed partition's views. Sign-off builds the top on the routed partition's views
# (BAND_VIEW_SOURCE = 6_final), whose clock latency the top's tree is balanced against.
BAND_VIEW_SOURCE ?= 3_place

band-abstract: band-place
	test -f $(BAND_RESULTS)/$(BAND_VIEW_SOURCE).odb || { echo "no $(BAND_VIEW_SOURCE).odb for the partition views" >&2; exit 1; }
	if [ ! -f $(BAND_RESULTS)/gaillardia_band_slow.latency ] || [ $(BAND_RESULTS)/$(BAND_VIEW_SOURCE).odb -nt $(BAND_RESULTS)/gaillardia_band_slow.lib ]; then \
	  for corner in fast typ slow; do \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(BAND_VIEW_SOURCE) RESULTS_DIR=$(BAND_RESULTS) PLATFORM_DIR=$(FLOW_ROOT)/build/platform/ihp-sg13g2 PROJECT_ROOT=$(FLOW_ROOT) \
	      openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/band_views.tcl > $(BAND_LOGS)/views_$$corner.log 2>&1 || exit 1; \
	  done; \
	fi

band-image: band-place
	$(BAND_FLOW) 3_place.odb.def do-klayout_tech do-klayout
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/layout_image.py $(BAND_RESULTS)/3_place.odb.def $(BAND_OBJECTS)/klayout.lyt $(BAND_RESULTS)/3_place.png

# TOP
# The kit's 512x64 views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF of
# the kit's other banks, and the resizer stops on it (RSZ-0169). The top reads copies with 0.064 pF.
BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_VIEWS = $(FLOW_ROOT)/build/flow/gaillardia_trg/views

top-bank-views: flow-platform
	mkdir -p $(TOP_VIEWS)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do \
	  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
	    $(FLOW_ROOT)/build/platform/ihp-sg13g2/lib/$(BANK)_$$corner.lib > $(TOP_VIEWS)/$(BANK)_$$corner.lib && \
	  grep -q 'max_capacitance  : 0.064' $(TOP_VIEWS)/$(BANK)_$$corner.lib || exit 1; \
	done

top-synth: band-abstract top-bank-views
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

top-image: top-place
	$(TOP_FLOW) 3_place.odb.def do-klayout_tech do-klayout
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/top_image.py $(TOP_RESULTS)/3_place.odb.def $(TOP_OBJECTS)/klayout.lyt $(TOP_RESULTS)/3_place.png

# CHECKS
check-withdrawn-shape:
	$(FLOW_ROOT)/scripts/check_withdrawn_shape.sh $(FLOW_ROOT)/build/flow

check-withdrawn-shape-case:
	! $(FLOW_ROOT)/scripts/check_withdrawn_shape.sh $(FLOW_ROOT)/tests/cases/withdrawn_shape
