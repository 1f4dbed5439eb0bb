# Metal-only REVISION trial on release 1.2

TRIAL_VARIANT = revision_trial
TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acq_chip/$(TRIAL_VARIANT)
TRIAL_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acq_chip/$(TRIAL_VARIANT)
TRIAL_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/acq_chip/$(TRIAL_VARIANT)
TRIAL_START_ODB = $(SPARE_RESULTS)/6_final.odb
TRIAL_REVISION = 0x0103
TRIAL_CONFIG = signoff/acq_chip_revision_trial.toml
TRIAL_SIMULATION = build/revision_trial/simulation
# The scratch route may use Metal2 to Metal4 only, so that the change takes six masks
# (Metal2 to Metal4, Via1 to Via3). On Metal2 and Metal3 alone the router left a spacing
# marker; with Metal5 it took one net up to Metal5 (eight masks).
TRIAL_ROUTING_LAYERS = MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4
TRIAL_MASKS = Metal2 Metal3 Metal4 Via1 Via2 Via3
# The router's result depends on its thread count, so the trial pins its own.
TRIAL_THREADS = 4
KIT_GDS_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: revision-trial revision-trial-signoff revision-trial-sim revision-trial-masks

# Build release 1.2 only when its database is missing
$(TRIAL_START_ODB):
	$(MAKE) --no-print-directory spare-eco

# Compare every net's wires with release 1.2's final database
define trial_compare
	COMPARE_BEFORE=$(TRIAL_START_ODB) COMPARE_AFTER=$(1) COMPARE_NETS=$(TRIAL_RESULTS)/touched_nets.txt \
	  COMPARE_REPORT=$(TRIAL_REPORTS)/$(2).tsv openroad -python -exit flow/revision_compare.py 2>&1 | tee $(TRIAL_LOGS)/$(2).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Move the REVISION tie pins, route the touched nets with every other wire held, then
# the release's tail: final views, GDS, seal ring and fill
revision-trial: $(TRIAL_START_ODB)
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS) $(TRIAL_LOGS)
	REVISION_VALUE=$(TRIAL_REVISION) TRIAL_START=$(TRIAL_START_ODB) TRIAL_OUTPUT=$(TRIAL_RESULTS) \
	  openroad -threads $(TRIAL_THREADS) -no_init -exit flow/revision_patch.tcl 2>&1 | tee $(TRIAL_LOGS)/6_0_patch.log; \
	  test $${PIPESTATUS[0]} -eq 0
	TRIAL_OUTPUT=$(TRIAL_RESULTS) $(TRIAL_ROUTING_LAYERS) \
	  openroad -threads $(TRIAL_THREADS) -no_init -exit flow/revision_route.tcl 2>&1 | tee $(TRIAL_LOGS)/6_0_route.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 flow/revision_splice.py splice --nets $(TRIAL_RESULTS)/touched_nets.txt \
	  --patched $(TRIAL_RESULTS)/revision_patched.def --routed $(TRIAL_RESULTS)/revision_routed.def \
	  --out $(TRIAL_RESULTS)/revision_spliced.def
	TRIAL_OUTPUT=$(TRIAL_RESULTS) openroad -no_init -exit flow/revision_wires.tcl 2>&1 | tee $(TRIAL_LOGS)/6_0_wires.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 flow/revision_splice.py verify --nets $(TRIAL_RESULTS)/touched_nets.txt \
	  --spliced $(TRIAL_RESULTS)/revision_spliced.def --written $(TRIAL_RESULTS)/revision_trial.def
	OPENS_ODB=$(TRIAL_RESULTS)/6_1_fill.odb openroad -no_init -exit flow/check_opens.tcl 2>&1 | tee $(TRIAL_LOGS)/6_0_opens.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call trial_compare,$(TRIAL_RESULTS)/6_1_fill.odb,compare_fill)
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) do-6_report do-gds
	$(call seal_and_fill,$(TRIAL_RESULTS))
	$(call trial_compare,$(TRIAL_RESULTS)/6_final.odb,compare_final)

# Sign-off of the layout only, and the project's stand-in for routing's top_layer
revision-trial-signoff:
	status=0; \
	signoff run $(TRIAL_CONFIG) -j $(SIGNOFF_THREADS) --only frozen,routing,drc,lvs --out build/signoff/revision_trial || status=1; \
	$(MAKE) -f signoff/scripts.mk check-top-layer check-revision FINAL_ODB=$(TRIAL_RESULTS)/6_final.odb \
	  REVISION_VALUE=$(TRIAL_REVISION) || status=1; \
	exit $$status

# Read REVISION on the trial netlist, and see the bench fail on release 1.2's
revision-trial-sim:
	REVISION_WORK=$(TRIAL_SIMULATION)/trial tests/revision_trial/run.sh $(TRIAL_RESULTS)/6_final.v $(TRIAL_REVISION)
	if REVISION_WORK=$(TRIAL_SIMULATION)/release tests/revision_trial/run.sh $(SPARE_RESULTS)/6_final.v $(TRIAL_REVISION); then \
	  echo "revision-trial-sim: FAIL, release 1.2's netlist reads $(TRIAL_REVISION) as well"; exit 1; \
	else \
	  echo "revision-trial-sim: release 1.2's netlist fails the bench, as expected"; \
	fi

# The masks that the trial changes: an XOR of release 1.2's GDS and the trial's, every layer
revision-trial-masks:
	python3 flow/revision_masks.py --before $(SPARE_RESULTS)/6_final.gds --after $(TRIAL_RESULTS)/6_final.gds \
	  --allowed "$(TRIAL_MASKS)" --map $(KIT_GDS_MAP) --xor $(TRIAL_REPORTS)/masks_xor.oas \
	  --threads $(TRIAL_THREADS) --report $(TRIAL_REPORTS)/masks.tsv
