SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

# threads of each view and check session, and how many of them make signoff runs at once
CHECK_THREADS ?= 4
SIGNOFF_JOBS ?= 4

.PHONY: all ci ci-e4 check-accuracy check-accuracy-bad signoff-e4 check-pending-keys grid-estimate check-model cases bench bench-engines4 picture clock-picture check-slvt signoff clean check-bumps check-clock-tree \
	check-clock-tree-bad check-slvt-final check-timing-correlation fanout-tree-report

all: ci

# reference model and generated cases
check-model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# the whole block at both grades on the wide-blur and lens cases, bit-exact and against the floating-point model
check-accuracy:
	sh tb/unit/run_top_smoke.sh case:wideblur
	sh tb/unit/run_top_smoke.sh case:lens
	sh tb/unit/run_top_smoke.sh case:flatlens
	sh tb/unit/run_top_smoke.sh case:targets
	sh tb/unit/run_top_smoke.sh case:checkers
	sh tb/unit/run_top_smoke.sh case:haloboxcar
	sh tb/unit/run_top_smoke.sh case:widelens

# lane 0 of one beat in fifty of the floating-point reference moved by 2 LSB, which the check must refuse
check-accuracy-bad: check-accuracy
	$(PYTHON) -c 'import sys; lines = [l for l in open(sys.argv[1]) if not l.startswith("//")]; \
	  out = [format(int(l, 16) + (2 if i % 50 == 0 else 0), "016x") for i, l in enumerate(lines)]; \
	  open(sys.argv[2], "w").write("\n".join(out) + "\n")' tests/cases/wideblur_float.hex build/unit_top/wideblur_float_bad.hex
	build/unit_top/obj_4/Vtop_smoke_tb +in=tests/cases/wideblur_in.hex +expect=tests/cases/wideblur_out.hex \
	  +float=build/unit_top/wideblur_float_bad.hex > build/unit_top/wideblur_bad.log 2>&1 || true
	grep -q '^ERROR accuracy below 99.9%' build/unit_top/wideblur_bad.log
	! grep -q '^SMOKE PASS' build/unit_top/wideblur_bad.log
	@echo "PASS: the accuracy check refused a reference with one pixel in 200 moved by 2 LSB"

# bench, coverage and mutants on the grade's RTL
bench:
	signoff run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench_$(GRADE)

bench-engines4:
	$(MAKE) -f tb/Makefile.bench bench-engines4

include flow/Makefile.flow
SLVT_NETLIST ?= $(FLOW_DIR)/synth.v
include tb/Makefile.dft
include scripts/Makefile.timing
include flow/Makefile.views

# layout picture of the routed design for the README
PICTURE_LEFS = $(FLOW_TECH)/merged.lef,$(subst $(eval) ,$(comma),$(foreach ram,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(FLOW_PLATFORM)/lef/$(ram).lef))
comma := ,

picture: $(FLOW_DIR)/final.gds
	$$PYTHON_EXE scripts/layout_picture.py $(PICTURE_LEFS) $(FLOW_DIR)/final.gds doc/layout$(GRADE_KEY).png

# clock tree of a database as lines from each clock net's driver to its loads, drawn over the macros
CLOCK_PICTURE_ODB ?= $(FLOW_DIR)/cts.odb
CLOCK_PICTURE ?= doc/clock_tree$(GRADE_KEY).png

clock-picture: $(CLOCK_PICTURE_ODB)
	@mkdir -p $(CHECK_DIR)
	PICTURE_ODB=$(CLOCK_PICTURE_ODB) PICTURE_SEGMENTS=$(CHECK_DIR)/clock_segments.txt openroad -no_init -exit scripts/clock_tree_picture.tcl
	$(PYTHON) scripts/clock_tree_picture.py $(CHECK_DIR)/clock_segments.txt $(CLOCK_PICTURE)

# scan_en's buffer tree on a placed database, in shift mode at the slow corner
# A database with a SPEF beside it (final.odb and final.spef) is timed on its extraction.
FANOUT_ODB ?= $(FLOW_DIR)/place.odb

fanout-tree-report: $(FANOUT_ODB)
	@mkdir -p $(CHECK_DIR)
	env $(FLOW_ENV) FLOW_OUT=$(CHECK_DIR) FLOW_SDC=constraints/decon_shift.sdc FANOUT_ODB=$(FANOUT_ODB) \
	  $$([ -f $(FANOUT_ODB:.odb=.spef) ] && echo FANOUT_SPEF=$(FANOUT_ODB:.odb=.spef)) \
	  openroad -no_init -exit scripts/fanout_tree_report.tcl

# continuous integration: model, bench, four-state run, flow through global placement, early sign-off, floorplan rules,
# and the four-engine grade's bench and early sign-off on its synthesised netlist
ci: check-model bench check-xprop check-xprop-bad check-accuracy check-accuracy-bad flow-ci early check-floorplan ci-e4 \
	check-pending-keys

ci-e4:
	$(MAKE) --no-print-directory GRADE=decon_e4 bench early-synth

# SLVT share of a netlist against the specification's 32%, and its bad case
check-slvt:
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad/two_cells.v | grep '^FAIL slvt share 50.00%'
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLIST)

# IR feed points of the bump array, generated from the power grid
signoff/$(GRADE).bumps.toml: $(FLOW_DIR)/pdn.odb scripts/bump_sources.tcl scripts/bump_points.tcl
	BUMP_ODB=$(FLOW_DIR)/pdn.odb BUMP_OUT=$@ openroad -no_init -exit scripts/bump_sources.tcl

# the committed feed points must be those of the grid just built
check-bumps: $(FLOW_DIR)/pdn.odb
	@mkdir -p $(CHECK_DIR)
	BUMP_ODB=$(FLOW_DIR)/pdn.odb BUMP_OUT=$(CHECK_DIR)/$(GRADE).bumps.toml openroad -no_init -exit scripts/bump_sources.tcl
	diff signoff/$(GRADE).bumps.toml $(CHECK_DIR)/$(GRADE).bumps.toml

# clk_core insertion delay and skew on the extracted layout, in both modes, and clk_out's tree, one
# session a corner
CLOCK_CHECK = CHECK_ODB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_THREADS=$(CHECK_THREADS) \
	openroad -no_init -exit scripts/clock_tree_check.tcl
CLOCK_CORNERS := ss tt ff
CLOCK_FUNC := $(addprefix check-clock-tree-func-,$(CLOCK_CORNERS))
CLOCK_SHIFT := $(addprefix check-clock-tree-shift-,$(CLOCK_CORNERS))
CLOCK_OUT := $(addprefix check-clock-tree-out-,$(CLOCK_CORNERS))

.PHONY: $(CLOCK_FUNC) $(CLOCK_SHIFT) $(CLOCK_OUT)

check-clock-tree: check-clock-tree-bad $(CLOCK_FUNC) $(CLOCK_SHIFT) $(CLOCK_OUT)

$(CLOCK_FUNC): check-clock-tree-func-%: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)/clock_func
	scripts/pending_check.sh clock_tree$(GRADE_KEY) $(CHECK_DIR)/clock_func_$*.log \
	  env $(FLOW_ENV) FLOW_SDC=constraints/decon_func.sdc FLOW_OUT=$(CHECK_DIR)/clock_func CHECK_CORNER=$* $(CLOCK_CHECK)

$(CLOCK_SHIFT): check-clock-tree-shift-%: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)/clock_shift
	scripts/pending_check.sh clock_tree$(GRADE_KEY) $(CHECK_DIR)/clock_shift_$*.log \
	  env $(FLOW_ENV) FLOW_SDC=constraints/decon_shift.sdc FLOW_OUT=$(CHECK_DIR)/clock_shift CHECK_CORNER=$* \
	  CHECK_FREE=scan_en $(CLOCK_CHECK)

# clk_out's report goes beside clk_core's in the functional folder, under its own name
$(CLOCK_OUT): check-clock-tree-out-%: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)/clock_func
	env $(FLOW_ENV) FLOW_SDC=constraints/decon_func.sdc FLOW_OUT=$(CHECK_DIR)/clock_func CHECK_CORNER=$* \
	  CHECK_CLOCK=clk_out $(CLOCK_CHECK) > $(CHECK_DIR)/clock_out_$*.log 2>&1

# The placed design has no tree, so its one clock net must fail the check. With scan_en held at 1,
# as in the shift SDC, the registers behind the clock gates have no arrival, and that must fail too.
CLOCK_CHECK_BAD = CHECK_CORNER=ss CHECK_ODB=$(FLOW_DIR)/place.odb CHECK_THREADS=$(CHECK_THREADS) \
	openroad -no_init -exit scripts/clock_tree_check.tcl

check-clock-tree-bad: $(FLOW_DIR)/place.odb
	@mkdir -p $(CHECK_DIR)/clock_bad $(CHECK_DIR)/clock_bad_shift
	@if $(FLOW_ENV) FLOW_OUT=$(CHECK_DIR)/clock_bad $(CLOCK_CHECK_BAD) > $(CHECK_DIR)/clock_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/clock_bad.log; echo "the placed design without a tree passed the clock check"; exit 1; fi
	@grep '^FAIL ss skew' $(CHECK_DIR)/clock_bad/clock_tree_clk_core_ss.txt
	@if $(FLOW_ENV) FLOW_SDC=constraints/decon_shift.sdc FLOW_OUT=$(CHECK_DIR)/clock_bad_shift $(CLOCK_CHECK_BAD) \
	    > $(CHECK_DIR)/clock_bad_shift.log 2>&1; then \
	  cat $(CHECK_DIR)/clock_bad_shift.log; echo "the clock check passed with the gated registers unclocked"; exit 1; fi
	@grep '^ERROR ss .* sinks have no clk_core arrival' $(CHECK_DIR)/clock_bad_shift/clock_tree_clk_core_ss.txt

# SLVT share of the final netlist
check-slvt-final: $(FLOW_DIR)/final.odb check-slvt
	scripts/pending_check.sh slvt_share$(GRADE_KEY) $(CHECK_DIR)/slvt_final.log $(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/final.v

# global route and CTS against extraction, with their bad case
check-timing-correlation: $(FLOW_DIR)/final.odb check-correlation-bad
	scripts/pending_check.sh timing_correlation$(GRADE_KEY) $(CHECK_DIR)/correlation.log $(MAKE) --no-print-directory check-correlation

# everything from a clean checkout to GDS, the whole sign-off run and the project's own checks
OWN_CHECKS = check-floorplan check-bumps check-clock-tree check-slvt-final check-scan check-scan-bad check-xprop \
	check-xprop-bad check-timing-correlation check-layer-rc

# The views and the own checks run side by side, SIGNOFF_JOBS sessions at once with the flow's eight
# threads shared out between them. At four jobs they peaked at 6.4 GB on R025's build.
signoff: flow-final
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=target CHECK_THREADS=$$((8 / $(SIGNOFF_JOBS))) views $(OWN_CHECKS); own=$$?; \
	signoff run signoff/$(GRADE).toml -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS); run=$$?; \
	[ $$own -eq 0 ] && [ $$run -eq 0 ]

signoff-e4:
	$(MAKE) --no-print-directory GRADE=decon_e4 signoff

clean:
	rm -rf build/*

# Each grade's own checks read their own pending keys: a row of the four-engine grade must not
# excuse a miss of decon, and must excuse the grade's own.
check-pending-keys:
	@mkdir -p build/checks
	@if PENDING_FILE=tests/cases/pending_bad/pending scripts/pending_check.sh timing_correlation \
	    build/checks/pending_bad.log sh -c 'echo "FAIL stand-in miss"; exit 1' > /dev/null; then \
	  echo "pending: decon's miss was excused by the grade's row"; exit 1; fi
	@PENDING_FILE=tests/cases/pending_bad/pending scripts/pending_check.sh timing_correlation_e4 \
	  build/checks/pending_e4.log sh -c 'echo "FAIL stand-in miss"; exit 1' > /dev/null \
	  || { echo "pending: the grade's listed miss was not excused"; exit 1; }
	@echo "pending: each grade's row excuses only its own check"

# Static drop of the grade's grid on its stitched design, with GRID_LOGIC_MW of logic shared by cell
# area and the macros at the specification's figures, for sizing a grid before routing (R028).
# GRID_SETTINGS names a file of grid straps to build in place of the grade's own.
GRID_LOGIC_MW ?= 85

grid-estimate: $(FLOW_DIR)/stitch.odb
	@mkdir -p $(CHECK_DIR)/grid
	env $(FLOW_ENV) FLOW_OUT=$(CHECK_DIR)/grid GRID_ODB=$< GRID_LOGIC_MW=$(GRID_LOGIC_MW) \
	  $(if $(GRID_SETTINGS),GRID_SETTINGS=$(GRID_SETTINGS)) GRID_OUT=$(CHECK_DIR)/grid/estimate.txt \
	  openroad -no_init -exit scripts/grid_estimate.tcl > $(CHECK_DIR)/grid/estimate.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/grid/estimate.log; exit 1; }
	@cat $(CHECK_DIR)/grid/estimate.txt
