# sign-off of both levels
# Every level is rebuilt to GDS, the top placed against views of the placed partition and carried on
# from its clock tree against views of the routed one, then the command and the project's own scripts
# run. The steps are targets of their own, so that with -j the partition's sign-off runs while the top
# is built. Each step records a pass or a failure and never stops the others, and the target fails
# at the end if any step failed or did not run.
SIGNOFF_DIR := build/signoff
SIGNOFF_STEP_DIR := $(SIGNOFF_DIR)/steps
SIGNOFF_JOBS ?= 2
SIGNOFF_STEPS := signoff-partition signoff-top scan-shift-partition scan-shift-top four-state-step \
  flat-timing-step clock-report-step floorplan-partition floorplan-top audit-partition audit-top \
  partition-stream-step

# $(1) step name, $(2) command; the log and a .pass or .fail marker go to the step folder
define signoff_step
@mkdir -p $(SIGNOFF_STEP_DIR)
@rm -f $(SIGNOFF_STEP_DIR)/$(1).pass $(SIGNOFF_STEP_DIR)/$(1).fail
@echo "== $(1)"
@if $(2) > $(SIGNOFF_STEP_DIR)/$(1).log 2>&1; then touch $(SIGNOFF_STEP_DIR)/$(1).pass; \
else touch $(SIGNOFF_STEP_DIR)/$(1).fail; tail -5 $(SIGNOFF_STEP_DIR)/$(1).log; fi
endef

signoff-partition-build:
	$(MAKE) partition-final partition-gds

signoff-top-build: signoff-partition-build
	$(MAKE) partition-abstract ABSTRACT_SOURCE=9_final
	$(MAKE) top-final top-gds ABSTRACT_SOURCE=9_final

signoff-build: signoff-top-build

signoff-partition: signoff-partition-build
	$(call signoff_step,$@,signoff run signoff/eoc_partition.toml --out $(SIGNOFF_DIR)/eoc_partition)

# the top's levels check reads the partition's finished run
signoff-top: signoff-top-build signoff-partition
	$(call signoff_step,$@,signoff run signoff/eoc_top.toml --out $(SIGNOFF_DIR)/eoc_top)

scan-shift-partition: signoff-partition-build
	$(call signoff_step,$@,scripts/scan_shift.py $(PARTITION_DIR)/9_final.odb --out $(SIGNOFF_DIR)/scan_shift_partition)

scan-shift-top: signoff-top-build
	$(call signoff_step,$@,scripts/scan_shift.py $(TOP_DIR)/9_final.odb --block $(PARTITION_DIR)/9_final.odb \
	  --out $(SIGNOFF_DIR)/scan_shift_top)

four-state-step:
	$(call signoff_step,$@,$(MAKE) four-state)

partition-stream-step:
	$(call signoff_step,$@,$(MAKE) partition-stream)

flat-timing-step: signoff-top-build
	$(call signoff_step,$@,$(MAKE) -k flat-timing)

clock-report-step: signoff-top-build
	$(call signoff_step,$@,$(MAKE) clock-report)

floorplan-partition: signoff-partition-build
	$(call signoff_step,$@,env LEVEL=$(PARTITION) ODB=$(PARTITION_DIR)/9_final.odb STAGE=final PENDING=signoff/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl)

floorplan-top: signoff-top-build
	$(call signoff_step,$@,env LEVEL=$(TOP) ODB=$(TOP_DIR)/9_final.odb STAGE=final PENDING=signoff/pending \
	  $(OPENROAD) scripts/check_floorplan.tcl)

audit-partition: signoff-partition-build
	$(call signoff_step,$@,tclsh scripts/audit_cells.tcl -macro 'RM_IHPSG13_*' -top $(PARTITION) $(PARTITION_DIR)/9_final.v)

audit-top: signoff-top-build
	$(call signoff_step,$@,tclsh scripts/audit_cells.tcl -macro 'RM_IHPSG13_*' -macro $(PARTITION) -top $(TOP) \
	  $(TOP_DIR)/9_final.v)

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR)
	-$(MAKE) -k -j $(SIGNOFF_JOBS) $(SIGNOFF_STEPS)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(SIGNOFF_STEP_DIR)/$$step.pass ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff signoff-build signoff-partition-build signoff-top-build $(SIGNOFF_STEPS)

# pictures of the routed levels
pictures: $(PARTITION_DIR)/9_final.png $(TOP_DIR)/9_final.png

$(PARTITION_DIR)/9_final.png: $(PARTITION_DIR)/9_final.odb flow/picture.tcl
	$(call run_logged,$(PARTITION_DIR)/9_final_picture.log,$(PARTITION_ENV) $(OPENROAD_GUI) flow/picture.tcl)

$(TOP_DIR)/9_final.png: $(TOP_DIR)/9_final.odb flow/picture.tcl
	$(call run_logged,$(TOP_DIR)/9_final_picture.log,$(TOP_ENV) $(OPENROAD_GUI) flow/picture.tcl)

.PHONY: pictures
