include = "signoff/gouda_trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/gouda_trk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/gouda_trk/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/gouda_trk/base/6_final_filled.gds"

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

# Lockup latches where chains cross clock trees, named by the stitching script
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches between scan flops of different clock trees, added by flow/scan.tcl"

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

# Board load on the output pads
# The pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns) lie below the 5 pF board load that the specification sets, while their delay tables reach 10 to 30 pF, so the outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tmark/pad", "u_pad_scan_out_*/pad"]
reason = "5 pF board load on every output pad, above the pads' Liberty limits and inside their tables"

# Clock-domain crossings, by the schemes of the specification
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bridge.ack_toggle", "u_core.u_capture.smp_reset_ack_toggle", "u_core.u_capture.wptr_gray", "u_core.u_regs.capture_en", "u_core.u_regs.smp_reset_toggle", "u_core.u_spi.late_toggle", "u_core.u_spi.req_toggle"]
reason = "toggle handshakes, the Gray-coded write pointer and the capture enable, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_first", "u_core.u_spi.req_write", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
to = ["u_core.u_bridge.read_first", "u_core.u_bridge.host_write", "u_core.u_bridge.cmd_addr", "u_core.u_bridge.reg_wdata"]
reason = "SPI request held from its toggle until the acknowledge returns; the bridge loads it after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bridge.ack_rdata"]
to = ["u_core.u_spi.shift_out"]
reason = "read data held from the acknowledge toggle until the next request; the shift register loads it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.tags"]
to = ["u_core.u_sched.frame_epoch_number", "u_core.u_sched.frame_epoch_offset", "u_core.u_sched.frame_has_epoch"]
reason = "a frame's epoch tag is written with the frame and read after the synchronized Gray write pointer shows the frame complete"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.epoch_len"]
to = ["u_core.u_capture.epoch_len_held"]
reason = "EPOCH_LEN can only be written while capture is stopped; the sample domain takes it after the synchronized capture enable rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_rst.meta", "u_core.u_core_rst.release_n", "u_core.u_smp_rst.meta", "u_core.u_smp_rst.release_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync in the core and sample domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.shift_out", "u_core.u_spi.req_wdata", "u_core.u_spi.shift_in", "u_core.u_spi.req_addr", "u_core.u_spi.next_addr", "u_core.u_spi.u_ack_sync.q", "u_core.u_spi.u_ack_sync.meta", "u_core.u_spi.req_write", "u_core.u_spi.req_toggle", "u_core.u_spi.req_first", "u_core.u_spi.late_toggle"]
modes = ["func"]
reason = "spi_sck runs only during a transfer, so the SPI domain takes rst_n directly; the interface requires spi_cs_n high and spi_sck idle while rst_n is low and when it rises, so no SCK edge meets the release"
