import os
from collections import Counter, defaultdict

# REGIONS
# One rectangle per region in grid tiles, (x0, y0, x1, y1) inclusive. Logic
# columns run from 2 to 124 and rows from 2 to 93. Block RAM sits in rows 22,
# 46, 70 and 82, multipliers in rows 10, 34 and 58.
#
# The capture region spans the columns of the video balls (54 to 121 on the top
# edge) down to the block RAM row 22, so the capture FIFO EBRs sit next to the
# packer that writes them. A further region is added only after a trial run on
# the full netlist has shown that the set places.
REGIONS = {
    "capture": (54, 2, 121, 22),
}

# Cell-name prefixes of the flattened netlist and the clock that marks the
# cells of the region. The prefix takes video capture and every capture FIFO.
UNITS = [
    ("u_speed_bridge.u_capture", "capture", "vid_clk"),
    ("u_speed_bridge.g_capture_fifo[", "capture", "vid_clk"),
]

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
COUNTED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")

DEFAULT_REGIONS = "capture"

enabled = [name for name in os.environ.get("FLOORPLAN_REGIONS", DEFAULT_REGIONS).split(",") if name]
unknown = [name for name in enabled if name not in REGIONS]
if unknown:
    raise ValueError(f"floorplan: no region named {', '.join(unknown)}")


def unit_of(name):
    for prefix, region, clock in UNITS:
        if name.startswith(prefix):
            return region, clock
    return None, None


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


# CLOCK OF EACH CELL
# Only the side of a FIFO on the region's clock belongs to the region, so a
# flop goes by its clock and a LUT by the clocks of the flops and block RAM
# ports it feeds. A LUT that feeds only other LUTs stays free.
def net_name(cell, port):
    for key, value in cell.ports:
        if key == port:
            return value.net.name if value.net is not None else None
    return None


def ram_clock(cell, port):
    side = "B" if port.rstrip("0123456789").endswith("B") else "A"
    return net_name(cell, "CLK" + side)


def clocks_fed(cell):
    found = set()
    for port, info in cell.ports:
        driver = info.net.driver if info.net is not None else None
        if driver is None or driver.cell is None or driver.cell.name != cell.name or driver.port != port:
            continue
        for user in list(info.net.users):
            if user.cell.type == "TRELLIS_FF":
                found.add(net_name(user.cell, "CLK"))
            elif user.cell.type == "DP16KD":
                found.add(ram_clock(user.cell, user.port))
    return found


def on_clock(cell, clock):
    if cell.type == "DP16KD":
        return True
    if cell.type == "TRELLIS_FF":
        return clock in (net_name(cell, "CLK") or "")
    fed = clocks_fed(cell)
    return bool(fed) and all(clock in (name or "") for name in fed)


# ASSIGNMENT
# Clusters stay free. With their members constrained, the heap placer failed
# to legalise carry chains inside a region and the static one stalled.
assigned = {}
for root, group in members.items():
    if len(group) > 1:
        continue
    region, clock = unit_of(group[0])
    if region in enabled and on_clock(cells[group[0]], clock):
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
clocks = Counter(net_name(cells[name], "CLK") for name in assigned if cells[name].type == "TRELLIS_FF")
print("floorplan: flops by clock: " + ", ".join(f"{name} {count}" for name, count in clocks.items()))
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
if enabled and not assigned:
    raise RuntimeError("floorplan: no cell matched the region prefixes")
