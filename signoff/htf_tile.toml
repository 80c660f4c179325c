include = "signoff/htf_tile.limits.toml"
design = "designs/htf_tile.json"

[files]
synth = "build/htf_tile/1_synth.v"
odb = "build/htf_tile/6_final.odb"
gds = "build/htf_tile/6_final.gds"

# The readout rings sit in the rest of the design, which the bench simulates around the tile.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power from the 30% workload, over its frames only
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"
