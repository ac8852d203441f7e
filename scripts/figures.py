import argparse
import glob
import re
import sys

parser = argparse.ArgumentParser(description="Vt share, lane outline and clock figures of both levels")
parser.add_argument("directory", help="folder with LEVEL_CORNER.txt from scripts/figures.tcl")
parser.add_argument("--slvt-limit", type=float, default=35.0, help="highest SLVT share in percent")
parser.add_argument("--sdc", nargs="+", default=sorted(glob.glob("constraints/*.sdc")))
parser.add_argument("--development", action="store_true", help="the top is a placed database")
parser.add_argument("--root-tolerance", type=float, default=10.0,
                    help="farthest the top's clock root may stand from the die's middle, in percent of the die's side")
arguments = parser.parse_args()

LEVELS = {"lane": ["clk"], "top": ["clk", "axil_clk"]}
CORNERS = ["slow", "fast"]
FLAVORS = ["LVT", "RVT", "SLVT", "other"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FIGURES FAIL: {message}")


def read(level, corner):
    path = f"{arguments.directory}/{level}_{corner}.txt"
    try:
        with open(path) as text:
            return dict(line.split(None, 1) for line in text.read().splitlines() if line.strip())
    except OSError:
        fail(f"{path} is missing")
        return {}


def number(data, level, name):
    try:
        return float(data[name])
    except (KeyError, ValueError):
        fail(f"{level}: {name} cannot be computed")
        return float("nan")


data = {(level, corner): read(level, corner) for level in LEVELS for corner in CORNERS}
if arguments.development:
    print("DEVELOPMENT RUN: the top is a placed database without clock tree; no sign-off figure")

# VT SHARE
cells = {}
areas = {}
for level in LEVELS:
    figures = data[(level, "slow")]
    print(f"{level}: {figures.get('odb', 'no database')}")
    cells[level] = {flavor: number(figures, level, f"cells_{flavor}") for flavor in FLAVORS}
    areas[level] = {flavor: number(figures, level, f"area_{flavor}_um2") for flavor in FLAVORS}
lanes = number(data[("top", "slow")], "top", "lane_instances")
cells["whole"] = {flavor: cells["top"][flavor] + lanes * cells["lane"][flavor] for flavor in FLAVORS}
areas["whole"] = {flavor: areas["top"][flavor] + lanes * areas["lane"][flavor] for flavor in FLAVORS}

print()
print(f"SLVT share, limit {arguments.slvt_limit:g}% (cells with signal pins; taps, fillers, decaps and macros aside)")
print(f"{'level':<28} {'cells':>8} {'SLVT':>7} {'share':>7} {'area um2':>10} {'SLVT um2':>9} {'share':>7}")
for level, label in [("lane", "lane"), ("top", "top"), ("whole", f"whole (top + {lanes:g} x lane)")]:
    count = sum(cells[level].values())
    area = sum(areas[level].values())
    count_share = 100.0 * cells[level]["SLVT"] / count if count else float("nan")
    area_share = 100.0 * areas[level]["SLVT"] / area if area else float("nan")
    print(f"{label:<28} {count:>8.0f} {cells[level]['SLVT']:>7.0f} {count_share:>6.1f}% {area:>10.1f} {areas[level]['SLVT']:>9.1f} {area_share:>6.1f}%")
    if not count_share <= arguments.slvt_limit or not area_share <= arguments.slvt_limit:
        fail(f"{level}: SLVT share {count_share:.1f}% of cells, {area_share:.1f}% of area, above {arguments.slvt_limit:g}%")
    if cells[level]["other"]:
        fail(f"{level}: {cells[level]['other']:g} cells of no known Vt")

# LANE OUTLINE
print()
for level in LEVELS:
    figures = data[(level, "slow")]
    cell_area = sum(areas[level].values())
    physical = number(figures, level, "physical_area_um2")
    macros = number(figures, level, "macro_area_um2")
    die = (number(figures, level, "die_width_um"), number(figures, level, "die_height_um"))
    core = (number(figures, level, "core_width_um"), number(figures, level, "core_height_um"))
    core_area = core[0] * core[1]
    utilization = 100.0 * (cell_area + physical + macros) / core_area
    print(f"{level} utilization {utilization:.1f}%: (cells {cell_area:.1f} + taps and decaps {physical:.1f} + macros {macros:.1f}) / core {core_area:.1f} um2")
    print(f"{level} height / width: die {die[1] / die[0]:.3f} ({die[0]:.3f} x {die[1]:.3f} um), core {core[1] / core[0]:.3f} ({core[0]:.3f} x {core[1]:.3f} um)")

# CLOCKS
print()
print("clocks, propagated, with the level's own SDC and SPEF (skew as report_clock_skew gives it, uncertainty included)")
for level, clocks in LEVELS.items():
    for corner in CORNERS:
        figures = data[(level, corner)]
        if figures.get("clocks") != "measured":
            fail(f"{level} {corner}: clock figures cannot be computed ({figures.get('clocks', 'no data')}{', placed top' if arguments.development and level == 'top' else ''})")
            continue
        for clock in clocks:
            for where, label in [("registers", "registers"), ("lane_pins", "lane clock pins")]:
                key = f"clock_{clock}_{where}"
                if key not in figures:
                    if where == "registers":
                        fail(f"{level} {corner}: {clock} reaches no register")
                    continue
                low = number(figures, level, f"{key}_insertion_min_ps")
                high = number(figures, level, f"{key}_insertion_max_ps")
                print(f"{level} {corner} {clock}, {figures[key]} {label}: insertion {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps")
            setup = number(figures, level, f"clock_{clock}_setup_skew_ps")
            hold = number(figures, level, f"clock_{clock}_hold_skew_ps")
            print(f"{level} {corner} {clock}: skew {setup:.1f} ps setup, {hold:.1f} ps hold")

# CLOCK ROOT
# The top's trunk is to be rooted at mid-spine, the die's middle, with equal branches to both zones.
figures = data[("top", "slow")]
if figures.get("clocks") == "measured":
    width = number(figures, "top", "die_width_um")
    height = number(figures, "top", "die_height_um")
    roots = int(number(figures, "top", "clock_clk_roots")) if "clock_clk_roots" in figures else 0
    if not roots:
        fail("top: no clk root found")
    for index in range(roots):
        key = f"clock_clk_root_{index}"
        if figures.get(key) == "port":
            fail("top: the clk port itself is a root of the tree")
            continue
        root_x = number(figures, "top", f"{key}_x_um")
        root_y = number(figures, "top", f"{key}_y_um")
        off_x = 100.0 * abs(root_x - width / 2) / width
        off_y = 100.0 * abs(root_y - height / 2) / height
        print(f"top clk root {figures.get(key)} ({figures.get(key + '_loads')} loads) at ({root_x:.1f}, {root_y:.1f}) um, "
              f"die middle ({width / 2:.1f}, {height / 2:.1f}) um: {off_x:.1f}% and {off_y:.1f}% of the die's sides off, limit {arguments.root_tolerance:g}%")
        if not (off_x <= arguments.root_tolerance and off_y <= arguments.root_tolerance):
            fail(f"top: clk root {figures.get(key)} {off_x:.1f}% / {off_y:.1f}% of the die's sides from its middle, above {arguments.root_tolerance:g}%")

# CLOCK SLEW
print()
limits = []
for path in arguments.sdc:
    with open(path) as sdc:
        for line_number, line in enumerate(sdc, 1):
            if re.match(r"\s*set_max_transition\b", line):
                limits.append(f"{path}:{line_number}: {line.strip()}")
if limits:
    fail("an SDC sets a max_transition, so clock slew must be measured, and this script does not: " + "; ".join(limits))
else:
    print(f"no SDC sets set_max_transition ({', '.join(arguments.sdc)}), so the clock slew measurement is not needed")

print()
print(f"figures: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
