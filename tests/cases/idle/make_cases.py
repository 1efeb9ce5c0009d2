import copy
import json
import sys
from pathlib import Path

# Power reports in the form that signoff writes, cut down to what the idle check reads. The good pair draws
# 20 mW in the standard cells under load and 2 mW idle (10%); the over case draws 3.2 mW idle (16%).
LOAD = {
    "name": "npu_tile-load",
    "figures": {"power_mw": 50.0, "clock_power_mw": 8.0, "sequential_power_mw": 8.0, "combinational_power_mw": 4.0,
                "macro_power_mw": 30.0, "pad_power_mw": 0.0, "workload_ns": 11460.0},
    "checks": {"power": {"status": "pass", "items": [],
                         "notes": ["activity comes from a run without cell delays, so glitch power is left out",
                                   "activity is counted from 940.9 to 10474.6 ns of the run's 11460"]}},
    "inputs": {"build/npu_tile/final.odb": "5e70e4c2dcca09d8", "build/npu_tile/synth.v": "04f5a9bbf891649a"},
}

IDLE = copy.deepcopy(LOAD)
IDLE["name"] = "npu_tile-idle"
IDLE["figures"] |= {"power_mw": 33.0, "clock_power_mw": 1.2, "sequential_power_mw": 0.5, "combinational_power_mw": 0.3,
                    "macro_power_mw": 31.0}
IDLE["checks"]["power"]["notes"][1] = "activity is counted from 10532.7 to 11441.8 ns of the run's 11460"


def variant(change):
    report = copy.deepcopy(IDLE)
    change(report)
    return report


CASES = {
    "load_good": LOAD,
    "idle_good": IDLE,
    "idle_over": variant(lambda report: report["figures"].update(power_mw=34.2, clock_power_mw=2.0, sequential_power_mw=0.8,
                                                                 combinational_power_mw=0.4)),
    "idle_missing": variant(lambda report: report["figures"].pop("macro_power_mw")),
    "idle_unparsable": variant(lambda report: report["figures"].update(pad_power_mw="n/a")),
    "idle_whole_run": variant(lambda report: report["checks"]["power"]["notes"].pop()),
    "idle_other_layout": variant(lambda report: report["inputs"].update({"build/npu_tile/final.odb": "0d9a6b1e77c3f215"})),
    "idle_power_failed": variant(lambda report: report["checks"]["power"].update(status="fail")),
}

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, report in CASES.items():
    (folder / f"{name}.json").write_text(json.dumps(report, indent=1) + "\n")
(folder / "idle_truncated.json").write_text(json.dumps(IDLE, indent=1)[:200])
