# scan shift and reset checks on the gate-level netlists

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
CHECK_PARTITIONS := kcd_vpipe kcd_dir
CHECK_BLOCKS := kcd $(CHECK_PARTITIONS)

# stages read: 3_place and later from the database, 1_synth and 6_final as Verilog
SCAN_STAGE ?= 3_place
RESET_STAGES ?= 1_synth 3_place

.PHONY: project-checks $(foreach b,$(CHECK_BLOCKS),scan-shift-$(b) scan-shift-$(b)-broken reset-xcheck-$(b) \
	$(foreach s,$(RESET_STAGES),reset-xcheck-$(b)-$(s) reset-xcheck-$(b)-$(s)-broken))

stage_file = $(BUILD)/$(1)/$(2)$(if $(filter 1_synth 6_final,$(2)),.v,.odb)
level_netlists = $(foreach b,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS)),--netlist $(call stage_file,$(b),$(2)))
level_chains = $(foreach b,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS)),--chains $(b)=$(BUILD)/$(b)/reports/scan_chains.txt)

scan_shift = python3 scripts/scan_shift/scan_shift.py --top $(1) $(call level_netlists,$(1),$(SCAN_STAGE)) \
	$(call level_chains,$(1)) --kit $(CELL_MODELS) --models $(SRAM_MODELS) --work $(CHECKS_DIR)/$(1)/scan_shift_$(SCAN_STAGE)$(if $(2),_broken) $(2)
reset_xcheck = python3 scripts/reset_xcheck/reset_xcheck.py --top $(1) $(call level_netlists,$(1),$(2)) \
	--kit $(CELL_MODELS) --models $(SRAM_MODELS) --work $(CHECKS_DIR)/$(1)/reset_xcheck_$(2)$(if $(3),_broken) $(3)

define check_rules
scan-shift-$(1):
	$$(call scan_shift,$(1))

# a copy with two chains crossed, which must fail
scan-shift-$(1)-broken:
	$$(call scan_shift,$(1),--break)

reset-xcheck-$(1): $(foreach s,$(RESET_STAGES),reset-xcheck-$(1)-$(s))
endef

define stage_rules
reset-xcheck-$(1)-$(2):
	$$(call reset_xcheck,$(1),$(2))

# a copy with one control flop cut from its reset, which must fail
reset-xcheck-$(1)-$(2)-broken:
	$$(call reset_xcheck,$(1),$(2),--break)
endef

$(foreach b,$(CHECK_BLOCKS),$(eval $(call check_rules,$(b))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(RESET_STAGES),$(eval $(call stage_rules,$(b),$(s)))))

# the top's scan shift is the longest run, so it starts first under -j
project-checks: $(foreach b,$(CHECK_BLOCKS),scan-shift-$(b)) $(foreach b,$(CHECK_BLOCKS),reset-xcheck-$(b))
	@echo "PASS project-checks"
