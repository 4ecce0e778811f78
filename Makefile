BUILD := build
THREADS ?= 8
SAMPLES_PER_CYCLE ?= 8
DESIGN := sapele_esm

export BUILD THREADS SAMPLES_PER_CYCLE DESIGN

.PHONY: all help
all: place

help:
	@echo "targets: cases bench synth floorplan place signoff-early signoff check"

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
