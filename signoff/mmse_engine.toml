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

# Outline derived after the review fixes (specification, section Floorplan): a 253.26 um
# square core inside a 257.58 um square die
[[goal]]
figure = "core_area_um2"
min = 64140
max = 64141

[[goal]]
figure = "die_area_um2"
min = 66347
max = 66348

# The committed hand-off views (views/), written by 'make views' and copied by 'make views-update'
[[rebuilt]]
committed = "views/mmse_engine.lef"
built = "build/flow/views/mmse_engine.lef"

[[rebuilt]]
committed = "views/mmse_engine_ss.lib"
built = "build/flow/views/mmse_engine_ss.lib"

[[rebuilt]]
committed = "views/mmse_engine_ff.lib"
built = "build/flow/views/mmse_engine_ff.lib"

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are made by the layout flow, after synthesis"

# The rtl check left 23 bits of the carry-save product rows of the trace test unpaired (the
# RTL flattens the arrays, the netlist names them by lane, row and bit) at commit 6271a3f.
# The layout flow's equivalence proof (make equiv) proves the placed netlist equal to the RTL.
[[retimed]]
registers = ["u_norm.product_re*", "u_norm.product_im*"]
reason = "the check does not pair some bits of the trace test's product rows, which the RTL flattens and the netlist names by lane, row and bit; the layout flow's equivalence proof covers them"

# rst_n sets the first two stages of the reset synchronizer at once. Two plain stages behind
# them synchronize the assertion, and all four stay out of the scan chains.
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

# Feed points, written by scripts/feed_points.py: bumps of the chip at a 43.2 um pitch with
# 28 um pads, the first at (16.36, 21.06); points on the M9 straps under each pad
[power]
sources.VDD = [
  ["M9", 7.16, 7.06], ["M9", 7.16, 9.06], ["M9", 7.16, 11.06], ["M9", 7.16, 13.06], ["M9", 7.16, 15.06], ["M9", 7.16, 17.06],
  ["M9", 7.16, 19.06], ["M9", 7.16, 21.06], ["M9", 7.16, 23.06], ["M9", 7.16, 25.06], ["M9", 7.16, 27.06], ["M9", 7.16, 29.06],
  ["M9", 7.16, 31.06], ["M9", 7.16, 33.06], ["M9", 7.16, 35.06], ["M9", 17.96, 7.06], ["M9", 17.96, 9.06], ["M9", 17.96, 11.06],
  ["M9", 17.96, 13.06], ["M9", 17.96, 15.06], ["M9", 17.96, 17.06], ["M9", 17.96, 19.06], ["M9", 17.96, 21.06], ["M9", 17.96, 23.06],
  ["M9", 17.96, 25.06], ["M9", 17.96, 27.06], ["M9", 17.96, 29.06], ["M9", 17.96, 31.06], ["M9", 17.96, 33.06], ["M9", 17.96, 35.06],
  ["M9", 28.76, 7.06], ["M9", 28.76, 9.06], ["M9", 28.76, 11.06], ["M9", 28.76, 13.06], ["M9", 28.76, 15.06], ["M9", 28.76, 17.06],
  ["M9", 28.76, 19.06], ["M9", 28.76, 21.06], ["M9", 28.76, 23.06], ["M9", 28.76, 25.06], ["M9", 28.76, 27.06], ["M9", 28.76, 29.06],
  ["M9", 28.76, 31.06], ["M9", 28.76, 33.06], ["M9", 28.76, 35.06], ["M9", 7.16, 93.46], ["M9", 7.16, 95.46], ["M9", 7.16, 97.46],
  ["M9", 7.16, 99.46], ["M9", 7.16, 101.46], ["M9", 7.16, 103.46], ["M9", 7.16, 105.46], ["M9", 7.16, 107.46], ["M9", 7.16, 109.46],
  ["M9", 7.16, 111.46], ["M9", 7.16, 113.46], ["M9", 7.16, 115.46], ["M9", 7.16, 117.46], ["M9", 7.16, 119.46], ["M9", 7.16, 121.46],
  ["M9", 17.96, 93.46], ["M9", 17.96, 95.46], ["M9", 17.96, 97.46], ["M9", 17.96, 99.46], ["M9", 17.96, 101.46], ["M9", 17.96, 103.46],
  ["M9", 17.96, 105.46], ["M9", 17.96, 107.46], ["M9", 17.96, 109.46], ["M9", 17.96, 111.46], ["M9", 17.96, 113.46], ["M9", 17.96, 115.46],
  ["M9", 17.96, 117.46], ["M9", 17.96, 119.46], ["M9", 17.96, 121.46], ["M9", 28.76, 93.46], ["M9", 28.76, 95.46], ["M9", 28.76, 97.46],
  ["M9", 28.76, 99.46], ["M9", 28.76, 101.46], ["M9", 28.76, 103.46], ["M9", 28.76, 105.46], ["M9", 28.76, 107.46], ["M9", 28.76, 109.46],
  ["M9", 28.76, 111.46], ["M9", 28.76, 113.46], ["M9", 28.76, 115.46], ["M9", 28.76, 117.46], ["M9", 28.76, 119.46], ["M9", 28.76, 121.46],
  ["M9", 7.16, 179.86], ["M9", 7.16, 181.86], ["M9", 7.16, 183.86], ["M9", 7.16, 185.86], ["M9", 7.16, 187.86], ["M9", 7.16, 189.86],
  ["M9", 7.16, 191.86], ["M9", 7.16, 193.86], ["M9", 7.16, 195.86], ["M9", 7.16, 197.86], ["M9", 7.16, 199.86], ["M9", 7.16, 201.86],
  ["M9", 7.16, 203.86], ["M9", 7.16, 205.86], ["M9", 7.16, 207.86], ["M9", 17.96, 179.86], ["M9", 17.96, 181.86], ["M9", 17.96, 183.86],
  ["M9", 17.96, 185.86], ["M9", 17.96, 187.86], ["M9", 17.96, 189.86], ["M9", 17.96, 191.86], ["M9", 17.96, 193.86], ["M9", 17.96, 195.86],
  ["M9", 17.96, 197.86], ["M9", 17.96, 199.86], ["M9", 17.96, 201.86], ["M9", 17.96, 203.86], ["M9", 17.96, 205.86], ["M9", 17.96, 207.86],
  ["M9", 28.76, 179.86], ["M9", 28.76, 181.86], ["M9", 28.76, 183.86], ["M9", 28.76, 185.86], ["M9", 28.76, 187.86], ["M9", 28.76, 189.86],
  ["M9", 28.76, 191.86], ["M9", 28.76, 193.86], ["M9", 28.76, 195.86], ["M9", 28.76, 197.86], ["M9", 28.76, 199.86], ["M9", 28.76, 201.86],
  ["M9", 28.76, 203.86], ["M9", 28.76, 205.86], ["M9", 28.76, 207.86], ["M9", 50.36, 50.26], ["M9", 50.36, 52.26], ["M9", 50.36, 54.26],
  ["M9", 50.36, 56.26], ["M9", 50.36, 58.26], ["M9", 50.36, 60.26], ["M9", 50.36, 62.26], ["M9", 50.36, 64.26], ["M9", 50.36, 66.26],
  ["M9", 50.36, 68.26], ["M9", 50.36, 70.26], ["M9", 50.36, 72.26], ["M9", 50.36, 74.26], ["M9", 50.36, 76.26], ["M9", 50.36, 78.26],
  ["M9", 61.16, 50.26], ["M9", 61.16, 52.26], ["M9", 61.16, 54.26], ["M9", 61.16, 56.26], ["M9", 61.16, 58.26], ["M9", 61.16, 60.26],
  ["M9", 61.16, 62.26], ["M9", 61.16, 64.26], ["M9", 61.16, 66.26], ["M9", 61.16, 68.26], ["M9", 61.16, 70.26], ["M9", 61.16, 72.26],
  ["M9", 61.16, 74.26], ["M9", 61.16, 76.26], ["M9", 61.16, 78.26], ["M9", 71.96, 50.26], ["M9", 71.96, 52.26], ["M9", 71.96, 54.26],
  ["M9", 71.96, 56.26], ["M9", 71.96, 58.26], ["M9", 71.96, 60.26], ["M9", 71.96, 62.26], ["M9", 71.96, 64.26], ["M9", 71.96, 66.26],
  ["M9", 71.96, 68.26], ["M9", 71.96, 70.26], ["M9", 71.96, 72.26], ["M9", 71.96, 74.26], ["M9", 71.96, 76.26], ["M9", 71.96, 78.26],
  ["M9", 50.36, 136.66], ["M9", 50.36, 138.66], ["M9", 50.36, 140.66], ["M9", 50.36, 142.66], ["M9", 50.36, 144.66], ["M9", 50.36, 146.66],
  ["M9", 50.36, 148.66], ["M9", 50.36, 150.66], ["M9", 50.36, 152.66], ["M9", 50.36, 154.66], ["M9", 50.36, 156.66], ["M9", 50.36, 158.66],
  ["M9", 50.36, 160.66], ["M9", 50.36, 162.66], ["M9", 50.36, 164.66], ["M9", 61.16, 136.66], ["M9", 61.16, 138.66], ["M9", 61.16, 140.66],
  ["M9", 61.16, 142.66], ["M9", 61.16, 144.66], ["M9", 61.16, 146.66], ["M9", 61.16, 148.66], ["M9", 61.16, 150.66], ["M9", 61.16, 152.66],
  ["M9", 61.16, 154.66], ["M9", 61.16, 156.66], ["M9", 61.16, 158.66], ["M9", 61.16, 160.66], ["M9", 61.16, 162.66], ["M9", 61.16, 164.66],
  ["M9", 71.96, 136.66], ["M9", 71.96, 138.66], ["M9", 71.96, 140.66], ["M9", 71.96, 142.66], ["M9", 71.96, 144.66], ["M9", 71.96, 146.66],
  ["M9", 71.96, 148.66], ["M9", 71.96, 150.66], ["M9", 71.96, 152.66], ["M9", 71.96, 154.66], ["M9", 71.96, 156.66], ["M9", 71.96, 158.66],
  ["M9", 71.96, 160.66], ["M9", 71.96, 162.66], ["M9", 71.96, 164.66], ["M9", 50.36, 223.06], ["M9", 50.36, 225.06], ["M9", 50.36, 227.06],
  ["M9", 50.36, 229.06], ["M9", 50.36, 231.06], ["M9", 50.36, 233.06], ["M9", 50.36, 235.06], ["M9", 50.36, 237.06], ["M9", 50.36, 239.06],
  ["M9", 50.36, 241.06], ["M9", 50.36, 243.06], ["M9", 50.36, 245.06], ["M9", 50.36, 247.06], ["M9", 50.36, 249.06], ["M9", 50.36, 251.06],
  ["M9", 61.16, 223.06], ["M9", 61.16, 225.06], ["M9", 61.16, 227.06], ["M9", 61.16, 229.06], ["M9", 61.16, 231.06], ["M9", 61.16, 233.06],
  ["M9", 61.16, 235.06], ["M9", 61.16, 237.06], ["M9", 61.16, 239.06], ["M9", 61.16, 241.06], ["M9", 61.16, 243.06], ["M9", 61.16, 245.06],
  ["M9", 61.16, 247.06], ["M9", 61.16, 249.06], ["M9", 61.16, 251.06], ["M9", 71.96, 223.06], ["M9", 71.96, 225.06], ["M9", 71.96, 227.06],
  ["M9", 71.96, 229.06], ["M9", 71.96, 231.06], ["M9", 71.96, 233.06], ["M9", 71.96, 235.06], ["M9", 71.96, 237.06], ["M9", 71.96, 239.06],
  ["M9", 71.96, 241.06], ["M9", 71.96, 243.06], ["M9", 71.96, 245.06], ["M9", 71.96, 247.06], ["M9", 71.96, 249.06], ["M9", 71.96, 251.06],
  ["M9", 93.56, 7.06], ["M9", 93.56, 9.06], ["M9", 93.56, 11.06], ["M9", 93.56, 13.06], ["M9", 93.56, 15.06], ["M9", 93.56, 17.06],
  ["M9", 93.56, 19.06], ["M9", 93.56, 21.06], ["M9", 93.56, 23.06], ["M9", 93.56, 25.06], ["M9", 93.56, 27.06], ["M9", 93.56, 29.06],
  ["M9", 93.56, 31.06], ["M9", 93.56, 33.06], ["M9", 93.56, 35.06], ["M9", 104.36, 7.06], ["M9", 104.36, 9.06], ["M9", 104.36, 11.06],
  ["M9", 104.36, 13.06], ["M9", 104.36, 15.06], ["M9", 104.36, 17.06], ["M9", 104.36, 19.06], ["M9", 104.36, 21.06], ["M9", 104.36, 23.06],
  ["M9", 104.36, 25.06], ["M9", 104.36, 27.06], ["M9", 104.36, 29.06], ["M9", 104.36, 31.06], ["M9", 104.36, 33.06], ["M9", 104.36, 35.06],
  ["M9", 115.16, 7.06], ["M9", 115.16, 9.06], ["M9", 115.16, 11.06], ["M9", 115.16, 13.06], ["M9", 115.16, 15.06], ["M9", 115.16, 17.06],
  ["M9", 115.16, 19.06], ["M9", 115.16, 21.06], ["M9", 115.16, 23.06], ["M9", 115.16, 25.06], ["M9", 115.16, 27.06], ["M9", 115.16, 29.06],
  ["M9", 115.16, 31.06], ["M9", 115.16, 33.06], ["M9", 115.16, 35.06], ["M9", 93.56, 93.46], ["M9", 93.56, 95.46], ["M9", 93.56, 97.46],
  ["M9", 93.56, 99.46], ["M9", 93.56, 101.46], ["M9", 93.56, 103.46], ["M9", 93.56, 105.46], ["M9", 93.56, 107.46], ["M9", 93.56, 109.46],
  ["M9", 93.56, 111.46], ["M9", 93.56, 113.46], ["M9", 93.56, 115.46], ["M9", 93.56, 117.46], ["M9", 93.56, 119.46], ["M9", 93.56, 121.46],
  ["M9", 104.36, 93.46], ["M9", 104.36, 95.46], ["M9", 104.36, 97.46], ["M9", 104.36, 99.46], ["M9", 104.36, 101.46], ["M9", 104.36, 103.46],
  ["M9", 104.36, 105.46], ["M9", 104.36, 107.46], ["M9", 104.36, 109.46], ["M9", 104.36, 111.46], ["M9", 104.36, 113.46], ["M9", 104.36, 115.46],
  ["M9", 104.36, 117.46], ["M9", 104.36, 119.46], ["M9", 104.36, 121.46], ["M9", 115.16, 93.46], ["M9", 115.16, 95.46], ["M9", 115.16, 97.46],
  ["M9", 115.16, 99.46], ["M9", 115.16, 101.46], ["M9", 115.16, 103.46], ["M9", 115.16, 105.46], ["M9", 115.16, 107.46], ["M9", 115.16, 109.46],
  ["M9", 115.16, 111.46], ["M9", 115.16, 113.46], ["M9", 115.16, 115.46], ["M9", 115.16, 117.46], ["M9", 115.16, 119.46], ["M9", 115.16, 121.46],
  ["M9", 93.56, 179.86], ["M9", 93.56, 181.86], ["M9", 93.56, 183.86], ["M9", 93.56, 185.86], ["M9", 93.56, 187.86], ["M9", 93.56, 189.86],
  ["M9", 93.56, 191.86], ["M9", 93.56, 193.86], ["M9", 93.56, 195.86], ["M9", 93.56, 197.86], ["M9", 93.56, 199.86], ["M9", 93.56, 201.86],
  ["M9", 93.56, 203.86], ["M9", 93.56, 205.86], ["M9", 93.56, 207.86], ["M9", 104.36, 179.86], ["M9", 104.36, 181.86], ["M9", 104.36, 183.86],
  ["M9", 104.36, 185.86], ["M9", 104.36, 187.86], ["M9", 104.36, 189.86], ["M9", 104.36, 191.86], ["M9", 104.36, 193.86], ["M9", 104.36, 195.86],
  ["M9", 104.36, 197.86], ["M9", 104.36, 199.86], ["M9", 104.36, 201.86], ["M9", 104.36, 203.86], ["M9", 104.36, 205.86], ["M9", 104.36, 207.86],
  ["M9", 115.16, 179.86], ["M9", 115.16, 181.86], ["M9", 115.16, 183.86], ["M9", 115.16, 185.86], ["M9", 115.16, 187.86], ["M9", 115.16, 189.86],
  ["M9", 115.16, 191.86], ["M9", 115.16, 193.86], ["M9", 115.16, 195.86], ["M9", 115.16, 197.86], ["M9", 115.16, 199.86], ["M9", 115.16, 201.86],
  ["M9", 115.16, 203.86], ["M9", 115.16, 205.86], ["M9", 115.16, 207.86], ["M9", 136.76, 50.26], ["M9", 136.76, 52.26], ["M9", 136.76, 54.26],
  ["M9", 136.76, 56.26], ["M9", 136.76, 58.26], ["M9", 136.76, 60.26], ["M9", 136.76, 62.26], ["M9", 136.76, 64.26], ["M9", 136.76, 66.26],
  ["M9", 136.76, 68.26], ["M9", 136.76, 70.26], ["M9", 136.76, 72.26], ["M9", 136.76, 74.26], ["M9", 136.76, 76.26], ["M9", 136.76, 78.26],
  ["M9", 147.56, 50.26], ["M9", 147.56, 52.26], ["M9", 147.56, 54.26], ["M9", 147.56, 56.26], ["M9", 147.56, 58.26], ["M9", 147.56, 60.26],
  ["M9", 147.56, 62.26], ["M9", 147.56, 64.26], ["M9", 147.56, 66.26], ["M9", 147.56, 68.26], ["M9", 147.56, 70.26], ["M9", 147.56, 72.26],
  ["M9", 147.56, 74.26], ["M9", 147.56, 76.26], ["M9", 147.56, 78.26], ["M9", 158.36, 50.26], ["M9", 158.36, 52.26], ["M9", 158.36, 54.26],
  ["M9", 158.36, 56.26], ["M9", 158.36, 58.26], ["M9", 158.36, 60.26], ["M9", 158.36, 62.26], ["M9", 158.36, 64.26], ["M9", 158.36, 66.26],
  ["M9", 158.36, 68.26], ["M9", 158.36, 70.26], ["M9", 158.36, 72.26], ["M9", 158.36, 74.26], ["M9", 158.36, 76.26], ["M9", 158.36, 78.26],
  ["M9", 136.76, 136.66], ["M9", 136.76, 138.66], ["M9", 136.76, 140.66], ["M9", 136.76, 142.66], ["M9", 136.76, 144.66], ["M9", 136.76, 146.66],
  ["M9", 136.76, 148.66], ["M9", 136.76, 150.66], ["M9", 136.76, 152.66], ["M9", 136.76, 154.66], ["M9", 136.76, 156.66], ["M9", 136.76, 158.66],
  ["M9", 136.76, 160.66], ["M9", 136.76, 162.66], ["M9", 136.76, 164.66], ["M9", 147.56, 136.66], ["M9", 147.56, 138.66], ["M9", 147.56, 140.66],
  ["M9", 147.56, 142.66], ["M9", 147.56, 144.66], ["M9", 147.56, 146.66], ["M9", 147.56, 148.66], ["M9", 147.56, 150.66], ["M9", 147.56, 152.66],
  ["M9", 147.56, 154.66], ["M9", 147.56, 156.66], ["M9", 147.56, 158.66], ["M9", 147.56, 160.66], ["M9", 147.56, 162.66], ["M9", 147.56, 164.66],
  ["M9", 158.36, 136.66], ["M9", 158.36, 138.66], ["M9", 158.36, 140.66], ["M9", 158.36, 142.66], ["M9", 158.36, 144.66], ["M9", 158.36, 146.66],
  ["M9", 158.36, 148.66], ["M9", 158.36, 150.66], ["M9", 158.36, 152.66], ["M9", 158.36, 154.66], ["M9", 158.36, 156.66], ["M9", 158.36, 158.66],
  ["M9", 158.36, 160.66], ["M9", 158.36, 162.66], ["M9", 158.36, 164.66], ["M9", 136.76, 223.06], ["M9", 136.76, 225.06], ["M9", 136.76, 227.06],
  ["M9", 136.76, 229.06], ["M9", 136.76, 231.06], ["M9", 136.76, 233.06], ["M9", 136.76, 235.06], ["M9", 136.76, 237.06], ["M9", 136.76, 239.06],
  ["M9", 136.76, 241.06], ["M9", 136.76, 243.06], ["M9", 136.76, 245.06], ["M9", 136.76, 247.06], ["M9", 136.76, 249.06], ["M9", 136.76, 251.06],
  ["M9", 147.56, 223.06], ["M9", 147.56, 225.06], ["M9", 147.56, 227.06], ["M9", 147.56, 229.06], ["M9", 147.56, 231.06], ["M9", 147.56, 233.06],
  ["M9", 147.56, 235.06], ["M9", 147.56, 237.06], ["M9", 147.56, 239.06], ["M9", 147.56, 241.06], ["M9", 147.56, 243.06], ["M9", 147.56, 245.06],
  ["M9", 147.56, 247.06], ["M9", 147.56, 249.06], ["M9", 147.56, 251.06], ["M9", 158.36, 223.06], ["M9", 158.36, 225.06], ["M9", 158.36, 227.06],
  ["M9", 158.36, 229.06], ["M9", 158.36, 231.06], ["M9", 158.36, 233.06], ["M9", 158.36, 235.06], ["M9", 158.36, 237.06], ["M9", 158.36, 239.06],
  ["M9", 158.36, 241.06], ["M9", 158.36, 243.06], ["M9", 158.36, 245.06], ["M9", 158.36, 247.06], ["M9", 158.36, 249.06], ["M9", 158.36, 251.06],
  ["M9", 179.96, 7.06], ["M9", 179.96, 9.06], ["M9", 179.96, 11.06], ["M9", 179.96, 13.06], ["M9", 179.96, 15.06], ["M9", 179.96, 17.06],
  ["M9", 179.96, 19.06], ["M9", 179.96, 21.06], ["M9", 179.96, 23.06], ["M9", 179.96, 25.06], ["M9", 179.96, 27.06], ["M9", 179.96, 29.06],
  ["M9", 179.96, 31.06], ["M9", 179.96, 33.06], ["M9", 179.96, 35.06], ["M9", 190.76, 7.06], ["M9", 190.76, 9.06], ["M9", 190.76, 11.06],
  ["M9", 190.76, 13.06], ["M9", 190.76, 15.06], ["M9", 190.76, 17.06], ["M9", 190.76, 19.06], ["M9", 190.76, 21.06], ["M9", 190.76, 23.06],
  ["M9", 190.76, 25.06], ["M9", 190.76, 27.06], ["M9", 190.76, 29.06], ["M9", 190.76, 31.06], ["M9", 190.76, 33.06], ["M9", 190.76, 35.06],
  ["M9", 201.56, 7.06], ["M9", 201.56, 9.06], ["M9", 201.56, 11.06], ["M9", 201.56, 13.06], ["M9", 201.56, 15.06], ["M9", 201.56, 17.06],
  ["M9", 201.56, 19.06], ["M9", 201.56, 21.06], ["M9", 201.56, 23.06], ["M9", 201.56, 25.06], ["M9", 201.56, 27.06], ["M9", 201.56, 29.06],
  ["M9", 201.56, 31.06], ["M9", 201.56, 33.06], ["M9", 201.56, 35.06], ["M9", 179.96, 93.46], ["M9", 179.96, 95.46], ["M9", 179.96, 97.46],
  ["M9", 179.96, 99.46], ["M9", 179.96, 101.46], ["M9", 179.96, 103.46], ["M9", 179.96, 105.46], ["M9", 179.96, 107.46], ["M9", 179.96, 109.46],
  ["M9", 179.96, 111.46], ["M9", 179.96, 113.46], ["M9", 179.96, 115.46], ["M9", 179.96, 117.46], ["M9", 179.96, 119.46], ["M9", 179.96, 121.46],
  ["M9", 190.76, 93.46], ["M9", 190.76, 95.46], ["M9", 190.76, 97.46], ["M9", 190.76, 99.46], ["M9", 190.76, 101.46], ["M9", 190.76, 103.46],
  ["M9", 190.76, 105.46], ["M9", 190.76, 107.46], ["M9", 190.76, 109.46], ["M9", 190.76, 111.46], ["M9", 190.76, 113.46], ["M9", 190.76, 115.46],
  ["M9", 190.76, 117.46], ["M9", 190.76, 119.46], ["M9", 190.76, 121.46], ["M9", 201.56, 93.46], ["M9", 201.56, 95.46], ["M9", 201.56, 97.46],
  ["M9", 201.56, 99.46], ["M9", 201.56, 101.46], ["M9", 201.56, 103.46], ["M9", 201.56, 105.46], ["M9", 201.56, 107.46], ["M9", 201.56, 109.46],
  ["M9", 201.56, 111.46], ["M9", 201.56, 113.46], ["M9", 201.56, 115.46], ["M9", 201.56, 117.46], ["M9", 201.56, 119.46], ["M9", 201.56, 121.46],
  ["M9", 179.96, 179.86], ["M9", 179.96, 181.86], ["M9", 179.96, 183.86], ["M9", 179.96, 185.86], ["M9", 179.96, 187.86], ["M9", 179.96, 189.86],
  ["M9", 179.96, 191.86], ["M9", 179.96, 193.86], ["M9", 179.96, 195.86], ["M9", 179.96, 197.86], ["M9", 179.96, 199.86], ["M9", 179.96, 201.86],
  ["M9", 179.96, 203.86], ["M9", 179.96, 205.86], ["M9", 179.96, 207.86], ["M9", 190.76, 179.86], ["M9", 190.76, 181.86], ["M9", 190.76, 183.86],
  ["M9", 190.76, 185.86], ["M9", 190.76, 187.86], ["M9", 190.76, 189.86], ["M9", 190.76, 191.86], ["M9", 190.76, 193.86], ["M9", 190.76, 195.86],
  ["M9", 190.76, 197.86], ["M9", 190.76, 199.86], ["M9", 190.76, 201.86], ["M9", 190.76, 203.86], ["M9", 190.76, 205.86], ["M9", 190.76, 207.86],
  ["M9", 201.56, 179.86], ["M9", 201.56, 181.86], ["M9", 201.56, 183.86], ["M9", 201.56, 185.86], ["M9", 201.56, 187.86], ["M9", 201.56, 189.86],
  ["M9", 201.56, 191.86], ["M9", 201.56, 193.86], ["M9", 201.56, 195.86], ["M9", 201.56, 197.86], ["M9", 201.56, 199.86], ["M9", 201.56, 201.86],
  ["M9", 201.56, 203.86], ["M9", 201.56, 205.86], ["M9", 201.56, 207.86], ["M9", 223.16, 50.26], ["M9", 223.16, 52.26], ["M9", 223.16, 54.26],
  ["M9", 223.16, 56.26], ["M9", 223.16, 58.26], ["M9", 223.16, 60.26], ["M9", 223.16, 62.26], ["M9", 223.16, 64.26], ["M9", 223.16, 66.26],
  ["M9", 223.16, 68.26], ["M9", 223.16, 70.26], ["M9", 223.16, 72.26], ["M9", 223.16, 74.26], ["M9", 223.16, 76.26], ["M9", 223.16, 78.26],
  ["M9", 233.96, 50.26], ["M9", 233.96, 52.26], ["M9", 233.96, 54.26], ["M9", 233.96, 56.26], ["M9", 233.96, 58.26], ["M9", 233.96, 60.26],
  ["M9", 233.96, 62.26], ["M9", 233.96, 64.26], ["M9", 233.96, 66.26], ["M9", 233.96, 68.26], ["M9", 233.96, 70.26], ["M9", 233.96, 72.26],
  ["M9", 233.96, 74.26], ["M9", 233.96, 76.26], ["M9", 233.96, 78.26], ["M9", 244.76, 50.26], ["M9", 244.76, 52.26], ["M9", 244.76, 54.26],
  ["M9", 244.76, 56.26], ["M9", 244.76, 58.26], ["M9", 244.76, 60.26], ["M9", 244.76, 62.26], ["M9", 244.76, 64.26], ["M9", 244.76, 66.26],
  ["M9", 244.76, 68.26], ["M9", 244.76, 70.26], ["M9", 244.76, 72.26], ["M9", 244.76, 74.26], ["M9", 244.76, 76.26], ["M9", 244.76, 78.26],
  ["M9", 223.16, 136.66], ["M9", 223.16, 138.66], ["M9", 223.16, 140.66], ["M9", 223.16, 142.66], ["M9", 223.16, 144.66], ["M9", 223.16, 146.66],
  ["M9", 223.16, 148.66], ["M9", 223.16, 150.66], ["M9", 223.16, 152.66], ["M9", 223.16, 154.66], ["M9", 223.16, 156.66], ["M9", 223.16, 158.66],
  ["M9", 223.16, 160.66], ["M9", 223.16, 162.66], ["M9", 223.16, 164.66], ["M9", 233.96, 136.66], ["M9", 233.96, 138.66], ["M9", 233.96, 140.66],
  ["M9", 233.96, 142.66], ["M9", 233.96, 144.66], ["M9", 233.96, 146.66], ["M9", 233.96, 148.66], ["M9", 233.96, 150.66], ["M9", 233.96, 152.66],
  ["M9", 233.96, 154.66], ["M9", 233.96, 156.66], ["M9", 233.96, 158.66], ["M9", 233.96, 160.66], ["M9", 233.96, 162.66], ["M9", 233.96, 164.66],
  ["M9", 244.76, 136.66], ["M9", 244.76, 138.66], ["M9", 244.76, 140.66], ["M9", 244.76, 142.66], ["M9", 244.76, 144.66], ["M9", 244.76, 146.66],
  ["M9", 244.76, 148.66], ["M9", 244.76, 150.66], ["M9", 244.76, 152.66], ["M9", 244.76, 154.66], ["M9", 244.76, 156.66], ["M9", 244.76, 158.66],
  ["M9", 244.76, 160.66], ["M9", 244.76, 162.66], ["M9", 244.76, 164.66], ["M9", 223.16, 223.06], ["M9", 223.16, 225.06], ["M9", 223.16, 227.06],
  ["M9", 223.16, 229.06], ["M9", 223.16, 231.06], ["M9", 223.16, 233.06], ["M9", 223.16, 235.06], ["M9", 223.16, 237.06], ["M9", 223.16, 239.06],
  ["M9", 223.16, 241.06], ["M9", 223.16, 243.06], ["M9", 223.16, 245.06], ["M9", 223.16, 247.06], ["M9", 223.16, 249.06], ["M9", 223.16, 251.06],
  ["M9", 233.96, 223.06], ["M9", 233.96, 225.06], ["M9", 233.96, 227.06], ["M9", 233.96, 229.06], ["M9", 233.96, 231.06], ["M9", 233.96, 233.06],
  ["M9", 233.96, 235.06], ["M9", 233.96, 237.06], ["M9", 233.96, 239.06], ["M9", 233.96, 241.06], ["M9", 233.96, 243.06], ["M9", 233.96, 245.06],
  ["M9", 233.96, 247.06], ["M9", 233.96, 249.06], ["M9", 233.96, 251.06], ["M9", 244.76, 223.06], ["M9", 244.76, 225.06], ["M9", 244.76, 227.06],
  ["M9", 244.76, 229.06], ["M9", 244.76, 231.06], ["M9", 244.76, 233.06], ["M9", 244.76, 235.06], ["M9", 244.76, 237.06], ["M9", 244.76, 239.06],
  ["M9", 244.76, 241.06], ["M9", 244.76, 243.06], ["M9", 244.76, 245.06], ["M9", 244.76, 247.06], ["M9", 244.76, 249.06], ["M9", 244.76, 251.06],
]
sources.VSS = [
  ["M9", 3.96, 50.26], ["M9", 3.96, 52.26], ["M9", 3.96, 54.26], ["M9", 3.96, 56.26], ["M9", 3.96, 58.26], ["M9", 3.96, 60.26],
  ["M9", 3.96, 62.26], ["M9", 3.96, 64.26], ["M9", 3.96, 66.26], ["M9", 3.96, 68.26], ["M9", 3.96, 70.26], ["M9", 3.96, 72.26],
  ["M9", 3.96, 74.26], ["M9", 3.96, 76.26], ["M9", 3.96, 78.26], ["M9", 14.76, 50.26], ["M9", 14.76, 52.26], ["M9", 14.76, 54.26],
  ["M9", 14.76, 56.26], ["M9", 14.76, 58.26], ["M9", 14.76, 60.26], ["M9", 14.76, 62.26], ["M9", 14.76, 64.26], ["M9", 14.76, 66.26],
  ["M9", 14.76, 68.26], ["M9", 14.76, 70.26], ["M9", 14.76, 72.26], ["M9", 14.76, 74.26], ["M9", 14.76, 76.26], ["M9", 14.76, 78.26],
  ["M9", 25.56, 50.26], ["M9", 25.56, 52.26], ["M9", 25.56, 54.26], ["M9", 25.56, 56.26], ["M9", 25.56, 58.26], ["M9", 25.56, 60.26],
  ["M9", 25.56, 62.26], ["M9", 25.56, 64.26], ["M9", 25.56, 66.26], ["M9", 25.56, 68.26], ["M9", 25.56, 70.26], ["M9", 25.56, 72.26],
  ["M9", 25.56, 74.26], ["M9", 25.56, 76.26], ["M9", 25.56, 78.26], ["M9", 3.96, 136.66], ["M9", 3.96, 138.66], ["M9", 3.96, 140.66],
  ["M9", 3.96, 142.66], ["M9", 3.96, 144.66], ["M9", 3.96, 146.66], ["M9", 3.96, 148.66], ["M9", 3.96, 150.66], ["M9", 3.96, 152.66],
  ["M9", 3.96, 154.66], ["M9", 3.96, 156.66], ["M9", 3.96, 158.66], ["M9", 3.96, 160.66], ["M9", 3.96, 162.66], ["M9", 3.96, 164.66],
  ["M9", 14.76, 136.66], ["M9", 14.76, 138.66], ["M9", 14.76, 140.66], ["M9", 14.76, 142.66], ["M9", 14.76, 144.66], ["M9", 14.76, 146.66],
  ["M9", 14.76, 148.66], ["M9", 14.76, 150.66], ["M9", 14.76, 152.66], ["M9", 14.76, 154.66], ["M9", 14.76, 156.66], ["M9", 14.76, 158.66],
  ["M9", 14.76, 160.66], ["M9", 14.76, 162.66], ["M9", 14.76, 164.66], ["M9", 25.56, 136.66], ["M9", 25.56, 138.66], ["M9", 25.56, 140.66],
  ["M9", 25.56, 142.66], ["M9", 25.56, 144.66], ["M9", 25.56, 146.66], ["M9", 25.56, 148.66], ["M9", 25.56, 150.66], ["M9", 25.56, 152.66],
  ["M9", 25.56, 154.66], ["M9", 25.56, 156.66], ["M9", 25.56, 158.66], ["M9", 25.56, 160.66], ["M9", 25.56, 162.66], ["M9", 25.56, 164.66],
  ["M9", 3.96, 223.06], ["M9", 3.96, 225.06], ["M9", 3.96, 227.06], ["M9", 3.96, 229.06], ["M9", 3.96, 231.06], ["M9", 3.96, 233.06],
  ["M9", 3.96, 235.06], ["M9", 3.96, 237.06], ["M9", 3.96, 239.06], ["M9", 3.96, 241.06], ["M9", 3.96, 243.06], ["M9", 3.96, 245.06],
  ["M9", 3.96, 247.06], ["M9", 3.96, 249.06], ["M9", 3.96, 251.06], ["M9", 14.76, 223.06], ["M9", 14.76, 225.06], ["M9", 14.76, 227.06],
  ["M9", 14.76, 229.06], ["M9", 14.76, 231.06], ["M9", 14.76, 233.06], ["M9", 14.76, 235.06], ["M9", 14.76, 237.06], ["M9", 14.76, 239.06],
  ["M9", 14.76, 241.06], ["M9", 14.76, 243.06], ["M9", 14.76, 245.06], ["M9", 14.76, 247.06], ["M9", 14.76, 249.06], ["M9", 14.76, 251.06],
  ["M9", 25.56, 223.06], ["M9", 25.56, 225.06], ["M9", 25.56, 227.06], ["M9", 25.56, 229.06], ["M9", 25.56, 231.06], ["M9", 25.56, 233.06],
  ["M9", 25.56, 235.06], ["M9", 25.56, 237.06], ["M9", 25.56, 239.06], ["M9", 25.56, 241.06], ["M9", 25.56, 243.06], ["M9", 25.56, 245.06],
  ["M9", 25.56, 247.06], ["M9", 25.56, 249.06], ["M9", 25.56, 251.06], ["M9", 47.16, 7.06], ["M9", 47.16, 9.06], ["M9", 47.16, 11.06],
  ["M9", 47.16, 13.06], ["M9", 47.16, 15.06], ["M9", 47.16, 17.06], ["M9", 47.16, 19.06], ["M9", 47.16, 21.06], ["M9", 47.16, 23.06],
  ["M9", 47.16, 25.06], ["M9", 47.16, 27.06], ["M9", 47.16, 29.06], ["M9", 47.16, 31.06], ["M9", 47.16, 33.06], ["M9", 47.16, 35.06],
  ["M9", 57.96, 7.06], ["M9", 57.96, 9.06], ["M9", 57.96, 11.06], ["M9", 57.96, 13.06], ["M9", 57.96, 15.06], ["M9", 57.96, 17.06],
  ["M9", 57.96, 19.06], ["M9", 57.96, 21.06], ["M9", 57.96, 23.06], ["M9", 57.96, 25.06], ["M9", 57.96, 27.06], ["M9", 57.96, 29.06],
  ["M9", 57.96, 31.06], ["M9", 57.96, 33.06], ["M9", 57.96, 35.06], ["M9", 68.76, 7.06], ["M9", 68.76, 9.06], ["M9", 68.76, 11.06],
  ["M9", 68.76, 13.06], ["M9", 68.76, 15.06], ["M9", 68.76, 17.06], ["M9", 68.76, 19.06], ["M9", 68.76, 21.06], ["M9", 68.76, 23.06],
  ["M9", 68.76, 25.06], ["M9", 68.76, 27.06], ["M9", 68.76, 29.06], ["M9", 68.76, 31.06], ["M9", 68.76, 33.06], ["M9", 68.76, 35.06],
  ["M9", 47.16, 93.46], ["M9", 47.16, 95.46], ["M9", 47.16, 97.46], ["M9", 47.16, 99.46], ["M9", 47.16, 101.46], ["M9", 47.16, 103.46],
  ["M9", 47.16, 105.46], ["M9", 47.16, 107.46], ["M9", 47.16, 109.46], ["M9", 47.16, 111.46], ["M9", 47.16, 113.46], ["M9", 47.16, 115.46],
  ["M9", 47.16, 117.46], ["M9", 47.16, 119.46], ["M9", 47.16, 121.46], ["M9", 57.96, 93.46], ["M9", 57.96, 95.46], ["M9", 57.96, 97.46],
  ["M9", 57.96, 99.46], ["M9", 57.96, 101.46], ["M9", 57.96, 103.46], ["M9", 57.96, 105.46], ["M9", 57.96, 107.46], ["M9", 57.96, 109.46],
  ["M9", 57.96, 111.46], ["M9", 57.96, 113.46], ["M9", 57.96, 115.46], ["M9", 57.96, 117.46], ["M9", 57.96, 119.46], ["M9", 57.96, 121.46],
  ["M9", 68.76, 93.46], ["M9", 68.76, 95.46], ["M9", 68.76, 97.46], ["M9", 68.76, 99.46], ["M9", 68.76, 101.46], ["M9", 68.76, 103.46],
  ["M9", 68.76, 105.46], ["M9", 68.76, 107.46], ["M9", 68.76, 109.46], ["M9", 68.76, 111.46], ["M9", 68.76, 113.46], ["M9", 68.76, 115.46],
  ["M9", 68.76, 117.46], ["M9", 68.76, 119.46], ["M9", 68.76, 121.46], ["M9", 47.16, 179.86], ["M9", 47.16, 181.86], ["M9", 47.16, 183.86],
  ["M9", 47.16, 185.86], ["M9", 47.16, 187.86], ["M9", 47.16, 189.86], ["M9", 47.16, 191.86], ["M9", 47.16, 193.86], ["M9", 47.16, 195.86],
  ["M9", 47.16, 197.86], ["M9", 47.16, 199.86], ["M9", 47.16, 201.86], ["M9", 47.16, 203.86], ["M9", 47.16, 205.86], ["M9", 47.16, 207.86],
  ["M9", 57.96, 179.86], ["M9", 57.96, 181.86], ["M9", 57.96, 183.86], ["M9", 57.96, 185.86], ["M9", 57.96, 187.86], ["M9", 57.96, 189.86],
  ["M9", 57.96, 191.86], ["M9", 57.96, 193.86], ["M9", 57.96, 195.86], ["M9", 57.96, 197.86], ["M9", 57.96, 199.86], ["M9", 57.96, 201.86],
  ["M9", 57.96, 203.86], ["M9", 57.96, 205.86], ["M9", 57.96, 207.86], ["M9", 68.76, 179.86], ["M9", 68.76, 181.86], ["M9", 68.76, 183.86],
  ["M9", 68.76, 185.86], ["M9", 68.76, 187.86], ["M9", 68.76, 189.86], ["M9", 68.76, 191.86], ["M9", 68.76, 193.86], ["M9", 68.76, 195.86],
  ["M9", 68.76, 197.86], ["M9", 68.76, 199.86], ["M9", 68.76, 201.86], ["M9", 68.76, 203.86], ["M9", 68.76, 205.86], ["M9", 68.76, 207.86],
  ["M9", 90.36, 50.26], ["M9", 90.36, 52.26], ["M9", 90.36, 54.26], ["M9", 90.36, 56.26], ["M9", 90.36, 58.26], ["M9", 90.36, 60.26],
  ["M9", 90.36, 62.26], ["M9", 90.36, 64.26], ["M9", 90.36, 66.26], ["M9", 90.36, 68.26], ["M9", 90.36, 70.26], ["M9", 90.36, 72.26],
  ["M9", 90.36, 74.26], ["M9", 90.36, 76.26], ["M9", 90.36, 78.26], ["M9", 101.16, 50.26], ["M9", 101.16, 52.26], ["M9", 101.16, 54.26],
  ["M9", 101.16, 56.26], ["M9", 101.16, 58.26], ["M9", 101.16, 60.26], ["M9", 101.16, 62.26], ["M9", 101.16, 64.26], ["M9", 101.16, 66.26],
  ["M9", 101.16, 68.26], ["M9", 101.16, 70.26], ["M9", 101.16, 72.26], ["M9", 101.16, 74.26], ["M9", 101.16, 76.26], ["M9", 101.16, 78.26],
  ["M9", 111.96, 50.26], ["M9", 111.96, 52.26], ["M9", 111.96, 54.26], ["M9", 111.96, 56.26], ["M9", 111.96, 58.26], ["M9", 111.96, 60.26],
  ["M9", 111.96, 62.26], ["M9", 111.96, 64.26], ["M9", 111.96, 66.26], ["M9", 111.96, 68.26], ["M9", 111.96, 70.26], ["M9", 111.96, 72.26],
  ["M9", 111.96, 74.26], ["M9", 111.96, 76.26], ["M9", 111.96, 78.26], ["M9", 90.36, 136.66], ["M9", 90.36, 138.66], ["M9", 90.36, 140.66],
  ["M9", 90.36, 142.66], ["M9", 90.36, 144.66], ["M9", 90.36, 146.66], ["M9", 90.36, 148.66], ["M9", 90.36, 150.66], ["M9", 90.36, 152.66],
  ["M9", 90.36, 154.66], ["M9", 90.36, 156.66], ["M9", 90.36, 158.66], ["M9", 90.36, 160.66], ["M9", 90.36, 162.66], ["M9", 90.36, 164.66],
  ["M9", 101.16, 136.66], ["M9", 101.16, 138.66], ["M9", 101.16, 140.66], ["M9", 101.16, 142.66], ["M9", 101.16, 144.66], ["M9", 101.16, 146.66],
  ["M9", 101.16, 148.66], ["M9", 101.16, 150.66], ["M9", 101.16, 152.66], ["M9", 101.16, 154.66], ["M9", 101.16, 156.66], ["M9", 101.16, 158.66],
  ["M9", 101.16, 160.66], ["M9", 101.16, 162.66], ["M9", 101.16, 164.66], ["M9", 111.96, 136.66], ["M9", 111.96, 138.66], ["M9", 111.96, 140.66],
  ["M9", 111.96, 142.66], ["M9", 111.96, 144.66], ["M9", 111.96, 146.66], ["M9", 111.96, 148.66], ["M9", 111.96, 150.66], ["M9", 111.96, 152.66],
  ["M9", 111.96, 154.66], ["M9", 111.96, 156.66], ["M9", 111.96, 158.66], ["M9", 111.96, 160.66], ["M9", 111.96, 162.66], ["M9", 111.96, 164.66],
  ["M9", 90.36, 223.06], ["M9", 90.36, 225.06], ["M9", 90.36, 227.06], ["M9", 90.36, 229.06], ["M9", 90.36, 231.06], ["M9", 90.36, 233.06],
  ["M9", 90.36, 235.06], ["M9", 90.36, 237.06], ["M9", 90.36, 239.06], ["M9", 90.36, 241.06], ["M9", 90.36, 243.06], ["M9", 90.36, 245.06],
  ["M9", 90.36, 247.06], ["M9", 90.36, 249.06], ["M9", 90.36, 251.06], ["M9", 101.16, 223.06], ["M9", 101.16, 225.06], ["M9", 101.16, 227.06],
  ["M9", 101.16, 229.06], ["M9", 101.16, 231.06], ["M9", 101.16, 233.06], ["M9", 101.16, 235.06], ["M9", 101.16, 237.06], ["M9", 101.16, 239.06],
  ["M9", 101.16, 241.06], ["M9", 101.16, 243.06], ["M9", 101.16, 245.06], ["M9", 101.16, 247.06], ["M9", 101.16, 249.06], ["M9", 101.16, 251.06],
  ["M9", 111.96, 223.06], ["M9", 111.96, 225.06], ["M9", 111.96, 227.06], ["M9", 111.96, 229.06], ["M9", 111.96, 231.06], ["M9", 111.96, 233.06],
  ["M9", 111.96, 235.06], ["M9", 111.96, 237.06], ["M9", 111.96, 239.06], ["M9", 111.96, 241.06], ["M9", 111.96, 243.06], ["M9", 111.96, 245.06],
  ["M9", 111.96, 247.06], ["M9", 111.96, 249.06], ["M9", 111.96, 251.06], ["M9", 133.56, 7.06], ["M9", 133.56, 9.06], ["M9", 133.56, 11.06],
  ["M9", 133.56, 13.06], ["M9", 133.56, 15.06], ["M9", 133.56, 17.06], ["M9", 133.56, 19.06], ["M9", 133.56, 21.06], ["M9", 133.56, 23.06],
  ["M9", 133.56, 25.06], ["M9", 133.56, 27.06], ["M9", 133.56, 29.06], ["M9", 133.56, 31.06], ["M9", 133.56, 33.06], ["M9", 133.56, 35.06],
  ["M9", 144.36, 7.06], ["M9", 144.36, 9.06], ["M9", 144.36, 11.06], ["M9", 144.36, 13.06], ["M9", 144.36, 15.06], ["M9", 144.36, 17.06],
  ["M9", 144.36, 19.06], ["M9", 144.36, 21.06], ["M9", 144.36, 23.06], ["M9", 144.36, 25.06], ["M9", 144.36, 27.06], ["M9", 144.36, 29.06],
  ["M9", 144.36, 31.06], ["M9", 144.36, 33.06], ["M9", 144.36, 35.06], ["M9", 155.16, 7.06], ["M9", 155.16, 9.06], ["M9", 155.16, 11.06],
  ["M9", 155.16, 13.06], ["M9", 155.16, 15.06], ["M9", 155.16, 17.06], ["M9", 155.16, 19.06], ["M9", 155.16, 21.06], ["M9", 155.16, 23.06],
  ["M9", 155.16, 25.06], ["M9", 155.16, 27.06], ["M9", 155.16, 29.06], ["M9", 155.16, 31.06], ["M9", 155.16, 33.06], ["M9", 155.16, 35.06],
  ["M9", 133.56, 93.46], ["M9", 133.56, 95.46], ["M9", 133.56, 97.46], ["M9", 133.56, 99.46], ["M9", 133.56, 101.46], ["M9", 133.56, 103.46],
  ["M9", 133.56, 105.46], ["M9", 133.56, 107.46], ["M9", 133.56, 109.46], ["M9", 133.56, 111.46], ["M9", 133.56, 113.46], ["M9", 133.56, 115.46],
  ["M9", 133.56, 117.46], ["M9", 133.56, 119.46], ["M9", 133.56, 121.46], ["M9", 144.36, 93.46], ["M9", 144.36, 95.46], ["M9", 144.36, 97.46],
  ["M9", 144.36, 99.46], ["M9", 144.36, 101.46], ["M9", 144.36, 103.46], ["M9", 144.36, 105.46], ["M9", 144.36, 107.46], ["M9", 144.36, 109.46],
  ["M9", 144.36, 111.46], ["M9", 144.36, 113.46], ["M9", 144.36, 115.46], ["M9", 144.36, 117.46], ["M9", 144.36, 119.46], ["M9", 144.36, 121.46],
  ["M9", 155.16, 93.46], ["M9", 155.16, 95.46], ["M9", 155.16, 97.46], ["M9", 155.16, 99.46], ["M9", 155.16, 101.46], ["M9", 155.16, 103.46],
  ["M9", 155.16, 105.46], ["M9", 155.16, 107.46], ["M9", 155.16, 109.46], ["M9", 155.16, 111.46], ["M9", 155.16, 113.46], ["M9", 155.16, 115.46],
  ["M9", 155.16, 117.46], ["M9", 155.16, 119.46], ["M9", 155.16, 121.46], ["M9", 133.56, 179.86], ["M9", 133.56, 181.86], ["M9", 133.56, 183.86],
  ["M9", 133.56, 185.86], ["M9", 133.56, 187.86], ["M9", 133.56, 189.86], ["M9", 133.56, 191.86], ["M9", 133.56, 193.86], ["M9", 133.56, 195.86],
  ["M9", 133.56, 197.86], ["M9", 133.56, 199.86], ["M9", 133.56, 201.86], ["M9", 133.56, 203.86], ["M9", 133.56, 205.86], ["M9", 133.56, 207.86],
  ["M9", 144.36, 179.86], ["M9", 144.36, 181.86], ["M9", 144.36, 183.86], ["M9", 144.36, 185.86], ["M9", 144.36, 187.86], ["M9", 144.36, 189.86],
  ["M9", 144.36, 191.86], ["M9", 144.36, 193.86], ["M9", 144.36, 195.86], ["M9", 144.36, 197.86], ["M9", 144.36, 199.86], ["M9", 144.36, 201.86],
  ["M9", 144.36, 203.86], ["M9", 144.36, 205.86], ["M9", 144.36, 207.86], ["M9", 155.16, 179.86], ["M9", 155.16, 181.86], ["M9", 155.16, 183.86],
  ["M9", 155.16, 185.86], ["M9", 155.16, 187.86], ["M9", 155.16, 189.86], ["M9", 155.16, 191.86], ["M9", 155.16, 193.86], ["M9", 155.16, 195.86],
  ["M9", 155.16, 197.86], ["M9", 155.16, 199.86], ["M9", 155.16, 201.86], ["M9", 155.16, 203.86], ["M9", 155.16, 205.86], ["M9", 155.16, 207.86],
  ["M9", 176.76, 50.26], ["M9", 176.76, 52.26], ["M9", 176.76, 54.26], ["M9", 176.76, 56.26], ["M9", 176.76, 58.26], ["M9", 176.76, 60.26],
  ["M9", 176.76, 62.26], ["M9", 176.76, 64.26], ["M9", 176.76, 66.26], ["M9", 176.76, 68.26], ["M9", 176.76, 70.26], ["M9", 176.76, 72.26],
  ["M9", 176.76, 74.26], ["M9", 176.76, 76.26], ["M9", 176.76, 78.26], ["M9", 187.56, 50.26], ["M9", 187.56, 52.26], ["M9", 187.56, 54.26],
  ["M9", 187.56, 56.26], ["M9", 187.56, 58.26], ["M9", 187.56, 60.26], ["M9", 187.56, 62.26], ["M9", 187.56, 64.26], ["M9", 187.56, 66.26],
  ["M9", 187.56, 68.26], ["M9", 187.56, 70.26], ["M9", 187.56, 72.26], ["M9", 187.56, 74.26], ["M9", 187.56, 76.26], ["M9", 187.56, 78.26],
  ["M9", 198.36, 50.26], ["M9", 198.36, 52.26], ["M9", 198.36, 54.26], ["M9", 198.36, 56.26], ["M9", 198.36, 58.26], ["M9", 198.36, 60.26],
  ["M9", 198.36, 62.26], ["M9", 198.36, 64.26], ["M9", 198.36, 66.26], ["M9", 198.36, 68.26], ["M9", 198.36, 70.26], ["M9", 198.36, 72.26],
  ["M9", 198.36, 74.26], ["M9", 198.36, 76.26], ["M9", 198.36, 78.26], ["M9", 176.76, 136.66], ["M9", 176.76, 138.66], ["M9", 176.76, 140.66],
  ["M9", 176.76, 142.66], ["M9", 176.76, 144.66], ["M9", 176.76, 146.66], ["M9", 176.76, 148.66], ["M9", 176.76, 150.66], ["M9", 176.76, 152.66],
  ["M9", 176.76, 154.66], ["M9", 176.76, 156.66], ["M9", 176.76, 158.66], ["M9", 176.76, 160.66], ["M9", 176.76, 162.66], ["M9", 176.76, 164.66],
  ["M9", 187.56, 136.66], ["M9", 187.56, 138.66], ["M9", 187.56, 140.66], ["M9", 187.56, 142.66], ["M9", 187.56, 144.66], ["M9", 187.56, 146.66],
  ["M9", 187.56, 148.66], ["M9", 187.56, 150.66], ["M9", 187.56, 152.66], ["M9", 187.56, 154.66], ["M9", 187.56, 156.66], ["M9", 187.56, 158.66],
  ["M9", 187.56, 160.66], ["M9", 187.56, 162.66], ["M9", 187.56, 164.66], ["M9", 198.36, 136.66], ["M9", 198.36, 138.66], ["M9", 198.36, 140.66],
  ["M9", 198.36, 142.66], ["M9", 198.36, 144.66], ["M9", 198.36, 146.66], ["M9", 198.36, 148.66], ["M9", 198.36, 150.66], ["M9", 198.36, 152.66],
  ["M9", 198.36, 154.66], ["M9", 198.36, 156.66], ["M9", 198.36, 158.66], ["M9", 198.36, 160.66], ["M9", 198.36, 162.66], ["M9", 198.36, 164.66],
  ["M9", 176.76, 223.06], ["M9", 176.76, 225.06], ["M9", 176.76, 227.06], ["M9", 176.76, 229.06], ["M9", 176.76, 231.06], ["M9", 176.76, 233.06],
  ["M9", 176.76, 235.06], ["M9", 176.76, 237.06], ["M9", 176.76, 239.06], ["M9", 176.76, 241.06], ["M9", 176.76, 243.06], ["M9", 176.76, 245.06],
  ["M9", 176.76, 247.06], ["M9", 176.76, 249.06], ["M9", 176.76, 251.06], ["M9", 187.56, 223.06], ["M9", 187.56, 225.06], ["M9", 187.56, 227.06],
  ["M9", 187.56, 229.06], ["M9", 187.56, 231.06], ["M9", 187.56, 233.06], ["M9", 187.56, 235.06], ["M9", 187.56, 237.06], ["M9", 187.56, 239.06],
  ["M9", 187.56, 241.06], ["M9", 187.56, 243.06], ["M9", 187.56, 245.06], ["M9", 187.56, 247.06], ["M9", 187.56, 249.06], ["M9", 187.56, 251.06],
  ["M9", 198.36, 223.06], ["M9", 198.36, 225.06], ["M9", 198.36, 227.06], ["M9", 198.36, 229.06], ["M9", 198.36, 231.06], ["M9", 198.36, 233.06],
  ["M9", 198.36, 235.06], ["M9", 198.36, 237.06], ["M9", 198.36, 239.06], ["M9", 198.36, 241.06], ["M9", 198.36, 243.06], ["M9", 198.36, 245.06],
  ["M9", 198.36, 247.06], ["M9", 198.36, 249.06], ["M9", 198.36, 251.06], ["M9", 219.96, 7.06], ["M9", 219.96, 9.06], ["M9", 219.96, 11.06],
  ["M9", 219.96, 13.06], ["M9", 219.96, 15.06], ["M9", 219.96, 17.06], ["M9", 219.96, 19.06], ["M9", 219.96, 21.06], ["M9", 219.96, 23.06],
  ["M9", 219.96, 25.06], ["M9", 219.96, 27.06], ["M9", 219.96, 29.06], ["M9", 219.96, 31.06], ["M9", 219.96, 33.06], ["M9", 219.96, 35.06],
  ["M9", 230.76, 7.06], ["M9", 230.76, 9.06], ["M9", 230.76, 11.06], ["M9", 230.76, 13.06], ["M9", 230.76, 15.06], ["M9", 230.76, 17.06],
  ["M9", 230.76, 19.06], ["M9", 230.76, 21.06], ["M9", 230.76, 23.06], ["M9", 230.76, 25.06], ["M9", 230.76, 27.06], ["M9", 230.76, 29.06],
  ["M9", 230.76, 31.06], ["M9", 230.76, 33.06], ["M9", 230.76, 35.06], ["M9", 241.56, 7.06], ["M9", 241.56, 9.06], ["M9", 241.56, 11.06],
  ["M9", 241.56, 13.06], ["M9", 241.56, 15.06], ["M9", 241.56, 17.06], ["M9", 241.56, 19.06], ["M9", 241.56, 21.06], ["M9", 241.56, 23.06],
  ["M9", 241.56, 25.06], ["M9", 241.56, 27.06], ["M9", 241.56, 29.06], ["M9", 241.56, 31.06], ["M9", 241.56, 33.06], ["M9", 241.56, 35.06],
  ["M9", 219.96, 93.46], ["M9", 219.96, 95.46], ["M9", 219.96, 97.46], ["M9", 219.96, 99.46], ["M9", 219.96, 101.46], ["M9", 219.96, 103.46],
  ["M9", 219.96, 105.46], ["M9", 219.96, 107.46], ["M9", 219.96, 109.46], ["M9", 219.96, 111.46], ["M9", 219.96, 113.46], ["M9", 219.96, 115.46],
  ["M9", 219.96, 117.46], ["M9", 219.96, 119.46], ["M9", 219.96, 121.46], ["M9", 230.76, 93.46], ["M9", 230.76, 95.46], ["M9", 230.76, 97.46],
  ["M9", 230.76, 99.46], ["M9", 230.76, 101.46], ["M9", 230.76, 103.46], ["M9", 230.76, 105.46], ["M9", 230.76, 107.46], ["M9", 230.76, 109.46],
  ["M9", 230.76, 111.46], ["M9", 230.76, 113.46], ["M9", 230.76, 115.46], ["M9", 230.76, 117.46], ["M9", 230.76, 119.46], ["M9", 230.76, 121.46],
  ["M9", 241.56, 93.46], ["M9", 241.56, 95.46], ["M9", 241.56, 97.46], ["M9", 241.56, 99.46], ["M9", 241.56, 101.46], ["M9", 241.56, 103.46],
  ["M9", 241.56, 105.46], ["M9", 241.56, 107.46], ["M9", 241.56, 109.46], ["M9", 241.56, 111.46], ["M9", 241.56, 113.46], ["M9", 241.56, 115.46],
  ["M9", 241.56, 117.46], ["M9", 241.56, 119.46], ["M9", 241.56, 121.46], ["M9", 219.96, 179.86], ["M9", 219.96, 181.86], ["M9", 219.96, 183.86],
  ["M9", 219.96, 185.86], ["M9", 219.96, 187.86], ["M9", 219.96, 189.86], ["M9", 219.96, 191.86], ["M9", 219.96, 193.86], ["M9", 219.96, 195.86],
  ["M9", 219.96, 197.86], ["M9", 219.96, 199.86], ["M9", 219.96, 201.86], ["M9", 219.96, 203.86], ["M9", 219.96, 205.86], ["M9", 219.96, 207.86],
  ["M9", 230.76, 179.86], ["M9", 230.76, 181.86], ["M9", 230.76, 183.86], ["M9", 230.76, 185.86], ["M9", 230.76, 187.86], ["M9", 230.76, 189.86],
  ["M9", 230.76, 191.86], ["M9", 230.76, 193.86], ["M9", 230.76, 195.86], ["M9", 230.76, 197.86], ["M9", 230.76, 199.86], ["M9", 230.76, 201.86],
  ["M9", 230.76, 203.86], ["M9", 230.76, 205.86], ["M9", 230.76, 207.86], ["M9", 241.56, 179.86], ["M9", 241.56, 181.86], ["M9", 241.56, 183.86],
  ["M9", 241.56, 185.86], ["M9", 241.56, 187.86], ["M9", 241.56, 189.86], ["M9", 241.56, 191.86], ["M9", 241.56, 193.86], ["M9", 241.56, 195.86],
  ["M9", 241.56, 197.86], ["M9", 241.56, 199.86], ["M9", 241.56, 201.86], ["M9", 241.56, 203.86], ["M9", 241.56, 205.86], ["M9", 241.56, 207.86],
]
