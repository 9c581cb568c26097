# COULEE-VTX build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all cases sim ci signoff views clean

all: cases sim

include model/model.mk
include tb/tb.mk
include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
