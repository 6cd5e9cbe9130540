THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SLICE := pol_slice
TOP := dalton_pol
SLICE_DIR := build/$(SLICE)
TOP_DIR := build/$(TOP)

export THREADS PLATFORM_DIR

.PHONY: all flow slice top slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish slice-final-report top-final-report
.PHONY: slice-report top-report ci-flow floorplan-check top-floorplan-check vt-check clean-slice clean-top FORCE

all: flow

# keep every file made on the way (the DEF, the layer file) for the views and the hand-off
.SECONDARY:

# kit, unpacked for yosys and abc
VT_NAMES := LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
SYNTH_LIBS := $(foreach vt,$(VT_NAMES),$(patsubst %,build/lib/%.lib,$(subst %,$(vt),$(LIB_GROUPS))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# content records, so that a stage reruns only when its inputs change
include flow/stamps.mk

# synthesis
# the first Vt gives the flops, ties and clock buffers
SYNTH_VT := LVT RVT SLVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
CLOCK_GATE_MIN_FLOPS := 8

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' $(1) 2>/dev/null)
SLICE_RTL = $(call design_files,designs/$(SLICE).json)
TOP_RTL = $(call design_files,design.json)

synth_settings = $(SYNTH_VT) | $(DONT_USE) | $(CLOCK_GATE_MIN_FLOPS)

$(eval $(call content_rule,$(SLICE_DIR)/1_synth.v,$(SLICE_DIR)/1_synth.inputs,designs/$(SLICE).json $(SLICE_RTL) flow/synth.tcl,$(synth_settings)))
$(eval $(call content_rule,$(TOP_DIR)/1_synth.v,$(TOP_DIR)/1_synth.inputs,design.json $(TOP_RTL) flow/synth.tcl,$(synth_settings) | $(SLICE)))

$(SLICE_DIR)/1_synth.v $(TOP_DIR)/1_synth.v: build/%/1_synth.v: $(SYNTH_LIBS)
	@mkdir -p build/$*/logs build/$*/reports
	DESIGN=$* BUILD_DIR=build/$* \
	RTL_FILES="$(if $(filter $(TOP),$*),$(TOP_RTL),$(SLICE_RTL))" \
	BLACK_BOXES="$(if $(filter $(TOP),$*),$(SLICE))" \
	LIBS="$(filter build/lib/%,$(SYNTH_LIBS)) $(filter $(PLATFORM_DIR)/%,$(SYNTH_LIBS))" \
	FLOP_LIB=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib \
	MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	$(YOSYS) -c flow/synth.tcl -l build/$*/logs/1_synth.log > /dev/null
	$(call content_record,$@)

slice-synth: $(SLICE_DIR)/1_synth.v
top-synth: $(TOP_DIR)/1_synth.v

# floorplan
# placement adds port buffers, repair buffers and upsizing to the
# synthesized area; the core is sized for the placed area
SLICE_UTILIZATION := 54
SLICE_PLACE_GROWTH := 0.09
SLICE_MACRO_HALO := 1.0
# global route finds about 76% of a channel gcell's tracks free of vias and
# blockages (run S9), and pin access near the memory corners takes more
SLICE_CHANNEL_TRACK_USE := 0.60
TOP_SLICE_CHANNEL := 10
TOP_SPINE := 36

# routing layers
SLICE_LAYERS := M2-M5
TOP_LAYERS := M2-M7

# placement
SLICE_DENSITY := 0.60
TOP_DENSITY := 0.60

level_settings = $(DONT_USE) $(if $(filter $(TOP),$(1)),$(TOP_LAYERS) $(TOP_DENSITY) $(TOP_SLICE_CHANNEL) $(TOP_SPINE),$(SLICE_LAYERS) $(SLICE_DENSITY) $(SLICE_UTILIZATION) $(SLICE_PLACE_GROWTH) $(SLICE_MACRO_HALO) $(SLICE_CHANNEL_TRACK_USE))
level_env = DESIGN=$(1) BUILD_DIR=build/$(1) SDC_FILE=constraints/$(1).sdc SDC_MODE=flow DONT_USE="$(DONT_USE)" \
  ROUTING_LAYERS=$(if $(filter $(TOP),$(1)),$(TOP_LAYERS),$(SLICE_LAYERS)) \
  PLACE_DENSITY=$(if $(filter $(TOP),$(1)),$(TOP_DENSITY),$(SLICE_DENSITY)) \
  UTILIZATION=$(SLICE_UTILIZATION) PLACE_GROWTH=$(SLICE_PLACE_GROWTH) MACRO_HALO=$(SLICE_MACRO_HALO) CHANNEL_TRACK_USE=$(SLICE_CHANNEL_TRACK_USE) \
  SLICE_CHANNEL=$(TOP_SLICE_CHANNEL) SPINE=$(TOP_SPINE) SLICE_VIEWS=$(SLICE_DIR)

# stages after synthesis, each with its checkpoint; a level's own script wins
empty :=
space := $(empty) $(empty)
stage_name = $(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1))))
stage_script = $(firstword $(wildcard flow/$(1)_$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)

FLOW_SHARED := flow/common.tcl flow/slice_geometry.tcl flow/netlist_trace.tcl flow/clock_levelling.tcl flow/scan_order.tcl

# Under make -j2 two jobs run side by side. A router (detailed route, reroute, and the routes of the hold, setup and
# ECO stages), a sign-off run and an own-check set each take much of a machine's memory: in run C4 (run record
# Releases) a slice's detailed route peaked at 14.3 GB, and a slice's ECO route beside a slice's sign-off run went
# past 22 GiB. These jobs take one lock, so that only one of them runs at a time, whichever levels they belong to;
# the other stages go beside them. A job that waits for the lock keeps its job slot. flock is util-linux's.
MEMORY_LOCK := build/memory.lock
ROUTE_STAGES := 5_2_detail_route 5_4_reroute 5_4_route 5_6_hold_route 5_8_setup_route
memory_lock = $(if $(filter $(ROUTE_STAGES),$(1)),flock $(MEMORY_LOCK))

# $(1) level, $(2) stage, $(3) previous checkpoint, $(4) other inputs
define stage_rules
$$(eval $$(call content_rule,build/$(1)/$(2).odb,build/$(1)/$(2).inputs,$(call stage_script,$(1),$(2)) $(FLOW_SHARED) constraints/$(1).sdc,$(call level_settings,$(1))))
build/$(1)/$(2).odb: $(3) $(4)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(call level_env,$(1)) INPUT=$(3) OUTPUT=$$@ $(call memory_lock,$(2)) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/$(2).log \
	  $(call stage_script,$(1),$(2)) > /dev/null
	$$(call content_record,$$@)
endef

$(eval $(call stage_rules,$(SLICE),2_1_floorplan,$(SLICE_DIR)/1_synth.v))
$(eval $(call stage_rules,$(SLICE),2_2_scan_swap,$(SLICE_DIR)/2_1_floorplan.odb))
$(eval $(call stage_rules,$(SLICE),2_3_macros,$(SLICE_DIR)/2_2_scan_swap.odb))
$(eval $(call stage_rules,$(SLICE),2_4_pins,$(SLICE_DIR)/2_3_macros.odb))
$(eval $(call stage_rules,$(SLICE),2_5_pdn,$(SLICE_DIR)/2_4_pins.odb))
$(eval $(call stage_rules,$(SLICE),3_1_global_place,$(SLICE_DIR)/2_5_pdn.odb))
$(eval $(call stage_rules,$(SLICE),3_2_scan_stitch,$(SLICE_DIR)/3_1_global_place.odb))
$(eval $(call stage_rules,$(SLICE),3_3_resize,$(SLICE_DIR)/3_2_scan_stitch.odb))
$(eval $(call stage_rules,$(SLICE),3_4_detail_place,$(SLICE_DIR)/3_3_resize.odb))
$(eval $(call stage_rules,$(SLICE),4_1_cts,$(SLICE_DIR)/3_4_detail_place.odb))
$(eval $(call stage_rules,$(SLICE),5_1_global_route,$(SLICE_DIR)/4_1_cts.odb))
$(eval $(call stage_rules,$(SLICE),5_2_detail_route,$(SLICE_DIR)/5_1_global_route.odb))
$(eval $(call stage_rules,$(SLICE),5_3_repair,$(SLICE_DIR)/5_2_detail_route.odb,$(SLICE_DIR)/5_2_detail_route.spef))
$(eval $(call stage_rules,$(SLICE),5_4_reroute,$(SLICE_DIR)/5_3_repair.odb))
$(eval $(call stage_rules,$(SLICE),5_5_fill,$(SLICE_DIR)/5_4_reroute.odb))

SLICE_VIEW_FILES := $(SLICE_DIR)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_DIR)/$(SLICE)_$(corner).lib)

$(eval $(call stage_rules,$(TOP),2_1_floorplan,$(TOP_DIR)/1_synth.v,$(SLICE_VIEW_FILES)))
$(eval $(call stage_rules,$(TOP),2_2_scan_swap,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call stage_rules,$(TOP),2_3_macros,$(TOP_DIR)/2_2_scan_swap.odb))
$(eval $(call stage_rules,$(TOP),2_4_pins,$(TOP_DIR)/2_3_macros.odb))
$(eval $(call stage_rules,$(TOP),2_5_pdn,$(TOP_DIR)/2_4_pins.odb))
$(eval $(call stage_rules,$(TOP),3_1_global_place,$(TOP_DIR)/2_5_pdn.odb))
$(eval $(call stage_rules,$(TOP),3_2_scan_stitch,$(TOP_DIR)/3_1_global_place.odb))
$(eval $(call stage_rules,$(TOP),3_3_resize,$(TOP_DIR)/3_2_scan_stitch.odb))
$(eval $(call stage_rules,$(TOP),3_4_detail_place,$(TOP_DIR)/3_3_resize.odb))
$(eval $(call stage_rules,$(TOP),4_1_cts,$(TOP_DIR)/3_4_detail_place.odb))
$(eval $(call stage_rules,$(TOP),5_1_global_route,$(TOP_DIR)/4_1_cts.odb))
$(eval $(call stage_rules,$(TOP),5_2_detail_route,$(TOP_DIR)/5_1_global_route.odb))
$(eval $(call stage_rules,$(TOP),5_3_repair,$(TOP_DIR)/5_2_detail_route.odb,$(TOP_DIR)/5_2_detail_route.spef))
$(eval $(call stage_rules,$(TOP),5_4_reroute,$(TOP_DIR)/5_3_repair.odb))
# the top takes a last hold repair on the rerouted design's extraction, and routes again only if it changed a net
$(eval $(call stage_rules,$(TOP),5_5_hold,$(TOP_DIR)/5_4_reroute.odb,$(TOP_DIR)/5_4_reroute.spef))
$(eval $(call stage_rules,$(TOP),5_6_hold_route,$(TOP_DIR)/5_5_hold.odb))
$(eval $(call stage_rules,$(TOP),5_7_fill,$(TOP_DIR)/5_6_hold_route.odb))

# the routed design's parasitics, for the repair stage, and the rerouted top's, for its hold stage
# $(1) level, $(2) checkpoint, $(3) log
define extract_rule
$$(eval $$(call content_rule,build/$(1)/$(2).spef,build/$(1)/$(2).spef.inputs,flow/extract.tcl flow/common.tcl,))
build/$(1)/$(2).spef: build/$(1)/$(2).odb
	$(call level_env,$(1)) INPUT=$$< OUTPUT=$$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/$(3).log flow/extract.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(eval $(call extract_rule,$(SLICE),5_2_detail_route,5_2_extract))
$(eval $(call extract_rule,$(TOP),5_2_detail_route,5_2_extract))
$(eval $(call extract_rule,$(TOP),5_4_reroute,5_4_extract))

# database, netlists and parasitics, written before extraction drops the
# router's patches
define finish_rule
$$(eval $$(call content_rule,build/$(1)/6_final.odb,build/$(1)/6_final.inputs,flow/finish.tcl flow/common.tcl,))
build/$(1)/6_final.odb: build/$(1)/$(2).odb
	$(call level_env,$(1)) INPUT=$$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/6_final.log flow/finish.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(eval $(call finish_rule,$(SLICE),5_5_fill))
$(eval $(call finish_rule,$(TOP),5_7_fill))

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb
	@test -f $@

# stream-out with the platform's layer map; the memories have no layout
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

build/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir build/$* \
	  --lef-files $(abspath $(TECH_LEFS)) $(if $(filter $(TOP),$*),$(abspath $(SLICE_DIR)/$(SLICE).lef))

build/%/6_final.gds: build/%/6_final.def build/%/klayout.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) $(if $(filter $(TOP),$*),$(SLICE_DIR)/6_final.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/6_gds.log; rm -f $@; exit 1; }

$(TOP_DIR)/6_final.gds: $(SLICE_DIR)/6_final.gds

# timing, tree and area at SS and FF on the extracted parasitics, in each mode; the layout picture; congestion after
# global route and its repair, by gcell outside the macros; static drop by 4 um tile from the sign-off run's
# voltage files
# $(1) level
define report_rules
$$(eval $$(call content_rule,build/$(1)/reports/final.done,build/$(1)/reports/final.inputs,flow/report_final.tcl flow/report.tcl $(FLOW_SHARED) constraints/$(1).sdc,))
build/$(1)/reports/final.done: build/$(1)/6_final.odb build/$(1)/6_final.spef
	@mkdir -p $$(@D)
	@for mode in func shift; do \
	  $(call level_env,$(1)) SDC_MODE=$$$$mode INPUT=$$< \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/report_final_$$$$mode.log flow/report_final.tcl > /dev/null \
	  || exit 1; \
	done
	touch $$@
	$$(call content_record,$$@)

$$(eval $$(call content_rule,build/$(1)/reports/final.png,build/$(1)/reports/final_png.inputs,flow/image_shapes.tcl flow/image.py flow/picture.py flow/common.tcl,))
build/$(1)/reports/final.png: build/$(1)/6_final.odb
	@mkdir -p $$(@D)
	$(call level_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/final_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/image_final.log flow/image_shapes.tcl > /dev/null
	klayout -zz -r flow/image.py -rd shapes=build/$(1)/reports/final_shapes.txt -rd out=$$@
	$$(call content_record,$$@)

$$(eval $$(call content_rule,build/$(1)/reports/congestion.png,build/$(1)/reports/congestion_png.inputs,flow/congestion_map.tcl flow/congestion_image.py flow/picture.py flow/common.tcl,))
build/$(1)/reports/congestion.png: build/$(1)/5_1_global_route.odb
	@mkdir -p $$(@D)
	$(call level_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/congestion_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/congestion_map.log flow/congestion_map.tcl > /dev/null
	@grep "^congestion:" build/$(1)/logs/congestion_map.log
	klayout -zz -r flow/congestion_image.py -rd shapes=build/$(1)/reports/congestion_shapes.txt -rd out=$$@
	$$(call content_record,$$@)
endef
$(eval $(call report_rules,$(SLICE)))
$(eval $(call report_rules,$(TOP)))

build/%/reports/ir_vdd.png: build/signoff/%/ir/VDD.voltage.csv flow/ir_image.py flow/picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/ir_image.py -rd voltages=$< -rd out=$@

build/%/reports/ir_vss.png: build/signoff/%/ir/VSS.voltage.csv flow/ir_image.py flow/picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/ir_image.py -rd voltages=$< -rd ground=1 -rd out=$@

slice-floorplan: $(SLICE_DIR)/2_5_pdn.odb
slice-place: $(SLICE_DIR)/3_4_detail_place.odb
slice-cts: $(SLICE_DIR)/4_1_cts.odb
slice-route: $(SLICE_DIR)/5_4_reroute.odb
slice-finish: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds
slice-views: $(SLICE_VIEW_FILES)
slice: slice-finish slice-views
top-floorplan: $(TOP_DIR)/2_5_pdn.odb
top-place: $(TOP_DIR)/3_4_detail_place.odb
top-cts: $(TOP_DIR)/4_1_cts.odb
top-route: $(TOP_DIR)/5_4_reroute.odb
top-finish: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
top: top-finish
flow: slice top
slice-final-report: $(SLICE_DIR)/reports/final.done
top-final-report: $(TOP_DIR)/reports/final.done

# reports on a placed level: timing in func mode, trial global route, picture
define place_report
$$(eval $$(call content_rule,build/$(1)/reports/place.done,build/$(1)/reports/place.inputs,flow/report_place.tcl flow/image_shapes.tcl flow/image.py flow/picture.py $(FLOW_SHARED) constraints/$(1).sdc,$(call level_settings,$(1))))
build/$(1)/reports/place.done: build/$(1)/3_4_detail_place.odb
	$(call level_env,$(1)) SDC_MODE=func INPUT=$$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/report_place.log flow/report_place.tcl > /dev/null
	$(call level_env,$(1)) INPUT=$$< SHAPES=build/$(1)/reports/placed_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$(1)/logs/image_shapes.log flow/image_shapes.tcl > /dev/null
	klayout -zz -r flow/image.py -rd shapes=build/$(1)/reports/placed_shapes.txt -rd out=build/$(1)/reports/placed.png
	touch $$@
	$$(call content_record,$$@)
endef
$(eval $(call place_report,$(SLICE)))
$(eval $(call place_report,$(TOP)))

slice-report: $(SLICE_DIR)/reports/place.done
top-report: $(TOP_DIR)/reports/place.done

# slice views for the top from the routed slice, one corner a session
VIEW_FILES := flow/abstract.tcl flow/view.tcl flow/common.tcl constraints/$(SLICE).sdc
$(eval $(call content_rule,$(SLICE_DIR)/$(SLICE).lef,$(SLICE_DIR)/lef.inputs,$(VIEW_FILES),))
$(SLICE_DIR)/$(SLICE).lef: $(SLICE_DIR)/6_final.odb
	$(call level_env,$(SLICE)) INPUT=$< VIEW=lef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/abstract_lef.log flow/abstract.tcl > /dev/null
	$(call content_record,$@)

define view_rule
$$(eval $$(call content_rule,$(SLICE_DIR)/$(SLICE)_$(1).lib,$(SLICE_DIR)/lib_$(1).inputs,$(VIEW_FILES),$(1)))
$(SLICE_DIR)/$(SLICE)_$(1).lib: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef
	$(call level_env,$(SLICE)) SDC_MODE=func INPUT=$$< SPEF=$(SLICE_DIR)/6_final.spef VIEW=lib CORNER=$(1) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/abstract_$(1).log flow/abstract.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(foreach corner,SS FF TT,$(eval $(call view_rule,$(corner))))

# checks
floorplan-check: $(SLICE_DIR)/3_4_detail_place.odb
	$(call level_env,$(SLICE)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { tail -40 $(SLICE_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(SLICE_DIR)/logs/check_floorplan.log

top-floorplan-check: $(TOP_DIR)/3_4_detail_place.odb
	$(call level_env,$(TOP)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { tail -40 $(TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(TOP_DIR)/logs/check_floorplan.log

vt-check: $(SLICE_DIR)/3_4_detail_place.odb
	$(call level_env,$(SLICE)) INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -log $(SLICE_DIR)/logs/vt_check.log flow/vt_check.tcl > /dev/null \
	  || { tail -20 $(SLICE_DIR)/logs/vt_check.log; exit 1; }
	@grep "^vt" $(SLICE_DIR)/logs/vt_check.log

# the committed SDC in each mode on the placed slice, then the floorplan and scan targets
ci-flow: $(SLICE_DIR)/3_4_detail_place.odb
	@for mode in func shift flow; do \
	  $(call level_env,$(SLICE)) SDC_MODE=$$mode INPUT=$< \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/ci_check_$$mode.log flow/ci_check.tcl > /dev/null; \
	  status=$$?; grep "^ci" $(SLICE_DIR)/logs/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || { grep -i "error" $(SLICE_DIR)/logs/ci_check_$$mode.log | tail -5; exit 1; }; \
	done
	$(MAKE) --no-print-directory floorplan-check vt-check

clean-slice:
	rm -rf $(SLICE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# own checks of the targets that the sign-off command does not measure, each with a marker in build/checks, so that
# a check runs again when a level's result or the check's script changes
.PHONY: level-targets clock-insertion flat-timing scan-sim reset-xcheck own-checks
CHECKS_DIR := build/checks
SCAN_SIM_FILES := scripts/scan_shift_sim scripts/cell_models.sh scripts/gate_models.v models/fakeregfile_128x64.sv models/fakeram_256x64.sv

$(eval $(call content_rule,$(CHECKS_DIR)/level_targets.done,$(CHECKS_DIR)/level_targets.inputs,scripts/level_targets.tcl flow/common.tcl,))
$(CHECKS_DIR)/level_targets.done: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(OPENROAD) -exit -no_init -no_splash scripts/level_targets.tcl
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)

$(eval $(call content_rule,$(CHECKS_DIR)/clock_insertion.done,$(CHECKS_DIR)/clock_insertion.inputs,scripts/clock_insertion.tcl flow/view.tcl $(FLOW_SHARED) constraints/$(SLICE).sdc constraints/$(TOP).sdc,))
$(CHECKS_DIR)/clock_insertion.done: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(SLICE_VIEW_FILES)
	$(call level_env,$(SLICE)) $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	$(call level_env,$(TOP)) $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)

$(eval $(call content_rule,$(CHECKS_DIR)/flat_timing.done,$(CHECKS_DIR)/flat_timing.inputs,scripts/flat_timing.tcl constraints/$(SLICE).sdc constraints/$(TOP).sdc,))
$(CHECKS_DIR)/flat_timing.done: $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef
	sta -no_init -no_splash -exit scripts/flat_timing.tcl
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)

$(eval $(call content_rule,$(CHECKS_DIR)/scan_sim.done,$(CHECKS_DIR)/scan_sim.inputs,$(SCAN_SIM_FILES),))
$(CHECKS_DIR)/scan_sim.done: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	scripts/scan_shift_sim $(SLICE)
	scripts/scan_shift_sim $(TOP)
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)

$(eval $(call content_rule,$(CHECKS_DIR)/reset_xcheck.done,$(CHECKS_DIR)/reset_xcheck.inputs,scripts/reset_xcheck scripts/cell_models.sh scripts/gate_models.v models/fakeregfile_128x64.sv models/fakeram_256x64.sv,))
$(CHECKS_DIR)/reset_xcheck.done: $(SLICE_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
	scripts/reset_xcheck
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)

level-targets: $(CHECKS_DIR)/level_targets.done
clock-insertion: $(CHECKS_DIR)/clock_insertion.done
flat-timing: $(CHECKS_DIR)/flat_timing.done
scan-sim: $(CHECKS_DIR)/scan_sim.done
reset-xcheck: $(CHECKS_DIR)/reset_xcheck.done
own-checks: level-targets clock-insertion flat-timing scan-sim reset-xcheck

# Sign-off of every level that runs/signoff.csv records, each built to GDS first: release 1.0 at the installed
# kit (pol_slice, dalton_pol, make signoff10), its ECO onto the updated kit (pol_slice_eco, dalton_pol_eco, make
# signoff-eco) and the eight-slice block (pol_slice8, dalton_pol8, make signoff8); make signoff takes all three.
# Under make -j2 the three chains' stages run side by side, but the routers, the sign-off runs and the own-check sets
# take one lock (MEMORY_LOCK), so that only one of them runs at a time. A slice's run needs only the slice, so it
# may go on while its top's other stages are built; each top's run follows its slice's, since its levels check reads
# the slice's verdict. A run that fails does not stop the others: each
# run's exit status goes to build/signoff/NAME.exit, and each own-check set's to build/checks/SET.exit. The
# three own-check sets write the same files in build/checks, so they run one after another. The target prints
# every status at its end, and fails if any is not 0.
.PHONY: signoff signoff10 signoff-slice signoff-top signoff-own-checks10 signoff-own-checks-eco signoff-own-checks8
SIGNOFF_JOBS ?= 6
# the sign-off runs' flags: with none, each run compares its figures with runs/signoff.csv; --record writes them
# there instead, and --release applies the release bars
SIGNOFF_FLAGS ?=

# $(1) configuration's name: one sign-off run, with its exit status kept
define signoff_run
	@mkdir -p build/signoff && rm -f build/signoff/$(1).exit
	flock $(MEMORY_LOCK) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(1) $(SIGNOFF_FLAGS); \
	  echo $$? > build/signoff/$(1).exit
endef

# $(1) own-check target: its make, with its exit status kept
define own_checks_run
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/$(1).exit
	flock $(MEMORY_LOCK) $(MAKE) --no-print-directory $(1); echo $$? > $(CHECKS_DIR)/$(1).exit
endef

# $(1) configurations' names, $(2) own-check targets: every exit status, and a failure if any is not 0
define signoff_statuses
	@failed=0; \
	for name in $(1); do \
	  status=$$(cat build/signoff/$$name.exit 2>/dev/null || echo "missing, the run did not end"); \
	  echo "sign-off run of $$name: exit status $$status"; [ "$$status" = 0 ] || failed=1; \
	done; \
	for set in $(2); do \
	  status=$$(cat $(CHECKS_DIR)/$$set.exit 2>/dev/null || echo "missing, the make did not end"); \
	  echo "make $$set: exit status $$status"; [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed
endef

signoff-slice: slice
	$(call signoff_run,$(SLICE))
signoff-top: top signoff-slice
	$(call signoff_run,$(TOP))
signoff10: signoff-top
	$(call own_checks_run,own-checks)
	$(call signoff_statuses,$(SLICE) $(TOP),own-checks)

# make signoff: the chain through both ECOs first, as it is the longest (the slice, its ECO, the top's ECO), then
# release 1.0's own runs and the eight-slice block; the own-check sets in a chain of their own
signoff-own-checks10: signoff-top
	$(call own_checks_run,own-checks)
signoff-own-checks-eco: signoff-top-eco signoff-own-checks10
	$(call own_checks_run,eco-own-checks)
signoff-own-checks8: signoff-top8 signoff-own-checks-eco
	$(call own_checks_run,derivative-own-checks)
signoff: signoff-top-eco signoff-top signoff-top8 signoff-own-checks8
	$(call signoff_statuses,$(SLICE8) $(TOP8) $(SLICE) $(TOP) $(SLICE)_eco $(TOP)_eco,own-checks eco-own-checks derivative-own-checks)

# updated kit and its ECO, and the hand-off views
-include flow/kit.mk
-include flow/handoff.mk

# the eight-slice derivative
-include flow/derivative.mk

# bounded proofs of the two surviving mutants (run record Proofs for the surviving mutants 15 and 17)
-include formal/formal.mk
