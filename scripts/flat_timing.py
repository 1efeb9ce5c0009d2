import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import time

SCRIPT = pathlib.Path(__file__).resolve().parent / "flat_timing.tcl"
SESSIONS = ["func:SS", "func:FF", "shift:SS", "shift:FF"]
CLASSES = ["inside_tile", "tile_to_tile", "tile_to_top", "top_to_tile", "top_only"]


def run(session, options):
    mode, corner = session.split(":")
    folder = options.out / f"{mode}.{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    settings = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(folder),
        "FLAT_TOP": options.top,
        "FLAT_TILE": options.tile,
        "FLAT_TOP_NETLIST": str(options.top_netlist.resolve()),
        "FLAT_TOP_SPEF": str(options.top_spef.resolve()),
        "FLAT_TILE_NETLIST": str(options.tile_netlist.resolve()),
        "FLAT_TILE_SPEF": str(options.tile_spef.resolve()),
        "FLAT_TOP_ESTIMATE": "1" if options.top_estimate else "0",
        "FLAT_PROJECT": str(SCRIPT.parent.parent),
    }
    if options.sdc:
        settings["FLAT_SDC"] = str(options.sdc.resolve())
    start = time.monotonic()
    with open(folder / "sta.log", "w") as log:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(options.out / SCRIPT.name)],
                                  env={**os.environ, **settings},
                                  stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return session, code, time.monotonic() - start


def available_gb():
    for line in pathlib.Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 1e6
    return 0.0


def figures(folder):
    path = folder / "figures.txt"
    if not path.exists():
        return {}
    return dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)


def first_failure(folder):
    for line in (folder / "sta.log").read_text(errors="replace").splitlines():
        if line.startswith("FAIL "):
            return line[5:]
    return "no FAIL line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="npu_top")
    parser.add_argument("--tile", default="npu_tile")
    parser.add_argument("--top-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top-spef", type=pathlib.Path, required=True)
    parser.add_argument("--tile-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--tile-spef", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, help="one SDC for every mode in place of constraints/TOP.MODE.sdc")
    parser.add_argument("--top-estimate", action="store_true", help="time the top without parasitics")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, help="MODE:CORNER pairs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--session-gb", type=float, default=10)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    options = parser.parse_args()

    # OpenSTA reads its script a command at a time, so every session runs a copy that an edit to the
    # original can't reach.
    options.out.mkdir(parents=True, exist_ok=True)
    shutil.copy(SCRIPT, options.out / SCRIPT.name)

    # A session of the full design peaks near 10 GB, so fewer run at once when memory is short.
    available = available_gb()
    jobs = max(1, min(options.jobs, 4, len(options.sessions), int(available // options.session_gb)))
    print(f"{len(options.sessions)} sessions, {jobs} at a time ({available:.0f} GB available)", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda session: run(session, options), options.sessions))

    # SUMMARY
    columns = ["mode", "corner", "check", "wns_ns", "tns_ns", "failing"] + CLASSES + ["minutes", "result"]
    rows = []
    passed = True
    for session, code, seconds in results:
        mode, corner = session.split(":")
        folder = options.out / f"{mode}.{corner}"
        found = figures(folder)
        minutes = f"{seconds / 60:.1f}"
        if code not in (0, 2):
            passed = False
            rows.append([mode, corner, "-", "-", "-", "-"] + ["-"] * len(CLASSES)
                        + [minutes, f"ERROR ({code}): {first_failure(folder)}"])
            continue
        checks = ["setup", "hold"] if corner == "SS" else ["hold"]
        for check in checks:
            failing = found.get(f"{check}_failing", "-")
            result = "PASS" if failing == "0" else "FAIL"
            passed = passed and result == "PASS"
            rows.append([mode, corner, check, found.get(f"{check}_wns_ns", "-"), found.get(f"{check}_tns_ns", "-"),
                         failing] + [found.get(f"{check}_{name}_wns_ns", "-") for name in CLASSES]
                        + [minutes, result])

    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    lines = []
    if options.top_estimate:
        lines.append("top without parasitics (estimate)")
    lines.append(f"top {options.top_netlist} {'(no SPEF)' if options.top_estimate else options.top_spef}")
    lines.append(f"tile {options.tile_netlist} {options.tile_spef}")
    lines.append("")
    for row in [columns] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"flat timing: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    (options.out / "summary.txt").write_text(text)
    print(text, end="")
    raise SystemExit(0 if passed else 1)


if __name__ == "__main__":
    main()
