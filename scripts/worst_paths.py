# ============================================================================
# worst_paths.py  Generates the run records' worst-path tables from sign-off
# ============================================================================

import argparse
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
COUNT = 5
GATE_CELL = "sg13g2_slgcp_1"
GATE_CLOCK = "clk"

OUTPUT_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
INPUT_LINE = re.compile(r"^\s*([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
EDGE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)$")
LABEL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(clock source latency|clock uncertainty|"
                        r"clock reconvergence pessimism|library (setup|hold|recovery|removal) time|"
                        r"input external delay|output external delay|max_delay|min_delay)$")
TOTAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+data (arrival|required) time$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
RULE_LINE = re.compile(r"^(-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|)$")


class ReportError(Exception):
    pass


def bare(name):
    return re.sub(r"\$_[A-Z0-9_]*_(?=/|$)", "", name)


# ---------------------------------------------------------------- path parsing
def parse_line(line):
    match = OUTPUT_LINE.match(line)
    if match:
        fanout, cap, _, delay, time, pin, cell = match.groups()
        return {"kind": "pin", "fanout": int(fanout), "cap": float(cap), "delay": float(delay),
                "time": float(time), "pin": pin, "cell": cell}
    match = INPUT_LINE.match(line)
    if match:
        _, delay, time, pin, cell = match.groups()
        return {"kind": "pin", "fanout": 0, "cap": 0.0, "delay": float(delay),
                "time": float(time), "pin": pin, "cell": cell}
    match = EDGE_LINE.match(line)
    if match:
        return {"kind": "edge", "delay": float(match.group(1)), "time": float(match.group(2))}
    match = LABEL_LINE.match(line)
    if match:
        return {"kind": match.group(3), "delay": float(match.group(1)), "time": float(match.group(2))}
    match = TOTAL_LINE.match(line)
    if match:
        return {"kind": match.group(2), "time": float(match.group(1))}
    match = SLACK_LINE.match(line)
    if match:
        return {"kind": "slack", "time": float(match.group(1))}
    if RULE_LINE.match(line.strip()):
        return None
    raise ReportError(f"unparsed line: {line.strip()!r}")


def parse_path(text, where):
    header = {}
    lines = text.split("\n")
    body = []
    for number, line in enumerate(lines):
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
        elif re.match(r"^\s+\(.*\)$", line) and not body:
            header.setdefault("notes", []).append(line.strip())
        elif line.startswith("Fanout"):
            body = lines[number:]
            break
    if not body or any(key not in header for key in ("Startpoint", "Endpoint", "Path Type")):
        raise ReportError(f"{where}: path without header or table")
    start = header["Startpoint"].split()[0]
    end = header["Endpoint"].split()[0]

    # arrival, required and slack sections
    sections = [[]]
    for line in body:
        try:
            item = parse_line(line)
        except ReportError as error:
            raise ReportError(f"{where}: {error}") from None
        if item is None:
            continue
        sections[-1].append(item)
        if item["kind"] in ("arrival", "required") and len(sections) < 3:
            sections.append([])
    if len(sections) != 3 or sections[0][-1]["kind"] != "arrival" or sections[1][-1]["kind"] != "required":
        raise ReportError(f"{where}: path to {end} has no arrival or required time")
    arrival, required, summary = sections
    slacks = [item["time"] for item in summary if item["kind"] == "slack"]
    if len(slacks) != 1:
        raise ReportError(f"{where}: path to {end} has no slack")

    # launch point and data steps
    external = [index for index, item in enumerate(arrival) if item["kind"] == "input external delay"]
    if external:
        first = external[0]
    else:
        clock_pins = [index for index, item in enumerate(arrival)
                      if item["kind"] == "pin" and item["pin"].startswith(start + "/") and not item["fanout"]]
        if not clock_pins:
            raise ReportError(f"{where}: launch pin of {start} not found")
        first = clock_pins[0]
    launch = arrival[first]["time"]
    pins = [item for item in arrival[first + 1:] if item["kind"] == "pin"]
    if not pins or not (pins[-1]["pin"] == end or pins[-1]["pin"].startswith(end + "/")):
        raise ReportError(f"{where}: path to {end} does not end at its endpoint")
    steps = pins[:-1]
    total = launch + sum(item["delay"] for item in pins)
    if abs(total - arrival[-1]["time"]) > 0.0005 + 0.0001 * len(pins):
        raise ReportError(f"{where}: steps to {end} add up to {total:.4f}, not {arrival[-1]['time']:.4f}")

    margin = required[-1]["time"] - arrival[-1]["time"]
    if header["Path Type"] == "min":
        margin = -margin
    if abs(margin - slacks[0]) > 0.0002:
        raise ReportError(f"{where}: slack of the path to {end} does not follow from its times")

    # capture side
    labels = {item["kind"]: item["delay"] for item in required if item["kind"] not in ("pin", "edge", "required")}
    capture_pins = [item for item in required if item["kind"] == "pin"]
    capture = capture_pins[-1]["time"] if capture_pins else required[0]["time"]
    check = [kind for kind in labels if kind.startswith("library") or kind == "output external delay"]
    if len(check) != 1:
        raise ReportError(f"{where}: path to {end} has no single check line")
    return {
        "type": header["Path Type"], "start": start, "end": pins[-1], "notes": header.get("notes", []),
        "slack": slacks[0], "launch": launch, "external": arrival[first]["delay"] if external else None,
        "steps": steps, "arrival": arrival[-1]["time"], "capture": capture, "check": check[0],
        "check_value": labels[check[0]], "bound": labels.get("max_delay", labels.get("min_delay")),
        "pessimism": labels.get("clock reconvergence pessimism", 0.0),
        "launch_edge": arrival[0]["time"] if arrival[0]["kind"] == "edge" else None,
        "capture_edge": required[0]["time"] if required[0]["kind"] == "edge" else None,
    }


def read_paths(path, kind):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: report missing")
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("\nStartpoint: ")
    preamble = blocks[0]
    if preamble.startswith("Startpoint: "):
        blocks[0] = preamble[len("Startpoint: "):]
    else:
        if any(line and not line.startswith("[WARNING") for line in preamble.split("\n")):
            raise ReportError(f"{path}: unexpected text ahead of the first path")
        blocks = blocks[1:]
    if not blocks:
        raise ReportError(f"{path}: no paths")
    paths = [parse_path("Startpoint: " + block, path) for block in blocks]
    if any(item["type"] != kind for item in paths):
        raise ReportError(f"{path}: path type other than {kind}")
    return sorted(paths, key=lambda item: item["slack"])


# ---------------------------------------------------------------- cross-check
# The report lists five paths per group. The slacks of every endpoint, in the
# same folder, confirm that the five worst of them are the design's five worst.
def endpoint_slacks(folder, side):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: endpoint slacks missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                slacks[fields[5]] = float(fields[4])
    if not slacks:
        raise ReportError(f"{path}: no {side} endpoint slacks")
    return path, slacks


def check_slacks(folder, side, paths):
    path, slacks = endpoint_slacks(folder, side)
    for item in paths:
        pin = item["end"]["pin"]
        if pin not in slacks or abs(slacks[pin] - item["slack"]) > 0.00006:
            raise ReportError(f"{path}: {pin} has no slack of {item['slack']:.4f}")


def check_against_endpoints(folder, side, paths):
    path, slacks = endpoint_slacks(folder, side)
    check_slacks(folder, side, paths)
    worst = sorted(slacks.values())[:len(paths)]
    for item, expected in zip(paths, worst):
        if abs(expected - item["slack"]) > 0.00006:
            raise ReportError(f"{path}: worst endpoint slack {expected:.6f} is not in the report")


# Every gate path must end at the enable of a clk gate, once per gate, with
# the slack that sign-off gives that pin.
def check_gate_paths(path, paths, folder):
    seen = set()
    for item in paths:
        end = item["end"]
        if end["cell"] != GATE_CELL or not end["pin"].endswith("/GATE"):
            raise ReportError(f"{path}: path ends at {end['pin']} ({end['cell']}), not at {GATE_CELL}/GATE")
        if not any(f"gating-check end-point clocked by {GATE_CLOCK}" in note for note in item["notes"]):
            raise ReportError(f"{path}: path to {end['pin']} is no {GATE_CLOCK} gating check")
        if (item["launch_edge"] is None and item["external"] is None) or item["capture_edge"] is None:
            raise ReportError(f"{path}: path to {end['pin']} has no clock edge")
        if end["pin"] in seen:
            raise ReportError(f"{path}: {end['pin']} is reported twice")
        seen.add(end["pin"])
    check_slacks(folder, "max", paths)


# ---------------------------------------------------------------- limits
def is_macro(cell):
    return not cell.startswith("sg13g2_") and cell not in ("in", "out")


def setup_limit(item):
    parts = []
    notes = " ".join(item["notes"])
    steps = item["steps"]
    if "recovery" in notes:
        parts.append("recovery")
    if "gating-check" in notes:
        parts.append("clock-gate enable")
    if item["external"] is not None:
        parts.append(f"input budget {item['external']:.2f} ns")
        steps = [step for step in steps if step["cell"] != "in"]
    if item["check"] == "output external delay":
        parts.append(f"output budget {-item['check_value']:.2f} ns")
    if item["bound"] is not None:
        parts.append(f"bound {item['bound']:.3f} ns")
    if steps and is_macro(steps[0]["cell"]):
        parts.append(f"macro clock-to-output {steps[0]['delay']:.2f} ns")
    logic = steps[1:] if item["external"] is None else steps
    delay_cells = [step for step in logic if "dlygate" in step["cell"]]
    if sum(step["delay"] for step in delay_cells) >= 0.5:
        plural = "s" if len(delay_cells) > 1 else ""
        parts.append(f"{len(delay_cells)} delay cell{plural} {sum(step['delay'] for step in delay_cells):.2f} ns")
    parts.append(f"{len(logic)} stages")
    others = [step for step in logic if "dlygate" not in step["cell"]] or logic
    if others:
        largest = max(others, key=lambda step: step["delay"])
        text = f"{largest['cell'].replace('sg13g2_', '')} at {largest['cap']:.0f} fF {largest['delay']:.2f} ns"
        if largest["fanout"] >= 8:
            text += f" fanout {largest['fanout']}"
        parts.append(text)
    return ", ".join(parts)


def hold_limit(item):
    parts = []
    notes = " ".join(item["notes"])
    end = item["end"]
    if "removal" in notes:
        parts.append("removal")
    if item["external"] is not None:
        parts.append(f"input port, min delay {item['external']:.2f} ns")
    if end["pin"].endswith("/SCD") and not item["steps"][1:]:
        parts.append("scan hop")
    data = item["arrival"] - item["launch"]
    skew = item["capture"] + item["pessimism"] - item["launch"]
    parts.append(f"data {data:.3f} ns")
    parts.append(f"skew {skew:+.3f} ns")
    if item["check"] == "library hold time" and item["check_value"] > 0:
        owner = "macro " if is_macro(end["cell"]) else ""
        parts.append(f"{owner}hold time {item['check_value']:.3f} ns")
    return ", ".join(parts)


# The enable is captured at the gate's own clock pin, which comes ahead of
# the registers in the tree, so both clock arrivals are named.
def gate_limit(item):
    parts = []
    steps = item["steps"]
    if item["external"] is not None:
        parts.append(f"input budget {item['external']:.2f} ns")
        logic = [step for step in steps if step["cell"] != "in"]
    else:
        logic = steps[1:]
    parts.append(f"{len(logic)} stages")
    if logic:
        weakest = max(logic, key=lambda step: step["delay"])
        text = f"{weakest['cell'].replace('sg13g2_', '')} at {weakest['cap']:.0f} fF {weakest['delay']:.2f} ns"
        if weakest["fanout"] >= 8:
            text += f" fanout {weakest['fanout']}"
        parts.append(text)
    if item["external"] is None:
        parts.append(f"clock {item['launch'] - item['launch_edge']:.3f} ns at launch")
    parts.append(f"{item['capture'] - item['capture_edge']:.3f} ns at capture")
    return ", ".join(parts)


# ---------------------------------------------------------------- scan hops
# Hold on a chain's hops, func and shift mode at the fast corner, from the
# slack of every endpoint that sign-off wrote.
def scan_hops(run):
    slacks = {}
    for mode in ("func", "shift"):
        path = os.path.join(run, "timing", mode, FAST, "sta.tsv")
        if not os.path.isfile(path):
            raise ReportError(f"{path}: endpoint slacks missing")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min" and fields[5].endswith("/SCD"):
                    slacks.setdefault(fields[5], {})[mode] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    if not slacks:
        raise ReportError(f"{run}: no scan hop in the fast corner's endpoint slacks")
    missing = [end for end, modes in slacks.items() if len(modes) != 2]
    if missing:
        raise ReportError(f"{run}: {missing[0]} is timed in one mode only")
    ranked = sorted(slacks.items(), key=lambda item: min(value[0] for value in item[1].values()))
    return [[bare(modes["shift"][1] or modes["func"][1]).rsplit("/", 1)[0], bare(end),
             f"{modes['func'][0]:+.3f}", f"{modes['shift'][0]:+.3f}"] for end, modes in ranked[:COUNT]]


# ---------------------------------------------------------------- tables
def table(number, title, rows, heads=("Start point", "End point", "Slack (ns)", "Limited by")):
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: Table {number}. {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


def rows(paths, limit):
    return [[bare(item["start"]), bare(item["end"]["pin"]), f"{item['slack']:+.3f}", limit(item)] for item in paths]


def main():
    parser = argparse.ArgumentParser(description="Worst setup, hold and clock-gate enable paths of one sign-off run")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--table", type=int, default=1, help="number of the first table")
    parser.add_argument("--name", default="", help="run name for the titles")
    parser.add_argument("--gates", help="report of the clock-gate enable paths, from scripts/gate_paths.tcl")
    parser.add_argument("--scan-hops", action="store_true", help="add the five worst scan hops")
    options = parser.parse_args()

    output = []
    for side, corner, report, limit, check, role in (
            ("max", SLOW, "setup.rpt", setup_limit, "setup", "slow"),
            ("min", FAST, "hold.rpt", hold_limit, "hold", "fast")):
        folder = os.path.join(options.run, "timing", options.mode, corner)
        paths = read_paths(os.path.join(folder, report), side)[:COUNT]
        check_against_endpoints(folder, side, paths)
        if len(paths) < COUNT:
            print(f"note: {folder}/{report} gives {len(paths)} paths", file=sys.stderr)
        name = f" of {options.name}" if options.name else ""
        caption = f"Worst {check} paths{name} ({options.mode}, {role} corner)"
        output.append(table(options.table + len(output), caption, rows(paths, limit)))

    if options.gates:
        folder = os.path.join(options.run, "timing", options.mode, SLOW)
        paths = read_paths(options.gates, "max")[:COUNT]
        check_gate_paths(options.gates, paths, folder)
        if len(paths) < COUNT:
            print(f"note: {options.gates} gives {len(paths)} paths", file=sys.stderr)
        name = f" of {options.name}" if options.name else ""
        caption = f"Worst clock-gate enable paths{name} ({options.mode}, slow corner)"
        output.append(table(options.table + len(output), caption, rows(paths, gate_limit)))
    if options.scan_hops:
        name = f" of {options.name}" if options.name else ""
        output.append(table(options.table + len(output), f"Worst scan hops{name} (hold, fast corner)",
                            scan_hops(options.run),
                            ("Start point", "End point", "Slack func (ns)", "Slack shift (ns)")))
    print("\n\n".join(output))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
