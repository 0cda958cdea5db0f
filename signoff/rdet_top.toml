# steenbok-rdet top level
include = "signoff/rdet_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/synth.v"
odb = "build/flow/top/eco.odb"
gds = "build/flow/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdet_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdet_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rdet_top_mbist.sdc"]

# Scan is stitched after placement on ports that the RTL declares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rdet_part"
lef = "build/flow/part/views/rdet_part.lef"
gds = "build/flow/part/final.gds"
lib = { slow = "build/flow/part/views/rdet_part_slow.lib", typical = "build/flow/part/views/rdet_part_typ.lib", fast = "build/flow/part/views/rdet_part_fast.lib" }

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) inserted by the flow where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"
