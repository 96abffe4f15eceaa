# flat timing
# Each session times setup and hold of the top with the four partitions as their own netlist, and
# fails if either has negative slack. Set the SPEF variables empty and name the placed databases
# (FLAT_TOP_ODB, FLAT_PARTITION_ODB) to run on placement estimates, which never pass.
# FLAT_SDC_ADDITION names a file that is read after the mode's SDC (tests/cases/).
FLAT_DIR ?= build/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_DIR)/9_final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_DIR)/9_final.v
FLAT_TOP_SPEF_SLOW ?= $(TOP_DIR)/9_final_slow.spef
FLAT_TOP_SPEF_FAST ?= $(TOP_DIR)/9_final_fast.spef
FLAT_PARTITION_SPEF_SLOW ?= $(PARTITION_DIR)/9_final_slow.spef
FLAT_PARTITION_SPEF_FAST ?= $(PARTITION_DIR)/9_final_fast.spef
FLAT_TOP_ODB ?=
FLAT_PARTITION_ODB ?=
FLAT_SDC_ADDITION ?=
FLAT_SESSIONS := func_slow func_fast scan_shift_slow scan_shift_fast
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) \
  $(FLAT_PARTITION_SPEF_SLOW) $(FLAT_PARTITION_SPEF_FAST) $(FLAT_TOP_ODB) $(FLAT_PARTITION_ODB) \
  $(FLAT_SDC_ADDITION) constraints/$(TOP)_func.sdc constraints/$(TOP)_scan_shift.sdc scripts/flat_timing.tcl \
  $(COMMON_TCL) $(APPROVED)
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
  PARTITION_SPEF_SLOW=$(FLAT_PARTITION_SPEF_SLOW) PARTITION_SPEF_FAST=$(FLAT_PARTITION_SPEF_FAST) \
  TOP_ODB=$(FLAT_TOP_ODB) PARTITION_ODB=$(FLAT_PARTITION_ODB) SDC_ADDITION=$(FLAT_SDC_ADDITION) \
  ESTIMATE_DIR=$(FLAT_DIR)

# session name MODE_CORNER
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

FLAT_PASSES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).pass)

flat-timing: $(FLAT_PASSES)

$(FLAT_PASSES:.pass=.stamp): $(FLAT_DIR)/%.stamp: $(FLAT_INPUTS) FORCE
	$(call content_stamp,$(FLAT_ENV))

# The report stays when a session fails. Only a pass writes the marker, so a failed session
# runs again at the next call. The marker also needs both checks' slack lines and class tables, and the
# verdict as the last line.
$(FLAT_PASSES): $(FLAT_DIR)/%.pass: $(FLAT_DIR)/%.stamp
	@rm -f $@
	@echo "flat timing $*"
	@if ! $(FLAT_ENV) MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	  sta -exit -no_init -threads $(NUM_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.rpt 2>&1; then \
	  grep "^FAIL" $(FLAT_DIR)/$*.rpt | head -20; tail -1 $(FLAT_DIR)/$*.rpt; \
	  echo "failed, see $(FLAT_DIR)/$*.rpt"; exit 1; fi
	@tail -1 $(FLAT_DIR)/$*.rpt
	@for key in "setup WNS" "hold WNS" "setup path classes:" "hold path classes:"; do \
	  grep -q "^$$key " $(FLAT_DIR)/$*.rpt || { echo "no '$$key' line, see $(FLAT_DIR)/$*.rpt"; exit 1; }; done
	@tail -1 $(FLAT_DIR)/$*.rpt | grep "^FLAT TIMING PASS" > $@

# partition views against flat timing
# Every session times the top once flat, from the inputs of flat timing, and once against the
# partition's Liberty views, and the comparison reads the setup and hold tables of slack per path class
# of both. A session that fails only on its slack is kept, since that slack is what the comparison reports.
DISTANCE_DIR ?= build/abstract_distance
DISTANCE_SESSIONS ?= func_slow func_fast scan_shift_slow scan_shift_fast
DISTANCE_ABSTRACT_LIB_SLOW ?= $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
DISTANCE_ABSTRACT_LIB_FAST ?= $(ABSTRACT_DIR)/$(PARTITION)_fast.lib
DISTANCE_REPORTS := $(foreach view,flat abstract,$(foreach session,$(DISTANCE_SESSIONS),$(DISTANCE_DIR)/$(view)_$(session).rpt))
DISTANCE_ENV = $(FLAT_ENV) ABSTRACT_LIB_SLOW=$(DISTANCE_ABSTRACT_LIB_SLOW) ABSTRACT_LIB_FAST=$(DISTANCE_ABSTRACT_LIB_FAST)

# session name VIEW_MODE_CORNER
distance_view = $(firstword $(subst _, ,$(1)))
distance_session = $(patsubst $(call distance_view,$(1))_%,%,$(1))

abstract-distance: $(DISTANCE_DIR)/abstract_distance.rpt

$(DISTANCE_REPORTS:.rpt=.stamp): $(DISTANCE_DIR)/%.stamp: $(FLAT_INPUTS) $(DISTANCE_ABSTRACT_LIB_SLOW) \
  $(DISTANCE_ABSTRACT_LIB_FAST) FORCE
	$(call content_stamp,$(DISTANCE_ENV))

$(DISTANCE_REPORTS): $(DISTANCE_DIR)/%.rpt: $(DISTANCE_DIR)/%.stamp
	@rm -f $@ $(@:.rpt=.pins)
	@echo "abstract distance session $*"
	@$(DISTANCE_ENV) VIEW=$(call distance_view,$*) MODE=$(call flat_mode,$(call distance_session,$*)) \
	  CORNER=$(call flat_corner,$(call distance_session,$*)) PIN_SLACK_FILE=$(@:.rpt=.pins) \
	  sta -exit -no_init -threads $(NUM_THREADS) scripts/flat_timing.tcl > $@.log 2>&1 || true
	@if ! grep -q "^setup path classes: " $@.log || ! grep -q "^hold path classes: " $@.log; then \
	  grep -E "^(FAIL|(setup|hold) path classes not computed)" $@.log | head -20; \
	  tail -1 $@.log; echo "failed, see $@.log"; exit 1; fi
	@grep -E "^(FLAT|ABSTRACT) TIMING" $@.log
	@mv $@.log $@

$(DISTANCE_DIR)/abstract_distance.rpt: $(DISTANCE_REPORTS) scripts/abstract_distance.py
	@scripts/abstract_distance.py $(DISTANCE_DIR) $(DISTANCE_SESSIONS) --output $@

# clock reports
# The top's report adds each partition's insertion delay from the partition's report. The marker
# holds the report's key lines, so the top runs again when a partition figure changes.
CLOCK_REPORT_DIR ?= build/clock_report
CLOCK_PARTITION_ODB ?= $(PARTITION_DIR)/9_final.odb
CLOCK_PARTITION_SPEF_SLOW ?= $(FLAT_PARTITION_SPEF_SLOW)
CLOCK_PARTITION_SPEF_FAST ?= $(FLAT_PARTITION_SPEF_FAST)
CLOCK_TOP_ODB ?= $(TOP_DIR)/9_final.odb
CLOCK_TOP_SPEF_SLOW ?= $(FLAT_TOP_SPEF_SLOW)
CLOCK_TOP_SPEF_FAST ?= $(FLAT_TOP_SPEF_FAST)
CLOCK_PARTITION_ENV = LEVEL=$(PARTITION) ODB=$(CLOCK_PARTITION_ODB) \
  SPEF_SLOW=$(CLOCK_PARTITION_SPEF_SLOW) SPEF_FAST=$(CLOCK_PARTITION_SPEF_FAST)
CLOCK_TOP_ENV = LEVEL=$(TOP) ODB=$(CLOCK_TOP_ODB) SPEF_SLOW=$(CLOCK_TOP_SPEF_SLOW) SPEF_FAST=$(CLOCK_TOP_SPEF_FAST) \
  PARTITION_CLOCK_REPORT=$(CLOCK_REPORT_DIR)/$(PARTITION).rpt

# $(1) level, $(2) environment
define clock_report
@rm -f $@
@echo "clock report $(1)"
@if ! $(2) $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1).rpt 2>&1; then \
  grep "^FAIL" $(CLOCK_REPORT_DIR)/$(1).rpt; echo "failed, see $(CLOCK_REPORT_DIR)/$(1).rpt"; exit 1; fi
@grep -q "^CLOCK REPORT DONE" $(CLOCK_REPORT_DIR)/$(1).rpt || { echo "no verdict in $(CLOCK_REPORT_DIR)/$(1).rpt"; exit 1; }
@grep -E "^(registers|source|skew|partition) " $(CLOCK_REPORT_DIR)/$(1).rpt
@grep -E "^(parasitics|registers|source|skew|sram|partition|CLOCK REPORT DONE) " $(CLOCK_REPORT_DIR)/$(1).rpt > $@
endef

clock-report: $(CLOCK_REPORT_DIR)/$(PARTITION).done $(CLOCK_REPORT_DIR)/$(TOP).done

$(CLOCK_REPORT_DIR)/$(PARTITION).stamp: $(CLOCK_PARTITION_ODB) $(CLOCK_PARTITION_SPEF_SLOW) $(CLOCK_PARTITION_SPEF_FAST) \
  $(PARTITION_SDC) scripts/clock_report.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(CLOCK_PARTITION_ENV))

$(CLOCK_REPORT_DIR)/$(PARTITION).done: $(CLOCK_REPORT_DIR)/$(PARTITION).stamp
	$(call clock_report,$(PARTITION),$(CLOCK_PARTITION_ENV))

$(CLOCK_REPORT_DIR)/$(TOP).stamp: $(CLOCK_TOP_ODB) $(CLOCK_TOP_SPEF_SLOW) $(CLOCK_TOP_SPEF_FAST) \
  $(CLOCK_REPORT_DIR)/$(PARTITION).done $(TOP_SDC) $(ABSTRACT) scripts/clock_report.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(CLOCK_TOP_ENV))

$(CLOCK_REPORT_DIR)/$(TOP).done: $(CLOCK_REPORT_DIR)/$(TOP).stamp
	$(call clock_report,$(TOP),$(CLOCK_TOP_ENV))

.PHONY: flat-timing abstract-distance clock-report

# nets across the output buffer banks by group, and pictures of the band with its congestion
BAND_DIR := build/band
BAND_ODB ?= $(TOP_DIR)/5_place.odb

band-crossing:
	@mkdir -p $(BAND_DIR)
	$(call run_logged,$(BAND_DIR)/crossing.log,env ODB=$(BAND_ODB) REPORT=$(BAND_DIR)/crossing.txt $(OPENROAD) scripts/band_crossing.tcl)
	@cat $(BAND_DIR)/crossing.txt

band-pictures:
	@mkdir -p $(BAND_DIR)
	$(call run_logged,$(BAND_DIR)/groute.log,env ODB=$(TOP_DIR)/7_groute.odb OUT=$(BAND_DIR)/groute $(OPENROAD_GUI) flow/band_picture.tcl)
	$(call run_logged,$(BAND_DIR)/final.log,env ODB=$(TOP_DIR)/9_final.odb OUT=$(BAND_DIR)/final $(OPENROAD_GUI) flow/band_picture.tcl)

# worst setup and hold slack into and out of each output buffer bank of the routed top
bank-timing:
	@mkdir -p $(BAND_DIR)
	$(call run_logged,$(BAND_DIR)/bank_timing.log,$(TOP_ENV) $(OPENROAD) scripts/bank_timing.tcl)
	@grep -A8 "^bank " $(BAND_DIR)/bank_timing.log

.PHONY: band-crossing band-pictures bank-timing
