import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
DATABASES = {
    "partition": ROOT / "build/partition/results/asap7/bmod_partition/base",
    "top": ROOT / "build/top/results/asap7/tandil_bmod/base",
}
CHECKS = {
    "partition": ["slvt share", "hold-buffer share", "utilization", "square core"],
    "top": ["slvt share", "hold-buffer share", "channel width", "spine clearance"],
}
PARTITION_MASTER = "bmod_partition"
ODB_MAGIC = b"EHTABDAN"
STAGE = re.compile(r"^(\d+)_(?:(\d+)_)?[A-Za-z]\w*\.odb$")

USAGE = """\
Checks a level's database against the targets that sign-off does not measure.
Run from the repository root:

  openroad -python -exit -no_splash scripts/check_targets.py --level partition
  openroad -python -exit -no_splash scripts/check_targets.py --level top

Limits are in percent and micrometres. Tightening one shows the check failing,
for example --slvt-max 0.1. The exit status is non-zero on any failure,
including a check that cannot run.
"""


class CannotRun(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="check_targets.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(DATABASES), default="partition")
    parser.add_argument("--odb", type=Path,
                        help="database to read (default: 6_final.odb of the partition, "
                             "the furthest flow stage of the top)")
    parser.add_argument("--slvt-max", type=float, default=28.0, metavar="PERCENT",
                        help="SLVT share of standard cells, at most (default 28)")
    parser.add_argument("--hold-max", type=float, default=10.0, metavar="PERCENT",
                        help="hold-buffer share of standard-cell area, below (default 10)")
    parser.add_argument("--hold-prefix", default="hold",
                        help="instance name prefix of the resizer's hold buffers, followed by digits "
                             "(default hold)")
    parser.add_argument("--utilization", type=float, default=52.0, metavar="PERCENT",
                        help="partition utilization (default 52)")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, metavar="POINTS",
                        help="allowed deviation from the utilization (default 2)")
    parser.add_argument("--channel-max", type=float, default=12.0, metavar="UM",
                        help="channel width, at most (default 12)")
    parser.add_argument("--spine-min", type=float, default=12.0, metavar="UM",
                        help="spine clearance above the notch, at least (default 12)")
    return parser.parse_args()


def default_database(level):
    folder = DATABASES[level]
    if level == "partition":
        return folder / "6_final.odb"
    staged = []
    for path in folder.glob("*.odb") if folder.is_dir() else []:
        match = STAGE.match(path.name)
        if match and "failed" not in path.name:
            # 4_cts.odb is written after 4_1_cts.odb, so a stage without a step number ranks last
            minor = int(match.group(2)) if match.group(2) else 99
            staged.append(((int(match.group(1)), minor), path))
    if not staged:
        return folder / "6_final.odb"
    return max(staged)[1]


def read_block(path):
    try:
        import odb
    except ImportError:
        raise CannotRun("the odb module is missing, run the script under openroad -python")
    if not path.is_file():
        raise CannotRun(f"no database {path}")

    # read_db aborts the process on a file that is not a database
    with open(path, "rb") as handle:
        if handle.read(8) != ODB_MAGIC:
            raise CannotRun(f"{path} is not an OpenDB database")
    sys.stdout.flush()
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"cannot read {path}")
    return db.getChip().getBlock()


# CELL CLASSES
def is_fill(master):
    return master.getType() == "CORE_SPACER" and master.getName().startswith("FILLER")


def is_decap(master):
    return master.getName().startswith("DECAP")


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or is_decap(master) or is_tap(master):
            continue
        if master.getType() == "CORE_SPACER":
            raise CannotRun(f"unknown physical cell {master.getName()} ({inst.getName()})")
        cells.append(inst)
    if not cells:
        raise CannotRun("the database holds no standard cells")
    return cells


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# PARTITION OUTLINE
def utilization(block, cells, dbu, args):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise CannotRun("the core area is empty")
    cell_area = sum(area(inst.getMaster(), dbu) for inst in cells)
    macro_area = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
    value = 100 * (cell_area + macro_area) / core_area
    passed = abs(value - args.utilization) <= args.utilization_tolerance
    return passed, (f"{value:.2f}% = (cells {cell_area:.1f} + macros {macro_area:.1f}) um2 / core "
                    f"{core_area:.1f} um2, target {args.utilization:g} +/- {args.utilization_tolerance:g}")


def square_core(block, dbu):
    rows = list(block.getRows())
    if not rows:
        raise CannotRun("the database has no rows")
    site = rows[0].getSite().getWidth()
    core = block.getCoreArea()
    difference = abs(core.dx() - core.dy())
    return difference <= site, (f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, difference "
                                f"{difference / dbu:.3f} um, site width {site / dbu:.3f} um")


# TOP FLOORPLAN
def partitions(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    if len(found) != 4:
        raise CannotRun(f"expected 4 {PARTITION_MASTER} instances, found {len(found)}")
    unplaced = [inst.getName() for inst in found if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"partitions not placed: {unplaced}")
    return found


def outline(block):
    die = block.getDieArea()
    points = []
    for point in block.getDieAreaPolygon().getPoints():
        if (point.getX(), point.getY()) not in points:
            points.append((point.getX(), point.getY()))
    corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()), (die.xMin(), die.yMax())]
    inner = [p for p in points if p[0] not in (die.xMin(), die.xMax()) and p[1] not in (die.yMin(), die.yMax())]
    missing = [c for c in corners if c not in points]
    if len(points) != 6 or len(inner) != 1 or len(missing) != 1:
        raise CannotRun(f"the die outline is not an L: {len(points)} vertices")
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], missing[0]
    notch = (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))
    edges = list(zip(points, points[1:] + points[:1]))
    return die, notch, edges


def facing(box, side, others, edges, die):
    # nearest partition or die edge beyond one side of a partition, over a shared span
    x_min, y_min, x_max, y_max = box
    found = []
    for name, (ox_min, oy_min, ox_max, oy_max) in others:
        if side in ("south", "north") and not (ox_min < x_max and x_min < ox_max):
            continue
        if side in ("west", "east") and not (oy_min < y_max and y_min < oy_max):
            continue
        gap = {"south": y_min - oy_max, "north": oy_min - y_max, "west": x_min - ox_max, "east": ox_min - x_max}[side]
        if gap >= 0:
            found.append((gap, 0, name))
    for (ax, ay), (bx, by) in edges:
        if side in ("south", "north") and ay == by and min(ax, bx) < x_max and x_min < max(ax, bx):
            gap = y_min - ay if side == "south" else ay - y_max
            outer = ay == (die.yMin() if side == "south" else die.yMax())
        elif side in ("west", "east") and ax == bx and min(ay, by) < y_max and y_min < max(ay, by):
            gap = x_min - ax if side == "west" else ax - x_max
            outer = ax == (die.xMin() if side == "west" else die.xMax())
        else:
            continue
        if gap >= 0:
            found.append((gap, 1, "die edge" if outer else "notch edge"))
    if not found:
        raise CannotRun(f"nothing faces the {side} side of a partition")
    return min(found)


def channels(block, dbu, args):
    die, notch, edges = outline(block)
    boxes = [(inst.getName(), (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()))
             for inst in partitions(block)]
    widths = {}
    regions = []
    for name, box in boxes:
        others = [(other, other_box) for other, other_box in boxes if other != name]
        for side in ("west", "east", "south", "north"):
            gap, _, neighbour = facing(box, side, others, edges, die)
            if neighbour in dict(boxes):
                widths[tuple(sorted((name, neighbour)))] = gap
            elif neighbour == "die edge" and side != "east":
                widths[(name, f"{side} die edge")] = gap
            else:
                # east of the north row lies the east strip, beyond the notch edges the hub and the spine
                regions.append(f"{name} {side} to {neighbour} {gap / dbu:.2f} um")
    widest = max(widths.values())
    listing = ", ".join(f"{' - '.join(pair)} {gap / dbu:.2f}" for pair, gap in sorted(widths.items()))
    detail = f"  channels (um): {listing}\n  not channels: {'; '.join(regions)}"
    return widest <= round(args.channel_max * dbu), (f"widest {widest / dbu:.2f} um over {len(widths)} channels, "
                                                     f"limit {args.channel_max:g} um\n{detail}")


def spine(block, dbu, args):
    _, notch, _ = outline(block)
    notch_x_min, _, notch_x_max, notch_top = notch
    north = [inst for inst in partitions(block)
             if (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > notch_top
             and inst.getBBox().xMin() < notch_x_max and notch_x_min < inst.getBBox().xMax()]
    if not north:
        raise CannotRun("no north-row partition lies above the notch")
    lowest = min(north, key=lambda inst: inst.getBBox().yMin())
    clearance = lowest.getBBox().yMin() - notch_top
    return clearance >= round(args.spine_min * dbu), (
        f"{clearance / dbu:.2f} um from the notch top at y = {notch_top / dbu:.2f} to the south edge of "
        f"{lowest.getName()} at y = {lowest.getBBox().yMin() / dbu:.2f}, at least {args.spine_min:g} um")


# THRESHOLD VOLTAGE AND HOLD REPAIR
def slvt(cells, args):
    count = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    value = 100 * count / len(cells)
    return value <= args.slvt_max, (f"{value:.2f}% = {count} / {len(cells)} standard cells, "
                                    f"at most {args.slvt_max:g}%")


def hold(cells, dbu, args):
    name = re.compile(re.escape(args.hold_prefix) + r"\d+$")
    total = sum(area(inst.getMaster(), dbu) for inst in cells)
    buffers = [inst for inst in cells if name.match(inst.getName())]
    # A routed level always has hold buffers, so none means the prefix is wrong or the database is too early.
    if not buffers:
        raise CannotRun(f"no instance is named {args.hold_prefix}<n>, so the hold buffers cannot be told apart")
    buffer_area = sum(area(inst.getMaster(), dbu) for inst in buffers)
    value = 100 * buffer_area / total
    return value < args.hold_max, (f"{value:.2f}% = {buffer_area:.1f} um2 in {len(buffers)} {args.hold_prefix}<n> "
                                   f"instances / {total:.1f} um2 of standard cells, below {args.hold_max:g}%")


def main():
    args = options()
    path = args.odb or default_database(args.level)
    print(f"level {args.level}, database {path}")
    print("standard cells: every instance except macros and partitions, fill (FILLER*), "
          "decap (DECAP*) and tap cells (TAPCELL*)")

    results = []
    try:
        block = read_block(path)
        dbu = block.getDbUnitsPerMicron()
        cells = standard_cells(block)
    except CannotRun as reason:
        for check in CHECKS[args.level]:
            results.append((False, check, f"cannot run, {reason}"))
        block = None

    if block is not None:
        runs = {
            "slvt share": lambda: slvt(cells, args),
            "hold-buffer share": lambda: hold(cells, dbu, args),
            "utilization": lambda: utilization(block, cells, dbu, args),
            "square core": lambda: square_core(block, dbu),
            "channel width": lambda: channels(block, dbu, args),
            "spine clearance": lambda: spine(block, dbu, args),
        }
        for check in CHECKS[args.level]:
            try:
                passed, figure = runs[check]()
            except CannotRun as reason:
                passed, figure = False, f"cannot run, {reason}"
            results.append((passed, check, figure))

    for passed, check, figure in results:
        print(f"{'PASS' if passed else 'FAIL'} {check}: {figure}")
    failed = sum(1 for passed, _, _ in results if not passed)
    print(f"targets: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
