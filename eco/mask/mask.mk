# Release 1.3: the hot-tile mask, a functional ECO on release 1.2's grade final database.
# The grade's RTL and the bench are copied to build/gandak_trg_mask/src and patched there, so
# that the grade's own files, the bench and release 1.0's sources stay as they are.

MASK_JSON := design_mask.json
MASK_DIR := build/$(DESIGN)_mask
MASK_SRC := $(MASK_DIR)/src
MASK_PATCHES := eco/mask/rtl.patch eco/mask/tb.patch
MASK_BASE := $(MU4_RTL) tb/gandak_trg_tb.sv
MASK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MASK_JSON))
MASK_SOURCES := $(MASK_SRC)/sources.done

MASK_SYNTH := $(MASK_DIR)/synth/$(DESIGN).v

# Each stage adds its time to the build's stage_times.txt.
mask_time = echo "$(1) $$(( $$(date +%s) - start )) s" >> $(MASK_DIR)/stage_times.txt

.PHONY: mask-src mask-synth

# Patched copies
mask-src: $(MASK_SOURCES)

$(MASK_SRC)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ $(MU4_JSON) $(MASK_JSON) $(MASK_BASE) $(MASK_PATCHES)

$(MASK_SOURCES): $(MASK_SRC)/inputs.sha256
	@rm -rf $(MASK_SRC)/rtl $(MASK_SRC)/tb
	@for file in $(MASK_BASE); do mkdir -p $(MASK_SRC)/$$(dirname $$file) && cp $$file $(MASK_SRC)/$$file; done
	@for patch in $(MASK_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -s -p1 -d $(MASK_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL with the grade's script: sign-off's files.synth. The ECO takes
# from it only the new registers and their cones.
mask-synth: $(MASK_SYNTH)

$(MASK_DIR)/synth/inputs.sha256: $(KIT_VIEWS) $(MASK_SOURCES) FORCE
	@scripts/stamp.sh $@ $(MASK_JSON) $(MASK_RTL) $(MU4_SETUP) $(call mu4_edits,synth) flow/gandak_trg/synth.tcl flow/gandak_trg/abc.script

$(MASK_SYNTH): $(MASK_DIR)/synth/inputs.sha256
	@echo "yosys: grade synth of the patched RTL > $(@D)/yosys.log"
	@start=$$(date +%s); GRADE_STAGE=synth STAGE_DIR=$(@D) BUILD_DIR=$(MASK_DIR) DESIGN_JSON=$(MASK_JSON) \
	  $(YOSYS) -l $(@D)/yosys.log -c flow/gandak_trg_mu4/stage.tcl > /dev/null || { tail -n 30 $(@D)/yosys.log; exit 1; }; \
	  $(call mask_time,synth)
	@cat $(@D)/cells.txt

# The patch on release 1.2's grade final database: new cells placed with every start cell
# locked, the changed nets routed again, fill and extraction
MASK_PATCH := $(MASK_DIR)/eco/patch.odb
MASK_CONES := $(MASK_DIR)/eco/cones.tcl

.PHONY: mask-patch
mask-patch: $(MASK_PATCH)

$(MASK_DIR)/eco/cones.sha256: $(MASK_SYNTH) FORCE
	@scripts/stamp.sh $@ $(MASK_SYNTH) scripts/mask_patch.py $(KIT_UPDATE)/sg13g2_stdcell_slow_1p08V_125C.lib

$(MASK_CONES): $(MASK_DIR)/eco/cones.sha256
	@mkdir -p $(@D)
	@python3 scripts/mask_patch.py $(MASK_SYNTH) $(KIT_UPDATE)/sg13g2_stdcell_slow_1p08V_125C.lib $@

$(MASK_DIR)/eco/patch.sha256: $(MU4_FINAL) $(MASK_CONES) FORCE
	@scripts/stamp.sh $@ $(MU4_FINAL) $(MU4_DIR)/place/scan_chains.txt $(MASK_CONES) $(MU4_SETUP) flow/lib/clock_tree.tcl eco/mask/patch.tcl

$(MASK_PATCH): $(MASK_DIR)/eco/patch.sha256
	@mkdir -p $(@D)
	@echo "openroad: eco/mask/patch.tcl > $(@D)/patch.log"
	@start=$$(date +%s); BUILD_DIR=$(MASK_DIR) MASK_START=$(MU4_FINAL) MASK_CHAINS=$(MU4_DIR)/place/scan_chains.txt \
	  timeout $(ROUTE_TIMEOUT) $(OPENROAD) eco/mask/patch.tcl > $(@D)/patch.log 2>&1 || { tail -n 30 $(@D)/patch.log; exit 1; }; \
	  $(call mask_time,patch)
	@grep '^eco:' $(@D)/patch.log | tail -n 6

# Repair rounds with new cells only: functional mode, scan shift, then functional mode again
MASK_START_CELLS := $(MASK_DIR)/eco/start_cells.txt
MASK_ROUND1 := $(MASK_DIR)/eco/round1.odb
MASK_ROUND2 := $(MASK_DIR)/eco/round2.odb
MASK_ECO := $(MASK_DIR)/eco/eco.odb
MASK_FINAL := $(MASK_DIR)/final/final.odb
MASK_GDS := $(MASK_DIR)/final/$(DESIGN).gds
MASK_CHAINS := $(MASK_DIR)/eco/scan_chains.txt

$(MASK_DIR)/eco/start_cells.sha256: $(MU4_FINAL) FORCE
	@scripts/stamp.sh $@ $(MU4_FINAL) eco/mask/start_cells.tcl

$(MASK_START_CELLS): $(MASK_DIR)/eco/start_cells.sha256
	@mkdir -p $(@D)
	@MASK_START=$(MU4_FINAL) MASK_OUT=$@ $(OPENROAD) eco/mask/start_cells.tcl > $(@D)/start_cells.log 2>&1 || { tail -n 30 $(@D)/start_cells.log; exit 1; }

# A repair round: database FROM to TO in MODE, log under eco/
define mask_round
	@echo "openroad: eco/mask/repair.tcl $(3) > $(MASK_DIR)/eco/$(notdir $(2)).log"
	@start=$$(date +%s); BUILD_DIR=$(MASK_DIR) MASK_FROM=$(1) MASK_TO=$(2) MASK_MODE=$(3) timeout $(ROUTE_TIMEOUT) \
	  $(OPENROAD) eco/mask/repair.tcl > $(MASK_DIR)/eco/$(notdir $(2)).log 2>&1 || { tail -n 30 $(MASK_DIR)/eco/$(notdir $(2)).log; exit 1; }; \
	  $(call mask_time,$(notdir $(2)))
	@grep '^eco:' $(MASK_DIR)/eco/$(notdir $(2)).log | tail -n 3
endef

.PHONY: mask-repair mask-final
mask-repair: $(MASK_ECO)

$(MASK_DIR)/eco/round1.sha256: $(MASK_PATCH) $(MASK_START_CELLS) FORCE
	@scripts/stamp.sh $@ $(MASK_PATCH) $(MASK_START_CELLS) $(MU4_SETUP) $(SDC) eco/mask/repair.tcl

$(MASK_ROUND1): $(MASK_DIR)/eco/round1.sha256
	$(call mask_round,eco/patch,eco/round1,func)

$(MASK_DIR)/eco/round2.sha256: $(MASK_ROUND1) FORCE
	@scripts/stamp.sh $@ $(MASK_ROUND1) $(MU4_SETUP) $(SDC) eco/mask/repair.tcl

$(MASK_ROUND2): $(MASK_DIR)/eco/round2.sha256
	$(call mask_round,eco/round1,eco/round2,shift)

$(MASK_DIR)/eco/eco.sha256: $(MASK_ROUND2) FORCE
	@scripts/stamp.sh $@ $(MASK_ROUND2) $(MU4_SETUP) $(SDC) eco/mask/repair.tcl

$(MASK_ECO): $(MASK_DIR)/eco/eco.sha256
	$(call mask_round,eco/round2,eco/eco,func)

# Final database, netlists, GDS and picture, by the frozen flow's finishing script
mask-final: $(MASK_GDS)

$(MASK_DIR)/final/inputs.sha256: $(MASK_ECO) FORCE
	@scripts/stamp.sh $@ $(MASK_ECO) $(SETUP) flow/gandak_trg/finish.tcl flow/gandak_trg/layout_image.py

$(MASK_FINAL): $(MASK_DIR)/final/inputs.sha256
	@mkdir -p $(@D)
	@echo "openroad: flow/gandak_trg/finish.tcl > $(@D)/finish.log"
	@start=$$(date +%s); BUILD_DIR=$(MASK_DIR) $(OPENROAD) flow/gandak_trg/finish.tcl > $(@D)/finish.log 2>&1 || \
	  { tail -n 30 $(@D)/finish.log; exit 1; }; $(call mask_time,finish)

$(MASK_GDS): $(MASK_FINAL)
	@test -f $@ || { echo "finish.tcl left no $@"; exit 1; }

# Project checks on release 1.3's netlists and final database, as on release 1.2's grade. The
# cell count holds the new synthesis to the grade's planned size.
MASK_OWN_OUT := build/own_checks/mask
MASK_POWER_TABLE ?= build/signoff/gandak_trg_mask_record/power/instances.tsv

.PHONY: own-checks-mask
own-checks-mask: $(MASK_GDS)
	@failed=0; \
	scripts/banned_cells.py $(MASK_SYNTH) $(MASK_DIR)/final/$(DESIGN).v $(MASK_FINAL) || failed=$$((failed + 1)); \
	scripts/cell_count.py $(MASK_SYNTH) --target $(MU4_PLANNED_CELLS) || failed=$$((failed + 1)); \
	scripts/utilization.tcl $(MASK_FINAL) -max $(OWN_UTILIZATION_MAX) || failed=$$((failed + 1)); \
	OWN_SETUP=flow/gandak_trg_mu4/setup.tcl OWN_OUT=$(MASK_OWN_OUT) scripts/clock_skew.tcl $(MASK_FINAL) -limit 0.3 || \
	  failed=$$((failed + 1)); \
	OWN_OUT=$(MASK_OWN_OUT) scripts/scan_shift.sh $(MASK_FINAL) $(MASK_CHAINS) || failed=$$((failed + 1)); \
	DESIGN_JSON=$(MASK_JSON) OWN_OUT=$(MASK_OWN_OUT) scripts/four_state.sh rtl || failed=$$((failed + 1)); \
	OWN_OUT=$(MASK_OWN_OUT) scripts/four_state.sh $(MASK_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	scripts/check_flop_resets.py $(MASK_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	scripts/final_cells.py $(MASK_DIR)/final/$(DESIGN).v --planned $(MU4_PLANNED_CELLS) || failed=$$((failed + 1)); \
	echo "power_groups: $(MASK_POWER_TABLE)"; \
	scripts/power_groups.py $(MASK_POWER_TABLE) $(MASK_DIR)/final/$(DESIGN).v --max-mw $(MU4_MAX_POWER_MW) || failed=$$((failed + 1)); \
	for slow in $(MASK_DIR)/eco/*.slow.spef; do \
	  views=$${slow%slow.spef}; \
	  echo "spef_corners: $${views}slow.spef, fast.spef and typ.spef"; \
	  scripts/spef_corners.py $${views}slow.spef $${views}fast.spef $${views}typ.spef || failed=$$((failed + 1)); \
	done; \
	mkdir -p $(MASK_OWN_OUT); \
	echo "fault scan_shift_start_chains: release 1.2's chain lengths on release 1.3's database"; \
	if OWN_OUT=$(MASK_OWN_OUT)/fault scripts/scan_shift.sh $(MASK_FINAL) $(MU4_DIR)/place/scan_chains.txt \
	    > $(MASK_OWN_OUT)/scan_shift_fault.log 2>&1; then \
	  echo "  the check passed"; failed=$$((failed + 1)); \
	else grep '^FAIL' $(MASK_OWN_OUT)/scan_shift_fault.log | head -n 3 | sed 's/^/  /'; fi; \
	echo "own checks on release 1.3's database: $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout pictures of release 1.3 with the cells that the ECO added (patch and repair rounds) in red
.PHONY: mask-image
mask-image: $(MASK_GDS) $(MASK_START_CELLS)
	@klayout -zz -r scripts/mask_image.py -rd gds=$(MASK_GDS) -rd def_file=$(MASK_DIR)/final/$(DESIGN).def \
	  -rd start_cells=$(MASK_START_CELLS) -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd image=runs/gandak_trg_mask.png -rd detail=runs/gandak_trg_mask_detail.png
