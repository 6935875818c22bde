include = ["signoff/nce_part.limits.toml", "signoff/nce_part.sources.toml"]
design = "designs/nce_part.json"

[files]
synth = "build/part/synth.v"
def = "build/part/eco.def"
gds = "build/part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nce_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_part.shift.sdc"]

# the typical views, which power and drop read, are copies without internal power (flow/sram_views.py)
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/power/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/power/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

# the spine's reorder buffer, which the top-level bench around the partition simulates
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement"

# every partition port is registered on both sides of the boundary, so each side takes 60% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the index fields reach every partition whole, as the spine forwards them
[[allow]]
what = "unread_input"
names = ["grid_index[0]", "est_index[0]", "est_index[2]", "est_index[12]", "est_index[13]", "est_index[14]", "est_index[15]", "est_index[16]", "est_index[17]", "est_index[18]", "est_index[19]", "est_index[20]", "est_index[21]", "est_index[22]", "est_index[23]", "cfg_drain_ctx[0]", "cfg_drain_ctx[1]"]
reason = "The spine orders the passes by the end-of-slot flags and by the slot and symbol of each estimate beat. The estimate bus has no slot-first flag, and the drain settings already name their context. Both levels keep one index layout."
