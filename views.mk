# Gouda-TRK hand-off views

VIEWS         := build/views
VIEWS_THREADS ?= 2
# Sign-off's output folder for $(SIGNED), whose extraction gives the SPEF of each corner
VIEWS_SIGNOFF  = $(SIGNOFF_OUT)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC     := gouda_trk_func gouda_trk_func_common gouda_trk_shift gouda_trk_ports
VIEWS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAMS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_RUN      = $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA     ?= $(shell command -v sta)

# Cell views of each corner, as sign-off reads them (the SRAMs' fast views are at -55 C)
views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(VIEWS_SRAMS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_$(3).lib)
VIEWS_LIBS_slow_1p08V_125C := $(call views_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ_1p20V_25C   := $(call views_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast_1p32V_m40C := $(call views_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

.PHONY: views

views:
	@echo "[views] hand-off views of $(SIGNED), parasitics from $(VIEWS_SIGNOFF)"
	@for file in $(SIGNED)/6_final.odb $(SIGNED)/6_final_filled.gds $(VIEWS_SIGNOFF)/report.json \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef) $(foreach name,$(VIEWS_SDC),constraints/$(name).sdc) ; do \
	  if [ ! -f $$file ] ; then echo "[views] FAIL missing $$file" ; exit 1 ; fi ; \
	done

	@echo "[views] parasitics only from a run that signed this database, GDS and mode constraints"
	python3 scripts/views/check_signed.py $(VIEWS_SIGNOFF)/report.json $(SIGNED)/6_final.odb $(SIGNED)/6_final_filled.gds \
	  constraints/gouda_trk_func.sdc constraints/gouda_trk_shift.sdc

	@echo "[views] signed GDS, parasitics and constraints"
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/constraints $(VIEWS)/logs
	cp $(SIGNED)/6_final_filled.gds $(VIEWS)/gouda_trk.gds
	for corner in $(VIEWS_CORNERS) ; do cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/gouda_trk_$$corner.spef || exit 1 ; done
	cp $(foreach name,$(VIEWS_SDC),constraints/$(name).sdc) $(VIEWS)/constraints/

	@echo "[views] netlist and abstract"
	ODB=$(SIGNED)/6_final.odb OUT=$(VIEWS)/gouda_trk.v $(VIEWS_RUN) scripts/views/netlist.tcl > $(VIEWS)/logs/netlist.log 2>&1 \
	  || { tail -5 $(VIEWS)/logs/netlist.log ; exit 1 ; }
	ODB=$(SIGNED)/6_final.odb OUT=$(VIEWS)/gouda_trk.lef $(VIEWS_RUN) scripts/views/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/logs/abstract.log ; exit 1 ; }

	@$(foreach corner,$(VIEWS_CORNERS), \
	  echo "[views] timing model at $(corner)" ; \
	  ( cd $(VIEWS) && NETLIST=gouda_trk.v LIBS="$(VIEWS_LIBS_$(corner))" SPEF=gouda_trk_$(corner).spef SDC=constraints/gouda_trk_func.sdc \
	    CORNER=$(corner) OUT=gouda_trk_func_$(corner).lib $(VIEWS_STA) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(CURDIR)/scripts/views/timing_model.tcl \
	    > logs/timing_model_$(corner).log 2>&1 ) || { grep "\[views\]" $(VIEWS)/logs/timing_model_$(corner).log ; exit 1 ; } ; \
	  grep "\[views\]" $(VIEWS)/logs/timing_model_$(corner).log ; )

	@echo "[views] timing at the pins from the models"
	python3 scripts/views/model_summary.py $(VIEWS)/gouda_trk_func_pins.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/gouda_trk_func_$(corner).lib) \
	  > $(VIEWS)/logs/model_summary.log || { cat $(VIEWS)/logs/model_summary.log ; exit 1 ; }

	@echo "[views] abstract, models and netlist read back in OpenROAD"
	@TECH_LEF=$(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef VIEWS=$(VIEWS) $(VIEWS_RUN) scripts/views/read_back.tcl > $(VIEWS)/logs/read_back.log 2>&1 ; \
	  status=$$? ; grep -E "\[views\]|Error" $(VIEWS)/logs/read_back.log ; exit $$status
	@echo "[views] GDS read back in KLayout"
	@$(PYTHON_EXE) scripts/views/read_gds.py $(VIEWS)/gouda_trk.gds gouda_trk $(VIEWS)/gouda_trk.lef > $(VIEWS)/logs/read_gds.log 2>&1 ; \
	  status=$$? ; cat $(VIEWS)/logs/read_gds.log ; exit $$status
	@echo "[views] written:" ; ls -l $(VIEWS) $(VIEWS)/constraints

# Pad and keep-out tables of doc/integration.rst, from the signed database
TABLES_RUN    ?= local
TABLES_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: integration-tables

integration-tables:
	@echo "[tables] pads and keep-out of $(SIGNED)/6_final.odb"
	@ODB=$(SIGNED)/6_final.odb RUN="$(TABLES_RUN)" COMMIT="$(TABLES_COMMIT)" PADS=doc/integration_pads.inc KEEPOUT=doc/integration_keepout.inc \
	  $(VIEWS_RUN) scripts/views/integration_tables.tcl > build/integration_tables.log 2>&1 ; \
	  status=$$? ; grep -E "\[tables\]|Error" build/integration_tables.log ; exit $$status
