import argparse
import pathlib
import re

CONSTRAINTS = pathlib.Path(__file__).resolve().parent / "toy_top.sdc"

# Leaf cells: name, inputs, outputs
CELLS = {
    "BUFx2_ASAP7_75t_R": (["A"], ["Y"]),
    "BUFx4_ASAP7_75t_R": (["A"], ["Y"]),
    "INVx1_ASAP7_75t_R": (["A"], ["Y"]),
    "HB1xp67_ASAP7_75t_R": (["A"], ["Y"]),
    "DFFHQNx1_ASAP7_75t_R": (["CLK", "D"], ["QN"]),
    "ICGx1_ASAP7_75t_R": (["CLK", "ENA", "SE"], ["GCLK"]),
    "SDFHx1_ASAP7_75t_R": (["CLK", "D", "SE", "SI"], ["QN"]),
    "TIEHIx1_ASAP7_75t_R": ([], ["H"]),
    "TIELOx1_ASAP7_75t_R": ([], ["L"]),
}

# TILE
# An input register, a few gates and an output register, with buffered ports.
TILE_PORTS = [("clk", "input"), ("link_in", "input"), ("link_out", "output")]
TILE_INSTANCES = [
    ("clock_buffer", "BUFx4_ASAP7_75t_R", {"A": "clk", "Y": "clock_leaf"}),
    ("input_buffer", "BUFx2_ASAP7_75t_R", {"A": "link_in", "Y": "link_in_buffered"}),
    ("first_stage", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "link_in_buffered", "QN": "first_q"}),
    ("invert_0", "INVx1_ASAP7_75t_R", {"A": "first_q", "Y": "chain_0"}),
    ("invert_1", "INVx1_ASAP7_75t_R", {"A": "chain_0", "Y": "chain_1"}),
    ("invert_2", "INVx1_ASAP7_75t_R", {"A": "chain_1", "Y": "chain_2"}),
    ("second_stage", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "chain_2", "QN": "second_q"}),
    ("output_buffer", "BUFx2_ASAP7_75t_R", {"A": "second_q", "Y": "link_out"}),
    ("clock_load", "INVx1_ASAP7_75t_R", {"A": "clock_leaf"}),
]

# TOP
# A register on each port and two tiles in a row between them, all behind one clock gate.
TOP_PORTS = [("clk", "input"), ("enable", "input"), ("test_mode", "input"), ("data_in", "input"),
             ("data_out", "output")]
TOP_INSTANCES = [
    ("clock_root", "BUFx4_ASAP7_75t_R", {"A": "clk", "Y": "clock_root_out"}),
    ("clock_gate", "ICGx1_ASAP7_75t_R", {"CLK": "clock_root_out", "ENA": "enable", "SE": "test_mode",
                                         "GCLK": "clock_trunk"}),
    ("input_stage", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_trunk", "D": "data_in", "QN": "injected"}),
    ("u_tile_a", "toy_tile", {"clk": "clock_trunk", "link_in": "injected", "link_out": "link_ab"}),
    ("u_tile_b", "toy_tile", {"clk": "clock_trunk", "link_in": "link_ab", "link_out": "link_out_b"}),
    ("output_stage", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_trunk", "D": "link_out_b", "QN": "data_out"}),
]

# GATED TILE
# For the shift mode, each tile also has a clock gate with scan_en on its SE, through a hold buffer as
# the tile's repair puts them, and a scan register behind it, which feeds an ungated register: a gate
# that passes no rising edge leaves that register's D without an arrival.
GATED_TILE_PORTS = TILE_PORTS + [("scan_en", "input")]
GATED_TILE_INSTANCES = TILE_INSTANCES + [
    ("scan_buffer", "HB1xp67_ASAP7_75t_R", {"A": "scan_en", "Y": "scan_enable"}),
    ("clock_gate", "ICGx1_ASAP7_75t_R", {"CLK": "clock_leaf", "ENA": "first_q", "SE": "scan_enable",
                                         "GCLK": "clock_gated"}),
    ("held_stage", "SDFHx1_ASAP7_75t_R", {"CLK": "clock_gated", "D": "chain_0", "SE": "scan_enable",
                                          "SI": "second_q", "QN": "held_q"}),
    ("park_stage", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock_leaf", "D": "held_q", "QN": "park_q"}),
]
GATED_TOP_PORTS = TOP_PORTS + [("scan_en", "input")]
GATED_TOP_INSTANCES = [("scan_root", "BUFx4_ASAP7_75t_R", {"A": "scan_en", "Y": "scan_enable"})] + [
    (name, cell, {**pins, "scan_en": "scan_enable"} if cell == "toy_tile" else pins)
    for name, cell, pins in TOP_INSTANCES
]

# The faulty copy: the tile's gate has its SE on a tie, which no case analysis of scan_en reaches.
TIED_TILE_INSTANCES = [
    (name, cell, {**pins, "SE": "gate_test"} if name == "clock_gate" else pins)
    for name, cell, pins in GATED_TILE_INSTANCES
] + [("gate_tie", "TIEHIx1_ASAP7_75t_R", {"H": "gate_test"})]

# A sound copy: the gate's ENA on a tie low, as the top's edge ties hold some of the design's gates, which
# SE at 1 still opens in the shift mode.
SHUT_TILE_INSTANCES = [
    (name, cell, {**pins, "ENA": "gate_enable"} if name == "clock_gate" else pins)
    for name, cell, pins in GATED_TILE_INSTANCES
] + [("enable_tie", "TIELOx1_ASAP7_75t_R", {"L": "gate_enable"})]


def verilog(module, ports, instances):
    lines = [f"module {module} ({', '.join(name for name, _ in ports)});"]
    lines += [f"  {direction} {name};" for name, direction in ports]
    port_names = {name for name, _ in ports}
    wires = sorted({net for _, _, pins in instances for net in pins.values()} - port_names)
    lines += [f"  wire {net};" for net in wires]
    for name, cell, pins in instances:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def direction(cell, pin, tile_ports):
    if cell in CELLS:
        return "O" if pin in CELLS[cell][1] else "I"
    return "O" if dict(tile_ports)[pin] == "output" else "I"


def spef(design, ports, instances, tile_ports=TILE_PORTS):
    port_direction = {name: ("I" if kind == "input" else "O") for name, kind in ports}
    nets = {}
    for name in port_direction:
        nets.setdefault(name, []).append(("*P", name, port_direction[name]))
    for name, cell, pins in instances:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(("*I", f"{name}:{pin}", direction(cell, pin, tile_ports)))
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "CAPERS-NPU"',
        '*PROGRAM "make_case.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
    ]
    for net in sorted(nets):
        nodes = nets[net]
        # The driver is the output pin, or the input port on the port's side of the net.
        driver = next(node for node in nodes if (node[0] == "*I") == (node[2] == "O"))
        loads = [node for node in nodes if node is not driver]
        lines.append(f"*D_NET {net} {0.4 * (len(loads) + 1):.3f}")
        lines.append("*CONN")
        lines += [f"{kind} {name} {sense}" for kind, name, sense in nodes]
        lines.append("*CAP")
        lines.append(f"1 {net}:1 0.4")
        lines += [f"{index + 2} {load[1]} 0.4" for index, load in enumerate(loads)]
        lines.append("*RES")
        lines.append(f"1 {driver[1]} {net}:1 20")
        lines += [f"{index + 2} {net}:1 {load[1]} 40" for index, load in enumerate(loads)]
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


def without_net(text, net):
    blocks = text.split("\n\n")
    kept = [block for block in blocks if not block.startswith(f"*D_NET {net} ")]
    if len(kept) == len(blocks):
        raise SystemExit(f"no net {net} to remove")
    return "\n\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)

    tile_spef = spef("toy_tile", TILE_PORTS, TILE_INSTANCES)
    top_spef = spef("toy_top", TOP_PORTS, TOP_INSTANCES)
    # the shift mode's SDC, on the scan clock, with both test ports held as the design's shift SDC holds them
    scan_constraints = (re.sub(r"(-name|-clock|get_clocks) clk\b", r"\1 clk_scan", CONSTRAINTS.read_text())
                        + "set_case_analysis 1 [get_ports test_mode]\nset_case_analysis 1 [get_ports scan_en]\n")
    files = {
        "toy_tile.v": verilog("toy_tile", TILE_PORTS, TILE_INSTANCES),
        "toy_top.v": verilog("toy_top", TOP_PORTS, TOP_INSTANCES),
        "toy_tile.spef": tile_spef,
        "toy_top.spef": top_spef,
        # faulty copies
        "tile_cut.spef": without_net(tile_spef, "chain_1"),
        "tile_port_cut.spef": without_net(tile_spef, "link_out"),
        "top_cut.spef": without_net(top_spef, "link_ab"),
        "tile_renamed.spef": tile_spef.replace("chain_1", "chain_9"),
        "toy_top_renamed.v": verilog("toy_top", TOP_PORTS, TOP_INSTANCES).replace("toy_tile u_tile_b", "toy_tail u_tile_b"),
        "toy_top_bad.sdc": CONSTRAINTS.read_text() + "set_false_path -hold -from [get_ports data_inn]\n",
        "toy_top_shift.sdc": CONSTRAINTS.read_text() + "set_case_analysis 1 [get_ports test_mode]\n",
        # the output counted from the register nearest the mean clock arrival, which must be one of the top's
        "toy_top_reference.sdc": "".join(line for line in CONSTRAINTS.read_text().splitlines(keepends=True)
                                         if "set_output_delay" not in line)
        + "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n"
        + "set_output_delay {*}$outside -max 100 [get_ports data_out]\n"
        + "set_output_delay {*}$outside -min 0 [get_ports data_out]\n",
        "toy_top_open.sdc": "".join(line for line in CONSTRAINTS.read_text().splitlines(keepends=True)
                                    if "set_output_delay" not in line),
        # shift mode with a clock gate in each tile
        "toy_tile_gated.v": verilog("toy_tile", GATED_TILE_PORTS, GATED_TILE_INSTANCES),
        "toy_tile_gated.spef": spef("toy_tile", GATED_TILE_PORTS, GATED_TILE_INSTANCES),
        "toy_top_gated.v": verilog("toy_top", GATED_TOP_PORTS, GATED_TOP_INSTANCES),
        "toy_top_gated.spef": spef("toy_top", GATED_TOP_PORTS, GATED_TOP_INSTANCES, GATED_TILE_PORTS),
        "toy_top_scan.sdc": scan_constraints,
        "toy_tile_gate_tied.v": verilog("toy_tile", GATED_TILE_PORTS, TIED_TILE_INSTANCES),
        "toy_tile_gate_tied.spef": spef("toy_tile", GATED_TILE_PORTS, TIED_TILE_INSTANCES),
        "toy_tile_enable_tied.v": verilog("toy_tile", GATED_TILE_PORTS, SHUT_TILE_INSTANCES),
        "toy_tile_enable_tied.spef": spef("toy_tile", GATED_TILE_PORTS, SHUT_TILE_INSTANCES),
        "toy_top_scan_unheld.sdc": scan_constraints.replace("set_case_analysis 1 [get_ports scan_en]\n", ""),
        # the functional mode holds scan_en at 0, so a gate whose ENA is tied shuts its registers
        "toy_top_gated_func.sdc": CONSTRAINTS.read_text() + "set_case_analysis 0 [get_ports scan_en]\n",
    }
    for name, text in files.items():
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
