# threads per level, pinned: the detailed router repeats its result only at a fixed count, so the
# count is part of its stage's inputs. The two partitions run side by side on 13 of the 15 cores.
BACKEND_THREADS ?= 4
TOP_THREADS ?= 8
PIPE_THREADS ?= 8
DIR_THREADS ?= 5
backend_threads = $(or $(if $(filter kcd,$(1)),$(TOP_THREADS)),$(if $(filter kcd_vpipe,$(1)),$(PIPE_THREADS)),$(if $(filter kcd_dir,$(1)),$(DIR_THREADS)),$(BACKEND_THREADS))
backend_openroad = openroad -no_init -no_splash -exit -threads $(call backend_threads,$(1))
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: backend $(foreach b,$(PARTITIONS) kcd,cts-$(b) groute-$(b) droute-$(b) fix-$(b) final-$(b) final-views-$(b) backend-$(b) picture-$(b) signoff-tl-$(b) signoff-$(b))

# a level with its own clock tree script uses it, the others the library's
cts_script = $(if $(wildcard $(FLOW)/$(1)/cts.tcl),$(FLOW)/$(1)/cts.tcl,$(FLOW)/lib/cts.tcl)
# a level with an ECO stage after its route stage (fix.tcl) finishes from that stage's database
# with a finish script of its own, which runs the library's
final_input = $(if $(wildcard $(FLOW)/$(1)/fix.tcl),$(BUILD)/$(1)/5_3_fix.odb,$(BUILD)/$(1)/5_route.odb)
finish_script = $(if $(wildcard $(FLOW)/$(1)/finish.tcl),$(FLOW)/$(1)/finish.tcl,$(FLOW)/lib/finish.tcl)
kcd_GDS = $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/6_final.gds)

define backend_rules
$(BUILD)/$(1)/4_cts.hash: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/common.tcl $(FLOW)/lib/scan.tcl $(call cts_script,$(1)) $$(wildcard $(FLOW)/$(1)/clock_groups.tcl) $(FLOW)/$(1)/setup.tcl $(FLOW)/$(1)/clock.tcl constraints/$(1).sdc $$($(1)_VIEWS),)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/4_cts.log $(call cts_script,$(1))

$(BUILD)/$(1)/5_1_grt.hash: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/common.tcl $(FLOW)/lib/route.tcl $$(wildcard $(FLOW)/$(1)/hook_*_global_route.tcl) $(FLOW)/$(1)/setup.tcl $(FLOW)/$(1)/clock.tcl constraints/$(1).sdc $$($(1)_VIEWS),)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTE_STEP=global $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/5_1_grt.log $(FLOW)/lib/route.tcl

$(BUILD)/$(1)/5_2_droute.hash: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/common.tcl $(FLOW)/lib/route.tcl $(FLOW)/$(1)/clock.tcl,BACKEND_THREADS=$(call backend_threads,$(1)))

$(BUILD)/$(1)/5_2_droute.odb: $(BUILD)/$(1)/5_2_droute.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTE_STEP=detail $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/5_2_droute.log $(FLOW)/lib/route.tcl

$(BUILD)/$(1)/5_2_extract.hash: $(BUILD)/$(1)/5_2_droute.odb FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/common.tcl $(FLOW)/lib/extract.tcl $(FLOW)/lib/cuts.tcl,)

$(BUILD)/$(1)/5_2_droute.spef: $(BUILD)/$(1)/5_2_extract.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/5_2_extract.log $(FLOW)/lib/extract.tcl

# setup and hold mended on extracted parasitics, touched nets routed again
$(BUILD)/$(1)/5_route.hash: $(BUILD)/$(1)/5_2_droute.odb $(BUILD)/$(1)/5_2_droute.spef FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/5_2_droute.odb $(BUILD)/$(1)/5_2_droute.spef $(FLOW)/lib/common.tcl $(FLOW)/lib/route.tcl $(FLOW)/lib/edit_route.tcl $$(wildcard $(FLOW)/$(1)/hook_extracted_repair.tcl $(FLOW)/$(1)/clock_groups.tcl) $$(if $$(wildcard $(FLOW)/$(1)/hook_extracted_repair.tcl),$(FLOW)/lib/slew.tcl) $(FLOW)/$(1)/clock.tcl constraints/$(1).sdc $$($(1)_VIEWS),BACKEND_THREADS=$(call backend_threads,$(1)))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTE_STEP=eco $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/5_route.log $(FLOW)/lib/route.tcl

$(BUILD)/$(1)/6_final.hash: $(call final_input,$(1)) FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/common.tcl $(FLOW)/lib/finish.tcl $(FLOW)/lib/cuts.tcl $$(wildcard $(FLOW)/$(1)/finish.tcl) constraints/$(1).sdc $$($(1)_VIEWS),)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/6_final.hash
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/6_final.log $(call finish_script,$(1))

# a top's gds takes in its partitions' own
$(BUILD)/$(1)/6_final_gds.hash: $(BUILD)/$(1)/6_final.def $$($(1)_GDS) FORCE
	$$(call hash_inputs,$$< $(FLOW)/lib/stream.py $$(STREAM_LEFS) $$(STREAM_GDS) $$($(1)_GDS) $$(filter %.lef,$$($(1)_VIEWS)),)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.hash
	klayout -zz -r $(FLOW)/lib/stream.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$$(STREAM_LEFS) $$(abspath $$(filter %.lef,$$($(1)_VIEWS)))" \
	  -rd gds_files="$$(STREAM_GDS)" -rd partition_gds="$$($(1)_GDS)" -rd gds_file=$$@ > $(BUILD)/$(1)/logs/6_final_gds.log
	cat $(BUILD)/$(1)/logs/6_final_gds.log

# final views for the top and the hand-off, one openroad session a corner
$(BUILD)/$(1)/final_views.hash: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(FLOW)/lib/common.tcl $(FLOW)/lib/views.tcl constraints/$(1).sdc,)

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib &: $(BUILD)/$(1)/final_views.hash
	for corner in slow typical fast; do \
	  BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$$$$corner $(call backend_openroad,$(1)) -log $(BUILD)/$(1)/logs/views_final_$$$$corner.log $(FLOW)/lib/views.tcl || exit 1; \
	done

cts-$(1): $(BUILD)/$(1)/4_cts.odb
groute-$(1): $(BUILD)/$(1)/5_1_grt.odb
droute-$(1): $(BUILD)/$(1)/5_route.odb
fix-$(1): $(call final_input,$(1))
final-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
final-views-$(1): $(BUILD)/$(1)/$(1).lef
backend-$(1): final-$(1) final-views-$(1)

ifeq ($(1),kcd)
picture-$(1): $(BUILD)/$(1)/6_final.gds
	mkdir -p runs/img
	python3 scripts/layout_picture.py $$< runs/img/$(1).png 900
else
# a partition is drawn by unit from its database (scripts/scripts.mk)
picture-$(1): $(BUILD)/$(1)/6_final.odb
	$$(MAKE) --no-print-directory layout-view-$(1)
endif

signoff-tl-$(1): final-$(1)
	signoff run signoff/$(1).toml --only timing,layout -j $(BACKEND_THREADS) --out $(BUILD)/signoff-run/$(1).tl

# the whole run goes to the default folder, where the top's levels check reads it
signoff-$(1): backend-$(1)
	signoff run signoff/$(1).toml -j $(BACKEND_THREADS)
endef

$(foreach b,$(PARTITIONS) kcd,$(eval $(call backend_rules,$(b))))

backend: $(foreach b,$(PARTITIONS) kcd,backend-$(b))
