DESIGN = mdet_tile
BUILD ?= build/$(DESIGN)
# The ECO stage repairs what routing left and ends release 1.0. Release 1.1 swaps threshold-voltage
# flavours on that database (flow/vt_swap.mk), and its stage is the last: sign-off, the checks and the
# views read it. The targets of release 1.0 set LAST to the ECO stage.
LAST = $(BUILD)/vt_swap
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TCLSH ?= tclsh
TIMEOUT ?= timeout 3600

include tools/tools.mk

# libraries: the slow corner for synthesis and placement, SRAM views last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# the RTL in the order of the design description, less the SRAM models, which synthesis takes from Liberty
DESIGN_JSON ?= design.json
RTL_FILES ?= $(filter-out %/fakeram_256x64_model.sv %/fakeram7_128x64_model.sv,\
    $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(DESIGN_JSON)]]] files]' | $(TCLSH)))

# an outline for trial runs, as "width height" in um; empty once it is derived from the netlist
CORE_SIZE ?=

CELLLIST = $(BUILD)/celllist

# what the synthesis and layout scripts read from their environment
export DESIGN_TOP = $(DESIGN)
export PLATFORM_DIR THREADS CORE_SIZE
export CELL_LIBS MACRO_LIBS LEF_FILES
export LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)
export SDC = constraints/func.sdc
export DONT_USE = $(CELLLIST)/dont_use.txt

.PHONY: all cells synth floorplan place picture check check-cells check-floorplan check-tools report-cells early clean FORCE
all: place picture

# A stage runs again when the content of its inputs changes. Each stage has a hash file that is rewritten only
# when the hashes of its inputs and settings differ, and the stage's output depends on that file alone.
define hash_file
$(BUILD)/$(1).hash: FORCE $(2) | $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(BUILD) $(BUILD)/logs:
	mkdir -p $@

# approved cell list
CELLLIST_INPUTS = scripts/celllist/make_list.tcl $(CELL_LIBS) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)
$(eval $(call hash_file,celllist,$(CELLLIST_INPUTS),$(PLATFORM_DIR)))
$(CELLLIST)/approved.txt $(CELLLIST)/dont_use.txt $(CELLLIST)/dont_use_synthesis.txt &: $(BUILD)/celllist.hash
	$(TCLSH) scripts/celllist/make_list.tcl -platform $(PLATFORM_DIR) -out $(CELLLIST)
cells: $(CELLLIST)/approved.txt

# synthesis
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(CELLLIST)/dont_use_synthesis.txt $(RTL_FILES) $(CELL_LIBS) $(MACRO_LIBS)
$(eval $(call hash_file,synth,$(SYNTH_INPUTS),$(THREADS)))
$(BUILD)/synth.v: $(BUILD)/synth.hash | $(BUILD)/logs
	@echo "synthesis: $(BUILD)/logs/synth.log"
	@SYNTH_OUT=$(BUILD) SYNTH_DONT_USE=$(CELLLIST)/dont_use_synthesis.txt SYNTH_SOURCES="$(RTL_FILES)" \
	    SYNTH_SDC=constraints/func.sdc $(TIMEOUT) $(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(BUILD)/logs/synth.log || true
synth: $(BUILD)/synth.v

# layout stages, each from the database of the one before
LAYOUT_INPUTS = flow/load.tcl flow/settings.tcl flow/bands.tcl flow/pin_constraints.tcl flow/gates.tcl flow/scan_trace.tcl constraints/func.sdc $(CELLLIST)/dont_use.txt

# stage, script, input (database or netlist), settings that are not files, further input files
define layout_stage
$(eval $(call hash_file,$(1),flow/$(2).tcl $(LAYOUT_INPUTS) $(3) $(5),$(4)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash | $(BUILD)/logs
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@$(if $(filter %.odb,$(3)),INPUT_DB=$(3),NETLIST=$(3)) OUTPUT_DB=$$@ OUTPUT_DEF=$(BUILD)/$(1).def \
	    $(TIMEOUT) $(RUN_LAYOUT) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
$(2): $(BUILD)/$(1).odb
.PHONY: $(2)
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(BUILD)/synth.v,$(CORE_SIZE)))
$(eval $(call layout_stage,2_2_macro_place,macro_place,$(BUILD)/2_1_floorplan.odb))
# a later release may hold the pins of an earlier one (flow/repairs.mk)
PIN_PLACE_SCRIPT ?= pin_place
GLOBAL_PLACE_SCRIPT ?= global_place
PIN_PLACE_FILES ?=
$(eval $(call layout_stage,2_3_pin_place,$(PIN_PLACE_SCRIPT),$(BUILD)/2_2_macro_place.odb,,$(PIN_PLACE_FILES)))
$(eval $(call layout_stage,2_4_taps,taps,$(BUILD)/2_3_pin_place.odb))
$(eval $(call layout_stage,2_5_power_grid,power_grid,$(BUILD)/2_4_taps.odb))
$(eval $(call layout_stage,3_1_scan_swap,scan_swap,$(BUILD)/2_5_power_grid.odb))
$(eval $(call layout_stage,3_2_global_place,$(GLOBAL_PLACE_SCRIPT),$(BUILD)/3_1_scan_swap.odb))
$(eval $(call layout_stage,3_3_scan_stitch,scan_stitch,$(BUILD)/3_2_global_place.odb))
$(eval $(call layout_stage,3_4_detail_place,detail_place,$(BUILD)/3_3_scan_stitch.odb))

floorplan: $(BUILD)/2_5_power_grid.odb
place: $(BUILD)/3_4_detail_place.odb

# picture of the placed block
$(BUILD)/$(DESIGN).png: $(BUILD)/3_4_detail_place.odb flow/picture.tcl
	@PICTURE_DEF=$(BUILD)/3_4_detail_place.def PICTURE=$@ $(TIMEOUT) $(DRAW) flow/picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
picture: $(BUILD)/$(DESIGN).png

# checks
check: check-cells check-floorplan

# The report must fail on each bad netlist of tests/cases with the expected message, and pass on the clean one.
check-cells: $(CELLLIST)/approved.txt
	@report="$(TCLSH) scripts/celllist/report_cells.tcl -list $(CELLLIST)/approved.txt -macros fakeram*"; \
	passed=0; failed=0; \
	for case in "cells_ao322.v:off list: u_sum (AO322x2_ASAP7_75t_R)" \
	            "cells_slvt_flop.v:off list: u_hold (DFFHQNx1_ASAP7_75t_SL)" \
	            "cells_slvt_share.def:SLVT share 50.00% over 35.0%"; do \
	    file=$${case%%:*}; expected=$${case#*:}; \
	    if $$report tests/cases/$$file > $(BUILD)/check_$$file.log 2>&1; then \
	        echo "FAIL $$file: the report passed a bad netlist"; failed=$$((failed + 1)); \
	    elif grep -qF "$$expected" $(BUILD)/check_$$file.log; then \
	        echo "ok   $$file: failed as expected ($$expected)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$file: failed without \"$$expected\""; cat $(BUILD)/check_$$file.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if $$report tests/cases/cells_clean.v > $(BUILD)/check_cells_clean.v.log 2>&1; then \
	    echo "ok   cells_clean.v: passed"; passed=$$((passed + 1)); \
	else \
	    echo "FAIL cells_clean.v: the report failed a clean netlist"; cat $(BUILD)/check_cells_clean.v.log; failed=$$((failed + 1)); \
	fi; \
	echo "cell list: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-floorplan: $(BUILD)/3_4_detail_place.odb
	INPUT_DB=$< $(TIMEOUT) $(RUN_LAYOUT) scripts/check_floorplan.tcl

# cell use of the latest netlist
report-cells: $(BUILD)/3_4_detail_place.odb $(CELLLIST)/approved.txt
	$(TCLSH) scripts/celllist/report_cells.tcl -list $(CELLLIST)/approved.txt -macros 'fakeram*' $(BUILD)/3_4_detail_place.def

# constraints and taps of the placed block at every mode and corner
EARLY_OUT ?= $(BUILD)/early
EARLY_CONFIG ?= signoff/$(DESIGN).toml
early: $(BUILD)/3_4_detail_place.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/3_4_detail_place.def --out $(EARLY_OUT)

# the tools that make calls, the simulator of the unit benches and the sign-off command
check-tools:
	@missing=""; \
	for tool in $(TOOLS) verilator signoff; do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "not on PATH:$$missing"; exit 1; fi; \
	echo "on PATH: $(TOOLS) verilator signoff"

# cell use of the routed netlist
report-cells-final: $(LAST).def $(CELLLIST)/approved.txt
	$(TCLSH) scripts/celllist/report_cells.tcl -list $(CELLLIST)/approved.txt -macros 'fakeram*' $(LAST).def

# The whole sign-off from a clean build: the layout to GDS, the sign-off command, and the project's own
# checks on the routed tile. Every part runs even after a failure, and any failure fails the target.
# SIGNOFF_FLAGS passes options to the sign-off command, such as --record. make signoff signs off the
# latest release, 1.3 (flow/feed.mk), and make signoff-1.2 release 1.2 (flow/repairs.mk). make
# signoff-1.1 signs off release 1.1 (the swap stage, with its own configuration and the LEF check of its
# pairs), and make signoff-1.0 release 1.0 (the ECO stage), as they were released.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_leakage.toml
SIGNOFF_EXTRA ?= check-vt-pairs
.PHONY: signoff-run signoff-1.1 signoff-1.0
signoff: signoff-1.3

signoff-run: signoff-inputs
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-back-end report-cells-final $(SIGNOFF_EXTRA) || status=1; \
	$(MAKE) reset-x reset-x-netlist scan-flush CHECK_NETLIST=$(LAST).v || status=1; \
	exit $$status

signoff-1.1:
	$(MAKE) signoff-run

signoff-1.0:
	$(MAKE) signoff-run LAST=$(BUILD)/eco SIGNOFF_CONFIG=signoff/$(DESIGN).toml SIGNOFF_EXTRA=

clean:
	rm -rf $(BUILD)

FORCE:
include tests/checks.mk
include tests/gates.mk
include tools/equiv.mk
include flow/back_end.mk
include flow/vt_swap.mk
include flow/repairs.mk
include flow/feed.mk
