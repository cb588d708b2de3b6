# hand-off set of each level: layout, abstract, timing views, netlist, parasitics, constraints,
# sign-off reports and pin order
REVISION ?= base
HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
HANDOFF_LEVELS := kcd_vpipe kcd_dir kcd

.PHONY: handoff $(foreach l,$(HANDOFF_LEVELS),handoff-$(l))

define handoff_rules
handoff-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef
	@test -f $(BUILD)/signoff/$(1)/report.json || { echo "FAIL handoff $(1): no sign-off run in $(BUILD)/signoff/$(1)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/reports
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)/
	cp $(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(BUILD)/signoff/$(1)/parasitics/*.spef $(HANDOFF_DIR)/$(1)/
	cp constraints/$(1).sdc $(HANDOFF_DIR)/$(1)/
	cp -r $(BUILD)/signoff/$(1)/timing $(BUILD)/signoff/$(1)/ir $(BUILD)/signoff/$(1)/report.json $(HANDOFF_DIR)/$(1)/reports/
	ODB=$(BUILD)/$(1)/6_final.odb OUT=$(HANDOFF_DIR)/$(1)/$(1)_pins.csv $(OPENROAD) scripts/pin_order/pin_order.tcl
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(l))))

handoff: $(foreach l,$(HANDOFF_LEVELS),handoff-$(l))
