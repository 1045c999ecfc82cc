# cpe_top: spine logic and the four cpe_chain partitions

export DESIGN_NAME = cpe_top
export DESIGN_NICKNAME = cpe_top

TOP_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(TOP_CONFIG_DIR)../common.mk

export VERILOG_FILES = $(LIBRARY_RTL) \
                       $(PARTITION_RTL) \
                       $(sort $(wildcard $(RTL_HOME)/spine/*.sv)) \
                       $(RTL_HOME)/cpe_top.sv
export SYNTH_BLACKBOXES = cpe_chain

# The spine is synthesised flat, so that each register takes the name of the
# net it drives as the RTL read flat gives it. Kept in its modules, a spine
# register that drives a partition input went by its module's port
# (u_spine.u_reset.chain_rst_n) where the RTL names the top-level net
# (chain_rst_n), and 159 registers found no partner in the comparison with
# the RTL (cpe_top_signoff_1).
export SYNTH_HIERARCHICAL = 0
export SDC_FILE = $(PROJECT_DIR)/constraints/cpe_top.sdc

# Partition views, each written with one corner loaded. Until they exist
# the partition RTL, with the RAM views, stands in as the black box, so
# that synthesis can run first. With TOP_PARTITION_MODEL = budget the flow
# reads the budget models instead, each a view without its input checks,
# and holds the top to the partition budgets (cpe_top_budgets.tcl). That
# mode has not closed yet; sign-off reads the views in both.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/cpe_chain/abstract
ifeq ($(TOP_PARTITION_MODEL),budget)
PARTITION_MODEL_PREFIX = cpe_chain_budget_
export PARTITION_LATENCY_TABLE = $(PARTITION_VIEWS)/cpe_chain_latency.tsv
export PARTITION_SDC = $(PROJECT_DIR)/constraints/cpe_chain.sdc
export TOP_BUDGETS_TCL = $(PROJECT_DIR)/constraints/cpe_top_budgets.tcl
else
PARTITION_MODEL_PREFIX = cpe_chain_
endif
PARTITION_LIB = $(wildcard $(PARTITION_VIEWS)/$(PARTITION_MODEL_PREFIX)slow.lib)
RAMS = fakeram7_128x64 fakeram_256x64 fakeram_256x128
ifeq ($(PARTITION_LIB),)
PARTITION_RTL = $(sort $(wildcard $(RTL_HOME)/ram/*.sv)) $(sort $(wildcard $(RTL_HOME)/chain/*.sv))
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(ASAP7_DIR)/lib/NLDM/$(ram).lib)
else
PARTITION_RTL =
export ADDITIONAL_LIBS = $(PARTITION_LIB)
endif
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/cpe_chain.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MODEL_PREFIX)slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MODEL_PREFIX)fast.lib

# Floorplan
# Four partitions of 150.552 x 180.36 um as mirrored pairs, a 30 um spine
# strip between them, a 10 um channel between north and south and a 5 um
# margin at the die edge. Signals route up to M7; M8 and M9 carry power.
export DIE_AREA = 0 0 341.104 380.72
export CORE_AREA = 1.08 1.08 340.024 379.64
export PARTITION_MARGIN = 5.0
export PARTITION_CHANNEL = 10.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Pins, placed by the flow within the constraints of top_pins.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 2

# Placement
# The spine holds its cells at about 43% of the strip, so a lower target
# density spreads it over the die-edge margins.
export PLACE_DENSITY = 0.55

# Scan: chains 0 to 7 on clk through the spine and the partitions, chain 8 on hclk
export SCAN_CHAINS = 9
export SCAN_EXCLUDE = (^|[/.])u_[a-z_]*sync[a-z0-9_]*[/.]

# Back end and ECO settings, in files of their own so that a change to them
# reruns the flow from the clock tree or the ECO only
include $(TOP_CONFIG_DIR)backend.mk
include $(TOP_CONFIG_DIR)eco.mk
