import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# PORT LIST
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"{source}: the ports {ports} are not all in the first module's port list")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# DECLARATIONS
# A dropped output stays as a wire, so that its drivers keep their nets.
for port in ports:
    pattern = r"\boutput\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, lambda match: f"wire {match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
