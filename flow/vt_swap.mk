# Release 1.1: the threshold-voltage swap on the routed database of release 1.0 (the ECO stage), in
# files of its own. The stages of 1.0 and their database stay as they are.

# the 1.0 routed extraction, which the swap reuses since no wire moves
$(BUILD)/eco.spef: $(BUILD)/eco.odb ;
export VT_SWAP_SPEF = $(BUILD)/eco.spef
export APPROVED = $(CELLLIST)/approved.txt

VT_SWAP_INPUTS = flow/vt_swap.tcl $(BACK_END_INPUTS) $(BUILD)/eco.odb $(BUILD)/eco.spef $(CELLLIST)/approved.txt
$(eval $(call hash_file,vt_swap,$(VT_SWAP_INPUTS),$(THREADS)))
$(BUILD)/vt_swap.odb: $(BUILD)/vt_swap.hash | $(BUILD)/logs
	@echo "vt_swap: $(BUILD)/logs/vt_swap.log"
	@INPUT_DB=$(BUILD)/eco.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/vt_swap.def \
	    $(TIMEOUT) $(RUN_LAYOUT) flow/vt_swap.tcl > $(BUILD)/logs/vt_swap.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/vt_swap.log; exit 1; }
	@grep -E "^(before|after) (ss|ff)(_shift)?: setup|^vt_swap" $(BUILD)/logs/vt_swap.log || true
$(BUILD)/vt_swap.def $(BUILD)/vt_swap.v $(BUILD)/vt_swap_swaps.tsv: $(BUILD)/vt_swap.odb ;
$(eval $(call gds_file,vt_swap))

.PHONY: vt-swap
vt-swap: $(BUILD)/vt_swap.odb $(BUILD)/vt_swap.gds

# Each pair of flavours that the swap list uses has the same LEF abstract but for its name.
CELL_LEFS = $(filter %_1x_220121a.lef,$(LEF_FILES))
.PHONY: check-vt-pairs check-vt-pairs-cases
check-vt-pairs: $(BUILD)/vt_swap_swaps.tsv
	$(PYTHON_EXE) scripts/vt_pairs.py --swaps $< $(CELL_LEFS)

# The check must pass a pair of the kit and fail the same pair where the LVT cell is one site wider.
VT_PAIRS_CASES = $(BUILD)/vt_pairs_cases
check-vt-pairs-cases:
	@mkdir -p $(VT_PAIRS_CASES)
	@printf 'case\ttop\tINVx1_ASAP7_75t_SL\tINVx1_ASAP7_75t_L\tSL>L\t0.0\n' > $(VT_PAIRS_CASES)/swaps.tsv
	@sed '/^MACRO INVx1_ASAP7_75t_L$$/,/^END INVx1_ASAP7_75t_L$$/s/SIZE 0.162 BY 0.27/SIZE 0.216 BY 0.27/' \
	    $(filter %_L_1x_220121a.lef,$(CELL_LEFS)) > $(VT_PAIRS_CASES)/wide.lef
	@if ! $(PYTHON_EXE) scripts/vt_pairs.py --swaps $(VT_PAIRS_CASES)/swaps.tsv $(CELL_LEFS) \
	        > $(VT_PAIRS_CASES)/clean.log 2>&1; then \
	    echo "FAIL vt_pairs: the kit's own pair failed"; cat $(VT_PAIRS_CASES)/clean.log; exit 1; \
	fi; echo "ok   vt_pairs: the kit's INVx1 pair passes"
	@if $(PYTHON_EXE) scripts/vt_pairs.py --swaps $(VT_PAIRS_CASES)/swaps.tsv \
	        $(filter-out %_L_1x_220121a.lef,$(CELL_LEFS)) $(VT_PAIRS_CASES)/wide.lef > $(VT_PAIRS_CASES)/wide.log 2>&1; then \
	    echo "FAIL vt_pairs: passed a pair of different sizes"; exit 1; \
	elif grep -q "statement .*SIZE 0.162 BY 0.27.*SIZE 0.216 BY 0.27" $(VT_PAIRS_CASES)/wide.log; then \
	    echo "ok   vt_pairs: failed as expected on the wider LVT cell"; \
	else \
	    echo "FAIL vt_pairs: failed without naming the size"; cat $(VT_PAIRS_CASES)/wide.log; exit 1; \
	fi
