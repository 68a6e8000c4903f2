import re
import sys

source, target = sys.argv[1], sys.argv[2]
ports = sys.argv[3:]
text = open(source).read()

# Drop each port from the top's port list and declare it as a plain wire, so that its drivers stay
# and the netlist still matches a reference written without that port.
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput\s+((?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports.py: no output declaration of {port} in {source}")

open(target, "w").write(text)
