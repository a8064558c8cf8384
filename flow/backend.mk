#==============================================================================
# backend.mk    Clock tree, routing and sign-off of occ
#==============================================================================
# The flow reads this file through flow/config.mk, with DESIGN_CONFIG set,
# and takes the settings. The Makefile reads it for the targets.

ifdef DESIGN_CONFIG

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
# Buffers up to BUFx12 keep the load on each ICGx1 output small, and leaf
# clusters of 16 flops within 25 um keep the leaf nets short.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 25

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
# Times in ps. The hold margin is small, because the ECO stage repairs hold
# on the extracted routed database; at 15 ps it doubled the hold buffers of
# the tree stage. Setup repair works on the worst 5% of the failing
# endpoints, which bounds its run time.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
export TNS_END_PERCENT    = 5

# Percent. The first routed run had one net of 62 loads at 350 ps of slew
# after extraction, against the 320 ps limit, that the resizer had judged
# within it on estimated wires. Design repair aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/post_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

#------------------------------------------------------------------------------
# Fill and final report
#------------------------------------------------------------------------------
# The filler placer needs a filler for each threshold voltage in use. Decap
# cells are left out, because they carry M1 shapes and, placed after
# routing, can break spacing to the pin-access wires. The platform adds
# decaps to its list, so the list is fixed here.
override export FILL_CELLS = FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L  \
                             FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R  \
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_timing.tcl

else

#------------------------------------------------------------------------------
# Back-end stages
#------------------------------------------------------------------------------
LOGS        = $(WORK_HOME)/logs/asap7/occ/base
FLOW_VARS   = $(WORK_HOME)/objects/asap7/occ/base/vars.tcl
CHECKS      = $(WORK_HOME)/checks
SIGNOFF_OUT = build/signoff-run
SIGNOFF_FLAGS =
OPENROAD    = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: cts route final gds signoff signoff-checks eco eco-final

cts:
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) $(LOGS)/6_report.log

gds: final
	$(ORFS) gds

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------
# Timing repair on the routed database with the flow's extraction of it,
# which is the one sign-off makes. The result is the fill stage of the flow
# variant eco, from which the flow writes the final database and GDS. The
# margins cover the difference between the repair's estimate of a rerouted
# net and its extraction. ECO_CLOCK_MOVES_FILE lists registers to move to
# another leaf of the tree, each with its reason. At a 20 ps hold margin
# closure attempt 7 got 3,657 delay cells, three on each of six fill inputs
# that then missed setup by 27.6 ps, while its hold moved by only 1 ps
# through the reroute; at 10 ps the same database took 412.
ECO_SOURCE           = $(RESULTS)
ECO_VARIANT          = eco
ECO_RESULTS          = $(WORK_HOME)/results/asap7/occ/$(ECO_VARIANT)
ECO_REPORTS          = $(WORK_HOME)/reports/asap7/occ/$(ECO_VARIANT)
ECO_LOGS             = $(WORK_HOME)/logs/asap7/occ/$(ECO_VARIANT)
ECO_CLOCK_MOVES_FILE = $(CURDIR)/flow/eco_clock_moves.txt
ECO_SETUP_MARGIN     = 20
ECO_HOLD_MARGIN      = 10
ECO_SLEW_LIMIT       = 270
ECO_SLEW_BUFFER      = BUFx4f_ASAP7_75t_L
ECO_PORT_SKEW        = 35
ECO_PORT_MOVES       = 24
ECO_EARLY_CAPTURE    = 20
ECO_SI_DELAY_CELL    = HB4xp67_ASAP7_75t_L
ECO_CLOCK_SLEW_LIMIT = 54
ECO_SWAP_SLEW_LIMIT  = 300
ECO_SWAP_HOLD_MARGIN = 5
ECO_REROUTE_FILE     = $(CURDIR)/flow/eco_reroute_nets.txt
STAGE_TIME           = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.'

eco:
	$(ORFS) vars > /dev/null
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(ECO_SOURCE)/1_synth.sdc $(ECO_SOURCE)/2_floorplan.odb $(ECO_RESULTS)/
	cp $(ECO_SOURCE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLOW_VARS) PROJECT_SDC=$(CURDIR)/constraints/func.sdc \
	ECO_DB_IN=$(ECO_SOURCE)/6_final.odb ECO_SPEF=$(ECO_SOURCE)/6_final.spef \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_EARLY_CAPTURE=$(ECO_EARLY_CAPTURE) ECO_SI_DELAY_CELL=$(ECO_SI_DELAY_CELL) \
	ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_PORT_MOVES=$(ECO_PORT_MOVES) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	ECO_DB_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS) ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES_FILE) \
	  $(STAGE_TIME) env $(OPENROAD) flow/eco.tcl 2>&1 | grep -v 'STA-11[14]' | tee $(ECO_LOGS)/6_0_eco.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-final

# Names are made unique before the final report, since the netlist that it
# writes is read by Yosys in sign-off (flow/unique_names.tcl). The routed
# database is then routed again with the boxes of ECO_REROUTE_FILE kept out,
# where sign-off's routing check found a wire too close to another shape
# that the router had passed (flow/eco_reroute.tcl); an empty list leaves
# it as it is. Last, a net whose slew at SS is over ECO_SWAP_SLEW_LIMIT, 20 ps
# under Liberty's 320 ps, gets a faster threshold voltage on its driver,
# and an endpoint under ECO_SWAP_HOLD_MARGIN of hold at FF gets slower ones
# on its path; both keep the wires (flow/eco_swap.tcl).
eco-final:
	UNIQUE_DB=$(ECO_RESULTS)/6_1_fill.odb $(STAGE_TIME) env $(OPENROAD) flow/unique_names.tcl 2>&1 | tee $(ECO_LOGS)/6_0_unique_names.log
	FLOW_VARS=$(FLOW_VARS) REROUTE_DB=$(ECO_RESULTS)/6_1_fill.odb REROUTE_LIST=$(ECO_REROUTE_FILE) \
	REROUTE_REPORTS=$(ECO_REPORTS) $(STAGE_TIME) env $(OPENROAD) flow/eco_reroute.tcl 2>&1 \
	  | tee $(ECO_LOGS)/6_0_eco_reroute.log
	FLOW_VARS=$(FLOW_VARS) SWAP_SDC_DIR=$(CURDIR)/constraints SWAP_DB=$(ECO_RESULTS)/6_1_fill.odb \
	SWAP_REPORTS=$(ECO_REPORTS) SWAP_SLEW_LIMIT=$(ECO_SWAP_SLEW_LIMIT) SWAP_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) \
	  $(STAGE_TIME) env $(OPENROAD) flow/eco_swap.tcl 2>&1 \
	  | grep --line-buffered -v 'STA-11[14]' | tee $(ECO_LOGS)/6_0_eco_swap.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# signoff rebuilds everything from the sources, repairs the routed database
# by the ECO stage, writes the hand-off views and judges the result. signoff-checks judges the layout
# in RESULTS, and every check runs before it fails on any of them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.

signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clean
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views RESULTS=$(ECO_RESULTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-checks RESULTS=$(ECO_RESULTS)

signoff-checks:
	$(ORFS) vars > /dev/null
	mkdir -p $(CHECKS)
	status=0; \
	$(STAGE_TIME) signoff run signoff/occ.toml -D results=$(RESULTS) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(CHECKS)/signoff.log || status=1; \
	tclsh scripts/scan_shift.tcl $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt build/scan/sim \
	  2>&1 | tee $(CHECKS)/scan_shift.txt || status=1; \
	python3 scripts/break_chain.py $(RESULTS)/6_final.v $(CHECKS)/broken_chain.v || status=1; \
	if tclsh scripts/scan_shift.tcl $(CHECKS)/broken_chain.v $(REPORTS)/scan_chains.txt build/scan/broken \
	  > $(CHECKS)/scan_shift_broken.txt 2>&1; then \
	  echo "scan_shift passed a netlist with a broken chain"; status=1; \
	elif grep -q 'holds the wrong bit' $(CHECKS)/scan_shift_broken.txt; then \
	  echo "scan_shift fails on a broken chain: $$(grep -m1 'holds the wrong bit' $(CHECKS)/scan_shift_broken.txt)"; \
	else \
	  echo "scan_shift failed on the broken chain without naming a wrong bit"; status=1; \
	fi; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    STAGE_DB=$(RESULTS)/6_final.odb FLOW_VARS=$(FLOW_VARS) CORNER=$$corner MODE=$$mode \
	      $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep -v 'STA-11[14]' \
	      | tee $(CHECKS)/clock_$${mode}_$${corner}.txt || status=1; \
	  done; \
	done; \
	STAGE_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/m7_reservation_wires.tcl \
	  2>&1 | tee $(CHECKS)/m7_reservation_wires.txt || status=1; \
	STAGE_DB=$(RESULTS)/6_final.odb FLOW_VARS=$(FLOW_VARS) $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(CHECKS)/check_floorplan.txt || status=1; \
	STAGE_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl \
	  2>&1 | tee $(CHECKS)/slvt_share.txt || status=1; \
	STAGE_DB=$(RESULTS)/6_final.odb ROUTE_TABLE=$(CHECKS)/bank_routes.txt $(OPENROAD) scripts/bank_routes.tcl \
	  2>&1 | tee $(CHECKS)/bank_routes_run.txt || status=1; \
	tclsh scripts/reset_xsim.tcl $(RESULTS)/6_final.v $(CHECKS)/reset_xsim \
	  2>&1 | tee $(CHECKS)/reset_xsim.txt || status=1; \
	python3 scripts/reg_release.py $(RESULTS)/6_final.v $(CHECKS)/reg_release --from 9 --by 13 -j $(NUM_CORES) \
	  2>&1 | tee $(CHECKS)/reg_release.txt || status=1; \
	STAGE_DB=$(RESULTS)/2_floorplan.odb IR_WORK=$(CHECKS)/ir $(OPENROAD) scripts/ir_estimate.tcl \
	  2>&1 | tee $(CHECKS)/ir_estimate.txt || status=1; \
	exit $$status

include flow/views.mk

endif
