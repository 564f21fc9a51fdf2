# ============================================================================
# check_topmetal2.py  Nothing drawn on TopMetal2 in database or GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- layer map
def topmetal2_layers(path):
    """GDS layer numbers that the kit's layer map gives TopMetal2."""
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            if name == "TopMetal2":
                numbers.add(int(fields[-2]))
    return numbers


# ---------------------------------------------------------------- database
def database_shapes(odb, work):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_topmetal2.tcl")
    environment = dict(os.environ, LAYOUT_ODB=odb)
    try:
        run = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish on the database: {error}")
    with open(os.path.join(work, "topmetal2_database.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("  "):
            print(line)
    match = re.search(r"^TOPMETAL2 database: signal (\d+) special (\d+) pins (\d+) "
                      r"obstructions (\d+) masters (\d+)$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not match:
        fail(f"no database result from openroad (status {run.returncode})")
    kinds = ("signal", "special", "pins", "obstructions", "masters")
    return dict(zip(kinds, (int(value) for value in match.groups())))


# ---------------------------------------------------------------- GDS
def gds_shapes(path, numbers):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        counts[f"{info.layer}/{info.datatype}"] = count
    return tops[0].name, counts


def spoil(path, work, number):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    box = top.bbox()
    side = int(20 / layout.dbu)
    centre = box.center()
    top.shapes(layout.layer(number, 0)).insert(
        kdb.Box(centre.x - side, centre.y - side, centre.x + side, centre.y + side))
    spoiled = os.path.join(work, "spoiled_topmetal2.gds")
    layout.write(spoiled)
    print(f"spoiled: 40 x 40 um rectangle on {number}/0 at the centre of {top.name}")
    return spoiled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spoil", action="store_true")
    options = parser.parse_args()

    for path in (options.odb, options.gds, options.layer_map):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(options.work, exist_ok=True)

    numbers = topmetal2_layers(options.layer_map)
    if len(numbers) != 1:
        fail(f"the layer map gives TopMetal2 the GDS layers {sorted(numbers)}, expected one")
    number = numbers.pop()
    print(f"TopMetal2 is GDS layer {number} in {options.layer_map}, every datatype counted")

    gds = spoil(options.gds, options.work, number) if options.spoil else options.gds

    database = database_shapes(options.odb, options.work)
    print("database: " + ", ".join(f"{kind} {count}" for kind, count in database.items()))
    top, counts = gds_shapes(gds, {number})
    print(f"GDS {top}: " + (", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
                            or f"no layer {number} present"))

    in_database = sum(database.values())
    in_gds = sum(counts.values())
    summary = (f"database {in_database} shapes ("
               + ", ".join(f"{kind} {count}" for kind, count in database.items())
               + f"), GDS {in_gds} shapes on layer {number}")
    if in_database or in_gds:
        fail(summary)
    print(f"TOPMETAL2 PASS: {summary}")


if __name__ == "__main__":
    main()
