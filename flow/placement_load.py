import json
import os

# Every cell is bound with the placer's strength, so a later step may still move it
with open(os.environ["KT_PLACEMENT_LOAD"]) as handle:
    bels = json.load(handle)
bound = 0
for name, cell in ctx.cells:
    bel = bels.get(name)
    if bel is None:
        continue
    if cell.bel is not None:
        ctx.unbindBel(cell.bel)
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    bound += 1
missing = []
for name, cell in ctx.cells:
    if cell.bel is None:
        missing.append(name)
print(f"placement load: {bound} cells bound, {len(missing)} unbound")
if missing:
    raise RuntimeError(f"placement load: {len(missing)} cells have no bel in {os.environ['KT_PLACEMENT_LOAD']}, "
                       f"the first {missing[:3]}")
