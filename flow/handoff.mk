# hand-off set of each level and revision: layout, abstract, timing views, netlist, parasitics,
# constraints for each mode, sign-off reports, IR map and pin order
HANDOFF_LEVELS := kcd_vpipe kcd_dir kcd
HANDOFF_REVISIONS := base eco
HANDOFF_MODES := func shift

# the eco revision changes the pipeline alone; the directory is the base's, and the top's own layout is
# the base's read with the eco pipeline's abstract
handoff_layout = $(BUILD)/$(if $(filter eco,$(2)),$(if $(filter kcd_vpipe,$(1)),kcd_vpipe_eco,$(if $(filter kcd,$(1)),kcd_eco,$(1))),$(1))
handoff_signoff = $(BUILD)/signoff/$(1)$(if $(and $(filter eco,$(2)),$(filter-out kcd_dir,$(1))),_eco)
# macros outlined on the IR map: the partitions at the top, the srams in a partition
handoff_lefs = $(if $(filter kcd,$(1)),--lef $(BUILD)/kcd_vpipe/kcd_vpipe.lef --lef $(BUILD)/kcd_dir/kcd_dir.lef,$(foreach f,$(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef),--lef $(f)))

.PHONY: handoff $(foreach r,$(HANDOFF_REVISIONS),handoff-$(r) $(foreach l,$(HANDOFF_LEVELS),handoff-$(r)-$(l)))

define handoff_rules
handoff-$(2)-$(1):
	@test -f $(call handoff_signoff,$(1),$(2))/report.json || { echo "FAIL handoff $(2) $(1): no sign-off run in $(call handoff_signoff,$(1),$(2))"; exit 1; }
	@for file in 6_final.gds 6_final.v $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib; do \
	  test -f $(call handoff_layout,$(1),$(2))/$$$$file || { echo "FAIL handoff $(2) $(1): no $(call handoff_layout,$(1),$(2))/$$$$file"; exit 1; }; \
	done
	rm -rf $(BUILD)/handoff/$(2)/$(1)
	mkdir -p $(BUILD)/handoff/$(2)/$(1)/reports
	cp $(call handoff_layout,$(1),$(2))/6_final.gds $(BUILD)/handoff/$(2)/$(1)/$(1).gds
	cp $(call handoff_layout,$(1),$(2))/6_final.v $(BUILD)/handoff/$(2)/$(1)/$(1).v
	cp $(foreach c,.lef _slow.lib _typical.lib _fast.lib,$(call handoff_layout,$(1),$(2))/$(1)$(c)) $(BUILD)/handoff/$(2)/$(1)/
	cp $(call handoff_signoff,$(1),$(2))/parasitics/*.spef $(BUILD)/handoff/$(2)/$(1)/
	for mode in $(HANDOFF_MODES); do \
	  { echo "set ::SIGNOFF_MODE $$$$mode"; cat constraints/$(1).sdc; } > $(BUILD)/handoff/$(2)/$(1)/$(1)_$$$$mode.sdc; \
	done
	cp -r $(call handoff_signoff,$(1),$(2))/timing $(call handoff_signoff,$(1),$(2))/ir $(call handoff_signoff,$(1),$(2))/report.json \
	  $(BUILD)/handoff/$(2)/$(1)/reports/
	python3 scripts/handoff/summary.py $(call handoff_signoff,$(1),$(2))/report.json > $(BUILD)/handoff/$(2)/$(1)/reports/summary.txt
	ODB=$(call handoff_layout,$(1),$(2))/6_final.odb OUT=$(BUILD)/handoff/$(2)/$(1)/$(1)_pins.csv $(OPENROAD) scripts/pin_order/pin_order.tcl
	$(PYTHON_EXE) scripts/ir_map/ir_map.py $(call handoff_signoff,$(1),$(2))/ir/VDD.voltage.csv \
	  $(call handoff_layout,$(1),$(2))/6_final.def $(BUILD)/handoff/$(2)/$(1)/reports/ir_vdd.png $(call handoff_lefs,$(1))
endef

$(foreach r,$(HANDOFF_REVISIONS),$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(l),$(r)))))
$(foreach r,$(HANDOFF_REVISIONS),$(eval handoff-$(r): $(foreach l,$(HANDOFF_LEVELS),handoff-$(r)-$(l))))

handoff: $(foreach r,$(HANDOFF_REVISIONS),handoff-$(r))
