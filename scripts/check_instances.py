#!/usr/bin/env python3
"""Placed instances of the tile, of the top's own logic and of the whole block."""
import argparse
import pathlib
import re
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# The requirement's estimates
TILE_ESTIMATE = 26000
TOP_ESTIMATE = 11000
BLOCK_ESTIMATE = 219000

# The corrected plan (plan, Planned size): the counts of the layouts of runs
# T17 and P31, whose causes the plan lists. Growth of more than the margin
# fails, so that a later change that adds cells is seen.
TILE_PLAN = 32664
TOP_PLAN = 27518
PLAN_MARGIN = 0.02

# Cells that are not logic: taps (LEF class CORE WELLTAP) and fill and decap
# (CORE SPACER). Macros (BLOCK) are counted at their own level.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")

# Causes, by master first and then by the name that the step gave the cell
CAUSES = (
    ("flip-flops", "master", r"(DFF|SDF)"),
    ("clock gates", "master", r"ICG"),
    ("lockup latches", "name", r".*_latch$"),
    ("tie cells", "master", r"TIE"),
    ("hold buffers", "name", r"hold\d+$"),
    ("port buffers", "name", r"(input|output)\d+$"),
    ("scan port buffers", "name", r"scan_(in|out)_\d+_buffer$"),
    ("repair buffers and resizing", "name", r"(rebuffer|load_slew|wire|split|remap|max_cap|max_length|fanout|clone)\d+$"),
    ("clock group buffers", "name", r"clock_late_\d+_\d+$"),
    ("clock tree", "name", r"(clkbuf|clkload|clk_)"),
    ("clock trunk", "name", r".*_buffer$"),
)
LOGIC = "logic from synthesis"


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Class and size in um of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        kind = name = None
        details = {}
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind, name, details = words[0], words[1], {}
            elif kind and words[0] == "END" and words[1:2] == [name]:
                if "size" not in details:
                    raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE")
                if kind == "MACRO":
                    masters[name] = (details.get("class", ""), *details["size"])
                else:
                    sites[name] = details["size"]
                kind = None
            elif kind and words[0] == "CLASS" and "class" not in details:
                details["class"] = " ".join(words[1:words.index(";")])
            elif kind and words[0] == "SIZE" and "size" not in details:
                details["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckError("no MACRO found in the LEF files " + " ".join(map(str, paths)))
    return masters, sites


COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|.*?\+\s+(UNPLACED))?",
    re.S)
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)", re.M)


def read_def(path):
    """Design name, units, rows and components of a DEF file."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and section):
        missing = [label for label, found in (("DESIGN", design), ("UNITS", units), ("COMPONENTS", section))
                   if not found]
        raise CheckError(f"{path}: no complete {' or '.join(missing)} section")

    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot parse component '{statement[:80]}'")
        name, master, status, x, y, orient, unplaced = match.groups()
        if unplaced:
            status = unplaced
        components.append({
            "name": name, "master": master, "status": status or "UNPLACED",
            "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient})
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS announces {section.group(1)} but holds {len(components)}")

    rows = [{"site": site, "columns": int(columns), "lines": int(lines)}
            for _, site, _, _, _, columns, lines in ROW.findall(text)]
    return {"design": design.group(1), "dbu": int(units.group(1)), "components": components, "rows": rows,
            "path": str(path)}


def count_cells(layout, masters):
    """Placed logic cells, placed physical-only cells and macros of one level."""
    logic = []
    physical = 0
    macros = []
    unplaced = []
    for component in layout["components"]:
        master = component["master"]
        if master not in masters:
            raise CheckError(f"{layout['path']}: {component['name']} is a {master}, which no LEF holds")
        kind = masters[master][0]
        if component["status"] not in ("PLACED", "FIXED"):
            unplaced.append(component["name"])
        elif kind == "BLOCK":
            macros.append(component)
        elif kind in PHYSICAL_CLASSES:
            physical += 1
        else:
            logic.append(component)
    if unplaced:
        raise CheckError(f"{layout['path']}: {len(unplaced)} instances are not placed ({', '.join(unplaced[:3])})")
    if not logic:
        raise CheckError(f"{layout['path']}: no placed logic cell")
    return logic, physical, macros


def causes(cells):
    """Count of each cause, and flip-flops by first level of hierarchy."""
    counts = dict.fromkeys([label for label, _, _ in CAUSES] + [LOGIC], 0)
    flops = {}
    for cell in cells:
        label = LOGIC
        for cause, field, pattern in CAUSES:
            if re.match(pattern, cell["master"] if field == "master" else cell["name"].replace("\\", "")):
                label = cause
                break
        counts[label] += 1
        if label == "flip-flops":
            match = re.match(r"\\?(u_[A-Za-z_]+?)(_\d+)?[./]", cell["name"])
            unit = match.group(1) + ("_#" if match.group(2) else "") if match else "other"
            flops[unit] = flops.get(unit, 0) + 1
    return counts, flops


def print_causes(level, cells):
    counts, flops = causes(cells)
    for label, count in counts.items():
        print(f"Figure {level} {label}: {count:,}")
    for unit, count in sorted(flops.items()):
        print(f"Figure {level} flip-flops in {unit}: {count:,}")


def instances(tile_def, top_def, lefs, tile_plan=TILE_PLAN, top_plan=TOP_PLAN):
    masters, _ = read_lefs(lefs)
    tile = read_def(tile_def)
    top = read_def(top_def)
    tile_cells, tile_physical, tile_macros = count_cells(tile, masters)
    top_cells, top_physical, top_macros = count_cells(top, masters)
    if tile_macros:
        raise CheckError(f"{tile_def}: the tile holds {len(tile_macros)} macros")
    tiles = [macro for macro in top_macros if macro["master"] == tile["design"]]
    if not tiles or len(tiles) != len(top_macros):
        raise CheckError(f"{top_def}: {len(tiles)} instances of {tile['design']} among {len(top_macros)} macros")

    print_causes("tile", tile_cells)
    print_causes("top", top_cells)
    block = len(tiles) * len(tile_cells) + len(top_cells)
    block_plan = len(tiles) * tile_plan + top_plan
    passed = True
    for level, count, plan, estimate, note in (
            ("tile", len(tile_cells), tile_plan, TILE_ESTIMATE, f"{tile_physical:,} taps, fill and decap left out"),
            ("top", len(top_cells), top_plan, TOP_ESTIMATE, f"{top_physical:,} taps left out, tiles counted at their level"),
            ("block", block, block_plan, BLOCK_ESTIMATE, f"{len(tiles)} x {len(tile_cells):,} + {len(top_cells):,}")):
        limit = plan * (1 + PLAN_MARGIN)
        verdict = "pass" if count <= limit else "FAIL"
        passed = passed and verdict == "pass"
        print(f"Check {level} instances: {verdict} ({count:,} against the plan's {plan:,}, limit {limit:,.0f}; "
              f"estimate {estimate:,}; {note})")
    return passed


def self_test(arguments):
    """Every bad input must make the check fail."""
    folder = pathlib.Path(arguments.work) / "instances"
    folder.mkdir(parents=True, exist_ok=True)
    lefs = arguments.lef + [str(CASES / "checks_tile.lef")]

    # The small tile repeated until it passes the tile's planned count
    masters, _ = read_lefs(lefs)
    logic = len(count_cells(read_def(CASES / "checks_tile.def"), masters)[0])
    copies = int(TILE_PLAN * (1 + PLAN_MARGIN) / logic) + 1
    text = (CASES / "checks_tile.def").read_text()
    head, rest = text.split("\nCOMPONENTS", 1)
    _, rest = rest.split(";", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    lines = [line for line in body.splitlines() if line.strip()]
    grown = [line.replace("- ", f"- copy{index}_", 1) for index in range(copies) for line in lines]
    large = folder / "tile_large.def"
    large.write_text(f"{head}\nCOMPONENTS {len(grown)} ;\n" + "\n".join(grown) + f"\nEND COMPONENTS{tail}")

    # A top whose component count disagrees with its statements
    truncated = folder / "top_truncated.def"
    top_text = (CASES / "checks_top.def").read_text()
    truncated.write_text(re.sub(r"COMPONENTS (\d+)", lambda m: f"COMPONENTS {int(m.group(1)) + 1}", top_text))

    cases = [
        ("a tile grown past its planned count", large, CASES / "checks_top.def", lefs),
        ("a top with a component missing", CASES / "checks_tile.def", truncated, lefs),
        ("a top without the tile's LEF", CASES / "checks_tile.def", CASES / "checks_top.def", arguments.lef),
        ("a missing DEF", folder / "absent.def", CASES / "checks_top.def", lefs),
    ]
    return expect_failures(cases, instances)


def expect_failures(cases, check):
    """Run a check on each bad input and pass only if every one fails."""
    missed = []
    for label, *inputs in cases:
        print(f"Self-test case: {label}")
        try:
            failed = not check(*inputs)
        except CheckError as error:
            print(f"Error: {error}")
            failed = True
        if not failed:
            missed.append(label)
    if missed:
        print(f"Error: the check passed on {len(missed)} bad inputs: {'; '.join(missed)}")
        return 1
    print(f"Self-test: the check failed on all {len(cases)} bad inputs as it should")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs, and the tile's abstract")
    parser.add_argument("--tile", help="placed or routed tile DEF")
    parser.add_argument("--top", help="placed top DEF")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default=tempfile.gettempdir(), help="folder for the self-test's spoiled copies")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    if not (arguments.tile and arguments.top):
        parser.error("--tile and --top are needed")
    try:
        return 0 if instances(arguments.tile, arguments.top, arguments.lef) else 1
    except CheckError as error:
        print(f"Error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
