"""Inputs and verdict of the top's static IR drop check."""

import argparse
import glob
import gzip
import json
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
SOURCE_PREFIX = "ir_source_"

# Tolerances
CURRENT_TOLERANCE = 0.03
LOG_TOLERANCE = 0.01

# File headers
CSV_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


class CheckError(Exception):
    pass


def level_of(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def csv_records(path, header, convert):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as stream:
        found = stream.readline().strip()
        if found != header:
            raise CheckError(f"{path}: unexpected header {found!r}")
        width = header.count(",") + 1
        for number, line in enumerate(stream, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != width:
                    raise ValueError
                record = convert(fields)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            yield record


def read_rows(path):
    rows = list(csv_records(path, CSV_HEADER, lambda fields: (
        fields[0], float(fields[1]), float(fields[2]),
        fields[3], float(fields[4]), float(fields[5]), float(fields[6]))))
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def pin_points(rows, path):
    top = max(max(level_of(row[0]), level_of(row[3])) for row in rows)
    layer = f"M{top}"
    points = {}
    lateral = 0.0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        levels = (level_of(layer0), level_of(layer1))
        if levels == (top, top):
            lateral += abs(current)
        elif top in levels:
            if abs(levels[0] - levels[1]) != 1:
                raise CheckError(f"{path}: segment from {layer0} to {layer1}")
            key = (x0, y0) if levels[0] == top else (x1, y1)
            points[key] = points.get(key, 0.0) + abs(current)
    total = sum(points.values())
    if total <= 0.0:
        raise CheckError(f"{path}: no current enters through {layer}")
    # The slice's run holds every node of its top metal at the supply. Current along that
    # metal would mean it did not, and the vias would then not give the inflow.
    if lateral > 0.01 * total:
        raise CheckError(f"{path}: {lateral * 1e3:.3f} mA flows along {layer}, so its nodes were not all sources")
    return layer, points


def bump_points(toml_path, net):
    # The table may stand in an included file, and only one file may give it
    found = [table["power"]["sources"][net] for table in config_tables(toml_path)
             if net in table.get("power", {}).get("sources", {})]
    if not found:
        raise CheckError(f"{toml_path} and its includes have no power.sources.{net}")
    if len(found) > 1:
        raise CheckError(f"{toml_path} and its includes give power.sources.{net} {len(found)} times")
    points = found[0]
    if not points:
        raise CheckError(f"{toml_path}: power.sources.{net} is empty")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str) \
                or not all(isinstance(value, (int, float)) for value in point[1:]):
            raise CheckError(f"{toml_path}: cannot parse source point {point!r} of {net}")
    return points


def config_tables(toml_path):
    with open(toml_path, "rb") as stream:
        tables = [tomllib.load(stream)]
    included = tables[0].get("include", [])
    for path in [included] if isinstance(included, str) else included:
        tables += config_tables(path)
    return tables


def drop_limit(tables, toml_path):
    # An including file may only tighten the specification's bar
    limits = [float(table["limits"]["ir_drop_pct"]) for table in tables
              if "ir_drop_pct" in table.get("limits", {})]
    if not limits:
        raise CheckError(f"{toml_path} and its includes give no limits.ir_drop_pct")
    return min(limits)


def supply_volts(tables, toml_path, liberty_dir):
    # Sign-off's power and drop run at its typical corner unless [power] names
    # another, so the supply is the nominal voltage of the kit's typical Liberty
    for table in tables:
        power = table.get("power", {})
        if "corner" in power:
            raise CheckError(f"{toml_path}: power.corner {power['corner']!r}; the check knows only the typical corner")
        if "VDD" in power.get("volts", {}):
            raise CheckError(f"{toml_path}: power.volts sets VDD, which the check does not read")
    paths = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not paths:
        raise CheckError(f"no Liberty of the typical corner in {liberty_dir}")
    volts = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            head = "".join(line for _, line in zip(range(400), stream))
        match = re.search(r"nom_voltage\s*:\s*([-+0-9.eE]+)\s*;", head)
        if not match:
            raise CheckError(f"{path} gives no nom_voltage")
        volts[path] = float(match.group(1))
    if len(set(volts.values())) != 1:
        raise CheckError(f"the typical Liberty files disagree on the supply: {sorted(set(volts.values()))}")
    return volts[paths[0]]


def slice_power_w(slice_dir):
    path = os.path.join(slice_dir, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    power_mw = figures.get("power_mw")
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        raise CheckError(f"{path} has no power_mw")
    return power_mw / 1e3


def prepare(args):
    # Limit and supply
    if args.liberty is None:
        raise CheckError("the inputs need --liberty")
    tables = config_tables(args.toml)
    limit = drop_limit(tables, args.toml)
    supply = supply_volts(tables, args.toml, args.liberty)
    with open(os.path.join(args.out, "limit"), "w") as stream:
        stream.write(f"{limit}\n")
    with open(os.path.join(args.out, "supply"), "w") as stream:
        stream.write(f"{supply}\n")
    power_w = slice_power_w(args.slice)
    expected = power_w / supply

    # Pin currents and bump points
    for net in NETS:
        path = os.path.join(args.slice, "ir", f"{net}.current.csv")
        layer, points = pin_points(read_rows(path), path)
        total = sum(points.values())
        with open(os.path.join(args.out, f"{net}.points"), "w") as stream:
            stream.write(f"{layer}\n")
            for (x, y), current in sorted(points.items()):
                stream.write(f"{x:.4f} {y:.4f} {current:.6e}\n")
        bumps = bump_points(args.toml, net)
        with open(os.path.join(args.out, f"{net}.bumps"), "w") as stream:
            for layer_name, x, y in bumps:
                stream.write(f"{layer_name} {x} {y}\n")
        print(f"{net}: {len(points)} points on {layer} carry {total * 1e3:.3f} mA of the slice's "
              f"{expected * 1e3:.3f} mA ({power_w * 1e3:.2f} mW); {len(bumps)} bump points")
        if abs(total / expected - 1.0) > CURRENT_TOLERANCE:
            raise CheckError(f"{net}: the slice's pins carry {total * 1e3:.3f} mA, "
                             f"not its {expected * 1e3:.3f} mA")
    print(f"limit {limit}% of {supply} V, the typical corner's supply")


def read_summary(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    summary = {"slices": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "slice":
                summary["slices"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif len(fields) == 2:
                summary[fields[0]] = float(fields[1])
    for key in ("cells_w", "sources_w", "missing"):
        if key not in summary:
            raise CheckError(f"{path} has no {key}")
    if not summary["slices"]:
        raise CheckError(f"{path} names no slice")
    return summary


def solver_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as stream:
        text = stream.read()
    figures = {}
    for key, pattern in (("power", r"Total power\s*:\s*(\S+) W"),
                         ("drop", r"Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"{path}: the solver gave no result")
        figures[key] = float(match.group(1))
    return figures


def powered_cells(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    names = set()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path} lacks the instance or total_w column")
        name_column = header.index("instance")
        power_column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if float(fields[power_column]) > 0:
                names.add(fields[name_column])
    return names


def worst_nodes(path, net, supply, powered):
    worst = None
    worst_cell = None
    worst_powered = None
    nodes = csv_records(path, VOLTAGE_HEADER, lambda fields: (
        fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
    for name, x, y, voltage in nodes:
        drop = supply - voltage if net == "VDD" else voltage
        node = (drop, name, x, y)
        if worst is None or drop > worst[0]:
            worst = node
        if name.startswith(SOURCE_PREFIX):
            continue
        if worst_cell is None or drop > worst_cell[0]:
            worst_cell = node
        if name.replace("\\", "") in powered and (worst_powered is None or drop > worst_powered[0]):
            worst_powered = node
    if worst is None or worst_cell is None or worst_powered is None:
        raise CheckError(f"{path} holds no instance nodes of the top")
    return worst, worst_cell, worst_powered


def describe(node, supply, points=None):
    drop, name, x, y = node
    if name.startswith(SOURCE_PREFIX):
        slice_name, index = name[len(SOURCE_PREFIX):].rsplit("_", 1)
        local_x, local_y = points[int(index)]
        name = f"pin source of {slice_name}, ({local_x:.2f}, {local_y:.2f}) in the slice"
    return f"{drop * 1e3:.2f} mV ({100 * drop / supply:.2f}%) at ({x:.2f}, {y:.2f}), {name}"


def report(args):
    with open(os.path.join(args.out, "limit")) as stream:
        limit = float(stream.read())
    with open(os.path.join(args.out, "supply")) as stream:
        supply = float(stream.read())
    expected = slice_power_w(args.slice) / supply
    if args.power is None:
        raise CheckError("the report needs --power")
    powered = powered_cells(args.power)
    failed = False
    for net in NETS:
        summary = read_summary(os.path.join(args.out, f"{net}.summary"))
        solver = solver_figures(os.path.join(args.out, f"{net}.log"))
        with open(os.path.join(args.out, f"{net}.points")) as stream:
            points = [tuple(float(value) for value in line.split()[:2]) for line in list(stream)[1:]]
        worst, worst_cell, worst_powered = worst_nodes(
            os.path.join(args.out, f"{net}.voltage.csv"), net, supply, powered)

        # Inputs taken
        problems = []
        if summary["missing"] > 0:
            problems.append(f"{int(summary['missing'])} powered instances of the power table are not in the top")
        for name, (_, current) in sorted(summary["slices"].items()):
            if abs(current / expected - 1.0) > CURRENT_TOLERANCE:
                problems.append(f"{name} takes {current * 1e3:.3f} mA, not {expected * 1e3:.3f} mA")

        # Cross-checks with the solver's log
        given = summary["cells_w"] + summary["sources_w"]
        if abs(solver["power"] / given - 1.0) > LOG_TOLERANCE:
            problems.append(f"the solver counts {solver['power'] * 1e3:.2f} mW of the {given * 1e3:.2f} mW given")
        if abs(solver["drop"] - worst[0]) > LOG_TOLERANCE * solver["drop"] + 1e-5:
            problems.append(f"the solver's worst {solver['drop'] * 1e3:.2f} mV is not at an instance node")

        # Verdict
        drop = max(solver["drop"], worst[0])
        percent = 100 * drop / supply
        currents = [current for _, current in summary["slices"].values()]
        verdict = "FAIL" if problems or percent > limit else "PASS"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {net}, limit {limit}%: worst {describe((drop,) + worst[1:], supply, points)}; "
              f"worst top cell {describe(worst_cell, supply)}, "
              f"of those drawing power {describe(worst_powered, supply)}; "
              f"{len(currents)} slices inject {min(currents) * 1e3:.3f} to {max(currents) * 1e3:.3f} mA "
              f"each against {expected * 1e3:.3f} mA; top cells draw {summary['cells_w'] * 1e3:.2f} mW")
        for problem in problems:
            print(f"FAIL {net}: {problem}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "report"))
    parser.add_argument("--slice", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty")
    parser.add_argument("--power")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return 1 if report(args) else 0
    except (CheckError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
