#!/usr/bin/env python3
import glob
import os
import shutil
import sys

# The output valid register loses its reset term, so pred_valid stays
# unknown after reset until the first redirect clears it.
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.v")):
    shutil.copy(path, target)

path = os.path.join(target, "bpu_output.v")
with open(path) as handle:
    text = handle.read()
reset = "        if (!rst_n || redirect_active)\n            out_valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"{path}: the reset of out_valid was not found once")
with open(path, "w") as handle:
    handle.write(text.replace(reset, "        if (redirect_active)\n            out_valid <= 1'b0;\n"))
