# Each gate of the flow must stop its stage on a broken copy of that stage's input, with the message
# that names the fault. The macro and supply cases break a saved database and call the gate; the
# constraint cases run the global placement stage itself with a broken SDC.
GATES = $(BUILD)/gates
GATE_DBS = $(BUILD)/2_2_macro_place.odb $(BUILD)/2_5_power_grid.odb $(BUILD)/3_1_scan_swap.odb

.PHONY: check-gates

check-gates: $(GATE_DBS)
	@mkdir -p $(GATES); \
	passed=0; failed=0; \
	for case in "macro_overlap.tcl|2_2_macro_place|overlaps u_hmem1.u_macro" \
	            "macro_outside.tcl|2_2_macro_place|reaches outside the core" \
	            "macro_turned.tcl|2_2_macro_place|u_cmem.u_macro is turned R180, not one of R0 MY" \
	            "macro_unplaced.tcl|2_2_macro_place|u_gmem.u_macro is NONE, not FIRM or PLACED" \
	            "supply_pin_open.tcl|2_5_power_grid|/VSS is not connected" \
	            "supply_island.tcl|2_5_power_grid|the grid of VDD is not in one piece" \
	            "sdc_missing_port.sdc|3_1_scan_swap|port 'h_axis_tkeep' not found" \
	            "sdc_no_output_delay.sdc|3_1_scan_swap|endpoint llr_axis_tvalid has no setup check"; do \
	    file=$${case%%|*}; rest=$${case#*|}; stage=$${rest%%|*}; expected=$${rest#*|}; \
	    log=$(GATES)/$${file%.*}.log; \
	    if [ "$${file##*.}" = sdc ]; then \
	        command="env SDC=tests/cases/$$file $(RUN_LAYOUT) flow/global_place.tcl"; \
	    else \
	        command="$(RUN_LAYOUT) tests/cases/$$file"; \
	    fi; \
	    if INPUT_DB=$(BUILD)/$$stage.odb OUTPUT_DB=$(GATES)/$${file%.*}.odb $(TIMEOUT) $$command > $$log 2>&1; then \
	        echo "FAIL $$file: the gate passed a bad input"; failed=$$((failed + 1)); \
	    elif grep -q '^GATE FAIL' $$log && grep -qF "$$expected" $$log; then \
	        echo "ok   $$file: stopped as expected ($$expected)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$file: stopped without \"$$expected\""; tail -20 $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "gates: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
