# Almaty-CPE: RTL checks, implementation and sign-off of cpe_chain and cpe_top
#
#   make bench        the testbench runs in Verilator
#   make vectors      regenerate the bench stimulus from the reference model
#   make ci           what CI runs on every landing
#   make place        both levels through detailed placement
#   make implement    both levels to GDS, the partition's views in between
#   make views        hand-off views of both levels under build/*/views, read
#                     back against the sign-off run in build/signoff
#   make signoff      every level rebuilt to GDS, signed off, checked, and its
#                     views written and read back

include mk/checks.mk
include mk/rebudget.mk

SIGNOFF = signoff
SIGNOFF_CORES = 8
OUT = build/signoff

.PHONY: all bench vectors ci ci-function ci-gp ci-gates ci-chain-early ci-top-early place implement views signoff clean

all: bench

bench:
	tb/run.sh

vectors:
	python3 tests/cases/generate.py

# CI
# Once the partition is placed globally, its CI gates, its early run and the
# top's early run (which needs the partition placed and its views written)
# go side by side.
ci: ci-function chain-release ci-gates ci-chain-early ci-top-early

ci-function:
	$(SIGNOFF) run signoff/cpe_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(OUT)/ci-top-function
	$(SIGNOFF) run signoff/cpe_chain.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(OUT)/ci-chain-function

ci-gp:
	$(MAKE) -C flow chain-gp

ci-gates: ci-gp
	$(MAKE) -C flow ci-gates

ci-chain-early: ci-gp
	$(SIGNOFF) run signoff/cpe_chain.toml -j $(SIGNOFF_CORES) --early build/cpe_chain/global_placed.odb --out $(OUT)/ci-chain-early

ci-top-early: ci-gp
	$(MAKE) -C flow chain-place
	$(MAKE) -C flow chain-abstract
	$(MAKE) -C flow top-synth
	$(SIGNOFF) run signoff/cpe_top.toml -j $(SIGNOFF_CORES) --early build/cpe_top/synth.v --out $(OUT)/ci-top-early

# Implementation
# The top's synthesis and floorplan read the partition's views, so the
# partition is finished and its views written before the top starts.
place:
	$(MAKE) -C flow chain-place chain-abstract top-place

implement:
	$(MAKE) -C flow chain-final
	$(MAKE) -C flow chain-abstract-final
	$(MAKE) -C flow top-final

views: implement
	$(MAKE) -C flow chain-views top-views SIGNOFF_OUT=$(abspath $(OUT))

# Every level rebuilt, signed off and checked, then the hand-off views
# written and read back against that sign-off, and the outside shares at the
# partition pins measured on the new layouts and held to their budgets. The
# partition's sign-off runs beside the top's implementation, which needs only
# the partition's views. Each step runs even when an earlier one fails, and
# the target fails if any did.
CHAIN_SIGNOFF_LOG = build/cpe_chain_signoff.log

signoff:
	$(MAKE) -C flow chain-final
	$(MAKE) -C flow chain-abstract-final
	@status=0; \
	( $(SIGNOFF) run signoff/cpe_chain.toml -j $(SIGNOFF_CORES) --record > $(CHAIN_SIGNOFF_LOG) 2>&1 ) & chain=$$!; \
	$(MAKE) -C flow top-final || status=1; \
	wait $$chain || status=1; \
	cat $(CHAIN_SIGNOFF_LOG); \
	$(SIGNOFF) run signoff/cpe_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) -k -j3 checks checks-bad rebudget-bad || status=1; \
	$(MAKE) -k -j2 views rebudget || status=1; \
	$(MAKE) -C flow views-check-bad SIGNOFF_OUT=$(abspath $(OUT)) || status=1; \
	exit $$status

clean:
	rm -rf build/cpe_chain build/cpe_top build/signoff build/verif build/checks
