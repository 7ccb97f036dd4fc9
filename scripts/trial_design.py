#!/usr/bin/env python3
"""Write a trial revision's RTL and design files.

Usage: trial_design.py TRIAL_DIR OUT_DIR [DESIGN ...]

Applies TRIAL_DIR/rtl.patch to copies of the RTL files of the first design file (design.json
by default) in OUT_DIR/rtl, and writes each design file under its own name in OUT_DIR, with the
patched files in place of the release's and the plusargs of TRIAL_DIR/bench.args added to every
bench run. The design files of the speed grades share one RTL, so the patched copies serve all
of them. Fails when the patch does not apply or touches no RTL file, or when two design files
name different RTL files.
"""

import json
import pathlib
import shutil
import subprocess
import sys


def main():
    trial_dir, out_dir = (pathlib.Path(arg) for arg in sys.argv[1:3])
    design_paths = [pathlib.Path(arg) for arg in sys.argv[3:]] or [pathlib.Path("design.json")]
    designs = [json.loads(path.read_text()) for path in design_paths]
    files = designs[0]["files"]
    for path, design in zip(design_paths[1:], designs[1:]):
        if design["files"] != files:
            sys.exit(f"trial_design: {path} names other RTL files than {design_paths[0]}")

    # Patch copies of the RTL
    rtl_dir = out_dir / "rtl"
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    for name in files:
        target = out_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    patch = (trial_dir / "rtl.patch").resolve()
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=out_dir,
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"trial_design: {patch} does not apply:\n{result.stderr}")
    changed = [name for name in files if pathlib.Path(name).read_bytes() != (out_dir / name).read_bytes()]
    if not changed:
        sys.exit(f"trial_design: {patch} changes no RTL file")

    # Write the design files
    # Only the changed files come from the trial; the rest stay the release's
    extra = (trial_dir / "bench.args").read_text().split()
    for path, design in zip(design_paths, designs):
        design["files"] = [str(out_dir / name) if name in changed else name for name in files]
        design["bench"]["plusargs"] = [" ".join([args] + extra) for args in design["bench"]["plusargs"]]
        (out_dir / path.name).write_text(json.dumps(design, indent=2) + "\n")
        print(f"trial_design: wrote {out_dir / path.name} from {path}")
    print(f"trial_design: {', '.join(changed)} patched; bench runs with {' '.join(extra)}")


if __name__ == "__main__":
    main()
