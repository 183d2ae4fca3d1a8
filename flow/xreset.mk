# RESET X CHECK
# Four-state simulation of the top level from unknown registers through every
# reset, with the kit's SRAM and clock gate models.
XRESET_DIR = build/xreset
XRESET_RTL = $(TOP_RTL)
XRESET_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XRESET_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XRESET_MODELS = $(foreach size,512x64 256x32 256x64,$(XRESET_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(XRESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XRESET_LIBRARY = -l $(XRESET_CELLS)/sg13g2_stdcell.v -l $(XRESET_CELLS)/sg13g2_udp.v

.PHONY: check-xreset check-xreset-fault

# The cell library's timing paths draw "sorry" notes from iverilog, which
# ignores them without -gspecify, so they are kept in the build log.
check-xreset:
	@mkdir -p $(XRESET_DIR)
	@rm -f $(XRESET_DIR)/xreset.vvp $(XRESET_DIR)/func.log $(XRESET_DIR)/test.log
	iverilog -g2012 -DFUNCTIONAL -s xreset_tb -o $(XRESET_DIR)/xreset.vvp \
		tests/xreset_tb.v $(XRESET_RTL) $(XRESET_MODELS) $(XRESET_LIBRARY) > $(XRESET_DIR)/build.log 2>&1 \
		|| { grep -v 'ifnone with an edge' $(XRESET_DIR)/build.log; echo "check-xreset: FAIL, no build"; exit 1; }
	-vvp -n $(XRESET_DIR)/xreset.vvp | tee $(XRESET_DIR)/func.log | grep -E '^(FAIL|ERROR|XRESET)'
	-vvp -n $(XRESET_DIR)/xreset.vvp +test_mode | tee $(XRESET_DIR)/test.log | grep -E '^(FAIL|ERROR|XRESET)'
	@if grep -q '^XRESET PASS func' $(XRESET_DIR)/func.log && grep -q '^XRESET PASS test' $(XRESET_DIR)/test.log \
		&& ! grep -q '^ERROR' $(XRESET_DIR)/func.log $(XRESET_DIR)/test.log; then \
		echo "check-xreset: PASS"; else echo "check-xreset: FAIL"; exit 1; fi

# A copy of the APB bridge without the reset of pready must fail the check,
# with pready unknown while presetn is low.
XRESET_FAULT_DIR = $(XRESET_DIR)/fault

check-xreset-fault:
	@mkdir -p $(XRESET_FAULT_DIR)
	sed '/if (!apb_rst_n) begin/,/end else begin/{/^ *pready *<= 1.b0;$$/d}' rtl/tae_apb_bridge.v \
		> $(XRESET_FAULT_DIR)/tae_apb_bridge.v
	test "$$(diff rtl/tae_apb_bridge.v $(XRESET_FAULT_DIR)/tae_apb_bridge.v | grep -c '^<')" = 1
	! $(MAKE) --no-print-directory check-xreset XRESET_DIR=$(XRESET_FAULT_DIR) \
		XRESET_RTL="$(filter-out rtl/tae_apb_bridge.v,$(XRESET_RTL)) $(XRESET_FAULT_DIR)/tae_apb_bridge.v" \
		> $(XRESET_FAULT_DIR)/check.log 2>&1
	grep -m 3 '^FAIL pready = [xXzZ]' $(XRESET_FAULT_DIR)/check.log
	grep '^check-xreset: FAIL' $(XRESET_FAULT_DIR)/check.log
	@echo "check-xreset fails on the planted fault"
