"""Layout targets of the slice and the top."""

import argparse
import csv
import math
import os
import re
import sys

import odb

SLICE_MASTER = "rob_slice"
SPARE_PREFIX = "spare_"

LIMITS = {
    "slvt_share": 0.32,
    "utilization": 53.0,
    "utilization_tolerance": 2.0,
    "channel_um": 12.0,
    "spare_share": 0.03,
    "spare_reach_um": 30.0,
}

# Before routing the cell area is grown by 15%, the middle of the 8 to 24%
# that cells grow from placement to routing, as in the floorplan check
GROWTH_BEFORE_ROUTING = 1.15

# Fillers and decaps fill the rows and count as no cell
FILL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL"}
TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
TIE_TYPES = {"CORE_TIELOW", "CORE_TIEHIGH"}

failures = []


def report(level, name, passed, detail):
    print(f"check_layout: {'PASS' if passed else 'FAIL'} {level} {name}: {detail}")
    if not passed:
        failures.append(f"{level} {name}")


class Level:
    """One level's database, with its cells sorted by kind."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f"check_layout: FAIL cannot read {path}")
        print(f"check_layout: reading {path}")
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"check_layout: FAIL {path} holds no block")
        self.block = chip.getBlock()
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        instances = list(self.block.getInsts())
        unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
        if unplaced:
            raise SystemExit(f"check_layout: FAIL {path} has {len(unplaced)} unplaced instances, first {unplaced[0]}")
        self.macros = [inst for inst in instances if inst.getMaster().isBlock()]
        cells = [inst for inst in instances if not inst.getMaster().isBlock() and kind(inst.getMaster()) != "fill"]
        self.taps = [inst for inst in cells if kind(inst.getMaster()) == "tap"]
        self.cells = [inst for inst in cells if kind(inst.getMaster()) == "cell"]
        self.spares = [inst for inst in self.cells if inst.getName().startswith(SPARE_PREFIX)]
        self.logic = [inst for inst in self.cells if not inst.getName().startswith(SPARE_PREFIX)]
        self.routed = any(net.getWire() is not None for net in self.block.getNets() if not net.isSpecial())

    def area(self, instances):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / self.dbu ** 2

    def centre(self, inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu


def kind(master):
    if master.getType() in FILL_TYPES or re.match(r"(FILLER|DECAP)", master.getName()):
        return "fill"
    if master.getType() in TAP_TYPES or master.getName().startswith("TAPCELL"):
        return "tap"
    return "cell"


def is_slvt(inst):
    return inst.getMaster().getName().endswith("_SL")


def spare_cluster(name):
    """Cluster of a spare: spare_<cluster>_<index> or spare_<cluster>_tie<copy>."""
    match = re.fullmatch(rf"{SPARE_PREFIX}(.+)_(tie)?\d+", name)
    return match.group(1) if match else None


def cell_function(master_name):
    """Cell type without drive strength and threshold voltage (NAND2x1_ASAP7_75t_L gives NAND2)."""
    match = re.match(r"([A-Z0-9]+?)(x\d+\w*|xp\d+\w*)?_ASAP7_75t_\w+$", master_name)
    return match.group(1) if match else master_name


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def slvt_share(level):
    slvt = sum(1 for inst in level.logic if is_slvt(inst))
    return slvt, len(level.logic)


def check_slvt(slice_level, top_level, slices, limits):
    limit = limits["slvt_share"]
    counts = {}
    for level in (slice_level, top_level):
        slvt, total = slvt_share(level)
        counts[level.name] = (slvt, total)
        share = slvt / total if total else math.inf
        report(level.name, "SLVT share", share <= limit,
               f"{100 * share:.2f}% of {total} logic cells ({slvt} SLVT; spares, taps and fillers left out), "
               f"at most {100 * limit:g}%")
    slice_slvt, slice_total = counts[slice_level.name]
    top_slvt, top_total = counts[top_level.name]
    slvt = top_slvt + slices * slice_slvt
    total = top_total + slices * slice_total
    share = slvt / total if total else math.inf
    report("block", "SLVT share", share <= limit,
           f"{100 * share:.2f}% of {total} logic cells ({slvt} SLVT), the top and {slices} slices, "
           f"at most {100 * limit:g}%")


def check_utilization(level, limits):
    core = level.block.getCoreArea()
    core_area = core.dx() * core.dy() / level.dbu ** 2
    cell_area = level.area(level.cells + level.taps)
    macro_area = level.area(level.macros)
    growth = 1.0 if level.routed else GROWTH_BEFORE_ROUTING
    utilization = 100 * (macro_area + growth * cell_area) / core_area
    target = limits["utilization"]
    tolerance = limits["utilization_tolerance"]
    how = "routed" if level.routed else f"not routed, cells grown by {100 * (growth - 1):.0f}%"
    report(level.name, "utilization", abs(utilization - target) <= tolerance,
           f"{utilization:.1f}% ({how}), target {target}% +/- {tolerance}: "
           f"{cell_area:.0f} um2 of standard cells (spares and taps included, fillers and decaps not) "
           f"and {macro_area:.0f} um2 of {len(level.macros)} macros over {core_area:.0f} um2 of core")


def slice_stack(top_level):
    """Slice instances of the top in index order."""
    slices = {}
    for inst in top_level.macros:
        if inst.getMaster().getName() == SLICE_MASTER:
            match = re.search(r"(\d+)$", inst.getName())
            if match is None:
                raise SystemExit(f"check_layout: FAIL slice {inst.getName()} has no index")
            slices[int(match.group(1))] = inst
    return [slices[index] for index in sorted(slices)]


def check_outline(slice_level, top_level, stack):
    die = slice_level.block.getDieArea()
    width = round(die.dx() / slice_level.dbu, 3)
    height = round(die.dy() / slice_level.dbu, 3)
    masters = {inst.getMaster() for inst in stack}
    footprints = {(round(master.getWidth() / top_level.dbu, 3), round(master.getHeight() / top_level.dbu, 3))
                  for master in masters}
    matches = footprints == {(width, height)}
    seen = ", ".join(f"{w:.3f} x {h:.3f} um" for w, h in sorted(footprints)) or "no slice"
    report(slice_level.name, "outline", matches,
           f"{width:.3f} x {height:.3f} um, {width * height:.0f} um2; the top places {seen}")


def check_channels(top_level, stack, limits):
    limit = limits["channel_um"]
    boxes = [inst.getBBox() for inst in stack]
    stacked = all(boxes[index].yMax() <= boxes[index + 1].yMin() for index in range(len(boxes) - 1))
    if len(stack) < 2 or not stacked:
        report(top_level.name, "channels", False, f"{len(stack)} slices, {'stacked' if stacked else 'not stacked'} in index order")
        return

    # The widest gap, at the middle of the column, is the band
    gaps = [(boxes[index + 1].yMin() - boxes[index].yMax()) / top_level.dbu for index in range(len(boxes) - 1)]
    band = gaps.index(max(gaps))
    channels = [gap for index, gap in enumerate(gaps) if index != band]
    if not channels:
        report(top_level.name, "channels", False, "no channel between two slices")
        return
    report(top_level.name, "channels", all(0 < gap <= limit for gap in channels),
           f"{len(channels)} channels of {min(channels):.2f} to {max(channels):.2f} um between slices, at most {limit} um; "
           f"band of {gaps[band]:.2f} um above {stack[band].getName()}")


def check_spares(level, limits):
    minimum = limits["spare_share"]
    spare_area = level.area(level.spares)
    # Count taps with the standard cells, as the slice's area estimate does
    cell_area = level.area(level.cells + level.taps)
    share = spare_area / cell_area if cell_area else 0.0
    without_taps = spare_area / level.area(level.cells) if level.cells else 0.0
    clusters = {spare_cluster(inst.getName()) for inst in level.spares}
    report(level.name, "spare share", share >= minimum,
           f"{100 * share:.2f}% of {cell_area:.0f} um2 of standard cells with taps ({100 * without_taps:.2f}% without), "
           f"{spare_area:.1f} um2 in {len(level.spares)} spare cells of {len(clusters)} clusters, at least {100 * minimum:g}%")

    # Measure from each logic cell to the nearest spare gate or flop of any cluster
    reach = limits["spare_reach_um"]
    targets = [level.centre(inst) for inst in level.spares if inst.getMaster().getType() not in TIE_TYPES]
    grid = {}
    for x, y in targets:
        grid.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    worst = 0.0
    worst_name = "none"
    for inst in level.logic:
        x, y = level.centre(inst)
        column, row = int(x // reach), int(y // reach)
        nearby = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in grid.get((column + dx, row + dy), [])]
        nearest = min((math.hypot(x - sx, y - sy) for sx, sy in nearby or targets), default=math.inf)
        if nearest > worst:
            worst, worst_name = nearest, f"{inst.getName()} at {x:.1f} {y:.1f} um"
    report(level.name, "spare reach", worst <= reach,
           f"farthest of {len(level.logic)} logic cells is {worst:.1f} um from a spare cell ({worst_name}), at most {reach} um")


def write_spare_map(level, path):
    rows = []
    for inst in level.spares:
        box = inst.getBBox()
        cluster = spare_cluster(inst.getName())
        if cluster is None:
            raise SystemExit(f"check_layout: FAIL spare {inst.getName()} has no cluster in its name")
        rows.append([inst.getName(), inst.getMaster().getName(), cell_function(inst.getMaster().getName()),
                     f"{box.xMin() / level.dbu:.3f}", f"{box.yMin() / level.dbu:.3f}", inst.getOrient(), cluster])
    rows.sort(key=lambda row: (natural(row[6]), natural(row[0])))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Spare cells of {level.name}, generated by scripts/check_layout.py from {level.path}; "
                     f"x_um and y_um give the lower-left corner\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "function", "x_um", "y_um", "orientation", "cluster"])
        writer.writerows(rows)
    print(f"check_layout: wrote {path} ({len(rows)} cells in {len({row[6] for row in rows})} clusters)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_odb")
    parser.add_argument("top_odb")
    parser.add_argument("--slice-map", required=True, help="spare-cell map of the slice (CSV)")
    parser.add_argument("--top-map", required=True, help="spare-cell map of the top (CSV)")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help=f"replace a limit, to test the check ({', '.join(LIMITS)})")
    arguments = parser.parse_args(sys.argv[1:])
    limits = dict(LIMITS)
    for entry in arguments.limit:
        name, _, value = entry.partition("=")
        if name not in limits:
            raise SystemExit(f"check_layout: FAIL unknown limit {name}")
        limits[name] = float(value)
        print(f"check_layout: limit {name} set to {value} for a test")

    slice_level = Level(arguments.slice_odb)
    top_level = Level(arguments.top_odb)
    if slice_level.name != SLICE_MASTER:
        raise SystemExit(f"check_layout: FAIL {arguments.slice_odb} holds {slice_level.name}, not {SLICE_MASTER}")
    stack = slice_stack(top_level)
    if not stack:
        raise SystemExit(f"check_layout: FAIL {arguments.top_odb} places no {SLICE_MASTER}")

    # Threshold voltages
    check_slvt(slice_level, top_level, len(stack), limits)

    # Partition size and the column of slices
    check_utilization(slice_level, limits)
    check_outline(slice_level, top_level, stack)
    check_channels(top_level, stack, limits)

    # Spares at each level, and their maps
    for level, path in ((slice_level, arguments.slice_map), (top_level, arguments.top_map)):
        check_spares(level, limits)
        write_spare_map(level, path)

    if failures:
        print(f"check_layout: FAIL {len(failures)} of the targets: {', '.join(failures)}")
        sys.exit(1)
    print("check_layout: PASS")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_layout: FAIL {type(error).__name__}: {error}")
    sys.exit(1)
