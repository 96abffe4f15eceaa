# partition abstract
# The views come from the placed partition until the routed one exists (ABSTRACT_SOURCE).
ABSTRACT_SOURCE ?= 5_place
ABSTRACT_DIR := $(PARTITION_DIR)/abstract
ABSTRACT_LIBS := $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
ABSTRACT := $(ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_LIBS)
ABSTRACT_ENV = $(PARTITION_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)

partition-abstract: $(ABSTRACT)

$(ABSTRACT_DIR)/abstract.stamp: $(PARTITION_DIR)/$(ABSTRACT_SOURCE).odb $(PARTITION_SDC) flow/abstract.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(ABSTRACT_SOURCE))

# one session a corner
$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ABSTRACT_DIR)/abstract.stamp
	$(call run_logged,$(ABSTRACT_DIR)/$*.log,$(ABSTRACT_ENV) ABSTRACT_VIEW=$* $(OPENROAD) flow/abstract.tcl)

# the LEF session also compares the three views
$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/abstract.stamp $(ABSTRACT_LIBS)
	$(call run_logged,$(ABSTRACT_DIR)/lef.log,$(ABSTRACT_ENV) ABSTRACT_VIEW=lef $(OPENROAD) flow/abstract.tcl)

# top
# The partition is a black box with its ports from the RTL. Slang still resolves the modules inside
# it, so the top reads every RTL file.
TOP := eoc_top
TOP_DIR := build/$(TOP)
TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR)
TOP_RTL := rtl/eoc_pkg.sv $(filter-out rtl/eoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_INPUTS := $(TOP_SDC) $(COMMON_TCL) $(APPROVED) $(ABSTRACT)

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-place: $(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place.rpt $(TOP_DIR)/5_place.png

$(TOP_DIR)/1_synth.stamp: $(TOP_RTL) flow/synth.tcl $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(CLOCK_PERIOD_NS) $(PARTITION))

$(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth_first_stages.txt &: $(TOP_DIR)/1_synth.stamp
	$(call run_logged,$(TOP_DIR)/1_synth.log,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" \
	  CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) SYNTH_BLACKBOXES=$(PARTITION) yosys -c flow/synth.tcl)
	@cat $(TOP_DIR)/1_synth.rpt

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run_logged,$(TOP_DIR)/2_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/3_scan.stamp: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/1_synth_first_stages.txt flow/scan_replace.tcl \
  $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.stamp
	$(call run_logged,$(TOP_DIR)/3_scan.log,$(TOP_ENV) $(OPENROAD) flow/scan_replace.tcl)

$(TOP_DIR)/4_pdn.stamp: $(TOP_DIR)/3_scan.odb flow/top/pdn.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/4_pdn.stamp
	$(call run_logged,$(TOP_DIR)/4_pdn.log,$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl)

# The density that place.tcl derives from the cells' share of the rows (0.27 here) spreads the merge
# logic along the band, where nets of 1 to 2 mm detoured through the north strip at global route.
# Nets over 1,000 um are buffered as well, because the slew and capacitance limits alone left some
# long nets bare at that density.
TOP_PLACE_DENSITY := 0.6
TOP_MAX_WIRE_LENGTH := 1000

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_pdn.odb $(TOP_DIR)/1_synth_first_stages.txt flow/place.tcl \
  flow/scan_stitch.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_DENSITY) $(TOP_MAX_WIRE_LENGTH))

$(TOP_DIR)/5_place.odb $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/5_place.stamp
	$(call run_logged,$(TOP_DIR)/5_place.log,$(TOP_ENV) SCAN_STITCH=1 PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) $(OPENROAD) flow/place.tcl)
	@grep "^scan:" $(TOP_DIR)/5_place.log

$(TOP_DIR)/5_place_report.stamp: $(TOP_DIR)/5_place.odb flow/report_place.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/5_place.rpt: $(TOP_DIR)/5_place_report.stamp
	$(call run_logged,$(TOP_DIR)/5_place_report.log,$(TOP_ENV) $(OPENROAD) flow/report_place.tcl)

$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place_report.stamp
	$(call run_logged,$(TOP_DIR)/5_place_picture.log,$(TOP_ENV) $(OPENROAD_GUI) flow/report_place.tcl)

# clock tree, partition trunk, SRAM clock taps and timing repair
top-cts: $(TOP_DIR)/6_cts.odb

$(TOP_DIR)/6_cts.stamp: $(TOP_DIR)/5_place.odb flow/top/cts.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.stamp
	$(call run_logged,$(TOP_DIR)/6_cts.log,$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl)
	@grep -E "^(partition insertion|balance|register arrival|partition clk arrival|sram clock|placed|clock buffers)" \
	  $(TOP_DIR)/6_cts.log

.PHONY: partition-abstract top-synth top-floorplan top-scan top-pdn top-place top-cts

# routing and final views, with diodes beside the partition pins before global routing
TOP_FINAL := $(addprefix $(TOP_DIR)/9_final,.odb .def .v _slow.spef _fast.spef _typ.spef)

top-groute: $(TOP_DIR)/7_groute.odb
top-route: $(TOP_DIR)/8_route.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_DIR)/9_final.gds

$(TOP_DIR)/7_groute.stamp: $(TOP_DIR)/6_cts.odb flow/global_route.tcl flow/top/partition_diodes.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp,$(TOP_MAX_WIRE_LENGTH))

$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/7_groute.stamp
	$(call run_logged,$(TOP_DIR)/7_groute.log,$(TOP_ENV) MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) $(OPENROAD) flow/global_route.tcl)
	@grep -E "^(Total +[0-9]|global route|setup repaired|hold repaired|cells added|antenna|routed globally)" \
	  $(TOP_DIR)/7_groute.log

$(TOP_DIR)/8_route.stamp: $(TOP_DIR)/7_groute.odb flow/detail_route.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_route.stamp
	$(call run_logged,$(TOP_DIR)/8_route.log,$(TOP_ENV) $(OPENROAD) flow/detail_route.tcl)
	@grep -E "^(router markers|antenna violations|routed:)" $(TOP_DIR)/8_route.log

$(TOP_DIR)/9_final.stamp: $(TOP_DIR)/8_route.odb flow/final.tcl flow/parasitics.tcl scripts/audit_cells.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_FINAL) &: $(TOP_DIR)/9_final.stamp
	$(call run_logged,$(TOP_DIR)/9_final.log,$(TOP_ENV) $(OPENROAD) flow/final.tcl)
	@grep -E "^(extracted|audit_cells|AUDIT)" $(TOP_DIR)/9_final.log

$(TOP_DIR)/9_final_gds.stamp: $(TOP_DIR)/9_final.def $(PARTITION_DIR)/9_final.gds flow/gds.py FORCE
	$(call content_stamp)

$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final_gds.stamp
	$(call run_logged,$(TOP_DIR)/9_final_gds.log,$(TOP_ENV) $(PYTHON_EXE) flow/gds.py)
	@grep "^gds:" $(TOP_DIR)/9_final_gds.log

.PHONY: top-groute top-route top-final top-gds
