# Gate-level simulations of a clic netlist; included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NETSIM_WORK ?= build/netsim
NETLIST_SIM = FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp $(PYTHON) scripts/netlist_sim.py

.PHONY: scan-sim scan-sim-bad xcheck-sim xcheck-sim-bad

netlist-given = $(if $(NETLIST),,$(error give the netlist as NETLIST=path))

scan-sim:
	$(netlist-given)
	$(NETLIST_SIM) scan $(NETLIST) --out $(NETSIM_WORK)/scan

# A moved scan input, a moved scan enable and an unparsed line must all fail
scan-sim-bad:
	$(netlist-given)
	$(NETLIST_SIM) scan-bad $(NETLIST) --out $(NETSIM_WORK)/scan_bad

xcheck-sim:
	$(netlist-given)
	$(NETLIST_SIM) xcheck $(NETLIST) --traffic --out $(NETSIM_WORK)/xcheck

# The same run without a core reset must fail
xcheck-sim-bad:
	$(netlist-given)
	$(NETLIST_SIM) xcheck-bad $(NETLIST) --out $(NETSIM_WORK)/xcheck_bad
