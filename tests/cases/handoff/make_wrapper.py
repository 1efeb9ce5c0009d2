import re
import sys
from pathlib import Path

PORT = re.compile(r"(input|output)\s+(logic|\w+_t)\s*(?:\[(\d+):(\d+)\])?\s+(\w+)\s*,?")
PARAMETER = re.compile(r"localparam\s+int\s+unsigned\s+(\w+)\s*=\s*(\d+)\s*;")
TYPEDEF = re.compile(r"typedef\s+logic\s*\[(\w+)\s*-\s*1\s*:\s*0\]\s*(\w+)\s*;")


def fail(message):
    print(f"FAIL wrapper: {message}")
    sys.exit(1)


package_file, top_file, wrapper_file = (Path(name) for name in sys.argv[1:4])

# PACKAGE TYPES
package = package_file.read_text()
parameters = {name: int(value) for name, value in PARAMETER.findall(package)}
widths = {"logic": 1}
for size, name in TYPEDEF.findall(package):
    if size not in parameters:
        fail(f"{package_file}: typedef {name} has an unknown size {size}")
    widths[name] = parameters[size]

# PORT LIST
# Every line between the opening parenthesis and ");" must be a port, a comment or blank.
text = top_file.read_text()
header = re.search(r"^module\s+npu_top\b[^(]*\(\n(.*?)^\);", text, re.S | re.M)
if not header:
    fail(f"{top_file}: no port list of module npu_top")
first_line = text[:header.start(1)].count("\n") + 1
ports = []
for number, line in enumerate(header.group(1).splitlines(), first_line):
    code = line.split("//")[0].strip()
    if not code:
        continue
    match = PORT.fullmatch(code)
    if not match:
        fail(f"{top_file} line {number} is not a port: {line.strip()}")
    direction, kind, high, low, name = match.groups()
    if kind not in widths:
        fail(f"{top_file} line {number}: unknown type {kind}")
    if high is not None and kind != "logic":
        fail(f"{top_file} line {number}: a range on type {kind}")
    width = int(high) - int(low) + 1 if high is not None else widths[kind]
    ports.append((direction, width, name))
if not ports:
    fail(f"{top_file}: npu_top has no ports")

# WRAPPER
lines = [f"module npu_top_wrapper ({', '.join(name for _, _, name in ports)});"]
for direction, width, name in ports:
    lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
lines += ["  npu_top u_npu_top (", connections, "  );", "endmodule", ""]
wrapper_file.parent.mkdir(parents=True, exist_ok=True)
wrapper_file.write_text("\n".join(lines))

inputs = sum(width for direction, width, _ in ports if direction == "input")
outputs = sum(width for direction, width, _ in ports if direction == "output")
print(f"RTL npu_top: {len(ports)} ports, {inputs + outputs} bits ({inputs} in, {outputs} out), wrapper {wrapper_file}")
