"""deliberate test bug: STATUS.CORE_RESET always reads 0 in the trial's register file, so the
reset checks of the bench must fail.

The trial's register file is written by make trial (scripts/trial_design.py) into its build
folder, so the fault is planted there, in the copy of the project that sign-off makes. The
file is replaced, not written in place, so that a linked original stays as it is.
"""

import os
import pathlib
import sys

path = pathlib.Path("build/trial/rev02/rtl/pce_regfile.v")
old = "{29'd0, core_reset, ~defaults_sync, pending}"
new = "{29'd0, 1'b0, ~defaults_sync, pending}"
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"status_core_reset_low: {path} holds the STATUS read term {text.count(old)} times, expected once")
temporary = path.with_suffix(".fault")
temporary.write_text(text.replace(old, new))
os.replace(temporary, path)
print(f"status_core_reset_low: STATUS.CORE_RESET reads 0 in {path}")
