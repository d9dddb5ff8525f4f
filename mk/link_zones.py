import importlib.util
import os

# Out-of-context zones for the triplicated link units. Copies are kept 2 tiles apart in a triangle, so every
# pair of copies faces across one gap. Copy 0 sits where the flow's zone table puts it and the other two are
# drawn in around it. The flow's table for the whole device still keeps 8 tiles between copies, so these rows
# are checked here for their own gaps only, not against the zones of other units.
GAP = 2
ZONES = {
    "rx_fsm_a": [(5, 69, 11, 74), (14, 69, 20, 74), (9, 77, 15, 82)],
    "rx_fsm_b": [(120, 67, 124, 74), (113, 67, 117, 74), (116, 77, 120, 84)],
    "link_mgr_a": [(28, 67, 35, 73), (38, 67, 45, 73), (32, 76, 39, 82)],
    "link_mgr_b": [(97, 68, 104, 74), (87, 68, 94, 74), (91, 77, 98, 83)],
    "link_credit_a": [(46, 83, 52, 89), (55, 83, 61, 89), (50, 74, 56, 80)],
    "link_credit_b": [(99, 80, 106, 87), (89, 80, 96, 87), (93, 70, 100, 77)],
}

# Inside link_rx_fabric the state machine is a level down, so its row gets the out-of-context instance path
OOC_INSTANCE = {"link_rx_fabric": "u_fsm", "link_mgr": "", "link_credit": ""}


def load_flow_zones():
    path = os.path.join(os.environ.get("KT_ROOT", "."), "flow", "zones.py")
    spec = importlib.util.spec_from_file_location("flow_zones", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


flow_zones = load_flow_zones()
top = os.environ.get("KT_LINK_OOC_TOP")
unit = os.environ.get("KT_LINK_ZONE_UNIT")
if top not in OOC_INSTANCE:
    raise RuntimeError(f"link zones: no out-of-context top {top}")
if unit not in ZONES:
    raise RuntimeError(f"link zones: no zones for unit {unit}")

# The flow's placement code applies the rows, with its gap check set to the gap used here
flow_zones.MIN_GAP = GAP
rows = [{"name": unit, "instance": OOC_INSTANCE[top], "zones": ZONES[unit]}]
flow_zones.apply_zones(globals()["ctx"], rows, unit if OOC_INSTANCE[top] == "" else None)
