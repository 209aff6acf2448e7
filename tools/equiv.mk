# equivalence of the placed, scan-stitched netlist with the RTL

# eqcheck takes no path through a symbolic link, and build may be one
EQUIV := $(shell realpath -m $(BUILD))/equiv
EQUIV_REF = $(EQUIV)/ref.v

.PHONY: equiv equiv-bad

# the RTL as one flat reference, without the scan outputs, which the RTL ties to 0 and the chains drive
$(EQUIV_REF): $(RTL_FILES) $(LIB_FILES)
	@mkdir -p $(EQUIV)
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV)/ref_findings.txt -o $@ $(RTL_FILES) > $(EQUIV)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV)/ref.log; exit 1; }

# A netlist of the placed design for the check: the scan outputs become inner wires, and the tap cells,
# which have no Liberty view, are left out.
define equiv_netlist
	@sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' \
	    -e '/^ *TAPCELL_[A-Za-z0-9_]* [^ ]* ();$$/d' $(1) > $(2)
	@if grep -q -e '^ *scan_out[,)]' -e 'output .*scan_out;' -e '^ *TAPCELL_' $(2); then \
	    echo "FAIL $(2) still has scan_out as a port, or tap cells"; exit 1; fi
endef

$(EQUIV)/placed.v: $(CHECK_NETLIST)
	@mkdir -p $(EQUIV)
	$(call equiv_netlist,$<,$@)

# the same netlist with one gate before the APB error flag changed
$(EQUIV)/changed.v: $(BUILD)/3_4_detail_place.odb tests/cases/equiv_changed_gate.tcl
	@mkdir -p $(EQUIV)
	@INPUT_DB=$< NETLIST=$(EQUIV)/changed_written.v $(TIMEOUT) $(RUN_LAYOUT) tests/cases/equiv_changed_gate.tcl \
	    > $(EQUIV)/changed.log 2>&1 || { tail -20 $(EQUIV)/changed.log; exit 1; }
	@grep '^changed:' $(EQUIV)/changed.log
	$(call equiv_netlist,$(EQUIV)/changed_written.v,$@)

# run folder, netlist, exit status that passes; the inputs lie one folder below the run folder
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(EQUIV_REF) $(EQUIV_REF).boxes $(1)/in/
	@cp $(2) $(1)/in/net.v
	@cp -r $(BUILD)/stages $(1)/in/stages
	@libraries=$$(printf "'%s', " $(LIB_FILES)); \
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBRARIES@|[$${libraries%, }]|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equiv.yaml > $(1)/job.yaml
	@echo "equivalence: $(1)/run.log"
	@cd $(1) && $(TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(grep -h 'Verdict:' run.log | tail -1 | sed 's/.*Verdict: //'); \
	echo "$${verdict:-no verdict}"; \
	if [ $$status -ne $(3) ]; then tail -20 run.log; echo "FAIL $@: exit $$status, not $(3)"; exit 1; fi; \
	echo "ok   $@: exit $$status"
endef

equiv: $(EQUIV_REF) $(EQUIV)/placed.v $(BUILD)/synth.v
	$(call equiv_run,$(EQUIV)/placed,$(EQUIV)/placed.v,0)

# not equivalent (1) is the only outcome that passes, since no answer (2) would also follow from a time-out
equiv-bad: $(EQUIV_REF) $(EQUIV)/changed.v $(BUILD)/synth.v
	$(call equiv_run,$(EQUIV)/changed,$(EQUIV)/changed.v,1)
