# Floorplan regions for nextpnr-ecp5, run with --pre-place.
import os
import re
from collections import Counter, defaultdict

FLOORPLAN = os.environ.get("TUREEN_FLOORPLAN", "constraints/floorplan.txt")
REPORT = os.environ.get("TUREEN_FLOORPLAN_REPORT", "")
FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def fail(message):
    raise RuntimeError("floorplan: " + message)


# DEVICE
bels_by_tile = defaultdict(list)
width = height = 0
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    width = max(width, location.x)
    height = max(height, location.y)
    if kind in FABRIC_TYPES:
        bels_by_tile[(location.x, location.y)].append((bel, kind))


def bels_in(x0, y0, x1, y1):
    found = []
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            found.extend(bels_by_tile.get((x, y), []))
    return found


# REGION FILE
regions = []
fixed = []
if not os.path.isfile(FLOORPLAN):
    fail(f"{FLOORPLAN} is missing")
with open(FLOORPLAN) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "bel":
            if len(fields) != 3:
                fail(f"{FLOORPLAN}:{number}: expected 'bel', a cell name and a site")
            fixed.append((number, fields[1], fields[2]))
            continue
        if len(fields) < 7:
            fail(f"{FLOORPLAN}:{number}: expected a name, x0 y0 x1 y1, cell types and a prefix")
        try:
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        except ValueError:
            fail(f"{FLOORPLAN}:{number}: corner is not an integer")
        if not (0 <= x0 <= x1 <= width and 0 <= y0 <= y1 <= height):
            fail(f"{FLOORPLAN}:{number}: corners outside the {width} x {height} grid or reversed")
        kinds = FABRIC_TYPES if fields[5] == "all" else tuple(fields[5].split(","))
        if any(kind not in FABRIC_TYPES for kind in kinds):
            fail(f"{FLOORPLAN}:{number}: cell types must be 'all' or from {', '.join(FABRIC_TYPES)}")
        patterns = [re.compile(re.escape(prefix.rstrip("$")).replace(r"\*", r"\d+")
                               + ("$" if prefix.endswith("$") else "")) for prefix in fields[6:]]
        regions.append({"name": fields[0], "box": (x0, y0, x1, y1), "kinds": kinds,
                        "patterns": patterns})
if not regions:
    fail(f"{FLOORPLAN} holds no region")


def unit_of(name, kind):
    for region in regions:
        if kind not in region["kinds"]:
            continue
        for pattern in region["patterns"]:
            if pattern.match(name):
                return region["name"]
    return None


# CELL GROUPS
# Carry chains, LUT RAM slices and their write cells are placed as one cluster, so every cell of
# a cluster must land in the same region. Cells are joined by the carry and write nets and by
# the name stem that the packer gives the parts of one primitive.
cells = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC_TYPES:
        cells[name] = cell

# FIXED CELLS
# A fixed cell is bound before placement, so that the placer fills its tile around it. A region
# is not enough for a flop whose clock no neighbour shares, because every flop of a tile must
# share one clock and the legaliser can find its region full and search it forever.
for number, name, site in fixed:
    if name not in cells:
        fail(f"{FLOORPLAN}:{number}: no fabric cell named {name}")
    try:
        kind = ctx.getBelType(site)
    except Exception:
        fail(f"{FLOORPLAN}:{number}: no site named {site}")
    if kind != cells[name].type:
        fail(f"{FLOORPLAN}:{number}: site {site} is a {kind}, the cell a {cells[name].type}")
    if not ctx.checkBelAvail(site):
        fail(f"{FLOORPLAN}:{number}: site {site} is taken")
    ctx.bindBel(site, cells[name], STRENGTH_LOCKED)
    if not ctx.isBelLocationValid(site, False):
        fail(f"{FLOORPLAN}:{number}: {name} is not valid on {site}")
fixed_names = {name for _, name, _ in fixed}

parent = {name: name for name in cells}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(first, second):
    parent[find(first)] = find(second)


stems = {}
for name in cells:
    stem = name.split("$")[0]
    if "$" in name and stem:
        if stem in stems:
            join(name, stems[stem])
        else:
            stems[stem] = name

for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.name not in cells:
        continue
    if not (driver.port == "FCO" or driver.port.startswith("WDO") or driver.port.startswith("WADO")):
        continue
    for user in net.users:
        if user.cell is not None and user.cell.name in cells:
            join(driver.cell.name, user.cell.name)

# Cells named by synthesis alone ("$abc$...") take the unit of the nets around them.
unit_votes = defaultdict(Counter)
for name, cell in cells.items():
    group = find(name)
    unit = unit_of(name, cell.type)
    if unit is None and name.startswith("$"):
        around = Counter()
        for port_name, port in cell.ports:
            if port.net is not None and not port.net.name.startswith("$"):
                neighbour = unit_of(port.net.name, cell.type)
                if neighbour is not None:
                    around[neighbour] += 1
        if around:
            unit = around.most_common(1)[0][0]
    if unit is not None:
        unit_votes[group][unit] += 1

group_unit = {group: votes.most_common(1)[0][0] for group, votes in unit_votes.items()}

# REGIONS
region_bels = {}
for region in regions:
    region_bels[region["name"]] = bels_in(*region["box"])
    ctx.createRectangularRegion(region["name"], *region["box"])

# CONSTRAINTS
placed = defaultdict(Counter)
for name, cell in cells.items():
    group = find(name)
    if group not in group_unit or name in fixed_names:
        continue
    region = group_unit[group]
    ctx.constrainCellToRegion(name, region)
    placed[region][cell.type] += 1

# SUMMARY
lines = ["region            x0  y0  x1  y1  cells  COMB used/sites  DP16KD used/sites"]
problems = []
boxes = [(region["name"], region["box"]) for region in regions]
for name, (x0, y0, x1, y1) in boxes:
    sites = Counter(kind for _, kind in region_bels[name])
    used = placed[name]
    lines.append(f"{name:16s} {x0:3d} {y0:3d} {x1:3d} {y1:3d} {sum(used.values()):6d} "
                 f"{used['TRELLIS_COMB']:7d}/{sites['TRELLIS_COMB']:<7d} "
                 f"{used['DP16KD']:5d}/{sites['DP16KD']:<5d}")
    if sum(used.values()) == 0:
        problems.append(f"region {name} matched no cell")
    for kind in FABRIC_TYPES:
        if used[kind] > sites[kind]:
            problems.append(f"region {name} holds {used[kind]} {kind} cells for {sites[kind]} sites")
for _, name, site in fixed:
    lines.append(f"fixed: {name} on {site}")
free_cells = sum(1 for name in cells if find(name) not in group_unit and name not in fixed_names)
lines.append(f"unconstrained fabric cells: {free_cells} of {len(cells)}")
for line in lines:
    print("floorplan: " + line)
if REPORT:
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines + problems) + "\n")
if problems:
    fail("; ".join(problems))
