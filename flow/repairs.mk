# Release 1.2: the repairs of the RTL and its bench, kept as patches in eco/1.2 and applied to a copy of
# rtl/, tb/, tests/, model/ and design.json, so that the RTL, the bench and its cases stay those of
# releases 1.0 and 1.1. The bench of the copy reads its own cases (+cases). The repaired RTL is
# laid out anew by the same stages in a build folder of its own, ending with the swap stage of 1.1. The
# pins stay where release 1.1 has them (flow/pins_1.1.tcl, written by scripts/pin_positions.py from its
# routed DEF), so the pin and global placement stages use scripts that hold them.
REPAIRS = eco/1.2
REPAIRS_PATCHES = $(sort $(wildcard $(REPAIRS)/*.patch))
REPAIRS_BUILD = build/$(DESIGN)_1.2
REPAIRS_SRC = $(REPAIRS_BUILD)/src
REPAIRS_VARS = DESIGN_JSON=$(REPAIRS_SRC)/design.json CHECK_RTL=$(REPAIRS_SRC)/rtl EARLY_CONFIG=signoff/$(DESIGN)_repairs.toml \
    PIN_PLACE_SCRIPT=pin_place_held GLOBAL_PLACE_SCRIPT=global_place_held PIN_PLACE_FILES=flow/pins_1.1.tcl
REPAIRS_MAKE = $(MAKE) BUILD=$(REPAIRS_BUILD) $(REPAIRS_VARS)

.PHONY: repairs-src repairs repairs-picture signoff-1.2 views-1.2

# A release's copy: folder, patches in the order applied. Its design description names its own RTL,
# bench and cases.
define release_src
$(1)/design.json: $(2) design.json $$(wildcard rtl/*.sv tb/* tests/gen_cases.py tests/cases/* model/*.py)
	@rm -rf $(1) && mkdir -p $(1)/tests
	@cp -r design.json rtl tb model $(1)/
	@cp -r tests/gen_cases.py tests/cases $(1)/tests/
	@for patch in $(2); do \
	    patch -d $(1) -p1 --forward --no-backup-if-mismatch --quiet < $$$$patch \
	        || { echo "FAIL $$$$patch does not apply"; rm -f $$@; exit 1; }; \
	done
	@$$(PYTHON_EXE) -c 'import json, sys; src = sys.argv[1]; path = src + "/design.json"; design = json.load(open(path)); \
	    move = lambda names: [src + "/" + name if name.startswith(("rtl/", "tb/", "tests/")) else name for name in names]; \
	    bench = design["bench"]; design["files"] = move(design["files"]); bench["files"] = move(bench["files"]); \
	    bench["data"] = move(bench["data"]); bench["plusargs"] = [run + " +cases=" + src + "/tests/cases/" for run in bench["plusargs"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $(1)
	@echo "copy: $(1) from $(2)"
endef
$(eval $(call release_src,$(REPAIRS_SRC),$(REPAIRS_PATCHES)))
repairs-src: $(REPAIRS_SRC)/design.json

# the layout of 1.2 to the swap stage and its GDS
repairs: $(REPAIRS_SRC)/design.json
	$(REPAIRS_MAKE) vt-swap

repairs-picture: $(REPAIRS_SRC)/design.json
	$(REPAIRS_MAKE) final-picture-small

# The [frozen] table of 1.2 compares its layout with that of 1.1, so both are built. With make -j 2
# the two layouts are built side by side.
.PHONY: frozen-start repairs-inputs
frozen-start:
	$(MAKE) vt-swap

repairs-inputs: $(REPAIRS_SRC)/design.json
	$(REPAIRS_MAKE) signoff-inputs

signoff-1.2: frozen-start repairs-inputs
	$(REPAIRS_MAKE) signoff-run SIGNOFF_CONFIG=signoff/$(DESIGN)_repairs.toml

views-1.2: $(REPAIRS_SRC)/design.json
	$(REPAIRS_MAKE) views

# the settings of 1.2 for a make of its own, such as CI's
.PHONY: print-repairs-vars
print-repairs-vars:
	@echo '$(REPAIRS_VARS)'

# The bench of 1.2 must fail on the RTL of 1.1, in each run that holds a test of the repairs.
REPAIRS_BAD = $(REPAIRS_BUILD)/bench_on_1.1
REPAIRS_BAD_RUNS = mrc exponents registers requests resets
.PHONY: check-repairs-bench-bad
check-repairs-bench-bad: $(REPAIRS_SRC)/design.json
	@rm -rf $(REPAIRS_BAD) && mkdir -p $(REPAIRS_BAD)
	@cp -r rtl $(REPAIRS_SRC)/tb $(REPAIRS_SRC)/tests $(REPAIRS_BAD)/
	@sed 's#$(REPAIRS_SRC)/#$(REPAIRS_BAD)/#g' $(REPAIRS_SRC)/design.json > $(REPAIRS_BAD)/design.json
	@signoff run signoff/$(DESIGN)_repairs.toml -D src=$(REPAIRS_BAD) -j 4 --only design,bench \
	    --out $(REPAIRS_BAD)/signoff > $(REPAIRS_BAD)/signoff.log 2>&1; \
	if ! grep -q '^FAIL  *bench ' $(REPAIRS_BAD)/signoff.log; then \
	    cat $(REPAIRS_BAD)/signoff.log; echo "FAIL $@: the bench of 1.2 did not fail on the RTL of 1.1"; exit 1; \
	fi; \
	for run in $(REPAIRS_BAD_RUNS); do \
	    if grep -qE "fail run/test=$$run(,[^:]*)?: BENCH FAIL" $(REPAIRS_BAD)/signoff.log; then \
	        echo "ok   $@: run $$run fails on the RTL of 1.1"; \
	    else \
	        grep -E '^(PASS|FAIL|ERROR) |fail run/' $(REPAIRS_BAD)/signoff.log; echo "FAIL $@: run $$run passed on the RTL of 1.1"; exit 1; \
	    fi; \
	done
