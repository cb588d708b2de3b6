.PHONY: check-top-kcd early-kcd top-kcd

# channels, orientations and pin faces of the placed top
check-top-kcd: $(BUILD)/kcd/3_place.odb
	BLOCK=kcd BUILD_DIR=$(BUILD)/kcd CHECK_ODB=$< $(OPENROAD) -log $(BUILD)/kcd/logs/check_top_floorplan.log scripts/check_top_floorplan.tcl

# constraints and taps of the placed top
early-kcd: $(BUILD)/kcd/3_place.odb
	signoff run signoff/kcd.toml --early $<

top-kcd: check-kcd check-top-kcd early-kcd
