# functional eco of the pipeline on a patched copy of the rtl and bench and on the routed base

ECO_DIR := $(BUILD)/kcd_vpipe_eco
ECO_BASE ?= $(BUILD)/kcd_vpipe
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_THREADS ?= 4
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco eco-rtl eco-synth eco-kcd_vpipe eco-views-kcd_vpipe signoff-kcd_vpipe_eco eco-kcd eco-views-kcd signoff-kcd_eco

# patched copy of the rtl and the bench
$(ECO_DIR)/rtl.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES),)

$(ECO_DIR)/rtl/.done: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	cp tb/*.sv tb/*.svh $(ECO_DIR)/tb/
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $$file || exit 1; done
	touch $@

# synthesis of the patched partition with the base settings
$(ECO_DIR)/1_synth.hash: $(ECO_DIR)/rtl/.done FORCE
	$(call hash_inputs,$(ECO_RTL) $(FLOW)/lib/synth.tcl $(FLOW)/kcd_vpipe/setup.tcl,FILLS=$(FILLS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.hash $(LIB_DIR)/.done
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cd $(ECO_DIR) && BLOCK=kcd_vpipe FLOW_DIR=$(CURDIR)/$(FLOW) RTL_FILES="$(abspath $(ECO_RTL))" \
	  LIB_DIR=$(abspath $(LIB_DIR)) TMPDIR=/tmp \
	  yosys -q -l logs/1_synth.log -c $(CURDIR)/$(FLOW)/lib/synth.tcl > /dev/null

# the changed cones on the routed base, rerouted, filled and extracted
$(ECO_DIR)/6_final.hash: $(ECO_DIR)/1_synth.v $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef FORCE
	$(call hash_inputs,$(ECO_DIR)/1_synth.v $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(FLOW)/lib/common.tcl $(FLOW)/lib/cuts.tcl $(FLOW)/lib/edit_route.tcl \
	  $(FLOW)/kcd_vpipe/eco.tcl $(FLOW)/kcd_vpipe/setup.tcl $(FLOW)/kcd_vpipe/clock.tcl constraints/kcd_vpipe.sdc,ECO_THREADS=$(ECO_THREADS))

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(ECO_DIR)/6_final.hash
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	BLOCK=kcd_vpipe BUILD_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE) \
	  $(ECO_OPENROAD) -log $(ECO_DIR)/logs/6_final.log \
	  $(FLOW)/kcd_vpipe/eco.tcl > $(ECO_DIR)/logs/6_final.out

$(ECO_DIR)/6_final_gds.hash: $(ECO_DIR)/6_final.def FORCE
	$(call hash_inputs,$< $(FLOW)/lib/stream.py $(STREAM_LEFS) $(STREAM_GDS),)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.hash
	klayout -zz -r $(FLOW)/lib/stream.py -rd design=kcd_vpipe -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd partition_gds="" -rd gds_file=$@ > $(ECO_DIR)/logs/6_final_gds.log
	cat $(ECO_DIR)/logs/6_final_gds.log

# views for the top and the hand-off, one session a corner
$(ECO_DIR)/final_views.hash: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef FORCE
	$(call hash_inputs,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(FLOW)/lib/common.tcl $(FLOW)/lib/views.tcl constraints/kcd_vpipe.sdc,)

$(ECO_DIR)/kcd_vpipe.lef $(ECO_DIR)/kcd_vpipe_slow.lib $(ECO_DIR)/kcd_vpipe_typical.lib $(ECO_DIR)/kcd_vpipe_fast.lib &: $(ECO_DIR)/final_views.hash
	for corner in slow typical fast; do \
	  BLOCK=kcd_vpipe BUILD_DIR=$(ECO_DIR) CORNER=$$corner $(ECO_OPENROAD) -log $(ECO_DIR)/logs/views_final_$$corner.log $(FLOW)/lib/views.tcl || exit 1; \
	done

eco-rtl: $(ECO_DIR)/rtl/.done
eco-synth: $(ECO_DIR)/1_synth.v
eco-views-kcd_vpipe: $(ECO_DIR)/kcd_vpipe.lef
eco-kcd_vpipe: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds eco-views-kcd_vpipe
eco: eco-kcd_vpipe

signoff-kcd_vpipe_eco: eco-kcd_vpipe
	signoff run signoff/kcd_vpipe_eco.toml -j $(ECO_THREADS)

# The eco revision of the top: its own layout is the base's, read again with the eco pipeline's
# abstract, and streamed with the eco pipeline's layout.
ECO_TOP_DIR := $(BUILD)/kcd_eco
ECO_TOP_LEFS = $(STREAM_LEFS) $(abspath $(ECO_DIR)/kcd_vpipe.lef $(BUILD)/kcd_dir/kcd_dir.lef)

$(ECO_TOP_DIR)/6_final.hash: $(BUILD)/kcd/6_final.def $(ECO_DIR)/kcd_vpipe.lef $(BUILD)/kcd_dir/kcd_dir.lef FORCE
	$(call hash_inputs,$(BUILD)/kcd/6_final.def $(ECO_TOP_LEFS) $(FLOW)/kcd/eco.tcl,)

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.spef &: $(ECO_TOP_DIR)/6_final.hash
	@mkdir -p $(ECO_TOP_DIR)/logs
	BUILD_DIR=$(ECO_TOP_DIR) BASE_DIR=$(BUILD)/kcd ECO_TOP_LEFS="$(ECO_TOP_LEFS)" \
	  $(ECO_OPENROAD) -log $(ECO_TOP_DIR)/logs/6_final.log $(FLOW)/kcd/eco.tcl
	cp $(BUILD)/kcd/6_final.def $(BUILD)/kcd/6_final.v $(BUILD)/kcd/6_final.spef $(ECO_TOP_DIR)/

$(ECO_TOP_DIR)/6_final_gds.hash: $(ECO_TOP_DIR)/6_final.odb $(ECO_DIR)/6_final.gds FORCE
	$(call hash_inputs,$(BUILD)/kcd/6_final.def $(FLOW)/lib/stream.py $(ECO_TOP_LEFS) $(STREAM_GDS) $(ECO_DIR)/6_final.gds $(BUILD)/kcd_dir/6_final.gds,)

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final_gds.hash
	klayout -zz -r $(FLOW)/lib/stream.py -rd design=kcd -rd def_file=$(BUILD)/kcd/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(ECO_TOP_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd partition_gds="$(ECO_DIR)/6_final.gds $(BUILD)/kcd_dir/6_final.gds" \
	  -rd gds_file=$@ > $(ECO_TOP_DIR)/logs/6_final_gds.log
	cat $(ECO_TOP_DIR)/logs/6_final_gds.log

# views of the eco top with the eco pipeline's views in place of the base's, one session a corner
ECO_TOP_VIEWS = $(foreach v,.lef _slow.lib _typical.lib _fast.lib,$(ECO_DIR)/kcd_vpipe$(v) $(BUILD)/kcd_dir/kcd_dir$(v))

$(ECO_TOP_DIR)/final_views.hash: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_VIEWS) FORCE
	$(call hash_inputs,$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef $(FLOW)/lib/common.tcl $(FLOW)/lib/views.tcl \
	  $(FLOW)/kcd/views_eco.tcl constraints/kcd.sdc $(ECO_TOP_VIEWS),)

$(ECO_TOP_DIR)/kcd.lef $(ECO_TOP_DIR)/kcd_slow.lib $(ECO_TOP_DIR)/kcd_typical.lib $(ECO_TOP_DIR)/kcd_fast.lib &: $(ECO_TOP_DIR)/final_views.hash
	for corner in slow typical fast; do \
	  BLOCK=kcd BUILD_DIR=$(ECO_TOP_DIR) CORNER=$$corner $(ECO_OPENROAD) -log $(ECO_TOP_DIR)/logs/views_final_$$corner.log $(FLOW)/kcd/views_eco.tcl || exit 1; \
	done

eco-views-kcd: $(ECO_TOP_DIR)/kcd.lef
eco-kcd: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds eco-views-kcd
eco: eco-kcd

signoff-kcd_eco: eco-kcd
	signoff run signoff/kcd_eco.toml -j $(ECO_THREADS)
