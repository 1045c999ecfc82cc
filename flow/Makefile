# Implementation of cpe_chain and cpe_top on OpenROAD-flow-scripts
#
#   make -C flow chain-gp          cpe_chain through global placement
#   make -C flow chain-place       cpe_chain through detailed placement
#   make -C flow chain-abstract    LEF and Liberty of the placed partition
#   make -C flow chain-cts         cpe_chain clock tree and its timing repair
#   make -C flow chain-grt         cpe_chain global routing and its repair
#   make -C flow chain-route       cpe_chain detailed routing and fill cells
#   make -C flow chain-eco         cpe_chain hold and port-buffer ECO on the routed database
#   make -C flow chain-final       cpe_chain final database, parasitics and GDS
#   make -C flow chain-stage-report STAGE=cts   timing, clock and hold-buffer figures of a stage
#   make -C flow chain-abstract-final  LEF and Liberty of the routed partition
#   make -C flow chain-views       the partition's hand-off views under build/cpe_chain/views
#   make -C flow top-gp            cpe_top through global placement
#   make -C flow top-place         cpe_top through detailed placement
#   make -C flow top-cts ... top-final   cpe_top back end (top.mk)
#   make -C flow top-views         the top's hand-off views under build/cpe_top/views, then views-check
#   make -C flow views-check       both levels' views read back, the top timed from them (SIGNOFF_OUT=folder)
#   make -C flow views-check-bad   the read-back on a broken LEF, SDC and SPEF, which must fail
#   make -C flow ci                cpe_chain through global placement and the CI gates
#   make -C flow check-bad         the checks on broken inputs, which must fail
#
# Each stage writes its database under build/LEVEL/results/asap7/LEVEL/base,
# and make restarts from the first stage whose inputs changed.

PROJECT_DIR := $(abspath $(CURDIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# Runs repeat exactly only at a fixed thread count.
NUM_CORES = 8

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own makefile is not safe under a parallel make, so it always
# runs serially whatever -j the caller gave.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
CHAIN = $(ORFS) DESIGN_CONFIG=$(CURDIR)/cpe_chain/config.mk WORK_HOME=$(BUILD_DIR)/cpe_chain
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/cpe_top/config.mk WORK_HOME=$(BUILD_DIR)/cpe_top
CHAIN_RESULTS = $(BUILD_DIR)/cpe_chain/results/asap7/cpe_chain/base
TOP_RESULTS = $(BUILD_DIR)/cpe_top/results/asap7/cpe_top/base
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: chain-synth chain-floorplan chain-gp chain-place chain-abstract chain-report chain-check
.PHONY: chain-cts chain-grt chain-route chain-eco chain-final chain-abstract-final chain-views chain-stage-report
.PHONY: top-views ci ci-gates check-bad clean-chain clean-top

# Stage inputs by content
# Each stage's stamp holds the checksums of its own inputs and is rewritten
# only when they differ, so a fresh checkout over a kept build folder redoes
# just the stages whose inputs really changed.
STAMPS = $(BUILD_DIR)/stamps
.PHONY: FORCE
FORCE:

# $(1) stamp, $(2) input files relative to the project
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_DIR) && sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

CHAIN_FRONT_INPUTS = $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(addprefix $(PROJECT_DIR)/rtl/,lib/*.sv ram/*.sv chain/*.sv)))) flow/cells/cpe_clock_gate.v \
                     flow/common.mk flow/cpe_chain/config.mk constraints/cpe_chain.sdc
CHAIN_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,scan_swap.tcl chain_macros.tcl chain_pdn.tcl chain_pins.tcl)
CHAIN_PLACE_INPUTS = $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl)
CHAIN_CLOCK_INPUTS = flow/cpe_chain/backend.mk \
                     $(addprefix flow/scripts/,chain_cts.tcl chain_post_cts.tcl chain_clock_balance.tcl chain_clock_report.tcl)
CHAIN_ECO_INPUTS = flow/cpe_chain/eco.mk $(addprefix flow/scripts/,chain_extract.tcl chain_eco.tcl eco_common.tcl endpoint_table.tcl chain_clock_balance.tcl \
                   chain_eco_vt.tcl)
CHAIN_VIEW_INPUTS = $(addprefix flow/scripts/,chain_abstract.tcl budget_model.py chain_clock_latency.tcl)

$(eval $(call stamp,chain-front,$(CHAIN_FRONT_INPUTS)))
$(eval $(call stamp,chain-floorplan,$(CHAIN_FLOORPLAN_INPUTS)))
$(eval $(call stamp,chain-place,$(CHAIN_PLACE_INPUTS)))
$(eval $(call stamp,chain-clock,$(CHAIN_CLOCK_INPUTS)))
$(eval $(call stamp,chain-eco,$(CHAIN_ECO_INPUTS)))
$(eval $(call stamp,chain-view,$(CHAIN_VIEW_INPUTS)))

# cpe_chain
# The flow's own step targets (do-*) run unconditionally; the order of
# stages and the stamps above decide what runs.
$(CHAIN_RESULTS)/1_synth.odb: $(STAMPS)/chain-front
	$(CHAIN) do-yosys-canonicalize do-yosys do-1_synth

$(CHAIN_RESULTS)/2_floorplan.odb: $(CHAIN_RESULTS)/1_synth.odb $(STAMPS)/chain-floorplan
	$(CHAIN) do-floorplan

$(CHAIN_RESULTS)/3_3_place_gp.odb: $(CHAIN_RESULTS)/2_floorplan.odb $(STAMPS)/chain-place
	$(CHAIN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(CHAIN_RESULTS)/3_place.odb: $(CHAIN_RESULTS)/3_3_place_gp.odb
	$(CHAIN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

chain-synth: $(CHAIN_RESULTS)/1_synth.odb
	ln -sf $(CHAIN_RESULTS)/1_2_yosys.v $(BUILD_DIR)/cpe_chain/synth.v

chain-floorplan: $(CHAIN_RESULTS)/2_floorplan.odb

chain-gp: $(CHAIN_RESULTS)/3_3_place_gp.odb chain-synth
	ln -sf $(CHAIN_RESULTS)/scan_chains.tsv $(BUILD_DIR)/cpe_chain/scan_chains.tsv
	ln -sf $< $(BUILD_DIR)/cpe_chain/global_placed.odb

chain-place: $(CHAIN_RESULTS)/3_place.odb chain-gp
	ln -sf $< $(BUILD_DIR)/cpe_chain/placed.odb

# Budget model of one corner for the top's implementation: the view without
# its input checks, and the partition's clock latency against the slew at
# its clock pin. $(1) corner, $(2) database, $(3) flow command
define budget_model
python3 $(CURDIR)/scripts/budget_model.py $(BUILD_DIR)/cpe_chain/abstract/cpe_chain_$(1).lib \
	    $(BUILD_DIR)/cpe_chain/abstract/cpe_chain_budget_$(1).lib && \
	  CORNER_NAME=$(1) ODB_FILE=$(2) LATENCY_TABLE=$(BUILD_DIR)/cpe_chain/abstract/cpe_chain_latency_$(1).tsv \
	    $(3) run RUN_SCRIPT=$(CURDIR)/scripts/chain_clock_latency.tcl RUN_LOG_NAME_STEM=latency_$(notdir $(basename $(2)))_$(1)
endef
budget_latency = cat $(foreach corner,slow fast typ,$(BUILD_DIR)/cpe_chain/abstract/cpe_chain_latency_$(corner).tsv) \
	  > $(BUILD_DIR)/cpe_chain/abstract/cpe_chain_latency.tsv

# One session a corner, so that each view carries only its own corner's delays
chain-abstract: $(BUILD_DIR)/cpe_chain/placed.odb
	mkdir -p $(BUILD_DIR)/cpe_chain/abstract
	rm -f $(CHAIN_FINAL_VIEWS)
	for corner in slow fast typ; do \
	  CORNER_NAME=$$corner ODB_FILE=$< OUTPUT_DIR=$(BUILD_DIR)/cpe_chain/abstract \
	    $(CHAIN) run RUN_SCRIPT=$(CURDIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  $(call budget_model,$$corner,$<,$(CHAIN)) || exit 1; \
	done
	$(budget_latency)

chain-report:
	$(call report,cpe_chain,$(CHAIN),$(STAGE))

chain-check:
	$(call check,cpe_chain,$(BUILD_DIR)/cpe_chain/$(STAGE).odb,$(CURDIR)/cpe_chain/config.mk)

# cpe_chain back end, from the placed database. Each stage runs the flow's
# own step alone, so that a change to the RTL or the constraints does not
# pull synthesis and placement in behind it. These stages run alone on the
# machine, on twelve threads; a stage repeats exactly only at the same count.
BACKEND_CORES = 12
CHAIN_BACKEND = $(CHAIN) NUM_CORES=$(BACKEND_CORES)

$(CHAIN_RESULTS)/4_cts.odb: $(CHAIN_RESULTS)/3_place.odb $(STAMPS)/chain-clock
	$(CHAIN_BACKEND) do-cts

$(CHAIN_RESULTS)/5_1_grt.odb: $(CHAIN_RESULTS)/4_cts.odb
	$(CHAIN_BACKEND) do-5_1_grt

$(CHAIN_RESULTS)/5_route.odb: $(CHAIN_RESULTS)/5_1_grt.odb
	$(CHAIN_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO reads parasitics that a session of its own extracted, and writes
# the database that the flow's final step takes up. Threshold-voltage swaps
# on the ECO's extraction then close what its reroute took back.
CHAIN_SPEF = $(BUILD_DIR)/cpe_chain/objects/asap7/cpe_chain/base/5_route.spef
CHAIN_ECO_SPEF = $(BUILD_DIR)/cpe_chain/objects/asap7/cpe_chain/base/6_1_fill.spef

$(CHAIN_RESULTS)/6_1_fill.odb: $(CHAIN_RESULTS)/5_route.odb $(STAMPS)/chain-eco
	ODB_FILE=$< SPEF_FILE=$(CHAIN_SPEF) $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/chain_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	SPEF_FILE=$(CHAIN_SPEF) $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/chain_eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	ODB_FILE=$@ SPEF_FILE=$(CHAIN_ECO_SPEF) $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/chain_extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	SPEF_FILE=$(CHAIN_ECO_SPEF) $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/chain_eco_vt.tcl RUN_LOG_NAME_STEM=5_7_eco_vt

$(CHAIN_RESULTS)/6_final.gds: $(CHAIN_RESULTS)/6_1_fill.odb
	cp $(CHAIN_RESULTS)/6_1_fill.sdc $(CHAIN_RESULTS)/6_final.sdc
	$(CHAIN_BACKEND) do-6_report
	$(CHAIN_BACKEND) do-gds

chain-cts: $(CHAIN_RESULTS)/4_cts.odb
	ln -sf $< $(BUILD_DIR)/cpe_chain/cts.odb

chain-grt: $(CHAIN_RESULTS)/5_1_grt.odb
	ln -sf $< $(BUILD_DIR)/cpe_chain/global_routed.odb

chain-route: $(CHAIN_RESULTS)/5_route.odb
	ln -sf $< $(BUILD_DIR)/cpe_chain/routed.odb

chain-eco: $(CHAIN_RESULTS)/6_1_fill.odb

# Figures of build/cpe_chain/STAGE.odb from cts on (cts, global_routed,
# routed, final): the routed database reads the ECO's extracted parasitics,
# the final one its own.
chain-stage-report:
	ODB_FILE=$(BUILD_DIR)/cpe_chain/$(STAGE).odb \
	  $(if $(filter routed,$(STAGE)),SPEF_FILE=$(CHAIN_SPEF))$(if $(filter final,$(STAGE)),SPEF_FILE=$(CHAIN_RESULTS)/6_final.spef) \
	  REPORT_LEVEL=chain $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=report_$(STAGE)

chain-final: $(CHAIN_RESULTS)/6_final.gds
	ln -sf $(CHAIN_RESULTS)/6_final.odb $(BUILD_DIR)/cpe_chain/final.odb
	ln -sf $< $(BUILD_DIR)/cpe_chain/final.gds

# One session a corner, from the final database and its extracted
# parasitics, into the folder that cpe_top reads
# The marker tells these views from those of the placed partition, which
# chain-abstract writes into the same folder for CI's early run.
CHAIN_FINAL_VIEWS = $(BUILD_DIR)/cpe_chain/abstract/final.done

$(CHAIN_FINAL_VIEWS): $(CHAIN_RESULTS)/6_final.gds $(STAMPS)/chain-view
	mkdir -p $(BUILD_DIR)/cpe_chain/abstract
	for corner in slow fast typ; do \
	  CORNER_NAME=$$corner ODB_FILE=$(CHAIN_RESULTS)/6_final.odb OUTPUT_DIR=$(BUILD_DIR)/cpe_chain/abstract \
	    $(CHAIN_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/chain_abstract.tcl RUN_LOG_NAME_STEM=abstract_final_$$corner || exit 1; \
	  $(call budget_model,$$corner,$(CHAIN_RESULTS)/6_final.odb,$(CHAIN_BACKEND)) || exit 1; \
	done
	$(budget_latency)
	touch $@

chain-abstract-final: $(CHAIN_FINAL_VIEWS)

# Hand-off views of a level: GDS, netlist, SPEF, the project SDC, and an
# SDC for each mode and corner that stands alone, with the LEF and the
# Liberty of each corner where they are written. The top's SDC is read with
# the partition views that the top was built and signed off against.
# $(1) level, $(2) its results folder, $(3) the partition's view folder (top only)
VIEW_THREADS = 3
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_STA = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
HANDOFF_MODES = func shift
# kit corner:file suffix:partition view
HANDOFF_CORNERS = SS:ss:slow TT:tt:typ FF:ff:fast

define handoff
	mkdir -p $(BUILD_DIR)/$(1)/views $(BUILD_DIR)/$(1)/logs/handoff
	cp $(2)/6_final.gds $(BUILD_DIR)/$(1)/views/$(1).gds
	cp $(2)/6_final.spef $(BUILD_DIR)/$(1)/views/$(1).spef
	cp $(PROJECT_DIR)/constraints/$(1).sdc $(BUILD_DIR)/$(1)/views/$(1).sdc
	ODB_FILE=$(2)/6_final.odb NETLIST=$(BUILD_DIR)/$(1)/views/$(1).v $(VIEW_OPENROAD) $(CURDIR)/scripts/write_netlist.tcl
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  suffix=$$(echo $$corner | cut -d: -f2); log=$(BUILD_DIR)/$(1)/logs/handoff/$${mode}_$$suffix.log; \
	  HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$${corner%%:*} \
	    ODB_FILE=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef SDC_FILE=$(PROJECT_DIR)/constraints/$(1).sdc \
	    $(if $(3),PARTITION_LIB=$(3)/cpe_chain_$${corner##*:}.lib) HANDOFF_SDC=$(BUILD_DIR)/$(1)/views/$(1)_$${mode}_$$suffix.sdc \
	    $(VIEW_OPENROAD) $(CURDIR)/scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep '^handoff_sdc: ' $$log; \
	done; done
endef

chain-views: chain-abstract-final
	$(call handoff,cpe_chain,$(CHAIN_RESULTS))
	cp $(BUILD_DIR)/cpe_chain/abstract/cpe_chain.lef $(BUILD_DIR)/cpe_chain/abstract/cpe_chain_*.lib $(BUILD_DIR)/cpe_chain/views/

# cpe_top
include top.mk

# The read-back needs both levels' views, so it runs at the end of the top's.
top-views: top-abstract chain-views
	$(call handoff,cpe_top,$(TOP_RESULTS),$(BUILD_DIR)/cpe_chain/abstract)
	cp $(TOP_ABSTRACT)/cpe_top.lef $(TOP_ABSTRACT)/cpe_top_*.lib $(BUILD_DIR)/cpe_top/views/
	$(MAKE) views-check

# Read-back of the views
# Each check is a fresh sta session with the kit's libraries and the views
# only. The top is timed from its views and the partition's Liberty views
# and compared with sign-off's worst slacks, which SIGNOFF_OUT points at.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
VIEWS_CHECK_DIR = $(BUILD_DIR)/checks/views
VIEWS_TOLERANCE_PS = 1
READBACK_MODES = func shift
READBACK_CORNERS = SS:ss:slow FF:ff:fast
CHAIN_VIEWS = $(BUILD_DIR)/cpe_chain/views
TOP_VIEWS = $(BUILD_DIR)/cpe_top/views

include $(PROJECT_DIR)/mk/logging.mk

# $(1) level, $(2) LEF, $(3) partition Liberty (top only)
views_pins = VIEWS_CHECK=pins VIEWS_DESIGN=$(1) VIEWS_LEF=$(2) VIEWS_NETLIST=$(BUILD_DIR)/$(1)/views/$(1).v \
  VIEWS_LIBERTY='$(foreach view,slow typ fast,$(BUILD_DIR)/$(1)/views/$(1)_$(view).lib)' $(if $(3),PARTITION_LIB=$(3)) \
  $(VIEW_STA) $(PROJECT_DIR)/scripts/views_readback.tcl

# $(1) mode, $(2) kit corner, $(3) partition view, $(4) SDC, $(5) SPEF if not the view
views_timing = VIEWS_CHECK=timing VIEWS_DESIGN=cpe_top VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(4) \
  VIEWS_NETLIST=$(TOP_VIEWS)/cpe_top.v VIEWS_SPEF=$(or $(5),$(TOP_VIEWS)/cpe_top.spef) PARTITION_LIB=$(CHAIN_VIEWS)/cpe_chain_$(3).lib \
  SIGNOFF_REPORT=$(SIGNOFF_OUT)/cpe_top/report.json TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
  $(VIEW_STA) $(PROJECT_DIR)/scripts/views_readback.tcl

.PHONY: views-check views-check-bad

views-check:
	@status=0; \
	( $(call logged,$(VIEWS_CHECK_DIR)/pins_cpe_chain.log,$(call views_pins,cpe_chain,$(CHAIN_VIEWS)/cpe_chain.lef)) ) || status=1; \
	( $(call logged,$(VIEWS_CHECK_DIR)/pins_cpe_top.log,$(call views_pins,cpe_top,$(TOP_VIEWS)/cpe_top.lef,$(CHAIN_VIEWS)/cpe_chain_slow.lib)) ) || status=1; \
	for corner in $(READBACK_CORNERS); do for mode in $(READBACK_MODES); do \
	  kit=$${corner%%:*}; suffix=$$(echo $$corner | cut -d: -f2); view=$${corner##*:}; \
	  ( $(call logged,$(VIEWS_CHECK_DIR)/timing_$${mode}_$$suffix.log,$(call views_timing,$$mode,$$kit,$$view,$(TOP_VIEWS)/cpe_top_$${mode}_$$suffix.sdc)) ) || status=1; \
	done; done; exit $$status

# A LEF with one pin renamed, a func SDC at SS whose rx0_data[0] arrives
# 100 ps later than its budget, more than that port's setup slack, and a
# SPEF without its first net.
VIEWS_BAD = $(VIEWS_CHECK_DIR)/bad
views-check-bad:
	@mkdir -p $(VIEWS_BAD)
	@sed -e 's/^\(  PIN\|  END\) scan_out\[4\]$$/\1 scan_out_renamed[4]/' $(TOP_VIEWS)/cpe_top.lef > $(VIEWS_BAD)/cpe_top.lef
	@test $$(grep -c 'scan_out_renamed\[4\]' $(VIEWS_BAD)/cpe_top.lef) -eq 2
	@awk '/^set_input_delay .* -max .*\[get_ports \{rx0_data\[0\]\}\]$$/ { $$2 = sprintf("%.4f", $$2 + 100); changed++ } { print } \
	  END { exit changed != 1 }' $(TOP_VIEWS)/cpe_top_func_ss.sdc > $(VIEWS_BAD)/cpe_top_func_ss.sdc
	@$(call fails_with,$(VIEWS_BAD)/pins.log,$(call views_pins,cpe_top,$(VIEWS_BAD)/cpe_top.lef,$(CHAIN_VIEWS)/cpe_chain_slow.lib),FAIL cpe_top: scan_out\[4\] is a netlist port and no LEF signal pin)
	@$(call fails_with,$(VIEWS_BAD)/timing.log,$(call views_timing,func,SS,slow,$(VIEWS_BAD)/cpe_top_func_ss.sdc),FAIL cpe_top func SS setup worst slack)
	@awk '/^\*D_NET/ { block++ } block == 1 { if (/^\*END/) block++; next } { print }' $(TOP_VIEWS)/cpe_top.spef > $(VIEWS_BAD)/cpe_top.spef
	@$(call fails_with,$(VIEWS_BAD)/spef.log,$(call views_timing,func,SS,slow,$(TOP_VIEWS)/cpe_top_func_ss.sdc,$(VIEWS_BAD)/cpe_top.spef),FAIL cpe_top: 1 drivers with loads have no parasitics)

# Timing, size and a picture of build/LEVEL/STAGE.odb (placed or global_placed)
STAGE ?= placed
define report
	ODB_FILE=$(BUILD_DIR)/$(1)/$(3).odb $(2) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$(3)
	ODB_FILE=$(BUILD_DIR)/$(1)/$(3).odb BOX_FILE=$(BUILD_DIR)/$(1)/$(3).boxes $(OPENROAD) $(CURDIR)/scripts/picture.tcl > /dev/null
	klayout -zz -r $(CURDIR)/scripts/picture.py -rd boxes=$(BUILD_DIR)/$(1)/$(3).boxes -rd image=$(BUILD_DIR)/$(1)/$(3).png
endef

# Floorplan and scan targets
define check
	LEVEL=$(1) ODB_FILE=$(2) CONFIG=$(3) CHAINS=$(dir $(2))scan_chains.tsv $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# CI: cpe_chain through global placement, then its constraints, macros,
# supplies, and floorplan and scan targets
ci: chain-gp
	$(MAKE) ci-gates

ci-gates:
	ODB_FILE=$(BUILD_DIR)/cpe_chain/global_placed.odb $(CHAIN) run RUN_SCRIPT=$(CURDIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E "WARNING STA-[0-9]+\] (port|instance|cell|net|pin|clock|library) '.*' not found" $(BUILD_DIR)/cpe_chain/logs/asap7/cpe_chain/base/ci_checks.log
	LEVEL=cpe_chain ODB_FILE=$(BUILD_DIR)/cpe_chain/global_placed.odb CONFIG=$(CURDIR)/cpe_chain/config.mk \
	  CHAINS=$(CHAIN_RESULTS)/scan_chains.tsv $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The checks must fail on broken inputs: the floorplan check on a database
# with one RAM turned on its side and on a configuration that routes the
# partition on M7, the CI gates on the same database, on one whose
# covariance RAM has lost its supply vias, and on an SDC that names a port
# that does not exist and sets no output delays.
BAD_DIR = $(BUILD_DIR)/cpe_chain/bad
BAD_LOG = $(BUILD_DIR)/cpe_chain/logs/asap7/cpe_chain/base
check-bad:
	mkdir -p $(BAD_DIR)/cpe_chain
	cp common.mk $(BAD_DIR)/common.mk
	cp cpe_chain/backend.mk cpe_chain/eco.mk $(BAD_DIR)/cpe_chain/
	ODB_FILE=$(BUILD_DIR)/cpe_chain/global_placed.odb BAD_DIR=$(BAD_DIR) $(OPENROAD) $(CURDIR)/scripts/broken_variants.tcl
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' cpe_chain/config.mk > $(BAD_DIR)/cpe_chain/config.mk
	if LEVEL=cpe_chain ODB_FILE=$(BAD_DIR)/rotated_ram.odb CONFIG=$(BAD_DIR)/cpe_chain/config.mk CHAINS=$(CHAIN_RESULTS)/scan_chains.tsv \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1; then \
	  echo "check-bad: the floorplan check passed a broken floorplan"; exit 1; fi
	grep -E '^FAIL: .*(is R90|MAX_ROUTING_LAYER is M7)' $(BAD_DIR)/check.log
	test $$(grep -cE '^FAIL: .*(is R90|MAX_ROUTING_LAYER is M7)' $(BAD_DIR)/check.log) -ge 2
	if ODB_FILE=$(BAD_DIR)/rotated_ram.odb $(CHAIN) run RUN_SCRIPT=$(CURDIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=bad_rotated > /dev/null 2>&1; then \
	  echo "check-bad: the CI gates passed a rotated RAM"; exit 1; fi
	grep -E '^CI FAIL: macro .* is R90' $(BAD_LOG)/bad_rotated.log
	if ODB_FILE=$(BAD_DIR)/cut_supply.odb $(CHAIN) run RUN_SCRIPT=$(CURDIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=bad_supply > /dev/null 2>&1; then \
	  echo "check-bad: the CI gates passed a RAM without supply"; exit 1; fi
	grep -E '^CI FAIL: the (VDD|VSS) grid does not reach' $(BAD_LOG)/bad_supply.log
	sed -e '/set_output_delay/d' $(PROJECT_DIR)/constraints/cpe_chain.sdc > $(BAD_DIR)/cpe_chain.sdc
	echo 'set_load 5 [get_ports no_such_port]' >> $(BAD_DIR)/cpe_chain.sdc
	if ODB_FILE=$(BUILD_DIR)/cpe_chain/global_placed.odb $(CHAIN) run SDC_FILE=$(BAD_DIR)/cpe_chain.sdc \
	  RUN_SCRIPT=$(CURDIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=bad_sdc > /dev/null 2>&1; then \
	  echo "check-bad: the CI gates passed unconstrained outputs"; exit 1; fi
	grep -E '^CI FAIL: .*[Uu]nconstrained' $(BAD_LOG)/bad_sdc.log
	grep -E "WARNING STA-[0-9]+\] port 'no_such_port' not found" $(BAD_LOG)/bad_sdc.log
	@echo "check-bad: every check failed on its broken input, as it must"

clean-chain:
	rm -rf $(BUILD_DIR)/cpe_chain

clean-top:
	rm -rf $(BUILD_DIR)/cpe_top
