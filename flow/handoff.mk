# Hand-off views

# Release 1.3: the repair ECO's database, its sign-off run and its mode constraints
HANDOFF_RESULTS ?= $(or $(REPAIR_RESULTS),build/flow/results/ihp-sg13g2/acq_chip/repairs_eco)
HANDOFF_SIGNOFF ?= build/signoff/acq_chip_repairs
HANDOFF_SDC_func = constraints/acq_chip_func.sdc constraints/acq_chip_scan_window.sdc
HANDOFF_SDC_bist = constraints/acq_chip_bist.sdc constraints/acq_chip_scan_window.sdc
HANDOFF_SDC_shift = constraints/acq_chip_shift.sdc constraints/acq_chip_scan_window.sdc constraints/acq_chip_shift_window.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= $(or $(FLOW_VARIANT),final)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift
HANDOFF_WORK = $(HANDOFF_DIR)/work

# Libraries of each corner, as the sign-off configuration lists them
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
HANDOFF_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LIBS_slow_1p08V_125C = $(HANDOFF_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_IO)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/$(sram)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ_1p20V_25C = $(HANDOFF_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(HANDOFF_IO)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/$(sram)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast_1p32V_m40C = $(HANDOFF_KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_IO)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/$(sram)_fast_1p32V_m55C.lib)
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_init -exit

.PHONY: handoff handoff-check pad-list

# Copy the SPEF of one corner and write its timing model
define handoff_corner
	cp $(HANDOFF_SIGNOFF)/parasitics/$(1).spef $(HANDOFF_DIR)/acq_chip_$(1).spef
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/acq_chip_$(1).spef HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/acq_chip_func_model.sdc \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/acq_chip_$(1).lib $(HANDOFF_OPENROAD) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	grep '^handoff_model' $(HANDOFF_WORK)/model_$(1).log

endef

# Write every view and the manifest
handoff:
	rm -rf $(HANDOFF_DIR)/acq_chip* $(HANDOFF_DIR)/manifest.csv $(HANDOFF_WORK) $(HANDOFF_DIR)/check
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/acq_chip.gds
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_IN="$(HANDOFF_SDC_$(mode))" HANDOFF_SDC_OUT=$(HANDOFF_DIR)/acq_chip_$(mode).sdc \
	  tclsh flow/handoff_sdc.tcl || exit 1;)
	HANDOFF_SDC_IN="$(HANDOFF_SDC_func)" HANDOFF_SDC_OUT=$(HANDOFF_WORK)/acq_chip_func_model.sdc HANDOFF_NO_DRIVER=1 \
	  tclsh flow/handoff_sdc.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	PAD_LIST_ODB=$(HANDOFF_RESULTS)/6_final.odb PAD_LIST_IR=$(HANDOFF_SIGNOFF) PAD_LIST_RUN=$(HANDOFF_RUN) \
	  PAD_LIST_CSV=$(HANDOFF_DIR)/acq_chip_pads.csv $(HANDOFF_OPENROAD) scripts/pad_list.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" tclsh flow/handoff_manifest.tcl

# Load each view as its user would
handoff-check:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))") \
	  bash scripts/handoff_load.sh

# Write the committed pad list from the final database
pad-list:
	PAD_LIST_ODB=$(HANDOFF_RESULTS)/6_final.odb PAD_LIST_IR=$(HANDOFF_SIGNOFF) PAD_LIST_RUN=$(HANDOFF_RUN) \
	  PAD_LIST_CSV=runs/pad_list.csv $(HANDOFF_OPENROAD) scripts/pad_list.tcl
