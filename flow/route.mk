# routing and final views
PYTHON_EXE ?= python3
PARTITION_FINAL := $(addprefix $(PARTITION_DIR)/9_final,.odb .def .v _slow.spef _fast.spef _typ.spef)

# PARTITION_ECO=0 takes the final views straight from the detailed route
PARTITION_ECO ?= 1
PARTITION_ROUTED := $(if $(filter 1,$(PARTITION_ECO)),8_eco,8_route)

partition-groute: $(PARTITION_DIR)/7_groute.odb
partition-route: $(PARTITION_DIR)/8_route.odb
partition-eco: $(PARTITION_DIR)/8_eco.odb
partition-final: $(PARTITION_FINAL)
partition-gds: $(PARTITION_DIR)/9_final.gds

$(PARTITION_DIR)/7_groute.stamp: $(PARTITION_DIR)/6_cts.odb $(PARTITION_SDC) flow/global_route.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/7_groute.odb: $(PARTITION_DIR)/7_groute.stamp
	$(call run_logged,$(PARTITION_DIR)/7_groute.log,$(PARTITION_ENV) $(OPENROAD) flow/global_route.tcl)
	@grep -E "^(Total +[0-9]|global route|repair round|cells added|antenna|routed globally)" \
	  $(PARTITION_DIR)/7_groute.log

# fillers go in before the detailed route, and antenna repair rounds follow it
$(PARTITION_DIR)/8_route.stamp: $(PARTITION_DIR)/7_groute.odb $(PARTITION_SDC) flow/detail_route.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/8_route.odb: $(PARTITION_DIR)/8_route.stamp
	$(call run_logged,$(PARTITION_DIR)/8_route.log,$(PARTITION_ENV) $(OPENROAD) flow/detail_route.tcl)
	@grep -E "^(router markers|antenna violations|routed:)" $(PARTITION_DIR)/8_route.log

# timing ECO on the extracted parasitics of the detailed route
PARTITION_ROUTE_SPEF := $(addprefix $(PARTITION_DIR)/8_route_,slow.spef fast.spef typ.spef)

$(PARTITION_DIR)/8_route_extract.stamp: $(PARTITION_DIR)/8_route.odb $(PARTITION_SDC) flow/extract.tcl flow/parasitics.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_ROUTE_SPEF) &: $(PARTITION_DIR)/8_route_extract.stamp
	$(call run_logged,$(PARTITION_DIR)/8_route_extract.log,$(PARTITION_ENV) ROUTE_STAGE=8_route $(OPENROAD) flow/extract.tcl)
	@grep -E "^extracted" $(PARTITION_DIR)/8_route_extract.log

$(PARTITION_DIR)/8_eco.stamp: $(PARTITION_DIR)/8_route.odb $(PARTITION_ROUTE_SPEF) $(PARTITION_SDC) flow/eco.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/8_eco.odb: $(PARTITION_DIR)/8_eco.stamp
	$(call run_logged,$(PARTITION_DIR)/8_eco.log,$(PARTITION_ENV) $(OPENROAD) flow/eco.tcl)
	@grep -E "^(routed|electrical|setup repair|sizing|sized|hold repair|hold buffers|repaired|eco:|router markers|antenna violations|eco routed)" \
	  $(PARTITION_DIR)/8_eco.log

$(PARTITION_DIR)/9_final.stamp: $(PARTITION_DIR)/$(PARTITION_ROUTED).odb $(PARTITION_SDC) flow/final.tcl flow/parasitics.tcl \
  scripts/audit_cells.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(PARTITION_ROUTED))

$(PARTITION_FINAL) &: $(PARTITION_DIR)/9_final.stamp
	$(call run_logged,$(PARTITION_DIR)/9_final.log,$(PARTITION_ENV) ROUTE_STAGE=$(PARTITION_ROUTED) $(OPENROAD) flow/final.tcl)
	@grep -E "^(extracted|audit_cells|AUDIT)" $(PARTITION_DIR)/9_final.log

$(PARTITION_DIR)/9_final_gds.stamp: $(PARTITION_DIR)/9_final.def flow/gds.py FORCE
	$(call content_stamp)

$(PARTITION_DIR)/9_final.gds: $(PARTITION_DIR)/9_final_gds.stamp
	$(call run_logged,$(PARTITION_DIR)/9_final_gds.log,$(PARTITION_ENV) $(PYTHON_EXE) flow/gds.py)
	@grep "^gds:" $(PARTITION_DIR)/9_final_gds.log

.PHONY: partition-groute partition-route partition-eco partition-final partition-gds
