import os
from collections import Counter, defaultdict

# REGIONS
# One rectangle per region in grid tiles, (x0, y0, x1, y1) inclusive. Logic
# columns run from 2 to 124 and rows from 2 to 93. Block RAM sits in rows 22,
# 46, 70 and 82, multipliers in rows 10, 34 and 58, so a region that holds
# EBRs spans one of those rows. Regions may overlap.
REGIONS = {
    "link":     (2, 12, 13, 33),
    "host":     (2, 36, 13, 56),
    "command":  (2, 60, 5, 93),
    "trace":    (14, 66, 75, 93),
    "capture":  (84, 2, 123, 23),
    "memory":   (110, 12, 124, 93),
    "pair0":    (14, 2, 109, 47),
    "pair1":    (6, 48, 109, 93),
}

# Cell-name prefixes of the flattened netlist, first match wins. Names come
# from yosys autoname, which names a cell after one of its nets, so a few
# cells carry the prefix of a neighbouring unit.
UNITS = [
    ("u_dsc_core.g_pair[0].", "pair0"),
    ("u_dsc_core.g_pair[1].", "pair1"),
    ("u_link_tx.", "link"),
    ("u_host_bridge.", "host"),
    ("u_trace_capture.", "trace"),
    ("u_speed_bridge.u_sdram.pin_cmd", "command"),
    ("u_speed_bridge.u_sdram.pin_addr", "command"),
    ("u_speed_bridge.u_sdram.code", "command"),
    ("u_speed_bridge.u_capture.", "capture"),
    ("u_speed_bridge.g_capture_fifo[", "capture"),
    ("u_speed_bridge.u_watchdog.", "capture"),
    ("u_speed_bridge.u_settings.", "capture"),
    ("u_speed_bridge.u_enable.", "capture"),
    ("u_speed_bridge.u_window.", "capture"),
    ("u_speed_bridge.u_arm.", "capture"),
    ("u_speed_bridge.u_abort.", "capture"),
    ("u_speed_bridge.u_rst_cap.", "capture"),
    ("u_speed_bridge.", "memory"),
]

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
COUNTED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# Only the memory region is applied by default. Every region placed alone, and
# two or more regions together stalled the static placer's legaliser.
DEFAULT_REGIONS = "memory"

enabled = [name for name in os.environ.get("FLOORPLAN_REGIONS", DEFAULT_REGIONS).split(",") if name]
unknown = [name for name in enabled if name not in REGIONS]
if unknown:
    raise ValueError(f"floorplan: no region named {', '.join(unknown)}")


def region_of(name):
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


# CLUSTERS
# Carry chains and LUT RAM are placed as one cluster. Their members are found
# through the carry and write-port nets.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[second] = first


cells = {}
for name, cell in list(ctx.cells):
    cells[name] = cell
for name, net in list(ctx.nets):
    driver = net.driver
    if driver.cell is None:
        continue
    if driver.port == "FCO" or driver.port.startswith("WDO") or driver.port.startswith("WADO") \
            or driver.port == "OFX" or net.name.endswith("$CCU2_FCI_INT"):
        for user in list(net.users):
            join(driver.cell.name, user.cell.name)

members = defaultdict(list)
for name, cell in cells.items():
    if cell.type in PLACEABLE:
        members[find(name)].append(name)

# ASSIGNMENT
# Clusters stay free. With their members constrained, the heap placer failed
# to legalise carry chains inside a region and the static one stalled.
assigned = {}
for root, group in members.items():
    if len(group) > 1:
        continue
    region = region_of(group[0])
    if region in enabled:
        assigned[group[0]] = region

# REGION BELS
capacity = defaultdict(Counter)
for region in enabled:
    ctx.createRectangularRegion(region, *REGIONS[region])

for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    for region in enabled:
        x0, y0, x1, y1 = REGIONS[region]
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[region][ctx.getBelType(bel)] += 1

# CONSTRAINTS
demand = defaultdict(Counter)
for name, region in assigned.items():
    ctx.constrainCellToRegion(name, region)
    demand[region][cells[name].type] += 1

overfull = []
for region in enabled:
    figures = []
    for bel_type in COUNTED:
        need, room = demand[region][bel_type], capacity[region][bel_type]
        if need:
            figures.append(f"{bel_type} {need}/{room} ({100.0 * need / room:.0f} %)" if room else f"{bel_type} {need}/0")
            if need > room:
                overfull.append(f"{region} {bel_type}")
    print(f"floorplan: region {region}: " + (", ".join(figures) if figures else "no cells"))
print(f"floorplan: {len(assigned)} of {len(cells)} cells constrained to {len(enabled)} regions")
if overfull:
    raise RuntimeError("floorplan: region over capacity: " + ", ".join(overfull))
