import json
import os

path = os.environ["KT_PLACEMENT_DUMP"]
bels = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        bels[name] = str(cell.bel)
with open(path, "w") as handle:
    json.dump(bels, handle)
print(f"placement dump: {len(bels)} cells to {path}")
