# ===========================================================================
# drop_ports.py : turn output ports of a netlist into wires
# ===========================================================================

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
netlist, out, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

with open(netlist) as handle:
    text = handle.read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {top} in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
body = text[header.end():]
end = body.index("endmodule")
module_body = body[:end]
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    module_body, count = declaration.subn(r"\1wire\2" + port + ";", module_body)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {port} in {top}")

with open(out, "w") as handle:
    handle.write(text[:header.start()] + f"module {top} (\n    {kept});" + module_body + body[end:])
