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
	$(call stamp,place,sha256sum $(STAMPS)/floorplan.hash flow/setup.tcl flow/scan.tcl flow/place.tcl flow/layer_rc.tcl ; sed '/^# Clock tree/q' flow/config.mk)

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
	$(call stamp,route,sha256sum $(STAMPS)/cts.hash flow/route.tcl ; sed '/^# Finishing/q' flow/config.mk)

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

# Timing ECO on the routed database, against its extracted wires: placement rounds in modes func and shift (flow/eco.tcl), routing of the touched nets with all others held (flow/eco_freeze.py, flow/eco_route.tcl), the splice into the placed database (flow/eco_splice.py, flow/eco_finish.tcl), then the final database and GDS of that variant
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/gouda_trk/eco
ECO_RUN      = $(ORFS_TREE) FLOW_VARIANT=eco run
# Capacitance of the extracted wires at the slow and fast corners, as sign-off scales it (the C_UNIT of its corner SPEF files)
export ECO_CAP_SLOW := 1.12
export ECO_CAP_FAST := 0.88
# Setup repair of the func round: exact (flow/eco_setup.tcl, each edit judged in the view of the extracted wires) or
# resizer (repair_design and repair_timing, which judge the placement estimate; runs eco-1 to eco-4)
export ECO_REPAIR ?= exact

$(STAMPS)/eco_extract.hash: $(RESULTS)/6_final.gds FORCE
	$(call stamp,eco_extract,sha256sum $(STAMPS)/final.hash flow/eco_extract.tcl flow/spef_scale.py ; echo $(ECO_CAP_SLOW) $(ECO_CAP_FAST))

$(ECO_RESULTS)/5_route_base.spef: $(STAMPS)/eco_extract.hash
	@echo "[flow] extraction of the routed database"
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	$(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	python3 flow/spef_scale.py $(ECO_RESULTS)/5_route_base.spef $(ECO_RESULTS)/5_route_base_slow.spef $(ECO_CAP_SLOW)
	python3 flow/spef_scale.py $(ECO_RESULTS)/5_route_base.spef $(ECO_RESULTS)/5_route_base_fast.spef $(ECO_CAP_FAST)

$(STAMPS)/eco_func.hash: $(ECO_RESULTS)/5_route_base.spef FORCE
	$(call stamp,eco_func,sha256sum $(STAMPS)/eco_extract.hash flow/eco.tcl flow/eco_setup.tcl flow/skew.tcl flow/spef_drop.py flow/spef_scale.py ; echo $(ECO_CAP_SLOW) $(ECO_CAP_FAST) $(ECO_REPAIR))

$(ECO_RESULTS)/5_eco_func.odb: $(STAMPS)/eco_func.hash
	@echo "[flow] timing ECO, placement round in mode func"
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_func ECO_ROUND=func

# Mode shift reads the extracted wires of the nets that the func round left alone
$(STAMPS)/eco_shift.hash: $(ECO_RESULTS)/5_eco_func.odb FORCE
	$(call stamp,eco_shift,sha256sum $(STAMPS)/eco_func.hash flow/eco.tcl flow/spef_drop.py flow/spef_scale.py constraints/gouda_trk_shift.sdc)

$(ECO_RESULTS)/5_eco_placed.odb: $(STAMPS)/eco_shift.hash
	@echo "[flow] timing ECO, placement round in mode shift (hold)"
	python3 flow/spef_drop.py $(ECO_RESULTS)/5_route_base.spef $(ECO_RESULTS)/5_eco_func.touched $(ECO_RESULTS)/5_eco_func.spef
	python3 flow/spef_scale.py $(ECO_RESULTS)/5_eco_func.spef $(ECO_RESULTS)/5_eco_func_slow.spef $(ECO_CAP_SLOW)
	python3 flow/spef_scale.py $(ECO_RESULTS)/5_eco_func.spef $(ECO_RESULTS)/5_eco_func_fast.spef $(ECO_CAP_FAST)
	cp constraints/gouda_trk_shift.sdc $(ECO_RESULTS)/5_route_shift.sdc
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_shift ECO_ROUND=shift

# Routing of the touched nets around the held ones, in three rounds, then the splice into the placed database.
# Global routing runs once, incrementally. Each round holds every net that is neither touched nor released as fixed
# wires and routes the rest afresh. Held nets that the router names in a violation it could not clear in one round are
# released for the next (flow/eco_release.py: status 0 clean, 10 nets released, 20 nothing left to release); a clean
# round is carried on as it is. Only a clean round repairs antennas.
# The first rounds stop once the router stalls: in the first try of this scheme the count fell from 7,349 to 1,363 in
# eight passes and only to 1,296 in the next eight. The last round runs longer.
ECO_DRT_PASSES := 8
ECO_DRT_LAST   := 20

$(STAMPS)/eco_grt.hash: $(ECO_RESULTS)/5_eco_placed.odb FORCE
	$(call stamp,eco_grt,sha256sum $(STAMPS)/eco_shift.hash flow/eco_grt.tcl)

$(ECO_RESULTS)/5_eco_grt.odb: $(STAMPS)/eco_grt.hash
	@echo "[flow] timing ECO, global routing of the touched nets"
	$(ECO_RUN) RUN_SCRIPT=flow/eco_grt.tcl RUN_LOG_NAME_STEM=5_eco_grt

# One routing round: $(1) round, $(2) passes, $(3) 1 for the last round, $(4) the previous round's report, if any.
# Held nets with a wire within ECO_RELEASE_MARGIN_UM of a violation in that report are released by place: a held net
# that blocks the way to a pin shows up only as the short to the supply that the router chose instead (run eco-2:
# 167 of 228 violations left).
ECO_RELEASE_MARGIN_UM := 1
# Held nets within this margin of a cell that the ECO added, resized or moved are released in every round (flow/eco_freeze.py)
ECO_RELEASE_PIN_MARGIN_UM := 0.5
define eco_round
	ECO_IN=$(ECO_RESULTS)/5_eco_grt.odb ECO_TOUCHED=$(ECO_RESULTS)/5_eco_placed.touched ECO_RELEASE=$(ECO_RESULTS)/5_eco_release_$(1).txt \
	  ECO_RELEASE_NEAR=$(4) ECO_RELEASE_MARGIN_UM=$(ECO_RELEASE_MARGIN_UM) ECO_RELEASE_PIN_MARGIN_UM=$(ECO_RELEASE_PIN_MARGIN_UM) ECO_CHANGED_CELLS=$(ECO_RESULTS)/5_eco_placed.cells \
	  ECO_OUT=$(ECO_RESULTS)/5_eco_frozen_$(1).odb $(OPENROAD) -python -exit flow/eco_freeze.py
	ECO_FROZEN_NAME=5_eco_frozen_$(1).odb ECO_ROUTED_NAME=5_eco_routed_$(1).odb ECO_LAST_ROUND=$(3) ECO_DRT_ITERATIONS=$(2) \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$(1)
	cp $(WORK)/reports/ihp-sg13g2/gouda_trk/eco/5_eco_route_drc.rpt $(ECO_RESULTS)/5_eco_route_drc_$(1).rpt
endef

# A later round: release what blocked the round before, or carry a clean round on
define eco_next_round
	cp $(ECO_RESULTS)/5_eco_release_$(4).txt $(ECO_RESULTS)/5_eco_release_$(1).txt
	@status=0 ; python3 flow/eco_release.py $(ECO_RESULTS)/5_eco_route_drc_$(4).rpt $(ECO_RESULTS)/5_eco_placed.touched \
	  $(ECO_RESULTS)/5_eco_release_$(1).txt $(ECO_RESULTS)/5_eco_frozen_$(4).odb.pins || status=$$? ; \
	if [ $$status -ne 0 ] && [ $$status -ne 10 ] && [ $$status -ne 20 ] ; then exit 1 ; fi ; \
	if [ $$status -eq 0 ] ; then \
	  echo "[flow] round $(4) is clean and carries on as round $(1)" ; \
	  cp $(ECO_RESULTS)/5_eco_routed_$(4).odb $(ECO_RESULTS)/5_eco_routed_$(1).odb ; \
	  cp $(ECO_RESULTS)/5_eco_route_drc_$(4).rpt $(ECO_RESULTS)/5_eco_route_drc_$(1).rpt ; \
	  cp $(ECO_RESULTS)/5_eco_frozen_$(4).odb.pins $(ECO_RESULTS)/5_eco_frozen_$(1).odb.pins ; \
	else \
	  $(MAKE) --no-print-directory eco-round ECO_ROUND_N=$(1) ECO_ROUND_PASSES=$(2) ECO_ROUND_LAST=$(3) \
	    ECO_ROUND_NEAR=$(ECO_RESULTS)/5_eco_route_drc_$(4).rpt || exit 1 ; \
	fi
endef

.PHONY: eco-round
eco-round:
	@echo "[flow] timing ECO, detailed routing round $(ECO_ROUND_N)"
	$(call eco_round,$(ECO_ROUND_N),$(ECO_ROUND_PASSES),$(ECO_ROUND_LAST),$(ECO_ROUND_NEAR))

$(STAMPS)/eco_route1.hash: $(ECO_RESULTS)/5_eco_grt.odb FORCE
	$(call stamp,eco_route1,sha256sum $(STAMPS)/eco_grt.hash flow/eco_freeze.py flow/eco_route.tcl ; echo $(ECO_DRT_PASSES) $(ECO_RELEASE_PIN_MARGIN_UM))

$(ECO_RESULTS)/5_eco_routed_1.odb: $(STAMPS)/eco_route1.hash
	@echo "[flow] timing ECO, detailed routing round 1"
	: > $(ECO_RESULTS)/5_eco_release_1.txt
	$(call eco_round,1,$(ECO_DRT_PASSES),0,)

$(STAMPS)/eco_route2.hash: $(ECO_RESULTS)/5_eco_routed_1.odb FORCE
	$(call stamp,eco_route2,sha256sum $(STAMPS)/eco_route1.hash flow/eco_release.py ; echo $(ECO_RELEASE_MARGIN_UM))

$(ECO_RESULTS)/5_eco_routed_2.odb: $(STAMPS)/eco_route2.hash
	$(call eco_next_round,2,$(ECO_DRT_PASSES),0,1)

$(STAMPS)/eco_route3.hash: $(ECO_RESULTS)/5_eco_routed_2.odb FORCE
	$(call stamp,eco_route3,sha256sum $(STAMPS)/eco_route2.hash ; echo $(ECO_DRT_LAST))

# No round repairs antennas unless it ends clean: the repair's detailed route loads the round's own wires, which took
# the count from 228 to 866 and lost a net in run eco-2, and from 459 to 894 in its first pass in run eco-3.
$(ECO_RESULTS)/5_eco_routed_3.odb: $(STAMPS)/eco_route3.hash
	$(call eco_next_round,3,$(ECO_DRT_LAST),0,2)

# The ECO's routing: reroute (default) routes every signal net again on the ECO's placement with the main flow's steps
# (flow/eco_reroute.tcl, then the variant's detailed routing, antenna repair and fill); rounds routes the touched nets
# around the held ones (the rounds above, then the splice). On run full-7's ECO the rounds ended at 5 to 40 markers.
ECO_ROUTE ?= reroute
# Guides of the reroute (flow/eco_reroute.tcl): keep, the main flow's for every net the ECO left alone, or fresh
export ECO_GUIDES ?= keep
ifeq ($(ECO_ROUTE),rounds)
$(ECO_RESULTS)/5_eco_routed.odb: $(ECO_RESULTS)/5_eco_routed_3.odb
	cp $(ECO_RESULTS)/5_eco_routed_3.odb $@

$(STAMPS)/eco_finish.hash: $(ECO_RESULTS)/5_eco_routed.odb FORCE
	$(call stamp,eco_finish,sha256sum $(STAMPS)/eco_route3.hash flow/eco_splice.py flow/eco_finish.tcl flow/spef_scale.py)

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_finish.hash
	@echo "[flow] timing ECO, splice and fill"
	ECO_PLACED=$(ECO_RESULTS)/5_eco_placed.odb ECO_ROUTED=$(ECO_RESULTS)/5_eco_routed.odb ECO_TOUCHED=$(ECO_RESULTS)/5_eco_placed.touched \
	  ECO_OUT=$(ECO_RESULTS)/5_eco_spliced.odb $(OPENROAD) -python -exit flow/eco_splice.py
	$(ECO_RUN) RUN_SCRIPT=flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_eco_finish

else
$(STAMPS)/eco_reroute.hash: $(ECO_RESULTS)/5_eco_grt.odb FORCE
	$(call stamp,eco_reroute,sha256sum $(STAMPS)/eco_grt.hash flow/eco_reroute.tcl ; sed '/^# Finishing/q' flow/config.mk ; echo $(ECO_GUIDES))

$(ECO_RESULTS)/5_1_grt.odb: $(STAMPS)/eco_reroute.hash
	@echo "[flow] timing ECO, every signal wire removed, guides: $(ECO_GUIDES)"
	$(ECO_RUN) RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_eco_reroute

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_grt.odb
	@echo "[flow] timing ECO, detailed routing of every net"
	$(ORFS_TREE) FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	@echo "[flow] final database and GDS after the ECO"
	$(ORFS_TREE) FLOW_VARIANT=eco do-finish do-gds

eco: $(ECO_RESULTS)/6_final.gds

# Floorplan targets
check-floorplan: $(RESULTS)/3_place.odb
	@echo "[check] floorplan targets on the placed database"
	RESULTS_DIR=$(RESULTS) FLOW_CONFIG=flow/config.mk $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Show that the floorplan check fails on wrong settings, for the right reasons
test-check-floorplan: $(RESULTS)/3_place.odb
	@echo "[test] floorplan check on tests/cases/bad_floorplan.mk, which must fail"
	@if RESULTS_DIR=$(RESULTS) FLOW_CONFIG=tests/cases/bad_floorplan.mk \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/bad_floorplan.log 2>&1 ; then \
	  echo "[test] FAIL: the check passed wrong settings" ; exit 1 ; \
	fi
	@for item in "utilization setting" "keep-out setting" "routing layers" "square core setting" "keep-out:" ; do \
	  if grep -q "FAIL $$item" $(WORK)/bad_floorplan.log ; then \
	    echo "[test] refused: $$item" ; \
	  else \
	    echo "[test] FAIL: no fault reported for $$item" ; exit 1 ; \
	  fi ; \
	done
	@echo "[test] PASS: the check refused wrong settings"

clean-flow:
	rm -rf $(WORK)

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
	$(MAKE) --no-print-directory views SIGNED=$(SIGNED) VIEWS_SIGNOFF=$(SIGNOFF_OUT) || status=1 ; \
	exit $$status

signoff-own: scan-sim xcheck-sim em-check trunk-check clock-check layer-check

# The ECO's splice on the routed database of the base run: wires removed from 302 nets come back operation for operation,
# and the freeze and splice scripts refuse each faulty input for its own reason. Outside CI: it needs a routed database.
ECO_TEST := build/eco_test
.PHONY: test-eco-splice
test-eco-splice: $(RESULTS)/6_final.gds
	@rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)
	@CASE=make DB=$(RESULTS)/5_route.odb OUT=$(ECO_TEST) $(OPENROAD) -python -exit tests/cases/eco_splice.py > $(ECO_TEST)/make.log 2>&1 || { tail $(ECO_TEST)/make.log ; exit 1 ; }
	@ECO_PLACED=$(ECO_TEST)/placed.odb ECO_ROUTED=$(RESULTS)/5_route.odb ECO_TOUCHED=$(ECO_TEST)/touched.txt ECO_OUT=$(ECO_TEST)/spliced.odb \
	  $(OPENROAD) -python -exit flow/eco_splice.py > $(ECO_TEST)/splice.log 2>&1 || { tail $(ECO_TEST)/splice.log ; exit 1 ; }
	@CASE=compare DB=$(RESULTS)/5_route.odb OUT=$(ECO_TEST) $(OPENROAD) -python -exit tests/cases/eco_splice.py 2>&1 | grep "\[case\]"
	@for fault in "routed_bad|was not routed|ECO_ROUTED=$(ECO_TEST)/routed_bad.odb ECO_TOUCHED=$(ECO_TEST)/touched.txt flow/eco_splice.py" \
	              "touched_bad|already has wires|ECO_ROUTED=$(RESULTS)/5_route.odb ECO_TOUCHED=$(ECO_TEST)/touched_bad.txt flow/eco_splice.py" \
	              "freeze_bad|still has wires|ECO_IN=$(ECO_TEST)/placed.odb ECO_TOUCHED=$(ECO_TEST)/touched_bad.txt flow/eco_freeze.py" ; do \
	  name=$${fault%%|*} ; rest=$${fault#*|} ; reason=$${rest%%|*} ; run=$${rest#*|} ; \
	  if env ECO_PLACED=$(ECO_TEST)/placed.odb ECO_OUT=$(ECO_TEST)/$$name.odb $${run% *} $(OPENROAD) -python -exit $${run##* } > $(ECO_TEST)/$$name.log 2>&1 ; then \
	    echo "[test] FAIL: $$name passed" ; exit 1 ; \
	  fi ; \
	  if grep -q "ERROR.*$$reason" $(ECO_TEST)/$$name.log ; then echo "[test] refused $$name: $$reason" ; \
	  else echo "[test] FAIL: $$name failed without '$$reason'" ; exit 1 ; fi ; \
	done
	@echo "[test] PASS: splice and freeze"
