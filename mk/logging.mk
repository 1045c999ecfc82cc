# Log helpers of the check targets

# Runs a command into a log, shows its own summary lines and keeps its status.
# $(1) log, $(2) command
define logged
mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1; status=$$?; grep -E '^[a-z_]+: |^Error|^Traceback' $(1); exit $$status
endef

# Runs a command that must fail with a message.
# $(1) log, $(2) command, $(3) expected message (extended regular expression)
define fails_with
mkdir -p $(dir $(1)) && if { $(2); } > $(1) 2>&1; then echo "$@: the broken input passed"; exit 1; fi; \
if ! grep -E -q '$(3)' $(1); then echo "$@: failed without the expected message"; tail -3 $(1); exit 1; fi; \
echo "$@: failed as expected:"; grep -E -m2 '$(3)' $(1)
endef
