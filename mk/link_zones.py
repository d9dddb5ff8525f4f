import importlib.util
import os

# Out-of-context zones for the triplicated link units are those of the flow's zone table, which keeps every pair
# of copies out of a shared clock spine strip unless the table lists the pair. The rows are checked here for their
# own gaps only, not against the zones of other units.
GAP = 2

# Inside link_rx_fabric the state machine is a level down, so its row gets the out-of-context instance path
OOC_INSTANCE = {"link_rx_fabric": "u_fsm", "link_mgr": "", "link_credit": ""}


def load_flow_zones():
    path = os.path.join(os.environ.get("KT_ROOT", "."), "flow", "zones.py")
    spec = importlib.util.spec_from_file_location("flow_zones", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


flow_zones = load_flow_zones()
table = {row["name"]: row for row in flow_zones.UNITS}
top = os.environ.get("KT_LINK_OOC_TOP")
unit = os.environ.get("KT_LINK_ZONE_UNIT")
if top not in OOC_INSTANCE:
    raise RuntimeError(f"link zones: no out-of-context top {top}")
if unit not in table or not unit.startswith(("rx_fsm_", "link_mgr_", "link_credit_")):
    raise RuntimeError(f"link zones: no zones for unit {unit}")

# The flow's placement code applies the rows, with its gap check set to the gap used here
flow_zones.MIN_GAP = GAP
rows = [{"name": unit, "instance": OOC_INSTANCE[top], "zones": table[unit]["zones"],
         "shared": table[unit].get("shared", [])}]
flow_zones.apply_zones(globals()["ctx"], rows, unit if OOC_INSTANCE[top] == "" else None)
