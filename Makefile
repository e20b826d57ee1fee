# Gandak-TRG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := gandak_trg
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
export DESIGN DESIGN_JSON BUILD_DIR
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys -q

# Stage inputs
# A stage reruns when the checksums of these files change, never on a bare timestamp.
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SETUP := flow/gandak_trg/setup.tcl flow/lib/common.tcl
SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

SYNTH := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD_DIR)/floorplan/floorplan.odb
PLACE := $(BUILD_DIR)/place/placed.odb

# Runs a stage's script with its log, and shows the end of the log when it fails.
define run_openroad
	@mkdir -p $(dir $(2))
	@echo "openroad: $(1) > $(2)"
	@$(OPENROAD) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

.PHONY: all synth floorplan place image pins ci-flow check-flow check-floorplan test-checks ci test clean FORCE
all: place

# Synthesis
synth: $(SYNTH)

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@scripts/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) flow/gandak_trg/setup.tcl flow/gandak_trg/synth.tcl flow/gandak_trg/abc.script flow/gandak_trg/mux4_map.v

$(SYNTH): $(BUILD_DIR)/synth/inputs.sha256
	@echo "yosys: flow/gandak_trg/synth.tcl > $(@D)/yosys.log"
	@STAGE_DIR=$(@D) $(YOSYS) -l $(@D)/yosys.log -c flow/gandak_trg/synth.tcl > /dev/null || { tail -n 30 $(@D)/yosys.log; exit 1; }
	@cat $(@D)/cells.txt

# Floorplan, scan flops and power grid
floorplan: $(FLOORPLAN)

$(BUILD_DIR)/floorplan/inputs.sha256: $(SYNTH) FORCE
	@scripts/stamp.sh $@ $(SYNTH) $(SETUP) $(SDC) flow/gandak_trg/floorplan.tcl flow/gandak_trg/pdn.tcl

$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_openroad,flow/gandak_trg/floorplan.tcl,$(@D)/floorplan.log)

# Global placement, scan chains, repair and detailed placement
place: $(PLACE)

$(BUILD_DIR)/place/inputs.sha256: $(FLOORPLAN) FORCE
	@scripts/stamp.sh $@ $(FLOORPLAN) $(SETUP) $(SDC) flow/lib/scan.tcl flow/gandak_trg/place.tcl

$(PLACE): $(BUILD_DIR)/place/inputs.sha256
	$(call run_openroad,flow/gandak_trg/place.tcl,$(@D)/place.log)
	@cat $(@D)/summary.txt

# Pin order of every edge for the neighbours
pins: $(PLACE)
	$(call run_openroad,scripts/pin_order.tcl,$(BUILD_DIR)/pins/pin_order.log)
	@grep '^pins:' $(BUILD_DIR)/pins/pin_order.log

# Layout picture of the placed design
image: $(PLACE)
	$(call run_openroad,scripts/write_def.tcl,$(BUILD_DIR)/place/write_def.log)
	klayout -zz -r scripts/layout_image.py -rd layout_def=$(BUILD_DIR)/place/placed.def \
	  -rd image=runs/$(DESIGN)_placed.png > $(BUILD_DIR)/place/image.log 2>&1

# Checks
# check-flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, from the stage logs and a fresh look at the database.
check-flow: $(PLACE)
	@python3 scripts/check_flow.py $(BUILD_DIR)

check-floorplan: $(PLACE)
	$(call run_openroad,scripts/check_floorplan.tcl,$(BUILD_DIR)/place/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(BUILD_DIR)/place/check_floorplan.log

ci-flow: check-flow

test-checks: $(PLACE)
	@scripts/test_checks.sh $(BUILD_DIR)

ci test:
	@scripts/ci_checks.sh

# Back end, project checks and test cases
-include flow/gandak_trg/backend.mk
-include flow/gandak_trg/handoff.mk
include eco/eco.mk
include flow/gandak_trg_mu4/grade.mk
include signoff/own_checks.mk
include tests/cases.mk

# Sign-off
# The frozen database and the ECO on it are rebuilt from the checkout, then the signoff command
# and the project's own checks run on each; the target fails if any of them fails.
SIGNOFF_JOBS ?= 12
# --record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
.PHONY: signoff four-state
four-state:
	@scripts/four_state.sh rtl

signoff: final eco-final
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory own-checks OWN_FINAL=$(BUILD_DIR)/final/final.odb || failed=$$((failed + 1)); \
	scripts/four_state.sh rtl || failed=$$((failed + 1)); \
	scripts/four_state.sh $(BUILD_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	scripts/check_flop_resets.py $(BUILD_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory own-checks-eco || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)

FORCE:
