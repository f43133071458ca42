# ----------------------------------------------------------------------
# orx_chip.toml  Sign-off configuration of the receiver chip
# ----------------------------------------------------------------------
include = "signoff/orx_chip.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/orx_chip/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/orx_chip/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/orx_chip/base/6_final.gds"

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
