# pin orders for the matrix (north) and serializer and pad ring (south) neighbours
# The database is not a prerequisite, so that this target never rebuilds the top. The script fails
# when the database is missing, and only a run that ends in its PASS line counts.
PIN_ODB ?= $(TOP_DIR)/9_final.odb
PIN_DIR ?= doc/pins
PIN_LOG_DIR ?= build/pins

pin-orders:
	@mkdir -p $(PIN_LOG_DIR)
	$(call run_logged,$(PIN_LOG_DIR)/pin_order.log,env PIN_ODB=$(PIN_ODB) PIN_DIR=$(PIN_DIR) $(OPENROAD) scripts/pin_order.tcl)
	@grep -q "^PIN ORDER PASS" $(PIN_LOG_DIR)/pin_order.log || { echo "no PIN ORDER PASS in $(PIN_LOG_DIR)/pin_order.log"; exit 1; }
	@grep -E "^(north pins|south pins|wrote|PIN ORDER)" $(PIN_LOG_DIR)/pin_order.log

.PHONY: pin-orders
