import re
import sys

top, ports, source, target = sys.argv[1], sys.argv[2:-2], sys.argv[-2], sys.argv[-1]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) + len(ports) != len(names):
    sys.exit(f"{source}: not every port of {' '.join(ports)} is on module {top}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput\s+((?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {port}")
open(target, "w").write(text)
