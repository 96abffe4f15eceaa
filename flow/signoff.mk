# sign-off of both levels
# Every level is rebuilt to GDS, the top placed against views of the placed partition and carried on
# from its clock tree against views of the routed one, then the command and the project's own scripts
# run. Each step runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_DIR := build/signoff

signoff-build:
	$(MAKE) partition-final partition-gds
	$(MAKE) partition-abstract ABSTRACT_SOURCE=9_final
	$(MAKE) top-final top-gds ABSTRACT_SOURCE=9_final

signoff: signoff-build
	@failed=""; \
	step() { name=$$1; shift; echo "== $$name"; if ! "$$@"; then failed="$$failed $$name"; fi; }; \
	step signoff-partition signoff run signoff/eoc_partition.toml --out $(SIGNOFF_DIR)/eoc_partition; \
	step signoff-top signoff run signoff/eoc_top.toml --out $(SIGNOFF_DIR)/eoc_top; \
	step scan-shift-partition scripts/scan_shift.py $(PARTITION_DIR)/9_final.odb --out $(SIGNOFF_DIR)/scan_shift_partition; \
	step scan-shift-top scripts/scan_shift.py $(TOP_DIR)/9_final.odb --block $(PARTITION_DIR)/9_final.odb \
	  --out $(SIGNOFF_DIR)/scan_shift_top; \
	step four-state $(MAKE) four-state; \
	step flat-timing $(MAKE) -k flat-timing; \
	step clock-report $(MAKE) clock-report; \
	step floorplan-partition env LEVEL=$(PARTITION) ODB=$(PARTITION_DIR)/9_final.odb STAGE=final PENDING=signoff/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl; \
	step floorplan-top env LEVEL=$(TOP) ODB=$(TOP_DIR)/9_final.odb STAGE=final PENDING=signoff/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl; \
	step audit-partition tclsh scripts/audit_cells.tcl -macro 'RM_IHPSG13_*' -top $(PARTITION) $(PARTITION_DIR)/9_final.v; \
	step audit-top tclsh scripts/audit_cells.tcl -macro 'RM_IHPSG13_*' -macro $(PARTITION) -top $(TOP) $(TOP_DIR)/9_final.v; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff signoff-build

# pictures of the routed levels
pictures: $(PARTITION_DIR)/9_final.png $(TOP_DIR)/9_final.png

$(PARTITION_DIR)/9_final.png: $(PARTITION_DIR)/9_final.odb flow/picture.tcl
	$(call run_logged,$(PARTITION_DIR)/9_final_picture.log,$(PARTITION_ENV) $(OPENROAD_GUI) flow/picture.tcl)

$(TOP_DIR)/9_final.png: $(TOP_DIR)/9_final.odb flow/picture.tcl
	$(call run_logged,$(TOP_DIR)/9_final_picture.log,$(TOP_ENV) $(OPENROAD_GUI) flow/picture.tcl)

.PHONY: pictures
