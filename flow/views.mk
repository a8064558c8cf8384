#==============================================================================
# views.mk    Hand-off views of the routed occ block
#==============================================================================

VIEWS_DIR      ?= build/views
VIEWS_DB        = $(RESULTS)/6_final.odb
VIEWS_CORNERS   = SS TT FF
VIEWS_MODES     = func shift
VIEWS_SDC       = $(VIEWS_DIR)/work/model.sdc
VIEWS_LOGS      = $(VIEWS_DIR)/logs
VIEWS_COMMITTED = occ.lef $(VIEWS_CORNERS:%=occ_%.lib)
VIEWS_COMMIT   ?= views
PIN_ORDER_DOC  ?= doc/pin_order.rst
VIEWS_ENV       = VIEWS_DB=$(VIEWS_DB) FLOW_VARS=$(FLOW_VARS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC)

VIEWS = $(VIEWS_DIR)/occ.gds $(VIEWS_DIR)/occ.lef $(VIEWS_DIR)/occ.v $(VIEWS_DIR)/occ_pg.v \
        $(VIEWS_CORNERS:%=$(VIEWS_DIR)/occ_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/occ_%.spef) \
        $(VIEWS_MODES:%=$(VIEWS_DIR)/occ_%.sdc) $(VIEWS_MODES:%=$(VIEWS_DIR)/%.sdc) \
        $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/pin_order.rst

.PHONY: views views-commit views-compare pin-order views-sdc-readback

views: $(VIEWS)

pin-order: $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/pin_order.rst

$(FLOW_VARS):
	$(ORFS) vars > /dev/null

#------------------------------------------------------------------------------
# Layout, abstract and netlists
#------------------------------------------------------------------------------
$(VIEWS_DIR)/occ.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/occ.lef $(VIEWS_DIR)/occ.v $(VIEWS_DIR)/occ_pg.v &: $(VIEWS_DB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log

$(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/pin_order.rst &: $(VIEWS_DB) scripts/pin_order.tcl
	mkdir -p $(VIEWS_LOGS)
	STAGE_DB=$(VIEWS_DB) PIN_ORDER_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/pin_order.tcl \
	  2>&1 | tee $(VIEWS_LOGS)/pin_order.log

#------------------------------------------------------------------------------
# Parasitics and timing models
#------------------------------------------------------------------------------
# The models are written from a copy of the functional constraints without
# the input driving cell. A driving cell left in would be counted into every
# arc, the clock's too, and then again by the chip's own driver.
$(VIEWS_SDC): constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	if grep -n 'set_driving_cell' $@; then \
	  echo "views: set_driving_cell left in $@"; rm -f $@; exit 1; \
	fi

$(VIEWS_DIR)/occ_%.lib $(VIEWS_DIR)/occ_%.spef: $(VIEWS_DB) $(VIEWS_SDC) flow/views_corner.tcl | $(FLOW_VARS)
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_LOGS)
	$(VIEWS_ENV) CORNER=$* $(OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS_LOGS)/corner_$*.log

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# The mode files source the sign-off helper, which a chip team does not
# have. The stand-alone occ_MODE.sdc is the timer's own copy of each mode,
# with every port delay resolved on this layout.
$(VIEWS_MODES:%=$(VIEWS_DIR)/%.sdc): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_MODES:%=$(VIEWS_DIR)/occ_%.sdc): $(VIEWS_DIR)/occ_%.sdc: constraints/%.sdc $(VIEWS_DB) \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/occ_%.spef) flow/views_sdc.tcl | $(FLOW_VARS)
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_LOGS)
	$(VIEWS_ENV) MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | grep -v 'STA-11[14]' | tee $(VIEWS_LOGS)/sdc_$*.log

#------------------------------------------------------------------------------
# Model check and commit
#------------------------------------------------------------------------------
# Each corner's model is timed as the chip will time it, against the block
# at the same corner.
views-compare: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/occ_%.lib) $(VIEWS_SDC) | $(FLOW_VARS)
	mkdir -p $(VIEWS_DIR)/reports $(VIEWS_LOGS)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_TIMED=block CORNER=$$corner $(OPENROAD) flow/views_compare.tcl \
	    > $(VIEWS_LOGS)/compare_block_$$corner.log 2>&1 || { status=1; continue; }; \
	  VIEWS_TIMED=model VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner sta -no_splash -exit flow/views_compare.tcl \
	    2>&1 | tee $(VIEWS_DIR)/reports/compare_$$corner.txt || status=1; \
	done; \
	exit $$status

# Only models that agree with the block are committed.
views-commit: views-compare $(VIEWS_COMMITTED:%=$(VIEWS_DIR)/%) $(VIEWS_DIR)/pin_order.rst
	mkdir -p $(VIEWS_COMMIT)
	cp $(VIEWS_COMMITTED:%=$(VIEWS_DIR)/%) $(VIEWS_COMMIT)/
	cp $(VIEWS_DIR)/pin_order.rst $(PIN_ORDER_DOC)

# The stand-alone constraints read back without the helper, for the views
# record: worst setup and hold of each mode at each corner.
views-sdc-readback: $(VIEWS_MODES:%=$(VIEWS_DIR)/occ_%.sdc) | $(FLOW_VARS)
	mkdir -p $(VIEWS_DIR)/reports
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ENV) MODE=$$mode $(OPENROAD) scripts/views_sdc_readback.tcl 2>&1 | grep -v 'STA-11[14]' \
	    | tee $(VIEWS_DIR)/reports/sdc_readback_$$mode.txt || status=1; \
	done; \
	exit $$status
