import re
import sys

# A SPEF without the parasitics of one Gray pointer bit of lane 0, whose net is routed.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^\*(\d+) u_lane_rx0\\\.u_write_gray_sync\\\.async_in\\\[0\\\]$", text, re.MULTILINE)
if not match:
    sys.exit("spef_bad: no Gray pointer net of lane 0 in " + source)
index = match.group(1)
block = re.compile(r"^\*D_NET \*" + index + r" .*?^\*END\n", re.MULTILINE | re.DOTALL)
text, count = block.subn("", text)
if count != 1:
    sys.exit("spef_bad: net *%s has %d parasitic blocks" % (index, count))
open(target, "w").write(text)
print("u_lane_rx0.u_write_gray_sync.async_in[0]")
