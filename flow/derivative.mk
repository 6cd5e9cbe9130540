# The eight-slice derivative (specification, Eight-slice derivative): the slice partition pol_slice8, placed
# eight times, and the top dalton_pol8, both built from the frozen RTL directly on the updated kit by the stage
# scripts in flow/derivative. DESIGN stays the module name; each level has its own build folder.
SLICE8 := pol_slice8
TOP8 := dalton_pol8
SLICE8_DIR := build/$(SLICE8)
TOP8_DIR := build/$(TOP8)
# the slice views that the top reads; another folder serves to judge the top's scripts on earlier views
SLICE8_VIEWS ?= $(SLICE8_DIR)
# threads, pinned for both levels so that a rerun repeats
THREADS8 := 7

module8 = $(if $(filter $(TOP8),$(1)),$(TOP),$(SLICE))
design8_file = $(if $(filter $(TOP8),$(1)),designs/dalton_pol_eight.json,designs/$(SLICE).json)
defines8 = $(if $(filter $(TOP8),$(1)),DALTON_POL_NUM_SLICES=8)

# settings by level
SLICE8_UTILIZATION := 54
SLICE8_PLACE_GROWTH := 0.09
SLICE8_MACRO_HALO := 1.0
SLICE8_CHANNEL_TRACK_USE := 0.60
# the die stays below 116 um, so that two rows of four make a die about twice as wide as tall (design review,
# row V1)
SLICE8_HEIGHT_LIMIT := 116
TOP8_SLICE_CHANNEL := 10
TOP8_SPINE := 36
SLICE8_LAYERS := M2-M5
TOP8_LAYERS := M2-M7
SLICE8_DENSITY := 0.60
TOP8_DENSITY := 0.60
DONT_USE8 := $(DONT_USE)

level8_settings = $(DONT_USE8) $(if $(filter $(TOP8),$(1)),$(TOP8_LAYERS) $(TOP8_DENSITY) $(TOP8_SLICE_CHANNEL) $(TOP8_SPINE),\
  $(SLICE8_LAYERS) $(SLICE8_DENSITY) $(SLICE8_UTILIZATION) $(SLICE8_PLACE_GROWTH) $(SLICE8_MACRO_HALO) $(SLICE8_CHANNEL_TRACK_USE) $(SLICE8_HEIGHT_LIMIT))
level8_env = DESIGN=$(call module8,$(1)) BUILD_DIR=build/$(1) SDC_FILE=constraints/$(call module8,$(1)).sdc SDC_MODE=flow \
  DONT_USE="$(DONT_USE8)" KIT_DIR=$(KIT_DIR) THREADS=$(THREADS8) \
  ROUTING_LAYERS=$(if $(filter $(TOP8),$(1)),$(TOP8_LAYERS),$(SLICE8_LAYERS)) \
  PLACE_DENSITY=$(if $(filter $(TOP8),$(1)),$(TOP8_DENSITY),$(SLICE8_DENSITY)) \
  UTILIZATION=$(SLICE8_UTILIZATION) PLACE_GROWTH=$(SLICE8_PLACE_GROWTH) MACRO_HALO=$(SLICE8_MACRO_HALO) \
  CHANNEL_TRACK_USE=$(SLICE8_CHANNEL_TRACK_USE) SLICE_HEIGHT_LIMIT=$(SLICE8_HEIGHT_LIMIT) \
  SLICE_CHANNEL=$(TOP8_SLICE_CHANNEL) SPINE=$(TOP8_SPINE) SLICE_VIEWS=$(SLICE8_VIEWS)
DERIVATIVE_SHARED := flow/derivative/common.tcl flow/report.tcl $(filter-out flow/common.tcl,$(FLOW_SHARED))

# synthesis on the updated kit's slow Liberty, with the banned cells on the don't-use list
SYNTH8_LIBS = $(foreach vt,$(VT_NAMES),$(foreach group,AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
  SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123,$(KIT_DIR)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
synth8_rtl = $(call design_files,$(call design8_file,$(1)))

define synth8
$$(eval $$(call content_rule,build/$(1)/1_synth.v,build/$(1)/1_synth.inputs,$(call design8_file,$(1)) $(call synth8_rtl,$(1)) \
  flow/derivative/synth.tcl,$(synth_settings) | $(DONT_USE8) | $(call defines8,$(1))))
build/$(1)/1_synth.v: $(KIT_STAMP)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(call module8,$(1)) BUILD_DIR=build/$(1) RTL_FILES="$(call synth8_rtl,$(1))" DEFINES="$(call defines8,$(1))" \
	BLACK_BOXES="$(if $(filter $(TOP8),$(1)),$(SLICE))" LIBS="$(SYNTH8_LIBS)" \
	FLOP_LIB=$(KIT_DIR)/lib/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib \
	MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE8) $$$$(cat $(KIT_STAMP))" CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	/usr/bin/time -f %e -o build/$(1)/logs/1_synth.seconds \
	$(YOSYS) -c flow/derivative/synth.tcl -l build/$(1)/logs/1_synth.log > /dev/null
	$$(call content_record,$$@)
endef
$(eval $(call synth8,$(SLICE8)))
$(eval $(call synth8,$(TOP8)))

# $(1) level, $(2) stage, $(3) script in flow/derivative, $(4) previous checkpoint, $(5) other inputs
define stage8
$$(eval $$(call content_rule,build/$(1)/$(2).odb,build/$(1)/$(2).inputs,flow/derivative/$(3).tcl $(DERIVATIVE_SHARED) \
  constraints/$(call module8,$(1)).sdc,$(call level8_settings,$(1))))
build/$(1)/$(2).odb: $(4) $(5) $(KIT_STAMP)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(call level8_env,$(1)) INPUT=$(4) OUTPUT=$$@ $(call memory_lock,$(2)) /usr/bin/time -f %e -o build/$(1)/logs/$(2).seconds \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log build/$(1)/logs/$(2).log flow/derivative/$(3).tcl > /dev/null
	$$(call content_record,$$@)
endef

SLICE8_VIEW_FILES := $(SLICE8_VIEWS)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE8_VIEWS)/$(SLICE)_$(corner).lib)

# $(1) level, $(2) level's script prefix, $(3) inputs of its floorplan
define level8_stages
$$(eval $$(call stage8,$(1),2_1_floorplan,floorplan,build/$(1)/1_synth.v,$(3)))
$$(eval $$(call stage8,$(1),2_2_scan_swap,scan_swap,build/$(1)/2_1_floorplan.odb))
$$(eval $$(call stage8,$(1),2_3_macros,$(2)_macros,build/$(1)/2_2_scan_swap.odb))
$$(eval $$(call stage8,$(1),2_4_pins,$(2)_pins,build/$(1)/2_3_macros.odb))
$$(eval $$(call stage8,$(1),2_5_grid,$(2)_grid,build/$(1)/2_4_pins.odb))
$$(eval $$(call stage8,$(1),3_1_global_place,global_place,build/$(1)/2_5_grid.odb))
$$(eval $$(call stage8,$(1),3_2_scan_stitch,scan_stitch,build/$(1)/3_1_global_place.odb))
$$(eval $$(call stage8,$(1),3_3_resize,resize,build/$(1)/3_2_scan_stitch.odb))
$$(eval $$(call stage8,$(1),3_4_detail_place,detail_place,build/$(1)/3_3_resize.odb))
$$(eval $$(call stage8,$(1),4_1_cts,$(2)_cts,build/$(1)/3_4_detail_place.odb))
$$(eval $$(call stage8,$(1),5_1_global_route,global_route,build/$(1)/4_1_cts.odb))
$$(eval $$(call stage8,$(1),5_2_detail_route,detail_route,build/$(1)/5_1_global_route.odb))
$$(eval $$(call stage8,$(1),5_3_repair,$(2)_repair,build/$(1)/5_2_detail_route.odb,build/$(1)/5_2_detail_route.spef))
$$(eval $$(call stage8,$(1),5_4_route,route,build/$(1)/5_3_repair.odb))
$$(eval $$(call stage8,$(1),5_5_fill,fill,build/$(1)/5_4_route.odb))
endef
$(eval $(call level8_stages,$(SLICE8),slice))
$(eval $(call level8_stages,$(TOP8),top,$(SLICE8_VIEW_FILES)))

# extraction with the updated kit's rules, for the repair stages
# $(1) level, $(2) checkpoint name
define extract8
$$(eval $$(call content_rule,build/$(1)/$(2).spef,build/$(1)/$(2).spef.inputs,flow/derivative/extract.tcl $(DERIVATIVE_SHARED),$(KIT_DIR)))
build/$(1)/$(2).spef: build/$(1)/$(2).odb $(KIT_STAMP)
	$(call level8_env,$(1)) INPUT=$$< SPEF=$$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log build/$(1)/logs/$(2)_extract.log flow/derivative/extract.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(eval $(call extract8,$(SLICE8),5_2_detail_route))
$(eval $(call extract8,$(TOP8),5_2_detail_route))
$(eval $(call extract8,$(TOP8),5_5_fill))

# the top's input paths by threshold voltage on the filled database's extraction
$(eval $(call stage8,$(TOP8),5_6_input_vt,top_input_vt,build/$(TOP8)/5_5_fill.odb,build/$(TOP8)/5_5_fill.spef))

# database, netlists and parasitics at the updated rules, written before extraction drops the router's patches
# $(1) level, $(2) last stage
define finish8
$$(eval $$(call content_rule,build/$(1)/6_final.odb,build/$(1)/6_final.inputs,flow/derivative/finish.tcl $(DERIVATIVE_SHARED),$(KIT_DIR)))
build/$(1)/6_final.odb: build/$(1)/$(2).odb $(KIT_STAMP)
	$(call level8_env,$(1)) INPUT=$$< /usr/bin/time -f %e -o build/$(1)/logs/6_final.seconds \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log build/$(1)/logs/6_final.log flow/derivative/finish.tcl > /dev/null
	$$(call content_record,$$@)

build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
	@test -f $$@

build/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ --reference-dir build/$(1) \
	  --lef-files $(abspath $(TECH_LEFS)) $(if $(filter $(TOP8),$(1)),$(abspath $(SLICE8_DIR)/$(SLICE).lef))

build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/klayout.lyt $(CELL_GDS) $(if $(filter $(TOP8),$(1)),$(SLICE8_DIR)/6_final.gds)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(call module8,$(1)) -rd in_def=$$< \
	  -rd in_files="$(CELL_GDS) $(if $(filter $(TOP8),$(1)),$(SLICE8_DIR)/6_final.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/6_gds.log; rm -f $$@; exit 1; }
endef
$(eval $(call finish8,$(SLICE8),5_5_fill))
$(eval $(call finish8,$(TOP8),5_6_input_vt))

# slice views for the top from the routed slice, one corner a session
VIEW8_FILES := flow/derivative/view.tcl flow/view.tcl constraints/$(SLICE).sdc $(DERIVATIVE_SHARED)
$(eval $(call content_rule,$(SLICE8_DIR)/$(SLICE).lef,$(SLICE8_DIR)/lef.inputs,$(VIEW8_FILES),$(KIT_DIR)))
$(SLICE8_DIR)/$(SLICE).lef: $(SLICE8_DIR)/6_final.odb
	$(call level8_env,$(SLICE8)) SLICE_VIEWS=$(SLICE8_DIR) INPUT=$< VIEW=lef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(SLICE8_DIR)/logs/abstract_lef.log flow/derivative/view.tcl > /dev/null
	$(call content_record,$@)

define view8
$$(eval $$(call content_rule,$(SLICE8_DIR)/$(SLICE)_$(1).lib,$(SLICE8_DIR)/lib_$(1).inputs,$(VIEW8_FILES),$(KIT_DIR) $(1)))
$(SLICE8_DIR)/$(SLICE)_$(1).lib: $(SLICE8_DIR)/6_final.odb $(SLICE8_DIR)/6_final.spef
	$(call level8_env,$(SLICE8)) SLICE_VIEWS=$(SLICE8_DIR) SDC_MODE=func INPUT=$$< SPEF=$(SLICE8_DIR)/6_final.spef VIEW=lib CORNER=$(1) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(SLICE8_DIR)/logs/abstract_$(1).log flow/derivative/view.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(foreach corner,SS FF TT,$(eval $(call view8,$(corner))))

# reports on a placed level: timing in func mode, trial global route, picture
define place_report8
$$(eval $$(call content_rule,build/$(1)/reports/place.done,build/$(1)/reports/place.inputs,flow/derivative/report_place.tcl \
  flow/image_shapes.tcl flow/image.py flow/picture.py $(DERIVATIVE_SHARED),$(call level8_settings,$(1))))
build/$(1)/reports/place.done: build/$(1)/3_4_detail_place.odb
	$(call level8_env,$(1)) SDC_MODE=func INPUT=$$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log build/$(1)/logs/report_place.log flow/derivative/report_place.tcl > /dev/null
	$(call level8_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/placed_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/image_shapes.log flow/image_shapes.tcl > /dev/null
	klayout -zz -r flow/image.py -rd shapes=build/$(1)/reports/placed_shapes.txt -rd out=build/$(1)/reports/placed.png
	touch $$@
	$$(call content_record,$$@)
endef
$(eval $(call place_report8,$(SLICE8)))
$(eval $(call place_report8,$(TOP8)))

# setup at SS in each sign-off mode on the top's global route, the test-mode reset path among it, one session a
# mode (flow/derivative/mode_report.tcl)
$(eval $(call content_rule,$(TOP8_DIR)/reports/global_route_modes.txt,$(TOP8_DIR)/reports/global_route_modes.inputs,flow/derivative/mode_report.tcl $(DERIVATIVE_SHARED) constraints/$(TOP).sdc,))
$(TOP8_DIR)/reports/global_route_modes.txt: $(TOP8_DIR)/5_1_global_route.odb $(SLICE8_VIEW_FILES)
	@for mode in func shift; do \
	  $(call level8_env,$(TOP8)) SIGNOFF_MODE=$$mode INPUT=$< \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(TOP8_DIR)/logs/global_route_$$mode.log flow/derivative/mode_report.tcl > /dev/null \
	  || exit 1; \
	done
	grep -h "^modes:" $(TOP8_DIR)/logs/global_route_func.log $(TOP8_DIR)/logs/global_route_shift.log | tee $@
	$(call content_record,$@)
.PHONY: top8-modes
top8-modes: $(TOP8_DIR)/reports/global_route_modes.txt

# the floorplan and scan targets on the placed levels (scripts/check_floorplan.tcl), with the eight-slice pin plan
.PHONY: slice8-floorplan-check top8-floorplan-check
slice8-floorplan-check: $(SLICE8_DIR)/3_4_detail_place.odb
	$(call level8_env,$(SLICE8)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -log $(SLICE8_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { tail -40 $(SLICE8_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(SLICE8_DIR)/logs/check_floorplan.log
top8-floorplan-check: $(TOP8_DIR)/3_4_detail_place.odb
	$(call level8_env,$(TOP8)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -log $(TOP8_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { tail -40 $(TOP8_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(TOP8_DIR)/logs/check_floorplan.log

# the placed partition in CI: the committed SDC in each mode, then its floorplan, scan and Vt targets
.PHONY: slice8-vt-check slice8-ci-flow
slice8-vt-check: $(SLICE8_DIR)/3_4_detail_place.odb
	$(call level8_env,$(SLICE8)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -log $(SLICE8_DIR)/logs/vt_check.log flow/vt_check.tcl > /dev/null \
	  || { tail -20 $(SLICE8_DIR)/logs/vt_check.log; exit 1; }
	@grep "^vt" $(SLICE8_DIR)/logs/vt_check.log
slice8-ci-flow: $(SLICE8_DIR)/3_4_detail_place.odb
	@for mode in func shift flow; do \
	  $(call level8_env,$(SLICE8)) SDC_MODE=$$mode INPUT=$< \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(SLICE8_DIR)/logs/ci_check_$$mode.log flow/ci_check.tcl > /dev/null; \
	  status=$$?; grep "^ci" $(SLICE8_DIR)/logs/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || { grep -i "error" $(SLICE8_DIR)/logs/ci_check_$$mode.log | tail -5; exit 1; }; \
	done
	$(MAKE) --no-print-directory slice8-floorplan-check slice8-vt-check

.PHONY: slice8-synth slice8-floorplan slice8-place slice8-cts slice8-route slice8 slice8-views slice8-report
.PHONY: top8-synth top8-floorplan top8-place top8-cts top8-route top8 top8-report derivative
slice8-synth: $(SLICE8_DIR)/1_synth.v
slice8-floorplan: $(SLICE8_DIR)/2_5_grid.odb
slice8-place: $(SLICE8_DIR)/3_4_detail_place.odb
slice8-report: $(SLICE8_DIR)/reports/place.done
slice8-cts: $(SLICE8_DIR)/4_1_cts.odb
slice8-route: $(SLICE8_DIR)/5_4_route.odb
slice8-views: $(SLICE8_VIEW_FILES)
slice8: $(SLICE8_DIR)/6_final.odb $(SLICE8_DIR)/6_final.gds slice8-views
top8-synth: $(TOP8_DIR)/1_synth.v
top8-floorplan: $(TOP8_DIR)/2_5_grid.odb
top8-place: $(TOP8_DIR)/3_4_detail_place.odb
top8-report: $(TOP8_DIR)/reports/place.done
top8-cts: $(TOP8_DIR)/4_1_cts.odb
top8-route: $(TOP8_DIR)/5_4_route.odb
top8: $(TOP8_DIR)/6_final.odb $(TOP8_DIR)/6_final.gds
derivative: slice8 top8

# timing, tree and area at SS and FF on the final extraction in each mode; the layout picture; congestion after
# global route and its repair; static drop from the sign-off run's voltage files (the released pattern rules)
define reports8
$$(eval $$(call content_rule,build/$(1)/reports/final.done,build/$(1)/reports/final.inputs,flow/derivative/report_final.tcl \
  flow/report.tcl $(DERIVATIVE_SHARED) constraints/$(call module8,$(1)).sdc,$(call level8_settings,$(1))))
build/$(1)/reports/final.done: build/$(1)/6_final.odb build/$(1)/6_final.spef
	@for mode in func shift; do \
	  $(call level8_env,$(1)) SDC_MODE=$$$$mode INPUT=$$< \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log build/$(1)/logs/report_final_$$$$mode.log flow/derivative/report_final.tcl > /dev/null \
	  || exit 1; \
	done
	touch $$@
	$$(call content_record,$$@)

$$(eval $$(call content_rule,build/$(1)/reports/final.png,build/$(1)/reports/final_png.inputs,flow/image_shapes.tcl flow/image.py flow/picture.py flow/common.tcl,))
build/$(1)/reports/final.png: build/$(1)/6_final.odb
	$(call level8_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/final_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/image_final.log flow/image_shapes.tcl > /dev/null
	klayout -zz -r flow/image.py -rd shapes=build/$(1)/reports/final_shapes.txt -rd out=$$@
	$$(call content_record,$$@)

$$(eval $$(call content_rule,build/$(1)/reports/congestion.png,build/$(1)/reports/congestion_png.inputs,flow/congestion_map.tcl flow/congestion_image.py flow/picture.py flow/common.tcl,))
build/$(1)/reports/congestion.png: build/$(1)/5_1_global_route.odb
	$(call level8_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/congestion_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/congestion_map.log flow/congestion_map.tcl > /dev/null
	@grep "^congestion:" build/$(1)/logs/congestion_map.log
	klayout -zz -r flow/congestion_image.py -rd shapes=build/$(1)/reports/congestion_shapes.txt -rd out=$$@
	$$(call content_record,$$@)
endef
$(eval $(call reports8,$(SLICE8)))
$(eval $(call reports8,$(TOP8)))

.PHONY: slice8-final-report top8-final-report slice8-pictures top8-pictures
slice8-final-report: $(SLICE8_DIR)/reports/final.done
top8-final-report: $(TOP8_DIR)/reports/final.done
slice8-pictures: $(SLICE8_DIR)/reports/final.png $(SLICE8_DIR)/reports/congestion.png
top8-pictures: $(TOP8_DIR)/reports/final.png $(TOP8_DIR)/reports/congestion.png

# The own checks on the derivative's final databases: no banned cell, SLVT share and the level targets, clock
# insertion and skew, flat timing, scan flush, reset. They read the installed kit's Liberty, which is the updated
# kit's for every cell that these netlists hold, and the extraction with the updated rules. They write into
# build/checks as the released levels' runs do, so their figures are taken from each run's log.
.PHONY: derivative-own-checks
$(eval $(call content_rule,$(CHECKS_DIR)/derivative_own_checks.done,$(CHECKS_DIR)/derivative_own_checks.inputs,scripts/banned_cells.py \
  scripts/level_targets.tcl scripts/clock_insertion.tcl scripts/flat_timing.tcl scripts/reset_xcheck flow/view.tcl $(DERIVATIVE_SHARED) \
  $(SCAN_SIM_FILES) constraints/$(SLICE).sdc constraints/$(TOP).sdc,))
$(CHECKS_DIR)/derivative_own_checks.done: $(KIT_STAMP) $(SLICE8_DIR)/6_final.odb $(SLICE8_DIR)/6_final.v $(SLICE8_DIR)/6_final.spef \
    $(TOP8_DIR)/6_final.odb $(TOP8_DIR)/6_final.v $(TOP8_DIR)/6_final.spef $(SLICE8_VIEW_FILES) $(SLICE8_DIR)/1_synth.v $(TOP8_DIR)/1_synth.v
	$(PYTHON) scripts/banned_cells.py --dont-use $(KIT_STAMP) $(SLICE8_DIR)/6_final.v $(TOP8_DIR)/6_final.v
	SLICE_DB=$(SLICE8_DIR)/6_final.odb TOP_DB=$(TOP8_DIR)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/level_targets.tcl
	$(call level8_env,$(SLICE8)) INPUT=$(SLICE8_DIR)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	$(call level8_env,$(TOP8)) INPUT=$(TOP8_DIR)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	SLICE_NETLIST=$(SLICE8_DIR)/6_final.v TOP_NETLIST=$(TOP8_DIR)/6_final.v SLICE_SPEF=$(SLICE8_DIR)/6_final.spef \
	  TOP_SPEF=$(TOP8_DIR)/6_final.spef sta -no_init -no_splash -exit scripts/flat_timing.tcl
	SLICE_DB=$(SLICE8_DIR)/6_final.odb TOP_DB=$(TOP8_DIR)/6_final.odb SLICE_CHAINS=$(SLICE8_DIR)/reports/scan_chains.txt \
	  TOP_CHAINS=$(TOP8_DIR)/reports/scan_chains.txt scripts/scan_shift_sim $(SLICE)
	SLICE_DB=$(SLICE8_DIR)/6_final.odb TOP_DB=$(TOP8_DIR)/6_final.odb SLICE_CHAINS=$(SLICE8_DIR)/reports/scan_chains.txt \
	  TOP_CHAINS=$(TOP8_DIR)/reports/scan_chains.txt scripts/scan_shift_sim $(TOP)
	TOP_NETLIST=$(TOP8_DIR)/1_synth.v SLICE_NETLIST=$(SLICE8_DIR)/1_synth.v scripts/reset_xcheck
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)
derivative-own-checks: $(CHECKS_DIR)/derivative_own_checks.done

# the sign-off runs: the slice's, then the top's, whose levels check reads the slice's verdict
# sign-off reads the top's design description with the six-slice top's full test list (scripts/signoff_design.py)
TOP8_SIGNOFF_DESIGN := build/designs/dalton_pol_eight_signoff.json
$(TOP8_SIGNOFF_DESIGN): designs/dalton_pol_eight.json design.json scripts/signoff_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/signoff_design.py --design designs/dalton_pol_eight.json --bench-from design.json --output $@
.PHONY: top8-signoff-design
top8-signoff-design: $(TOP8_SIGNOFF_DESIGN)

.PHONY: signoff-slice8 signoff-top8 signoff8
signoff-slice8: slice8
	$(call signoff_run,$(SLICE8))
signoff-top8: top8 signoff-slice8 $(TOP8_SIGNOFF_DESIGN)
	$(call signoff_run,$(TOP8))
signoff8: signoff-top8
	$(call own_checks_run,derivative-own-checks)
	$(call signoff_statuses,$(SLICE8) $(TOP8),derivative-own-checks)

# slack of the slice's memory-facing paths at global route (the updated estimates) and on the final extraction
LOOPS8_FILES := flow/derivative/loops.tcl $(DERIVATIVE_SHARED) constraints/$(SLICE).sdc
$(eval $(call content_rule,$(SLICE8_DIR)/reports/loops_global_route.txt,$(SLICE8_DIR)/reports/loops_global_route.inputs,$(LOOPS8_FILES),))
$(SLICE8_DIR)/reports/loops_global_route.txt: $(SLICE8_DIR)/5_1_global_route.odb
	$(call level8_env,$(SLICE8)) SDC_MODE=func INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(SLICE8_DIR)/logs/loops_global_route.log flow/derivative/loops.tcl > /dev/null
	grep "^loops:\|^worst" $(SLICE8_DIR)/logs/loops_global_route.log | tee $@
	$(call content_record,$@)

$(eval $(call content_rule,$(SLICE8_DIR)/reports/loops_final.txt,$(SLICE8_DIR)/reports/loops_final.inputs,$(LOOPS8_FILES),))
$(SLICE8_DIR)/reports/loops_final.txt: $(SLICE8_DIR)/6_final.odb $(SLICE8_DIR)/6_final.spef
	$(call level8_env,$(SLICE8)) SDC_MODE=func INPUT=$< SPEF=$(SLICE8_DIR)/6_final.spef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(SLICE8_DIR)/logs/loops_final.log flow/derivative/loops.tcl > /dev/null
	grep "^loops:\|^worst" $(SLICE8_DIR)/logs/loops_final.log | tee $@
	$(call content_record,$@)

.PHONY: slice8-loops
slice8-loops: $(SLICE8_DIR)/reports/loops_global_route.txt $(SLICE8_DIR)/reports/loops_final.txt

# setup on the grant and descriptor paths of the corner slices, placed (estimates) and final (extraction)
SPINE8_FILES := flow/derivative/spine.tcl $(DERIVATIVE_SHARED) constraints/$(TOP).sdc
$(eval $(call content_rule,$(TOP8_DIR)/reports/spine_placed.txt,$(TOP8_DIR)/reports/spine_placed.inputs,$(SPINE8_FILES),))
$(TOP8_DIR)/reports/spine_placed.txt: $(TOP8_DIR)/3_4_detail_place.odb $(SLICE8_VIEW_FILES)
	$(call level8_env,$(TOP8)) SDC_MODE=func INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(TOP8_DIR)/logs/spine_placed.log flow/derivative/spine.tcl > /dev/null
	grep "^spine:\|^worst" $(TOP8_DIR)/logs/spine_placed.log | tee $@
	$(call content_record,$@)

$(eval $(call content_rule,$(TOP8_DIR)/reports/spine_final.txt,$(TOP8_DIR)/reports/spine_final.inputs,$(SPINE8_FILES),))
$(TOP8_DIR)/reports/spine_final.txt: $(TOP8_DIR)/6_final.odb $(TOP8_DIR)/6_final.spef $(SLICE8_VIEW_FILES)
	$(call level8_env,$(TOP8)) SDC_MODE=func INPUT=$< SPEF=$(TOP8_DIR)/6_final.spef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS8) -log $(TOP8_DIR)/logs/spine_final.log flow/derivative/spine.tcl > /dev/null
	grep "^spine:\|^worst" $(TOP8_DIR)/logs/spine_final.log | tee $@
	$(call content_record,$@)

.PHONY: top8-spine
top8-spine: $(TOP8_DIR)/reports/spine_placed.txt $(TOP8_DIR)/reports/spine_final.txt

# hand-off views of both derivative levels for the updated kit, with their manifest: the released hand-off rules on
# the derivative's folders
.PHONY: handoff8
handoff8:
	$(MAKE) --no-print-directory handoff-updated HANDOFF_DIR=build/handoff8 UPDATED_SLICE=$(SLICE8_DIR) UPDATED_TOP=$(TOP8_DIR) \
	  HANDOFF_SLICE=$(SLICE8_DIR) HANDOFF_TOP=$(TOP8_DIR)
