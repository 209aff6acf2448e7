# Release 1.3: the sequencer holds its gain and row-scale requests to the reciprocal unit while a pivot
# goes through it. The RTL change and the bench's new case are patches in eco/1.3, applied after those
# of release 1.2 to a copy of rtl/, tb/, tests/, model/ and design.json. The RTL is laid out anew by the
# same stages as 1.2, in a build folder of its own, with the pins of releases 1.1 and 1.2 held.
FEED = eco/1.3
FEED_PATCHES = $(REPAIRS_PATCHES) $(sort $(wildcard $(FEED)/*.patch))
FEED_BUILD = build/$(DESIGN)_1.3
FEED_SRC = $(FEED_BUILD)/src
FEED_VARS = DESIGN_JSON=$(FEED_SRC)/design.json CHECK_RTL=$(FEED_SRC)/rtl EARLY_CONFIG=signoff/$(DESIGN)_feed.toml \
    PIN_PLACE_SCRIPT=pin_place_held GLOBAL_PLACE_SCRIPT=global_place_held PIN_PLACE_FILES=flow/pins_1.1.tcl
FEED_MAKE = $(MAKE) BUILD=$(FEED_BUILD) $(FEED_VARS)

.PHONY: feed-src feed feed-picture signoff-1.3 views-1.3 feed-inputs print-feed-vars

$(eval $(call release_src,$(FEED_SRC),$(FEED_PATCHES)))
feed-src: $(FEED_SRC)/design.json

# the layout of 1.3 to the swap stage and its GDS
feed: $(FEED_SRC)/design.json
	$(FEED_MAKE) vt-swap

feed-picture: $(FEED_SRC)/design.json
	$(FEED_MAKE) final-picture-small

# The [frozen] table of 1.3 compares its layout with that of 1.2, so both are built; with make -j 2
# side by side.
feed-inputs: $(FEED_SRC)/design.json
	$(FEED_MAKE) signoff-inputs

signoff-1.3: repairs feed-inputs
	$(FEED_MAKE) signoff-run SIGNOFF_CONFIG=signoff/$(DESIGN)_feed.toml

views-1.3: $(FEED_SRC)/design.json
	$(FEED_MAKE) views

# the settings of 1.3 for a make of its own, such as CI's
print-feed-vars:
	@echo '$(FEED_VARS)'

# The bench of 1.3 must fail on the RTL of 1.2 in the run that holds its new case.
FEED_BAD = $(FEED_BUILD)/bench_on_1.2
FEED_BAD_RUNS = registers
.PHONY: check-feed-bench-bad
check-feed-bench-bad: $(FEED_SRC)/design.json $(REPAIRS_SRC)/design.json
	@rm -rf $(FEED_BAD) && mkdir -p $(FEED_BAD)
	@cp -r $(REPAIRS_SRC)/rtl $(FEED_SRC)/tb $(FEED_SRC)/tests $(FEED_BAD)/
	@sed 's#$(FEED_SRC)/#$(FEED_BAD)/#g' $(FEED_SRC)/design.json > $(FEED_BAD)/design.json
	@signoff run signoff/$(DESIGN)_feed.toml -D src=$(FEED_BAD) -j 4 --only design,bench \
	    --out $(FEED_BAD)/signoff > $(FEED_BAD)/signoff.log 2>&1; \
	if ! grep -q '^FAIL  *bench ' $(FEED_BAD)/signoff.log; then \
	    cat $(FEED_BAD)/signoff.log; echo "FAIL $@: the bench of 1.3 did not fail on the RTL of 1.2"; exit 1; \
	fi; \
	for run in $(FEED_BAD_RUNS); do \
	    if grep -qE "fail run/test=$$run(,[^:]*)?: BENCH FAIL" $(FEED_BAD)/signoff.log; then \
	        echo "ok   $@: run $$run fails on the RTL of 1.2"; \
	    else \
	        grep -E '^(PASS|FAIL|ERROR) |fail run/' $(FEED_BAD)/signoff.log; echo "FAIL $@: run $$run passed on the RTL of 1.2"; exit 1; \
	    fi; \
	done
