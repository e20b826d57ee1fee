# Late kit update by ECO on the frozen routed database

ECO_DIR := build/$(DESIGN)_eco
KIT_UPDATE := build/kit_update
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SOURCES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib) \
  $(KIT_PLATFORM)/setRC.tcl $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_VIEWS := $(KIT_UPDATE)/views.done
KIT_FILES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_UPDATE)/sg13g2_stdcell_$(corner).lib) \
  $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/IHP_rcx_patterns.rules
ECO_SETUP := eco/setup.tcl $(SETUP) $(SDC) $(KIT_FILES)
ECO_REPLACE := $(ECO_DIR)/eco/replace.odb
ECO_ROUND := $(ECO_DIR)/eco/round1.odb
ECO_DB := $(ECO_DIR)/eco/eco.odb
ECO_FINAL := $(ECO_DIR)/final/final.odb
ECO_GDS := $(ECO_DIR)/final/$(DESIGN).gds

.PHONY: kit-update kit-update-check kit-update-faults eco-replace eco-final

# Updated kit views
kit-update: $(KIT_VIEWS)

$(KIT_UPDATE)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ eco/kit_update.tcl $(KIT_SOURCES)

$(KIT_VIEWS): $(KIT_UPDATE)/inputs.sha256
	@tclsh eco/kit_update.tcl $(KIT_UPDATE)
	@tclsh eco/check_kit_update.tcl $(KIT_UPDATE)
	@touch $@

kit-update-check: $(KIT_VIEWS)
	@tclsh eco/check_kit_update.tcl $(KIT_UPDATE)

# Each case damages a copy of the views, and the check must fail on it.
KIT_FAULTS := build/own_checks/kit_faults
define kit_fault
	@rm -rf $(KIT_FAULTS)/$(1) && mkdir -p $(KIT_FAULTS) && cp -r $(KIT_UPDATE) $(KIT_FAULTS)/$(1)
	@$(2)
	@echo "fault $(1)"
	@if tclsh eco/check_kit_update.tcl $(KIT_FAULTS)/$(1) > $(KIT_FAULTS)/$(1).log 2>&1; then \
	    echo "  the check passed"; exit 1; fi; tail -n 2 $(KIT_FAULTS)/$(1).log | sed 's/^/  /'
endef

kit-update-faults: $(KIT_VIEWS)
	$(call kit_fault,metal1_unscaled,sed -i '0$(COMMA)/^\([0-9.]* 0 \)0.000146652 /s//\10.00013332 /' $(KIT_FAULTS)/metal1_unscaled/IHP_rcx_patterns.rules)
	$(call kit_fault,topmetal2_scaled,sed -i 's/^2 6.13143e-05 3.4642e-05 /2 6.74457e-05 3.81062e-05 /' $(KIT_FAULTS)/topmetal2_scaled/IHP_rcx_patterns.rules)
	$(call kit_fault,resistance_scaled,sed -i 's/-layer Metal3 -resistance 1.54329E-03/-layer Metal3 -resistance 1.69762E-03/' $(KIT_FAULTS)/resistance_scaled/setRC.tcl)
	$(call kit_fault,mux2_banned,sed -i '0$(COMMA)/cell (sg13g2_mux2_1) {/s//&\n    dont_use : true;/' $(KIT_FAULTS)/mux2_banned/sg13g2_stdcell_fast_1p32V_m40C.lib)
	$(call kit_fault,buf_1_allowed,sed -i '/cell (sg13g2_buf_1) {/{n;n;d}' $(KIT_FAULTS)/buf_1_allowed/sg13g2_stdcell_slow_1p08V_125C.lib)
	@echo "kit update faults: every case failed its check"

COMMA := ,

# Banned cells replaced on the frozen final database
define run_eco_stage
	@mkdir -p $(ECO_DIR)/eco
	@echo "openroad: $(1) > $(ECO_DIR)/eco/$(2).log, time-out $(ROUTE_TIMEOUT)"
	@{ BUILD_DIR=$(ECO_DIR) $(3) timeout $(ROUTE_TIMEOUT) $(OPENROAD) $(1); echo $$? > $(ECO_DIR)/eco/status; } 2>&1 | \
	  tee $(ECO_DIR)/eco/$(2).log | grep --line-buffered -E '^eco:|^\[ERROR'; \
	  [ "$$(cat $(ECO_DIR)/eco/status)" = 0 ] || { tail -n 30 $(ECO_DIR)/eco/$(2).log; exit 1; }
endef

eco-replace: $(ECO_REPLACE)

$(ECO_DIR)/eco/replace.sha256: $(FINAL) $(KIT_VIEWS) FORCE
	@scripts/stamp.sh $@ $(FINAL) $(ECO_SETUP) eco/replace.tcl

$(ECO_REPLACE): $(ECO_DIR)/eco/replace.sha256
	$(call run_eco_stage,eco/replace.tcl,replace,ECO_START=$(FINAL))

# Repair rounds at the new capacitance, each a session of its own as in the frozen flow
.PHONY: eco-repair
eco-repair: $(ECO_DB)

$(ECO_DIR)/eco/round1.sha256: $(ECO_REPLACE) FORCE
	@scripts/stamp.sh $@ $(ECO_REPLACE) $(ECO_SETUP) eco/repair.tcl

$(ECO_ROUND): $(ECO_DIR)/eco/round1.sha256
	$(call run_eco_stage,eco/repair.tcl,round1,ECO_FROM=eco/replace ECO_FROM_SPEF=eco/replace. ECO_TO=eco/round1)

$(ECO_DIR)/eco/eco.sha256: $(ECO_ROUND) FORCE
	@scripts/stamp.sh $@ $(ECO_ROUND) $(ECO_SETUP) eco/repair.tcl

$(ECO_DB): $(ECO_DIR)/eco/eco.sha256
	$(call run_eco_stage,eco/repair.tcl,eco,ECO_FROM=eco/round1 ECO_FROM_SPEF=eco/round1. ECO_TO=eco/eco)

# Final database, netlists, GDS and picture, by the frozen flow's own finishing script
eco-final: $(ECO_GDS)

$(ECO_DIR)/final/inputs.sha256: $(ECO_DB) FORCE
	@scripts/stamp.sh $@ $(ECO_DB) $(SETUP) flow/gandak_trg/finish.tcl flow/gandak_trg/layout_image.py

$(ECO_FINAL): $(ECO_DIR)/final/inputs.sha256
	@mkdir -p $(@D)
	@echo "openroad: flow/gandak_trg/finish.tcl > $(@D)/finish.log"
	@BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/gandak_trg/finish.tcl > $(@D)/finish.log 2>&1 || { tail -n 30 $(@D)/finish.log; exit 1; }

$(ECO_GDS): $(ECO_FINAL)
	@test -f $@ || { echo "finish.tcl left no $@"; exit 1; }

# Project checks on the ECO database
# The cell count stays on the synthesized netlist, which the ECO leaves as it is. Clock skew
# is timed with the updated views. eco_area fails on any banned instance left, on more than
# 5% of standard-cell area over the frozen database, and on a moved macro or pin.
.PHONY: own-checks-eco
own-checks-eco: $(ECO_FINAL)
	@failed=0; \
	scripts/cell_count.py $(OWN_NETLIST) || failed=$$((failed + 1)); \
	scripts/utilization.tcl $(ECO_FINAL) -max $(OWN_UTILIZATION_MAX) || failed=$$((failed + 1)); \
	OWN_SETUP=eco/setup.tcl OWN_OUT=build/own_checks/eco scripts/clock_skew.tcl $(ECO_FINAL) -limit 0.3 || failed=$$((failed + 1)); \
	scripts/eco_area.tcl $(FINAL) -after $(ECO_FINAL) -limit 5 || failed=$$((failed + 1)); \
	OWN_OUT=build/own_checks/eco scripts/scan_shift.sh $(ECO_FINAL) $(OWN_CHAINS) || failed=$$((failed + 1)); \
	OWN_OUT=build/own_checks/eco scripts/four_state.sh $(ECO_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	scripts/check_flop_resets.py $(ECO_DIR)/final/$(DESIGN).v || failed=$$((failed + 1)); \
	mkdir -p $(OWN_FAULTS); \
	echo "fault eco_area_frozen: the frozen database taken as the ECO's, with every banned cell left"; \
	if scripts/eco_area.tcl $(FINAL) -after $(FINAL) -limit 5 > $(OWN_FAULTS)/eco_area_frozen.log 2>&1; then \
	    echo "  the check passed"; failed=$$((failed + 1)); \
	else grep '^FAIL' $(OWN_FAULTS)/eco_area_frozen.log | sed 's/^/  /'; fi; \
	echo "own checks on the ECO database: $$failed failed"; \
	[ $$failed -eq 0 ]
