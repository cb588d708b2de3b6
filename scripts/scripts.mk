# scan shift and reset checks on the gate-level netlists

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
CHECK_PARTITIONS := kcd_vpipe kcd_dir
CHECK_BLOCKS := kcd $(CHECK_PARTITIONS)

# stages read: 1_synth and 6_final as Verilog, placed stages from the database
SCAN_STAGE ?= 6_final
RESET_STAGES ?= 1_synth 6_final

.PHONY: project-checks $(foreach b,$(CHECK_BLOCKS),scan-shift-$(b) scan-shift-$(b)-broken reset-xcheck-$(b) \
	$(foreach s,$(RESET_STAGES),reset-xcheck-$(b)-$(s) reset-xcheck-$(b)-$(s)-broken))

stage_file = $(BUILD)/$(1)/$(2)$(if $(filter 1_synth 6_final,$(2)),.v,.odb)
level_netlists = $(foreach b,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS)),--netlist $(call stage_file,$(b),$(2)))
# the tree step stitches the chains again, and its report holds their order from then on
chain_report = $(BUILD)/$(1)/reports/scan_chains$(if $(filter 4_% 5_% 6_%,$(2)),_4_cts).txt
level_chains = $(foreach b,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS)),--chains $(b)=$(call chain_report,$(b),$(SCAN_STAGE)))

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

# the floorplan check's chain walk on the stages after the tree, where the chains are stitched again
CHAIN_STAGES := 4_cts 6_final
check_chains = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_ODB=$(BUILD)/$(1)/$(2).odb $(if $(3),BREAK=1) \
	openroad -no_init -no_splash -exit -threads 1 -log $(CHECKS_DIR)/$(1)/check_chains_$(2)$(if $(3),_broken).log scripts/check_chains.tcl
define chain_check_rules
.PHONY: check-chains-$(1)-$(2) check-chains-$(1)-$(2)-broken
check-chains-$(1)-$(2):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call check_chains,$(1),$(2))

# a copy with one flop of chain 0 fed from chain 1's input
check-chains-$(1)-$(2)-broken:
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call check_chains,$(1),$(2),broken)
endef
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(CHAIN_STAGES),$(eval $(call chain_check_rules,$(b),$(s)))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(RESET_STAGES),$(eval $(call stage_rules,$(b),$(s)))))

# the top's scan shift is the longest run, so it starts first under -j
project-checks: $(foreach b,$(CHECK_BLOCKS),scan-shift-$(b)) $(foreach b,$(CHECK_BLOCKS),reset-xcheck-$(b))
	@echo "PASS project-checks"

# flat timing, clock tree and cell mix on the layouts of every level
LAYOUT_CORNERS := slow fast
LAYOUT_MODES := func shift
CELL_MIX_STAGES ?= 3_place 6_final
SLVT_LIMIT ?= 32
CHANNEL_LIMIT ?= 12
SKEW_LIMIT ?= 60
CHECK_THREADS ?= 2
STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# the eco revision is timed flat as its own level, the base top with the eco pipeline
FLAT_TIMING_LEVELS := $(CHECK_BLOCKS) kcd_eco

.PHONY: layout-checks flat-timing clock-tree cell-mix $(foreach b,$(FLAT_TIMING_LEVELS),flat-timing-$(b) \
	$(foreach c,$(LAYOUT_CORNERS),flat-timing-$(b)-$(c) flat-timing-$(b)-$(c)-broken \
	$(foreach m,$(LAYOUT_MODES),flat-timing-$(b)-$(c)-$(m) flat-timing-$(b)-$(c)-$(m)-broken))) \
	$(foreach b,$(CHECK_BLOCKS),clock-tree-$(b) cell-mix-$(b) $(foreach c,$(LAYOUT_CORNERS),clock-tree-$(b)-$(c) clock-tree-$(b)-$(c)-broken) \
	$(foreach s,$(CELL_MIX_STAGES),cell-mix-$(b)-$(s) cell-mix-$(b)-$(s)-broken))

layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD) LIB_DIR=$(LIB_DIR) REPORT_DIR=$(CHECKS_DIR)/$(1)$(if $(2),/broken $(2)=1)
flat_timing = $(call layout_env,$(1),$(if $(4),BREAK)) CORNER=$(2) MODE=$(3) $(STA) scripts/flat_timing/flat_timing.tcl
clock_tree = $(call layout_env,$(1),$(if $(3),BREAK)) CORNER=$(2) SKEW_LIMIT=$(SKEW_LIMIT) $(STA) scripts/clock_tree/clock_tree.tcl
cell_mix = $(call layout_env,$(1),$(if $(3),BREAK)) STAGE=$(2) SLVT_LIMIT=$(SLVT_LIMIT) CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(CHECKS_DIR)/$(1)/cell_mix_$(2)$(if $(3),_broken).log scripts/cell_mix/cell_mix.tcl

# clock arrival by tree group and hold buffers by kind, on one stage's database
TREE_STAGE ?= 6_final
.PHONY: $(foreach b,$(CHECK_BLOCKS),tree-groups-$(b) hold-buffers-$(b))
tree_groups = LEVEL=$(1) BUILD_DIR=$(BUILD) LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(CHECKS_DIR)/$(1) STAGE=$(TREE_STAGE) \
	CORNER=$(2) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_tree/tree_groups.tcl
hold_buffers = LEVEL=$(1) BUILD_DIR=$(BUILD) REPORT_DIR=$(CHECKS_DIR)/$(1) STAGE=$(TREE_STAGE) \
	openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers/hold_buffers.tcl

define tree_group_rules
tree-groups-$(1): $(LIB_DIR)/.done
	$$(call tree_groups,$(1),slow)
	$$(call tree_groups,$(1),fast)
endef
$(foreach b,$(CHECK_BLOCKS),$(eval $(call tree_group_rules,$(b))))

define hold_buffer_rules
hold-buffers-$(1):
	$$(call hold_buffers,$(1))
endef
$(foreach b,$(CHECK_BLOCKS),$(eval $(call hold_buffer_rules,$(b))))

define layout_level_rules
clock-tree-$(1): $(foreach c,$(LAYOUT_CORNERS),clock-tree-$(1)-$(c))
cell-mix-$(1): $(foreach s,$(CELL_MIX_STAGES),cell-mix-$(1)-$(s))
endef

define layout_corner_rules
clock-tree-$(1)-$(2): $(LIB_DIR)/.done
	$$(call clock_tree,$(1),$(2))

# a copy with one sram's clock 150 ps late
clock-tree-$(1)-$(2)-broken: $(LIB_DIR)/.done
	$$(call clock_tree,$(1),$(2),broken)
endef

define flat_timing_level_rules
flat-timing-$(1): $(foreach c,$(LAYOUT_CORNERS),flat-timing-$(1)-$(c))
endef

define flat_timing_corner_rules
flat-timing-$(1)-$(2): $(foreach m,$(LAYOUT_MODES),flat-timing-$(1)-$(2)-$(m))
flat-timing-$(1)-$(2)-broken: flat-timing-$(1)-$(2)-func-broken
endef

define flat_timing_rules
flat-timing-$(1)-$(2)-$(3): $(LIB_DIR)/.done
	$$(call flat_timing,$(1),$(2),$(3))

# a copy with one setup endpoint's data a capture period late
flat-timing-$(1)-$(2)-$(3)-broken: $(LIB_DIR)/.done
	$$(call flat_timing,$(1),$(2),$(3),broken)
endef

define cell_mix_rules
cell-mix-$(1)-$(2):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call cell_mix,$(1),$(2))

# a copy with every cell swapped to slvt where it can be, and one partition moved 15 um east
cell-mix-$(1)-$(2)-broken:
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call cell_mix,$(1),$(2),broken)
endef

$(foreach b,$(CHECK_BLOCKS),$(eval $(call layout_level_rules,$(b))))
$(foreach b,$(CHECK_BLOCKS),$(foreach c,$(LAYOUT_CORNERS),$(eval $(call layout_corner_rules,$(b),$(c)))))
$(foreach b,$(FLAT_TIMING_LEVELS),$(eval $(call flat_timing_level_rules,$(b))))
$(foreach b,$(FLAT_TIMING_LEVELS),$(foreach c,$(LAYOUT_CORNERS),$(eval $(call flat_timing_corner_rules,$(b),$(c)))))
$(foreach b,$(FLAT_TIMING_LEVELS),$(foreach c,$(LAYOUT_CORNERS),$(foreach m,$(LAYOUT_MODES),$(eval $(call flat_timing_rules,$(b),$(c),$(m))))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(CELL_MIX_STAGES),$(eval $(call cell_mix_rules,$(b),$(s)))))

# the partitions are timed alone by sign-off, so only the top of each revision is timed flat here
flat-timing: flat-timing-kcd flat-timing-kcd_eco
clock-tree: $(foreach b,$(CHECK_BLOCKS),clock-tree-$(b))
cell-mix: $(foreach b,$(CHECK_BLOCKS),cell-mix-$(b))

layout-checks: flat-timing clock-tree cell-mix power-grid-kcd_vpipe
	@echo "PASS layout-checks"

# the partitions' views against the flat netlist over every boundary path of the pipelines and the
# directory, setup at slow and hold at fast; PARTITION_DIRS="kcd_vpipe DIR kcd_dir DIR" times another
# build's partitions, netlists and views alike
.PHONY: view-accuracy
view-accuracy: view-accuracy-kcd

view-accuracy-%: $(LIB_DIR)/.done
	LEVEL=$* BUILD_DIR=$(BUILD) LIB_DIR=$(LIB_DIR) REPORT_DIR=$(CHECKS_DIR)/$*/view_accuracy MODE=func \
	  THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/flat_timing/view_accuracy.tcl

# Hold at the top's outputs through its fast view, as the one instance of a parent with the block's
# drivers and loads and a budget of 0 ps from its mean clock arrival, against flat timing at FF with
# the same budgets. The flat session runs first, since the parent takes its clocks and means.
.PHONY: handoff-hold
handoff-hold: handoff-hold-kcd

handoff_hold = LEVEL=$(1) BUILD_DIR=$(BUILD) LIB_DIR=$(LIB_DIR) REPORT_DIR=$(CHECKS_DIR)/$(1)/handoff_hold$(if $(3),_broken BREAK=1) \
	MODE=func CORNER=fast SIDE=$(2) $(STA) scripts/flat_timing/handoff_hold.tcl

handoff-hold-%: $(LIB_DIR)/.done
	$(call handoff_hold,$*,flat)
	$(call handoff_hold,$*,views)

# the slow view in place of the fast one, which must fail
handoff-hold-%-broken: $(LIB_DIR)/.done
	$(call handoff_hold,$*,flat,broken)
	$(call handoff_hold,$*,views,broken)

# the top's supply feed points for sign-off's IR run, a point every 40 um along each m9 strap
POWER_SOURCE_PITCH ?= 40
.PHONY: power-sources
power-sources: $(BUILD)/kcd/6_final.odb
	ODB=$< OUT=signoff/kcd.power.toml PITCH=$(POWER_SOURCE_PITCH) openroad -no_init -no_splash -exit scripts/power_sources/power_sources.tcl

# the eco pipeline's supply wiring against its base, shape by shape, with the eco's cells added or moved
.PHONY: power-grid-kcd_vpipe power-grid-kcd_vpipe-broken

power_grid = BASE_ODB=$(BUILD)/kcd_vpipe/6_final.odb ECO_ODB=$(BUILD)/kcd_vpipe_eco/6_final.odb $(if $(1),BREAK=1) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	-log $(CHECKS_DIR)/kcd_vpipe/power_grid$(if $(1),_broken).log scripts/power_grid/power_grid.tcl

power-grid-kcd_vpipe:
	@mkdir -p $(CHECKS_DIR)/kcd_vpipe
	$(call power_grid)

# a copy with one vdd strap moved a track, which must fail
power-grid-kcd_vpipe-broken:
	@mkdir -p $(CHECKS_DIR)/kcd_vpipe
	$(call power_grid,broken)

# The top's pictures: the partitions' outlines and srams with the top's cells and its signal routing on
# M1 to M7 over the whole die; M6 and M7 over the middle channel and the directory; the cells where the
# west channel meets the middle channel. The gui exits 0 after an error too, so the pictures are checked.
LAYOUT_PICTURES := runs/img/kcd.png runs/img/kcd_m6_m7.png runs/img/kcd_cells.png
.PHONY: layout-view-kcd
layout-view-kcd:
	@mkdir -p runs/img
	rm -f $(LAYOUT_PICTURES)
	ODB=$(BUILD)/kcd/6_final.odb $(join PICTURE= CHANNEL_PICTURE= CELLS_PICTURE=,$(LAYOUT_PICTURES)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 scripts/layout_picture/layout_view.tcl
	for picture in $(LAYOUT_PICTURES); do test -s $$picture || exit 1; done

# A partition's picture: its outline and srams as rulers, its cells coloured by unit, and its clock leaves
# as flight lines from each leaf buffer to its registers, with the unit colours in a legend under it. The
# pipeline's tag srams are drawn close up as well. PARTITION_STAGE and BUILD pick the database and
# PICTURE_DIR the folder.
PARTITION_STAGE ?= 6_final
PICTURE_DIR ?= runs/img
partition_pictures = $(PICTURE_DIR)/$(1).png $(if $(filter kcd_vpipe,$(1)),$(PICTURE_DIR)/$(1)_srams.png)
.PHONY: $(foreach b,$(CHECK_PARTITIONS),layout-view-$(b))
$(foreach b,$(CHECK_PARTITIONS),layout-view-$(b)): layout-view-%:
	@mkdir -p $(PICTURE_DIR)
	rm -f $(call partition_pictures,$*)
	ODB=$(BUILD)/$*/$(PARTITION_STAGE).odb PICTURE=$(PICTURE_DIR)/$*.png $(if $(filter kcd_vpipe,$*),SRAM_PICTURE=$(PICTURE_DIR)/$*_srams.png) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 scripts/layout_picture/partition_view.tcl
	for picture in $(call partition_pictures,$*); do test -s $$picture || exit 1; done

# A partition built again against an earlier build of it (TRIAL_BUILD, a build folder): the netlist,
# DEF and parasitics (without the SPEF's date line) must be the same bytes, and the GDS, which carries
# a time stamp, the same shapes on every layer.
TRIAL_BUILD ?=
.PHONY: $(foreach b,$(CHECK_PARTITIONS) kcd_vpipe_eco,repeat-$(b) repeat-$(b)-broken)
define repeat_rules
repeat-$(1):
	@test -n "$(TRIAL_BUILD)" || { echo "FAIL repeat-$(1): no TRIAL_BUILD"; exit 1; }
	@for file in 6_final.v 6_final.def; do \
	  cmp -s $(BUILD)/$(1)/$$$$file $(TRIAL_BUILD)/$(1)/$$$$file || { echo "FAIL repeat-$(1): $$$$file differs"; exit 1; }; \
	  echo "repeat-$(1): $$$$file $$$$(sha256sum < $(BUILD)/$(1)/$$$$file | cut -c1-12) in both"; \
	done
	@cmp -s <(grep -v '^\*DATE' $(BUILD)/$(1)/6_final.spef) <(grep -v '^\*DATE' $(TRIAL_BUILD)/$(1)/6_final.spef) \
	  || { echo "FAIL repeat-$(1): 6_final.spef differs"; exit 1; }
	@echo "repeat-$(1): 6_final.spef the same but for its date"
	set -o pipefail; $(PYTHON_EXE) scripts/repeat/gds_xor.py $(BUILD)/$(1)/6_final.gds $(TRIAL_BUILD)/$(1)/6_final.gds | tail -n 1

# the GDS compared with itself and one box added outside the die, which must fail
repeat-$(1)-broken:
	set -o pipefail; $(PYTHON_EXE) scripts/repeat/gds_xor.py --break $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.gds | tail -n 1
endef
$(foreach b,$(CHECK_PARTITIONS) kcd_vpipe_eco,$(eval $(call repeat_rules,$(b))))

# cells of each level's final database by kind, for the README
.PHONY: cell-kinds cell-kinds-broken
cell-kinds:
	@mkdir -p $(CHECKS_DIR)
	@for level in kcd_vpipe kcd_vpipe_eco kcd_dir kcd; do \
	  LEVEL=$$level ODB=$(BUILD)/$$level/6_final.odb openroad -no_init -no_splash -exit -threads 1 \
	    scripts/record/cell_kinds.tcl > $(CHECKS_DIR)/cell_kinds_$$level.log 2>&1 || { tail -n 3 $(CHECKS_DIR)/cell_kinds_$$level.log; exit 1; }; \
	  grep '^cell_kinds:' $(CHECKS_DIR)/cell_kinds_$$level.log; \
	done

# one synthesized cell of the pipeline renamed, which must fail
cell-kinds-broken:
	LEVEL=kcd_vpipe ODB=$(BUILD)/kcd_vpipe/6_final.odb BREAK=1 openroad -no_init -no_splash -exit -threads 1 scripts/record/cell_kinds.tcl

# Via enclosure on two opposite sides over every cut of a level's gds: the own deck that sign-off runs,
# alone. Markers are counted by rule. The broken copy, of a top (the partitions have no V7), cuts the M7
# around every V7 cut back to the cut.
VIA_ENCLOSURE_LEVELS := kcd kcd_eco kcd_vpipe kcd_vpipe_eco kcd_dir
via_top_cell = $(patsubst %_eco,%,$(1))
via_enclosure = mkdir -p $(CHECKS_DIR)/$(1) && klayout -b -r signoff/decks/via_enclosure.drc -rd input=$(BUILD)/$(1)/6_final.gds \
	-rd top_cell=$(call via_top_cell,$(1)) -rd report=$(abspath $(CHECKS_DIR)/$(1)/via_enclosure$(if $(2),_broken).lyrdb) $(if $(2),-rd break=1) \
	> $(CHECKS_DIR)/$(1)/via_enclosure$(if $(2),_broken).log 2>&1 && \
	python3 scripts/via_enclosure/markers.py $(CHECKS_DIR)/$(1)/via_enclosure$(if $(2),_broken).lyrdb $(if $(2),--expect V7.M7.EN.1)
.PHONY: $(foreach l,$(VIA_ENCLOSURE_LEVELS),via-enclosure-$(l)) via-enclosure-kcd-broken via-enclosure-kcd_eco-broken
define via_enclosure_rules
via-enclosure-$(1):
	$$(call via_enclosure,$(1))
endef
$(foreach l,$(VIA_ENCLOSURE_LEVELS),$(eval $(call via_enclosure_rules,$(l))))

via-enclosure-kcd-broken via-enclosure-kcd_eco-broken: via-enclosure-%-broken:
	$(call via_enclosure,$*,broken)

# the flow library's grid for a top with partitions, on the top's floorplan, without and with its V7 enclosure
.PHONY: via-enclosure-lib-grid via-enclosure-lib-grid-broken
via-enclosure-lib-grid:
	scripts/via_enclosure/lib_grid.sh $(BUILD) $(CHECKS_DIR)/lib_grid
via-enclosure-lib-grid-broken:
	scripts/via_enclosure/lib_grid.sh $(BUILD) $(CHECKS_DIR)/lib_grid_broken broken
