include = "signoff/marlstone.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/marlstone/out/synth.v"
odb = "build/marlstone/out/final.odb"
gds = "build/marlstone/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marlstone_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marlstone_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/marlstone_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "engine"
lef = "build/engine/out/engine.lef"
gds = "build/engine/out/final.gds"
lib = { slow = "build/engine/out/engine_slow.lib", typical = "build/engine/out/engine_typ.lib", fast = "build/engine/out/engine_fast.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are stitched into each chain after global placement"

# JTAG inputs into the TAP's tck domain
[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
reason = "an outside pin, asynchronous to clk"
