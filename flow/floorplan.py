import os
from collections import Counter, defaultdict

# REGIONS
# Rectangles in grid tiles, (x0, y0, x1, y1) inclusive. Logic columns run from
# 2 to 124 and rows from 2 to 93. Block RAM sits in rows 22, 46, 70 and 82,
# multipliers in rows 10, 34 and 58, so a rectangle that must hold EBRs spans
# one of those rows.
REGIONS = {
    "link":     [(2, 14, 13, 30)],
    "host":     [(2, 35, 13, 50)],
    "command":  [(2, 59, 4, 93)],
    "trace":    [(5, 84, 46, 93)],
    "capture":  [(90, 2, 123, 9), (96, 11, 109, 23)],
    "memory":   [(110, 11, 124, 93)],
    "pair0":    [(14, 24, 109, 47), (14, 2, 89, 23), (90, 11, 95, 23), (2, 2, 13, 13)],
    "pair1":    [(14, 48, 109, 81), (47, 83, 109, 93), (5, 51, 13, 81)],
}

# The trace EBRs take row 82 under pair 1, so the muxes keep rows 22 to 70.
TRACE_EBR_ROW = 82
TRACE_EBR_COLUMNS = (8, 107)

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
    ("u_speed_bridge.u_capture_fifo.", "capture"),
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

enabled = [name for name in os.environ.get("FLOORPLAN_REGIONS", ",".join(REGIONS)).split(",") if name]
unknown = [name for name in enabled if name not in REGIONS]
if unknown:
    raise ValueError(f"floorplan: no region named {', '.join(unknown)}")


def region_of(name):
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


# CLUSTERS
# Carry chains and LUT RAM are placed as one cluster, so every member must get
# the same region. They are joined through their carry and write-port nets.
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
assigned = {}
for root, group in members.items():
    votes = Counter(region_of(name) for name in group)
    votes.pop(None, None)
    if not votes:
        continue
    region = votes.most_common(1)[0][0]
    if region in enabled:
        for name in group:
            assigned[name] = region

# REGION BELS
capacity = defaultdict(Counter)
for region in enabled:
    x0, y0, x1, y1 = REGIONS[region][0]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    bel_type = ctx.getBelType(bel)
    for region in enabled:
        rectangles = REGIONS[region]
        inside = [x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in rectangles]
        if region == "trace" and bel_type == "DP16KD" and loc.y == TRACE_EBR_ROW \
                and TRACE_EBR_COLUMNS[0] <= loc.x <= TRACE_EBR_COLUMNS[1]:
            ctx.addBelToRegion(region, bel)
            capacity[region][bel_type] += 1
        elif any(inside):
            if not inside[0]:
                ctx.addBelToRegion(region, bel)
            capacity[region][bel_type] += 1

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
