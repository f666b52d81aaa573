import re
import sys

# The copy keeps the scan output nets as wires and leaves out the cells without pins (taps).
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head_end = text.index(";")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[head_end:], flags=re.M)
body = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(target, "w").write(head + body)
