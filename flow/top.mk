# partition abstracts
# The top is placed against views of the placed partition (ideal clocks on both sides), and its clock
# tree, routing and sign-off use views of the routed partition (ABSTRACT_SOURCE), so that the top can be
# placed while the partition is routed. Both LEF views must be equal, since the top's database keeps the
# placement one; the clock tree stage checks that.
ABSTRACT_SOURCE ?= 9_final
ABSTRACT_DIR := $(PARTITION_DIR)/abstract
ABSTRACT_LIBS := $(foreach corner,slow fast typ,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
ABSTRACT := $(ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_LIBS)
ABSTRACT_ENV = $(PARTITION_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT_DIR)
PLACE_ABSTRACT_DIR := $(PARTITION_DIR)/abstract_place
PLACE_ABSTRACT_LIBS := $(foreach corner,slow fast typ,$(PLACE_ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
PLACE_ABSTRACT := $(PLACE_ABSTRACT_DIR)/$(PARTITION).lef $(PLACE_ABSTRACT_LIBS)
PLACE_ABSTRACT_ENV = $(PARTITION_ENV) ABSTRACT_SOURCE=5_place ABSTRACT_DIR=$(PLACE_ABSTRACT_DIR)

partition-abstract: $(ABSTRACT)
partition-place-abstract: $(PLACE_ABSTRACT)

$(ABSTRACT_DIR)/abstract.stamp: $(PARTITION_DIR)/$(ABSTRACT_SOURCE).odb $(PARTITION_SDC) flow/abstract.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,$(ABSTRACT_SOURCE))

# one session a corner
$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ABSTRACT_DIR)/abstract.stamp
	$(call run_logged,$(ABSTRACT_DIR)/$*.log,$(ABSTRACT_ENV) ABSTRACT_VIEW=$* $(OPENROAD) flow/abstract.tcl)

# the LEF session also compares the three views
$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/abstract.stamp $(ABSTRACT_LIBS)
	$(call run_logged,$(ABSTRACT_DIR)/lef.log,$(ABSTRACT_ENV) ABSTRACT_VIEW=lef $(OPENROAD) flow/abstract.tcl)

$(PLACE_ABSTRACT_DIR)/abstract.stamp: $(PARTITION_DIR)/5_place.odb $(PARTITION_SDC) flow/abstract.tcl \
  $(COMMON_TCL) $(APPROVED) FORCE
	$(call content_stamp,5_place)

$(PLACE_ABSTRACT_DIR)/$(PARTITION)_%.lib: $(PLACE_ABSTRACT_DIR)/abstract.stamp
	$(call run_logged,$(PLACE_ABSTRACT_DIR)/$*.log,$(PLACE_ABSTRACT_ENV) ABSTRACT_VIEW=$* $(OPENROAD) flow/abstract.tcl)

$(PLACE_ABSTRACT_DIR)/$(PARTITION).lef: $(PLACE_ABSTRACT_DIR)/abstract.stamp $(PLACE_ABSTRACT_LIBS)
	$(call run_logged,$(PLACE_ABSTRACT_DIR)/lef.log,$(PLACE_ABSTRACT_ENV) ABSTRACT_VIEW=lef $(OPENROAD) flow/abstract.tcl)

# top
# The partition is a black box with its ports from the RTL. Slang still resolves the modules inside
# it, so the top reads every RTL file.
TOP := eoc_top
TOP_DIR := build/$(TOP)
TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR)
TOP_PLACE_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) ABSTRACT_DIR=$(PLACE_ABSTRACT_DIR)
TOP_RTL := rtl/eoc_pkg.sv $(filter-out rtl/eoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_PLACE_INPUTS := $(TOP_SDC) $(COMMON_TCL) $(APPROVED) $(PLACE_ABSTRACT)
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

# rows of the band above the output buffer banks, the last of them left empty (doc/plan.rst, Top band)
TOP_ROWS_ABOVE_BANKS ?= 3

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_ROWS_ABOVE_BANKS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run_logged,$(TOP_DIR)/2_floorplan.log,$(TOP_PLACE_ENV) ROWS_ABOVE_BANKS=$(TOP_ROWS_ABOVE_BANKS) \
	  $(OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/3_scan.stamp: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/1_synth_first_stages.txt flow/scan_replace.tcl \
  $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.stamp
	$(call run_logged,$(TOP_DIR)/3_scan.log,$(TOP_PLACE_ENV) $(OPENROAD) flow/scan_replace.tcl)

$(TOP_DIR)/4_pdn.stamp: $(TOP_DIR)/3_scan.odb flow/top/pdn.tcl $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/4_pdn.stamp
	$(call run_logged,$(TOP_DIR)/4_pdn.log,$(TOP_PLACE_ENV) $(OPENROAD) flow/top/pdn.tcl)

# The density that place.tcl derives from the cells' share of the rows (0.27 here) spreads the merge
# logic along the band, where nets of 1 to 2 mm detoured through the north strip at global route.
# Nets over 1,000 um are buffered as well, because the slew and capacitance limits alone left some
# long nets bare at that density.
TOP_PLACE_DENSITY := 0.6
TOP_MAX_WIRE_LENGTH := 1000

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_pdn.odb $(TOP_DIR)/1_synth_first_stages.txt flow/place.tcl \
  flow/scan_stitch.tcl flow/top/bank_registers.tcl flow/top/bank_ties.tcl $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_DENSITY) $(TOP_MAX_WIRE_LENGTH))

$(TOP_DIR)/5_place.odb $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/5_place.stamp
	$(call run_logged,$(TOP_DIR)/5_place.log,$(TOP_PLACE_ENV) SCAN_STITCH=1 PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) $(OPENROAD) flow/place.tcl)
	@grep "^scan:" $(TOP_DIR)/5_place.log

$(TOP_DIR)/5_place_report.stamp: $(TOP_DIR)/5_place.odb flow/report_place.tcl $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/5_place.rpt: $(TOP_DIR)/5_place_report.stamp
	$(call run_logged,$(TOP_DIR)/5_place_report.log,$(TOP_PLACE_ENV) $(OPENROAD) flow/report_place.tcl)

$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place_report.stamp
	$(call run_logged,$(TOP_DIR)/5_place_picture.log,$(TOP_PLACE_ENV) $(OPENROAD_GUI) flow/report_place.tcl)

# clock tree, partition trunk, SRAM clock taps and timing repair
top-cts: $(TOP_DIR)/6_cts.odb

$(TOP_DIR)/6_cts.stamp: $(TOP_DIR)/5_place.odb flow/top/cts.tcl flow/top/register_balance.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.stamp
	@cmp -s $(PLACE_ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_DIR)/$(PARTITION).lef || \
	  { echo "the partition's $(ABSTRACT_SOURCE) LEF differs from its placement LEF: place the top again"; exit 1; }
	$(call run_logged,$(TOP_DIR)/6_cts.log,$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl)
	@grep -E "^(partition insertion|balance|register arrival|partition clk arrival|sram clock|placed|clock buffers)" \
	  $(TOP_DIR)/6_cts.log

.PHONY: partition-abstract partition-place-abstract top-synth top-floorplan top-scan top-pdn top-place top-cts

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

# timing and electrical ECO on the extracted parasitics of the detailed route (TOP_ECO=0 skips it)
# The ECO times the nets that it changes on placement estimates, so its result is known only once
# extracted: run 60's ECO left -0.281 ns so estimated, which extracted at -0.427 ns, and run 61's
# -1.132 ns, which extracted at -0.601 ns. Each later round (8_eco2, 8_eco3) starts from the round
# before and its extraction. Run 75's second round left +0.108 ns so estimated, which extracted at
# -0.051 ns on a hit counter's carry chain, so three rounds run (TOP_ECO_ROUNDS=1 or 2 leave some out).
TOP_ECO ?= 1
TOP_ECO_ROUNDS ?= 3
TOP_ECO_LAST := $(word $(TOP_ECO_ROUNDS),8_eco 8_eco2 8_eco3)
ifeq ($(TOP_ECO_LAST),)
$(error TOP_ECO_ROUNDS is 1, 2 or 3, not $(TOP_ECO_ROUNDS))
endif
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),$(TOP_ECO_LAST),8_route)
TOP_ROUTE_SPEF := $(addprefix $(TOP_DIR)/8_route_,slow.spef fast.spef typ.spef)

top-eco: $(TOP_DIR)/8_eco.odb

$(TOP_DIR)/8_route_extract.stamp: $(TOP_DIR)/8_route.odb flow/extract.tcl flow/parasitics.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_ROUTE_SPEF) &: $(TOP_DIR)/8_route_extract.stamp
	$(call run_logged,$(TOP_DIR)/8_route_extract.log,$(TOP_ENV) ROUTE_STAGE=8_route $(OPENROAD) flow/extract.tcl)
	@grep -E "^extracted" $(TOP_DIR)/8_route_extract.log

$(TOP_DIR)/8_eco.stamp: $(TOP_DIR)/8_route.odb $(TOP_ROUTE_SPEF) flow/eco.tcl flow/top/trunk_balance.tcl \
  flow/top/useful_skew.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp)

$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/8_eco.stamp
	$(call run_logged,$(TOP_DIR)/8_eco.log,$(TOP_ENV) $(OPENROAD) flow/eco.tcl)
	@grep -E "^(routed|electrical|setup repair|sizing|sized|hold repair|hold buffers|repaired|eco:|router markers|antenna violations|eco routed)" \
	  $(TOP_DIR)/8_eco.log

$(TOP_DIR)/9_final.stamp: $(TOP_DIR)/$(TOP_ROUTED).odb flow/final.tcl flow/parasitics.tcl scripts/audit_cells.tcl $(TOP_INPUTS) FORCE
	$(call content_stamp,$(TOP_ROUTED))

$(TOP_FINAL) &: $(TOP_DIR)/9_final.stamp
	$(call run_logged,$(TOP_DIR)/9_final.log,$(TOP_ENV) ROUTE_STAGE=$(TOP_ROUTED) $(OPENROAD) flow/final.tcl)
	@grep -E "^(extracted|audit_cells|AUDIT)" $(TOP_DIR)/9_final.log

$(TOP_DIR)/9_final_gds.stamp: $(TOP_DIR)/9_final.def $(PARTITION_DIR)/9_final.gds flow/gds.py FORCE
	$(call content_stamp)

$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final_gds.stamp
	$(call run_logged,$(TOP_DIR)/9_final_gds.log,$(TOP_ENV) $(PYTHON_EXE) flow/gds.py)
	@grep "^gds:" $(TOP_DIR)/9_final_gds.log

# later ECO rounds, each on the extraction of the one before: $(1) the round's stage, $(2) the stage
# that it starts from
define top_eco_round
$(TOP_DIR)/$(2)_extract.stamp: $(TOP_DIR)/$(2).odb flow/extract.tcl flow/parasitics.tcl $(TOP_INPUTS) FORCE
	$$(call content_stamp)

$(addprefix $(TOP_DIR)/$(2)_,slow.spef fast.spef typ.spef) &: $(TOP_DIR)/$(2)_extract.stamp
	$$(call run_logged,$(TOP_DIR)/$(2)_extract.log,$$(TOP_ENV) ROUTE_STAGE=$(2) $$(OPENROAD) flow/extract.tcl)
	@grep -E "^extracted" $(TOP_DIR)/$(2)_extract.log

$(TOP_DIR)/$(1).stamp: $(TOP_DIR)/$(2).odb $(addprefix $(TOP_DIR)/$(2)_,slow.spef fast.spef typ.spef) flow/eco.tcl \
  flow/top/trunk_balance.tcl flow/top/useful_skew.tcl $(TOP_INPUTS) FORCE
	$$(call content_stamp)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(call run_logged,$(TOP_DIR)/$(1).log,$$(TOP_ENV) ECO_SOURCE=$(2) ECO_TARGET=$(1) $$(OPENROAD) flow/eco.tcl)
	@grep -E "^(routed|electrical|setup repair|sizing|sized|hold repair|hold buffers|repaired|eco:|router markers|antenna violations|eco routed)" \
	  $(TOP_DIR)/$(1).log
endef

$(eval $(call top_eco_round,8_eco2,8_eco))
$(eval $(call top_eco_round,8_eco3,8_eco2))

.PHONY: top-groute top-route top-eco top-final top-gds
