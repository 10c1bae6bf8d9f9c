#!/usr/bin/env python3
"""Equivalence job of the placed netlist against the RTL reference."""

import os
import re
import shutil
import sys

folder, stages = sys.argv[1], sys.argv[2]
libraries = sys.argv[3:]

# Take the scan outputs off a copy of the netlist, as off the reference
with open(os.path.join(folder, "in", "placed.v")) as handle:
    text = handle.read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;\s*$", "  wire [15:0] scan_out;", body, count=1, flags=re.M)
with open(os.path.join(folder, "in", "candidate.v"), "w") as handle:
    handle.write(head + ");" + body)

# Copy the synthesis stages as hints, since the checker refuses links
target = os.path.join(folder, "in", "stages")
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(stages, target)

job = f"""# Written by tools/equiv_job.py
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: 'mmse_engine'
verilog_design2_top: 'mmse_engine'
liberty_files: [{', '.join(repr(lib) for lib in libraries)}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
"""
with open(os.path.join(folder, "job.yaml"), "w") as handle:
    handle.write(job)
print(f"equiv_job: job.yaml written in {folder}")
