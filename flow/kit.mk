# updated kit, built from the installed one
KIT_DIR := build/kit
KIT_VTS := LVT RVT SLVT
KIT_CORNERS := SS TT FF
kit_group_files = $(foreach vt,$(KIT_VTS),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_SOURCES := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(foreach corner,$(KIT_CORNERS),$(call kit_group_files,$(corner))))
KIT_STAMP := $(KIT_DIR)/dont_use.txt

.PHONY: kit-update kit-check

$(KIT_STAMP): scripts/kit_update.py $(KIT_SOURCES) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p $(KIT_DIR)
	@$(PYTHON) scripts/kit_update.py --out $(KIT_DIR) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl $(KIT_SOURCES) > $(KIT_DIR)/kit_update.txt
	@cat $(KIT_DIR)/kit_update.txt

kit-update: $(KIT_STAMP)

kit-check: $(KIT_STAMP) scripts/kit_check.py
	@$(PYTHON) scripts/kit_check.py --kit $(KIT_DIR) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl $(KIT_SOURCES) > $(KIT_DIR)/kit_check.txt; \
	  status=$$?; tail -3 $(KIT_DIR)/kit_check.txt; exit $$status
