import argparse
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
WINDOW = re.compile(r"activity is counted from ([-+\d.e]+) to ([-+\d.e]+) ns of the run's ([-+\d.e]+)")


class Unmeasured(Exception):
    pass


def read_run(where):
    path = Path(where)
    if path.is_dir():
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unmeasured(f"{path}: {error}") from None

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        raise Unmeasured(f"{path}: the power check did not pass, so its figures are not known")

    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise Unmeasured(f"{path}: the figure {name} is missing or not a number ({value!r})")
        figures[name] = float(value)

    # Standard cells are every instance that is neither a macro nor a pad, so taps, fillers and decaps count.
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    groups = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(cells - groups) > 1e-3 * figures["power_mw"] + 1e-6:
        raise Unmeasured(f"{path}: total less macros and pads is {cells:.4f} mW, but clock, sequential and "
                         f"combinational add up to {groups:.4f} mW")

    windows = [WINDOW.search(note) for note in power.get("notes", [])]
    window = next((match for match in windows if match), None)
    if window is None:
        raise Unmeasured(f"{path}: the power run names no window; set power.from_ns and power.to_ns")

    return {"path": path, "name": report.get("name", "?"), "inputs": report.get("inputs", {}),
            "window": (float(window[1]), float(window[2])), "cells": cells, **figures}


def read_pair(load_path, idle_path):
    load, idle = read_run(load_path), read_run(idle_path)
    if load["window"] == idle["window"]:
        raise Unmeasured(f"{load['path']} and {idle['path']} measure the same window")
    changed = sorted(key for key in load["inputs"].keys() | idle["inputs"].keys()
                     if load["inputs"].get(key) != idle["inputs"].get(key))
    if changed:
        raise Unmeasured(f"the two runs read different inputs: {', '.join(changed[:5])}")
    if load["cells"] <= 0:
        raise Unmeasured(f"{load['path']}: the standard cells draw no power under load")
    return load, idle


def show(run, copies):
    start, end = run["window"]
    print(f"{run['name']:<24} {start:>9.1f} {end:>9.1f} {run['power_mw']:>9.3f} {run['macro_power_mw']:>9.3f} "
          f"{run['pad_power_mw']:>7.3f} {run['cells']:>9.3f} {copies:>6}")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from signoff's power runs")
    parser.add_argument("load", help="signoff output folder (or report.json) of the load window")
    parser.add_argument("idle", help="signoff output folder (or report.json) of the idle window")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("LOAD", "IDLE", "COPIES"),
                        help="a hardened block's two runs and its number of copies, added to the cells of the level")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    arguments = parser.parse_args()

    try:
        parts = [(*read_pair(arguments.load, arguments.idle), 1)]
        for load_path, idle_path, copies in arguments.block:
            if not copies.isdigit() or int(copies) < 1:
                raise Unmeasured(f"--block {load_path} {idle_path}: {copies!r} is not a number of copies")
            parts.append((*read_pair(load_path, idle_path), int(copies)))
    except Unmeasured as error:
        print(f"FAIL {error}")
        print("IDLE POWER FAIL")
        return 1

    # TABLE
    print(f"{'run':<24} {'from ns':>9} {'to ns':>9} {'total mW':>9} {'macro mW':>9} {'pad mW':>7} {'cells mW':>9} {'copies':>6}")
    for load, idle, copies in parts:
        show(load, copies)
        show(idle, copies)

    # VERDICT
    load_mw = sum(load["cells"] * copies for load, _, copies in parts)
    idle_mw = sum(idle["cells"] * copies for _, idle, copies in parts)
    share = 100 * idle_mw / load_mw
    passed = share <= arguments.limit_pct
    print(f"{'PASS' if passed else 'FAIL'} idle: standard cells draw {idle_mw:.3f} mW idle, {share:.2f}% of "
          f"{load_mw:.3f} mW under load (at most {arguments.limit_pct:g}%)")
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
