# hand-off views
# Each level is handed over as a block, with its views written from its final database into
# HANDOFF_DIR/LEVEL. The partition's LEF and Liberty views are copies of its abstract, which also times
# the partitions inside the top's Liberty views, so the hand-off takes the abstract of 9_final only.
# Every rule that writes a view removes the index first, so that the index never lists a view that
# it has not checked.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_INDEX := $(HANDOFF_DIR)/index.csv
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan_shift
SIGNOFF_SDC_TCL := /opt/signoff/sdc.tcl
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),9_final)
$(error the hand-off takes the partition's abstract of 9_final, not of $(ABSTRACT_SOURCE))
endif
endif

# $(1) level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_readbacks = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode)_readback.pass)

# partition
PARTITION_HANDOFF := $(HANDOFF_DIR)/$(PARTITION)
PARTITION_HANDOFF_WORK := $(HANDOFF_WORK)/$(PARTITION)
PARTITION_HANDOFF_ENV = $(PARTITION_ENV) HANDOFF_LEVEL_DIR=$(PARTITION_HANDOFF) HANDOFF_WORK_DIR=$(PARTITION_HANDOFF_WORK)

$(PARTITION_HANDOFF)/$(PARTITION).gds: $(PARTITION_DIR)/9_final.gds
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(PARTITION_HANDOFF)/$(PARTITION)_%.spef: $(PARTITION_DIR)/9_final_%.spef
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(PARTITION_HANDOFF)/$(PARTITION).lef: $(ABSTRACT_DIR)/$(PARTITION).lef
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(PARTITION_HANDOFF)/$(PARTITION)_%.lib: $(ABSTRACT_DIR)/$(PARTITION)_%.lib
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(PARTITION_HANDOFF_WORK)/views.stamp: $(PARTITION_DIR)/9_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_DIR)/9_final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(PARTITION)_$(mode).sdc) $(SIGNOFF_SDC_TCL) flow/handoff.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_HANDOFF)/$(PARTITION).v $(PARTITION_HANDOFF)/$(PARTITION)_pg.v &: $(PARTITION_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(PARTITION_HANDOFF_WORK)/netlist.log,$(PARTITION_HANDOFF_ENV) HANDOFF_VIEW=netlist \
	  $(OPENROAD) flow/handoff.tcl)

$(PARTITION_HANDOFF)/$(PARTITION)_%.sdc: $(PARTITION_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(PARTITION_HANDOFF_WORK)/$*_sdc.log,$(PARTITION_HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	  $(OPENROAD) flow/handoff.tcl)

$(PARTITION_HANDOFF_WORK)/$(PARTITION)_%_readback.pass: $(PARTITION_HANDOFF)/$(PARTITION)_%.sdc
	@rm -f $@ $(HANDOFF_INDEX)
	$(call run_logged,$(PARTITION_HANDOFF_WORK)/$*_readback.log,$(PARTITION_HANDOFF_ENV) HANDOFF_VIEW=readback \
	  HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl)

# top
TOP_HANDOFF := $(HANDOFF_DIR)/$(TOP)
TOP_HANDOFF_WORK := $(HANDOFF_WORK)/$(TOP)
TOP_HANDOFF_ENV = $(TOP_ENV) HANDOFF_LEVEL_DIR=$(TOP_HANDOFF) HANDOFF_WORK_DIR=$(TOP_HANDOFF_WORK)

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_DIR)/9_final.gds
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/$(TOP)_%.spef: $(TOP_DIR)/9_final_%.spef
	@rm -f $(HANDOFF_INDEX)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_WORK)/views.stamp: $(TOP_DIR)/9_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/9_final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc) $(SIGNOFF_SDC_TCL) flow/handoff.tcl flow/abstract.tcl \
  $(TOP_INPUTS) FORCE
	$(call content_stamp)

# one session a corner, as for the partition's abstract
$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(TOP_HANDOFF_WORK)/$*_liberty.log,$(TOP_HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
	  $(OPENROAD) flow/handoff.tcl)

# the top's own LEF session holds its supply pins to TopMetal2 and the Metal1 rail ends at the die edges
$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(TOP_HANDOFF_WORK)/lef.log,$(TOP_HANDOFF_ENV) HANDOFF_VIEW=lef $(OPENROAD) flow/handoff.tcl)

$(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP)_pg.v &: $(TOP_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(TOP_HANDOFF_WORK)/netlist.log,$(TOP_HANDOFF_ENV) HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl)

$(TOP_HANDOFF)/$(TOP)_%.sdc: $(TOP_HANDOFF_WORK)/views.stamp
	@rm -f $(HANDOFF_INDEX)
	$(call run_logged,$(TOP_HANDOFF_WORK)/$*_sdc.log,$(TOP_HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	  $(OPENROAD) flow/handoff.tcl)

$(TOP_HANDOFF_WORK)/$(TOP)_%_readback.pass: $(TOP_HANDOFF)/$(TOP)_%.sdc
	@rm -f $@ $(HANDOFF_INDEX)
	$(call run_logged,$(TOP_HANDOFF_WORK)/$*_readback.log,$(TOP_HANDOFF_ENV) HANDOFF_VIEW=readback \
	  HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl)

# index
# The index script checks every view before it lists them, so a missing or empty view, Liberty views
# whose clock to output does not fall from slow to typical to fast, or an SDC without a clean
# read-back fail the target.
HANDOFF_VIEWS := $(call handoff_views,$(PARTITION)) $(call handoff_views,$(TOP))
HANDOFF_READBACKS := $(call handoff_readbacks,$(PARTITION)) $(call handoff_readbacks,$(TOP))

handoff: $(HANDOFF_INDEX)

# Every target of the flow is secondary, and make does not remake a missing secondary file while
# the files that depend on it look up to date. The views are exempt, so that a deleted one is written again.
.NOTINTERMEDIATE: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)

$(HANDOFF_INDEX): $(HANDOFF_VIEWS) $(HANDOFF_READBACKS) scripts/handoff_index.py
	$(PYTHON_EXE) scripts/handoff_index.py --out $@ --handoff-dir $(HANDOFF_DIR) --work-dir $(HANDOFF_WORK) \
	  --abstract-dir $(ABSTRACT_DIR) --sram-lib-dir $(SRAM_LIB_DIR) $(PARTITION)=$(PARTITION_DIR) $(TOP)=$(TOP_DIR)

.PHONY: handoff
