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

.PHONY: lint model-test close-proof test-close-proof bench bench-records mutants early ci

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

# Prove the window close's registered compare equal to the frozen RTL's, from reset on, by induction
FROZEN_RTL  := 782df83
CLOSE_PROOF := build/formal/close_retime
define close_proof
	@rm -rf $(1) && mkdir -p $(1)
	@echo "[formal] frozen correlator and window close from $(FROZEN_RTL)"
	git show $(FROZEN_RTL):rtl/correlator.sv | sed 's/^module correlator /module correlator_frozen /' > $(1)/correlator_frozen.sv
	git show $(FROZEN_RTL):rtl/window_close.sv | sed 's/^module window_close /module window_close_frozen /' > $(1)/window_close_frozen.sv
	@grep -q '^module correlator_frozen ' $(1)/correlator_frozen.sv && grep -q '^module window_close_frozen ' $(1)/window_close_frozen.sv
	cp rtl/correlator.sv $(1)/correlator.sv
	$(2) rtl/window_close.sv > $(1)/window_close.sv
	cp tests/formal/close_retime.sv tests/formal/close_retime.sby $(1)/
endef

close-proof:
	$(call close_proof,$(CLOSE_PROOF),cat)
	cd $(CLOSE_PROOF) && timeout 600 sby -f close_retime.sby > sby.log 2>&1 ; tail -3 sby.log
	@grep -q 'DONE (PASS' $(CLOSE_PROOF)/close_retime/status 2>/dev/null || grep -q 'DONE (PASS' $(CLOSE_PROOF)/sby.log || { echo "[formal] FAIL: the proof did not pass" ; exit 1 ; }
	@echo "[formal] window close compare retiming proven equal"

# Show the proof failing on a compare that is off by one
test-close-proof:
	$(call close_proof,$(CLOSE_PROOF)_bad,sed 's/: prompt_next\[7:0\] < limit;/: prompt_next[7:0] <= limit;/')
	@! cmp -s rtl/window_close.sv $(CLOSE_PROOF)_bad/window_close.sv || { echo "[formal] FAIL: the bad compare was not made" ; exit 1 ; }
	cd $(CLOSE_PROOF)_bad && timeout 600 sby -f close_retime.sby > sby.log 2>&1 ; tail -3 sby.log
	@grep -q 'DONE (FAIL' $(CLOSE_PROOF)_bad/sby.log || { echo "[formal] FAIL: the proof passed on a wrong compare" ; exit 1 ; }
	@echo "[formal] the proof refused a compare off by one"

# Run the chip testbench and measure its line and branch coverage
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench

# Build the chip testbench at four lanes and at the default two, and run the record queue, frame count
# and carrier error tests
BENCH_RECORDS ?= build/bench_records

bench-records:
	tb/run_records.sh $(BENCH_RECORDS) $(LINT_MODELS)

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci: lint model-test close-proof test-close-proof bench bench-records mutants place test-check-floorplan early
