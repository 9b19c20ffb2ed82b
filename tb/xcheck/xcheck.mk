# FOUR-STATE CHECK
# destage_top under Icarus, where no control output may be unknown from the
# reset assertion on. Logs go to build/xcheck/rtl and build/xcheck/fault.

XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_FAULT := tests/cases/xcheck_flash_tvalid_reset.sed

.PHONY: xcheck xcheck-fault

xcheck:
	SRAM_VERILOG=$(SRAM_VERILOG) $(ROOT)/tb/xcheck/xcheck.sh $(XCHECK_DIR)/rtl

# The fault run must fail on the unknown flash valid, not on a build or tool problem.
xcheck-fault:
	@SRAM_VERILOG=$(SRAM_VERILOG) $(ROOT)/tb/xcheck/xcheck.sh $(XCHECK_DIR)/fault $(XCHECK_FAULT); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^  flash0_tvalid .* FAIL unknown$$' $(XCHECK_DIR)/fault/xcheck.log; then \
	  echo "the four-state check failed on the unreset flash_tvalid, as it must"; \
	else \
	  echo "the four-state check did not fail on the unreset flash_tvalid (status $$status)"; exit 1; \
	fi
