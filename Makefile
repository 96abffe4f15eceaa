SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_THREADS ?= 4
CLOCK_PERIOD_NS ?= 7.5
TMPDIR ?= /tmp
export NUM_THREADS TMPDIR

FORCE:

# content stamps
# A stage depends on the stamp of its inputs. The stamp is rewritten only when the hash of the
# input files and of the settings named in $(1) changes, so a touched but unchanged file reruns nothing.
# The temporary file carries the shell's process number, so that two makes side by side do not race.
define content_stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; echo "settings: $(1)" >> $$new; \
if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# $(1) log file, $(2) command; the tail of the log is shown when the command fails
define run_logged
@echo "$(2)"
@start=$$(date +%s); \
if ! $(2) > $(1) 2>&1; then tail -30 $(1); echo "failed, see $(1)"; exit 1; fi; \
echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(1)
endef

OPENROAD = openroad -exit -no_init
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init
COMMON_TCL := flow/common.tcl

# approved cells
APPROVED := build/cells/approved.txt
KIT_TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

cells: $(APPROVED)

build/cells/approved.stamp: scripts/cell_list.tcl $(KIT_TYP_LIB) FORCE
	$(call content_stamp)

$(APPROVED): build/cells/approved.stamp
	tclsh scripts/cell_list.tcl $(KIT_TYP_LIB) $(@D)

# partition
PARTITION := eoc_partition
PARTITION_DIR := build/$(PARTITION)
PARTITION_ENV = LEVEL=$(PARTITION) BUILD_DIR=$(PARTITION_DIR)
PARTITION_UNITS := eoc_pkg clock_gate sync_2ff reset_sync sram_1p_256x64 sram_2p_256x32 \
  sweeper column_queue sparsifier barrel concentrator eoc_partition
PARTITION_RTL := $(addprefix rtl/,$(addsuffix .sv,$(PARTITION_UNITS)))
PARTITION_SDC := constraints/$(PARTITION)_func.sdc

partition-synth: $(PARTITION_DIR)/1_synth.v
partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-scan: $(PARTITION_DIR)/3_scan.odb
partition-pdn: $(PARTITION_DIR)/4_pdn.odb
partition-place: $(PARTITION_DIR)/5_place.odb $(PARTITION_DIR)/5_place.rpt $(PARTITION_DIR)/5_place.png

$(PARTITION_DIR)/1_synth.stamp: $(PARTITION_RTL) flow/synth.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(CLOCK_PERIOD_NS) $(SYNTH_PARAMETERS))

$(PARTITION_DIR)/1_synth.v $(PARTITION_DIR)/1_synth_first_stages.txt &: $(PARTITION_DIR)/1_synth.stamp
	$(call run_logged,$(PARTITION_DIR)/1_synth.log,$(PARTITION_ENV) RTL_FILES="$(PARTITION_RTL)" \
	  CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" yosys -c flow/synth.tcl)
	@cat $(PARTITION_DIR)/1_synth.rpt

$(PARTITION_DIR)/2_floorplan.stamp: $(PARTITION_DIR)/1_synth.v $(PARTITION_SDC) flow/partition/floorplan.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/2_floorplan.stamp
	$(call run_logged,$(PARTITION_DIR)/2_floorplan.log,$(PARTITION_ENV) $(OPENROAD) flow/partition/floorplan.tcl)

$(PARTITION_DIR)/3_scan.stamp: $(PARTITION_DIR)/2_floorplan.odb $(PARTITION_DIR)/1_synth_first_stages.txt \
  $(PARTITION_SDC) flow/scan_replace.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/3_scan.odb: $(PARTITION_DIR)/3_scan.stamp
	$(call run_logged,$(PARTITION_DIR)/3_scan.log,$(PARTITION_ENV) $(OPENROAD) flow/scan_replace.tcl)

$(PARTITION_DIR)/4_pdn.stamp: $(PARTITION_DIR)/3_scan.odb $(PARTITION_SDC) flow/partition/pdn.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/4_pdn.odb: $(PARTITION_DIR)/4_pdn.stamp
	$(call run_logged,$(PARTITION_DIR)/4_pdn.log,$(PARTITION_ENV) $(OPENROAD) flow/partition/pdn.tcl)

$(PARTITION_DIR)/5_place.stamp: $(PARTITION_DIR)/4_pdn.odb $(PARTITION_DIR)/1_synth_first_stages.txt \
  $(PARTITION_SDC) flow/place.tcl flow/scan_stitch.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

# scan chains are stitched between global placement and repair
$(PARTITION_DIR)/5_place.odb $(PARTITION_DIR)/scan_chains.txt &: $(PARTITION_DIR)/5_place.stamp
	$(call run_logged,$(PARTITION_DIR)/5_place.log,$(PARTITION_ENV) SCAN_STITCH=1 $(OPENROAD) flow/place.tcl)
	@grep "^scan:" $(PARTITION_DIR)/5_place.log

$(PARTITION_DIR)/5_place_report.stamp: $(PARTITION_DIR)/5_place.odb $(PARTITION_SDC) flow/report_place.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/5_place.rpt: $(PARTITION_DIR)/5_place_report.stamp
	$(call run_logged,$(PARTITION_DIR)/5_place_report.log,$(PARTITION_ENV) $(OPENROAD) flow/report_place.tcl)

$(PARTITION_DIR)/5_place.png: $(PARTITION_DIR)/5_place_report.stamp
	$(call run_logged,$(PARTITION_DIR)/5_place_picture.log,$(PARTITION_ENV) $(OPENROAD_GUI) flow/report_place.tcl)

# clock tree, SRAM clock taps and timing repair
partition-cts: $(PARTITION_DIR)/6_cts.odb

$(PARTITION_DIR)/6_cts.stamp: $(PARTITION_DIR)/5_place.odb $(PARTITION_SDC) flow/cts.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/6_cts.odb: $(PARTITION_DIR)/6_cts.stamp
	$(call run_logged,$(PARTITION_DIR)/6_cts.log,$(PARTITION_ENV) $(OPENROAD) flow/cts.tcl)
	@grep -E "^(placed|register arrival|sram clock|clock buffers)" $(PARTITION_DIR)/6_cts.log

# scan shift simulation of the placed netlist
partition-scan-shift: $(PARTITION_DIR)/scan_shift.rpt

$(PARTITION_DIR)/scan_shift.stamp: $(PARTITION_DIR)/5_place.odb $(PARTITION_DIR)/scan_chains.txt \
  scripts/scan_shift.py $(COMMON_TCL) FORCE
	$(call content_stamp)

$(PARTITION_DIR)/scan_shift.rpt: $(PARTITION_DIR)/scan_shift.stamp
	$(call run_logged,$@,scripts/scan_shift.py $(PARTITION_DIR)/5_place.odb)
	@cat $@

# four-state simulation of the top's RTL
FOUR_STATE_DIR := build/four_state

four-state: $(FOUR_STATE_DIR)/four_state.rpt

$(FOUR_STATE_DIR)/four_state.stamp: $(wildcard rtl/*.sv) scripts/four_state.sh FORCE
	$(call content_stamp)

$(FOUR_STATE_DIR)/four_state.rpt: $(FOUR_STATE_DIR)/four_state.stamp
	$(call run_logged,$@,scripts/four_state.sh)
	@cat $@

.PHONY: FORCE cells partition-synth partition-floorplan partition-scan partition-pdn partition-place \
  partition-cts partition-scan-shift four-state

-include flow/top.mk
-include flow/route.mk
-include flow/scripts.mk
-include flow/signoff.mk
-include model/murphi/model.mk
-include flow/ci.mk
-include flow/partition_stream.mk
-include flow/handoff.mk
-include flow/pins.mk
-include flow/breakdown.mk
