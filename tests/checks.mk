# reset from an unknown state, and a flush of every scan chain, in the four-state simulator
CHECKS = $(BUILD)/checks
CELL_MODELS = $(CHECKS)/cells
CHECK_DB ?= $(BUILD)/3_4_detail_place.odb
CHECK_NETLIST ?= $(CHECKS)/3_4_detail_place.v
CHECK_RTL ?= rtl
export SIMULATE SIMULATE_NETLIST

.PHONY: reset-x reset-x-netlist scan-flush reset-x-bad reset-x-netlist-bad scan-flush-bad

$(CELL_MODELS)/cells_R.v: tests/reset_x/cell_models.sh
	@tests/reset_x/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(CELL_MODELS)

# the scan-stitched netlist of the placed database
$(CHECKS)/3_4_detail_place.v: $(CHECK_DB) tests/scan_flush/write_netlist.tcl
	@mkdir -p $(CHECKS)
	@INPUT_DB=$< NETLIST=$@ $(TIMEOUT) $(RUN_LAYOUT) tests/scan_flush/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
	    || { tail -20 $(CHECKS)/write_netlist.log; exit 1; }

reset-x: $(CELL_MODELS)/cells_R.v
	@tests/reset_x/run.sh --out $(CHECKS)/reset_x_rtl --models $(CELL_MODELS) --rtl $(CHECK_RTL)

reset-x-netlist: $(CELL_MODELS)/cells_R.v $(CHECK_NETLIST)
	@tests/reset_x/run.sh --out $(CHECKS)/reset_x_netlist --models $(CELL_MODELS) --netlist $(CHECK_NETLIST)

scan-flush: $(CELL_MODELS)/cells_R.v $(CHECK_NETLIST)
	@tests/scan_flush/run.sh --out $(CHECKS)/scan_flush --models $(CELL_MODELS) --netlist $(CHECK_NETLIST)

# Each check must fail on a broken copy of its input, with the message that names the fault.
# command, log, expected message
define expect_failure
@if $(1) > $(2) 2>&1; then \
	    cat $(2); echo "FAIL $@: the check passed a broken input"; exit 1; \
	elif grep -qF '$(3)' $(2); then \
	    echo "ok   $@: failed as expected ($(3))"; \
	else \
	    cat $(2); echo "FAIL $@: the check failed without \"$(3)\""; exit 1; \
	fi
endef

# the registers' clock gate stays closed during the core reset, so CTRL and N0 read unknown
reset-x-bad: $(CELL_MODELS)/cells_R.v
	@rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad/rtl
	@cp $(CHECK_RTL)/*.sv $(CHECKS)/reset_x_bad/rtl/
	@sed -i 's/\.en(request || rst)/.en(request \&\& !rst)/' $(CHECKS)/reset_x_bad/rtl/mdet_csr.sv
	@grep -qF '.en(request && !rst)' $(CHECKS)/reset_x_bad/rtl/mdet_csr.sv \
	    || { echo "FAIL $@: the clock gate of mdet_csr was not found"; exit 1; }
	$(call expect_failure,tests/reset_x/run.sh --out $(CHECKS)/reset_x_bad/run --models $(CELL_MODELS) \
	    --rtl $(CHECKS)/reset_x_bad/rtl,$(CHECKS)/reset_x_bad/check.log,ERROR apb_prdata unknown)

# the same clock gate with its enable tied low in a copy of the netlist
reset-x-netlist-bad: $(CELL_MODELS)/cells_R.v $(CHECK_NETLIST)
	@rm -rf $(CHECKS)/reset_x_netlist_bad && mkdir -p $(CHECKS)/reset_x_netlist_bad
	@python3 tests/scan_flush/tie_pin.py $(CHECK_NETLIST) '\u_csr.u_config_gate.u_cell' ENA 0 \
	    $(CHECKS)/reset_x_netlist_bad/netlist.v
	$(call expect_failure,tests/reset_x/run.sh --out $(CHECKS)/reset_x_netlist_bad/run --models $(CELL_MODELS) \
	    --netlist $(CHECKS)/reset_x_netlist_bad/netlist.v,$(CHECKS)/reset_x_netlist_bad/check.log,ERROR apb_prdata unknown)

# the middle flop of chain 3 loses its scan enable in one copy and its scan input in another
SCAN_BAD = $(CHECKS)/scan_flush_bad
scan-flush-bad: $(CELL_MODELS)/cells_R.v $(CHECK_NETLIST)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@python3 tests/scan_flush/trace_chains.py $(CHECK_NETLIST) --include $(SCAN_BAD)/chains.svh \
	    --order $(SCAN_BAD)/chains.txt > $(SCAN_BAD)/trace.log || { cat $(SCAN_BAD)/trace.log; exit 1; }
	@flop=$$(awk '$$1 == 3 { name[$$2] = $$3; count = $$2 } END { print name[int(count / 2)] }' $(SCAN_BAD)/chains.txt); \
	python3 tests/scan_flush/tie_pin.py $(CHECK_NETLIST) "$$flop" SE 0 $(SCAN_BAD)/no_enable.v && \
	python3 tests/scan_flush/tie_pin.py $(CHECK_NETLIST) "$$flop" SI 0 $(SCAN_BAD)/cut.v
	$(call expect_failure,tests/scan_flush/run.sh --out $(SCAN_BAD)/no_enable --models $(CELL_MODELS) \
	    --netlist $(SCAN_BAD)/no_enable.v,$(SCAN_BAD)/no_enable.log,ERROR scan_out[3] at shift)
	$(call expect_failure,tests/scan_flush/run.sh --out $(SCAN_BAD)/cut --models $(CELL_MODELS) \
	    --netlist $(SCAN_BAD)/cut.v,$(SCAN_BAD)/cut.log,ERROR chain 3: after)
