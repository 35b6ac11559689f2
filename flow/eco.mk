# The ECO flow runs on the release's routed top once eco/ holds a patch and its edit list, and signoff/ and
# designs/ the ECO's sign-off configuration (gaillardia_trg_eco.toml and .json). Every change is made in metal: the edit list takes
# spare cells and revision ties that the release placed, and no cell is added, removed, moved or resized.
ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCE = $(FLOW_ROOT)/build/eco/src
ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gaillardia_trg_eco/config.mk WORK_HOME=$(FLOW_ROOT)/build/flow/gaillardia_trg_eco
ECO_RESULTS = $(FLOW_ROOT)/build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base
ECO_LOGS = $(FLOW_ROOT)/build/flow/gaillardia_trg_eco/logs/ihp-sg13g2/gaillardia_trg/base
ECO_REPORTS = $(FLOW_ROOT)/build/flow/gaillardia_trg_eco/reports/ihp-sg13g2/gaillardia_trg/base
# The ECO's own products; its floorplan and placement are the release's
ECO_WITHDRAWN_STAGES = 1_2_yosys.v 1_synth.odb 6_final.odb 6_final.def 6_final.v 6_final.gds

.PHONY: eco-source eco-synth eco-edit eco-electrical eco-electrical-case eco-route eco-splice eco-layout

# PATCHED SOURCE
# A copy of rtl/ and tb/ with every patch of eco/ applied. It is replaced only when its content changes, so the
# patched synthesis keeps its dates otherwise.
eco-source:
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || { echo "make $@: $$patch does not apply" >&2; exit 1; }; \
	done
	if diff -r -q $(ECO_SOURCE) $(ECO_SOURCE).new > /dev/null 2>&1; then rm -rf $(ECO_SOURCE).new; \
	else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE); fi

# PATCHED SYNTHESIS
# The top's synthesis settings on the patched RTL, against the same partition views as the release. Sign-off proves
# the ECO's netlist equal to it.
eco-synth: eco-source
	$(ECO_FLOW) synth

# EDIT
# The edit list applied to the release's routed database: pins move between nets, each pin that leaves a routed net
# takes the wire that served only it, and the nets to route are listed with their pins
ECO_THREADS ?= 8
eco_python = openroad -python -no_splash -threads $(ECO_THREADS)
ECO_LEFS = $(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/$(BANK).lef $(BAND_RESULTS)/gaillardia_band.lef

eco-edit:
	test -f $(TOP_RESULTS)/6_final.odb || { echo "make $@: the release's routed top is missing" >&2; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_EDITS="$(ECO_LAYOUT_EDITS)" ECO_OUT_DB=$(ECO_RESULTS)/eco_1_edit.odb \
	  ECO_REPORT=$(ECO_RESULTS)/eco_1_edit.json $(eco_python) $(FLOW_ROOT)/flow/scripts/eco_edit.py > $(ECO_LOGS)/eco_1_edit.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_1_edit.log; exit 1; }
	grep '^ECO EDIT PASS' $(ECO_LOGS)/eco_1_edit.log

# ELECTRICAL CHECKS BEFORE ROUTING
# Fanout, slew and capacitance of every net that the ECO touched, with the wires estimated from placement, since
# no repair may follow
eco-electrical: eco-edit
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_1_edit.sdc
	ECO_EDIT_NETS=$(ECO_RESULTS)/eco_1_edit.nets $(ECO_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_electrical.tcl \
	  RUN_LOG_NAME_STEM=eco_1_electrical > /dev/null
	grep '^ECO ELECTRICAL PASS' $(ECO_LOGS)/eco_1_electrical.log

# A ninth load on the register data net must fail the check
ECO_ELECTRICAL_CASE = $(FLOW_ROOT)/build/eco/electrical_case
ECO_ELECTRICAL_CASE_RESULTS = $(ECO_ELECTRICAL_CASE)/results/ihp-sg13g2/gaillardia_trg/base

eco-electrical-case:
	mkdir -p $(ECO_ELECTRICAL_CASE_RESULTS) $(ECO_ELECTRICAL_CASE)/logs/ihp-sg13g2/gaillardia_trg/base
	cat $(ECO_LAYOUT_EDITS) > $(ECO_ELECTRICAL_CASE)/faulty.edits
	echo "connect spare_island_21_xor A u_regs/net5972" >> $(ECO_ELECTRICAL_CASE)/faulty.edits
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(ECO_ELECTRICAL_CASE)/faulty.edits \
	  ECO_OUT_DB=$(ECO_ELECTRICAL_CASE_RESULTS)/eco_1_edit.odb ECO_REPORT=$(ECO_ELECTRICAL_CASE_RESULTS)/eco_1_edit.json \
	  $(eco_python) $(FLOW_ROOT)/flow/scripts/eco_edit.py > $(ECO_ELECTRICAL_CASE)/edit.log 2>&1
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_ELECTRICAL_CASE_RESULTS)/eco_1_edit.sdc
	! ECO_EDIT_NETS=$(ECO_ELECTRICAL_CASE_RESULTS)/eco_1_edit.nets $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gaillardia_trg_eco/config.mk \
	  WORK_HOME=$(ECO_ELECTRICAL_CASE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_electrical.tcl RUN_LOG_NAME_STEM=eco_1_electrical > /dev/null
	grep '^ECO ELECTRICAL FAIL: u_regs/net5972 has fanout 9' $(ECO_ELECTRICAL_CASE)/logs/ihp-sg13g2/gaillardia_trg/base/eco_1_electrical.log
	echo "PASS: the ninth load was caught"

# ROUTING
# A scratch copy holds every other net as special wires and the router routes the ECO's nets alone
ECO_TOP_LAYER ?= Metal3
ECO_ROUTE_ITERATIONS ?= 20

eco-route: eco-electrical
	ECO_EDIT_DB=$(ECO_RESULTS)/eco_1_edit.odb ECO_EDIT_REPORT=$(ECO_RESULTS)/eco_1_edit.json \
	  ECO_SCRATCH_DEF=$(ECO_RESULTS)/eco_2_scratch.def ECO_SCRATCH_WINDOW=$(ECO_RESULTS)/eco_2_window.json \
	  $(eco_python) $(FLOW_ROOT)/flow/scripts/eco_scratch.py > $(ECO_LOGS)/eco_2_scratch.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_2_scratch.log; exit 1; }
	ECO_LEFS="$(ECO_LEFS)" ECO_EDIT_REPORT=$(ECO_RESULTS)/eco_1_edit.json ECO_SCRATCH_DEF=$(ECO_RESULTS)/eco_2_scratch.def \
	  ECO_ROUTE_DRC=$(ECO_REPORTS)/eco_2_route_drc.rpt ECO_ROUTES=$(ECO_RESULTS)/eco_2_routes.json NUM_CORES=$(ECO_THREADS) \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(eco_python) $(FLOW_ROOT)/flow/scripts/eco_route.py > $(ECO_LOGS)/eco_2_route.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_2_route.log; exit 1; }
	grep '^ECO ROUTE PASS' $(ECO_LOGS)/eco_2_route.log

# SPLICE
# The routed wires go into the edited database, which the flow's final report and GDS merge then take
eco-splice: eco-route
	ECO_EDIT_DB=$(ECO_RESULTS)/eco_1_edit.odb ECO_EDIT_REPORT=$(ECO_RESULTS)/eco_1_edit.json \
	  ECO_ROUTES=$(ECO_RESULTS)/eco_2_routes.json ECO_SCRATCH_WINDOW=$(ECO_RESULTS)/eco_2_window.json ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPLICE_REPORT=$(ECO_RESULTS)/eco_3_splice.json $(eco_python) $(FLOW_ROOT)/flow/scripts/eco_splice.py \
	  > $(ECO_LOGS)/eco_3_splice.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_3_splice.log; exit 1; }
	grep '^ECO SPLICE PASS' $(ECO_LOGS)/eco_3_splice.log
	for stage in 6_1_fill 6_final; do cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$stage.sdc; done

# LAYOUT
eco-layout: eco-synth eco-splice
	$(ECO_FLOW) do-6_report do-gds
