import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unmeasured(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unmeasured(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Unmeasured(f"{where}: {text!r} is not a finite number")
    return value


def supply_of(folder, net, given):
    """The voltage that a drop is a share of, and where it was read."""
    if net in given:
        return given[net], "--supply"
    script = folder / f"{net}.tcl"
    found = re.search(r'^set ::so::volts "?([^"\s]+)"?', script.read_text(), re.M) if script.is_file() else None
    if not found:
        raise Unmeasured(f"{net}: no --supply and no 'set ::so::volts' in {script}")
    return number(found[1], script), f"{folder.name}/{script.name}"


def ideal_of(folder, net):
    """The voltage that the solver held the net's sources at: the supply for a power net, 0 V for ground."""
    log = folder / f"{net}.log"
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M) if log.is_file() else None
    if not found:
        raise Unmeasured(f"{net}: no 'Supply voltage' line in {log}")
    return number(found[1], log)


def worst_drop(path, ideal):
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    worst, rows = None, 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unmeasured(f"{path}: the header is {header}, not {COLUMNS}")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != len(COLUMNS):
                raise Unmeasured(f"{where}: {len(row)} fields, not {len(COLUMNS)}")
            x, y, volts = (number(text, where) for text in row[3:])
            rows += 1
            drop = abs(volts - ideal)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), row[1], row[2], x, y)
    if rows == 0:
        raise Unmeasured(f"{path} holds no voltages")
    return worst, rows


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each supply net from signoff's ir output")
    parser.add_argument("run", help="signoff output folder, or its ir folder")
    parser.add_argument("--net", action="append", required=True, metavar="NET[=PCT]",
                        help="a net to judge, with its limit in percent of the supply, else the lock's ir_drop_pct")
    parser.add_argument("--lock", help="limits file whose ir_drop_pct applies to nets given without a limit")
    parser.add_argument("--supply", action="append", default=[], metavar="NET=VOLTS",
                        help="the supply that a net's drop is a share of, instead of the one signoff used")
    parser.add_argument("--summary", help="CSV file for the figures")
    arguments = parser.parse_args()

    folder = Path(arguments.run)
    folder = folder / "ir" if (folder / "ir").is_dir() else folder
    lines, rows, failed = [], [], False

    try:
        default = None
        if arguments.lock:
            default = tomllib.loads(Path(arguments.lock).read_text()).get("limits", {}).get("ir_drop_pct")
            if default is None:
                raise Unmeasured(f"{arguments.lock} sets no ir_drop_pct")
        limits = {}
        for entry in arguments.net:
            net, _, text = entry.partition("=")
            limits[net] = number(text, f"--net {entry}") if text else default
            if limits[net] is None:
                raise Unmeasured(f"--net {net} has no limit, and no --lock gives one")
        given = {}
        for entry in arguments.supply:
            net, _, text = entry.partition("=")
            given[net] = number(text, f"--supply {entry}")
        if not folder.is_dir():
            raise Unmeasured(f"{folder} is missing")
        written = sorted(path.name.removesuffix(".voltage.csv") for path in folder.glob("*.voltage.csv"))
        if unjudged := [net for net in written if net not in limits]:
            raise Unmeasured(f"{folder} has voltages of {', '.join(unjudged)}, for which no --net gives a limit")
    except (OSError, ValueError, Unmeasured) as error:
        print(f"FAIL {error}")
        print("IR REPORT FAIL")
        return 1

    for net, limit in limits.items():
        try:
            supply, source = supply_of(folder, net, given)
            (drop, instance, terminal, layer, x, y), count = worst_drop(folder / f"{net}.voltage.csv", ideal_of(folder, net))
        except (OSError, Unmeasured) as error:
            lines.append(f"FAIL {net}: {error}")
            rows.append([net, "", "", "", limit, "", "", "", "", "", "unmeasured"])
            failed = True
            continue
        share = 100 * drop / supply
        verdict = "PASS" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {net}: {1e3 * drop:.2f} mV, {share:.3f}% of {supply:g} V (at most {limit:g}%), at {instance} "
                     f"{terminal} {layer} ({x:.3f}, {y:.3f}); {count} pins, supply from {source}")
        rows.append([net, f"{supply:g}", f"{1e3 * drop:.3f}", f"{share:.4f}", limit, instance, terminal, layer, x, y, verdict.lower()])

    print("\n".join(lines))
    if arguments.summary:
        with open(arguments.summary, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "supply_v", "drop_mv", "drop_pct", "limit_pct", "instance", "terminal", "layer", "x_um", "y_um", "verdict"])
            writer.writerows(rows)
    print(f"IR REPORT {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
