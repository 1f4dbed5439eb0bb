# Implementation targets

FLOW_THREADS ?= 8
ARRANGEMENT ?= columns
FLOW_VARIANT ?= final
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) ACQ_ARRANGEMENT=$(ARRANGEMENT) NUM_CORES=$(FLOW_THREADS)
ROUTING_LAYERS = $(shell sed -n 's/^export \(M[AI][NX]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)
OPENROAD_RUN = FLOW_REPORTS=$(FLOW_REPORTS) $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit
PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
LEGAL = $(FLOW_RESULTS)/3_5_place_dp.odb
REPAIRED = $(FLOW_RESULTS)/3_6_place_repair_timing.odb

# Copy the SRAM views
# Their A_DOUT pins carry a maximum capacitance of 6.4e-14 pF, a value in farads, which
# stops repair_design (RSZ-0169). The copies give 0.064 pF.
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS = $(foreach size,1024x64 512x64,$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
  $(FLOW_WORK)/views/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))

$(FLOW_WORK)/views/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Copy the SRAM LEFs
# check_antennas and repair_antennas count only the routed wire over an SRAM input's
# gate, not the SRAM's own metal up to it, which the LEF states as the pin's
# ANTENNAMAXAREACAR (up to 70 of the limit of 200). The copies scale each input's gate
# area by (200 - that ratio) / 200, so the routed wire gets only the rest of the limit.
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
VIEWS += $(foreach size,1024x64 512x64,$(FLOW_WORK)/views/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

$(FLOW_WORK)/views/%.lef: $(KIT_LEF)/%.lef $(KIT_LEF)/sg13g2_tech.lef flow/sram_antenna_lef.py
	mkdir -p $(dir $@)
	python3 flow/sram_antenna_lef.py $(KIT_LEF)/sg13g2_tech.lef $< $@

.PHONY: views synth floorplan place legal repaired placed-timing grt-check check-floorplan ci-placed ci-flow \
  cts route finish eco trunk-widen picture unit-picture

views: $(VIEWS)

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

# Place globally and stitch the scan chains
place: views
	$(ORFS) 3_3_place_gp

# Repair and legalize the placement
legal: place
	$(ORFS) 3_5_place_dp
	FLOW_ODB=$(LEGAL) FLOW_LEGAL=1 $(OPENROAD_RUN) flow/check_placed.tcl
	FLOW_ODB=$(LEGAL) FLOW_LEGAL=1 $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Repair setup at placement
repaired: legal
	$(ORFS) 3_6_place_repair_timing

placed-timing: repaired
	for mode in func bist; do \
	  FLOW_ODB=$(REPAIRED) MODE=$$mode $(OPENROAD_RUN) flow/placed_timing.tcl || exit 1; \
	done

# Route globally to judge congestion and timing with routed wires
grt-check: repaired
	FLOW_ODB=$(REPAIRED) $(OPENROAD_RUN) flow/grt_check.tcl

check-floorplan:
	FLOW_ODB=$(PLACED) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Check the constraints and the global placement
ci-placed: place
	for mode in func bist shift; do \
	  FLOW_ODB=$(PLACED) MODE=$$mode $(OPENROAD_RUN) flow/check_sdc.tcl || exit 1; \
	done
	FLOW_ODB=$(PLACED) $(OPENROAD_RUN) flow/check_placed.tcl
	FLOW_ODB=$(PLACED) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Legalize and check the grid and halos again
ci-flow: ci-placed legal

# Build the clock tree and repair timing at both corners
cts: repaired
	$(ORFS) cts
	for corner in slow fast; do \
	  FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb MODE=func STAGE=cts CORNER=$$corner $(OPENROAD_RUN) flow/clock_report.tcl || exit 1; \
	done

# Route globally and in detail, with antenna repair and fill cells
route: cts
	$(ORFS) route
	for corner in slow fast; do \
	  FLOW_ODB=$(FLOW_RESULTS)/5_route.odb MODE=func STAGE=route CORNER=$$corner $(OPENROAD_RUN) flow/clock_report.tcl || exit 1; \
	done

# Seal ring and fill in the design's top cell, after the last database edit
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
define seal_and_fill
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(1)/6_1_merged.gds -rd output=$(1)/6_2_sealed.gds
	klayout -b -r flow/fill.py -rd input=$(1)/6_2_sealed.gds -rd output=$(1)/6_final.gds
endef

# Write the final database, netlist, parasitics and GDS
finish: route
	$(ORFS) finish
	$(call seal_and_fill,$(FLOW_RESULTS))

# Repair the last setup, hold and slew misses on the routed database
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/acq_chip/$(ECO_VARIANT)
# Each later pass repairs what the reroute of the one before moved, on its extraction,
# and sees the clock trim's new drivers extracted; a third pass was added once the
# ECO reached bus nets (run closure-3), and a fourth, whose trial on run closure-3's
# third pass met setup (+0.048 ns against -0.077 ns after three).
define eco_pass
	ECO_PASS=$(1) ECO_DB=$(2) ECO_OUTPUT=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS,$(name)="$$(sed -n 's/^export $(name) = //p' flow/config.mk)") \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef
ECO_LAST = $(ECO_RESULTS)/6_1_eco4.odb
# ECO_START=2, 3 or 4 starts again at that pass, on the database that the pass before wrote.
ECO_START ?= 1
eco: finish
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/mem.json $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(if $(filter 1,$(ECO_START)),$(call eco_pass,eco1,$(FLOW_RESULTS)/6_final.odb))
	$(if $(filter 1 2,$(ECO_START)),$(call eco_pass,eco2,$(ECO_RESULTS)/6_1_eco1.odb))
	$(if $(filter 1 2 3,$(ECO_START)),$(call eco_pass,eco3,$(ECO_RESULTS)/6_1_eco2.odb))
	$(call eco_pass,eco4,$(ECO_RESULTS)/6_1_eco3.odb)
	TRUNK_INPUT=$(ECO_LAST) TRUNK_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb TRUNK_REPORTS=$(ECO_REPORTS) \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/trunk_widen.tcl 2>&1 | tee $(ECO_LOGS)/6_0_trunk.log; \
	  test $${PIPESTATUS[0]} -eq 0
	OPENS_ODB=$(ECO_RESULTS)/6_1_fill.odb openroad -no_init -exit flow/check_opens.tcl 2>&1 | tee $(ECO_LOGS)/6_0_opens.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call seal_and_fill,$(ECO_RESULTS))
	for corner in slow fast; do \
	  FLOW_ODB=$(ECO_RESULTS)/6_final.odb FLOW_REPORTS=$(ECO_REPORTS) MODE=func STAGE=eco CORNER=$$corner \
	    $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/clock_report.tcl || exit 1; \
	done

# Widen the clk_core trunk's pin accesses on the routed ECO database, alone
trunk-widen:
	TRUNK_INPUT=$(ECO_LAST) TRUNK_OUTPUT=$(ECO_RESULTS)/6_1_trunk.odb TRUNK_REPORTS=$(ECO_REPORTS) \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/trunk_widen.tcl

# Draw the final GDS for the run records
PICTURE_GDS ?= $(ECO_RESULTS)/6_final.gds
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(PICTURE_GDS) -rd png=runs/$(FLOW_VARIANT)_layout.png -rd width=800

# Draw the cells by unit and the core clock trunk from the routed database
UNIT_PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
UNIT_PICTURE_BOXES = build/picture/$(FLOW_VARIANT)_units.txt
UNIT_PICTURE_PNG ?= runs/$(FLOW_VARIANT)_units.png
unit-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(UNIT_PICTURE_ODB) PICTURE_DUMP=$(UNIT_PICTURE_BOXES) PICTURE_RUN=$(FLOW_VARIANT) \
	  openroad -threads 2 -no_init -exit scripts/unit_picture.tcl
	klayout -zz -r scripts/unit_picture.py -rd dump=$(UNIT_PICTURE_BOXES) -rd png=$(UNIT_PICTURE_PNG) -rd width=800
