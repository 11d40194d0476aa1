import os
import re
import shutil
import sys
from pathlib import Path

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(bad, ignore_errors=True)
bad.mkdir(parents=True)
for view in views.iterdir():
    os.symlink(view.resolve(), bad / view.name)

# ABSTRACT
# The pin cfg_ack is lost, lane0_rxd[0] moves to the east edge, and a wire lands in the first M7 corridor.
(bad / "hxe.lef").unlink()
lef = (views / "hxe.lef").read_text()
lef, count = re.subn(r"^  PIN cfg_ack\n.*?^  END cfg_ack\n", "", lef, flags=re.S | re.M)
if count != 1:
    sys.exit("hxe.lef has no pin cfg_ack to remove")

width = float(re.search(r"^\s*SIZE ([\d.]+) BY", lef, re.M).group(1))


def to_east(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {width - (x1 - x0):.3f} {y0} {width:.3f} {y1} ;"


pin = re.search(r"^  PIN lane0_rxd\[0\]\n.*?^  END lane0_rxd\[0\]\n", lef, re.S | re.M)
if not pin:
    sys.exit("hxe.lef has no pin lane0_rxd[0] to move")
moved = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", to_east, pin.group(0))
lef = lef[:pin.start()] + moved + lef[pin.end():]

lef, count = re.subn(r"^  OBS\n", "  OBS\n    LAYER M7 ;\n     RECT  3.000 10.000 3.032 20.000 ;\n", lef, flags=re.M)
if count != 1:
    sys.exit("hxe.lef has no obstruction section")
(bad / "hxe.lef").write_text(lef)

# TIMING MODELS
# The fast view takes the slow corner's clock-to-output, as when both corners are loaded in one session, and the slow
# view's axi_arvalid reads 10 ps late.
(bad / "hxe_fast.lib").unlink()
shutil.copy(views / "hxe_slow.lib", bad / "hxe_fast.lib")


def late(match):
    values = ",".join(f"{float(value) + 10.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}{values}"'


(bad / "hxe_slow.lib").unlink()
lib = (views / "hxe_slow.lib").read_text()
pin = re.search(r'pin\("axi_arvalid"\) \{.*?\n    \}\n', lib, re.S)
if not pin:
    sys.exit("hxe_slow.lib has no pin axi_arvalid")
shifted, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"', late, pin.group(0))
if count != 2:
    sys.exit("hxe_slow.lib: axi_arvalid has no clock-to-output tables")
(bad / "hxe_slow.lib").write_text(lib[:pin.start()] + shifted + lib[pin.end():])
