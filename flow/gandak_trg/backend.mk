# Gandak-TRG clock trees, routing and the final layout

CTS := $(BUILD_DIR)/cts/cts.odb
ROUTE := $(BUILD_DIR)/route/route.odb
ECO := $(BUILD_DIR)/eco/eco.odb
FINAL := $(BUILD_DIR)/final/final.odb
GDS := $(BUILD_DIR)/final/$(DESIGN).gds

# Detailed routing is most of the run, so the route stage has a time-out of its own.
ROUTE_TIMEOUT ?= 4h

.PHONY: cts route eco final gds

# Clock trees and repair
cts: $(CTS)

$(BUILD_DIR)/cts/inputs.sha256: $(PLACE) FORCE
	@scripts/stamp.sh $@ $(PLACE) $(SETUP) $(SDC) flow/lib/clock_tree.tcl flow/gandak_trg/clock.tcl

$(CTS): $(BUILD_DIR)/cts/inputs.sha256
	$(call run_openroad,flow/gandak_trg/clock.tcl,$(@D)/clock.log)
	@cat $(@D)/clock_report.txt $(@D)/summary.txt

# Global and detailed routing
# The log keeps everything, and the console shows the stage's own progress lines.
route: $(ROUTE)

$(BUILD_DIR)/route/inputs.sha256: $(CTS) FORCE
	@scripts/stamp.sh $@ $(CTS) $(SETUP) $(SDC) flow/gandak_trg/route.tcl

$(ROUTE): $(BUILD_DIR)/route/inputs.sha256
	@mkdir -p $(@D)
	@echo "openroad: flow/gandak_trg/route.tcl > $(@D)/route.log, time-out $(ROUTE_TIMEOUT)"
	@{ timeout $(ROUTE_TIMEOUT) $(OPENROAD) flow/gandak_trg/route.tcl; echo $$? > $(@D)/status; } 2>&1 | \
	  tee $(@D)/route.log | grep --line-buffered -E '^route:|^\[ERROR'; \
	  [ "$$(cat $(@D)/status)" = 0 ] || { tail -n 30 $(@D)/route.log; exit 1; }
	@cat $(@D)/summary.txt

# Repair on the routed and extracted database
# First the AXI chain and the SRAM clock points are trimmed to the routed arrivals
# (flow/gandak_trg/clock_trim.tcl). Each round is a session of its own that starts from the
# extraction of the stage before. A second round repairs what the first one's new wires left,
# and copies a database that needs nothing. Then an output that the rounds left without a
# buffer of its own gets one beside its pin (flow/gandak_trg/port_buffers.tcl).
ECO_TRIM := $(BUILD_DIR)/eco/trim.odb
ECO_ROUND1 := $(BUILD_DIR)/eco/round1.odb
ECO_ROUND2 := $(BUILD_DIR)/eco/round2.odb

define run_eco
	@mkdir -p $(BUILD_DIR)/eco
	@echo "openroad: flow/gandak_trg/eco.tcl $(1) > $(BUILD_DIR)/eco/$(notdir $(3)).log, time-out $(ROUTE_TIMEOUT)"
	@{ ECO_FROM=$(1) ECO_FROM_SPEF=$(2) ECO_TO=$(3) timeout $(ROUTE_TIMEOUT) $(OPENROAD) flow/gandak_trg/eco.tcl; \
	  echo $$? > $(BUILD_DIR)/eco/status; } 2>&1 | tee $(BUILD_DIR)/eco/$(notdir $(3)).log | \
	  grep --line-buffered -E '^eco:|^\[ERROR'; \
	  [ "$$(cat $(BUILD_DIR)/eco/status)" = 0 ] || { tail -n 30 $(BUILD_DIR)/eco/$(notdir $(3)).log; exit 1; }
endef

eco: $(ECO)

$(BUILD_DIR)/eco/inputs.sha256: $(ROUTE) FORCE
	@scripts/stamp.sh $@ $(ROUTE) $(SETUP) $(SDC) flow/lib/clock_tree.tcl flow/gandak_trg/clock_trim.tcl \
	  flow/gandak_trg/eco.tcl flow/gandak_trg/port_buffers.tcl

$(ECO_TRIM): $(BUILD_DIR)/eco/inputs.sha256
	@mkdir -p $(BUILD_DIR)/eco
	@echo "openroad: flow/gandak_trg/clock_trim.tcl route/route > $(BUILD_DIR)/eco/trim.log"
	@$(OPENROAD) flow/gandak_trg/clock_trim.tcl > $(BUILD_DIR)/eco/trim.log 2>&1 || \
	  { tail -n 30 $(BUILD_DIR)/eco/trim.log; exit 1; }
	@grep '^trim:' $(BUILD_DIR)/eco/trim.log

$(ECO_ROUND1): $(ECO_TRIM)
	$(call run_eco,eco/trim,eco/trim.,eco/round1)

$(ECO_ROUND2): $(ECO_ROUND1)
	$(call run_eco,eco/round1,eco/round1.,eco/round2)

$(ECO): $(ECO_ROUND2)
	@echo "openroad: flow/gandak_trg/port_buffers.tcl eco/round2 > $(BUILD_DIR)/eco/ports.log"
	@PORTS_FROM=eco/round2 PORTS_TO=eco/eco $(OPENROAD) flow/gandak_trg/port_buffers.tcl > $(BUILD_DIR)/eco/ports.log 2>&1 || \
	  { tail -n 30 $(BUILD_DIR)/eco/ports.log; exit 1; }
	@grep '^ports:' $(BUILD_DIR)/eco/ports.log

# Final database, netlists, GDS and picture
final gds: $(GDS)

$(BUILD_DIR)/final/inputs.sha256: $(ECO) FORCE
	@scripts/stamp.sh $@ $(ECO) $(SETUP) flow/gandak_trg/finish.tcl flow/gandak_trg/layout_image.py

$(FINAL): $(BUILD_DIR)/final/inputs.sha256
	$(call run_openroad,flow/gandak_trg/finish.tcl,$(@D)/finish.log)

$(GDS): $(FINAL)
	@test -f $@ || { echo "finish.tcl left no $@"; exit 1; }
