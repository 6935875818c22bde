include = ["signoff/nce_top.limits.toml", "signoff/nce_top.sources.toml"]
design = "designs/nce_top.json"

# the exception audit of the top at func SS had not finished after sign-off's time-out of 60 minutes
patience = 6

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

# every AXI response is OKAY, accesses are whole words whose protection is ignored, and no field of the
# register map reaches bits 31 and 30
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "The register file answers every access with OKAY. Unmapped reads return zero and unmapped writes are ignored, as the interface specification states."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "Every access is a 32-bit word access whose byte address bits 1:0 and protection are ignored, as the interface specification states, and no field of its register map lies in bits 31 and 30 of a word."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement, with the partitions' chains brought to the top's scan ports"
