# CAPERS-NPU build: make model, make bench, make tile-place, make top-place, make signoff
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "targets: model bench whitebox tile-synth tile-place top-synth top-place early checks signoff"

include $(wildcard model/model.mk)
include $(wildcard flow/npu_tile/block.mk)
include $(wildcard flow/npu_top/block.mk)
include $(sort $(wildcard tests/*.mk))
