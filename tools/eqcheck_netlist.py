"""Copies a netlist without its scan outputs, which the reference for eqcheck also lacks."""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header_end = text.index(";")
header = re.sub(r"\s*,?\s*\b%s\b\s*" % port, " ", text[:header_end])
header = re.sub(r"\(\s*,", "(", header).replace(",  ,", ",").replace(", ,", ",")
body = text[header_end:]
body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$\n" % port, "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+%s\b[^;]*;\s*$\n" % port, "", body, flags=re.M)
body = re.sub(r"\(\s*%s(\[\d+\])?\s*\)" % port, "()", body)
open(target, "w").write(header + body)
