# Gate-level checks on the final netlists of both levels
NETLIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_NETLIST ?= $(or $(BANK_RESULTS),$(NETLIST_ROOT)/build/flow-bank/results/asap7/vmu_bank/base)/6_final.v
TOP_NETLIST ?= $(or $(TOP_RESULTS),$(NETLIST_ROOT)/build/flow-top/results/asap7/vmu/base)/6_final.v

.PHONY: netlist-scan netlist-xcheck netlist-bist netlist-cases

netlist-scan:
	$(NETLIST_ROOT)/tests/netlist/scan.sh $(BANK_NETLIST) $(TOP_NETLIST)

netlist-xcheck:
	$(NETLIST_ROOT)/tests/netlist/xcheck.sh $(BANK_NETLIST) $(TOP_NETLIST)

netlist-bist:
	$(NETLIST_ROOT)/tests/netlist/bist.sh $(BANK_NETLIST) $(TOP_NETLIST)

# Each bad input in tests/cases/netlist must make its check fail
netlist-cases:
	$(NETLIST_ROOT)/tests/netlist/cases.sh $(BANK_NETLIST) $(TOP_NETLIST)
