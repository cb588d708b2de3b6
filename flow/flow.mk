FLOW := flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
FILLS ?= 11
PARTITIONS := kcd_vpipe kcd_dir
LIB_DIR := $(BUILD)/lib

export PLATFORM_DIR LIB_DIR THREADS FILLS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
# a level's own sources, from its design file, so that an edit of the top's RTL leaves the partitions built
block_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: FORCE floorplan ci-place $(foreach b,$(BLOCKS),synth-$(b) floorplan-$(b) gplace-$(b) place-$(b) check-$(b))
FORCE:

# a stage reruns when the hash of its inputs changes, never on dates alone
define hash_inputs
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# unzipped liberty, which abc reads
$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then gunzip -c $$lib > $(LIB_DIR)/$$name; else cp $$lib $(LIB_DIR)/$$name; fi; \
	done
	for lib in $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib; do \
	  name=$$(basename $$lib .lib); \
	  cp $$lib $(LIB_DIR)/$$name.lib; \
	  sed "s/^library *( *$$name *)/library($${name}_fast)/" $$lib > $(LIB_DIR)/$${name}_fast.lib; \
	done
	touch $@

define block_rules
$(BUILD)/$(1)/1_synth.hash: FORCE
	$$(call hash_inputs,$$(call block_rtl,$(1)) $(FLOW)/lib/synth.tcl $(FLOW)/$(1)/setup.tcl,FILLS=$$(FILLS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash $(LIB_DIR)/.done
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	cd $(BUILD)/$(1) && BLOCK=$(1) FLOW_DIR=$(CURDIR)/$(FLOW) RTL_FILES="$$(abspath $$(call block_rtl,$(1)))" \
	  LIB_DIR=$(abspath $(LIB_DIR)) TMPDIR=/tmp \
	  yosys -q -l logs/1_synth.log -c $(CURDIR)/$(FLOW)/lib/synth.tcl > /dev/null

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $$($(1)_VIEWS) FORCE
	$$(call hash_inputs,$$< $$($(1)_VIEWS) $(addprefix $(FLOW)/lib/,common.tcl scan.tcl pdn.tcl v7_enclosure.tcl floorplan.tcl) $(FLOW)/$(1)/setup.tcl $(FLOW)/$(1)/floorplan.tcl $$(wildcard $(FLOW)/$(1)/pdn.tcl $(FLOW)/$(1)/scan.tcl) constraints/$(1).sdc,)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/2_floorplan.log $(FLOW)/lib/floorplan.tcl

$(BUILD)/$(1)/3_1_gplace.hash: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call hash_inputs,$$< $(addprefix $(FLOW)/lib/,common.tcl scan.tcl gplace.tcl) $$(wildcard $(FLOW)/$(1)/scan.tcl) $(FLOW)/$(1)/setup.tcl constraints/$(1).sdc,)

$(BUILD)/$(1)/3_1_gplace.odb: $(BUILD)/$(1)/3_1_gplace.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/3_1_gplace.log $(FLOW)/lib/gplace.tcl

$(BUILD)/$(1)/3_place.hash: $(BUILD)/$(1)/3_1_gplace.odb FORCE
	$$(call hash_inputs,$$< $(addprefix $(FLOW)/lib/,common.tcl place.tcl) $$(wildcard $(FLOW)/$(1)/hook_place.tcl) $(FLOW)/$(1)/setup.tcl constraints/$(1).sdc,)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/3_place.log $(FLOW)/lib/place.tcl

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
gplace-$(1): $(BUILD)/$(1)/3_1_gplace.odb
place-$(1): $(BUILD)/$(1)/3_place.odb

check-$(1): $(BUILD)/$(1)/3_place.odb
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_ODB=$$< $$(OPENROAD) -log $(BUILD)/$(1)/logs/check_floorplan.log scripts/check_floorplan.tcl
endef

# The top is built on the partitions' final views. Views of a placed partition carry its unbuffered
# clock net, about 1 ns of insertion, which no top-level tree or repair can use.
kcd_VIEWS = $(foreach b,$(PARTITIONS),$(foreach v,.lef _slow.lib _typical.lib _fast.lib,$(BUILD)/$(b)/$(b)$(v)))

$(foreach b,$(PARTITIONS) kcd,$(eval $(call block_rules,$(b))))

synth: $(foreach b,$(PARTITIONS) kcd,synth-$(b))
floorplan: $(foreach b,$(PARTITIONS) kcd,floorplan-$(b))
place: $(foreach b,$(PARTITIONS) kcd,place-$(b))

# the main partition through global placement, with the checks that stop a landing
ci-place: $(BUILD)/kcd_vpipe/3_1_gplace.odb
	BLOCK=kcd_vpipe BUILD_DIR=$(BUILD)/kcd_vpipe CHECK_ODB=$< $(OPENROAD) -log $(BUILD)/kcd_vpipe/logs/ci_place.log scripts/check_floorplan.tcl \
	  && echo "PASS ci-place kcd_vpipe" || { echo "FAIL ci-place kcd_vpipe: see $(BUILD)/kcd_vpipe/logs"; exit 1; }
