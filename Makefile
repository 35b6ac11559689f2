include flow/flow.mk
include flow/eco.mk

SIGNOFF ?= signoff
PYTHON ?= python3
LEVELS = gaillardia_band gaillardia_trg

.PHONY: all model bench synth floorplan place signoff ci clean
.PHONY: gds lef lib netlist spef sdc check-handoff-case
.PHONY: band-settings check-placed check-placed-case check-floorplan check-floorplan-case
.PHONY: check-reset-known check-reset-known-case check-flat-timing power-sources
.PHONY: check-top-floorplan check-top-floorplan-case report-utilization derive-outline
.PHONY: check-scan-shift check-scan-shift-case
.PHONY: check-flat-clocks check-flat-clocks-case
.PHONY: check-revision check-revision-case correlation
.PHONY: spare-islands-table mask-changes mask-changes-case eco-edited-netlist eco-check-cases eco-own-checks

all: place

# MODEL
model:
	$(PYTHON) model/test_model.py

# BENCH
# Verilator runs of the top's bench on the RTL, set up as sign-off sets them up
bench:
	$(SIGNOFF) run signoff/gaillardia_trg.toml --only design,bench --out build/bench

# FLOW
synth: band-synth top-synth

floorplan: band-floorplan top-floorplan

place: band-place top-place

# PLACED DATABASE
# Macro legality, supply connections and constraints, which the flow does not check before routing
BAND_FLOORPLAN = $(BAND_RESULTS)/2_floorplan.odb
BAND_GLOBAL_PLACED = $(BAND_RESULTS)/3_3_place_gp.odb
BAND_SETTINGS = build/ci/gaillardia_band.settings
BAND_SDC = constraints/gaillardia_band.func.sdc constraints/gaillardia_band.scan_shift.sdc
BAND_LIBERTY = $$(sed -n 's/^LIB_FILES: //p' $(BAND_SETTINGS))

TOP_SETTINGS = build/ci/gaillardia_trg.settings

band-settings:
	mkdir -p build/ci
	$(BAND_FLOW) print-LIB_FILES print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_PLACE_HALO > $(BAND_SETTINGS)
	$(TOP_FLOW) print-DIE_AREA print-CORE_AREA print-MAX_ROUTING_LAYER > $(TOP_SETTINGS)

check-placed: band-settings
	status=0; \
	PLACED_ODB=$(BAND_GLOBAL_PLACED) openroad -no_init -exit scripts/check_placed.tcl || status=1; \
	for sdc in $(BAND_SDC); do \
	  LIBERTY="$(BAND_LIBERTY)" PLACED_ODB=$(BAND_GLOBAL_PLACED) SDC=$$sdc openroad -no_init -exit scripts/check_constraints.tcl || status=1; \
	done; \
	exit $$status

# Each planted fault must show as its own failure
check-placed-case: band-settings
	PLACED_ODB=$(BAND_GLOBAL_PLACED) SDC=constraints/gaillardia_band.func.sdc \
	  FAULTY_ODB=build/ci/placed_faults.odb FAULTY_SDC=build/ci/placed_faults.sdc \
	  openroad -no_init -exit tests/cases/placed_faults.tcl
	! PLACED_ODB=build/ci/placed_faults.odb openroad -no_init -exit scripts/check_placed.tcl > build/ci/placed_faults.log 2>&1
	! LIBERTY="$(BAND_LIBERTY)" PLACED_ODB=build/ci/placed_faults.odb SDC=build/ci/placed_faults.sdc \
	  openroad -no_init -exit scripts/check_constraints.tcl >> build/ci/placed_faults.log 2>&1
	for fault in "FAIL: macro .* lies outside the core" "FAIL: .* supply pins are on no supply net" \
	  "FAIL constraint: .* not found" "FAIL unconstrained: .* unconstrained endpoints"; do \
	  grep -q "$$fault" build/ci/placed_faults.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	echo "PASS: every planted fault was caught"

# FLOORPLAN AND SCAN TARGETS
# The spare islands' faults are planted in both levels' cases after the others (tests/cases/spare_islands)
SPARE_FAULTS = "spare islands" "spare ties" "spare clock" "spare outputs" "spare scan" "spare distance"

# The first global placement by default; make signoff gives the final database
BAND_CHECK_PLACED ?= $(BAND_GLOBAL_PLACED)

check-floorplan: band-settings
	FLOORPLAN_ODB=$(BAND_FLOORPLAN) PLACED_ODB=$(BAND_CHECK_PLACED) SETTINGS=$(BAND_SETTINGS) TOP_SETTINGS=$(TOP_SETTINGS) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-case: band-settings
	FLOORPLAN_ODB=$(BAND_FLOORPLAN) PLACED_ODB=$(BAND_GLOBAL_PLACED) SETTINGS=$(BAND_SETTINGS) \
	  FAULTY_FLOORPLAN_ODB=build/ci/floorplan_faults.floorplan.odb FAULTY_ODB=build/ci/floorplan_faults.odb \
	  FAULTY_SETTINGS=build/ci/floorplan_faults.settings TOP_SETTINGS=$(TOP_SETTINGS) FAULTY_TOP_SETTINGS=build/ci/floorplan_faults.top.settings \
	  openroad -no_init -exit tests/cases/floorplan_faults.tcl
	FAULTY_ODB=build/ci/floorplan_faults.odb openroad -no_init -exit tests/cases/spare_islands/plant_faults.tcl
	! FLOORPLAN_ODB=build/ci/floorplan_faults.floorplan.odb PLACED_ODB=build/ci/floorplan_faults.odb \
	  SETTINGS=build/ci/floorplan_faults.settings TOP_SETTINGS=build/ci/floorplan_faults.top.settings \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/ci/floorplan_faults.log 2>&1
	for target in utilization macro keep-out "pin side" "routing layers" scan "top outline" $(SPARE_FAULTS); do \
	  grep -q "^FAIL $$target:" build/ci/floorplan_faults.log || { echo "not caught: $$target"; exit 1; }; \
	done
	echo "PASS: every planted fault was caught"

# ECO EDIT LIST
# The layout edits of the ECO in eco/. ECO_EDIT_LIST stays empty in the release's checks and names the list in the
# ECO's, where the spare cells that it takes may leave their ties.
ECO_LAYOUT_EDITS = $(wildcard eco/*.edits)
ECO_EDIT_LIST ?=
ECO_EDITED_NETLIST = build/eco/edited/gaillardia_trg.v

# The release's final netlist with the edits applied, for checks and simulation before the ECO's layout exists
eco-edited-netlist:
	mkdir -p $(dir $(ECO_EDITED_NETLIST))
	$(PYTHON) scripts/apply_eco_edits.py --lef $(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/$(BANK).lef --lef $(BAND_RESULTS)/gaillardia_band.lef \
	  $(ECO_LAYOUT_EDITS) $(TOP_RESULTS)/6_final.v $(ECO_EDITED_NETLIST)

# TOP FLOORPLAN AND SCAN TARGETS
# The top's floorplan and first global placement, from the top's flow by default
TOP_CHECK_RESULTS ?= $(TOP_RESULTS)
TOP_CHECK_PLACED ?= $(TOP_CHECK_RESULTS)/3_3_place_gp.odb
TOP_CHECK_SETTINGS = build/own_checks/gaillardia_trg.settings
TOP_CHECK_CASE = build/own_checks/top_floorplan_faults
# With an edit list, the spares that it takes keep their masters and places in this database
SPARE_REFERENCE ?=

check-top-floorplan:
	mkdir -p build/own_checks
	$(TOP_FLOW) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_PLACE_HALO > $(TOP_CHECK_SETTINGS)
	FLOORPLAN_ODB=$(TOP_CHECK_RESULTS)/2_floorplan.odb PLACED_ODB=$(TOP_CHECK_PLACED) SETTINGS=$(TOP_CHECK_SETTINGS) \
	  PIN_POSITIONS=flow/gaillardia_trg/pins.tcl ECO_EDIT_LIST=$(ECO_EDIT_LIST) SPARE_REFERENCE=$(SPARE_REFERENCE) \
	  openroad -no_init -exit scripts/check_top_floorplan.tcl

# With an ECO edit list the case plants its island faults on the checked database instead (tests/cases/spare_taken)
check-top-floorplan-case:
	mkdir -p build/own_checks
	$(TOP_FLOW) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_PLACE_HALO > $(TOP_CHECK_SETTINGS)
ifneq ($(ECO_EDIT_LIST),)
	DATABASE=$(TOP_CHECK_PLACED) ECO_EDIT_LIST=$(ECO_EDIT_LIST) FAULTY_ODB=$(TOP_CHECK_CASE).taken.odb \
	  EXPECTED=$(TOP_CHECK_CASE).taken.expected openroad -no_init -exit tests/cases/spare_taken/plant_faults.tcl
	! FLOORPLAN_ODB=$(TOP_CHECK_RESULTS)/2_floorplan.odb PLACED_ODB=$(TOP_CHECK_CASE).taken.odb SETTINGS=$(TOP_CHECK_SETTINGS) \
	  PIN_POSITIONS=flow/gaillardia_trg/pins.tcl ECO_EDIT_LIST=$(ECO_EDIT_LIST) SPARE_REFERENCE=$(SPARE_REFERENCE) \
	  openroad -no_init -exit scripts/check_top_floorplan.tcl > $(TOP_CHECK_CASE).taken.log 2>&1
	while read -r fault; do \
	  grep "$$fault" $(TOP_CHECK_CASE).taken.log || { echo "not caught: $$fault"; exit 1; }; \
	done < $(TOP_CHECK_CASE).taken.expected
	echo "PASS: every planted fault was caught"
else
	FLOORPLAN_ODB=$(TOP_CHECK_RESULTS)/2_floorplan.odb PLACED_ODB=$(TOP_CHECK_RESULTS)/3_3_place_gp.odb SETTINGS=$(TOP_CHECK_SETTINGS) \
	  FAULTY_FLOORPLAN_ODB=$(TOP_CHECK_CASE).floorplan.odb FAULTY_ODB=$(TOP_CHECK_CASE).odb FAULTY_SETTINGS=$(TOP_CHECK_CASE).settings \
	  openroad -no_init -exit tests/cases/top_floorplan_faults.tcl
	FAULTY_ODB=$(TOP_CHECK_CASE).odb openroad -no_init -exit tests/cases/spare_islands/plant_faults.tcl
	FAULTY_ODB=$(TOP_CHECK_CASE).odb openroad -no_init -exit tests/cases/released_pins/plant_fault.tcl
	! FLOORPLAN_ODB=$(TOP_CHECK_CASE).floorplan.odb PLACED_ODB=$(TOP_CHECK_CASE).odb SETTINGS=$(TOP_CHECK_CASE).settings \
	  PIN_POSITIONS=flow/gaillardia_trg/pins.tcl openroad -no_init -exit scripts/check_top_floorplan.tcl > $(TOP_CHECK_CASE).log 2>&1
	grep -q "^FAIL released pins: clk is not on Metal2 at 2072.16 0.36" $(TOP_CHECK_CASE).log || { echo "not caught: released pins"; exit 1; }
	for target in utilization channel stack bank "pin side" "routing layers" scan $(SPARE_FAULTS); do \
	  grep -q "^FAIL $$target:" $(TOP_CHECK_CASE).log || { echo "not caught: $$target"; exit 1; }; \
	done
	echo "PASS: every planted fault was caught"
endif

# REVISION FIELD
# Each bit of ID's metal revision in the top's final database and netlist, against the register file that the top
# was built from (an ECO's patched copy in the ECO's checks)
REVISION_DATABASE ?= $(TOP_RESULTS)/6_final.odb
REVISION_NETLIST ?= $(TOP_RESULTS)/6_final.v
REVISION_SOURCE ?= rtl/top/register_file.sv
REVISION_CASE = build/own_checks/revision_faults

check-revision:
	DATABASE=$(REVISION_DATABASE) REVISION_SOURCE=$(REVISION_SOURCE) openroad -no_init -exit scripts/check_revision.tcl
	NETLIST=$(REVISION_NETLIST) REVISION_SOURCE=$(REVISION_SOURCE) PLATFORM_DIR=$(FLOW_ROOT)/build/platform/ihp-sg13g2 \
	  MACRO_LEFS="$(FLOW_ROOT)/build/platform/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BAND_RESULTS)/gaillardia_band.lef" \
	  openroad -no_init -exit scripts/check_revision.tcl

# Four faults on four bits, and bit 0 moved to its partner, which on the ECO is its value before the revision
check-revision-case:
	mkdir -p build/own_checks
	DATABASE=$(REVISION_DATABASE) FAULTY_ODB=$(REVISION_CASE).odb openroad -no_init -exit tests/cases/revision_faults.tcl
	! DATABASE=$(REVISION_CASE).odb REVISION_SOURCE=$(REVISION_SOURCE) openroad -no_init -exit scripts/check_revision.tcl > $(REVISION_CASE).log 2>&1
	for fault in "bit 0 tie .* pin on no ground net" "bit 1 is driven by sg13g2_tiehi" "bit 2 partner" "bit 3 has 1 tie cells"; do \
	  grep -q "^FAIL revision: $$fault" $(REVISION_CASE).log || { echo "not caught: $$fault"; exit 1; }; \
	done
	DATABASE=$(REVISION_DATABASE) FAULTY_ODB=$(REVISION_CASE).swap.odb openroad -no_init -exit tests/cases/revision_swap/plant_fault.tcl
	! DATABASE=$(REVISION_CASE).swap.odb REVISION_SOURCE=$(REVISION_SOURCE) openroad -no_init -exit scripts/check_revision.tcl > $(REVISION_CASE).swap.log 2>&1
	grep "^FAIL revision: bit 0 is driven by" $(REVISION_CASE).swap.log || { echo "not caught: bit 0 on its partner"; exit 1; }
	echo "PASS: every planted fault was caught"

# MASK CHANGES
# Every layer of the release's top GDS against the ECO's, cell by cell. A metal-only ECO changes no base layer, so
# any shape that differs below Metal1 or off the metal and via layers fails.
MASK_BEFORE ?= $(TOP_RESULTS)/6_final.gds
MASK_AFTER ?= $(ECO_RESULTS)/6_final.gds
MASK_REPORT ?= build/own_checks/mask_changes.rpt
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_CASE = build/own_checks/mask_changes_case
mask_changes = $(PYTHON_EXE) flow/scripts/mask_changes.py --layers $(MASK_LAYERS) --report $(2) $(MASK_BEFORE) $(1)

mask-changes:
	$(call mask_changes,$(MASK_AFTER),$(MASK_REPORT))

# The release against itself, a moved Metal2 wire, and three base changes in copies of the release's GDS: an
# Activ box in the top cell, a GatPoly box in a standard cell and a logic instance moved by one site. A truncated
# copy and a missing file must fail as unreadable.
mask-changes-case:
	rm -rf $(MASK_CASE) && mkdir -p $(MASK_CASE)
	$(PYTHON_EXE) tests/cases/mask_changes/plant_changes.py $(MASK_BEFORE) $(MASK_LAYERS) $(MASK_CASE)
	for change in release:0 metal_moved:0 base_added:1 cell_changed:1 instance_moved:1 truncated:2 missing:2; do \
	  name=$${change%%:*}; gds=$(MASK_CASE)/$$name.gds; if [ $$name = release ]; then gds=$(MASK_BEFORE); fi; \
	  status=0; $(call mask_changes,$$gds,$(MASK_CASE)/$$name.rpt) > $(MASK_CASE)/$$name.log 2>&1 || status=$$?; \
	  echo "$$name: exit $$status, $$(grep '^total run time' $(MASK_CASE)/$$name.rpt)"; grep '^MASK CHANGES\|^layers changed\|^cells:' $(MASK_CASE)/$$name.rpt; \
	  test $$status = $${change##*:} || { echo "not caught: $$name exits $$status"; exit 1; }; \
	done
	for caught in "release:^layers changed: 0 base and 0 metal of" "release:^cells: 0 added, 0 removed, 0 changed" \
	  "metal_moved:^MASK CHANGES PASS: metal only, changed layers: Metal2$$" "metal_moved:^layers changed: 0 base and 1 metal of" \
	  "metal_moved: Metal2\.drawing +metal +1 +1 " \
	  "base_added:^MASK CHANGES FAIL: base layers changed: Activ\.drawing \(1/0\)$$" "base_added: Activ\.drawing +base +0 +1 " \
	  "cell_changed:^MASK CHANGES FAIL: base layers changed: GatPoly\.drawing \(5/0\)$$" \
	  "cell_changed: GatPoly\.drawing +base +0 +1 " "cell_changed:^changed: sg13g2_" \
	  "instance_moved:^MASK CHANGES FAIL: base layers changed: Activ\.drawing" "instance_moved: Activ\.drawing +base +([1-9][0-9]*) +\1 " \
	  "instance_moved:^  instance only in first: " "instance_moved:^  instance only in second: " \
	  "truncated:^MASK CHANGES FAIL: cannot read .*truncated\.gds" "missing:^MASK CHANGES FAIL: cannot read .*missing\.gds: no such file"; do \
	  grep -Eq "$${caught#*:}" $(MASK_CASE)/$${caught%%:*}.rpt || { echo "not caught: $$caught"; exit 1; }; \
	done
	echo "PASS: every planted change was reported"

# STAGE CORRELATION
# Sign-off's 100 worst setup endpoints at slow and hold endpoints at fast, timed by each estimate stage of the same
# build, and the repair margins that follow (doc/plan.rst, Repair margins)
CORRELATION_OUT ?= build/correlation
correlation_run = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_ROOT)/build/flow/$(1) \
  RUN_SCRIPT=$(FLOW_ROOT)/scripts/stage_correlation.tcl RUN_LOG_NAME_STEM=correlation_$(2) \
  CORRELATION_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc CORRELATION_ENDPOINTS=$(FLOW_ROOT)/$(CORRELATION_OUT)/$(1)/endpoints.txt

correlation:
	for level in $(LEVELS); do \
	  mkdir -p $(CORRELATION_OUT)/$$level; \
	  $(call correlation_run,$$level,final) CORRELATION_STAGE=6_final \
	    CORRELATION_SPEF_SLOW=$(FLOW_ROOT)/build/signoff/$$level/parasitics/slow_1p08V_125C.spef \
	    CORRELATION_SPEF_FAST=$(FLOW_ROOT)/build/signoff/$$level/parasitics/fast_1p32V_m40C.spef \
	    run > $(CORRELATION_OUT)/$$level/final.log 2>&1 || { echo "FAIL correlation: $$level endpoints"; exit 1; }; \
	  for stage in 3_place:placement 4_cts:placement 5_1_grt:global_routing; do \
	    $(call correlation_run,$$level,$${stage%%:*}) CORRELATION_STAGE=$${stage%%:*} CORRELATION_PARASITICS=$${stage##*:} \
	      CORRELATION_OUTPUT=$(FLOW_ROOT)/$(CORRELATION_OUT)/$$level/$${stage%%:*}_$${stage##*:}.csv \
	      run > $(CORRELATION_OUT)/$$level/$${stage%%:*}.log 2>&1 || { echo "FAIL correlation: $$level $$stage"; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/correlation_summary.py $(CORRELATION_OUT)/$$level | tee $(CORRELATION_OUT)/$$level/summary.csv; \
	done

# OUTLINE DERIVATION
# The partition's outline and the top that follows from it, from the partition's floorplan after scan replacement and
# the top's first floorplan. Without a top floorplan, TOP_CELLS_UM2 gives the top's own cell area.
DERIVE_TOP_FLOORPLAN ?= $(TOP_RESULTS)/2_1_floorplan.odb

derive-outline:
	mkdir -p build/own_checks
	$(TOP_FLOW) print-DIE_AREA print-CORE_AREA print-MACRO_PLACE_HALO print-PARTITION_CHANNEL print-INPUT_STRIP \
	  print-BANK_PIN_CHANNEL print-EAST_STRIP > build/own_checks/outline.settings
	BAND_FLOORPLAN_ODB=$(BAND_RESULTS)/2_1_floorplan.odb TOP_FLOORPLAN_ODB=$(DERIVE_TOP_FLOORPLAN) \
	  BANK_LEF=build/platform/ihp-sg13g2/lef/$(BANK).lef TOP_SETTINGS=build/own_checks/outline.settings \
	  openroad -no_init -exit scripts/derive_outline.tcl

# SPARE ISLANDS
# The islands' places for the integration notes, from both levels' placed databases
SPARE_TABLE_ODBS ?= $(BAND_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb

spare-islands-table:
	mkdir -p build/own_checks
	ODBS="$(SPARE_TABLE_ODBS)" OUTPUT=build/own_checks/spare_islands.rst openroad -no_init -exit scripts/spare_islands_table.tcl
	cat build/own_checks/spare_islands.rst

# UTILIZATION
# Both levels' final databases unless UTILIZATION_ODBS names others
UTILIZATION_ODBS ?= $(BAND_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

report-utilization:
	mkdir -p build/own_checks
	$(TOP_FLOW) print-MACRO_PLACE_HALO > build/own_checks/gaillardia_trg.halo
	ODBS="$(UTILIZATION_ODBS)" TOP_SETTINGS=build/own_checks/gaillardia_trg.halo openroad -no_init -exit scripts/report_utilization.tcl

# KNOWN CONTROL OUTPUTS AFTER RESET
# Four-state run of both levels' netlists, with ID read against the register file that the top was built from. The
# case cuts the sample reset synchronizer off its pin, and with an ECO edit list puts the reset of the flop that the
# list takes back on its island's tie.
RESET_KNOWN_TOP ?= $(TOP_RESULTS)/1_2_yosys.v
RESET_KNOWN_BAND ?= $(BAND_RESULTS)/1_2_yosys.v
RESET_KNOWN_OUT ?= build/reset_known

check-reset-known:
	REVISION_SOURCE=$(REVISION_SOURCE) scripts/check_reset_known.sh $(RESET_KNOWN_TOP) $(RESET_KNOWN_BAND) $(RESET_KNOWN_OUT)

check-reset-known-case:
	mkdir -p build/reset_known_case
ifeq ($(ECO_EDIT_LIST),)
	$(PYTHON) tests/cases/reset_known/plant_fault.py $(RESET_KNOWN_TOP) build/reset_known_case/top_fault.v
else
	$(PYTHON) tests/cases/reset_known_eco/plant_fault.py $(ECO_EDIT_LIST) $(RESET_KNOWN_TOP) build/reset_known_case/top_fault.v
endif
	! REVISION_SOURCE=$(REVISION_SOURCE) scripts/check_reset_known.sh build/reset_known_case/top_fault.v $(RESET_KNOWN_BAND) \
	  build/reset_known_case > build/reset_known_case/check.log 2>&1
	grep -q '^RESET KNOWN FAIL$$' build/reset_known_case/check.log
ifeq ($(ECO_EDIT_LIST),)
	echo "PASS: the cut reset was caught"
else
	grep '^TRIG_CONFIG .* gave' build/reset_known_case/check.log || { echo "not caught: TRIG_CONFIG after reset"; exit 1; }
	echo "PASS: the taken flop's reset on its tie was caught"
endif

# SCAN SHIFT
# Every chain of both levels shifted in test mode with zeros in every reset stage. The cases break the partition's
# netlist three ways and cut test_mode from the top's reset muxes.
SCAN_SHIFT_BAND ?= $(BAND_RESULTS)/6_final.v
SCAN_SHIFT_TOP ?= $(TOP_RESULTS)/6_final.v
SCAN_SHIFT_OUT ?= build/scan_shift

check-scan-shift:
	status=0; \
	scripts/scan_shift.sh band $(SCAN_SHIFT_BAND) $(SCAN_SHIFT_OUT)/band || status=1; \
	scripts/scan_shift.sh top $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_BAND) $(SCAN_SHIFT_OUT)/top || status=1; \
	exit $$status

check-scan-shift-case:
	mkdir -p build/scan_shift_case
	$(PYTHON) tests/cases/scan_shift/plant_faults.py $(SCAN_SHIFT_BAND) $(SCAN_SHIFT_TOP) build/scan_shift_case
	for fault in scan_enable_cut scan_input_tied test_mode_cut top_test_mode_cut; do \
	  netlists="band build/scan_shift_case/$$fault.v"; \
	  if [ $$fault = top_test_mode_cut ]; then netlists="top build/scan_shift_case/$$fault.v $(SCAN_SHIFT_BAND)"; fi; \
	  ! scripts/scan_shift.sh $$netlists build/scan_shift_case/$$fault > build/scan_shift_case/$$fault.log 2>&1 \
	    || { echo "not caught: $$fault"; exit 1; }; \
	  echo "$$fault:"; grep -E "^FAIL|  FAIL" build/scan_shift_case/$$fault.log | head -4; \
	done
	for caught in "scan_enable_cut:^ +[0-9]+ +[0-9]+ +-?[0-9]+  FAIL" "scan_input_tied:^FAIL: chain [0-9]+ ends after" \
	  "test_mode_cut:^ +[0-9]+ +[0-9]+ +-?[0-9]+  FAIL .*reset stages 0 in ones" \
	  "top_test_mode_cut:^ +([0-9]|1[0-5]) +[0-9]+ +-?[0-9]+  FAIL .*reset stages 0 in ones"; do \
	  grep -Eq "$${caught#*:}" build/scan_shift_case/$${caught%%:*}.log || { echo "not caught: $${caught%%:*}"; exit 1; }; \
	done
	echo "PASS: every planted fault was caught"

# FLAT TIMING
# The top with every partition's own netlist and parasitics, from both levels' sign-off outputs
FLAT_BAND_OUT ?= build/signoff/gaillardia_band
FLAT_TOP_OUT ?= build/signoff/gaillardia_trg
FLAT_OUT ?= build/flat

check-flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; for mode in func scan_shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner BAND_OUT=$(FLAT_BAND_OUT) TOP_OUT=$(FLAT_TOP_OUT) PLATFORM_LIB=build/platform/ihp-sg13g2/lib \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep '^FLAT ' $(FLAT_OUT)/$$mode.$$corner.log || { echo "FAIL: no result in $(FLAT_OUT)/$$mode.$$corner.log"; status=1; }; \
	done; done; exit $$status

# POWER SOURCES
# Rewrites the end of the top's shared sign-off settings, which the release and the ECO both read, from its floorplan
TOP_POWER_ODB ?= $(TOP_RESULTS)/2_floorplan.odb

power-sources:
	TOP_ODB=$(TOP_POWER_ODB) openroad -no_init -exit scripts/power_sources.tcl > build/power_sources.toml
	sed '/^# POWER SOURCES/,$$d' signoff/gaillardia_trg.common.toml > build/gaillardia_trg.common.toml
	printf '%s\n' '# POWER SOURCES' '# Generated by make power-sources (scripts/power_sources.tcl) from the floorplan: both ends of each' \
	  '# TopMetal2 strap, on the west and east edges' '[power]' >> build/gaillardia_trg.common.toml
	grep -v '^OpenROAD\|^Features\|license' build/power_sources.toml >> build/gaillardia_trg.common.toml
	mv build/gaillardia_trg.common.toml signoff/gaillardia_trg.common.toml

# FLAT CLOCKS
# Clock arrival at each level's registers and SRAMs at slow and fast, from both levels' sign-off outputs.
# FLAT_CLOCKS_LEVEL = gaillardia_band times the partition alone.
FLAT_CLOCKS_LEVEL ?= gaillardia_trg
FLAT_BAND_NETLIST ?= $(FLAT_BAND_OUT)/layout/final.v
FLAT_BAND_SPEF ?= $(FLAT_BAND_OUT)/parasitics/$$corner_name.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/$$corner_name.spef
FLAT_CLOCKS_LOGS ?= build/own_checks/flat_clocks
FLAT_CLOCKS_CASE ?=

check-flat-clocks:
	mkdir -p $(FLAT_CLOCKS_LOGS)
	status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then corner_name=slow_1p08V_125C; else corner_name=fast_1p32V_m40C; fi; \
	  log=$(FLAT_CLOCKS_LOGS)/$(FLAT_CLOCKS_LEVEL).$$corner.log; \
	  CORNER=$$corner PLATFORM_LIB=build/platform/ihp-sg13g2/lib BAND_NETLIST=$(FLAT_BAND_NETLIST) BAND_SPEF=$(FLAT_BAND_SPEF) \
	    $(if $(filter gaillardia_trg,$(FLAT_CLOCKS_LEVEL)),TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)) CASE_SCRIPT=$(FLAT_CLOCKS_CASE) \
	    sta -no_init -exit scripts/flat_clocks.tcl > $$log 2>&1 || status=1; \
	  grep '^CLOCK \|^FAIL' $$log; \
	  grep -q '^FLAT CLOCKS PASS$$' $$log || { echo "FAIL: flat clocks at $$corner, see $$log"; status=1; }; \
	done; exit $$status

# One SRAM clock pin forced late, and in the flat run one partition's clock pin
check-flat-clocks-case:
	! $(MAKE) --no-print-directory check-flat-clocks FLAT_CLOCKS_CASE=tests/cases/flat_clocks/late_branches.tcl \
	  FLAT_CLOCKS_LOGS=build/own_checks/flat_clocks_case > build/own_checks/flat_clocks_case.log 2>&1
	for corner in slow fast; do \
	  log=build/own_checks/flat_clocks_case/$(FLAT_CLOCKS_LEVEL).$$corner.log; \
	  grep -q '^FAIL advance: \(u_band2/\)\?u_fifo/u_memory/u_macro/A_CLK ' $$log || { echo "not caught at $$corner: late SRAM clock"; exit 1; }; \
	  if [ $(FLAT_CLOCKS_LEVEL) = gaillardia_trg ]; then \
	    grep -q '^FAIL balance: u_band2 ' $$log || { echo "not caught at $$corner: late partition clock"; exit 1; }; \
	  fi; \
	done
	echo "PASS: every planted fault was caught"

# SIGN-OFF
# The top is built on the routed partition's views. Its levels check reads the partition's report from its default
# folder, so it runs after the partition's sign-off. When eco/ holds a patch, the ECO stage runs on the routed top
# beside the partition's sign-off, its own sign-off beside the top's, and the own checks repeat on its database.
# The project's own checks follow on the final databases, and every verdict is listed at the end.
SIGNOFF_LEVELS = $(LEVELS) $(if $(ECO_PATCHES),gaillardia_trg_eco)
SIGNOFF_CHECKS = check-reset-known check-scan-shift check-flat-timing check-flat-clocks check-floorplan check-top-floorplan \
  report-utilization check-withdrawn-final check-revision check-pin-layers
# The ECO's own: the masks that it changes, the planted cases of the checks that read its source and edit list,
# and a ninth load before routing
ECO_ONLY_CHECKS = mask-changes eco-check-cases eco-electrical-case
# The floorplan checks hold the final databases to the spare islands as well
RELEASE_CHECK_SETTINGS = RESET_KNOWN_TOP=$(TOP_RESULTS)/6_final.v RESET_KNOWN_BAND=$(BAND_RESULTS)/6_final.v \
  BAND_CHECK_PLACED=$(BAND_RESULTS)/6_final.odb TOP_CHECK_PLACED=$(TOP_RESULTS)/6_final.odb
ECO_CHECK_SETTINGS = RESET_KNOWN_TOP=$(ECO_RESULTS)/6_final.v RESET_KNOWN_BAND=$(BAND_RESULTS)/6_final.v \
  REVISION_DATABASE=$(ECO_RESULTS)/6_final.odb REVISION_NETLIST=$(ECO_RESULTS)/6_final.v \
  RESET_KNOWN_OUT=build/eco/reset_known SCAN_SHIFT_TOP=$(ECO_RESULTS)/6_final.v SCAN_SHIFT_OUT=build/eco/scan_shift \
  FLAT_TOP_OUT=build/signoff/gaillardia_trg_eco FLAT_OUT=build/eco/flat FLAT_CLOCKS_LOGS=build/eco/flat_clocks \
  BAND_CHECK_PLACED=$(BAND_RESULTS)/6_final.odb TOP_CHECK_PLACED=$(ECO_RESULTS)/6_final.odb UTILIZATION_ODBS="$(BAND_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb" \
  WITHDRAWN_TOP_RESULTS=$(ECO_RESULTS) WITHDRAWN_TOP_STAGES="$(ECO_WITHDRAWN_STAGES)" \
  REVISION_SOURCE=$(ECO_SOURCE)/rtl/top/register_file.sv ECO_EDIT_LIST=$(ECO_LAYOUT_EDITS) SPARE_REFERENCE=$(TOP_RESULTS)/6_final.odb

# Every own check on the ECO's final views alone, as make signoff runs them after the release
eco-own-checks:
	mkdir -p build/verdicts
	status=0; for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) > build/verdicts/eco.$$check.log 2>&1; then \
	    echo "PASS $$check on the ECO"; else echo "FAIL $$check on the ECO, log build/verdicts/eco.$$check.log"; status=1; fi; \
	done; exit $$status

# The planted cases of the checks that read the ECO's source and edit list, on the ECO's final database and netlist
eco-check-cases:
	$(MAKE) --no-print-directory check-revision-case check-reset-known-case check-top-floorplan-case $(ECO_CHECK_SETTINGS)

signoff:
	$(MAKE) band-final
	$(MAKE) top-final BAND_VIEW_SOURCE=6_final
	mkdir -p build/verdicts
	status=0; eco=; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) eco-layout BAND_VIEW_SOURCE=6_final > build/verdicts/eco-layout.log 2>&1 & eco=$$!; \
	fi; \
	$(SIGNOFF) run signoff/gaillardia_band.toml > build/verdicts/gaillardia_band.log 2>&1 || status=1; \
	$(SIGNOFF) run signoff/gaillardia_trg.toml > build/verdicts/gaillardia_trg.log 2>&1 & top=$$!; \
	if [ -n "$$eco" ]; then \
	  if wait $$eco; then \
	    $(SIGNOFF) run signoff/gaillardia_trg_eco.toml > build/verdicts/gaillardia_trg_eco.log 2>&1 || status=1; \
	  else \
	    echo "FAIL the ECO stage, log build/verdicts/eco-layout.log" > build/verdicts/gaillardia_trg_eco.log; status=1; \
	  fi; \
	fi; \
	wait $$top || status=1; \
	for level in $(SIGNOFF_LEVELS); do tail -n 1 build/verdicts/$$level.log; done; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(RELEASE_CHECK_SETTINGS) > build/verdicts/$$check.log 2>&1; then \
	    echo "PASS $$check"; else echo "FAIL $$check, log build/verdicts/$$check.log"; status=1; fi; \
	  if [ -n "$(ECO_PATCHES)" ]; then \
	    if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) > build/verdicts/eco.$$check.log 2>&1; then \
	      echo "PASS $$check on the ECO"; else echo "FAIL $$check on the ECO, log build/verdicts/eco.$$check.log"; status=1; fi; \
	  fi; \
	done; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  for check in $(ECO_ONLY_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check BAND_VIEW_SOURCE=6_final > build/verdicts/eco.$$check.log 2>&1; then \
	      echo "PASS $$check"; else echo "FAIL $$check, log build/verdicts/eco.$$check.log"; status=1; fi; \
	  done; \
	fi; \
	exit $$status

# CI
# Mutants join the function checks from the first landing whose bench passes (CI_MUTANTS = no leaves them out)
CI_MUTANTS ?= yes

ci:
	CI_MUTANTS=$(CI_MUTANTS) scripts/ci.sh

# HAND-OFF VIEWS
# Each view of every level in HANDOFF_LEVELS, from its finished flow results, in build/handoff/<level>/.
# The partition's abstract and timing views are written afresh from its routed database, and the top's timing
# views time the partitions by them.
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF = $(FLOW_ROOT)/build/handoff
# With an ECO in eco/, the top that the ECO stage wrote is handed off
RESULTS_gaillardia_band = $(BAND_RESULTS)
RESULTS_gaillardia_trg = $(if $(ECO_PATCHES),$(ECO_RESULTS),$(TOP_RESULTS))

handoff_source = test -f $(1) || { echo "make $@: $(1) is missing" >&2; exit 1; };
handoff_copy = $(call handoff_source,$(1)) mkdir -p $(HANDOFF)/$(2) && cp $(1) $(HANDOFF)/$(2)/$(3) && echo "$(HANDOFF)/$(2)/$(3)";
handoff_written = test -s $(1) || { echo "make $@: $(1) was not written, see $(2)" >&2; exit 1; }; echo "$(1)";

# The partition's view script reads and writes one folder, so a work folder links the routed database
band_views = $(call handoff_source,$(BAND_RESULTS)/6_final.odb) \
  $(foreach corner,$(1),$(call handoff_source,$(BAND_RESULTS)/6_final_$(corner).spef)) \
  mkdir -p $(HANDOFF)/work/gaillardia_band $(HANDOFF)/gaillardia_band && rm -f $(HANDOFF)/work/gaillardia_band/gaillardia_band* && \
  ln -sf $(BAND_RESULTS)/6_final.odb $(foreach corner,$(1),$(BAND_RESULTS)/6_final_$(corner).spef) $(HANDOFF)/work/gaillardia_band/ && \
  for corner in $(1); do \
    VIEW_CORNER=$$corner VIEW_SOURCE=6_final RESULTS_DIR=$(HANDOFF)/work/gaillardia_band PLATFORM_DIR=$(FLOW_ROOT)/build/platform/ihp-sg13g2 \
      PROJECT_ROOT=$(FLOW_ROOT) openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/band_views.tcl > $(HANDOFF)/work/gaillardia_band/views_$$corner.log 2>&1 || \
      { echo "make $@: the partition's $$corner views failed, see $(HANDOFF)/work/gaillardia_band/views_$$corner.log" >&2; exit 1; }; \
  done;

gds:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(RESULTS_$(level))/6_final.gds,$(level),$(level).gds))

# The flow's 6_final.v leaves out the antenna diodes, whose pins the SPEF names, so the netlist is written afresh
HANDOFF_THREADS ?= 4
handoff_openroad = openroad -threads $(HANDOFF_THREADS) -no_init -exit

netlist:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_source,$(RESULTS_$(level))/6_final.odb) \
	  mkdir -p $(HANDOFF)/work $(HANDOFF)/$(level) && rm -f $(HANDOFF)/$(level)/$(level).v && \
	  DATABASE=$(RESULTS_$(level))/6_final.odb OUTPUT=$(HANDOFF)/$(level)/$(level).v \
	    $(handoff_openroad) $(FLOW_ROOT)/scripts/handoff_netlist.tcl > $(HANDOFF)/work/$(level).netlist.log 2>&1 || \
	    { echo "make $@: the $(level) netlist failed, see $(HANDOFF)/work/$(level).netlist.log" >&2; exit 1; }; \
	  $(call handoff_written,$(HANDOFF)/$(level)/$(level).v,$(HANDOFF)/work/$(level).netlist.log))

# One SPEF for each sign-off corner: slow (max RC), typical and fast (min RC), with the level's extraction factors
extraction_factors = $(shell sed -n 's/^export EXTRACTION_FACTORS *= *//p' $(FLOW_ROOT)/flow/$(1)/config.mk)

spef:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_source,$(RESULTS_$(level))/6_final.odb) \
	  mkdir -p $(HANDOFF)/work $(HANDOFF)/$(level) && rm -f $(HANDOFF)/$(level)/$(level)*.spef && \
	  LEVEL=$(level) DATABASE=$(RESULTS_$(level))/6_final.odb OUTPUT_DIR=$(HANDOFF)/$(level) \
	  RCX_RULES=$(FLOW_ROOT)/build/platform/ihp-sg13g2/rcx_patterns.rules EXTRACTION_FACTORS="$(call extraction_factors,$(level))" \
	    $(handoff_openroad) $(FLOW_ROOT)/scripts/handoff_spef.tcl > $(HANDOFF)/work/$(level).spef.log 2>&1 || \
	    { echo "make $@: the $(level) SPEF failed, see $(HANDOFF)/work/$(level).spef.log" >&2; exit 1; }; \
	  $(foreach corner,slow typ fast,$(call handoff_written,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(HANDOFF)/work/$(level).spef.log)))

# One SDC for each mode and corner, with every port budget as a number from that corner's own clock arrivals,
# measured on the routed database with its hand-off SPEF, then read back at the same corner without the sign-off
# scripts on the hand-off netlist
HANDOFF_MODES = func scan_shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBS_gaillardia_band = $(FLOW_ROOT)/build/platform/ihp-sg13g2/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_SRAM_CORNER.lib
HANDOFF_LIBS_gaillardia_trg = $(TOP_VIEWS)/$(BANK)_SRAM_CORNER.lib $(BAND_RESULTS)/gaillardia_band_VIEW_CORNER.lib

handoff_sdc_run = LEVEL=$(1) MODE=$(2) CORNER=$(3) PROJECT_ROOT=$(FLOW_ROOT) WORK_DIR=$(HANDOFF)/work \
  PLATFORM_DIR=$(FLOW_ROOT)/build/platform/ihp-sg13g2 MACRO_LIBS="$(HANDOFF_LIBS_$(1))" DATABASE=$(RESULTS_$(1))/6_final.odb \
  SPEF_DIR=$(HANDOFF)/$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v OUTPUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc SDC=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
handoff_sdc_check = $(call handoff_sdc_run,$(1),$(2),$(3)) $(if $(4),SDC=$(4)) \
  sta -threads $(HANDOFF_THREADS) -no_init -exit $(FLOW_ROOT)/scripts/handoff_sdc_check.tcl > $(5) 2>&1
handoff_sdc_log = $(HANDOFF)/work/$(1).$(2).$$corner.sdc

sdc: netlist spef
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  rm -f $(HANDOFF)/$(level)/$(level).$(mode).sdc $(HANDOFF)/$(level)/$(level).$(mode).*.sdc $(HANDOFF)/work/$(level).$(mode).*.measured && \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_sdc_run,$(level),$(mode),$$corner) \
	      $(handoff_openroad) $(FLOW_ROOT)/scripts/handoff_sdc.tcl > $(call handoff_sdc_log,$(level),$(mode)).log 2>&1 || \
	      { echo "make $@: $(level) $(mode) at $$corner not written, see $(call handoff_sdc_log,$(level),$(mode)).log" >&2; exit 1; }; \
	    grep 'FLW-0081' $(call handoff_sdc_log,$(level),$(mode)).log; \
	    ! grep -n 'signoff\|at_mean_arrival\|mean_clock_arrival\|reference_pin' $(HANDOFF)/$(level)/$(level).$(mode).$$corner.sdc || \
	      { echo "make $@: $(level).$(mode).$$corner.sdc still needs the sign-off scripts" >&2; exit 1; }; \
	    $(call handoff_sdc_check,$(level),$(mode),$$corner,,$(call handoff_sdc_log,$(level),$(mode)).check.log); \
	    grep '^READ\|^ENDPOINTS\|^PORTS\|^SLACK\|^PARASITICS\|^FAIL\|^SDC READ-BACK' $(call handoff_sdc_log,$(level),$(mode)).check.log; \
	    grep -q '^SDC READ-BACK PASS' $(call handoff_sdc_log,$(level),$(mode)).check.log || \
	      { echo "make $@: $(level) $(mode) read-back at $$corner failed, see $(call handoff_sdc_log,$(level),$(mode)).check.log" >&2; exit 1; }; \
	    echo "$(HANDOFF)/$(level)/$(level).$(mode).$$corner.sdc"; \
	  done;))

# Every port as a pin, an obstruction on every routing layer up to the supply pins, and supply pins on the level's
# top power layer
HANDOFF_SUPPLY_LAYER_gaillardia_band = TopMetal1
HANDOFF_SUPPLY_LAYER_gaillardia_trg = TopMetal2
handoff_lef_check = DATABASE=$(RESULTS_$(1))/6_final.odb LEF=$(2) SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER_$(1)) \
  $(handoff_openroad) $(FLOW_ROOT)/scripts/handoff_lef.tcl > $(3) 2>&1;

lef:
ifneq ($(filter gaillardia_band,$(HANDOFF_LEVELS)),)
	$(call band_views,slow) \
	$(call handoff_copy,$(HANDOFF)/work/gaillardia_band/gaillardia_band.lef,gaillardia_band,gaillardia_band.lef)
endif
ifneq ($(filter gaillardia_trg,$(HANDOFF_LEVELS)),)
	$(call handoff_source,$(RESULTS_gaillardia_trg)/6_final.odb) mkdir -p $(HANDOFF)/work $(HANDOFF)/gaillardia_trg && \
	  rm -f $(HANDOFF)/gaillardia_trg/gaillardia_trg.lef && VIEW=lef RESULTS_DIR=$(RESULTS_gaillardia_trg) OUTPUT_DIR=$(HANDOFF)/gaillardia_trg \
	  openroad -no_init -exit flow/scripts/top_views.tcl > $(HANDOFF)/work/gaillardia_trg.lef.log 2>&1 || \
	  { echo "make $@: the top's abstract failed, see $(HANDOFF)/work/gaillardia_trg.lef.log" >&2; exit 1; }; \
	$(call handoff_written,$(HANDOFF)/gaillardia_trg/gaillardia_trg.lef,$(HANDOFF)/work/gaillardia_trg.lef.log)
endif
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_lef_check,$(level),$(HANDOFF)/$(level)/$(level).lef,$(HANDOFF)/work/$(level).lef_check.log) \
	  grep '^SUPPLY\|^PINS\|^OBSTRUCTIONS\|^FAIL\|^LEF' $(HANDOFF)/work/$(level).lef_check.log; \
	  grep -q '^LEF PASS' $(HANDOFF)/work/$(level).lef_check.log || { echo "make $@: the $(level) abstract is incomplete" >&2; exit 1; };)

lib:
ifneq ($(filter gaillardia_band,$(HANDOFF_LEVELS)),)
	$(call band_views,slow typ fast) \
	$(foreach corner,slow typ fast,$(call handoff_copy,$(HANDOFF)/work/gaillardia_band/gaillardia_band_$(corner).lib,gaillardia_band,gaillardia_band_$(corner).lib))
endif
ifneq ($(filter gaillardia_trg,$(HANDOFF_LEVELS)),)
	$(call handoff_source,$(RESULTS_gaillardia_trg)/6_final.odb) \
	$(foreach corner,slow typ fast,$(call handoff_source,$(RESULTS_gaillardia_trg)/6_final_$(corner).spef)) \
	$(foreach corner,slow typ fast,$(call handoff_source,$(HANDOFF)/gaillardia_band/gaillardia_band_$(corner).lib)) \
	mkdir -p $(HANDOFF)/work $(HANDOFF)/gaillardia_trg && \
	for corner in slow typ fast; do \
	  rm -f $(HANDOFF)/gaillardia_trg/gaillardia_trg_$$corner.lib; \
	  VIEW=lib VIEW_CORNER=$$corner RESULTS_DIR=$(RESULTS_gaillardia_trg) OUTPUT_DIR=$(HANDOFF)/gaillardia_trg PLATFORM_DIR=$(FLOW_ROOT)/build/platform/ihp-sg13g2 \
	    BAND_VIEWS=$(HANDOFF)/gaillardia_band BANK_VIEWS=$(TOP_VIEWS) PROJECT_ROOT=$(FLOW_ROOT) \
	    openroad -no_init -exit flow/scripts/top_views.tcl > $(HANDOFF)/work/gaillardia_trg.$$corner.log 2>&1 || \
	    { echo "make $@: the top's $$corner view failed, see $(HANDOFF)/work/gaillardia_trg.$$corner.log" >&2; exit 1; }; \
	  test -s $(HANDOFF)/gaillardia_trg/gaillardia_trg_$$corner.lib || { echo "make $@: no top view at $$corner" >&2; exit 1; }; \
	  echo "$(HANDOFF)/gaillardia_trg/gaillardia_trg_$$corner.lib"; \
	done
endif

# The top's abstract without its TopMetal2 supply shapes and one pin, and each level's functional SDC at fast with
# one budget dropped and two loosened, from views that make lef and make sdc wrote
HANDOFF_CASE = $(HANDOFF)/work/case

check-handoff-case:
	mkdir -p $(HANDOFF_CASE)
	sed '/^  PIN VDD/,/^  END VDD/{/LAYER TopMetal2/s/TopMetal2/TopMetal1/}; /^  PIN band0_data\[0\]/,/^  END band0_data\[0\]/d' \
	  $(HANDOFF)/gaillardia_trg/gaillardia_trg.lef > $(HANDOFF_CASE)/gaillardia_trg.lef
	$(call handoff_lef_check,gaillardia_trg,$(HANDOFF_CASE)/gaillardia_trg.lef,$(HANDOFF_CASE)/lef_check.log) true
	for fault in "^FAIL: supply pin VDD has no shape on TopMetal2" "^FAIL: band0_data\[0\] has no pin shape" "^LEF FAIL"; do \
	  grep -q "$$fault" $(HANDOFF_CASE)/lef_check.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),\
	  sed '/^set_input_delay -clock clk -max .* $$band_inputs/d; s/^\(set_output_delay -clock clk -max\) [-0-9.]*/\1 -2.0/; \
	    s/^\(set_output_delay -clock clk -min\) [-0-9.]*/\1 2.0/' \
	    $(HANDOFF)/$(level)/$(level).func.fast.sdc > $(HANDOFF_CASE)/$(level).func.fast.sdc && \
	  ! $(call handoff_sdc_check,$(level),func,fast,$(HANDOFF_CASE)/$(level).func.fast.sdc,$(HANDOFF_CASE)/$(level).check.log) && \
	  for fault in "^FAIL unconstrained: band.* has no max path at fast" "^FAIL budget: .* max slack at fast is .* looser" \
	    "^FAIL budget: .* min slack at fast is .* looser" "^SDC READ-BACK FAIL"; do \
	    grep -q "$$fault" $(HANDOFF_CASE)/$(level).check.log || { echo "not caught in $(level): $$fault"; exit 1; }; \
	  done;)
	grep -h '^FAIL\|^LEF FAIL\|^SDC READ-BACK' $(HANDOFF_CASE)/lef_check.log $(HANDOFF_CASE)/*.check.log | sort | uniq -c | sort -rn | head -n 12
	echo "PASS: every planted fault was caught"

clean:
	rm -rf build/flow build/platform build/signoff build/bench build/ci
