# Alpamayo-VMU build and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci ci-function ci-flow bench coverage mutants formal formal-rules early early-bank early-top ci-place ci-top-synth lock unit xcheck model docs signoff own-checks own-checks-netlist own-checks-layout test-description views ir-offsets hold-compare clean

all: ci

# CI: function checks beside the flow checks (the bank through global placement with its checks, and the early checks of
# both levels). Run with make -j2, which keeps the two apart: the flow uses NUM_CORES threads, the mutants MUTANT_CORES.
MUTANT_CORES ?= 6

ci: ci-function ci-flow

ci-function:
	$(MAKE) lock
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) formal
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

coverage:
	signoff run signoff/vmu_bank.toml --only coverage --out $(BUILD)/signoff/ci-bank-coverage
	signoff run signoff/vmu.toml --only coverage --out $(BUILD)/signoff/ci-top-coverage

mutants:
	signoff run signoff/vmu_bank.toml --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/ci-bank-mutants
	signoff run signoff/vmu.toml --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/ci-top-mutants

# The mutants that the draws leave, proved equivalent under the rules of their surroundings
formal:
	tests/formal/run.sh

# Those rules checked inside the RTL in every run of the top-level bench, outside CI
formal-rules:
	tests/formal/rules.sh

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
-include tests/netlist/netlist.mk

# Both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks on the final
# netlists. Every step runs, and the target fails at the end if any of them failed. The bank's sign-off run goes beside
# the top's flow, which reads only the bank's views and GDS, and the own checks of the netlists go beside the top's
# sign-off run; the targets and the DRC stand-in read that run's reports and come after it. Each step's start and end
# are written to $(SIGNOFF_STATUS)/times.
SIGNOFF_STATUS = $(BUILD)/signoff/status
SIGNOFF_BANK_CORES ?= 3
# SIGNOFF_RECORD=--record has both runs write their figures into runs/signoff.csv, for a release run whose figures moved
SIGNOFF_RECORD ?=
SIGNOFF_TOP_CORES ?= 12
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
BANK_FINAL_NETLIST = $(BANK_ECO)/6_final.v
TOP_FINAL_NETLIST = $(TOP_ECO)/6_final.v
# $(1): step name, $(2): command; the step's exit code goes to $(SIGNOFF_STATUS)/$(1)
signoff_step = { echo "$(1) start $$(date -u +%FT%TZ)" >> $(SIGNOFF_STATUS)/times; $(2); echo $$? > $(SIGNOFF_STATUS)/$(1); \
  echo "$(1) end $$(date -u +%FT%TZ)" >> $(SIGNOFF_STATUS)/times; }

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(call signoff_step,bank-flow,$(MAKE) bank-eco bank-abstract)
	$(call signoff_step,vmu_bank,signoff run signoff/vmu_bank.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_BANK_CORES) --out $(BUILD)/signoff/vmu_bank) & \
	  $(call signoff_step,top-flow,$(MAKE) top-eco); wait
	$(call signoff_step,vmu,signoff run signoff/vmu.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff/vmu) & \
	  $(call signoff_step,own-netlist,$(MAKE) own-checks-netlist); wait
	$(call signoff_step,own-layout,$(MAKE) own-checks-layout)
	grep -H . $(SIGNOFF_STATUS)/*
	! grep -v -h '^0$$' $(SIGNOFF_STATUS)/* | grep -qv ' \(start\|end\) '

# The own checks: on the final netlists (scan shift, four-state run, BIST from the TAP, scan structure, flat timing),
# and on the layout and the sign-off reports (targets, the DRC stand-in), which need the top's sign-off run first.
OWN_NETLIST_STEPS = netlist-scan netlist-xcheck netlist-bist scan-structure flat-sta
OWN_LAYOUT_STEPS = targets nested-pins

own-checks:
	$(MAKE) own-checks-netlist; netlist=$$?; $(MAKE) own-checks-layout; layout=$$?; test $$netlist = 0 && test $$layout = 0

own-checks-netlist:
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) netlist-scan BANK_NETLIST=$(BANK_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST); echo $$? > $(SIGNOFF_STATUS)/netlist-scan
	$(MAKE) netlist-xcheck BANK_NETLIST=$(BANK_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST); echo $$? > $(SIGNOFF_STATUS)/netlist-xcheck
	$(MAKE) netlist-bist BANK_NETLIST=$(BANK_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST); echo $$? > $(SIGNOFF_STATUS)/netlist-bist
	tclsh scripts/checks/scan_structure.tcl $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST); echo $$? > $(SIGNOFF_STATUS)/scan-structure
	scripts/checks/flat_sta.sh --top-netlist $(TOP_FINAL_NETLIST) --bank-netlist $(BANK_FINAL_NETLIST) --top-spef $(TOP_ECO)/6_final.spef --bank-spef $(BANK_ECO)/6_final.spef --out $(BUILD)/flat-sta; echo $$? > $(SIGNOFF_STATUS)/flat-sta
	! grep -qv '^0$$' $(addprefix $(SIGNOFF_STATUS)/,$(OWN_NETLIST_STEPS))

own-checks-layout:
	mkdir -p $(SIGNOFF_STATUS)
	BANK_FINAL=$(BANK_ECO)/6_final.odb TOP_FINAL=$(TOP_ECO)/6_final.odb scripts/checks/targets.sh; echo $$? > $(SIGNOFF_STATUS)/targets
	$(PYTHON_EXE) scripts/checks/nested_pins.py $(TOP_ECO)/6_final.gds $(BUILD)/signoff/vmu/drc/violations.txt \
	  --macro fakeram_256x128 $(KIT_LEF)/fakeram_256x128.lef --macro fakeram7_64x28 $(KIT_LEF)/fakeram7_64x28.lef; \
	  echo $$? > $(SIGNOFF_STATUS)/nested-pins
	! grep -qv '^0$$' $(addprefix $(SIGNOFF_STATUS)/,$(OWN_LAYOUT_STEPS))

# Hold slack by endpoint, the ECO stage's own timing on its last extraction beside the top's sign-off run: a report
# for the run records (scripts/flow/hold_compare.py), after the top's whole sign-off run.
HOLD_COMPARE_BAR ?= 20

hold-compare:
	$(MAKE) -f flow/Makefile.inc top-run FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/scripts/hold_endpoints.tcl \
	  RUN_LOG_NAME_STEM=6_hold_endpoints HOLD_ENDPOINTS_BAR=$(HOLD_COMPARE_BAR) \
	  HOLD_ENDPOINTS_FILE=$(TOP_ECO)/6_hold_endpoints.tsv
	set -o pipefail; python3 scripts/flow/hold_compare.py $(TOP_ECO)/6_hold_endpoints.tsv $(BUILD)/signoff/vmu/timing $(HOLD_COMPARE_BAR) \
	  | tee $(BUILD)/signoff/hold_compare.txt

# Scan and BIST description of both levels, from the final netlists and the BIST run on them
TEST_DESCRIPTION = $(BUILD)/test-description
BIST_LOG = $(BUILD)/netlist/bist/bist.log

test-description:
	test -f $(BIST_LOG) || $(MAKE) netlist-bist BANK_NETLIST=$(BANK_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST)
	tclsh scripts/test_description.tcl $(TEST_DESCRIPTION) $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BIST_LOG)

# Static IR drop of the top with the bump array as drawn and shifted by half a pitch in x and in y: an analysis of
# where the chip's bumps may land, not part of sign-off. Each run prints the drop of both nets (-v). While the drop
# stands in signoff/pending, a run within the limit fails on that row.
IR_STATUS = $(BUILD)/signoff/ir-offsets
IR_RUN = signoff run signoff/vmu.toml --only ir -v -j $(NUM_CORES)

ir-offsets:
	$(MAKE) top-bumps-shifted
	mkdir -p $(IR_STATUS)
	$(IR_RUN) --out $(BUILD)/signoff/ir-bumps; echo $$? > $(IR_STATUS)/bumps
	$(IR_RUN) -D bumps=$(TOP_WORK)/bump_sources_x25.toml --out $(BUILD)/signoff/ir-bumps-x25; echo $$? > $(IR_STATUS)/bumps-x25
	$(IR_RUN) -D bumps=$(TOP_WORK)/bump_sources_y25.toml --out $(BUILD)/signoff/ir-bumps-y25; echo $$? > $(IR_STATUS)/bumps-y25
	grep -H . $(IR_STATUS)/*
	! grep -qv '^0$$' $(IR_STATUS)/*

# Hand-off views of both levels, written from the final databases into build/views/LEVEL. The sources default to
# make signoff's results (VIEWS_BANK_SOURCE, VIEWS_TOP_SOURCE). Each corner has a session of its own, because with
# several corners loaded the fast view gets the slow clock-to-output, and the top's sessions read the bank's views.
VIEWS = $(ROOT)/$(BUILD)/views
VIEWS_WORK = $(ROOT)/$(BUILD)/views-work
VIEWS_BANK_SOURCE = $(BANK_ECO)
VIEWS_TOP_SOURCE = $(TOP_ECO)
VIEW_CORNERS = fast typical slow
BANK_MODES = func shift bist
TOP_MODES = func shift bist tap
VIEWS_BANK_RUN = $(MAKE) -f flow/Makefile.inc BANK_WORK=$(VIEWS_WORK)/vmu_bank bank-run VIEWS_DIR=$(VIEWS)/vmu_bank
VIEWS_TOP_RUN = $(MAKE) -f flow/Makefile.inc TOP_WORK=$(VIEWS_WORK)/vmu BANK_RESULTS=$(VIEWS)/vmu_bank top-run \
  VIEWS_DIR=$(VIEWS)/vmu VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl
VIEW_FILES = $(foreach level,vmu_bank vmu,$(addprefix $(VIEWS)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))) \
  $(foreach mode,$(BANK_MODES),$(VIEWS)/vmu_bank/vmu_bank_$(mode).sdc) $(foreach mode,$(TOP_MODES),$(VIEWS)/vmu/vmu_$(mode).sdc)

views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS)/vmu_bank $(VIEWS)/vmu
	cp $(VIEWS_BANK_SOURCE)/6_final.gds $(VIEWS)/vmu_bank/vmu_bank.gds
	cp $(VIEWS_BANK_SOURCE)/6_final.v $(VIEWS)/vmu_bank/vmu_bank.v
	cp $(VIEWS_TOP_SOURCE)/6_final.gds $(VIEWS)/vmu/vmu.gds
	cp $(VIEWS_TOP_SOURCE)/6_final.v $(VIEWS)/vmu/vmu.v
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_BANK_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_SOURCE=$(VIEWS_BANK_SOURCE) || exit 1; \
	  $(VIEWS_BANK_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/bank_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    ABSTRACT_STAGE=eco ABSTRACT_SOURCE=$(VIEWS_BANK_SOURCE) ABSTRACT_DIR=$(VIEWS)/vmu_bank \
	    ABSTRACT_SPEF=$(VIEWS)/vmu_bank/vmu_bank_$$corner.spef || exit 1; \
	done
	for mode in $(BANK_MODES); do \
	  $(VIEWS_BANK_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow \
	    VIEWS_SOURCE=$(VIEWS_BANK_SOURCE) VIEWS_MODE=$$mode || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_TOP_RUN) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	for mode in $(TOP_MODES); do \
	  $(VIEWS_TOP_RUN) RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow VIEWS_MODE=$$mode || exit 1; \
	done
	for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)/*
