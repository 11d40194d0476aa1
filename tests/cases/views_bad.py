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

# The abstract loses the pin cfg_ack.
(bad / "hxe.lef").unlink()
lef = (views / "hxe.lef").read_text()
lef, count = re.subn(r"^  PIN cfg_ack\n.*?^  END cfg_ack\n", "", lef, flags=re.S | re.M)
if count != 1:
    sys.exit("hxe.lef has no pin cfg_ack to remove")
(bad / "hxe.lef").write_text(lef)

# The fast view takes the slow corner's clock-to-output, as when both corners are loaded in one session.
(bad / "hxe_fast.lib").unlink()
shutil.copy(views / "hxe_slow.lib", bad / "hxe_fast.lib")
