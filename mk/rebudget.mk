# Partition port budgets against flat timing of both levels
#
#   make rebudget       outside share at each partition pin group, every instance, mode and
#                       corner, held to the budgets of the partition SDC
#   make rebudget-bad   the reading on a group that matches no pin, and the budget check on
#                       a share 5 ps over its budget, which must both fail

REBUDGET_DIR ?= $(CHECKS_DIR)/rebudget
REBUDGET_GROUPS = {rx {rx_*}} {cfg {cfg_*}} {ph {ph_*}} {corr {corr_*}} {part {part_*}} {wl {wl_*}} {cr {cr_*}} \
                  {st {st_*}} {scan {scan_*}} {reset rst_n}

# Margins of the specification (Partition ports) for the new budget that the
# table proposes beside each measured share
REBUDGET_SDC = constraints/cpe_chain.sdc
REBUDGET_MARGIN_SS = 15
REBUDGET_MARGIN_FF = 10

.PHONY: rebudget rebudget-bad

rebudget:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(REBUDGET_DIR)/$$mode-$$corner/rebudget.log,$(call flat_environment,$$mode,$$corner,$(REBUDGET_DIR)/$$mode-$$corner) \
	    BUDGET_TABLE=$(REBUDGET_DIR)/$$mode-$$corner/budget.tsv BUDGET_GROUPS='$(REBUDGET_GROUPS)' $(CHECK_STA) scripts/rebudget.tcl) ) || status=1; \
	done; done; test $$status = 0
	@echo "rebudget: shares and budgets in $(REBUDGET_DIR)/budgets.tsv"
	python3 scripts/rebudget_table.py $(REBUDGET_DIR)/*/budget.tsv --instances '$(PARTITION_INSTANCES)' --sdc $(REBUDGET_SDC) \
	  --margin-ss $(REBUDGET_MARGIN_SS) --margin-ff $(REBUDGET_MARGIN_FF) --step 1 > $(REBUDGET_DIR)/budgets.tsv

rebudget-bad:
	@$(call fails_with,$(CHECKS_DIR)/bad/rebudget.log,$(call flat_environment,func,FF,$(CHECKS_DIR)/bad/rebudget) \
	  BUDGET_TABLE=$(CHECKS_DIR)/bad/rebudget/budget.tsv BUDGET_GROUPS='{rx {rx_*}} {tx {tx_*}}' $(CHECK_STA) scripts/rebudget.tcl,rebudget: group tx matches no pin of u_chain0)
	@python3 tests/cases/rebudget_case.py $(CHECKS_DIR)/cases/rebudget --sdc $(REBUDGET_SDC) --instances '$(PARTITION_INSTANCES)'
	@$(call fails_with,$(CHECKS_DIR)/bad/rebudget_table.log,python3 scripts/rebudget_table.py $(CHECKS_DIR)/cases/rebudget/*/budget.tsv \
	  --instances '$(PARTITION_INSTANCES)' --sdc $(REBUDGET_SDC) --margin-ss $(REBUDGET_MARGIN_SS) --margin-ff $(REBUDGET_MARGIN_FF),rebudget: FAIL rx input func max: .*5.0 ps over)

# The top's flow reading of the same shares, through the partition's budget
# model and the budget constraints, on sign-off's extraction of the top
#
#   make budget-readback       every group within 1 ps of rebudget's flat shares
#   make budget-readback-bad   the constraints built with one budget 20 ps off, which must fail
BUDGET_VIEWS = build/cpe_chain/abstract
BUDGET_TOLERANCE_PS = 1

# $(1) mode, $(2) corner, $(3) work folder, $(4) partition SDC that the constraints take
budget_readback = $(call flat_environment,$(1),$(2),$(3)) CONSTRAINED_SDC=$(4) \
  PARTITION_MODEL=$(BUDGET_VIEWS)/cpe_chain_budget_$$(test $(2) = SS && echo slow || echo fast).lib \
  LATENCY_TABLE=$(BUDGET_VIEWS)/cpe_chain_latency.tsv BUDGET_SDC=$(REBUDGET_SDC) TOLERANCE_PS=$(BUDGET_TOLERANCE_PS) \
  SHARES_TABLE=$(REBUDGET_DIR)/$(1)-$(2)/budget.tsv $(CHECK_STA) scripts/budget_readback.tcl

.PHONY: budget-readback budget-readback-bad

budget-readback:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(REBUDGET_DIR)/readback/$$mode-$$corner/readback.log,$(call budget_readback,$$mode,$$corner,$(REBUDGET_DIR)/readback/$$mode-$$corner,$(REBUDGET_SDC))) ) || status=1; \
	done; done; exit $$status

budget-readback-bad:
	@mkdir -p $(CHECKS_DIR)/bad/budget_readback
	@awk '/^  cfg / { $$3 = $$3 + 20; changed++ } { print } END { exit changed != 1 }' $(REBUDGET_SDC) > $(CHECKS_DIR)/bad/budget_readback/cpe_chain.sdc
	@$(call fails_with,$(CHECKS_DIR)/bad/budget_readback.log,$(call budget_readback,func,SS,$(CHECKS_DIR)/bad/budget_readback,$(CHECKS_DIR)/bad/budget_readback/cpe_chain.sdc),budget_readback: FAIL func SS)
