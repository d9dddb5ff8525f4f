import os
import runpy

# The refinement of flow/domain_refine.py in its legalising mode: copy pairs that the placer left outside their
# domain are drawn into it by the anneal, which leaves the rest to flow/domain_legalise.py
refine = runpy.run_path(os.environ.get("KT_REFINE_SCRIPT", "flow/domain_refine.py"),
                        init_globals={"ctx": ctx, "STRENGTH_USER": STRENGTH_USER, "KT_REFINE_IMPORTED": True})
refine["run"](ctx, STRENGTH_USER, legalise=True)
