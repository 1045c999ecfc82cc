# Project checks on the final layout of both levels, for the targets that
# sign-off doesn't measure. Each check-NAME-bad target runs the same script
# on a broken input or limit and passes only when the script fails with the
# expected message.
#
#   make checks        every check, after a sign-off run of both levels
#   make checks-bad    every check on its broken input
#   make flat-reports  the flat timing, clock and power reports, copied into FLAT_VIEWS

CHECKS_DIR ?= build/checks
SIGNOFF_OUT ?= build/signoff
CHAIN_OUT ?= $(SIGNOFF_OUT)/cpe_chain
TOP_OUT ?= $(SIGNOFF_OUT)/cpe_top
CHAIN_RESULTS ?= build/cpe_chain/results/asap7/cpe_chain/base
TOP_RESULTS ?= build/cpe_top/results/asap7/cpe_top/base

# The final layout as sign-off exported it
CHAIN_ODB ?= $(CHAIN_OUT)/layout/final.odb
TOP_ODB ?= $(TOP_OUT)/layout/final.odb
CHAIN_NETLIST ?= $(CHAIN_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
CHAIN_SCAN_ORDER ?= $(CHAIN_RESULTS)/scan_chains.tsv
TOP_SCAN_ORDER ?= $(TOP_RESULTS)/scan_chains.tsv

PARTITION = cpe_chain
PARTITION_INSTANCES = u_chain0 u_chain1 u_chain2 u_chain3
RAM_MODELS = sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv

CHECK_THREADS = 3
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

include $(dir $(lastword $(MAKEFILE_LIST)))logging.mk

.PHONY: checks checks-bad
.PHONY: check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad flat-reports flat-reports-bad
.PHONY: check-hold-buffers check-hold-buffers-bad check-vt-mix check-vt-mix-bad
.PHONY: check-outline check-outline-bad check-ir-shared check-ir-shared-bad
.PHONY: check-xprop check-xprop-bad check-scan check-scan-bad

checks: check-flat-timing check-clock-tree flat-reports check-hold-buffers check-vt-mix check-outline check-ir-shared \
        check-xprop check-scan chain-release

checks-bad: check-flat-timing-bad check-clock-tree-bad flat-reports-bad check-hold-buffers-bad check-vt-mix-bad check-outline-bad \
            check-ir-shared-bad check-xprop-bad check-scan-bad

# Flat timing and clock tree
# One sta session for each corner and mode, one after another, so that the
# thread count holds. Each level's parasitics are sign-off's extraction.
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_MIN_SLACK_PS = 0
INSERTION_LIMIT_PS = 600
SKEW_LIMIT_PS = 100

# $(1) mode, $(2) corner, $(3) work folder
flat_environment = CORNER=$(2) SIGNOFF_MODE=$(1) CHECK_WORK=$(3) PARTITION_INSTANCES='$(PARTITION_INSTANCES)' \
  TOP_NETLIST=$(TOP_NETLIST) CHAIN_NETLIST=$(CHAIN_NETLIST) TOP_SDC=constraints/cpe_top.sdc \
  TOP_SPEF=$(TOP_OUT)/parasitics/$(2).spef CHAIN_SPEF=$(CHAIN_OUT)/parasitics/$(2).spef

check-flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(CHECKS_DIR)/flat/$$mode-$$corner/timing.log,$(call flat_environment,$$mode,$$corner,$(CHECKS_DIR)/flat/$$mode-$$corner) \
	    MIN_SLACK_PS=$(FLAT_MIN_SLACK_PS) $(CHECK_STA) scripts/flat_timing.tcl) ) || status=1; \
	done; done; exit $$status

check-clock-tree:
	@status=0; for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(CHECKS_DIR)/flat/clock-$$corner/clock.log,$(call flat_environment,func,$$corner,$(CHECKS_DIR)/flat/clock-$$corner) \
	    CLOCK_NAME=clk INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(CHECK_STA) scripts/clock_tree_flat.tcl) ) || status=1; \
	done; exit $$status

# No positive setup slack reaches a full period at 1 GHz, and no tree has zero skew.
check-flat-timing-bad:
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_timing.log,$(call flat_environment,func,SS,$(CHECKS_DIR)/bad/flat) \
	  MIN_SLACK_PS=1000 $(CHECK_STA) scripts/flat_timing.tcl,flat_timing: FAIL func SS setup slack)
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_missing.log,$(call flat_environment,func,SS,$(CHECKS_DIR)/bad/flat) \
	  TOP_SPEF=$(CHECKS_DIR)/bad/missing.spef MIN_SLACK_PS=0 $(CHECK_STA) scripts/flat_timing.tcl,flat: cannot read .*missing.spef)

check-clock-tree-bad:
	@$(call fails_with,$(CHECKS_DIR)/bad/clock_tree.log,$(call flat_environment,func,SS,$(CHECKS_DIR)/bad/clock) \
	  CLOCK_NAME=clk INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=0 $(CHECK_STA) scripts/clock_tree_flat.tcl,flat_clock: FAIL SS .*skew [0-9.]+ ps over 0)

# Flat hand-off reports
# Timing of each mode and corner, clk latency at each corner (written by
# the func sessions) and the power that sign-off found. Each file ends with
# a closing line, and none is copied into the views unless every one is whole.
FLAT_VIEWS ?= build/cpe_top/views/flat
FLAT_REPORTS ?= $(CHECKS_DIR)/flat/reports
FLAT_PATH_COUNT = 5
FLAT_REPORT_FILES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing_$(mode)_$(corner).rpt)) \
  $(foreach corner,$(FLAT_CORNERS),clock_$(corner).rpt) power.rpt
FLAT_INPUTS = $(TOP_NETLIST) $(CHAIN_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(TOP_OUT)/parasitics/$(corner).spef \
  $(CHAIN_OUT)/parasitics/$(corner).spef) $(foreach level,$(TOP_OUT) $(CHAIN_OUT),$(level)/power/instances.tsv $(level)/report.json)

# $(1) the partition's sign-off output, $(2) report
flat_power = python3 scripts/flat_report_power.py --top $(TOP_OUT) --partition $(1) --partition-name $(PARTITION) \
  --limits signoff/$(PARTITION).limits.toml --instances $(PARTITION_INSTANCES) --out $(2)

# The inputs are checked first, because the four sessions take about twelve minutes.
flat-reports:
	@for file in $(FLAT_INPUTS); do \
	  if [ ! -r $$file ]; then echo "flat_report: FAIL cannot read $$file"; exit 1; fi; \
	done
	@rm -rf $(FLAT_REPORTS)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(CHECKS_DIR)/flat/report-$$mode-$$corner/report.log,$(call flat_environment,$$mode,$$corner,$(CHECKS_DIR)/flat/report-$$mode-$$corner) \
	    REPORT_DIR=$(FLAT_REPORTS) REPORT_PATH_COUNT=$(FLAT_PATH_COUNT) $(CHECK_STA) scripts/flat_report.tcl) ) || status=1; \
	done; done; \
	( $(call logged,$(CHECKS_DIR)/flat/power.log,$(call flat_power,$(CHAIN_OUT),$(FLAT_REPORTS)/power.rpt)) ) || status=1; \
	for file in $(FLAT_REPORT_FILES); do \
	  if ! tail -1 $(FLAT_REPORTS)/$$file 2>/dev/null | grep -q '^# end of report$$'; then \
	    echo "flat_report: FAIL $$file is missing or cut short"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_report: FAIL, nothing copied to $(FLAT_VIEWS)"; exit 1; fi
	rm -rf $(FLAT_VIEWS)
	mkdir -p $(FLAT_VIEWS)
	cp $(addprefix $(FLAT_REPORTS)/,$(FLAT_REPORT_FILES)) $(FLAT_VIEWS)/
	@echo "flat_report: PASS $(words $(FLAT_REPORT_FILES)) reports in $(FLAT_VIEWS)"

# A partition netlist with its RAMs cut out, a partition power table
# without them, a partition output folder that is not there, and a run
# without func, which writes no clock report. The last two must leave the
# views folder unwritten.
flat-reports-bad:
	@mkdir -p $(CHECKS_DIR)/cases/power_no_ram/power
	@awk '/^ *fakeram/ {cut = 1} !cut {print} cut && /\);$$/ {cut = 0}' $(CHAIN_NETLIST) > $(CHECKS_DIR)/cases/chain_no_ram.v
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_report_netlist.log,$(call flat_environment,func,SS,$(CHECKS_DIR)/bad/flat_report) \
	  CHAIN_NETLIST=$(CHECKS_DIR)/cases/chain_no_ram.v REPORT_DIR=$(CHECKS_DIR)/bad/flat_report REPORT_PATH_COUNT=1 \
	  $(CHECK_STA) scripts/flat_report.tcl,flat_report: found 0 RAMs and 0 RAM clock pins)
	@grep -v -P '\tfakeram' $(CHAIN_OUT)/power/instances.tsv > $(CHECKS_DIR)/cases/power_no_ram/power/instances.tsv
	@cp $(CHAIN_OUT)/report.json $(CHECKS_DIR)/cases/power_no_ram/report.json
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_report_power.log,\
	  $(call flat_power,$(CHECKS_DIR)/cases/power_no_ram,$(CHECKS_DIR)/bad/power.rpt),flat_power: FAIL no RAM in the power of $(PARTITION))
	@rm -rf $(CHECKS_DIR)/bad/views
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_report_target.log,$(MAKE) --no-print-directory flat-reports CHAIN_OUT=$(CHECKS_DIR)/cases/no_partition \
	  FLAT_REPORTS=$(CHECKS_DIR)/bad/reports FLAT_VIEWS=$(CHECKS_DIR)/bad/views,flat_report: FAIL cannot read .*no_partition/layout/final.v)
	@if [ -e $(CHECKS_DIR)/bad/views ]; then echo "$@: the views folder was written"; exit 1; fi
	@$(call fails_with,$(CHECKS_DIR)/bad/flat_report_modes.log,$(MAKE) --no-print-directory flat-reports FLAT_MODES=shift \
	  FLAT_CORNERS=SS FLAT_PATH_COUNT=1 FLAT_REPORTS=$(CHECKS_DIR)/bad/reports FLAT_VIEWS=$(CHECKS_DIR)/bad/views,flat_report: FAIL clock_SS.rpt is missing)
	@if [ -e $(CHECKS_DIR)/bad/views ]; then echo "$@: the views folder was written"; exit 1; fi

# Instance tables of the final layouts
$(CHECKS_DIR)/cells/$(PARTITION).tsv: $(CHAIN_ODB)
	@$(call logged,$(CHECKS_DIR)/cells/$(PARTITION).log,CHECK_ODB=$< CHECK_TABLE=$@ $(CHECK_OPENROAD) scripts/cell_table.tcl)

$(CHECKS_DIR)/cells/cpe_top.tsv: $(TOP_ODB)
	@$(call logged,$(CHECKS_DIR)/cells/cpe_top.log,CHECK_ODB=$< CHECK_TABLE=$@ $(CHECK_OPENROAD) scripts/cell_table.tcl)

CELL_TABLES = --top cpe_top=$(CHECKS_DIR)/cells/cpe_top.tsv --partition $(PARTITION)=$(CHECKS_DIR)/cells/$(PARTITION).tsv
CASE_TABLES = --top cpe_top=$(CHECKS_DIR)/cases/$(1)/cpe_top.tsv --partition $(PARTITION)=$(CHECKS_DIR)/cases/$(1)/$(PARTITION).tsv

# Hold buffers and Vt mix
check-hold-buffers: $(CHECKS_DIR)/cells/$(PARTITION).tsv $(CHECKS_DIR)/cells/cpe_top.tsv
	python3 scripts/hold_buffers.py $(CELL_TABLES) --limit-pct 10

check-hold-buffers-bad:
	@python3 tests/cases/cell_table_case.py $(CHECKS_DIR)/cases/hold --hold-pct 12
	@$(call fails_with,$(CHECKS_DIR)/bad/hold_buffers.log,python3 scripts/hold_buffers.py $(call CASE_TABLES,hold) --limit-pct 10,FAIL $(PARTITION): hold buffers are 1[12]\.)

check-vt-mix: $(CHECKS_DIR)/cells/$(PARTITION).tsv $(CHECKS_DIR)/cells/cpe_top.tsv
	python3 scripts/vt_mix.py $(CELL_TABLES) --limit-pct 25

check-vt-mix-bad:
	@python3 tests/cases/cell_table_case.py $(CHECKS_DIR)/cases/slvt --slvt-pct 30
	@$(call fails_with,$(CHECKS_DIR)/bad/vt_mix.log,python3 scripts/vt_mix.py $(call CASE_TABLES,slvt) --limit-pct 25,FAIL $(PARTITION): SLVT is 30\.)

# Outline
# The specification asks for about 54%, and we allow 3 points either side:
# the core is sized from the scan netlist, and the tree, hold and timing
# repair then add cells. 3 points is about 10% of the partition's
# standard-cell area, the growth of a run that meets timing.
UTIL_TARGET_PCT = 54
UTIL_TOLERANCE_PCT = 3
ASPECT_TARGET = 1.2
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 12
OUTLINE_SPINE = u_spine[./]*

outline_environment = UTIL_TARGET_PCT=$(UTIL_TARGET_PCT) UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) \
  ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) OUTLINE_PARTITION=$(PARTITION) \
  OUTLINE_SPINE='$(OUTLINE_SPINE)' CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM)

# Both levels run whatever the first gives, and the target fails if either does.
check-outline:
	@status=0; \
	( $(call logged,$(CHECKS_DIR)/outline/partition.log,$(outline_environment) OUTLINE_LEVEL=partition CHECK_ODB=$(CHAIN_ODB) \
	  $(CHECK_OPENROAD) scripts/outline.tcl) ) || status=1; \
	( $(call logged,$(CHECKS_DIR)/outline/top.log,$(outline_environment) OUTLINE_LEVEL=top CHECK_ODB=$(TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/outline.tcl) ) || status=1; \
	exit $$status

check-outline-bad:
	@mkdir -p $(CHECKS_DIR)/cases
	@CASE_LEVEL=partition CASE_SIZE=132 CASE_ODB=$(CHECKS_DIR)/cases/outline_square.odb $(CHECK_OPENROAD) tests/cases/outline_case.tcl > /dev/null
	@CASE_LEVEL=top CASE_SIZE=14 CASE_ODB=$(CHECKS_DIR)/cases/outline_wide_channel.odb $(CHECK_OPENROAD) tests/cases/outline_case.tcl > /dev/null
	@$(call fails_with,$(CHECKS_DIR)/bad/outline_partition.log,$(outline_environment) OUTLINE_LEVEL=partition \
	  CHECK_ODB=$(CHECKS_DIR)/cases/outline_square.odb $(CHECK_OPENROAD) scripts/outline.tcl,outline: FAIL aspect 1\.0000)
	@$(call fails_with,$(CHECKS_DIR)/bad/outline_top.log,$(outline_environment) OUTLINE_LEVEL=top \
	  CHECK_ODB=$(CHECKS_DIR)/cases/outline_wide_channel.odb $(CHECK_OPENROAD) scripts/outline.tcl,outline: FAIL channel u_chain2 to u_chain0 is 14\.000 um)

# Static IR drop of both levels together
# Sign-off's power and drop are at the typical corner, whose first cell
# library gives the supply.
IR_SHARED_LIMIT_PCT = 3
SUPPLY_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz

check-ir-shared:
	python3 scripts/ir_shared.py --top-ir $(TOP_OUT)/ir --partition-ir $(CHAIN_OUT)/ir --instances $(PARTITION_INSTANCES) \
	  --supply-lib $(SUPPLY_LIBERTY) --limit-pct $(IR_SHARED_LIMIT_PCT)

check-ir-shared-bad:
	@python3 tests/cases/ir_shared_case.py $(CHECKS_DIR)/cases/ir --over > /dev/null
	@$(call fails_with,$(CHECKS_DIR)/bad/ir_shared.log,python3 scripts/ir_shared.py --top-ir $(CHECKS_DIR)/cases/ir/top/ir \
	  --partition-ir $(CHECKS_DIR)/cases/ir/partition/ir --instances $(PARTITION_INSTANCES) --supply-lib $(SUPPLY_LIBERTY) \
	  --limit-pct $(IR_SHARED_LIMIT_PCT),FAIL VDD at u_chain2: 22\.40 mV is 3\.20%)

# Four-state simulation after reset
XPROP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cpe_top.json'))['files']))")

$(CHECKS_DIR)/xprop/xprop.vvp: $(XPROP_RTL) $(RAM_MODELS) tests/xprop_tb.sv
	@mkdir -p $(dir $@)
	@rm -f $@
	iverilog -g2012 -o $@ -s xprop_tb $^ 2> $(CHECKS_DIR)/xprop/compile.log || { cat $(CHECKS_DIR)/xprop/compile.log; exit 1; }

check-xprop: $(CHECKS_DIR)/xprop/xprop.vvp
	@( $(call logged,$(CHECKS_DIR)/xprop/run.log,vvp -n $< +cycles=4000) ) && grep -q '^xprop: PASS' $(CHECKS_DIR)/xprop/run.log

# Without any reset every control output stays unknown.
check-xprop-bad: $(CHECKS_DIR)/xprop/xprop.vvp
	@$(call fails_with,$(CHECKS_DIR)/bad/xprop.log,vvp -n $< +cycles=200 +no_reset,xprop: FAIL)

# Scan shift through every chain at each level
check-scan:
	@( $(call logged,$(CHECKS_DIR)/scan/$(PARTITION).log,python3 scripts/scan_shift.py --top $(PARTITION) \
	  --netlist $(CHAIN_NETLIST) --chains $(CHAIN_SCAN_ORDER) --models $(RAM_MODELS) --build $(CHECKS_DIR)/scan/$(PARTITION)) ) && \
	( $(call logged,$(CHECKS_DIR)/scan/cpe_top.log,python3 scripts/scan_shift.py --top cpe_top \
	  --netlist $(TOP_NETLIST) $(CHAIN_NETLIST) --chains $(TOP_SCAN_ORDER) --partition-chains $(CHAIN_SCAN_ORDER) \
	  --models $(RAM_MODELS) --build $(CHECKS_DIR)/scan/cpe_top) )

check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 tests/cases/scan_break.py $(CHAIN_NETLIST) $(CHAIN_SCAN_ORDER) $(CHECKS_DIR)/cases/scan_broken.v --chain 3
	@$(call fails_with,$(CHECKS_DIR)/bad/scan.log,python3 scripts/scan_shift.py --top $(PARTITION) \
	  --netlist $(CHECKS_DIR)/cases/scan_broken.v --chains $(CHAIN_SCAN_ORDER) --models $(RAM_MODELS) \
	  --build $(CHECKS_DIR)/bad/scan,FAIL chain 3 follows scan_in after)

# cpe_chain alone: a symbol dropped at a late release costs that symbol only
CHAIN_RELEASE_DIR = build/chain_release
CHAIN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cpe_chain.json'))['files']))")

.PHONY: chain-release
chain-release:
	@mkdir -p $(CHAIN_RELEASE_DIR)
	@verilator --binary --timing -Wno-fatal -j 2 --top-module chain_release_tb -Mdir $(CHAIN_RELEASE_DIR)/obj \
	  $(CHAIN_RTL) $(RAM_MODELS) tests/chain_release_tb.sv > $(CHAIN_RELEASE_DIR)/verilate.log 2>&1 || \
	  { tail -20 $(CHAIN_RELEASE_DIR)/verilate.log; exit 1; }
	@$(CHAIN_RELEASE_DIR)/obj/Vchain_release_tb > $(CHAIN_RELEASE_DIR)/run.log 2>&1; grep '^chain_release: ' $(CHAIN_RELEASE_DIR)/run.log; \
	  grep -q '^chain_release: PASS' $(CHAIN_RELEASE_DIR)/run.log
