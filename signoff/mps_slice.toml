# Antenna slice, hardened partition
include = "signoff/mps_slice.limits.toml"
design = "designs/mps_slice.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mps_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mps_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mps_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The slice is tested where it stands, in the top's bench, which needs the
# top's own SRAM models too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mps_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset release registers for a scan flop and stitches four chains; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_count_gray*", "*wr_running*"]
reason = "Gray-coded chip count and the sample domain's running flag, each into a two-stage mps_sync on clk_core"


# Port budgets of the partition's own: every port is registered inside the
# slice and at the top, so the top's side of each path gets 60% of the period.
[[timing.port]]
name = "ctl_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "smp_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "rst_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "res_*"
output_pct = [0.0, 60.0]

[[timing.port]]
name = "sts_*"
output_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 60.0]
