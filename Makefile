#==============================================================================
# Makefile    Build targets of the occ block
#==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 4
DESIGN_JSON ?= design.json
WORK_HOME   := $(CURDIR)/build/flow
RESULTS     := $(WORK_HOME)/results/asap7/occ/base
REPORTS     := $(WORK_HOME)/reports/asap7/occ/base

# The platform overwrites a list set in config.mk, so the whole list is
# given on the command line. DFFHQx4 has no scan equivalent, and RVT cells
# serve only as the ICGx1_ASAP7_75t_R clock gates of the wrapper. The scan flip-flops stay
# usable, so that the resizer can size them once the swap has run.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
       WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

# Stage checks read the stage database with the project SDC at both corners.
REPORT = $(ORFS) vars > /dev/null && \
         FLOW_HOME=$(FLOW_HOME) \
         FLOW_VARS=$(WORK_HOME)/objects/asap7/occ/base/vars.tcl \
         PROJECT_SDC=$(CURDIR)/constraints/func.sdc \
         DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
         STAGE_DB=$(RESULTS)/$(1).odb \
         openroad -exit -no_init -threads $(NUM_CORES) scripts/stage_report.tcl \
         2>&1 | grep -v 'STA-11[14]' | tee $(REPORTS)/$(1)_check.rpt

.PHONY: synth floorplan place cells clean ci

#------------------------------------------------------------------------------
# Flow stages
#------------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan
	$(call REPORT,2_floorplan)

place: floorplan
	$(ORFS) place
	$(call REPORT,3_3_place_gp)
	$(call REPORT,3_place)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
cells: synth
	LIB_FILES="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	DONT_USE_CELLS='$(DONT_USE)' \
	CELL_COUNT_RTLIL=$(RESULTS)/1_1_yosys_canonicalize.rtlil \
	CELL_COUNT_REPORT=$(WORK_HOME)/reports/asap7/occ/base/cells_by_module.txt \
	yosys -q -c scripts/count_cells.tcl

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Model tests, the function checks on the RTL, the flow through placement with
# its stage checks, the early sign-off on the placed database and the
# floorplan targets.
ci:
	python3 -m pytest -q tests
	signoff run signoff/occ.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/function
	$(MAKE) --no-print-directory place
	signoff run signoff/occ.toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/ci/early
	$(ORFS) vars > /dev/null
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(RESULTS)/3_place.odb FLOW_VARS=$(WORK_HOME)/objects/asap7/occ/base/vars.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl

include flow/backend.mk
