TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB_PYTHON ?= $(or $(PYTHON),python3)
TB_WORK = $(TB_ROOT)/build/checks

.PHONY: stream-reset stream-reset-bad

# stream resets change only at rising edges of their own domain's clock
stream-reset:
	cd $(TB_ROOT) && $(TB_PYTHON) scripts/check_stream_reset.py

# stream resets cleared straight by the soft reset bits must fail, and for the reason given
stream-reset-bad:
	@mkdir -p $(TB_WORK)
	@if cd $(TB_ROOT) && $(TB_PYTHON) scripts/check_stream_reset.py --work build/checks/stream_reset_bad \
	  --patch tests/cases/stream_reset_bad.patch > $(TB_WORK)/$@.out 2>&1; then \
	  cat $(TB_WORK)/$@.out; echo "$@: the check passed a bad input"; exit 1; fi
	@cat $(TB_WORK)/$@.out
	@grep -Eq '^FAIL stream-reset: [1-9][0-9]* changes off' $(TB_WORK)/$@.out \
	  || { echo "$@: the check failed, but not for the expected reason"; exit 1; }
	@echo "$@: failed as expected"
