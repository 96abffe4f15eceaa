# placed cells by class
# The report stays when a level fails. Only a pass writes the marker, so a failed level runs again
# at the next call.
BREAKDOWN_DIR ?= build/cell_breakdown
BREAKDOWN_PARTITION_ODB ?= $(PARTITION_DIR)/9_final.odb
BREAKDOWN_TOP_ODB ?= $(TOP_DIR)/9_final.odb

# $(1) level, $(2) database
define cell_breakdown
@rm -f $@
@echo "cell breakdown $(1)"
@if ! ODB=$(2) $(OPENROAD) scripts/cell_breakdown.tcl > $(BREAKDOWN_DIR)/$(1).rpt 2>&1; then \
  grep -E "^(no class|CELL BREAKDOWN FAIL)" $(BREAKDOWN_DIR)/$(1).rpt || tail -5 $(BREAKDOWN_DIR)/$(1).rpt; \
  echo "failed, see $(BREAKDOWN_DIR)/$(1).rpt"; exit 1; fi
@grep -q "^CELL BREAKDOWN PASS" $(BREAKDOWN_DIR)/$(1).rpt || { echo "no verdict in $(BREAKDOWN_DIR)/$(1).rpt"; exit 1; }
@awk '/^=/ { table = 1 } table { print } /^all instances/ { getline; print; exit }' $(BREAKDOWN_DIR)/$(1).rpt
@grep "^CELL BREAKDOWN PASS" $(BREAKDOWN_DIR)/$(1).rpt | tee $@
endef

cell-breakdown: $(BREAKDOWN_DIR)/$(PARTITION).pass $(BREAKDOWN_DIR)/$(TOP).pass

$(BREAKDOWN_DIR)/$(PARTITION).stamp: $(BREAKDOWN_PARTITION_ODB) scripts/cell_breakdown.tcl FORCE
	$(call content_stamp,$(BREAKDOWN_PARTITION_ODB))

$(BREAKDOWN_DIR)/$(PARTITION).pass: $(BREAKDOWN_DIR)/$(PARTITION).stamp
	$(call cell_breakdown,$(PARTITION),$(BREAKDOWN_PARTITION_ODB))

$(BREAKDOWN_DIR)/$(TOP).stamp: $(BREAKDOWN_TOP_ODB) scripts/cell_breakdown.tcl FORCE
	$(call content_stamp,$(BREAKDOWN_TOP_ODB))

$(BREAKDOWN_DIR)/$(TOP).pass: $(BREAKDOWN_DIR)/$(TOP).stamp
	$(call cell_breakdown,$(TOP),$(BREAKDOWN_TOP_ODB))

.PHONY: cell-breakdown
