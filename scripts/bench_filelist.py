#!/usr/bin/env python3
# Testbench file list for the four-state simulator
import json

design = json.load(open("design.json"))
bench = design["bench"]

# Print the include folders, the cell and macro models, the RTL and the bench
for folder in bench["inc"] + ["rtl"]:
    print(f"+incdir+{folder}")
print("-nospecify")
print("tb/cells/ICGx2_ASAP7_75t_R.v")
print("tb/cells/AO22x2_ASAP7_75t_R.v")
print("tb/models/fakeregfile_128x64.v")
for name in design["files"] + bench["files"]:
    print(name)
