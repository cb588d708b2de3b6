.PHONY: check-top-kcd early-kcd top-kcd

# channels, orientations and pin faces of the placed top
check-top-kcd: $(BUILD)/kcd/3_place.odb
	BLOCK=kcd BUILD_DIR=$(BUILD)/kcd CHECK_ODB=$< $(OPENROAD) -log $(BUILD)/kcd/logs/check_top_floorplan.log scripts/check_top_floorplan.tcl

# constraints and taps of the placed top
early-kcd: $(BUILD)/kcd/3_place.odb
	signoff run signoff/kcd.toml --early $<

top-kcd: check-kcd check-top-kcd early-kcd

# The top's ECO stage between its route and finish stages: extraction, checks with the base and
# the eco pipeline's views and flat in both revisions, and a repair of the listed misses with only
# the touched nets routed again, for at most FIX_ROUNDS rounds (flow/kcd/fix.sh).
FIX_ROUNDS ?= 6
FIX_THREADS ?= 12
kcd_ECO_VIEWS = $(foreach v,_slow.lib _typical.lib _fast.lib,$(ECO_DIR)/kcd_vpipe$(v))
kcd_FLAT_INPUTS = $(foreach b,$(PARTITIONS) kcd_vpipe_eco,$(BUILD)/$(b)/6_final.v $(BUILD)/$(b)/6_final.spef) \
  $(foreach b,$(PARTITIONS),$(FLOW)/$(b)/setup.tcl) $(addprefix scripts/flat_timing/,flat_timing.tcl read_design.tcl settings.tcl top_reference.tcl)

$(BUILD)/kcd/5_3_fix.hash: $(BUILD)/kcd/5_route.odb $(kcd_VIEWS) $(kcd_ECO_VIEWS) $(kcd_FLAT_INPUTS) $(LIB_DIR)/.done FORCE
	$(call hash_inputs,$< $(FLOW)/lib/common.tcl $(FLOW)/lib/slew.tcl $(FLOW)/lib/cuts.tcl $(FLOW)/lib/edit_route.tcl $(addprefix $(FLOW)/kcd/,fix.sh fix.tcl setup.tcl clock.tcl) \
	  constraints/kcd.sdc $(kcd_VIEWS) $(kcd_ECO_VIEWS) $(kcd_FLAT_INPUTS),FIX_ROUNDS=$(FIX_ROUNDS) FIX_THREADS=$(FIX_THREADS))

$(BUILD)/kcd/5_3_fix.odb: $(BUILD)/kcd/5_3_fix.hash
	set -o pipefail; BLOCK=kcd BUILD_DIR=$(BUILD)/kcd LIB_DIR=$(LIB_DIR) FIX_ROUNDS=$(FIX_ROUNDS) FIX_THREADS=$(FIX_THREADS) \
	  $(FLOW)/kcd/fix.sh 2>&1 | tee $(BUILD)/kcd/logs/5_3_fix.log
