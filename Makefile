# sistrum-kcd build
# build/ is a link to a cache folder kept outside the checkout; without it make creates a plain folder

SHELL := /bin/bash
BLOCKS := kcd_vpipe kcd_dir kcd
THREADS ?= 8
BUILD := build

export TMPDIR := /tmp

.PHONY: all lint sim model synth place route gds signoff ci clean

all: signoff

include model/murphi/model.mk
-include flow/flow.mk
-include tb/tb.mk

$(BUILD):
	mkdir -p $(BUILD)

clean:
	rm -rf $(BUILD)/*
