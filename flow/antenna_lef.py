# SRAM LEF with an antenna gate area on each input pin
import re
import sys

source, area = sys.argv[1], sys.argv[2]
pin = None
for line in open(source):
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
    if pin is not None and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        sys.stdout.write(line)
        sys.stdout.write(f"      ANTENNAGATEAREA {area} ;\n")
        continue
    if re.match(r"\s*END\s+" + re.escape(pin or "\0") + r"\s*$", line):
        pin = None
    sys.stdout.write(line)
