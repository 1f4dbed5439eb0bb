# Project checks beside sign-off

# Inputs from the flow and the sign-off run
CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/acq_chip/$(or $(FLOW_VARIANT),final_eco)
SIGNOFF_RUN ?= build/signoff/acq_chip
FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FINAL_GDS ?= $(CHECK_RESULTS)/6_final.gds
SIGNOFF_SPEF ?= $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
CHECK_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS ?= $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHECK_KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECK_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FUNC_SDC ?= constraints/acq_chip_func.sdc
CHECK_OPENROAD = openroad -threads 2 -no_init -exit

# Spare flip-flops that the flip-flop counts leave out by name
SPARE_FLOPS ?= 0

# Supply electromigration over one or more sign-off runs
EM_RUNS ?= $(SIGNOFF_RUN)
EM_SCALE ?= 1.25
EM_TECH_LEF ?= $(CHECK_KIT)/lef/sg13g2_tech.lef

# Core utilization, held to its band once the core is frozen
UTILIZATION_FROZEN ?= 1
UTILIZATION_HALO ?= $(shell sed -n 's/^export ACQ_HALO *?*= *//p' flow/config.mk)

# Sources and bench as the design description lists them
DESIGN_JSON ?= design.json
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
RTL_FILES ?= $(call design_list,["files"])
BENCH_FILES ?= $(call design_list,["bench"]["files"])

PROJECT_CHECKS = check-em check-trunk check-clock check-idle-power power-windows check-utilization \
  check-top-layer scan-shift-sim reset-xcheck bist-netlist
# The two KLayout checks take half an hour or more and run beside the others
PROJECT_CHECKS_BESIDE = check-antenna-strict check-pad-drc
CHECK_LOGS = build/scripts/logs

.PHONY: project-checks $(PROJECT_CHECKS) $(PROJECT_CHECKS_BESIDE) check-spares check-revision

# Checks of a later release, which that release names on the command line
RELEASE_CHECKS ?=

check-em:
	EM_ODB=$(FINAL_ODB) EM_TECH_LEF=$(EM_TECH_LEF) EM_RUNS="$(EM_RUNS)" EM_SCALE=$(EM_SCALE) \
	  $(CHECK_OPENROAD) signoff/scripts/check_em.tcl

check-trunk:
	TRUNK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) signoff/scripts/check_trunk.tcl

check-clock:
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_LIBS="$(SLOW_LIBS)" SPARE_FLOPS=$(SPARE_FLOPS) \
	  $(CHECK_OPENROAD) signoff/scripts/check_clock.tcl

check-idle-power:
	BENCH_FILES="$(BENCH_FILES)" RTL_FILES="$(RTL_FILES)" POWER_NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(SIGNOFF_SPEF) POWER_SDC=$(FUNC_SDC) \
	  POWER_LIBS="$(SLOW_LIBS)" signoff/scripts/check_idle_power.sh

# Signal wiring above Metal5, where sign-off's routing check counts the bond pads
check-top-layer:
	TOP_LAYER_ODB=$(FINAL_ODB) TOP_LAYER_PORTS=44 $(CHECK_OPENROAD) signoff/scripts/check_top_layer.tcl

# Antennas on the GDS, with the SRAMs' own wiring and a diode or driver counted only
# from the metal that joins it, where sign-off's antenna check reads the routed wires alone
check-antenna-strict:
	ANTENNA_WORK=build/scripts/antenna_strict signoff/scripts/antenna_strict.sh $(FINAL_GDS) acq_chip

# The kit's main deck and extra rules on the pad ring, where sign-off's DRC reads no cut
# inside a pad and leaves the extra rules out
check-pad-drc:
	PAD_DRC_WORK=build/scripts/pad_drc signoff/scripts/pad_drc.sh $(FINAL_GDS)

# Power, static drop and supply EM in every power window of the bench
power-windows:
	BENCH_FILES="$(BENCH_FILES)" RTL_FILES="$(RTL_FILES)" POWER_NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(SIGNOFF_SPEF) \
	  POWER_SDC=$(FUNC_SDC) POWER_LIBS="$(SLOW_LIBS)" EM_TECH_LEF=$(EM_TECH_LEF) EM_SCALE=$(EM_SCALE) signoff/scripts/power_windows.sh

check-utilization:
	UTILIZATION_ODB=$(FINAL_ODB) UTILIZATION_HALO=$(UTILIZATION_HALO) UTILIZATION_FROZEN=$(UTILIZATION_FROZEN) \
	  $(CHECK_OPENROAD) signoff/scripts/check_utilization.tcl

scan-shift-sim:
	SPARE_FLOPS=$(SPARE_FLOPS) signoff/scripts/scan_shift_sim.sh $(FINAL_NETLIST)

# The same script runs on the RTL and on the final netlist
reset-xcheck:
	XCHECK_WORK=build/scripts/reset_xcheck/rtl signoff/scripts/reset_xcheck.sh $(RTL_FILES); rtl=$$?; \
	XCHECK_WORK=build/scripts/reset_xcheck/netlist signoff/scripts/reset_xcheck.sh $(FINAL_NETLIST); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

bist-netlist:
	BENCH_FILES="$(BENCH_FILES)" signoff/scripts/bist_netlist.sh $(FINAL_NETLIST)

# Spare clusters of release 1.2
# The target expects release 1.2's 24 spare flip-flops unless told otherwise, while the
# flip-flop counts of the other checks keep the default of none.
SPARES_ODB ?= $(FINAL_ODB)
SPARE_CLUSTERS ?= 12
SPARE_REPORT ?= build/scripts/spares/report.txt
check-spares: SPARE_FLOPS = 24

check-spares:
	SPARES_ODB=$(SPARES_ODB) SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_FLOPS=$(SPARE_FLOPS) SPARE_REPORT=$(SPARE_REPORT) \
	  $(CHECK_OPENROAD) signoff/scripts/check_spares.tcl

# REVISION read from the revision ties
REVISION_ODB ?= $(FINAL_ODB)
REVISION_VALUE ?= 0x0102

check-revision:
	REVISION_ODB=$(REVISION_ODB) REVISION_VALUE=$(REVISION_VALUE) $(CHECK_OPENROAD) signoff/scripts/check_revision.tcl

# Run every check, then report all that failed
project-checks:
	@failed=""; mkdir -p $(CHECK_LOGS); pids=""; \
	for check in $(PROJECT_CHECKS_BESIDE); do \
	  echo "project-checks: starting $$check beside the others, log $(CHECK_LOGS)/$$check.log"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECK_LOGS)/$$check.log 2>&1 & \
	  pids="$$pids $$!:$$check"; \
	done; \
	for check in $(PROJECT_CHECKS) $(RELEASE_CHECKS); do \
	  echo "project-checks: running $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	for entry in $$pids; do \
	  pid=$${entry%%:*}; check=$${entry#*:}; \
	  wait $$pid || failed="$$failed $$check"; \
	  echo "project-checks: $$check"; cat $(CHECK_LOGS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL,$$failed"; exit 1; fi; \
	echo "project-checks: PASS"
