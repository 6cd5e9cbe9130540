# updated kit, built from the installed one
KIT_DIR := build/kit
KIT_VTS := LVT RVT SLVT
KIT_CORNERS := SS TT FF
kit_group_files = $(foreach vt,$(KIT_VTS),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_SOURCES := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(foreach corner,$(KIT_CORNERS),$(call kit_group_files,$(corner))))
KIT_STAMP := $(KIT_DIR)/dont_use.txt

.PHONY: kit-update kit-check

# the installed kit's files are read by date, as a kit install sets them; the script by its content
$(eval $(call content_rule,$(KIT_STAMP),$(KIT_DIR)/kit_update.inputs,scripts/kit_update.py))
$(KIT_STAMP): $(KIT_SOURCES) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p $(KIT_DIR)
	@$(PYTHON) scripts/kit_update.py --out $(KIT_DIR) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl $(KIT_SOURCES) > $(KIT_DIR)/kit_update.txt
	@cat $(KIT_DIR)/kit_update.txt
	$(call content_record,$@)

kit-update: $(KIT_STAMP)

# the installed kit's models of the banned cells, for the checks that read the frozen synthesized netlist (the
# ECO sign-off configurations give them as extra_lib); no flow stage reads them
KIT_BANNED_DIR := $(KIT_DIR)/banned
KIT_BANNED_SOURCES := $(foreach file,$(KIT_SOURCES),$(if $(findstring _INVBUF_,$(file))$(findstring _SIMPLE_,$(file)),$(file)))
KIT_BANNED_STAMP := $(KIT_BANNED_DIR)/models.txt

$(eval $(call content_rule,$(KIT_BANNED_STAMP),$(KIT_BANNED_DIR)/models.inputs,scripts/kit_banned_models.py scripts/kit_update.py))
$(KIT_BANNED_STAMP): $(KIT_BANNED_SOURCES)
	@mkdir -p $(KIT_BANNED_DIR)
	@$(PYTHON) scripts/kit_banned_models.py --out $(KIT_BANNED_DIR) $(KIT_BANNED_SOURCES) > $@.new && mv $@.new $@
	@cat $@
	$(call content_record,$@)

.PHONY: kit-banned
kit-banned: $(KIT_BANNED_STAMP)

kit-check: $(KIT_STAMP) scripts/kit_check.py
	@$(PYTHON) scripts/kit_check.py --kit $(KIT_DIR) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl $(KIT_SOURCES) > $(KIT_DIR)/kit_check.txt; \
	  status=$$?; tail -3 $(KIT_DIR)/kit_check.txt; exit $$status

# ECO of each frozen level onto the updated kit
SLICE_FROZEN ?= build/pol_slice
TOP_FROZEN ?= build/dalton_pol
SLICE_ECO := build/$(SLICE)_eco
TOP_ECO := build/$(TOP)_eco
# threads, pinned for each level so that a rerun repeats; the top's route takes as long as the slice's on twice the threads
ECO_THREADS_$(SLICE) := 4
ECO_THREADS_$(TOP) := 8
ECO_SHARED := flow/eco_common.tcl flow/common.tcl

.PHONY: eco eco-slice eco-top eco-loops eco-before eco-count eco-scan eco-report

eco_env = $(call level_env,$(1)) BUILD_DIR=build/$(1)_eco SLICE_VIEWS=$(SLICE_ECO) KIT_DIR=$(KIT_DIR) THREADS=$(ECO_THREADS_$(1))
eco_frozen = $(if $(filter $(TOP),$(1)),$(TOP_FROZEN),$(SLICE_FROZEN))

# The frozen database is read, never made, so no rule here can rebuild a frozen level. Its content counts, not its
# date: frozen.inputs holds its hash and is written again only when that changes.
define frozen_rule
$$(eval $$(call content_rule,build/$(1)_eco/frozen.inputs,build/$(1)_eco/frozen.inputs,$(call eco_frozen,$(1))/6_final.odb,$(call eco_frozen,$(1))))
build/$(1)_eco/frozen.inputs:
	@test -f $(call eco_frozen,$(1))/6_final.odb || { echo "no frozen database $(call eco_frozen,$(1))/6_final.odb"; exit 1; }
	$$(call content_record,$$@)
endef
$(eval $(call frozen_rule,$(SLICE)))
$(eval $(call frozen_rule,$(TOP)))

# scripts and constraints count by content, results by date
eco_sources = $(filter flow/% scripts/% constraints/%,$(1))
eco_results = $(filter-out flow/% scripts/% constraints/%,$(1))

# $(1) level, $(2) stage, $(3) script, $(4) input checkpoint, $(5) prerequisites in its place, $(6) more settings
define eco_stage
$$(eval $$(call content_rule,build/$(1)_eco/$(2).odb,build/$(1)_eco/$(2).inputs,$(3) $(ECO_SHARED) $(call eco_sources,$(5)),$(6)))
build/$(1)_eco/$(2).odb: $(if $(5),$(call eco_results,$(5)),$(4)) $(KIT_STAMP)
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	$(call eco_env,$(1)) $(6) INPUT=$(4) OUTPUT=$$@ STAGE=$(2) $(call memory_lock,$(2)) \
	/usr/bin/time -f %e -o build/$(1)_eco/logs/$(2).seconds \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log build/$(1)_eco/logs/$(2).log $(3) > /dev/null
	$$(call content_record,$$@)
endef

# The router can stop on a pin without an access point next to a moved cell (DRT-1231). The stage then
# clears the wires of each such pin's net and routes again, three attempts at most.
define eco_route_stage
$$(eval $$(call content_rule,build/$(1)_eco/$(2).odb,build/$(1)_eco/$(2).inputs,flow/eco_route.tcl $(ECO_SHARED),))
build/$(1)_eco/$(2).odb: $(3) $(KIT_STAMP)
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	@test build/$(1)_eco/$(2)_unreached.txt -nt $(3) || rm -f build/$(1)_eco/$(2)_unreached.txt
	@rm -f build/$(1)_eco/logs/$(2).seconds
	@for attempt in 1 2 3; do \
	  log=build/$(1)_eco/logs/$(2)_$$$$attempt.log; \
	  $(call eco_env,$(1)) INPUT=$(3) OUTPUT=$$@ STAGE=$(2) flock $(MEMORY_LOCK) /usr/bin/time -f %e -a -o build/$(1)_eco/logs/$(2).seconds \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log $$$$log flow/eco_route.tcl > /dev/null && exit 0; \
	  grep -o "Pin [^ ]* does not have access point" $$$$log | cut -d' ' -f2 > build/$(1)_eco/$(2)_new.txt; \
	  test -s build/$(1)_eco/$(2)_new.txt || { tail -5 $$$$log; exit 1; }; \
	  cat build/$(1)_eco/$(2)_new.txt >> build/$(1)_eco/$(2)_unreached.txt; \
	done; exit 1
	$$(call content_record,$$@)
endef

# Replace the banned cells, then the frozen flow's route stages on the updated kit: a global route of every
# net from a clean start with repair at its parasitics, a detailed route, repair at the ECO's own extraction
# (the frozen flow's repair stage), a route of the repaired nets, fill. Only new, resized and repaired cells
# move. The stage names are the frozen flow's, so that its repair stage finds the extraction.
define eco_level
$$(eval $$(call eco_stage,$(1),1_replace,flow/eco_replace.tcl,$(call eco_frozen,$(1))/6_final.odb,build/$(1)_eco/frozen.inputs $(firstword $(2))))
$$(eval $$(call eco_stage,$(1),5_1_global_route,flow/eco_global_route.tcl,build/$(1)_eco/1_replace.odb,build/$(1)_eco/1_replace.odb flow/report.tcl $(2)))
$$(eval $$(call eco_route_stage,$(1),5_2_detail_route,build/$(1)_eco/5_1_global_route.odb))

$$(eval $$(call content_rule,build/$(1)_eco/5_2_detail_route.spef,build/$(1)_eco/5_2_detail_route.spef.inputs,flow/eco_extract.tcl $(ECO_SHARED),))
build/$(1)_eco/5_2_detail_route.spef: build/$(1)_eco/5_2_detail_route.odb $(KIT_STAMP)
	$(call eco_env,$(1)) INPUT=$$< RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log build/$(1)_eco/logs/5_2_extract.log flow/eco_extract.tcl > /dev/null
	$$(call content_record,$$@)

$$(eval $$(call eco_stage,$(1),5_3_repair,flow/eco_frozen_stage.tcl,build/$(1)_eco/5_2_detail_route.odb,\
  build/$(1)_eco/5_2_detail_route.odb build/$(1)_eco/5_2_detail_route.spef flow/repair.tcl flow/report.tcl $(2),FLOW_SCRIPT=flow/repair.tcl))
$$(eval $$(call eco_route_stage,$(1),5_4_reroute,build/$(1)_eco/5_3_repair.odb))
$$(eval $$(call eco_stage,$(1),5_5_fill,flow/fill.tcl,build/$(1)_eco/5_4_reroute.odb))

$$(eval $$(call content_rule,build/$(1)_eco/6_final.odb,build/$(1)_eco/6_final.inputs,flow/eco_finish.tcl $(ECO_SHARED),))
build/$(1)_eco/6_final.odb: build/$(1)_eco/$(if $(3),$(3),5_5_fill).odb
	$(call eco_env,$(1)) INPUT=$$< /usr/bin/time -f %e -o build/$(1)_eco/logs/6_final.seconds \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log build/$(1)_eco/logs/6_final.log flow/eco_finish.tcl > /dev/null
	$$(call content_record,$$@)

build/$(1)_eco/6_final.def build/$(1)_eco/6_final.v build/$(1)_eco/6_final.spef: build/$(1)_eco/6_final.odb
	@test -f $$@

build/$(1)_eco/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ --reference-dir build/$(1)_eco \
	  --lef-files $(abspath $(TECH_LEFS)) $(if $(filter $(TOP),$(1)),$(abspath $(SLICE_ECO)/$(SLICE).lef))

build/$(1)_eco/6_final.gds: build/$(1)_eco/6_final.def build/$(1)_eco/klayout.lyt $(CELL_GDS) $(if $(filter $(TOP),$(1)),$(SLICE_ECO)/6_final.gds)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$< \
	  -rd in_files="$(CELL_GDS) $(if $(filter $(TOP),$(1)),$(SLICE_ECO)/6_final.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)_eco/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)_eco/logs/6_gds.log 2>&1 \
	  || { tail -20 build/$(1)_eco/logs/6_gds.log; rm -f $$@; exit 1; }

# timing at SS and FF in each mode, the two loops, and the cells and wires against the frozen level; the
# func session also writes the [frozen] exceptions that the sign-off configuration includes
$$(eval $$(call content_rule,build/$(1)_eco/reports/final.done,build/$(1)_eco/reports/final.inputs,flow/eco_report.tcl $(ECO_SHARED) constraints/$(1).sdc,))
build/$(1)_eco/reports/final.done: build/$(1)_eco/6_final.odb build/$(1)_eco/6_final.spef build/$(1)_eco/frozen.inputs $(2)
	@for mode in func shift; do \
	  $(call eco_env,$(1)) SDC_MODE=$$$$mode INPUT=$$< SPEF=build/$(1)_eco/6_final.spef FROZEN=$(call eco_frozen,$(1))/6_final.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log build/$(1)_eco/logs/report_$$$$mode.log flow/eco_report.tcl > /dev/null \
	  || exit 1; \
	done
	@grep -h "^eco against frozen" build/$(1)_eco/logs/report_func.log
	touch $$@
	$$(call content_record,$$@)
endef

$(eval $(call eco_level,$(SLICE)))
$(eval $(call eco_level,$(TOP),$(SLICE_ECO)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_ECO)/$(SLICE)_$(corner).lib),5_9_fill))

# The top ends as its frozen flow does: a last hold repair on the rerouted design's own extraction, through the
# frozen flow's hold.tcl, the route of the nets that it changed (hold_route.tcl) and fill. Without it, the
# reroute left u_ring.data[8] 16.3 ps short of hold at FF (run K3, before these stages).
$(eval $(call content_rule,build/$(TOP)_eco/5_4_reroute.spef,build/$(TOP)_eco/5_4_reroute.spef.inputs,flow/eco_extract.tcl $(ECO_SHARED),))
build/$(TOP)_eco/5_4_reroute.spef: build/$(TOP)_eco/5_4_reroute.odb $(KIT_STAMP)
	$(call eco_env,$(TOP)) INPUT=$< RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(TOP)) -log build/$(TOP)_eco/logs/5_4_extract.log flow/eco_extract.tcl > /dev/null
	$(call content_record,$@)

$(eval $(call eco_stage,$(TOP),5_5_hold,flow/eco_frozen_stage.tcl,build/$(TOP)_eco/5_4_reroute.odb,\
  build/$(TOP)_eco/5_4_reroute.odb build/$(TOP)_eco/5_4_reroute.spef flow/hold.tcl flow/report.tcl,FLOW_SCRIPT=flow/hold.tcl))
$(eval $(call eco_stage,$(TOP),5_6_hold_route,flow/eco_frozen_stage.tcl,build/$(TOP)_eco/5_5_hold.odb,\
  build/$(TOP)_eco/5_5_hold.odb flow/hold_route.tcl flow/report.tcl,FLOW_SCRIPT=flow/hold_route.tcl))

# Then the frozen flow's repair stage once more, on the hold route's own extraction, and a route of the nets that it
# changed. Run K4 left two endpoints short of setup after the hold route (request_wdata_out[55] of slices 0 and 3,
# -32.7 and -20.8 ps at SS, behind a repair buffer that drives 32.6 fF), which the repair stage before the reroute
# had read on estimates. The repair script reads the extraction as 5_2_detail_route.spef under its own BUILD_DIR,
# the name that the frozen flow gives it.
TOP_ECO_SETUP := $(TOP_ECO)/setup
$(eval $(call content_rule,$(TOP_ECO_SETUP)/5_2_detail_route.spef,$(TOP_ECO_SETUP)/5_2_detail_route.spef.inputs,flow/eco_extract.tcl $(ECO_SHARED),))
$(TOP_ECO_SETUP)/5_2_detail_route.spef: $(TOP_ECO)/5_6_hold_route.odb $(KIT_STAMP)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call eco_env,$(TOP)) INPUT=$< RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(TOP)) -log $(TOP_ECO)/logs/5_6_extract.log flow/eco_extract.tcl > /dev/null
	$(call content_record,$@)

$(eval $(call eco_stage,$(TOP),5_7_setup,flow/eco_frozen_stage.tcl,build/$(TOP)_eco/5_6_hold_route.odb,\
  build/$(TOP)_eco/5_6_hold_route.odb $(TOP_ECO_SETUP)/5_2_detail_route.spef flow/repair.tcl flow/report.tcl,\
  FLOW_SCRIPT=flow/repair.tcl BUILD_DIR=$(TOP_ECO_SETUP)))
$(eval $(call eco_route_stage,$(TOP),5_8_setup_route,build/$(TOP)_eco/5_7_setup.odb))
$(eval $(call eco_stage,$(TOP),5_9_fill,flow/fill.tcl,build/$(TOP)_eco/5_8_setup_route.odb))

# slice views from the ECO'd slice, one corner a session, for every slice placement of the top
ECO_VIEW_FILES := flow/eco_abstract.tcl flow/view.tcl $(ECO_SHARED) constraints/$(SLICE).sdc
$(eval $(call content_rule,$(SLICE_ECO)/$(SLICE).lef,$(SLICE_ECO)/lef.inputs,$(ECO_VIEW_FILES),))
$(SLICE_ECO)/$(SLICE).lef: $(SLICE_ECO)/6_final.odb
	$(call eco_env,$(SLICE)) INPUT=$< VIEW=lef \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(SLICE)) -log $(SLICE_ECO)/logs/abstract_lef.log flow/eco_abstract.tcl > /dev/null
	$(call content_record,$@)

define eco_view_rule
$$(eval $$(call content_rule,$(SLICE_ECO)/$(SLICE)_$(1).lib,$(SLICE_ECO)/lib_$(1).inputs,$(ECO_VIEW_FILES),$(1)))
$(SLICE_ECO)/$(SLICE)_$(1).lib: $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.spef
	$(call eco_env,$(SLICE)) SDC_MODE=func INPUT=$$< SPEF=$(SLICE_ECO)/6_final.spef VIEW=lib CORNER=$(1) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(SLICE)) -log $(SLICE_ECO)/logs/abstract_$(1).log flow/eco_abstract.tcl > /dev/null
	$$(call content_record,$$@)
endef
$(foreach corner,SS FF TT,$(eval $(call eco_view_rule,$(corner))))

eco-slice: $(KIT_BANNED_STAMP) $(SLICE_ECO)/6_final.gds $(SLICE_ECO)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_ECO)/$(SLICE)_$(corner).lib) $(SLICE_ECO)/reports/final.done
eco-top: $(KIT_BANNED_STAMP) $(TOP_ECO)/6_final.gds $(TOP_ECO)/reports/final.done

# The ECO's sign-off runs (make signoff-eco, and part of make signoff). The frozen levels come from make slice and
# make top, which these targets finish first; the ECO's rules read a frozen database and never make one, so each
# ECO is made by a make of its own once its frozen level is there. The top's ECO needs the slice's ECO'd views,
# and only its sign-off run waits for the slice's, whose verdict its levels check reads.
.PHONY: eco-slice-on-frozen eco-top-on-frozen signoff-slice-eco signoff-top-eco signoff-eco
eco-slice-on-frozen: slice $(KIT_STAMP)
	$(MAKE) --no-print-directory eco-slice
eco-top-on-frozen: eco-slice-on-frozen top
	$(MAKE) --no-print-directory eco-top
signoff-slice-eco: eco-slice-on-frozen
	$(call signoff_run,$(SLICE)_eco)
signoff-top-eco: eco-top-on-frozen signoff-slice-eco
	$(call signoff_run,$(TOP)_eco)
signoff-eco: signoff-top-eco
	$(call own_checks_run,eco-own-checks)
	$(call signoff_statuses,$(SLICE)_eco $(TOP)_eco,eco-own-checks)

# the frozen levels before any change, extracted with the installed and with the updated rules
build/%_eco/before/installed.spef: build/%_eco/frozen.inputs
	@mkdir -p $(@D) build/$*_eco/logs
	$(call eco_env,$*) INPUT=$(call eco_frozen,$*)/6_final.odb RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$*) -log build/$*_eco/logs/before_installed.log flow/eco_extract.tcl > /dev/null

build/%_eco/before/updated.spef: build/%_eco/frozen.inputs $(KIT_STAMP)
	@mkdir -p $(@D) build/$*_eco/logs
	$(call eco_env,$*) INPUT=$(call eco_frozen,$*)/6_final.odb RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$*) -log build/$*_eco/logs/before_updated.log flow/eco_extract.tcl > /dev/null

# slack of the two loops on the frozen slice, at the installed and at the updated rules
eco-loops: $(SLICE_ECO)/before/installed.spef $(SLICE_ECO)/before/updated.spef flow/eco_loops.tcl
	@for rules in installed updated; do \
	  $(call eco_env,$(SLICE)) SDC_MODE=func INPUT=$(SLICE_FROZEN)/6_final.odb SPEF=$(SLICE_ECO)/before/$$rules.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(SLICE)) -log $(SLICE_ECO)/logs/loops_$$rules.log flow/eco_loops.tcl > /dev/null \
	  || exit 1; \
	  grep -E "^loops:|^loop |^worst|^tns|slack \(|^u_" $(SLICE_ECO)/logs/loops_$$rules.log; \
	done

# timing of each frozen level at the updated kit; the frozen top is timed with the frozen slice's views
define eco_before
build/$(1)_eco/reports/before.done: build/$(1)_eco/before/updated.spef
	@mkdir -p build/$(1)_eco/reports
	$(call eco_env,$(1)) SDC_MODE=func SLICE_VIEWS=$(SLICE_FROZEN) INPUT=$(call eco_frozen,$(1))/6_final.odb SPEF=$$< \
	$(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) -log build/$(1)_eco/logs/before_report.log flow/eco_report.tcl > /dev/null
	touch $$@
endef

$(eval $(call eco_before,$(SLICE)))
$(eval $(call eco_before,$(TOP)))

eco-before: $(SLICE_ECO)/reports/before.done $(TOP_ECO)/reports/before.done

# banned cells in the frozen netlists, which are expected to hold some, and in the ECO netlists, which must hold none
eco-count: $(KIT_STAMP)
	-$(PYTHON) scripts/banned_cells.py --dont-use $(KIT_STAMP) $(SLICE_FROZEN)/6_final.v $(TOP_FROZEN)/6_final.v

$(eval $(call content_rule,$(CHECKS_DIR)/eco_scan.done,$(CHECKS_DIR)/eco_scan.inputs,scripts/banned_cells.py,))
$(CHECKS_DIR)/eco_scan.done: $(KIT_STAMP) $(SLICE_ECO)/6_final.v $(TOP_ECO)/6_final.v
	$(PYTHON) scripts/banned_cells.py --dont-use $(KIT_STAMP) $(SLICE_ECO)/6_final.v $(TOP_ECO)/6_final.v
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)
eco-scan: $(CHECKS_DIR)/eco_scan.done

eco-report: $(SLICE_ECO)/reports/final.done $(TOP_ECO)/reports/final.done

eco: eco-slice eco-top eco-scan eco-report

# The own checks that the kit update's exit names, on the ECO'd levels: SLVT share and the level targets, clock
# insertion and skew, flat timing, scan flush. They read the installed kit's Liberty, which is the updated kit's
# for every cell that the ECO'd netlists hold, and the ECO's extraction with the updated rules. They write into
# build/checks as the frozen levels' runs do, so run them after those.
.PHONY: eco-own-checks
$(eval $(call content_rule,$(CHECKS_DIR)/eco_own_checks.done,$(CHECKS_DIR)/eco_own_checks.inputs,scripts/level_targets.tcl \
  scripts/clock_insertion.tcl scripts/flat_timing.tcl flow/view.tcl $(ECO_SHARED) $(FLOW_SHARED) $(SCAN_SIM_FILES) constraints/$(SLICE).sdc constraints/$(TOP).sdc,))
$(CHECKS_DIR)/eco_own_checks.done: $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.v $(SLICE_ECO)/6_final.spef $(TOP_ECO)/6_final.odb \
    $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(SLICE_ECO)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_ECO)/$(SLICE)_$(corner).lib) \
    $(CHECKS_DIR)/eco_scan.done
	SLICE_DB=$(SLICE_ECO)/6_final.odb TOP_DB=$(TOP_ECO)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/level_targets.tcl
	$(call eco_env,$(SLICE)) INPUT=$(SLICE_ECO)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	$(call eco_env,$(TOP)) INPUT=$(TOP_ECO)/6_final.odb $(OPENROAD) -exit -no_init -no_splash scripts/clock_insertion.tcl
	SLICE_NETLIST=$(SLICE_ECO)/6_final.v TOP_NETLIST=$(TOP_ECO)/6_final.v SLICE_SPEF=$(SLICE_ECO)/6_final.spef \
	  TOP_SPEF=$(TOP_ECO)/6_final.spef sta -no_init -no_splash -exit scripts/flat_timing.tcl
	SLICE_DB=$(SLICE_ECO)/6_final.odb TOP_DB=$(TOP_ECO)/6_final.odb scripts/scan_shift_sim $(SLICE)
	SLICE_DB=$(SLICE_ECO)/6_final.odb TOP_DB=$(TOP_ECO)/6_final.odb scripts/scan_shift_sim $(TOP)
	@mkdir -p $(@D) && touch $@
	$(call content_record,$@)
eco-own-checks: $(CHECKS_DIR)/eco_own_checks.done
