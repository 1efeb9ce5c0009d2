import shutil
import sys
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
SUPPLY = 0.63

# A few pins of each net in the form of signoff's ir folder. The good case drops 10.5 mV on VDD (1.67%),
# 8 mV on VSS (1.27%) and 5 mV on VDDPLL (0.79%).
PINS = {
    "VDD": [("u_seq/_0412_", "M1", 120.31, 60.48, 0.6265), ("g_tile\\[5\\].u_tile", "M4", 310.00, 150.00, 0.6195),
            ("u_egress/_1187_", "M1", 640.20, 20.52, 0.6288)],
    "VSS": [("u_seq/_0412_", "M1", 120.31, 60.21, 0.0031), ("g_tile\\[5\\].u_tile", "M4", 310.00, 149.00, 0.0080),
            ("u_pll", "M4", 30.00, 10.50, 0.0012)],
    "VDDPLL": [("u_pll", "M4", 30.00, 49.50, 0.6250), ("u_pll", "M4", 12.00, 49.50, 0.6262)],
}


def write(folder, pins=PINS):
    (folder / "ir").mkdir(parents=True)
    for net, rows in pins.items():
        ideal = 0.0 if net == "VSS" else SUPPLY
        text = "".join(f"{instance},{net},{layer},{x:.4f},{y:.4f},{volts:.6f}\n" for instance, layer, x, y, volts in rows)
        (folder / "ir" / f"{net}.voltage.csv").write_text(HEADER + text)
        (folder / "ir" / f"{net}.tcl").write_text(f'set ::so::net "{net}"\nset ::so::volts "{SUPPLY}"\n')
        (folder / "ir" / f"{net}.log").write_text(f"Net              : {net}\nSupply voltage   : {ideal:.2e} V\n")


cases = Path(sys.argv[1])
shutil.rmtree(cases, ignore_errors=True)
write(cases / "good")

# The PLL rail drops 14.5 mV (2.3%), over its 2%.
write(cases / "over", PINS | {"VDDPLL": PINS["VDDPLL"] + [("u_pll", "M4", 48.00, 49.50, 0.6155)]})

write(cases / "missing")
(cases / "missing" / "ir" / "VDDPLL.voltage.csv").unlink()

write(cases / "empty")
(cases / "empty" / "ir" / "VSS.voltage.csv").write_text(HEADER)

write(cases / "garbled")
path = cases / "garbled" / "ir" / "VDD.voltage.csv"
path.write_text(path.read_text().replace("0.628800", "0.62880O"))
