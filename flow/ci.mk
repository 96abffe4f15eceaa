CI_DIR := build/ci
SIGNOFF_JOBS ?= 8
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

ci: ci-function ci-partition-place ci-early ci-floorplan reset-injection snapshot-status partition-stream
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

ci-partition-place: partition-place
	scripts/check_placed.sh $(PARTITION_DIR)/5_place.odb $(PARTITION_SDC) $(SLOW_LIBS)

ci-early: ci-partition-place top-synth
	signoff run signoff/eoc_partition.toml --early $(PARTITION_DIR)/5_place.odb --out $(CI_DIR)/early_partition
	signoff run signoff/eoc_top.toml --early build/eoc_top/1_synth.v --out $(CI_DIR)/early_top

ci-floorplan: ci-partition-place
	LEVEL=eoc_partition ODB=$(PARTITION_DIR)/5_place.odb PENDING=signoff/pending $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: ci ci-function ci-partition-place ci-early ci-floorplan

# the top is placed outside CI; its floorplan and scan targets are held by the same script
top-floorplan-check: top-place
	LEVEL=eoc_top ODB=$(TOP_DIR)/5_place.odb PENDING=signoff/pending $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: top-floorplan-check

# reset injection in Icarus, apart from the sign-off bench because it forces nets inside the design
reset-injection:
	BENCH_OUT=$(CI_DIR) tb/reset_injection.sh

.PHONY: reset-injection

# snapshot handshake and STATUS timing around short readout resets, in Icarus for the same reason
snapshot-status:
	BENCH_OUT=$(CI_DIR) tb/snapshot_status.sh

.PHONY: snapshot-status
