# Release 1.2: spare cells and a metal-programmable REVISION, as an ECO on release 1.1's final database

SPARE_PATCHES = $(EXPONENT_PATCHES) $(sort $(wildcard eco/spare_cells/*.patch))
SPARE_SOURCE = build/eco/spare_cells
SPARE_DESIGN = eco/spare_cells/design.json
SPARE_VARIANT = spare_cells
SPARE_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(SPARE_VARIANT)
SPARE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(SPARE_VARIANT)_eco
SPARE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(SPARE_VARIANT)_eco
SPARE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/acq_chip/$(SPARE_VARIANT)_eco
SPARE_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SPARE_DESIGN)'))['files']))"))

.PHONY: spare-source spare-synth

# Copy the design and apply both patch sets, release 1.1's first
# Only files whose content changed are replaced, so that a rebuilt checkout does not
# synthesize the copy again.
spare-source:
	rm -rf $(SPARE_SOURCE).new
	mkdir -p $(SPARE_SOURCE).new
	cp -r rtl tb model tests doc design.json $(SPARE_SOURCE).new/
	for patch in $(SPARE_PATCHES); do \
	  echo "spare-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(SPARE_SOURCE).new < $$patch || exit 1; \
	done
	find $(SPARE_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	mkdir -p $(SPARE_SOURCE)
	changed=$$(rsync -rci --delete $(SPARE_SOURCE).new/ $(SPARE_SOURCE)/ | wc -l); \
	  rm -rf $(SPARE_SOURCE).new; echo "spare-source: $$changed files of the patched copy renewed"

# Synthesize the patched RTL with the release's synthesis settings
spare-synth: spare-source views
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) ACQ_SOURCE=$(CURDIR)/$(SPARE_SOURCE) VERILOG_FILES="$(SPARE_RTL)" \
	  $(SPARE_SYNTH)/1_2_yosys.v

# Build the ECO on release 1.1's final database
SPARE_START_ODB = $(EXPONENT_RESULTS)/6_final.odb
SPARE_MARGINS = ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.02
REVISION_VALUE = 0x0102

.PHONY: spare-eco spare-stages spare-route spare-tail spare-repair spare-frozen

# Build release 1.1's database and the patched synthesis, then the ECO on them
spare-eco: exponent-eco spare-synth
	$(MAKE) --no-print-directory spare-stages

spare-stages: spare-route spare-tail

# Patch REVISION, add the spare clusters, repair and route the touched nets
spare-route:
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_LOGS)
	cp $(SPARE_SYNTH)/1_2_yosys.v $(EXPONENT_RESULTS)/mem.json $(EXPONENT_RESULTS)/clock_period.txt $(SPARE_RESULTS)/
	ECO_PASS=spare ECO_DB=$(SPARE_START_ODB) ECO_OUTPUT=$(SPARE_RESULTS) REVISION_VALUE=$(REVISION_VALUE) \
	  FLOW_REPORTS=$(SPARE_REPORTS) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(SPARE_MARGINS) \
	  FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_spare_cells.tcl 2>&1 | tee $(SPARE_LOGS)/6_0_spare.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The release's own tail: trunk widening and open nets, a last repair pass if the
# extraction shows negative slack, then the final views, seal ring and fill
define spare_trunk
	TRUNK_INPUT=$(1) TRUNK_OUTPUT=$(2) TRUNK_REPORTS=$(SPARE_REPORTS) \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/trunk_widen.tcl 2>&1 | tee $(SPARE_LOGS)/6_0_$(3).log; \
	  test $${PIPESTATUS[0]} -eq 0
	OPENS_ODB=$(2) openroad -no_init -exit flow/check_opens.tcl 2>&1 | tee $(SPARE_LOGS)/6_0_$(3)_opens.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef
spare-tail:
	$(call spare_trunk,$(SPARE_RESULTS)/6_1_spare.odb,$(SPARE_RESULTS)/6_1_trunk.odb,trunk)
	SLACK_ODB=$(SPARE_RESULTS)/6_1_trunk.odb SLACK_SPEF=$(SPARE_RESULTS)/trunk.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_slack_check.tcl 2>&1 | tee $(SPARE_LOGS)/6_0_slack.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 3 ]; then $(MAKE) --no-print-directory spare-repair || exit 1; \
	  elif [ $$status -eq 0 ]; then cp $(SPARE_RESULTS)/6_1_trunk.odb $(SPARE_RESULTS)/6_1_fill.odb; \
	  else exit 1; fi
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT)_eco do-6_report do-gds
	$(call seal_and_fill,$(SPARE_RESULTS))
	for corner in slow fast; do \
	  FLOW_ODB=$(SPARE_RESULTS)/6_final.odb FLOW_REPORTS=$(SPARE_REPORTS) MODE=func STAGE=eco CORNER=$$corner \
	    $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/clock_report.tcl || exit 1; \
	done

# A last repair pass of the release's ECO script, then the trunk widening again
spare-repair:
	ECO_PASS=spare_repair ECO_DB=$(SPARE_RESULTS)/6_1_trunk.odb ECO_OUTPUT=$(SPARE_RESULTS) FLOW_REPORTS=$(SPARE_REPORTS) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS,$(name)="$$(sed -n 's/^export $(name) = //p' flow/config.mk)") \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(SPARE_LOGS)/6_0_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call spare_trunk,$(SPARE_RESULTS)/6_1_spare_repair.odb,$(SPARE_RESULTS)/6_1_fill.odb,trunk_repair)

# Write the [frozen] exceptions of the ECO configuration from the ECO's log
spare-frozen:
	python3 flow/spare_frozen.py --log $(SPARE_LOGS)/6_0_spare.log --config $(SPARE_CONFIG)
