# clock tree, timing repair, routing, fill and the final files, the ECO stage and the hand-off views

# the fast corner's cell libraries lie beside the slow ones
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
export FAST_CELL_LIBS

PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the platform has no layout of the SRAM macros, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY = ^fakeram

# parasitics folder of a sign-off run (SS.spef, FF.spef) for the ECO stage; empty, it extracts its own
ECO_PARASITICS ?=
export ECO_PARASITICS
ECO_SPEF = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

# the repairs and reports after the tree also time the scan shift mode
export SHIFT_SDC = constraints/shift.sdc

BACK_END_INPUTS = flow/back_end.tcl $(SHIFT_SDC) $(LAYOUT_INPUTS) $(FAST_CELL_LIBS)

.PHONY: cts route final gds eco views signoff-inputs final-picture final-picture-small
.PHONY: check-back-end check-clocks check-hold-buffers check-utilization check-back-end-cases

# stage, script, input database, settings that are not files, further input files
define back_end_stage
$(eval $(call hash_file,$(1),flow/$(2).tcl $(BACK_END_INPUTS) $(3) $(5),$(4)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash | $(BUILD)/logs
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@INPUT_DB=$(3) OUTPUT_DB=$$@ OUTPUT_DEF=$(BUILD)/$(1).def \
	    $(TIMEOUT) $(RUN_LAYOUT) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -E "^[a-z ]+ (ss|ff)(_shift)?: setup|^detailed route:|^eco:" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call back_end_stage,4_1_cts,cts,$(BUILD)/3_4_detail_place.odb))
$(eval $(call back_end_stage,4_2_repair_timing,repair_timing,$(BUILD)/4_1_cts.odb))
$(eval $(call back_end_stage,5_1_global_route,global_route,$(BUILD)/4_2_repair_timing.odb))
$(eval $(call back_end_stage,5_2_detail_route,detail_route,$(BUILD)/5_1_global_route.odb))
$(eval $(call back_end_stage,5_3_fill,fill,$(BUILD)/5_2_detail_route.odb))
$(eval $(call back_end_stage,final,final,$(BUILD)/5_3_fill.odb))
$(eval $(call back_end_stage,eco,eco,$(BUILD)/final.odb,$(ECO_PARASITICS),$(ECO_SPEF)))

# the final and ECO stages also write the DEF and the netlist
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;
$(BUILD)/eco.def $(BUILD)/eco.v: $(BUILD)/eco.odb ;

cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_detail_route.odb
final: $(BUILD)/final.odb

# GDS of a routed stage, streamed from its DEF
define gds_file
$(BUILD)/$(1).gds: $(BUILD)/$(1).def flow/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS)
	@echo "$(1).gds: $(BUILD)/logs/$(1)_gds.log"
	@$(TIMEOUT) $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$(1).def --tech $(KLAYOUT_TECH) \
	    --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ \
	    > $(BUILD)/logs/$(1)_gds.log 2>&1 || { tail -20 $(BUILD)/logs/$(1)_gds.log; exit 1; }
endef
$(eval $(call gds_file,final))
$(eval $(call gds_file,eco))

gds: $(BUILD)/final.gds
eco: $(BUILD)/eco.odb $(BUILD)/eco.gds

# picture of the routed block
$(BUILD)/$(DESIGN)_final.png: $(LAST).def flow/picture.tcl
	@PICTURE_DEF=$(LAST).def PICTURE=$@ $(TIMEOUT) $(DRAW) flow/picture.tcl \
	    > $(BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
final-picture: $(BUILD)/$(DESIGN)_final.png

# the small copy that the README shows, runs/mdet_tile_routed_small.png
$(BUILD)/$(DESIGN)_final_small.png: $(BUILD)/$(DESIGN)_final.png
	convert $< -resize 800x -colors 256 $@
final-picture-small: $(BUILD)/$(DESIGN)_final_small.png

# what the sign-off configuration's [files] name
signoff-inputs: $(BUILD)/synth.v $(LAST).def $(LAST).gds

# hand-off views, each corner's timing model and constraints in a session of its own
VIEWS = $(BUILD)/views
VIEW_CONSTRAINTS = constraints/func.sdc $(SHIFT_SDC)
VIEW_INPUTS = $(LAST).odb $(VIEWS)/func_undriven.sdc $(VIEW_CONSTRAINTS) flow/views.tcl flow/back_end.tcl flow/load.tcl
VIEW_CORNERS = ss ff
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef \
        $(VIEWS)/$(DESIGN)_func_$(corner).sdc $(VIEWS)/$(DESIGN)_shift_$(corner).sdc)

# the drivers of the SDC would be counted into every arc of the models
$(VIEWS)/func_undriven.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	@grep -v '^ *set_driving_cell' $< > $@

# corner, its libraries
define view_corner
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1).spef $(VIEWS)/$(DESIGN)_func_$(1).sdc $(VIEWS)/$(DESIGN)_shift_$(1).sdc \
        $(if $(filter ss,$(1)),$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v) &: $(VIEW_INPUTS) $(2) | $(BUILD)/logs
	@echo "views $(1): $(BUILD)/logs/views_$(1).log"
	@INPUT_DB=$(LAST).odb SDC=$(VIEWS)/func_undriven.sdc FUNC_SDC=constraints/func.sdc VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) \
	    LIB_FILES="$(2)" $(TIMEOUT) $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
	@grep -E "^views " $(BUILD)/logs/views_$(1).log || true
endef
$(eval $(call view_corner,ss,$(CELL_LIBS) $(MACRO_LIBS)))
$(eval $(call view_corner,ff,$(FAST_CELL_LIBS) $(MACRO_LIBS)))

views: $(LAST).gds $(LAST).def $(VIEW_FILES)

# Each view read back as a parent reads it: the LEF with the kit's technology LEF, each SDC alone
# with the netlist and the SPEF, and each timing model in a parent with nothing but the tile.
READBACK = $(VIEWS)/readback
TIME_VIEWS = $(RUN_LAYOUT)
TECH_LEF = $(firstword $(LEF_FILES))
LIBS_ss = $(CELL_LIBS) $(MACRO_LIBS)
LIBS_ff = $(FAST_CELL_LIBS) $(MACRO_LIBS)
# report of the sign-off run of the same database, for its port figures
SIGNOFF_REPORT ?=

# the flow's worst setup and hold of a scene after the last stage, as "setup hold" in ps
flow_slack = $(shell sed -n 's/^after $(1): setup wns \([-0-9.]*\) tns [-0-9.]*, hold wns \([-0-9.]*\) .*/\1 \2/p' $(BUILD)/logs/$(notdir $(LAST)).log)

.PHONY: check-views check-views-lef check-views-cells check-views-cases

check-views-lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(READBACK)
	@INTERFACE_DOC=doc/interface.rst TECH_LEF=$(TECH_LEF) VIEW_LEF=$< PIN_TABLE=$(READBACK)/lef_pins.txt \
	    $(TIMEOUT) $(RUN_LAYOUT) scripts/views/read_lef.tcl > $(READBACK)/lef.log 2>&1 \
	    || { grep -E "FAIL|ERROR" $(READBACK)/lef.log; exit 1; }
	@grep -E "^(VDD|VSS|obstruction M[89]|[0-9]+ signal pins|CHECK)" $(READBACK)/lef.log

check-views-cells: $(VIEWS)/$(DESIGN).v $(CELLLIST)/approved.txt
	$(TCLSH) scripts/celllist/report_cells.tcl -list $(CELLLIST)/approved.txt -macros 'fakeram*' $<

# mode, corner, the flow's scene
define readback_sdc
.PHONY: check-views-sdc-$(1)-$(2)
check-views-sdc-$(1)-$(2): $(VIEW_FILES)
	@mkdir -p $(READBACK)
	@echo "$(DESIGN)_$(1)_$(2).sdc: $(READBACK)/sdc_$(1)_$(2).log"
	@LIB_FILES="$(LIBS_$(2))" VIEW_SDC=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
	    VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(2).spef FLOW_SLACK="$$(call flow_slack,$(3))" \
	    PORT_SLACK=$(READBACK)/ports_$(1)_$(2)_netlist.txt \
	    $(TIMEOUT) $(TIME_VIEWS) scripts/views/time_netlist.tcl > $(READBACK)/sdc_$(1)_$(2).log 2>&1 \
	    || { grep -E "FAIL|Error" $(READBACK)/sdc_$(1)_$(2).log; exit 1; }
	@grep -E "^(setup|hold):" $(READBACK)/sdc_$(1)_$(2).log
endef
$(eval $(call readback_sdc,func,ss,ss))
$(eval $(call readback_sdc,shift,ss,ss_shift))
$(eval $(call readback_sdc,func,ff,ff))
$(eval $(call readback_sdc,shift,ff,ff_shift))

# corner, the sign-off's name for it
define readback_lib
.PHONY: check-views-lib-$(1)
check-views-lib-$(1): check-views-sdc-func-$(1)
	@echo "$(DESIGN)_$(1).lib: $(READBACK)/lib_$(1).log"
	@LIB_FILES="$(LIBS_$(1))" VIEW_LIB=$(VIEWS)/$(DESIGN)_$(1).lib VIEW_SDC=$(VIEWS)/$(DESIGN)_func_$(1).sdc \
	    INTERFACE_DOC=doc/interface.rst PARENT_NETLIST=$(READBACK)/$(DESIGN)_parent_$(1).v \
	    PORT_SLACK=$(READBACK)/ports_func_$(1)_model.txt \
	    $(TIMEOUT) $(TIME_VIEWS) scripts/views/time_model.tcl > $(READBACK)/lib_$(1).log 2>&1 \
	    || { grep -E "FAIL|Error" $(READBACK)/lib_$(1).log; exit 1; }
	@$(TCLSH) scripts/views/compare_ports.tcl -netlist $(READBACK)/ports_func_$(1)_netlist.txt \
	    -model $(READBACK)/ports_func_$(1)_model.txt $(if $(SIGNOFF_REPORT),-report $(SIGNOFF_REPORT) -mode func -corner $(2)) \
	    > $(READBACK)/ports_$(1).log 2>&1 || { cat $(READBACK)/ports_$(1).log; exit 1; }
	@grep -E "^(sign-off|bounded|CHECK)" $(READBACK)/ports_$(1).log
endef
$(eval $(call readback_lib,ss,SS))
$(eval $(call readback_lib,ff,FF))

check-views: check-views-lef check-views-cells check-views-lib-ss check-views-lib-ff \
    check-views-sdc-shift-ss check-views-sdc-shift-ff

# Each read-back must fail on a broken copy of its view, with the message that names the fault.
check-views-cases: check-views-lib-ss
	@mkdir -p $(READBACK)/cases
	@sed '0,/LAYER M4 ;/s//LAYER M6 ;/' $(VIEWS)/$(DESIGN).lef > $(READBACK)/cases/pin_layer.lef
	$(call expect_failure,INTERFACE_DOC=doc/interface.rst TECH_LEF=$(TECH_LEF) VIEW_LEF=$(READBACK)/cases/pin_layer.lef \
	    PIN_TABLE=$(READBACK)/cases/lef_pins.txt $(RUN_LAYOUT) scripts/views/read_lef.tcl,\
	    $(READBACK)/cases/pin_layer.log,apb_paddr[0]: on M6)
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS)/$(DESIGN)_func_ss.sdc; } > $(READBACK)/cases/sourced.sdc
	$(call expect_failure,LIB_FILES="$(LIBS_ss)" VIEW_SDC=$(READBACK)/cases/sourced.sdc VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
	    VIEW_SPEF=$(VIEWS)/$(DESIGN)_ss.spef $(TIME_VIEWS) scripts/views/time_netlist.tcl,\
	    $(READBACK)/cases/sourced.log,sources a file)
	$(call expect_failure,LIB_FILES="$(LIBS_ss)" VIEW_SDC=$(VIEWS)/$(DESIGN)_func_ss.sdc VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
	    VIEW_SPEF=$(VIEWS)/$(DESIGN)_ss.spef FLOW_SLACK="$(shell echo $(call flow_slack,ss) | awk '{print $$1 + 20, $$2}')" \
	    $(TIME_VIEWS) scripts/views/time_netlist.tcl,$(READBACK)/cases/flow_slack.log,in the flow)
	@sed '/pin("h_axis_tlast")/,/direction/s/direction : input/direction : output/' $(VIEWS)/$(DESIGN)_ss.lib \
	    > $(READBACK)/cases/direction.lib
	$(call expect_failure,LIB_FILES="$(LIBS_ss)" VIEW_LIB=$(READBACK)/cases/direction.lib \
	    VIEW_SDC=$(VIEWS)/$(DESIGN)_func_ss.sdc INTERFACE_DOC=doc/interface.rst \
	    PARENT_NETLIST=$(READBACK)/cases/parent.v PORT_SLACK=$(READBACK)/cases/ports_model.txt \
	    $(TIME_VIEWS) scripts/views/time_model.tcl,$(READBACK)/cases/direction.log,h_axis_tlast: output in the model)
	@awk '$$1 == "h_axis_tdata[5]" { $$2 += 100 } { print }' $(READBACK)/ports_func_ss_model.txt \
	    > $(READBACK)/cases/ports_shifted.txt
	$(call expect_failure,$(TCLSH) scripts/views/compare_ports.tcl -netlist $(READBACK)/ports_func_ss_netlist.txt \
	    -model $(READBACK)/cases/ports_shifted.txt,$(READBACK)/cases/ports_shifted.log,FAIL h_axis_tdata[5] setup)

# clock tree, hold buffers and utilization of the last database
check-back-end: check-clocks check-hold-buffers check-utilization

check-clocks: $(LAST).odb
	INPUT_DB=$< $(TIMEOUT) $(RUN_LAYOUT) scripts/clock_report.tcl

check-hold-buffers: $(LAST).odb
	INPUT_DB=$< $(TIMEOUT) $(RUN_LAYOUT) scripts/hold_buffers.tcl

check-utilization: $(LAST).odb
	INPUT_DB=$< $(TIMEOUT) $(RUN_LAYOUT) scripts/utilization.tcl

# one port register clocked late, on a copy of the repaired database
$(BUILD)/clock_skewed.odb: $(BUILD)/4_2_repair_timing.odb tests/cases/clock_skewed.tcl | $(BUILD)/logs
	@INPUT_DB=$< OUTPUT_DB=$@ $(TIMEOUT) $(RUN_LAYOUT) tests/cases/clock_skewed.tcl \
	    > $(BUILD)/logs/clock_skewed.log 2>&1 || { tail -20 $(BUILD)/logs/clock_skewed.log; exit 1; }

# Each check must fail on its bad case with the expected message.
check-back-end-cases: $(BUILD)/clock_skewed.odb
	@status=0; \
	for case in "clock_report|INPUT_DB=$(BUILD)/clock_skewed.odb|port registers more than 30 ps from the mean" \
	            "hold_buffers|INPUT_DEF=tests/cases/hold_heavy.def|CHECK FAIL: hold buffers 45.83% of cell area" \
	            "utilization|INPUT_DEF=tests/cases/crowded.def|CHECK FAIL: utilization 90.0% over 70%"; do \
	    check=$${case%%|*}; rest=$${case#*|}; input=$${rest%%|*}; expected=$${rest#*|}; \
	    log=$(BUILD)/check_$$check.log; \
	    if env $$input $(TIMEOUT) $(RUN_LAYOUT) scripts/$$check.tcl > $$log 2>&1; then \
	        echo "FAIL $$check: passed a bad input ($$input)"; status=1; \
	    elif grep -qF "$$expected" $$log; then \
	        echo "ok   $$check: failed as expected ($$expected)"; \
	    else \
	        echo "FAIL $$check: failed without \"$$expected\""; tail -20 $$log; status=1; \
	    fi; \
	done; \
	exit $$status
