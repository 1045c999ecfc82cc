# Partition port budgets from flat timing of both levels
#
#   make rebudget       outside share at each partition pin group, every instance, mode and corner
#   make rebudget-bad   the same script on a group that matches no pin, which must fail

REBUDGET_DIR ?= $(CHECKS_DIR)/rebudget
REBUDGET_GROUPS = {rx {rx_*}} {cfg {cfg_*}} {ph {ph_*}} {corr {corr_*}} {part {part_*}} {wl {wl_*}} {cr {cr_*}} \
                  {st {st_*}} {scan {scan_*}} {reset rst_n}

# Margins of the specification (Partition ports), the most that the ingress
# pins' flat window leaves once the partition repairs hold 10 ps past zero
REBUDGET_MARGIN_SS = 15
REBUDGET_MARGIN_FF = 10

.PHONY: rebudget rebudget-bad

rebudget:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call logged,$(REBUDGET_DIR)/$$mode-$$corner/rebudget.log,$(call flat_environment,$$mode,$$corner,$(REBUDGET_DIR)/$$mode-$$corner) \
	    BUDGET_TABLE=$(REBUDGET_DIR)/$$mode-$$corner/budget.tsv BUDGET_GROUPS='$(REBUDGET_GROUPS)' $(CHECK_STA) scripts/rebudget.tcl) ) || status=1; \
	done; done; test $$status = 0
	python3 scripts/rebudget_table.py $(REBUDGET_DIR)/*/budget.tsv --instances '$(PARTITION_INSTANCES)' \
	  --margin-ss $(REBUDGET_MARGIN_SS) --margin-ff $(REBUDGET_MARGIN_FF) --step 1 > $(REBUDGET_DIR)/budgets.tsv
	@echo "rebudget: budgets in $(REBUDGET_DIR)/budgets.tsv"

rebudget-bad:
	@$(call fails_with,$(CHECKS_DIR)/bad/rebudget.log,$(call flat_environment,func,FF,$(CHECKS_DIR)/bad/rebudget) \
	  BUDGET_TABLE=$(CHECKS_DIR)/bad/rebudget/budget.tsv BUDGET_GROUPS='{rx {rx_*}} {tx {tx_*}}' $(CHECK_STA) scripts/rebudget.tcl,rebudget: group tx matches no pin of u_chain0)
