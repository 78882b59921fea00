#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# every slice and block RAM site belongs to the first region below whose rectangle
# (x0, y0, x1, y1, inclusive) holds it, so the regions never overlap. The refining
# placer checks the region of the cell it moves but not of the cell it swaps out, and
# an overlap or an unconstrained cell lets that second cell leave its region.
REGIONS = (
    ("buffer",    (8, 46, 69, 70), "DP16KD"),
    ("mac",       (2, 2, 25, 93), None),
    ("watchdog",  (116, 2, 124, 13), None),
    ("band",      (26, 2, 124, 33), None),
    ("band",      (70, 35, 124, 37), None),
    ("centre",    (26, 35, 81, 93), None),
    ("centre",    (90, 46, 93, 82), "DP16KD"),
    ("engines",   (82, 35, 124, 93), None),
)

# first match wins. The scheduler's completion collectors, which merge the workers'
# done ports into one registered word, sit with the workers, so that one result bus
# crosses to the centre instead of one per worker (runs/pnr/run14.rst). Each reset
# synchronizer sits with the domain that its output resets, but yosys names the
# osc_clk logic that drives a synchronizer's reset after that net (_LSR_), so those
# cells stay with the watchdog. The event_clk synchronizer sits in the band, below the
# clock buffer at the top edge (TDCC0) that carries its output to every region. The
# packet buffer's logic sits in the centre beside its RAMs. In the upgrade image the
# subscriber policer's dropped-counter RAMs sit in the band, because its other tables fill
# the block RAMs of the engines region.
UNITS = (
    ("mac",       r"port\[\d\]\.mac\.|frame_path\.port\[\d\]\.|global_regs\.mdio\.|resets\.sync_tx\.(?!.*_LSR_)"),
    ("buffer",    r"frame_path\."),
    ("band",      r"engines\.second_pass\.subscriber\.dropped\."),
    ("engines",   r"engines\.|scheduler\.(parse\.collect|lookup_collect|police_collect|rewrite_collect"
                  r"|second_pass\.police2_collect)\."
                  r"|resets\.sync_sram\.(?!.*_LSR_)"),
    ("centre",    r"scheduler\."),
    ("band",      r"(slow_path|qspi|regbus|global_regs|stats)\.|resets\.(sync_core|sync_event)\.(?!.*_LSR_)"),
    ("watchdog",  r"(watchdog|resets)\.|relay_inline"),
)

# port 3's receive logic is held beside its data pins (rows 20 and 35), because the
# placer otherwise follows the receive frame path, tied to the FIFO's read side by 47
# nets against the pins' 10, and left the 50 rows back to the pins between the capture
# register and the MAC's logic (runs/pnr/run16.rst). A window's slice sites are taken
# out of its region, so that no other cell of the region can be swapped into it.
WINDOWS = (
    ("port3_rx", "mac", (2, 18, 9, 37), r"port\[3\]\.mac\.rx"),
)

# In the upgrade image the subscriber policer takes every block RAM of the engines region
# and the region would be 89% full, which did not route (runs/pnr/run17.rst), so the
# parsers of ports 0 and 1 sit in the mac region beside their header windows there.
UPGRADE_UNITS = (
    ("mac",       r"engines\.worker\[[01]\]\.parser\."),
)
UPGRADE_MARK = "engines.second_pass."

# In the upgrade image every block RAM site of the band and of the engines region is
# taken, and the placer left each table's RAMs spread over the whole row: the
# subscriber's dropped counters over 88 columns of the band, between the slow-path
# cores' RAMs, and its forwarded counters, profiles and states over the engines region
# (runs/pnr/run18.rst). The upgrade image therefore holds each of these RAMs on a site
# of its own: each core's six RAMs side by side, the dropped counters in the band
# below the engines region, and the subscriber tables in the engines region's columns
# 96 and up, which leaves its columns 82 to 89 to the Release 1.1 tables beside the
# workers. A RAM of a table goes to the site of the same place in the list, the RAMs
# taken in the order of their names with numbers compared as numbers.
BAND_ROW = 22
ENGINE_ROWS = (46, 70, 82)
BAND_SITES = (26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84,
              87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
ENGINE_SITES = (96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
UPGRADE_SITES = (
    (r"slow_path\.tile\[0\]\.tile\.[id]ram\.", [(x, BAND_ROW) for x in BAND_SITES[0:6]]),
    (r"slow_path\.tile\[1\]\.tile\.[id]ram\.", [(x, BAND_ROW) for x in BAND_SITES[6:12]]),
    (r"slow_path\.tile\[2\]\.tile\.[id]ram\.", [(x, BAND_ROW) for x in BAND_SITES[12:18]]),
    (r"slow_path\.tile\[3\]\.tile\.[id]ram\.", [(x, BAND_ROW) for x in BAND_SITES[18:24]]),
    (r"engines\.second_pass\.subscriber\.dropped\.", [(x, BAND_ROW) for x in BAND_SITES[24:38]]),
    (r"stats\.counters\.", [(x, BAND_ROW) for x in BAND_SITES[38:42]]),
    (r"engines\.second_pass\.subscriber\.forwarded\.", [(87, 46), (89, 46)] + [(x, 46) for x in ENGINE_SITES]),
    (r"engines\.second_pass\.subscriber\.profiles\.", [(x, 70) for x in ENGINE_SITES]),
    (r"engines\.second_pass\.subscriber\.bindings\.", [(x, 82) for x in ENGINE_SITES[0:4]]),
    (r"engines\.second_pass\.subscriber\.states\.", [(x, 82) for x in ENGINE_SITES[4:12]]),
)

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# ports that tie cells into one placement cluster: carry chains, lut-ff pairs, dpram
CLUSTER_LINKS = {
    ("FCO", "FCI"), ("F", "DI"), ("OFX", "DI"), ("OFX", "FXA"), ("OFX", "FXB"),
    ("WDO0", "WD0"), ("WDO1", "WD1"), ("WDO2", "WD0"), ("WDO3", "WD1"),
    ("WADO0", "WAD0"), ("WADO1", "WAD1"), ("WADO2", "WAD2"), ("WADO3", "WAD3"),
}


def region_at(x, y, kind):
    for region, (x0, y0, x1, y1), only in REGIONS:
        if x0 <= x <= x1 and y0 <= y <= y1 and only in (None, kind):
            return region
    return None


def window_at(x, y, region, kind):
    for window, parent, (x0, y0, x1, y1), _ in WINDOWS:
        if parent == region and kind != "DP16KD" and x0 <= x <= x1 and y0 <= y <= y1:
            return window
    return None


def window_of(members, region):
    for window, parent, _, pattern in WINDOWS:
        votes = Counter()
        for name, kind in members:
            votes[bool(re.match(pattern, name))] += 3 if kind == "TRELLIS_FF" else 1
        if parent == region and votes[True] > votes[False]:
            return window
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_sites(ctx, cells, site_bels):
    """Holds each RAM of UPGRADE_SITES on its own site; returns the bels so held and
    the names of the RAMs."""
    held = set()
    names_held = set()
    for pattern, sites in UPGRADE_SITES:
        names = sorted((name for name, (_, kind, _) in cells.items() if kind == "DP16KD" and re.match(pattern, name)),
                       key=natural)
        if len(names) != len(sites):
            raise ValueError(f"floorplan: {len(names)} block RAMs match {pattern}, {len(sites)} sites listed")
        for name, site in zip(names, sites):
            if site not in site_bels or site_bels[site] in held:
                raise ValueError(f"floorplan: no free block RAM site at X{site[0]}/Y{site[1]} for {name}")
            region = "site_x%d_y%d" % site
            ctx.createRectangularRegion(region, 1, 1, 0, 0)
            ctx.addBelToRegion(region, site_bels[site])
            ctx.constrainCellToRegion(name, region)
            cells[name][0].setAttr("floorplan_site", "X%d/Y%d" % site)
            held.add(site_bels[site])
            names_held.add(name)
    return held, names_held


def unit_of(name, kind, upgrade=False):
    for region, pattern in (UPGRADE_UNITS if upgrade else ()) + UNITS:
        if re.match(pattern, name):
            if region == "buffer" and kind != "DP16KD":
                return "centre"
            return region
    return None


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def print_table(used, available, caption):
    print("floorplan: region        LUT           FF            RAMW          DP16KD        " + caption)
    for region in dict.fromkeys(name for name, _, _ in REGIONS):
        fields = ["%6d/%-6d" % (used[(region, kind)], available[(region, kind)]) for kind in PLACEABLE]
        print("floorplan: %-12s %s" % (region, " ".join(fields)))


def constrain(ctx):
    # an empty rectangle, filled site by site below
    for region in list(dict.fromkeys(name for name, _, _ in REGIONS)) + [window for window, _, _, _ in WINDOWS]:
        ctx.createRectangularRegion(region, 1, 1, 0, 0)
    cells = {}
    upgrade = False
    for name, cell in ctx.cells:
        upgrade = upgrade or name.startswith(UPGRADE_MARK)
    for name, cell in ctx.cells:
        kind = str(cell.type)
        if kind in PLACEABLE and cell.bel is None:
            cells[name] = (cell, kind, unit_of(name, kind, upgrade))

    site_bels = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            site_bels[(loc.x, loc.y)] = bel
    pinned, pinned_cells = pin_sites(ctx, cells, site_bels) if upgrade else (set(), set())

    available = Counter()
    window_sites = Counter()
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in PLACEABLE:
            loc = ctx.getBelLocation(bel)
            region = region_at(loc.x, loc.y, kind)
            window = window_at(loc.x, loc.y, region, kind)
            if bel not in pinned:
                ctx.addBelToRegion(window or region, bel)
            available[(region, kind)] += 1
            window_sites[(window, kind)] += 1

    # clusters
    parent = {name: name for name in cells}
    for _, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.name not in cells:
            continue
        for user in net.users:
            if user.cell.name in cells and (net.driver.port, user.port) in CLUSTER_LINKS:
                parent[find(parent, user.cell.name)] = find(parent, driver.name)
    groups = {}
    for name in cells:
        groups.setdefault(find(parent, name), []).append(name)

    # cells that yosys or the packer renamed (carry chains above all) carry no instance
    # path. They follow the unit of most of their neighbours, or go to the centre.
    neighbours = {}
    for _, net in ctx.nets:
        ends = [net.driver.cell]
        for user in net.users:
            ends.append(user.cell)
        ends = [cell.name for cell in ends if cell is not None and cell.name in cells]
        if len(ends) < 2 or len(ends) > 16:
            continue
        for name in ends:
            if cells[name][2] is None:
                neighbours.setdefault(name, []).extend(other for other in ends if other != name)

    # a flip-flop is named after the register it holds, while abc names a LUT after
    # whichever net it found beside it, often one of the unit that drives the register,
    # so a flip-flop's unit outweighs its LUT's and a LUT and flip-flop pair goes where
    # the register belongs
    used = Counter()
    held = Counter()
    for members in groups.values():
        votes = Counter()
        for name in members:
            if cells[name][2]:
                votes[cells[name][2]] += 3 if cells[name][1] == "TRELLIS_FF" else 1
        if not votes:
            for name in members:
                for other in neighbours.get(name, []):
                    if cells[other][2]:
                        votes[cells[other][2]] += 1
            if votes and votes.most_common(1)[0][1] * 2 <= sum(votes.values()):
                votes.clear()
        region = votes.most_common(1)[0][0] if votes else "centre"
        if region == "buffer" and any(cells[name][1] != "DP16KD" for name in members):
            region = "centre"
        window = window_of([(name, cells[name][1]) for name in members], region)
        for name in members:
            if name not in pinned_cells:
                ctx.constrainCellToRegion(name, window or region)
            cells[name][0].setAttr("floorplan_region", region)
            used[(region, cells[name][1])] += 1
            if window:
                cells[name][0].setAttr("floorplan_window", window)
                held[(window, cells[name][1])] += 1
    print_table(used, available, "constrained / sites")
    for window, parent, (x0, y0, x1, y1), _ in WINDOWS:
        fields = " ".join("%s %d/%d" % (kind, held[(window, kind)], window_sites[(window, kind)]) for kind in PLACEABLE)
        print(f"floorplan: window {window} of {parent}, columns {x0} to {x1}, rows {y0} to {y1}: {fields}")


def check(routed):
    with open(routed) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("cannot find the top module")

    placed = Counter()
    strays = Counter()
    window_strays = Counter()
    for name, cell in tops[0].get("cells", {}).items():
        kind = cell.get("type")
        if kind not in PLACEABLE:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            raise ValueError(f"cell {name} has no placed bel")
        x, y = int(match.group(1)), int(match.group(2))
        here = region_at(x, y, kind)
        region = cell.get("attributes", {}).get("floorplan_region") or unit_of(name, kind) or here
        if here == region:
            placed[(region, kind)] += 1
        else:
            strays[(region, kind)] += 1
        window = cell.get("attributes", {}).get("floorplan_window")
        if window and window_at(x, y, here, kind) != window:
            window_strays[(window, kind)] += 1
        site = cell.get("attributes", {}).get("floorplan_site")
        if site and site != "X%d/Y%d" % (x, y):
            window_strays[("site " + site, kind)] += 1

    total = Counter({key: placed[key] + strays[key] for key in set(placed) | set(strays)})
    print_table(placed, total, "placed in the region / cells of the region")
    for (region, kind), count in sorted(strays.items()) + sorted(window_strays.items()):
        print(f"floorplan: {count} {kind} of {region} placed outside it", file=sys.stderr)
    return 1 if strays or window_strays else 0


# run by nextpnr --pre-place, or by hand on a routed netlist
if "ctx" in globals():
    constrain(ctx)
elif __name__ == "__main__":
    parser = argparse.ArgumentParser(description="check that every cell is placed in its floorplan region")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    args = parser.parse_args()
    try:
        sys.exit(check(args.routed))
    except (OSError, ValueError) as error:
        print(f"floorplan: error: {error}", file=sys.stderr)
        sys.exit(2)
