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

.PHONY: all slice-synth slice-floorplan slice-place slice-abstract
.PHONY: top-synth top-floorplan top-place
.PHONY: slice-report top-report ci-flow floorplan-check top-floorplan-check vt-check clean-slice clean-top FORCE

all: slice-place top-place

# kit, unpacked for yosys and abc
VT_NAMES := LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
SYNTH_LIBS := $(foreach vt,$(VT_NAMES),$(patsubst %,build/lib/%.lib,$(subst %,$(vt),$(LIB_GROUPS))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# content stamps, so that a stage reruns only when its inputs change
# $(1) stamp file, $(2) files, $(3) settings
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; cat $(2); } | sha1sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
# the first Vt gives the flops, ties and clock buffers
SYNTH_VT := LVT RVT SLVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
CLOCK_GATE_MIN_FLOPS := 8

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' $(1) 2>/dev/null)
SLICE_RTL = $(call design_files,designs/$(SLICE).json)
TOP_RTL = $(call design_files,design.json)

synth_settings = $(SYNTH_VT) | $(DONT_USE) | $(CLOCK_GATE_MIN_FLOPS)

$(SLICE_DIR)/1_synth.inputs: FORCE
	$(call stamp,$@,designs/$(SLICE).json $(SLICE_RTL) flow/synth.tcl,$(synth_settings))

$(TOP_DIR)/1_synth.inputs: FORCE
	$(call stamp,$@,design.json $(TOP_RTL) flow/synth.tcl,$(synth_settings) | $(SLICE))

build/%/1_synth.v: build/%/1_synth.inputs $(SYNTH_LIBS)
	@mkdir -p build/$*/logs build/$*/reports
	DESIGN=$* BUILD_DIR=build/$* \
	RTL_FILES="$(if $(filter $(TOP),$*),$(TOP_RTL),$(SLICE_RTL))" \
	BLACK_BOXES="$(if $(filter $(TOP),$*),$(SLICE))" \
	LIBS="$(filter build/lib/%,$(SYNTH_LIBS)) $(filter $(PLATFORM_DIR)/%,$(SYNTH_LIBS))" \
	FLOP_LIB=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib \
	MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	$(YOSYS) -c flow/synth.tcl -l build/$*/logs/1_synth.log > /dev/null

slice-synth: $(SLICE_DIR)/1_synth.v
top-synth: $(TOP_DIR)/1_synth.v

# floorplan
# placement adds port buffers, repair buffers and upsizing to the
# synthesized area; the core is sized for the placed area
SLICE_UTILIZATION := 54
SLICE_PLACE_GROWTH := 0.09
SLICE_MACRO_HALO := 1.0
SLICE_CHANNEL_TRACK_USE := 0.70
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
  SLICE_CHANNEL=$(TOP_SLICE_CHANNEL) SPINE=$(TOP_SPINE) SLICE_VIEWS=$(SLICE_DIR)/abstract

# stages after synthesis, each with its checkpoint; a level's own script wins
empty :=
space := $(empty) $(empty)
stage_name = $(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1))))
stage_script = $(firstword $(wildcard flow/$(1)_$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)

FLOW_SHARED := flow/common.tcl flow/slice_geometry.tcl flow/netlist_trace.tcl

# $(1) level, $(2) stage, $(3) previous checkpoint, $(4) other inputs
define stage_rules
build/$(1)/$(2).inputs: FORCE
	$$(call stamp,$$@,$(call stage_script,$(1),$(2)) $(FLOW_SHARED) constraints/$(1).sdc,$(call level_settings,$(1)))

build/$(1)/$(2).odb: $(3) build/$(1)/$(2).inputs $(4)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(call level_env,$(1)) INPUT=$(3) OUTPUT=$$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$(1)/logs/$(2).log \
	  $(call stage_script,$(1),$(2)) > /dev/null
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

SLICE_VIEW_FILES := $(SLICE_DIR)/abstract/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_DIR)/abstract/$(SLICE)_$(corner).lib)

$(eval $(call stage_rules,$(TOP),2_1_floorplan,$(TOP_DIR)/1_synth.v,$(SLICE_VIEW_FILES)))
$(eval $(call stage_rules,$(TOP),2_2_scan_swap,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call stage_rules,$(TOP),2_3_macros,$(TOP_DIR)/2_2_scan_swap.odb))
$(eval $(call stage_rules,$(TOP),2_4_pins,$(TOP_DIR)/2_3_macros.odb))
$(eval $(call stage_rules,$(TOP),2_5_pdn,$(TOP_DIR)/2_4_pins.odb))
$(eval $(call stage_rules,$(TOP),3_1_global_place,$(TOP_DIR)/2_5_pdn.odb))
$(eval $(call stage_rules,$(TOP),3_2_scan_stitch,$(TOP_DIR)/3_1_global_place.odb))
$(eval $(call stage_rules,$(TOP),3_3_resize,$(TOP_DIR)/3_2_scan_stitch.odb))
$(eval $(call stage_rules,$(TOP),3_4_detail_place,$(TOP_DIR)/3_3_resize.odb))

slice-floorplan: $(SLICE_DIR)/2_5_pdn.odb
slice-place: $(SLICE_DIR)/3_4_detail_place.odb
top-floorplan: $(TOP_DIR)/2_5_pdn.odb
top-place: $(TOP_DIR)/3_4_detail_place.odb

# reports on a placed level: timing in func mode, trial global route, picture
build/%/reports/place.done: build/%/3_4_detail_place.odb flow/report_place.tcl flow/image_shapes.tcl flow/image.py
	$(call level_env,$*) SDC_MODE=func INPUT=$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log build/$*/logs/report_place.log flow/report_place.tcl > /dev/null
	$(call level_env,$*) INPUT=$< SHAPES=build/$*/reports/placed_shapes.txt \
	$(OPENROAD) -exit -no_init -no_splash -log build/$*/logs/image_shapes.log flow/image_shapes.tcl > /dev/null
	klayout -zz -r flow/image.py -rd shapes=build/$*/reports/placed_shapes.txt -rd out=build/$*/reports/placed.png
	touch $@

slice-report: $(SLICE_DIR)/reports/place.done
top-report: $(TOP_DIR)/reports/place.done

# slice views for the top, one corner a session
$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/3_4_detail_place.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call level_env,$(SLICE)) INPUT=$< VIEW=lef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/abstract_lef.log flow/abstract.tcl > /dev/null

$(SLICE_DIR)/abstract/$(SLICE)_%.lib: $(SLICE_DIR)/3_4_detail_place.odb flow/abstract.tcl constraints/$(SLICE).sdc
	@mkdir -p $(@D)
	$(call level_env,$(SLICE)) SDC_MODE=func INPUT=$< VIEW=lib CORNER=$* \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_DIR)/logs/abstract_$*.log flow/abstract.tcl > /dev/null

slice-abstract: $(SLICE_VIEW_FILES)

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
