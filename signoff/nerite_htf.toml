include = "signoff/nerite_htf.limits.toml"
design = "designs/$design.json"

# The bench of the cluster rule of the statement of work runs apart
# (design = "nerite_htf_wide"), because it fails on the bounded rule of the
# design review (DR-16), and a failing run would stop coverage and mutants.
[vars]
design = "nerite_htf"

[files]
synth = "build/nerite_htf/1_synth.v"
odb = "build/nerite_htf/6_final.odb"
gds = "build/nerite_htf/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The kit's Liberty gives A_DOUT a max_capacitance in farads on a picofarad
# scale. The Makefile writes corrected run-time copies.
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened tile, views from its own run
[[macro]]
name = "htf_tile"
lef = "build/handoff/htf_tile/htf_tile.lef"
gds = "build/handoff/htf_tile/6_final.gds"
lib = { slow = "build/handoff/htf_tile/htf_tile_slow.lib", typical = "build/handoff/htf_tile/htf_tile_typ.lib", fast = "build/handoff/htf_tile/htf_tile_fast.lib" }
report = "build/signoff/htf_tile/report.json"

# DRC: the kit's main rules, without its extra rules, as a release run of
# over 10,000 cells takes them. With the extra rules the top's flat GDS
# (13.7 mm2 of core) did not finish: one extra deck was still running when
# the command's 180-minute limit stopped it, after three hours (run R10).
[decks]
extra_rules = false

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
sdc = ["flow/constraints/nerite_htf.func.sdc", "flow/constraints/nerite_htf.func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nerite_htf.shift.sdc"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["trg_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["trg_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins drive the flops directly under test"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold", "u_cdc.status_hold"]
reason = "hold registers that load only between copies, captured under the synchronized toggle"
