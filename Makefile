include flow/flow.mk

SIGNOFF ?= signoff
PYTHON ?= python3
LEVELS = gaillardia_band gaillardia_trg

.PHONY: all model bench synth floorplan place signoff ci clean
.PHONY: gds lef lib netlist spef sdc
.PHONY: check-placed check-placed-case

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
# Macro legality and supply connections, which the flow does not check before routing
BAND_GLOBAL_PLACED = $(BAND_RESULTS)/3_3_place_gp.odb

check-placed:
	PLACED_ODB=$(BAND_GLOBAL_PLACED) openroad -no_init -exit scripts/check_placed.tcl

check-placed-case:
	mkdir -p build/ci
	PLACED_ODB=$(BAND_GLOBAL_PLACED) FAULTY_ODB=build/ci/placed_faults.odb openroad -no_init -exit tests/cases/placed_faults.tcl
	! PLACED_ODB=build/ci/placed_faults.odb openroad -no_init -exit scripts/check_placed.tcl

# SIGN-OFF
# The top's levels check reads the partition's report from its default folder
signoff: band-final top-final
	$(SIGNOFF) run signoff/gaillardia_band.toml
	$(SIGNOFF) run signoff/gaillardia_trg.toml

# CI
# Mutants join the function checks from the first landing whose bench passes: set CI_MUTANTS = yes
CI_MUTANTS ?= no

ci:
	CI_MUTANTS=$(CI_MUTANTS) scripts/ci.sh

# HAND-OFF VIEWS
gds lef lib netlist spef sdc:
	@echo "make $@: the flow does not reach the routed database yet, so there is no $@ view to hand off" >&2
	@exit 1

clean:
	rm -rf build/flow build/platform build/signoff build/bench build/ci
