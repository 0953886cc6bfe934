# Gouda-TRK finished GDS

PYTHON_EXE  ?= python3
GDS_THREADS ?= 4
GDS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_WORK    := build/gds/finish
# The signed-off database is the main flow's final one; SIGNED=build/flow/results/ihp-sg13g2/gouda_trk/eco finishes the ECO's
SIGNED      ?= build/flow/results/ihp-sg13g2/gouda_trk/base
GDS_INPUTS  := $(SIGNED)/6_final.gds $(SIGNED)/6_final.odb

.PHONY: gds-finish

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
