include = "signoff/htf_tile.limits.toml"
design = "designs/$design.json"

# The bench of the cluster rule of the statement of work runs apart
# (design = "htf_tile_wide"), because it fails on the bounded rule of the
# design review (DR-16), and a failing run would stop coverage and mutants.
[vars]
design = "htf_tile"

[files]
synth = "build/htf_tile/1_synth.v"
odb = "build/htf_tile/6_final.odb"
gds = "build/htf_tile/6_final.gds"

# The tile alone on its own ports
# The top sends win_end only for frames with the tile's data, so a frame
# without hits reaches the tile only in this bench.
[[extra_bench]]
top = "htf_tile_tb"
files = ["tb/htf_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# The readout rings sit in the rest of the design, which the bench simulates around the tile.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The kit's Liberty gives A_DOUT a max_capacitance in farads on a picofarad
# scale. The Makefile writes corrected run-time copies.
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Power from the 30% workload, over its frames only
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# Scan
# Muxed-D scan flops replace every flop at the floorplan, and the chains are
# stitched by placement after global placement. The RTL declares the scan
# ports and ties scan_out low; the clock gates take scan_en as their test
# enable. Functional comparisons hold scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/htf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/htf_tile.shift.sdc"]

# Port budgets
# Every tile port is registered on both sides of the edge, and the top's
# flop and wire take 60% of the period (physical design guide).
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
