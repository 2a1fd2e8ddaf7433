SHELL := /bin/bash
SLVT_NETLIST ?= build/flow/e2/synth.v
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all ci check-model cases bench bench-engines4 picture check-slvt signoff clean

all: ci

# reference model and generated cases
check-model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# bench, coverage and mutants on the RTL
bench:
	signoff run signoff/decon.toml --only lock,design,bench,coverage,mutants -j 6

bench-engines4:
	$(MAKE) -f tb/Makefile.bench bench-engines4

include flow/Makefile.flow

# layout picture of the placed design for the README
PICTURE_LEFS = $(FLOW_TECH)/merged.lef,$(subst $(eval) ,$(comma),$(foreach ram,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(FLOW_PLATFORM)/lef/$(ram).lef))
comma := ,

picture: $(FLOW_DIR)/place.odb
	PICTURE_ODB=$(FLOW_DIR)/place.odb PICTURE_DEF=$(FLOW_DIR)/place.def openroad -no_init -exit scripts/write_def.tcl > $(FLOW_DIR)/picture.log 2>&1
	$$PYTHON_EXE scripts/layout_picture.py $(PICTURE_LEFS) $(FLOW_DIR)/place.def doc/layout.png

# continuous integration: model, bench, flow through global placement, early sign-off, floorplan rules
ci: check-model bench flow-ci early check-floorplan

# SLVT share of a netlist against the specification's 32%, and its bad case
check-slvt:
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad/two_cells.v | grep '^FAIL slvt share 50.00%'
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLIST)

clean:
	rm -rf build/*
