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
