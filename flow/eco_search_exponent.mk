# Release 1.1: search exponent ECO on the final database of release 1.0

EXPONENT_PATCHES = $(sort $(wildcard eco/search_exponent/*.patch))
EXPONENT_SOURCE = build/eco/search_exponent
EXPONENT_VARIANT = search_exponent
EXPONENT_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(EXPONENT_VARIANT)
EXPONENT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(EXPONENT_VARIANT)_eco
EXPONENT_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(EXPONENT_VARIANT)_eco
EXPONENT_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/acq_chip/$(EXPONENT_VARIANT)_eco

.PHONY: eco-source eco-synth

# Copy the design and apply the patch set
# Only files whose content changed are replaced, so that a rebuilt checkout does not
# synthesize the copy again.
eco-source:
	rm -rf $(EXPONENT_SOURCE).new
	mkdir -p $(EXPONENT_SOURCE).new
	cp -r rtl tb model tests design.json $(EXPONENT_SOURCE).new/
	for patch in $(EXPONENT_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(EXPONENT_SOURCE).new < $$patch || exit 1; \
	done
	find $(EXPONENT_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	mkdir -p $(EXPONENT_SOURCE)
	changed=$$(rsync -rci --delete $(EXPONENT_SOURCE).new/ $(EXPONENT_SOURCE)/ | wc -l); \
	  rm -rf $(EXPONENT_SOURCE).new; echo "eco-source: $$changed files of the patched copy renewed"

# Synthesize the patched RTL with the release's synthesis settings
eco-synth: eco-source views
	$(ORFS) FLOW_VARIANT=$(EXPONENT_VARIANT) ACQ_SOURCE=$(CURDIR)/$(EXPONENT_SOURCE) \
	  $(EXPONENT_SYNTH)/1_2_yosys.v

# Derive the patch from the synthesized netlist and the release's final database
RELEASE_ODB = $(ECO_RESULTS)/6_final.odb
EXPONENT_PATCH = $(EXPONENT_RESULTS)/patch.tsv
EXPONENT_LIBS = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FLOW_WORK)/views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_WORK)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EXPONENT_MARGINS = ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.02

.PHONY: exponent-eco exponent-stages exponent-patch exponent-route exponent-tail exponent-repair exponent-frozen

# Build release 1.0's database and the patched synthesis, then the ECO on them
exponent-eco: eco eco-synth
	$(MAKE) --no-print-directory exponent-stages

exponent-stages: exponent-patch exponent-route exponent-tail

exponent-patch:
	mkdir -p $(EXPONENT_RESULTS) $(EXPONENT_REPORTS) $(EXPONENT_LOGS)
	DUMP_ODB=$(RELEASE_ODB) DUMP_FILE=$(EXPONENT_RESULTS)/release.tsv openroad -no_init -exit flow/eco_dump.tcl
	python3 flow/eco_patch.py --new $(EXPONENT_SYNTH)/1_2_yosys.v --dump $(EXPONENT_RESULTS)/release.tsv \
	  --liberty $(EXPONENT_LIBS) --prefix eco_exponent --out $(EXPONENT_PATCH) 2>&1 | tee $(EXPONENT_LOGS)/6_0_patch.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Apply the patch, place, repair and route the touched nets
exponent-route:
	cp $(EXPONENT_SYNTH)/1_2_yosys.v $(ECO_RESULTS)/mem.json $(ECO_RESULTS)/clock_period.txt $(EXPONENT_RESULTS)/
	ECO_PASS=exponent ECO_DB=$(RELEASE_ODB) ECO_OUTPUT=$(EXPONENT_RESULTS) ECO_PATCH=$(EXPONENT_PATCH) ECO_PREFIX=eco_exponent \
	  FLOW_REPORTS=$(EXPONENT_REPORTS) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(EXPONENT_MARGINS) \
	  FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_search_exponent.tcl 2>&1 | tee $(EXPONENT_LOGS)/6_0_exponent.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The release's own tail: trunk widening and open nets, a last repair pass if the
# extraction shows negative slack, then the final views, seal ring and fill
define exponent_trunk
	TRUNK_INPUT=$(1) TRUNK_OUTPUT=$(2) TRUNK_REPORTS=$(EXPONENT_REPORTS) \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/trunk_widen.tcl 2>&1 | tee $(EXPONENT_LOGS)/6_0_$(3).log; \
	  test $${PIPESTATUS[0]} -eq 0
	OPENS_ODB=$(2) openroad -no_init -exit flow/check_opens.tcl 2>&1 | tee $(EXPONENT_LOGS)/6_0_$(3)_opens.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef
exponent-tail:
	$(call exponent_trunk,$(EXPONENT_RESULTS)/6_1_exponent.odb,$(EXPONENT_RESULTS)/6_1_trunk.odb,trunk)
	SLACK_ODB=$(EXPONENT_RESULTS)/6_1_trunk.odb SLACK_SPEF=$(EXPONENT_RESULTS)/trunk.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_slack_check.tcl 2>&1 | tee $(EXPONENT_LOGS)/6_0_slack.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 3 ]; then $(MAKE) --no-print-directory exponent-repair || exit 1; \
	  elif [ $$status -eq 0 ]; then cp $(EXPONENT_RESULTS)/6_1_trunk.odb $(EXPONENT_RESULTS)/6_1_fill.odb; \
	  else exit 1; fi
	$(ORFS) FLOW_VARIANT=$(EXPONENT_VARIANT)_eco do-6_report do-gds
	$(call seal_and_fill,$(EXPONENT_RESULTS))
	for corner in slow fast; do \
	  FLOW_ODB=$(EXPONENT_RESULTS)/6_final.odb FLOW_REPORTS=$(EXPONENT_REPORTS) MODE=func STAGE=eco CORNER=$$corner \
	    $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/clock_report.tcl || exit 1; \
	done

# A last repair pass of the release's ECO script, then the trunk widening again
exponent-repair:
	ECO_PASS=exponent_repair ECO_DB=$(EXPONENT_RESULTS)/6_1_trunk.odb ECO_OUTPUT=$(EXPONENT_RESULTS) FLOW_REPORTS=$(EXPONENT_REPORTS) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS,$(name)="$$(sed -n 's/^export $(name) = //p' flow/config.mk)") \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(EXPONENT_LOGS)/6_0_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call exponent_trunk,$(EXPONENT_RESULTS)/6_1_exponent_repair.odb,$(EXPONENT_RESULTS)/6_1_fill.odb,trunk_repair)

# Write the [frozen] exceptions of the ECO configuration from the patch
exponent-frozen:
	python3 flow/eco_frozen.py --patch $(EXPONENT_PATCH) --clock-buffer eco_exponent_clock --config $(ECO_CONFIG)
