# Whole sign-off runs and the project's checks as file targets. Each leaves a stamp when it passes and
# runs again only when the hash of its inputs changes, so that a stopped build goes on where it stood
# and the partitions' runs proceed while the top is built.

SIGNOFF_LEVELS := kcd_vpipe kcd_dir kcd_vpipe_eco kcd kcd_eco
STAMP_DIR := $(BUILD)/stamps
SIGNOFF_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.sv designs/*.json constraints/*.sdc \
  eco/*.patch signoff/*.toml)

# Threads, pinned as the trial builds ran them: the top's stages take 8 and its ECO stage 12, the
# pipeline's ECO 4. A partition's sign-off run takes 3 and follows the one before it, so that the top,
# the pipeline's ECO and one partition run stay within the 15 cores; the tops' runs come last.
SIGNOFF_JOBS_kcd_vpipe := 3
SIGNOFF_JOBS_kcd_dir := 3
SIGNOFF_JOBS_kcd_vpipe_eco := 3
SIGNOFF_JOBS_kcd := 6
SIGNOFF_JOBS_kcd_eco := 6
RELEASE_SLOTS ?= 3

signoff_results_kcd_vpipe = $(foreach f,6_final.odb 6_final.gds kcd_vpipe.lef,$(BUILD)/kcd_vpipe/$(f))
signoff_results_kcd_dir = $(foreach f,6_final.odb 6_final.gds kcd_dir.lef,$(BUILD)/kcd_dir/$(f))
signoff_results_kcd_vpipe_eco = $(foreach f,6_final.odb 6_final.gds kcd_vpipe.lef frozen_except.toml,$(ECO_DIR)/$(f))
signoff_results_kcd = $(foreach f,6_final.odb 6_final.gds kcd.lef,$(BUILD)/kcd/$(f)) $(signoff_results_kcd_vpipe) $(signoff_results_kcd_dir)
signoff_results_kcd_eco = $(foreach f,6_final.odb 6_final.gds kcd.lef,$(ECO_TOP_DIR)/$(f)) $(signoff_results_kcd_vpipe_eco) $(signoff_results_kcd_dir)
signoff_after_kcd_vpipe := kcd_dir
signoff_after_kcd_vpipe_eco := kcd_vpipe
signoff_after_kcd_eco := kcd

# A run that ends leaves its .done stamp whatever its verdict, so that the next run in line can start,
# and its .pass stamp only on SIGNOFF PASS.
define signoff_run_rules
# of the pending list and the record, only the rows that the level's run reads
$(STAMP_DIR)/signoff-$(1).hash: $(signoff_results_$(1)) FORCE
	@mkdir -p $(STAMP_DIR)
	@python3 scripts/record/signoff_rows.py $(1) signoff/pending runs/signoff.csv > $(STAMP_DIR)/signoff-$(1).rows
	$$(call hash_inputs,$(signoff_results_$(1)) $$(SIGNOFF_SOURCES) $(STAMP_DIR)/signoff-$(1).rows,)

$(STAMP_DIR)/signoff-$(1).done: $(STAMP_DIR)/signoff-$(1).hash | $(if $(signoff_after_$(1)),$(STAMP_DIR)/signoff-$(signoff_after_$(1)).done)
	rm -f $$@ $(STAMP_DIR)/signoff-$(1).pass
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) > $(STAMP_DIR)/signoff-$(1).log 2>&1 || true
	touch $$@

$(STAMP_DIR)/signoff-$(1).pass: $(STAMP_DIR)/signoff-$(1).done
	@grep -h '^\(FAIL\|OPEN\|SIGNOFF\)' $(STAMP_DIR)/signoff-$(1).log; grep -q '^SIGNOFF PASS' $(STAMP_DIR)/signoff-$(1).log
	touch $$@
endef
$(foreach l,$(SIGNOFF_LEVELS),$(eval $(call signoff_run_rules,$(l))))

# a check's stamp: its phony rule run again when the files it reads change
define check_stamp_rules
$(STAMP_DIR)/$(1).hash: $(2) FORCE
	$$(call hash_inputs,$(2) $(3),$(4))

$(STAMP_DIR)/$(1).pass: $(STAMP_DIR)/$(1).hash
	rm -f $$@
	$$(MAKE) --no-print-directory $(or $(5),$(1)) $(4) > $(STAMP_DIR)/$(1).log 2>&1; status=$$$$?; tail -n 3 $(STAMP_DIR)/$(1).log; exit $$$$status
	touch $$@
endef

final_netlists = $(foreach b,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS)),$(BUILD)/$(b)/6_final.v)
flat_files = $(foreach b,$(if $(filter kcd_eco,$(1)),kcd kcd_dir kcd_vpipe_eco,$(1) $(if $(filter kcd,$(1)),$(CHECK_PARTITIONS))),$(BUILD)/$(b)/6_final.v $(BUILD)/$(b)/6_final.spef)
CHECK_SETTINGS := $(foreach b,$(CHECK_BLOCKS),flow/$(b)/setup.tcl) $(wildcard constraints/*.sdc)
SIM_SOURCES = $(SIM_MODELS) $(SIM_BENCH) tb/kcd_tb_tests.svh $(wildcard rtl/*.sv eco/*.patch scripts/sim_netlist/*)

$(foreach b,$(CHECK_BLOCKS),$(eval $(call check_stamp_rules,scan-shift-$(b),$(call final_netlists,$(b)),$(wildcard scripts/scan_shift/*) $(SRAM_MODELS),)))
$(foreach b,$(CHECK_BLOCKS),$(eval $(call check_stamp_rules,scan-shift-$(b)-4_cts,$(foreach n,$(b) $(if $(filter kcd,$(b)),$(CHECK_PARTITIONS)),$(BUILD)/$(n)/4_cts.odb),$(wildcard scripts/scan_shift/*) $(SRAM_MODELS),SCAN_STAGE=4_cts,scan-shift-$(b))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(CHAIN_STAGES),$(eval $(call check_stamp_rules,check-chains-$(b)-$(s),$(BUILD)/$(b)/$(s).odb,scripts/check_chains.tcl flow/lib/scan.tcl flow/$(b)/setup.tcl,))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(RESET_STAGES),$(eval $(call check_stamp_rules,reset-xcheck-$(b)-$(s),$(foreach n,$(b) $(if $(filter kcd,$(b)),$(CHECK_PARTITIONS)),$(BUILD)/$(n)/$(s).v),$(wildcard scripts/reset_xcheck/*) $(SRAM_MODELS),))))
$(foreach b,kcd kcd_eco,$(foreach c,$(LAYOUT_CORNERS),$(foreach m,$(LAYOUT_MODES),$(eval $(call check_stamp_rules,flat-timing-$(b)-$(c)-$(m),$(call flat_files,$(b)) $(LIB_DIR)/.done,$(wildcard scripts/flat_timing/*) $(CHECK_SETTINGS),)))))
$(foreach b,$(CHECK_BLOCKS),$(foreach c,$(LAYOUT_CORNERS),$(eval $(call check_stamp_rules,clock-tree-$(b)-$(c),$(call flat_files,$(b)) $(LIB_DIR)/.done,$(wildcard scripts/clock_tree/* scripts/flat_timing/*) $(CHECK_SETTINGS),))))
$(foreach b,$(CHECK_BLOCKS),$(foreach s,$(CELL_MIX_STAGES),$(eval $(call check_stamp_rules,cell-mix-$(b)-$(s),$(BUILD)/$(b)/$(s).odb $(if $(filter kcd,$(b)),$(foreach p,$(CHECK_PARTITIONS),$(BUILD)/$(p)/$(s).odb)),$(wildcard scripts/cell_mix/*) $(CHECK_SETTINGS),))))
$(eval $(call check_stamp_rules,power-grid-kcd_vpipe,$(BUILD)/kcd_vpipe/6_final.odb $(ECO_DIR)/6_final.odb,$(wildcard scripts/power_grid/*),))
$(eval $(call check_stamp_rules,sim-netlist-base,$(call final_netlists,kcd),$(SIM_SOURCES),REVISION=base,sim-netlist))
$(eval $(call check_stamp_rules,sim-netlist-eco,$(BUILD)/kcd/6_final.v $(ECO_DIR)/6_final.v $(BUILD)/kcd_dir/6_final.v $(ECO_DIR)/rtl/.done,$(SIM_SOURCES),REVISION=eco,sim-netlist))

RELEASE_CHECKS := $(foreach b,$(CHECK_BLOCKS),scan-shift-$(b) scan-shift-$(b)-4_cts $(foreach s,$(CHAIN_STAGES),check-chains-$(b)-$(s)) $(foreach s,$(RESET_STAGES),reset-xcheck-$(b)-$(s)) \
  $(foreach c,$(LAYOUT_CORNERS),clock-tree-$(b)-$(c)) $(foreach s,$(CELL_MIX_STAGES),cell-mix-$(b)-$(s))) \
  $(foreach b,kcd kcd_eco,$(foreach c,$(LAYOUT_CORNERS),$(foreach m,$(LAYOUT_MODES),flat-timing-$(b)-$(c)-$(m)))) \
  power-grid-kcd_vpipe sim-netlist-base sim-netlist-eco
RELEASE_STAMPS := $(foreach l,$(SIGNOFF_LEVELS),$(STAMP_DIR)/signoff-$(l).pass) $(foreach c,$(RELEASE_CHECKS),$(STAMP_DIR)/$(c).pass)

.PHONY: signoff signoff-status
# every level of both revisions to gds, each whole sign-off run and every project check; -k goes on
# past a failure so that the rest is still judged
signoff:
	@mkdir -p $(STAMP_DIR)
	$(MAKE) --no-print-directory -k -j $(RELEASE_SLOTS) $(RELEASE_STAMPS); status=$$?; \
	  $(MAKE) --no-print-directory signoff-status; exit $$status

signoff-status:
	@passed=0; for stamp in $(RELEASE_STAMPS); do \
	  if [[ -e $$stamp ]]; then passed=$$((passed + 1)); else echo "not passed: $$(basename $$stamp .pass)"; fi; \
	done; echo "$$passed of $(words $(RELEASE_STAMPS)) sign-off runs and checks passed"
