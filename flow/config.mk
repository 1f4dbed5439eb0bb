# ORFS configuration for acq_chip

export DESIGN_NAME = acq_chip
export DESIGN_NICKNAME = acq_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(CURDIR)/flow
SRAM_WIDE = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_SHORT = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_DIR = $(CURDIR)/build/flow/views

# Sources and constraints
# ACQ_SOURCE can name a copy of the RTL, so that edits in rtl/ during a run do not
# restart it from synthesis.
export ACQ_SOURCE ?= $(CURDIR)
export VERILOG_FILES ?= $(addprefix $(ACQ_SOURCE)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SDC_FILE = $(CURDIR)/constraints/acq_chip_flow.sdc
# The flow unsets SDC_FILE after synthesis; the clock tree step reads it again under this name.
export ACQ_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9433

# Macros and corners
# The SRAM LEFs are run-time copies made by flow.mk, each input's gate area scaled so that
# the antenna check and repair leave room for the SRAM's own wiring (flow/sram_antenna_lef.py)
export ADDITIONAL_LEFS = $(VIEW_DIR)/$(SRAM_WIDE).lef $(VIEW_DIR)/$(SRAM_SHORT).lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(SRAM_WIDE).gds $(KIT_DIR)/gds/$(SRAM_SHORT).gds
# The SRAM views are run-time copies made by flow.mk
export ADDITIONAL_LIBS = $(VIEW_DIR)/$(SRAM_WIDE)_slow_1p08V_125C.lib $(VIEW_DIR)/$(SRAM_SHORT)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(VIEW_DIR)/$(SRAM_WIDE)_fast_1p32V_m55C.lib $(VIEW_DIR)/$(SRAM_SHORT)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(VIEW_DIR)/$(SRAM_WIDE)_typ_1p20V_25C.lib $(VIEW_DIR)/$(SRAM_SHORT)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The pads stay out of mapping, or ABC uses input pads as buffers.
export SYNTH_HDL_FRONTEND = slang
export DONT_USE_CELLS += sg13g2_IOPad*
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The FFT twiddle table is a 512 x 29 ROM that synthesis builds from gates.
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
export DIE_AREA = 0 0 3150 3150
export CORE_AREA ?= 439.20 438.48 2711.04 2710.26
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export ACQ_ARRANGEMENT ?= columns
export ACQ_CHANNEL ?= 80
export ACQ_BACK ?= 10
export ACQ_MOUTH = 60
export ACQ_MOUTH_DENSITY = 40
export ACQ_HALO ?= 30
export MACRO_PLACE_HALO = $(ACQ_HALO) $(ACQ_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export ACQ_RING_WIDTH = 25.0
export ACQ_TM1_WIDTH = 3.0
export ACQ_TM1_PITCH = 75.6
export ACQ_TM2_WIDTH = 10.0
export ACQ_TM2_PITCH = 75.6
export ACQ_M5_WIDTH = 2.0
export ACQ_M5_PITCH = 30.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# Placement
export ACQ_MOSI_REGION = 60
# The scan pins stay open until the chains are stitched after global placement, so a
# timing-driven placement would weigh an incomplete netlist.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the
# stock arguments, so the cluster size and buffer distance are given here.
export CTS_CLUSTER_SIZE = 8
# The clock gates count as macro sinks, which are clustered by two within 100 um, so
# that each wrapper's gates share a leaf and no leaf net spans a column. Buffers 600 um
# apart gave the trunk one buffer a level instead of two, 0.3 ns less insertion delay
# than at 300 um.
export CTS_BUF_DISTANCE = 600
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 60 -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -macro_clustering_size 2 -macro_clustering_max_diameter 100 \
  -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# Routing
# Repair at global route is skipped. On global-route parasitics at 54,000 cells,
# repair_design took 2,987 s and hold repair at the SRAM inputs had not ended after
# more than an hour (clean-checkout run of commit 22b7d48), so the route stage did not
# finish. Slew, capacitance, fanout, setup and hold are repaired by the ECO on the
# extracted wires instead, where new nets get placement estimates (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Margins
# Setup reads worse at global route than once extracted, and hold lost about 0.03 ns
# between the flow and sign-off.
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.15

# Reports
# The stock metrics time every stage at both corners; flow/placed_timing.tcl reports instead.
export SKIP_REPORT_METRICS = 1

# Fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
