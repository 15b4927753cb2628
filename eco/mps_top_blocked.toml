# Searcher top level, release 1.2: the blocked-move ECO on release 1.1's top
include = "signoff/mps_top.limits.toml"
design = "eco/mps_top.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mps_top/blocked/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mps_top/blocked/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mps_top/blocked/6_final.gds"

# Release 1.1's routed top is the start. The two fill cells that the ECO
# takes out for its cells are not listed under except: the placement
# comparison leaves fill out, and names listed there that match no change
# fail the check.
[frozen]
start = "build/flow/results/ihp-sg13g2/mps_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Two cells, nothing moved, and the seven nets whose pins change
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# inside the slices
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mps_slice"
lef = "build/flow/results/ihp-sg13g2/mps_slice/base/mps_slice.lef"
gds = "build/flow/results/ihp-sg13g2/mps_slice/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/mps_slice/base/mps_slice_slow.lib", typical = "build/flow/results/ihp-sg13g2/mps_slice/base/mps_slice_typ.lib", fast = "build/flow/results/ihp-sg13g2/mps_slice/base/mps_slice_fast.lib" }
report = "build/signoff/mps_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mps_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops but the reset synchronizers for scan flops and stitches chains 16 to 19; the RTL ties their outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage mps_reset_sync on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester's resets reach the registers directly; they are held inactive while the chains shift"

# Scan ports: the tester gets 40% of the period on each side
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# In shift the functional ports keep their functional budgets
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
