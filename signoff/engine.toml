include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/out/synth.v"
odb = "build/engine/out/final.odb"
gds = "build/engine/out/final.gds"

# Both sides of every engine port are registered, and the top's register stage
# beside the engine takes 60% of the period, so the partition keeps 40%
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine_bist.sdc"]

# The kit's core with a read bit that the bench can hold, so that a march can fail
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's reorder buffer, simulated in the block testbench around the engine
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Five 6-bit LLRs fill bits 29 to 0 of an LLR word
[[allow]]
what = "constant_output"
names = ["llr_data[30]", "llr_data[31]"]
reason = "a word holds five 6-bit LLRs, and bits 31 and 30 are specified as 0"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
