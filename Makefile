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
include flow/gandak_trg_mu4/equiv.mk
include eco/mask/mask.mk
include signoff/own_checks.mk
include tests/cases.mk

# Sign-off
# Release 1.0 (frozen and ECO) and the faster grade are rebuilt from the checkout side by side
# (three make jobs), and each configuration is judged once its database is built: a --record
# run, which renews its rows of runs/signoff.csv, then a --release run, since signoff takes the
# two only in separate runs. Record runs take turns on the file. The project's own checks run
# after each configuration's runs. SIGNOFF_RUNS="" gives one plain run of each.
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS ?= --record --release
SIGNOFF_STATUS := build/signoff/status

# Runs signoff on a configuration once for each entry of SIGNOFF_RUNS, and counts the failures.
define signoff_runs
	@mkdir -p $(SIGNOFF_STATUS)
	@failed=0; \
	for run in $(if $(strip $(SIGNOFF_RUNS)),$(SIGNOFF_RUNS),plain); do \
	  out=build/signoff/$(1)$$([ $$run = --record ] && echo _record); \
	  args=$$([ $$run = plain ] || echo $$run); \
	  echo "signoff run signoff/$(1).toml $$args > $$out.log"; \
	  if [ "$$run" = --record ]; then lock="flock build/signoff/record.lock"; else lock=; fi; \
	  $$lock signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $$args --out $$out > $$out.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $$out.log; \
	done; \
	echo $$failed > $(SIGNOFF_STATUS)/$(1).signoff
endef

.PHONY: signoff signoff-frozen signoff-eco signoff-mu4 signoff-mask four-state directed
four-state:
	@scripts/four_state.sh rtl

# Directed testbench of reads across a core reset and of trk_ready within a frame, on release
# 1.0's RTL and the faster grade's
directed:
	@DIRECTED_OUT=build/directed/gandak_trg scripts/directed.sh
	@DESIGN_JSON=design_mu4.json DIRECTED_OUT=build/directed/gandak_trg_mu4 scripts/directed.sh

signoff-frozen: final
	$(call signoff_runs,$(DESIGN))
	@failed=0; \
	$(MAKE) --no-print-directory own-checks OWN_FINAL=$(BUILD_DIR)/final/final.odb || failed=$$((failed + 1)); \
	scripts/four_state.sh rtl || failed=$$((failed + 1)); \
	scripts/four_state.sh $(BUILD_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	scripts/check_flop_resets.py $(BUILD_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	echo $$failed > $(SIGNOFF_STATUS)/$(DESIGN).own

signoff-eco: eco-final
	$(call signoff_runs,$(DESIGN)_eco)
	@failed=0; $(MAKE) --no-print-directory own-checks-eco || failed=1; echo $$failed > $(SIGNOFF_STATUS)/$(DESIGN)_eco.own

signoff-mu4: mu4-final
	$(call signoff_runs,$(DESIGN)_mu4)
	@failed=0; $(MAKE) --no-print-directory own-checks-mu4 || failed=1; echo $$failed > $(SIGNOFF_STATUS)/$(DESIGN)_mu4.own

signoff-mask: mask-final
	$(call signoff_runs,$(DESIGN)_mask)
	@failed=0; $(MAKE) --no-print-directory own-checks-mask || failed=1; echo $$failed > $(SIGNOFF_STATUS)/$(DESIGN)_mask.own

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j4 -k signoff-frozen signoff-eco signoff-mu4 signoff-mask || true
	@failed=0; \
	for name in $(DESIGN) $(DESIGN)_eco $(DESIGN)_mu4 $(DESIGN)_mask; do \
	  for part in signoff own; do \
	    file=$(SIGNOFF_STATUS)/$$name.$$part; \
	    count=$$(cat $$file 2>/dev/null || echo 1); \
	    [ -f $$file ] || echo "signoff: $$name has no $$part result, its build stopped"; \
	    echo "signoff: $$name $$part, $$count failed"; \
	    failed=$$((failed + count)); \
	  done; \
	done; \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)

FORCE:
