# cpe_chain partition

export DESIGN_NAME = cpe_chain
export DESIGN_NICKNAME = cpe_chain

CHAIN_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CHAIN_CONFIG_DIR)../common.mk

export VERILOG_FILES = $(LIBRARY_RTL) \
                       $(sort $(wildcard $(RTL_HOME)/ram/*.sv)) \
                       $(sort $(wildcard $(RTL_HOME)/chain/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cpe_chain.sdc

# RAMs
RAMS = fakeram7_128x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(ASAP7_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(ASAP7_DIR)/lib/NLDM/$(ram).lib)

# Floorplan
# First synthesis: 8,168 um2 of cells (61,285 cells, 8,709 flops), which
# scan makes 8,803 um2, plus about 90 um2 of taps and 4,575 um2 of RAM.
# A core sized at 54% of that (144.018 x 172.8 um, 55.0% once placed)
# ended at 58.74% in the signed-off layout (cpe_chain_final_4): the clock
# tree, hold buffers and timing repair add about 930 um2, 6.8% of the
# placed content. The core is therefore sized so that the final layout
# lands near 55%: 148.392 x 178.2 um (2,748 sites by 660 rows, aspect
# 1.2009), about 51.8% once placed, with a 1.08 um ring to the die edge.
export CORE_AREA = 1.08 1.08 149.472 179.28
export DIE_AREA = 0 0 150.552 180.36
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/chain_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/chain_pdn.tcl

# Pins, placed by the flow within the constraints of chain_pins.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/chain_pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# Placement
export PLACE_DENSITY = 0.62

# Scan
# Flops of synchronisers stay plain and out of the chains.
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = (^|[/.])u_[a-z_]*sync[a-z0-9_]*/

# Clock tree, routing and ECO settings, kept apart so that changing them
# sends the partition back only to the stage that reads them
include $(CHAIN_CONFIG_DIR)backend.mk
include $(CHAIN_CONFIG_DIR)eco.mk
