#!/usr/bin/env python3
"""Holds a placed or routed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# TARGETS
# Figures from the CAPERS-NPU specification, sections "Floorplan" and "Scan".
TARGETS = {
    "npu_tile": {
        "max_layer": "M6",
        "chains": 4,
        "utilization_pct": {"placed": (35.0, 53.0), "routed": (52.5, 54.0)},
        "pin_sides": [
            (r"^(act|wgt|psm)_n_", "N"),
            (r"^(act|wgt|psm)_e_", "E"),
            (r"^(act|wgt|psm)_s_", "S"),
            (r"^(act|wgt|psm)_w_", "W"),
            (r"^clk$", "W"),
            (r"^scan_in", "W"),
            (r"^scan_out", "E"),
        ],
        "centred_groups": [r"^act_n_", r"^act_e_", r"^act_s_", r"^act_w_", r"^clk$"],
        "sram_masters": ("fakeram7_64x28", "fakeram_256x64", "fakeregfile_128x64"),
        # a weight SRAM for each of the three PEs and the buffer slice's four banks
        "srams": 7,
    },
    "npu_top": {
        "max_layer": "M7",
        "chains": 10,
        "utilization_pct": None,
        "pin_sides": [
            (r"^(ifm_in|wgt_in|ofm_out)_", "W"),
            (r"^stream_clk$", "W"),
            (r"^scan_", "W"),
            (r"^test_mode$", "W"),
            (r"^s_axi_", "S"),
            (r"^irq$", "S"),
            (r"^rst_n$", "S"),
            (r"^pll_", "S"),
        ],
        "centred_groups": [],
        "sram_masters": (),
        "aspect": (2.25, 2.35),
        "channel_um": 12.0,
        "pll_master": "npu_pll",
        "pll_origin": (10.0, 10.0),
        "keepout": (0.0, 0.0, 60.0, 60.0),
        "tile_master": "npu_tile",
    },
}

NON_LOGIC = re.compile(r"^(FILLER|FILLERxp5|DECAP)", re.IGNORECASE)


def parse_dump(path):
    layout = {"inst": [], "mpin": {}, "pin": [], "pblock": [], "rblock": [], "chain": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key in ("DIE", "CORE"):
                    layout[key.lower()] = tuple(float(value) for value in words[1:5])
                elif key == "INST":
                    box = tuple(float(value) for value in words[4:8])
                    layout["inst"].append({"name": words[1], "master": words[2], "type": words[3],
                                           "box": box, "orient": words[8], "status": words[9]})
                elif key == "MPIN":
                    box = tuple(float(value) for value in words[3:7])
                    layout["mpin"].setdefault(words[1], []).append(box)
                elif key == "PIN":
                    box = tuple(float(value) for value in words[4:8])
                    layout["pin"].append({"name": words[1], "io": words[2], "layer": words[3], "box": box})
                elif key == "PBLOCK":
                    layout["pblock"].append((words[1], tuple(float(value) for value in words[2:6])))
                elif key == "RBLOCK":
                    layout["rblock"].append((words[1], tuple(float(value) for value in words[2:6])))
                elif key == "CHAIN":
                    layout["chain"].append({"port": words[1], "flops": int(words[2]), "blocks": int(words[3]),
                                            "end": words[4], "last": words[5]})
                elif key == "END":
                    ended = True
                else:
                    raise ValueError("unknown record")
            except (ValueError, IndexError) as error:
                sys.exit(f"check_floorplan: {path}:{number}: cannot read '{line.strip()}' ({error})")
    if not ended or "die" not in layout or "core" not in layout:
        sys.exit(f"check_floorplan: {path} is incomplete")
    return layout


def parse_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and \
        outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def edge_of(box, die):
    distances = {"W": abs(box[0] - die[0]), "E": abs(die[2] - box[2]),
                 "S": abs(box[1] - die[1]), "N": abs(die[3] - box[3])}
    return min(distances, key=distances.get), min(distances.values())


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check(block, layout, settings, stage):
    targets = TARGETS[block]
    report = Report()
    die = layout["die"]
    core = layout["core"]

    # routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", max_layer == targets["max_layer"],
                f"MAX_ROUTING_LAYER {max_layer}, target {targets['max_layer']}")

    # placement status
    unplaced = [inst["name"] for inst in layout["inst"] if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" +
                (f", first {unplaced[0]}" if unplaced else ""))

    # utilization
    if targets["utilization_pct"]:
        cells = sum(area(inst["box"]) for inst in layout["inst"]
                    if inst["type"].startswith("CORE") and not NON_LOGIC.match(inst["master"])
                    and inst["type"] not in ("CORE_SPACER",))
        macros = sum(area(inst["box"]) for inst in layout["inst"] if inst["type"] == "BLOCK")
        utilization = 100.0 * (cells + macros) / area(core)
        low, high = targets["utilization_pct"][stage]
        report.item("utilization", low <= utilization <= high,
                    f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {area(core):.0f} um2), "
                    f"target {low}..{high}% at {stage}")

    # pin sides
    for pattern, side in targets["pin_sides"]:
        pins = [pin for pin in layout["pin"] if re.search(pattern, pin["name"])]
        wrong = [pin["name"] for pin in pins if edge_of(pin["box"], die)[0] != side or edge_of(pin["box"], die)[1] > 1.0]
        report.item(f"pin_side {pattern}", bool(pins) and not wrong,
                    f"{len(pins)} pins, {len(wrong)} off the {side} edge" + (f", first {wrong[0]}" if wrong else ""))

    # port groups at the middle of their edge
    for pattern in targets["centred_groups"]:
        pins = [pin for pin in layout["pin"] if re.search(pattern, pin["name"])]
        if not pins:
            report.item(f"pin_middle {pattern}", False, "no pins")
            continue
        side = edge_of(pins[0]["box"], die)[0]
        if side in ("N", "S"):
            centre = sum((pin["box"][0] + pin["box"][2]) / 2 for pin in pins) / len(pins)
            middle, length = (die[0] + die[2]) / 2, die[2] - die[0]
        else:
            centre = sum((pin["box"][1] + pin["box"][3]) / 2 for pin in pins) / len(pins)
            middle, length = (die[1] + die[3]) / 2, die[3] - die[1]
        offset = abs(centre - middle) / length
        report.item(f"pin_middle {pattern}", offset <= 0.15, f"group centre {offset * 100:.1f}% of the edge from its middle")

    # SRAM pin edges face the logic
    core_centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    srams = [inst for inst in layout["inst"] if inst["master"] in targets["sram_masters"]]
    if targets["sram_masters"]:
        expected = targets["srams"]
        report.item("sram_count", len(srams) == expected, f"{len(srams)} SRAMs, target {expected}")
    for inst in srams:
        pins = layout["mpin"].get(inst["name"], [])
        if not pins:
            report.item(f"sram_orientation {inst['name']}", False, "no signal pins in the dump")
            continue
        pin_x = sum((box[0] + box[2]) / 2 for box in pins) / len(pins)
        macro_x = (inst["box"][0] + inst["box"][2]) / 2
        facing = (pin_x - macro_x) * (core_centre[0] - macro_x) > 0
        report.item(f"sram_orientation {inst['name']}", facing,
                    f"{inst['orient']}, pins at x {pin_x:.1f}, macro centre {macro_x:.1f}, core centre {core_centre[0]:.1f}")
        inside = covers(core, inst["box"])
        report.item(f"sram_inside {inst['name']}", inside, f"box {inst['box']}")

    # scan chains
    chains = layout["chain"]
    scan_flops = sum(1 for inst in layout["inst"] if inst["master"].startswith("SDFH"))
    stitched = sum(chain["flops"] for chain in chains)
    ended = [chain for chain in chains if chain["end"] == chain["port"].replace("scan_in", "scan_out")]
    report.item("scan_chains", len(chains) == targets["chains"] and len(ended) == targets["chains"],
                f"{len(chains)} chains, {len(ended)} ending at their own scan_out, target {targets['chains']}")
    report.item("scan_flops", scan_flops > 0 and stitched == scan_flops,
                f"{stitched} of {scan_flops} scan flops on a chain")
    first_stages = [chain["last"] for chain in chains if re.search(r"sync.*(stage|first|meta)", chain["last"])]
    report.item("scan_chain_ends", not first_stages,
                "no chain ends on a synchronizer" if not first_stages else f"ends on {first_stages[0]}")

    # top level: aspect ratio, channels, PLL keep-out
    if "aspect" in targets:
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        low, high = targets["aspect"]
        report.item("aspect_ratio", low <= ratio <= high, f"{ratio:.3f}, target {low}..{high}")

        tiles = sorted((inst for inst in layout["inst"] if inst["master"] == targets["tile_master"]),
                       key=lambda inst: (round(inst["box"][1]), inst["box"][0]))
        report.item("tile_count", len(tiles) == 8, f"{len(tiles)} tiles")
        gaps = []
        for first in tiles:
            for second in tiles:
                same_row = abs(first["box"][1] - second["box"][1]) < 1.0
                same_column = abs(first["box"][0] - second["box"][0]) < 1.0
                if same_row and second["box"][0] > first["box"][0]:
                    gaps.append(second["box"][0] - first["box"][2])
                if same_column and second["box"][1] > first["box"][1]:
                    gaps.append(second["box"][1] - first["box"][3])
        nearest = {}
        for value in gaps:
            nearest.setdefault(round(value, 3), value)
        widest = max((value for value in gaps if value < 60.0), default=None)
        report.item("channels", widest is not None and 0.0 <= widest <= targets["channel_um"],
                    f"widest channel {widest} um, target at most {targets['channel_um']}")
        orients = {inst["orient"] for inst in tiles}
        report.item("tile_orientation", orients == {"R0"}, f"{sorted(orients)}")

        plls = [inst for inst in layout["inst"] if inst["master"] == targets["pll_master"]]
        keepout = targets["keepout"]
        report.item("pll_origin", len(plls) == 1 and
                    abs(plls[0]["box"][0] - targets["pll_origin"][0]) < 0.01 and
                    abs(plls[0]["box"][1] - targets["pll_origin"][1]) < 0.01,
                    f"{[inst['box'][:2] for inst in plls]}, target {targets['pll_origin']}")
        intruders = [inst["name"] for inst in layout["inst"]
                     if inst["master"] != targets["pll_master"] and overlap(inst["box"], keepout)]
        report.item("pll_keepout_cells", not intruders, f"{len(intruders)} instances inside the keep-out" +
                    (f", first {intruders[0]}" if intruders else ""))
        blocked = any(kind == "hard" and covers(box, keepout) for kind, box in layout["pblock"])
        report.item("pll_keepout_placement_blockage", blocked, "hard placement blockage over the keep-out")
        # The PLL's own nets leave through gaps in the blockage, so three quarters of the keep-out must be covered
        # on every signal layer rather than all of it.
        for index in range(1, 8):
            layer = f"M{index}"
            clipped = sum(area((max(box[0], keepout[0]), max(box[1], keepout[1]),
                                min(box[2], keepout[2]), min(box[3], keepout[3])))
                          for name, box in layout["rblock"] if name == layer and overlap(box, keepout))
            share = clipped / area(keepout)
            report.item(f"pll_keepout_routing_blockage {layer}", share >= 0.75,
                        f"{share * 100:.0f}% of the keep-out blocked")

    print(f"check_floorplan {block} {stage}: {report.failures} failed")
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--dump", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    arguments = parser.parse_args()
    layout = parse_dump(arguments.dump)
    settings = parse_config(arguments.config)
    sys.exit(1 if check(arguments.block, layout, settings, arguments.stage) else 0)


if __name__ == "__main__":
    main()
