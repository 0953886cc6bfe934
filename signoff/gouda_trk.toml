include = "signoff/gouda_trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/gouda_trk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/gouda_trk/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/gouda_trk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gouda_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gouda_trk_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

# Kit corners, with the pad cells' views beside the core cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load on every output pad, as the SDC sets it
[[timing.port]]
name = "spi_miso"
load_ff = 5000

[[timing.port]]
name = "irq"
load_ff = 5000

[[timing.port]]
name = "tmark"
load_ff = 5000

[[timing.port]]
name = "scan_out*"
load_ff = 5000
