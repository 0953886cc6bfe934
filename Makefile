# Gouda-TRK build

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
OPENROAD  ?= $(shell command -v openroad)
YOSYS     ?= $(shell command -v yosys)

WORK    := build/flow
STAMPS  := $(WORK)/stamps
RESULTS := $(WORK)/results/ihp-sg13g2/gouda_trk/base

# The variant that make signoff signs: eco (default), the timing ECO on the base variant's routed database (make eco),
# or base, the main flow's final database
VARIANT ?= eco
SIGNED  ?= build/flow/results/ihp-sg13g2/gouda_trk/$(VARIANT)

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES     := $(sort $(wildcard constraints/*.sdc))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) VERILOG_FILES="$(VERILOG_FILES)"
# From the clock tree on, the wires are estimated at sign-off's factors (flow/layer_rc_tree.tcl)
ORFS_TREE = $(ORFS) LAYER_PARASITICS_FILE=flow/layer_rc_tree.tcl

.PHONY: all synth floorplan place cts grt route final eco check-floorplan test-check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Write a stage's input hash, touching the file only when its content changes
define stamp
	@mkdir -p $(STAMPS)
	@{ $(2) ; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash ; then \
	  rm $(STAMPS)/$(1).new ; \
	else \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash ; echo "[stamp] $(1): inputs changed" ; \
	fi
endef

# Synthesis
$(STAMPS)/netlist.hash: FORCE
	$(call stamp,netlist,sha256sum $(VERILOG_FILES) $(wildcard rtl/*.svh) ; sed '/^# Floorplan/q' flow/config.mk ; echo $(FLOW_HOME))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.hash
	@echo "[flow] synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys

$(STAMPS)/synth.hash: $(RESULTS)/1_2_yosys.v FORCE
	$(call stamp,synth,sha256sum $(RESULTS)/1_2_yosys.v $(SDC_FILES) flow/setup.tcl)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	@echo "[flow] netlist to database"
	cp constraints/gouda_trk_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# Floorplan, pads, macros and grid
$(STAMPS)/floorplan.hash: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,sha256sum $(STAMPS)/synth.hash flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl ; sed '/^# Placement/q' flow/config.mk)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@echo "[flow] floorplan"
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Global and detailed placement
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,sha256sum $(STAMPS)/floorplan.hash flow/setup.tcl flow/global_place.tcl flow/scan.tcl flow/place.tcl flow/layer_rc.tcl ; sed '/^# Clock tree/q' flow/config.mk)

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	@echo "[flow] placement"
	$(ORFS) do-place

place: $(RESULTS)/3_place.odb check-floorplan

# Clock trees, with the SDC read again once they are built
$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts,sha256sum $(STAMPS)/place.hash flow/setup.tcl flow/clock.tcl flow/sram_pins.tcl flow/skew.tcl flow/layer_rc.tcl flow/layer_rc_tree.tcl $(SDC_FILES) ; sed '/^# Routing/q' flow/config.mk)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	@echo "[flow] clock tree"
	$(ORFS_TREE) do-cts

cts: $(RESULTS)/4_cts.odb

# Global and detailed routing, antenna repair and fill cells
$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,route,sha256sum $(STAMPS)/cts.hash flow/route.tcl flow/trunk_taper.tcl ; sed '/^# Finishing/q' flow/config.mk)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash
	@echo "[flow] global route"
	$(ORFS_TREE) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	@echo "[flow] detailed route"
	$(ORFS_TREE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

# Final database, reports and merged GDS
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	$(call stamp,final,sha256sum $(STAMPS)/route.hash flow/config.mk)

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	@echo "[flow] final database and GDS"
	$(ORFS_TREE) do-finish do-gds

final: $(RESULTS)/6_final.gds

# Timing ECO on the routed database
# The placement rounds in modes func and shift edit cells against the extracted wires (flow/eco.tcl). Every signal net
# is then routed again by the main flow's own detailed routing (flow/eco_reroute.tcl), and the variant gets its own
# final database and GDS.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/gouda_trk/eco
ECO_RUN      = $(ORFS_TREE) FLOW_VARIANT=eco run
# Capacitance of the extracted wires at the slow and fast corners, as sign-off scales it (the C_UNIT of its corner SPEF files)
export ECO_CAP_SLOW := 1.12
export ECO_CAP_FAST := 0.88

$(STAMPS)/eco_extract.hash: $(RESULTS)/6_final.gds FORCE
	$(call stamp,eco_extract,sha256sum $(STAMPS)/final.hash flow/eco_extract.tcl ; echo $(ECO_CAP_SLOW) $(ECO_CAP_FAST))

$(ECO_RESULTS)/5_route_base.spef: $(STAMPS)/eco_extract.hash
	@echo "[flow] extraction of the routed database"
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	$(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract

$(STAMPS)/eco_func.hash: $(ECO_RESULTS)/5_route_base.spef FORCE
	$(call stamp,eco_func,sha256sum $(STAMPS)/eco_extract.hash flow/eco.tcl flow/eco_setup.tcl flow/skew.tcl flow/eco_skew.tcl flow/spef_drop.py flow/spef_scale.py ; echo $(ECO_CAP_SLOW) $(ECO_CAP_FAST))

$(ECO_RESULTS)/5_eco_func.odb: $(STAMPS)/eco_func.hash
	@echo "[flow] timing ECO, placement round in mode func"
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_func ECO_ROUND=func

# Mode shift reads the extracted wires of the nets that the func round left alone, and the estimates of the others
$(STAMPS)/eco_shift.hash: $(ECO_RESULTS)/5_eco_func.odb FORCE
	$(call stamp,eco_shift,sha256sum $(STAMPS)/eco_func.hash flow/eco.tcl flow/spef_drop.py flow/spef_scale.py constraints/gouda_trk_shift.sdc)

$(ECO_RESULTS)/5_eco_placed.odb: $(STAMPS)/eco_shift.hash
	@echo "[flow] timing ECO, placement round in mode shift (hold)"
	cp constraints/gouda_trk_shift.sdc $(ECO_RESULTS)/5_route_shift.sdc
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_shift ECO_ROUND=shift

# Global routing of the touched nets
$(STAMPS)/eco_grt.hash: $(ECO_RESULTS)/5_eco_placed.odb FORCE
	$(call stamp,eco_grt,sha256sum $(STAMPS)/eco_shift.hash flow/eco_grt.tcl)

$(ECO_RESULTS)/5_eco_grt.odb: $(STAMPS)/eco_grt.hash
	@echo "[flow] timing ECO, global routing of the touched nets"
	$(ECO_RUN) RUN_SCRIPT=flow/eco_grt.tcl RUN_LOG_NAME_STEM=5_eco_grt

# Every signal net routed again, within the main flow's guides where the ECO left a net alone
$(STAMPS)/eco_reroute.hash: $(ECO_RESULTS)/5_eco_grt.odb FORCE
	$(call stamp,eco_reroute,sha256sum $(STAMPS)/eco_grt.hash flow/eco_reroute.tcl ; sed '/^# Finishing/q' flow/config.mk)

$(ECO_RESULTS)/5_1_grt.odb: $(STAMPS)/eco_reroute.hash
	@echo "[flow] timing ECO, every signal wire removed"
	$(ECO_RUN) RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_eco_reroute

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_grt.odb
	@echo "[flow] timing ECO, detailed routing of every net"
	$(ORFS_TREE) FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	@echo "[flow] final database and GDS after the ECO"
	$(ORFS_TREE) FLOW_VARIANT=eco do-finish do-gds

eco: $(ECO_RESULTS)/6_final.gds

# Floorplan targets
check-floorplan: $(RESULTS)/3_place.odb
	@echo "[check] floorplan targets on the placed database"
	RESULTS_DIR=$(RESULTS) FLOW_CONFIG=flow/config.mk FLOORPLAN_MISSES=flow/floorplan.misses $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Show that the floorplan check fails on wrong settings and on broken scan chains, for the right reasons
test-check-floorplan: $(RESULTS)/3_place.odb
	@echo "[test] floorplan check on tests/cases/bad_floorplan.mk and a placed database that tests/cases/bad_scan.tcl breaks, which must fail"
	@mkdir -p $(WORK)/bad_scan
	@ln -sf $(abspath $(RESULTS))/2_floorplan.odb $(WORK)/bad_scan/2_floorplan.odb
	@PLACED_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(WORK)/bad_scan/3_place.odb $(OPENROAD) -no_init -exit tests/cases/bad_scan.tcl > $(WORK)/bad_scan.log 2>&1 \
	  || { cat $(WORK)/bad_scan.log ; exit 1 ; }
	@grep "^\[test\]" $(WORK)/bad_scan.log
	@if RESULTS_DIR=$(WORK)/bad_scan FLOW_CONFIG=tests/cases/bad_floorplan.mk \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/bad_floorplan.log 2>&1 ; then \
	  echo "[test] FAIL: the check passed wrong settings and broken chains" ; exit 1 ; \
	fi
	@for item in "utilization setting" "keep-out setting" "routing layers" "square core setting" "keep-out:" \
	    "scan chain [0-9]: ends on synchronizer first stage" "scan chain [0-9]: open after" "scan chain [0-9]: ends at port scan_out" \
	    "scan chain [0-9]: no port scan_in" "scan balance" "scan coverage" ; do \
	  if grep -q "FAIL $$item" $(WORK)/bad_floorplan.log ; then \
	    echo "[test] refused: $$(grep -m 1 "FAIL $$item" $(WORK)/bad_floorplan.log | cut -c 14- | cut -c -150)" ; \
	  else \
	    echo "[test] FAIL: no fault reported for $$item" ; exit 1 ; \
	  fi ; \
	done
	@if grep -q "PASS scan chain [0-9]:" $(WORK)/bad_floorplan.log ; then \
	  echo "[test] untouched: $$(grep -m 1 "PASS scan chain [0-9]:" $(WORK)/bad_floorplan.log | cut -c 14- | cut -c -150)" ; \
	else \
	  echo "[test] FAIL: the chains left intact were refused too" ; exit 1 ; \
	fi
	@printf 'keep-out\tlisted on purpose, to show that a listed item that passes fails the check\nno tab on this line\n' > $(WORK)/bad_misses
	@if RESULTS_DIR=$(RESULTS) FLOW_CONFIG=flow/config.mk FLOORPLAN_MISSES=$(WORK)/bad_misses \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/bad_misses.log 2>&1 ; then \
	  echo "[test] FAIL: the check passed a wrong list of misses" ; exit 1 ; \
	fi
	@for item in "listed misses: 'keep-out' passes" "listed misses: unparsed line" ; do \
	  if grep -q "FAIL $$item" $(WORK)/bad_misses.log ; then \
	    echo "[test] refused: $$(grep -m 1 "FAIL $$item" $(WORK)/bad_misses.log | cut -c 14- | cut -c -150)" ; \
	  else \
	    echo "[test] FAIL: no fault reported for $$item" ; exit 1 ; \
	  fi ; \
	done
	@echo "[test] PASS: the check refused wrong settings, broken chains and a wrong list of misses"

clean-flow:
	rm -rf $(WORK)

# Layout picture for the README, halved from the flow's routing image
.PHONY: readme-picture
readme-picture:
	$(PYTHON_EXE) scripts/doc/shrink_png.py runs/route.png runs/route_small.png 2

include verify.mk
include sim.mk
include gds.mk
include checks.mk
include views.mk

# Sign-off, outside CI: the whole flow from a clean checkout to the finished GDS of the variant, the command, then the
# project's own checks. The eco variant is judged by a copy of the configuration whose database and GDS are the
# variant's (written into build/, the synthesis netlist stays the base one).
ifeq ($(VARIANT),base)
SIGNOFF_OUT        := build/signoff/gouda_trk
SIGNOFF_RUN_CONFIG := $(SIGNOFF_CONFIG)
else
SIGNOFF_OUT        := build/signoff/gouda_trk_$(VARIANT)
SIGNOFF_RUN_CONFIG := build/signed_$(VARIANT)/gouda_trk.toml
endif
.PHONY: signoff signoff-own signoff-config

signoff-config:
ifneq ($(VARIANT),base)
	@mkdir -p $(dir $(SIGNOFF_RUN_CONFIG))
	sed -e '/^\(odb\|gds\) = /s#/gouda_trk/base/#/gouda_trk/$(VARIANT)/#' $(SIGNOFF_CONFIG) > $(SIGNOFF_RUN_CONFIG)
	@grep -q '^odb = "$(SIGNED)/6_final.odb"' $(SIGNOFF_RUN_CONFIG) || { echo "[signoff] $(SIGNOFF_RUN_CONFIG) does not name $(SIGNED)/6_final.odb" ; exit 1 ; }
	@grep -q '^gds = "$(SIGNED)/6_final_filled.gds"' $(SIGNOFF_RUN_CONFIG) || { echo "[signoff] $(SIGNOFF_RUN_CONFIG) does not name $(SIGNED)/6_final_filled.gds" ; exit 1 ; }
endif

signoff: $(SIGNED)/6_final.gds gds-finish signoff-config
	@mkdir -p build/signoff
	@status=0 ; \
	signoff run $(SIGNOFF_RUN_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT) || status=1 ; \
	$(MAKE) --no-print-directory -k signoff-own NETLIST=$(SIGNED)/6_final.v SIGNED=$(SIGNED) SIGNOFF_IR=$(SIGNOFF_OUT)/ir || status=1 ; \
	$(MAKE) --no-print-directory power-report SIGNED=$(SIGNED) POWER_SIGNOFF=$(SIGNOFF_OUT) || status=1 ; \
	$(MAKE) --no-print-directory views SIGNED=$(SIGNED) VIEWS_SIGNOFF=$(SIGNOFF_OUT) || status=1 ; \
	exit $$status

signoff-own: scan-sim xcheck-sim em-check trunk-check clock-check layer-check
