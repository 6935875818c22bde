include = ["signoff/nce_top.limits.toml", "signoff/nce_top.sources.toml"]
design = "designs/nce_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/eco.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_top.shift.sdc"]

# the typical views, which power and drop read, are copies without internal power (flow/sram_views.py)
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "build/power/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/power/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/power/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name = "nce_part"
lef = "build/part/nce_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/nce_part.ss.lib", typical = "build/part/nce_part.tt.lib", fast = "build/part/nce_part.ff.lib" }
model = [
  "rtl/nce_clock_gate.sv",
  "rtl/nce_sram_256x64.sv",
  "rtl/nce_sram_64x256.sv",
  "rtl/nce_part_fifo.sv",
  "rtl/nce_elem_buf.sv",
  "rtl/nce_part_ctrl.sv",
  "rtl/nce_seq_gen.sv",
  "rtl/nce_regen.sv",
  "rtl/nce_lane.sv",
  "rtl/nce_accum.sv",
  "rtl/nce_bias.sv",
  "rtl/nce_part.sv",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement, with the partitions' chains brought to the top's scan ports"
