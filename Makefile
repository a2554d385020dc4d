# Alpamayo-VMU build and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci bench early lock unit xcheck model docs signoff clean

all: ci

# CI: function checks, early checks and the bank through global placement
ci: lock bench unit xcheck bank-place floorplan-check early

lock:
	signoff lock

bench:
	signoff run signoff/vmu_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bank
	signoff run signoff/vmu.toml --only lock,design,bench --out $(BUILD)/signoff/ci-top

unit:
	tests/periph/run.sh

xcheck:
	tests/xcheck/run.sh

# Protocol models, outside CI
model:
	models/murphi/run.sh

-include flow/Makefile.inc

clean:
	rm -rf $(BUILD)/*
