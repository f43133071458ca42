# ----------------------------------------------------------------------
# orx_chip.toml  Sign-off configuration of the receiver chip
# ----------------------------------------------------------------------
include = "signoff/orx_chip.limits.toml"
design  = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/orx_chip/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/orx_chip/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/orx_chip/$variant/6_final_sealed.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Power workload: the sustained run's search window
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "search_start_ns"
to_ns    = "search_end_ns"

# ----------------------------------------------------------------------
# Corners: the pad cells' Liberty beside the kit's cells
# ----------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted at once and released through the two-flop reset synchronizer of its domain; rst_core_n also resets the sample domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only with the shift clock stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_intake.u_smp_reset.stage", "u_core.u_ring_reset_sync.stage"]
reason = "the reset state of the sample and ring domains reaches the core as a level through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_intake.u_fifo.wr_gray", "u_core.u_intake.u_fifo.rd_gray"]
reason = "sample FIFO pointers in Gray code, one bit changing per step, through four-flop and two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_intake.u_fifo.g_entry[*].data"]
reason = "the entry and the write pointer are written at the same smp_clk edge, and the four-flop pointer chain lets the core read the word at about the fifth core edge after it (about 34 ns, less than one 40 ns sample period). The crossing is safe because that delay is far longer than the 8 ns bound on the entry paths"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.update_toggle", "u_core.u_ring.bist_toggle"]
reason = "ring update and BIST command toggles, each through a three-flop synchronizer into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.held"]
reason = "the core copies held into its pending settings at the first sight of a change of the three-flop synchronized update toggle, and copies again if the toggle has changed at the check four cycles later. A packet start takes the pending settings only once that check is over. rst_ring_n clears held asynchronously, without the toggle, and its own flag crosses in two flops and reaches the core within three core cycles, inside that window. The core then loads the defaults into the pending settings and ends the check, so no packet runs with a copy that the ring reset may have been clearing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_intake.overflow_flag", "u_core.u_mbist.done", "u_core.u_mbist.fail",
          "u_core.u_search.best_idx", "u_core.u_seq.block_busy", "u_core.u_seq.block_worst",
          "u_core.u_seq.cand_worst", "u_core.u_seq.search_busy", "u_core.u_seq.sticky_abort",
          "u_core.u_seq.sticky_dropped", "u_core.u_seq.sticky_overflow", "u_core.u_seq.sticky_overrun"]
reason = "status bits, each through its own two-flop synchronizer into ring_clk; a field that changes during a capture may read partly old and partly new, as the interface states"

# ----------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains, lockup latches and the scan_out compactor are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock-tree branch"

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["pad_out_*/pad", "pad_bist_*/pad", "pad_scan_out_*/pad", "pad_ring_out/pad"]
reason = "the output pads' Liberty capacitance limits lie below the 10 pF board load, which their delay tables cover"
