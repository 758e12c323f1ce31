# ============================================================================
# strip_ports.py
# Copy of a netlist with some top outputs made wires
# ============================================================================

import re
import sys

source, target, top, removed = sys.argv[1:5]
text = open(source).read()

for port in filter(None, removed.split(",")):
    name = re.escape(port)
    head = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\);", text, re.S)
    ports = re.sub(rf"\s*,\s*\\?{name}\b(?=\s*[,)])|\\?{name}\s*,\s*", "", head[0], count=1)
    text = text[:head.start()] + ports + text[head.end():]
    text = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{name}\s*;)", r"wire\1", text, count=1)

with open(target, "w") as out:
    out.write(text)
