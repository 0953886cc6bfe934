# Gouda-TRK verification targets

SIGNOFF_CONFIG := signoff/gouda_trk.toml
SIGNOFF_CORES  ?= 8
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_MODELS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module gouda_trk \
  $(sort $(wildcard rtl/*.sv)) $(LINT_MODELS)

.PHONY: lint model-test bench mutants early ci

# Elaborate the chip at every accepted lane count, and show that five lanes are refused
lint:
	@for lanes in 2 3 4 ; do \
	  echo "[lint] gouda_trk at LANES=$$lanes" ; \
	  $(LINT) -GLANES=$$lanes || exit 1 ; \
	done
	@echo "[lint] gouda_trk at LANES=5, which the page size must refuse"
	@if $(LINT) -GLANES=5 2>&1 | grep -q "page_too_small_for_lanes" ; then \
	  echo "[lint] five lanes refused by the page size check" ; \
	else \
	  echo "[lint] FAIL: five lanes were not refused by the page size check" ; exit 1 ; \
	fi

model-test:
	python3 model/gouda_model.py selftest --quick

# Run the chip testbench and measure its line and branch coverage
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci: lint model-test bench mutants place test-check-floorplan early
