#!/usr/bin/env python3
# Walk and drift means of the RTL

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
HARNESS = os.path.join(ROOT, "tests", "walk_mean", "walk_mean.cpp")
sys.path.insert(0, os.path.join(ROOT, "tests", "cosim"))

from run_cosim import DEFINES, BuildError, extract, run_logged, say, shown, verilate  # noqa: E402


# Link the harness with the model and the Verilator runtime
def link(model, work):
    root = subprocess.run(["verilator", "--getenv", "VERILATOR_ROOT"], stdout=subprocess.PIPE, text=True,
                          check=True).stdout.strip()
    program = os.path.join(work, "walk_mean")
    command = ["c++", "-O2", "-std=gnu++17"] + DEFINES + ["-I" + model, "-I" + os.path.join(root, "include"),
                                                           "-I" + os.path.join(root, "include", "vltstd"), HARNESS,
                                                           os.path.join(model, "libVpce.a"),
                                                           os.path.join(model, "libverilated.a"),
                                                           "-pthread", "-o", program]
    if run_logged(command, os.path.join(work, "walk_mean.log")):
        raise BuildError(f"the harness did not build ({os.path.join(work, 'walk_mean.log')})")
    return program


def main():
    parser = argparse.ArgumentParser(description="measure the mean step of the phase walk and the drift")
    parser.add_argument("--rtl", default=ROOT, help="folder with rtl/, sim/ and design.json (the working tree)")
    parser.add_argument("--commit", help="commit whose RTL is measured instead")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "walk_mean"))
    parser.add_argument("--steps", help="PHASE_WALK and DRIFT_STEP values, 8,7 unless given")
    parser.add_argument("--seeds", help="PHASE_SEED and DRIFT_SEED values, 0x1234,0xace1,0xbeef unless given")
    parser.add_argument("--periods", type=int, help="matrix periods of each measurement, 8192 unless given")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the build")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # Build the model and the harness
    try:
        if arguments.commit:
            source, full = extract(arguments.commit, work)
            name = full[:7]
        else:
            source = os.path.realpath(arguments.rtl)
            name = shown(source)
        say(f"== RTL of {name}")
        model = verilate(source, "Vpce", work, arguments.jobs)
        program = link(model, work)
    except BuildError as error:
        say(f"walk-mean: FAIL: {error}")
        return 1
    built = time.time()
    say(f"== built in {built - start:.0f} s")

    # Run every measurement and pass the lines on
    summary = None
    log_path = os.path.join(work, "run.log")
    with open(log_path, "w") as log:
        options = []
        for option in ("steps", "seeds", "periods"):
            if getattr(arguments, option) is not None:
                options += ["--" + option, str(getattr(arguments, option))]
        process = subprocess.Popen([program] + options, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            say(line.rstrip())
            match = re.match(r"== (\d+) measurements, (\d+) failed$", line)
            summary = (int(match.group(1)), int(match.group(2))) if match else summary
        code = process.wait()
    say(f"== ran in {time.time() - built:.0f} s")

    if code not in (0, 1) or summary is None or (code == 0) != (summary[1] == 0) or not summary[0]:
        say(f"walk-mean: FAIL: the harness stopped with exit {code} and no verdict ({log_path})")
        return 1
    if summary[1]:
        say(f"walk-mean: FAIL: {summary[1]} of {summary[0]} measurements failed on the RTL of {name}")
        return 1
    say(f"walk-mean: PASS: {summary[0]} measurements on the RTL of {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
