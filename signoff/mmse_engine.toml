include = "signoff/mmse_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mmse_engine.v"
def = "build/flow/eco/mmse_engine.def"
gds = "build/flow/views/mmse_engine.gds"

# The kit's SRAM, by name
[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/mmse_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmse_engine_shift.sdc"]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are made by the layout flow, after synthesis"

# rst_n asserts asynchronously and is released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and reaches only the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is left out of the chains, so shift keeps the functional reset path"

# Feed points: a bump array at a 43.2 um pitch on the M9 strap centres, each VSS point
# 18.4 um east and 11.6 um north of a VDD point
[power]
sources.VDD = [
  ["M9", 7.36, 20.00], ["M9", 50.56, 20.00], ["M9", 93.76, 20.00], ["M9", 136.96, 20.00], ["M9", 180.16, 20.00], ["M9", 223.36, 20.00],
  ["M9", 7.36, 63.20], ["M9", 50.56, 63.20], ["M9", 93.76, 63.20], ["M9", 136.96, 63.20], ["M9", 180.16, 63.20], ["M9", 223.36, 63.20],
  ["M9", 7.36, 106.40], ["M9", 50.56, 106.40], ["M9", 93.76, 106.40], ["M9", 136.96, 106.40], ["M9", 180.16, 106.40], ["M9", 223.36, 106.40],
  ["M9", 7.36, 149.60], ["M9", 50.56, 149.60], ["M9", 93.76, 149.60], ["M9", 136.96, 149.60], ["M9", 180.16, 149.60], ["M9", 223.36, 149.60],
  ["M9", 7.36, 192.80], ["M9", 50.56, 192.80], ["M9", 93.76, 192.80], ["M9", 136.96, 192.80], ["M9", 180.16, 192.80], ["M9", 223.36, 192.80],
  ["M9", 7.36, 236.00], ["M9", 50.56, 236.00], ["M9", 93.76, 236.00], ["M9", 136.96, 236.00], ["M9", 180.16, 236.00], ["M9", 223.36, 236.00],
]
sources.VSS = [
  ["M9", 25.76, 31.60], ["M9", 68.96, 31.60], ["M9", 112.16, 31.60], ["M9", 155.36, 31.60], ["M9", 198.56, 31.60], ["M9", 241.76, 31.60],
  ["M9", 25.76, 74.80], ["M9", 68.96, 74.80], ["M9", 112.16, 74.80], ["M9", 155.36, 74.80], ["M9", 198.56, 74.80], ["M9", 241.76, 74.80],
  ["M9", 25.76, 118.00], ["M9", 68.96, 118.00], ["M9", 112.16, 118.00], ["M9", 155.36, 118.00], ["M9", 198.56, 118.00], ["M9", 241.76, 118.00],
  ["M9", 25.76, 161.20], ["M9", 68.96, 161.20], ["M9", 112.16, 161.20], ["M9", 155.36, 161.20], ["M9", 198.56, 161.20], ["M9", 241.76, 161.20],
  ["M9", 25.76, 204.40], ["M9", 68.96, 204.40], ["M9", 112.16, 204.40], ["M9", 155.36, 204.40], ["M9", 198.56, 204.40], ["M9", 241.76, 204.40],
  ["M9", 25.76, 247.60], ["M9", 68.96, 247.60], ["M9", 112.16, 247.60], ["M9", 155.36, 247.60], ["M9", 198.56, 247.60], ["M9", 241.76, 247.60],
]
