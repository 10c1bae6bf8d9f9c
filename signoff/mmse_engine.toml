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

# Feed points: a bump array of 43.2 um on the M9 straps, VDD and VSS offset by half a pitch
[power]
sources.VDD = [
  ["M9", 4.96, 20.00], ["M9", 48.16, 20.00], ["M9", 91.36, 20.00], ["M9", 134.56, 20.00], ["M9", 177.76, 20.00], ["M9", 220.96, 20.00],
  ["M9", 4.96, 63.20], ["M9", 48.16, 63.20], ["M9", 91.36, 63.20], ["M9", 134.56, 63.20], ["M9", 177.76, 63.20], ["M9", 220.96, 63.20],
  ["M9", 4.96, 106.40], ["M9", 48.16, 106.40], ["M9", 91.36, 106.40], ["M9", 134.56, 106.40], ["M9", 177.76, 106.40], ["M9", 220.96, 106.40],
  ["M9", 4.96, 149.60], ["M9", 48.16, 149.60], ["M9", 91.36, 149.60], ["M9", 134.56, 149.60], ["M9", 177.76, 149.60], ["M9", 220.96, 149.60],
  ["M9", 4.96, 192.80], ["M9", 48.16, 192.80], ["M9", 91.36, 192.80], ["M9", 134.56, 192.80], ["M9", 177.76, 192.80], ["M9", 220.96, 192.80],
  ["M9", 4.96, 236.00], ["M9", 48.16, 236.00], ["M9", 91.36, 236.00], ["M9", 134.56, 236.00], ["M9", 177.76, 236.00], ["M9", 220.96, 236.00],
]
sources.VSS = [
  ["M9", 29.76, 41.60], ["M9", 72.96, 41.60], ["M9", 116.16, 41.60], ["M9", 159.36, 41.60], ["M9", 202.56, 41.60], ["M9", 245.76, 41.60],
  ["M9", 29.76, 84.80], ["M9", 72.96, 84.80], ["M9", 116.16, 84.80], ["M9", 159.36, 84.80], ["M9", 202.56, 84.80], ["M9", 245.76, 84.80],
  ["M9", 29.76, 128.00], ["M9", 72.96, 128.00], ["M9", 116.16, 128.00], ["M9", 159.36, 128.00], ["M9", 202.56, 128.00], ["M9", 245.76, 128.00],
  ["M9", 29.76, 171.20], ["M9", 72.96, 171.20], ["M9", 116.16, 171.20], ["M9", 159.36, 171.20], ["M9", 202.56, 171.20], ["M9", 245.76, 171.20],
  ["M9", 29.76, 214.40], ["M9", 72.96, 214.40], ["M9", 116.16, 214.40], ["M9", 159.36, 214.40], ["M9", 202.56, 214.40], ["M9", 245.76, 214.40],
  ["M9", 29.76, 257.60], ["M9", 72.96, 257.60], ["M9", 116.16, 257.60], ["M9", 159.36, 257.60], ["M9", 202.56, 257.60], ["M9", 245.76, 257.60],
]
