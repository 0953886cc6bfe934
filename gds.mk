# Gouda-TRK finished GDS

PYTHON_EXE  ?= python3
GDS_THREADS ?= 4
GDS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_WORK    := build/gds/finish
GDS_TEST    := build/gds/test
# The signed-off database is the main flow's final one; SIGNED=build/flow/results/ihp-sg13g2/gouda_trk/eco finishes the ECO's
SIGNED      ?= build/flow/results/ihp-sg13g2/gouda_trk/base
GDS_INPUTS  := $(SIGNED)/6_final.gds $(SIGNED)/6_final.odb

.PHONY: gds-finish test-gds-finish

# The final database is written in the same step as the streamed GDS
$(SIGNED)/6_final.odb: $(SIGNED)/6_final.gds

# Rebuild when the routed GDS, its database, these scripts or the kit's fill scripts change
$(STAMPS)/gds.hash: $(GDS_INPUTS) FORCE
	$(call stamp,gds,sha256sum $(GDS_INPUTS) $(sort $(wildcard flow/gds/*.py flow/gds/*.sh flow/gds/*.tcl)) \
	  $(GDS_KIT)/scripts/sealring.py $(GDS_KIT)/scripts/filler.py \
	  $(GDS_KIT)/macros/sg13g2_filler_Metal.lym $(GDS_KIT)/macros/sg13g2_filler_TopMetal.lym)

# Seal ring, metal fill and Activ and GatPoly fill
$(SIGNED)/6_final_filled.gds: $(STAMPS)/gds.hash
	@echo "[gds] seal ring and fill on $(SIGNED)/6_final.gds"
	@mkdir -p $(GDS_WORK)
	ODB_FILE=$(SIGNED)/6_final.odb OUTLINE_FILE=$(GDS_WORK)/outline.txt \
	  $(OPENROAD) -no_init -exit flow/gds/outline.tcl > $(GDS_WORK)/outline.log 2>&1 || { tail $(GDS_WORK)/outline.log ; exit 1 ; }
	GDS_WORK=$(GDS_WORK) GDS_THREADS=$(GDS_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	  flow/gds/finish.sh $(SIGNED)/6_final.gds $(GDS_WORK)/outline.txt $@

gds-finish: $(SIGNED)/6_final_filled.gds

# Finish a small case, then show that the check refuses each faulty copy of the result for its own reason
test-gds-finish:
	@echo "[test] finishing step on tests/cases/gds_finish.py"
	@rm -rf $(GDS_TEST) && mkdir -p $(GDS_TEST)
	@$(PYTHON_EXE) tests/cases/gds_finish.py case $(GDS_TEST)
	@GDS_WORK=$(GDS_TEST)/work PYTHON_EXE=$(PYTHON_EXE) \
	  flow/gds/finish.sh $(GDS_TEST)/case.gds $(GDS_TEST)/outline.txt $(GDS_TEST)/case_filled.gds
	@$(PYTHON_EXE) tests/cases/gds_finish.py faults $(GDS_TEST)
	@while IFS='|' read -r fault item ; do \
	  if $(PYTHON_EXE) flow/gds/check_finish.py --input $(GDS_TEST)/case.gds --outline $(GDS_TEST)/outline.txt \
	      --output $(GDS_TEST)/fault_$$fault.gds > $(GDS_TEST)/fault_$$fault.log 2>&1 ; then \
	    echo "[test] FAIL: the check passed fault $$fault" ; exit 1 ; \
	  fi ; \
	  if grep -q "FAIL $$item:" $(GDS_TEST)/fault_$$fault.log ; then \
	    echo "[test] refused $$fault: $$item" ; \
	  else \
	    echo "[test] FAIL: fault $$fault failed without a fault in $$item" ; exit 1 ; \
	  fi ; \
	done < $(GDS_TEST)/faults.txt
	@echo "[test] PASS: the finished GDS check refused every faulty copy"
