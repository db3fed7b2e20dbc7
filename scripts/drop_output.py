#!/usr/bin/env python3
import re
import sys

netlist, top, port, out = sys.argv[1:5]
text = open(netlist).read()

# The port leaves the top module's header and stays as an inner wire.
header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"drop_output: no module {top} in {netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    raise SystemExit(f"drop_output: {top} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
if count != 1:
    raise SystemExit(f"drop_output: no output declaration of {port}")
open(out, "w").write(text)
