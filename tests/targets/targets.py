"""Targets of the design plan that signoff does not judge, each against its limit."""

import argparse
import glob
import os
import re
import subprocess
import sys

LEVELS = ("l1i_slice", "l1i_top")
UTILIZATION_PCT = 53.0
# The outline is sized for the target: more than this off it either way is a miss
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_UM = 12.0
SLVT_PCT = 35.0
INSERTION_PS = 595.0
SKEW_PS = 100.0
FETCH_LATENCY = 5
FLAT_CORNERS = ("SS", "FF")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


class Table:
    def __init__(self):
        self.rows = []

    def judge(self, target, measured, limit, met):
        verdict = "PASS" if met else "FAIL"
        self.rows.append((verdict, target, measured, limit))

    def unmeasured(self, target, limit, reason):
        self.rows.append(("FAIL", target, "not measured: " + reason, limit))

    def note(self, target, text):
        self.rows.append(("NOTE", target, text, ""))

    def print(self):
        for verdict, target, measured, limit in self.rows:
            print(f"{verdict:4}  {target:36} {limit:16} {measured}")
        passed = sum(row[0] == "PASS" for row in self.rows)
        failed = sum(row[0] == "FAIL" for row in self.rows)
        print(f"{passed} passed, {failed} failed")
        return failed


def figures_of(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if abs(value) < 1e20 else None


def layout_figures(level, odb, out):
    log = os.path.join(out, f"layout_{level}.log")
    if not os.path.isfile(odb):
        return None, f"{odb} is missing"
    env = dict(os.environ, TARGET_DB=odb)
    with open(log, "w") as stream:
        status = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "tests/targets/layout.tcl"],
            stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=1800).returncode
    with open(log) as stream:
        found = figures_of(stream)
    if status != 0 or "cells" not in found:
        return None, f"openroad failed on {odb} (log {log})"
    return found, None


def layout_targets(table, build, stage, out):
    for level in LEVELS:
        odb = f"{build}/{level}/{stage}.odb"
        found, reason = layout_figures(level, odb, out)

        # SLVT share
        target = f"{level} SLVT share ({stage})"
        limit = f"at most {SLVT_PCT:.0f}%"
        cells = number(found.get("cells")) if found else None
        slvt = number(found.get("slvt_cells")) if found else None
        if cells is None or slvt is None or cells == 0:
            table.unmeasured(target, limit, reason or "no cells counted")
        else:
            share = 100.0 * slvt / cells
            table.judge(target, f"{share:.1f}% ({slvt:.0f} of {cells:.0f})", limit, share <= SLVT_PCT)

        # Slice utilization
        if level == "l1i_slice":
            target = f"l1i_slice utilization ({stage})"
            limit = f"{UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.0f}"
            value = number(found.get("utilization_pct")) if found else None
            if value is None:
                table.unmeasured(target, limit, reason or "no core area")
            else:
                table.judge(target, f"{value:.1f}%", limit,
                            abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)

        # Channels between neighbouring slices
        if level == "l1i_top":
            limit = f"0 to {CHANNEL_UM:.0f} um"
            channels = {name: value for name, value in (found or {}).items()
                        if name.startswith("channel_")}
            if not channels:
                table.unmeasured("channels between slices", limit,
                                 reason or "no neighbouring slices in the top")
            for name, value in sorted(channels.items()):
                gap = number(value)
                pair = name[len("channel_"):-len("_um")].replace("_u_", " to u_")
                table.judge(f"channel {pair}", f"{value} um", limit,
                            gap is not None and 0 <= gap <= CHANNEL_UM)


def flat_targets(table, summary_path):
    if not os.path.isfile(summary_path):
        for target, limit in (("clock insertion", INSERTION_PS), ("clock skew", SKEW_PS)):
            table.unmeasured(target, f"at most {limit:.0f} ps", f"{summary_path} is missing")
        return {}
    with open(summary_path) as stream:
        found = figures_of(stream)

    # A session with nets left without parasitics gives no trustworthy tree
    missing = {}
    for name, value in found.items():
        match = re.match(r"^(\w+?)_(\w+?)_(partially_annotated|unannotated)_drivers$", name)
        if match and number(value) != 0:
            key = match.group(1, 2)
            missing[key] = missing.get(key, 0) + (number(value) or 0)

    for clock in ("core_clk", "fabric_clk"):
        for quantity, limit in (("insertion", INSERTION_PS), ("skew", SKEW_PS)):
            pattern = re.compile(rf"^(\w+?)_(\w+?)_{clock}_{quantity}_ps$")
            seen = set()
            for name, value in sorted(found.items()):
                match = pattern.match(name)
                if not match:
                    continue
                mode, corner = match.groups()
                seen.add(corner)
                measured = number(value)
                text = f"{value} ps"
                if (mode, corner) in missing:
                    text += f", {missing[mode, corner]:.0f} drivers without parasitics"
                table.judge(f"{clock} {quantity}, {mode} {corner}", text, f"at most {limit:.0f} ps",
                            measured is not None and measured <= limit
                            and (mode, corner) not in missing)
            for corner in FLAT_CORNERS:
                if corner not in seen:
                    table.unmeasured(f"{clock} {quantity}, {corner}", f"at most {limit:.0f} ps",
                                     f"no figure in {summary_path}")
    return found


def fetch_latency(table, logs):
    target = "fetch latency"
    limit = f"{FETCH_LATENCY} cycles"
    values = []
    for path in logs:
        if not os.path.isfile(path):
            continue
        with open(path, errors="replace") as stream:
            found = figures_of(stream)
        if "fetch_latency_cycles" in found:
            values.append((path, found["fetch_latency_cycles"]))
    if not values:
        table.unmeasured(target, limit, "no FIGURE fetch_latency_cycles in " + ", ".join(logs))
        return
    for path, value in values:
        cycles = number(value)
        table.judge(f"{target} ({path})", f"{value} cycles", limit, cycles == FETCH_LATENCY)


def sdc_commands(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = re.sub(r";\s*#.*$", "", line).strip()
        if line and not line.startswith("#"):
            yield line


def clock_slew_limits(sdcs):
    """Smallest set_max_transition -clock_path value in each mode's SDCs."""
    limits = {}
    for path in sdcs:
        mode = os.path.basename(path).split(".")[-2]
        for command in sdc_commands(path):
            words = command.split()
            if words[0] != "set_max_transition" or "-clock_path" not in words:
                continue
            values = [number(word) for word in words[1:] if number(word) is not None]
            if not values:
                limits.setdefault(mode, []).append(None)
            else:
                limits.setdefault(mode, []).append(values[0])
    return limits


def clock_slew(table, sdcs, flat):
    limits = clock_slew_limits(sdcs)
    if not limits:
        table.note("clock-path slew", "not limited: no set_max_transition -clock_path in "
                   + ", ".join(sdcs))
        return
    for mode, values in sorted(limits.items()):
        if None in values:
            table.unmeasured(f"clock-path slew, {mode}", "?", "limit without a value in the SDC")
            continue
        limit = min(values)
        for corner in FLAT_CORNERS:
            name = f"{mode}_{corner}_clock_path_slew_ps"
            target = f"clock-path slew, {mode} {corner}"
            if name not in flat:
                table.unmeasured(target, f"at most {limit:g} ps", f"no {name} in the flat summary")
                continue
            measured = number(flat[name])
            table.judge(target, f"{flat[name]} ps", f"at most {limit:g} ps",
                        measured is not None and measured <= limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder of the levels' databases, build/eco after the late ECO")
    parser.add_argument("--stage", default="final", help="layout checkpoint: final or place")
    parser.add_argument("--flat", default="build/flat/summary.txt", help="flat timing summary")
    parser.add_argument("--bench", nargs="*", help="bench logs of the fetch run")
    parser.add_argument("--sdc", nargs="*", help="SDC files searched for a clock-path slew limit")
    parser.add_argument("--out", default="build/targets")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    bench = args.bench if args.bench is not None else [
        "build/signoff/l1i_top/bench/run.test=fetch.log", "build/tb/test=fetch.log"]
    sdcs = args.sdc if args.sdc is not None else sorted(glob.glob("constraints/*.sdc"))
    if not sdcs:
        print("FAIL no SDC to search for a clock-path slew limit")
        return 1

    table = Table()
    layout_targets(table, args.build, args.stage, args.out)
    flat = flat_targets(table, args.flat)
    fetch_latency(table, bench)
    clock_slew(table, sdcs, flat)
    return 1 if table.print() else 0


if __name__ == "__main__":
    sys.exit(main())
