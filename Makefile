# Alpamayo-VMU build and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci ci-function ci-flow bench mutants early early-bank early-top ci-place ci-top-synth lock unit xcheck model docs signoff clean

all: ci

# CI: function checks beside the flow checks (the bank through global placement with its checks, and the early checks of
# both levels). Run with make -j2, which keeps the two apart: the flow uses NUM_CORES threads, the mutants MUTANT_CORES.
MUTANT_CORES ?= 6

ci: ci-function ci-flow

ci-function:
	$(MAKE) lock
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) unit
	$(MAKE) xcheck

ci-flow:
	$(MAKE) ci-place
	$(MAKE) early

lock:
	signoff lock

bench:
	signoff run signoff/vmu_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bank
	signoff run signoff/vmu.toml --only lock,design,bench --out $(BUILD)/signoff/ci-top

mutants:
	signoff run signoff/vmu_bank.toml --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/ci-bank-mutants
	signoff run signoff/vmu.toml --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/ci-top-mutants

# The bank from synthesis to global placement, with the floorplan, supply and constraint checks
CI_BANK = $(BUILD)/flow-ci
CI_BANK_RESULTS = $(ROOT)/$(CI_BANK)/results/asap7/vmu_bank/base
CI_TOP = $(BUILD)/flow-ci-top

ci-place:
	flow/ci_place.sh $(CI_BANK)

# The top is synthesized against views of the globally placed bank, for its early check only.
ci-top-synth:
	$(MAKE) -f flow/Makefile.inc BANK_WORK=$(ROOT)/$(CI_BANK) bank-run RUN_SCRIPT=$(ROOT)/flow/scripts/bank_abstract.tcl ABSTRACT_STAGE=3_3_place_gp CORNERS=slow
	$(MAKE) -f flow/Makefile.inc BANK_WORK=$(ROOT)/$(CI_BANK) bank-run RUN_SCRIPT=$(ROOT)/flow/scripts/bank_abstract.tcl ABSTRACT_STAGE=3_3_place_gp CORNERS=typical
	$(MAKE) -f flow/Makefile.inc BANK_WORK=$(ROOT)/$(CI_BANK) bank-run RUN_SCRIPT=$(ROOT)/flow/scripts/bank_abstract.tcl ABSTRACT_STAGE=3_3_place_gp CORNERS=fast
	$(MAKE) -f flow/Makefile.inc BANK_WORK=$(ROOT)/$(CI_BANK) TOP_WORK=$(ROOT)/$(CI_TOP) BANK_VIEWS= top-synth

early: early-bank early-top

early-bank:
	signoff run signoff/vmu_bank.toml --early $(CI_BANK_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci-bank-early

early-top: ci-top-synth
	signoff run signoff/vmu.toml --early $(ROOT)/$(CI_TOP)/results/asap7/vmu/base/1_2_yosys.v -D bank=$(CI_BANK)/results/asap7/vmu_bank/base --out $(BUILD)/signoff/ci-top-early

unit:
	tests/bank/run.sh
	tests/mem/run.sh
	tests/front/run.sh
	tests/periph/run.sh

xcheck:
	tests/xcheck/run.sh

# Protocol models, outside CI
model:
	models/murphi/run.sh

-include flow/Makefile.inc

clean:
	rm -rf $(BUILD)/*
