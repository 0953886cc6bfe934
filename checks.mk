# Gouda-TRK layout checks

export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= $(shell command -v openroad)
RESULTS   ?= build/flow/results/ihp-sg13g2/gouda_trk/base
# The signed-off database is the main flow's final one
SIGNED    ?= build/flow/results/ihp-sg13g2/gouda_trk/base

LAYOUT_THREADS ?= 2
LAYOUT_CHECKS  := build/layoutchk
LAYOUT_DB      ?= $(SIGNED)/6_final.odb
LAYOUT_SPEF    ?= $(wildcard $(basename $(LAYOUT_DB)).spef)
LAYOUT_SDC     := constraints/gouda_trk_func.sdc
SIGNOFF_IR     ?= build/signoff/gouda_trk/ir
TECH_LEF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYOUT_RUN      = $(OPENROAD) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

.PHONY: em-check trunk-check clock-check test-layout-checks

# Supply current density at 1.25 times the workload's power, from sign-off's IR run
em-check:
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "[check] supply current density from $(SIGNOFF_IR)"
	CURRENT_DIR=$(SIGNOFF_IR) ODB=$(LAYOUT_DB) TECH_LEF=$(TECH_LEF) REPORT=$(LAYOUT_CHECKS)/em_check.rpt \
	  $(LAYOUT_RUN) scripts/layout/em_check.tcl

# Clock trunks at double width
trunk-check:
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "[check] clock trunk width on $(LAYOUT_DB)"
	ODB=$(LAYOUT_DB) SDC=$(LAYOUT_SDC) REPORT=$(LAYOUT_CHECKS)/trunk_check.rpt \
	  $(LAYOUT_RUN) scripts/layout/trunk_check.tcl

# Utilization, then skew and insertion delay at both corners
clock-check:
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "[check] utilization, clock skew and insertion delay on $(LAYOUT_DB)"
	ODB=$(LAYOUT_DB) $(LAYOUT_RUN) scripts/layout/utilization.tcl
	for corner in slow fast ; do \
	  ODB=$(LAYOUT_DB) SDC=$(LAYOUT_SDC) SPEF=$(LAYOUT_SPEF) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    REPORT=$(LAYOUT_CHECKS)/clock_check_$$corner.rpt $(LAYOUT_RUN) scripts/layout/clock_check.tcl || exit 1 ; \
	done

# Show each check failing on a bad input made from the real one
test-layout-checks:
	@mkdir -p $(LAYOUT_CHECKS)/test
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_SDC=$(LAYOUT_SDC) SIGNOFF_IR=$(SIGNOFF_IR) TECH_LEF=$(TECH_LEF) FLOW_HOME=$(FLOW_HOME) \
	  WORK=$(LAYOUT_CHECKS)/test OPENROAD="$(LAYOUT_RUN)" scripts/layout/test_checks.sh

# Signal and clock wires on Metal1 to Metal5 only, from the routed DEF (ports on the bond pads are the kit's pad metal, not routing)
LAYOUT_DEF ?= $(basename $(LAYOUT_DB)).def

.PHONY: layer-check test-layer-check

layer-check:
	@echo "[check] signal routing layers of $(LAYOUT_DEF)"
	python3 scripts/layout/route_layers.py $(LAYOUT_DEF)

# Show the layer check failing when the layout breaks its layer list
test-layer-check:
	@echo "[test] layer check against Metal1 to Metal4, which the routed chip must break"
	@if python3 scripts/layout/route_layers.py $(LAYOUT_DEF) --layers "Metal1 Metal2 Metal3 Metal4" > $(LAYOUT_CHECKS)/layer_bad.log 2>&1 ; then \
	  echo "[test] FAIL: the layer check passed Metal5 wires against a Metal4 limit" ; exit 1 ; \
	fi
	@grep "FAIL route_layers" $(LAYOUT_CHECKS)/layer_bad.log
	@echo "[test] PASS: the layer check refused the Metal5 wires"

# Supply report at 1.25 times the workload: the command's power and IR figures, the IR drop scaled from its solution,
# and the current density and pad currents of the EM check on the same solution
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_REPORT  := build/power
POWER_RUN     ?= local
POWER_COMMIT  ?= $(shell git rev-parse --short HEAD)

.PHONY: power-report

power-report:
	@mkdir -p $(POWER_REPORT)
	@echo "[power] current density and pad currents from $(POWER_SIGNOFF)/ir on $(LAYOUT_DB)"
	@CURRENT_DIR=$(POWER_SIGNOFF)/ir ODB=$(LAYOUT_DB) TECH_LEF=$(TECH_LEF) REPORT=$(POWER_REPORT)/em_check.rpt \
	  $(LAYOUT_RUN) scripts/layout/em_check.tcl > $(POWER_REPORT)/em_check.log 2>&1 ; \
	  status=$$? ; grep -E "FAIL|check (passed|failed)" $(POWER_REPORT)/em_check.log ; \
	  python3 scripts/power/power_report.py --signoff $(POWER_SIGNOFF) --em-log $(POWER_REPORT)/em_check.log \
	    --run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" --out $(POWER_REPORT)/power_report.txt || exit 1 ; \
	  exit $$status
