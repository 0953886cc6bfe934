# Gouda-TRK netlist simulations

NETLIST        ?= build/flow/results/ihp-sg13g2/gouda_trk/base/6_final.v
NETSIM         := build/netsim
NETSIM_SCRIPTS := scripts/netsim
PLACED_ODB     := build/flow/results/ihp-sg13g2/gouda_trk/base/3_place.odb

.PHONY: scan-sim xcheck-sim test-netsim netsim-placed-netlist

# Trace the six chains, then shift a walking and a random pattern through all of them at 25 MHz
scan-sim:
	@echo "[scan] scan shift simulation of $(NETLIST)"
	@mkdir -p $(NETSIM)/scan
	@python3 $(NETSIM_SCRIPTS)/chains.py $(NETLIST) --args-out $(NETSIM)/scan/chains.args --list-out $(NETSIM)/scan/chains.list
	@$(NETSIM_SCRIPTS)/simulate.sh scan_tb $(NETLIST) $(NETSIM)/scan scan_shift $$(cat $(NETSIM)/scan/chains.args)

# Release reset from the all-unknown state and watch every output
xcheck-sim:
	@echo "[xcheck] four-state reset simulation of $(NETLIST)"
	@$(NETSIM_SCRIPTS)/simulate.sh xcheck_tb $(NETLIST) $(NETSIM)/xcheck xcheck_reset

# Show that both simulations and the tracer fail on faulty copies of the netlist
test-netsim:
	@echo "[test] netlist simulations on faulty copies of $(NETLIST)"
	@$(NETSIM_SCRIPTS)/test_faults.sh $(NETLIST) $(NETSIM)/test

# Write the placed netlist, for use as NETLIST=$(NETSIM)/3_place.v before the routed one exists
netsim-placed-netlist:
	@test -f $(PLACED_ODB) || { echo "[netsim] $(PLACED_ODB) missing: run the flow through placement first" ; exit 1 ; }
	@mkdir -p $(NETSIM)
	@printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_ODB) $(NETSIM)/3_place.v > $(NETSIM)/write_placed.tcl
	openroad -no_init -exit $(NETSIM)/write_placed.tcl
