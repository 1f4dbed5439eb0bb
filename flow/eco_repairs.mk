# Release 1.3: capture restart, operation end and scan input window, as an ECO on
# release 1.2's final database

REPAIR_PATCHES = $(SPARE_PATCHES) $(sort $(wildcard eco/repairs/*.patch))
REPAIR_SOURCE = build/eco/repairs
REPAIR_DESIGN = eco/repairs/design.json
REPAIR_VARIANT = repairs
REPAIR_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(REPAIR_VARIANT)
REPAIR_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(REPAIR_VARIANT)_eco
REPAIR_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(REPAIR_VARIANT)_eco
REPAIR_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/acq_chip/$(REPAIR_VARIANT)_eco
REPAIR_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(REPAIR_DESIGN)'))['files']))"))
REPAIR_CONFIG = signoff/acq_chip_repairs.toml

.PHONY: repair-source repair-synth repair-unit

# Copy the design and apply the three patch sets in release order
# Only files whose content changed are replaced, so that a rebuilt checkout does not
# synthesize the copy again.
repair-source:
	rm -rf $(REPAIR_SOURCE).new
	mkdir -p $(REPAIR_SOURCE).new
	cp -r rtl tb model tests doc design.json $(REPAIR_SOURCE).new/
	for patch in $(REPAIR_PATCHES); do \
	  echo "repair-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(REPAIR_SOURCE).new < $$patch || exit 1; \
	done
	find $(REPAIR_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	mkdir -p $(REPAIR_SOURCE)
	changed=$$(rsync -rci --delete $(REPAIR_SOURCE).new/ $(REPAIR_SOURCE)/ | wc -l); \
	  rm -rf $(REPAIR_SOURCE).new; echo "repair-source: $$changed files of the patched copy renewed"

# Synthesize the patched RTL with the release's synthesis settings
repair-synth: repair-source views
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT) ACQ_SOURCE=$(CURDIR)/$(REPAIR_SOURCE) VERILOG_FILES="$(REPAIR_RTL)" \
	  $(REPAIR_SYNTH)/1_2_yosys.v

# Run the front-end and control unit benches on the patched RTL
repair-unit: repair-source
	status=0; \
	TOOLS_DIR=$(CURDIR)/tools BUILD_DIR=$(CURDIR)/build/repair_unit/front bash $(REPAIR_SOURCE)/tests/unit/front/run.sh || status=1; \
	RTL_DIR=$(CURDIR)/$(REPAIR_SOURCE)/rtl BUILD_DIR=$(CURDIR)/build/repair_unit/control bash $(REPAIR_SOURCE)/tests/unit/control/run.sh || status=1; \
	RTL_DIR=$(CURDIR)/$(REPAIR_SOURCE)/rtl BUILD_DIR=$(CURDIR)/build/repair_unit/control bash $(REPAIR_SOURCE)/tests/unit/control/run.sh icarus || status=1; \
	exit $$status

# Build the ECO on release 1.2's final database
REPAIR_START_ODB = $(SPARE_RESULTS)/6_final.odb
REPAIR_PATCH = $(REPAIR_RESULTS)/patch.tsv
REPAIR_MARGINS = ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.03
REPAIR_REVISION = 0x0103
REPAIR_SDC = constraints/acq_chip_flow.sdc constraints/acq_chip_scan_window.sdc

.PHONY: repair-eco repair-stages repair-patch repair-route repair-tail repair-repair repair-frozen

# Build release 1.2's database and the patched synthesis, then the ECO on them
repair-eco: spare-eco repair-synth
	$(MAKE) --no-print-directory repair-stages

repair-stages: repair-patch repair-route repair-tail

# Move REVISION's tie pins on a copy of the database, then derive the functional patch
# against it, so that the patch leaves the read multiplexers alone, and check the patch
# against the new netlist with other random states before any layout work
repair-patch:
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_REPORTS) $(REPAIR_LOGS)
	TRIAL_START=$(REPAIR_START_ODB) TRIAL_OUTPUT=$(REPAIR_RESULTS)/revision REVISION_VALUE=$(REPAIR_REVISION) \
	  openroad -no_init -exit flow/revision_patch.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_revision.log; \
	  test $${PIPESTATUS[0]} -eq 0
	DUMP_ODB=$(REPAIR_RESULTS)/revision/revision_patched.odb DUMP_FILE=$(REPAIR_RESULTS)/release.tsv \
	  openroad -no_init -exit flow/eco_dump.tcl
	python3 flow/eco_patch.py --new $(REPAIR_SYNTH)/1_2_yosys.v --dump $(REPAIR_RESULTS)/release.tsv \
	  --liberty $(EXPONENT_LIBS) --prefix eco_repair --match-base --match-support --width 1048576 --ignore "spare_*" --out $(REPAIR_PATCH) 2>&1 | tee $(REPAIR_LOGS)/6_0_patch.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 flow/eco_patch_check.py --new $(REPAIR_SYNTH)/1_2_yosys.v --dump $(REPAIR_RESULTS)/release.tsv \
	  --patch $(REPAIR_PATCH) --liberty $(EXPONENT_LIBS) --ignore "spare_*" --width 1048576 2>&1 | tee $(REPAIR_LOGS)/6_0_patch_check.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 flow/eco_register_clocks.py --new $(REPAIR_SYNTH)/1_2_yosys.v --patch $(REPAIR_PATCH) \
	  --dump $(REPAIR_RESULTS)/release.tsv --out $(REPAIR_RESULTS)/clocks.tsv

# Apply the patch and the scan input window, place, repair and route the touched nets
repair-route:
	cp $(REPAIR_SYNTH)/1_2_yosys.v $(SPARE_RESULTS)/mem.json $(SPARE_RESULTS)/clock_period.txt $(REPAIR_RESULTS)/
	ECO_PASS=repairs ECO_DB=$(REPAIR_START_ODB) ECO_OUTPUT=$(REPAIR_RESULTS) ECO_PATCH=$(REPAIR_PATCH) ECO_PREFIX=eco_repair \
	  ECO_CLOCKS=$(REPAIR_RESULTS)/clocks.tsv ECO_SDC="$(REPAIR_SDC)" REVISION_VALUE=$(REPAIR_REVISION) \
	  FLOW_REPORTS=$(REPAIR_REPORTS) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(REPAIR_MARGINS) \
	  FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_repairs.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_repairs.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The release's own tail: trunk widening and open nets, a last repair pass if the
# extraction shows negative slack, then the final views, seal ring and fill
define repair_trunk
	TRUNK_INPUT=$(1) TRUNK_OUTPUT=$(2) TRUNK_REPORTS=$(REPAIR_REPORTS) \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/trunk_widen.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_$(3).log; \
	  test $${PIPESTATUS[0]} -eq 0
	OPENS_ODB=$(2) openroad -no_init -exit flow/check_opens.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_$(3)_opens.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef
repair-tail:
	$(call repair_trunk,$(REPAIR_RESULTS)/6_1_repairs.odb,$(REPAIR_RESULTS)/6_1_trunk.odb,trunk)
	SLACK_ODB=$(REPAIR_RESULTS)/6_1_trunk.odb SLACK_SPEF=$(REPAIR_RESULTS)/trunk.spef SLACK_SDC="$(REPAIR_SDC)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_slack_check.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_slack.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 3 ]; then $(MAKE) --no-print-directory repair-repair || exit 1; \
	  elif [ $$status -eq 0 ]; then cp $(REPAIR_RESULTS)/6_1_trunk.odb $(REPAIR_RESULTS)/6_1_fill.odb; \
	  else exit 1; fi
	$(ORFS) FLOW_VARIANT=$(REPAIR_VARIANT)_eco do-6_report do-gds
	$(call seal_and_fill,$(REPAIR_RESULTS))
	for corner in slow fast; do \
	  FLOW_ODB=$(REPAIR_RESULTS)/6_final.odb FLOW_REPORTS=$(REPAIR_REPORTS) MODE=func STAGE=eco CORNER=$$corner \
	    $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/clock_report.tcl || exit 1; \
	done

# A last repair pass of the release's ECO script, then the trunk widening again
repair-repair:
	ECO_PASS=repairs_repair ECO_DB=$(REPAIR_RESULTS)/6_1_trunk.odb ECO_OUTPUT=$(REPAIR_RESULTS) FLOW_REPORTS=$(REPAIR_REPORTS) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules ECO_SDC="$(REPAIR_SDC)" \
	  $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS,$(name)="$$(sed -n 's/^export $(name) = //p' flow/config.mk)") \
	  $(ROUTING_LAYERS) openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(REPAIR_LOGS)/6_0_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call repair_trunk,$(REPAIR_RESULTS)/6_1_repairs_repair.odb,$(REPAIR_RESULTS)/6_1_fill.odb,trunk_repair)

# Write the [frozen] exceptions of the ECO configuration from the patch and the ECO's log
repair-frozen:
	python3 flow/eco_frozen.py --patch $(REPAIR_PATCH) --config $(REPAIR_CONFIG) \
	  --clock-buffer $$(sed -n 's/^eco repairs: clock buffers //p' $(REPAIR_LOGS)/6_0_repairs.log) \
	  --reason "The ECO adds {registers} flip-flops as new clock sinks (the capture start toggle with its synchronizers and copies, and the sequencer's clock enables, which no longer share a flip-flop with the busy bits), clocked from {buffers} leaf buffers of their own on their units' branches so that no leaf goes over the fanout limit of 8, and removes the {removed} gates of the old cones that no register reads once the changed inputs take their new cones."
