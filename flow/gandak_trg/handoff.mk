# Gandak-TRG hand-off views and reports of release 1.0 (frozen and ECO), of the faster grade and
# of release 1.3

HANDOFF_DIR := build/handoff
HANDOFF_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# Each session takes four threads, and two run side by side.
HANDOFF_JOBS ?= 2

# Frozen database and the kit's views
HANDOFF_FROZEN_ODB ?= build/gandak_trg/final/final.odb
HANDOFF_FROZEN_GDS ?= build/gandak_trg/final/gandak_trg.gds
HANDOFF_FROZEN_LIB_slow ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_FROZEN_LIB_typ ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_FROZEN_LIB_fast ?= $(HANDOFF_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_FROZEN_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ECO database and the updated kit views
# The update changes the standard cells and the extraction rules. The SRAM views stay the kit's.
HANDOFF_ECO_ODB ?= build/gandak_trg_eco/final/final.odb
HANDOFF_ECO_GDS ?= build/gandak_trg_eco/final/gandak_trg.gds
HANDOFF_ECO_LIB_slow ?= build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_ECO_LIB_typ ?= build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_ECO_LIB_fast ?= build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_ECO_RULES ?= build/kit_update/IHP_rcx_patterns.rules

# Faster grade, built on the updated kit views
HANDOFF_MU4_ODB ?= build/gandak_trg_mu4/final/final.odb
HANDOFF_MU4_GDS ?= build/gandak_trg_mu4/final/gandak_trg.gds
HANDOFF_MU4_LIB_slow ?= $(HANDOFF_ECO_LIB_slow)
HANDOFF_MU4_LIB_typ ?= $(HANDOFF_ECO_LIB_typ)
HANDOFF_MU4_LIB_fast ?= $(HANDOFF_ECO_LIB_fast)
HANDOFF_MU4_RULES ?= $(HANDOFF_ECO_RULES)

# Release 1.3, the hot-tile mask on the faster grade
HANDOFF_MASK_ODB ?= build/gandak_trg_mask/final/final.odb
HANDOFF_MASK_GDS ?= build/gandak_trg_mask/final/gandak_trg.gds
HANDOFF_MASK_LIB_slow ?= $(HANDOFF_ECO_LIB_slow)
HANDOFF_MASK_LIB_typ ?= $(HANDOFF_ECO_LIB_typ)
HANDOFF_MASK_LIB_fast ?= $(HANDOFF_ECO_LIB_fast)
HANDOFF_MASK_RULES ?= $(HANDOFF_ECO_RULES)

.PHONY: handoff handoff-frozen handoff-eco handoff-mu4 handoff-mask handoff-views pins-doc pins-check

# One database at a time, each in a make of its own with the database's files
handoff_variables = HANDOFF_NAME=$(1) HANDOFF_ODB=$(HANDOFF_$(2)_ODB) HANDOFF_GDS=$(HANDOFF_$(2)_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(corner)=$(HANDOFF_$(2)_LIB_$(corner))) \
  HANDOFF_RULES=$(HANDOFF_$(2)_RULES)

handoff:
	@$(MAKE) --no-print-directory handoff-frozen
	@$(MAKE) --no-print-directory handoff-eco
	@$(MAKE) --no-print-directory handoff-mu4
	@$(MAKE) --no-print-directory handoff-mask

handoff-frozen:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views $(call handoff_variables,frozen,FROZEN)

handoff-eco:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views $(call handoff_variables,eco,ECO)

handoff-mu4:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views $(call handoff_variables,mu4,MU4)

handoff-mask:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views $(call handoff_variables,mask,MASK)

ifdef HANDOFF_NAME
HANDOFF_OUT := $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_REPORTS := $(HANDOFF_OUT)/reports
HANDOFF_STAMP := $(HANDOFF_WORK)/inputs.sha256
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$(corner)))
HANDOFF_SRAM_LIBS := $(wildcard $(HANDOFF_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib)
HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*.tcl)

# Runs a session with the database's files and its log, and shows the end of the log when it fails.
define run_handoff
	@mkdir -p $(HANDOFF_WORK)
	@echo "openroad: $(1) $(3) > $(HANDOFF_WORK)/$(2).log"
	@HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) \
	  BUILD_DIR=$(HANDOFF_WORK) $(3) $(OPENROAD) -threads 4 $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# Inputs
$(HANDOFF_STAMP): $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_LIBS) $(HANDOFF_RULES) FORCE
	@scripts/stamp.sh $@ $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_LIBS) $(HANDOFF_SRAM_LIBS) \
	  $(HANDOFF_RULES) $(SETUP) $(SDC) signoff/$(DESIGN).power.toml $(HANDOFF_SCRIPTS)

# Layout, abstract, netlist and parasitics
HANDOFF_VIEWS := $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).spef)

$(HANDOFF_OUT)/$(DESIGN).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_VIEWS) &: $(HANDOFF_STAMP)
	$(call run_handoff,scripts/handoff/views.tcl,views)

# Timing at each corner in each mode, with the timing models and the SDC
define handoff_timing
HANDOFF_TIMING_$(1)_$(2) := $(addprefix $(HANDOFF_REPORTS)/,summary_$(1)_$(2).txt setup_$(1)_$(2).txt hold_$(1)_$(2).txt) \
  $(if $(filter slow,$(2)),$(HANDOFF_OUT)/$(DESIGN).$(1).sdc)
HANDOFF_TIMING += $$(HANDOFF_TIMING_$(1)_$(2))

$$(HANDOFF_TIMING_$(1)_$(2)) &: $(HANDOFF_VIEWS)
	$$(call run_handoff,scripts/handoff/timing.tcl,timing_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(HANDOFF_LIB_$(2)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# Timing models of the functional mode, each in a session of its own
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).lib)

$(HANDOFF_OUT)/$(DESIGN)_%.lib: $(HANDOFF_VIEWS)
	$(call run_handoff,scripts/handoff/model.tcl,model_$*,HANDOFF_MODEL=1 HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_LIBERTY=$(HANDOFF_LIB_$*))

HANDOFF_SUMMARIES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/summary_$(mode)_$(corner).txt))

$(HANDOFF_REPORTS)/timing.txt: $(HANDOFF_SUMMARIES)
	@{ echo "# Worst slack in ns of $(HANDOFF_ODB), extracted parasitics of each corner"; \
	  printf '%-6s %-5s %8s %10s %8s %10s %8s\n' mode corner setup setup_tns hold hold_tns crossing_hold; cat $^; } > $@

# Static IR drop at the typical corner
HANDOFF_IR := $(addprefix $(HANDOFF_REPORTS)/,ir_VDD.txt ir_VSS.txt power_typ.txt)

$(HANDOFF_IR) &: $(HANDOFF_VIEWS)
	$(call run_handoff,scripts/handoff/ir.tcl,ir,HANDOFF_MODE=func HANDOFF_CORNER=typ HANDOFF_LIBERTY=$(HANDOFF_LIB_typ))

handoff-views: $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(HANDOFF_MODELS) $(HANDOFF_REPORTS)/timing.txt $(HANDOFF_IR)
	@cat $(HANDOFF_REPORTS)/timing.txt
	@grep -h -E '^(Net|Worstcase IR drop|Percentage drop)' $(HANDOFF_REPORTS)/ir_VDD.txt $(HANDOFF_REPORTS)/ir_VSS.txt
	@echo "handoff: $(HANDOFF_NAME) database $(HANDOFF_ODB) in $(HANDOFF_OUT)"
endif

# Pin orders for the neighbours
# pins-doc writes the committed files from the frozen database. pins-check writes them again
# from the frozen, ECO and grade databases and fails where any differs. The other databases'
# files differ from the committed ones only in the first line, which names the database.
PINS_EDGES := north south west
PINS_COMMITTED ?= doc/pins
PINS_BUILD := $(HANDOFF_DIR)/pins

pins-doc: $(HANDOFF_FROZEN_ODB)
	@mkdir -p $(PINS_BUILD)
	@PINS_DB=$(HANDOFF_FROZEN_ODB) PINS_DIR=doc/pins $(OPENROAD) scripts/pin_order.tcl > $(PINS_BUILD)/pins_doc.log 2>&1 || \
	  { tail -n 30 $(PINS_BUILD)/pins_doc.log; exit 1; }
	@grep '^pins:' $(PINS_BUILD)/pins_doc.log

PINS_DATABASES ?= frozen eco mu4 mask

pins-check: $(foreach name,$(PINS_DATABASES),$(HANDOFF_$(shell echo $(name) | tr a-z A-Z)_ODB))
	@rm -rf $(addprefix $(PINS_BUILD)/,$(PINS_DATABASES))
	@mkdir -p $(PINS_BUILD)
	@for name in $(PINS_DATABASES); do \
	  database=$$(case $$name in frozen) echo $(HANDOFF_FROZEN_ODB);; eco) echo $(HANDOFF_ECO_ODB);; mu4) echo $(HANDOFF_MU4_ODB);; mask) echo $(HANDOFF_MASK_ODB);; esac); \
	  PINS_DB=$$database PINS_DIR=$(PINS_BUILD)/$$name $(OPENROAD) scripts/pin_order.tcl > $(PINS_BUILD)/$$name.log 2>&1 || \
	    { tail -n 30 $(PINS_BUILD)/$$name.log; echo "FAIL pins-check: no pin order from $$database"; exit 1; }; \
	done
	@failed=0; \
	for name in $(PINS_DATABASES); do \
	  edges=$$(cd $(PINS_BUILD)/$$name && ls *.txt | sed 's/\.txt$$//' | sort | tr '\n' ' '); \
	  if [ "$$edges" != "$$(echo $(PINS_EDGES) | tr ' ' '\n' | sort | tr '\n' ' ')" ]; then \
	    echo "FAIL pins-check: the $$name database has pins on the edges $$edges"; failed=$$((failed + 1)); \
	  fi; \
	  for edge in $(PINS_EDGES); do \
	    committed=$(PINS_COMMITTED)/$$edge.txt; written=$(PINS_BUILD)/$$name/$$edge.txt; \
	    if [ ! -f $$committed ] || [ ! -f $$written ]; then \
	      echo "FAIL pins-check: $$committed or $$written is missing"; failed=$$((failed + 1)); continue; \
	    fi; \
	    if [ $$name = frozen ]; then first=1; else first=2; fi; \
	    if ! diff <(tail -n +$$first $$committed) <(tail -n +$$first $$written) > $(PINS_BUILD)/$$name.$$edge.diff; then \
	      echo "FAIL pins-check: $$written differs from $$committed"; head -n 6 $(PINS_BUILD)/$$name.$$edge.diff; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "PASS pins-check: $(PINS_EDGES) of the databases $(PINS_DATABASES) match $(PINS_COMMITTED)"; \
	[ $$failed -eq 0 ]
