# The ECO flow runs on release 2.0's routed top once eco/ holds a patch and signoff/gaillardia_trg_eco.toml its
# sign-off configuration. Release 2.0 itself has none.
ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCE = $(FLOW_ROOT)/build/eco/src
ECO_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/gaillardia_trg_eco/config.mk WORK_HOME=$(FLOW_ROOT)/build/flow/gaillardia_trg_eco
ECO_RESULTS = $(FLOW_ROOT)/build/flow/gaillardia_trg_eco/results/ihp-sg13g2/gaillardia_trg/base
# The ECO's own products; its floorplan and placement are the release's
ECO_WITHDRAWN_STAGES = 1_2_yosys.v 1_synth.odb 6_final.odb 6_final.def 6_final.v 6_final.gds

.PHONY: eco-source eco-synth eco-edits eco-layout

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
# The top's synthesis settings on the patched RTL, against the same partition views as the release
eco-synth: eco-source
	$(ECO_FLOW) synth

# EDIT LIST
# The changed endpoints and the logic in front of them that the release lacks, from both synthesized netlists
ECO_LOGS = $(FLOW_ROOT)/build/flow/gaillardia_trg_eco/logs/ihp-sg13g2/gaillardia_trg/base
ECO_EDITS = $(ECO_RESULTS)/eco_edits.tcl

eco-edits: eco-synth
	mkdir -p $(ECO_LOGS)
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/top_eco_cones.py --release $(TOP_RESULTS)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_ROOT)/build/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --output $(ECO_EDITS) \
	  | tee $(ECO_LOGS)/6_0_eco_cones.log

# LAYOUT
# The stage starts from the release's routed database and writes the filled database that the flow's final report
# and GDS merge then take, as for any routed run
ECO_FILL_MARGIN ?= 20

eco-layout: eco-edits
	test -f $(TOP_RESULTS)/6_final.odb || { echo "make $@: the release's routed top is missing" >&2; exit 1; }
	ECO_START_DIR=$(TOP_RESULTS) ECO_EDITS=$(ECO_EDITS) ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q 'FLW-0073' $(ECO_LOGS)/6_0_eco.log || { echo "make $@: the ECO stage did not finish, see $(ECO_LOGS)/6_0_eco.log" >&2; exit 1; }
	$(ECO_FLOW) do-6_report do-gds
