include = "signoff/nerite_htf.limits.toml"
design = "designs/nerite_htf.json"

[files]
synth = "build/nerite_htf/1_synth.v"
odb = "build/nerite_htf/6_final.odb"
gds = "build/nerite_htf/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power from the 30% workload, over its frames only
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"
