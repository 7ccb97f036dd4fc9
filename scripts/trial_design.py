#!/usr/bin/env python3
"""Write a trial revision's RTL and design file.

Usage: trial_design.py TRIAL_DIR OUT_DIR

Applies TRIAL_DIR/rtl.patch to copies of the RTL files of design.json in OUT_DIR/rtl, and
writes OUT_DIR/design.json: design.json with the patched files in place of the release's
and the plusargs of TRIAL_DIR/bench.args added to every bench run. Fails when the patch
does not apply or touches no RTL file.
"""

import json
import pathlib
import shutil
import subprocess
import sys


def main():
    trial_dir, out_dir = (pathlib.Path(arg) for arg in sys.argv[1:3])
    design = json.loads(pathlib.Path("design.json").read_text())
    rtl_dir = out_dir / "rtl"
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    for name in design["files"]:
        target = out_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    patch = (trial_dir / "rtl.patch").resolve()
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=out_dir,
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"trial_design: {patch} does not apply:\n{result.stderr}")
    changed = [name for name in design["files"]
               if pathlib.Path(name).read_bytes() != (out_dir / name).read_bytes()]
    if not changed:
        sys.exit(f"trial_design: {patch} changes no RTL file")
    # Only the changed files come from the trial; the rest stay the release's
    design["files"] = [str(out_dir / name) if name in changed else name for name in design["files"]]
    extra = (trial_dir / "bench.args").read_text().split()
    design["bench"]["plusargs"] = [" ".join([args] + extra) for args in design["bench"]["plusargs"]]
    (out_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"trial_design: {', '.join(changed)} patched; bench runs with {' '.join(extra)}")


if __name__ == "__main__":
    main()
