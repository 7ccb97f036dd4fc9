#!/usr/bin/env python3
# Co-simulation of the current RTL against an earlier commit's

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
HARNESS = os.path.join(ROOT, "tests", "cosim", "cosim.cpp")
MODELS = ["sim/fakeregfile_128x64.v", "sim/ICGx2_ASAP7_75t_L.v"]
OPTIMIZE = "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
DEFINES = ["-DVERILATOR=1", "-DVM_COVERAGE=0", "-DVM_SC=0", "-DVM_TIMING=0", "-DVM_TRACE=0", "-DVM_TRACE_FST=0",
           "-DVM_TRACE_VCD=0", "-DVM_TRACE_SAIF=0"]

printing = threading.Lock()


class BuildError(Exception):
    pass


def say(text):
    with printing:
        print(text, flush=True)


def run_logged(command, log):
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


# Extract rtl/, sim/ and design.json of a commit into the work folder
def extract(commit, work):
    result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "--quiet", commit + "^{commit}"],
                            stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
    if result.returncode:
        raise BuildError(f"{commit} is not a commit of this repository")
    full = result.stdout.strip()
    target = os.path.join(work, "source-" + full[:12])
    if os.path.isfile(os.path.join(target, "design.json")):
        return target, full
    partial = target + ".part"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    archive = subprocess.Popen(["git", "-C", ROOT, "archive", full, "rtl", "sim", "design.json"],
                               stdout=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", partial], stdin=archive.stdout)
    archive.stdout.close()
    if archive.wait() or unpack.returncode:
        raise BuildError(f"git archive of rtl, sim and design.json failed for {full[:12]}")
    shutil.rmtree(target, ignore_errors=True)
    os.rename(partial, target)
    return target, full


# Verilate one side into a library with its own prefix
def verilate(source, prefix, work, threads):
    try:
        design = json.load(open(os.path.join(source, "design.json")))
        files = [os.path.join(source, name) for name in design["files"]]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        raise BuildError(f"cannot read {source}/design.json: {error}")
    files += [os.path.join(source, name) for name in MODELS]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise BuildError(f"missing source {missing[0]}")
    folder = os.path.join(work, prefix[1:].lower())
    log = folder + ".log"
    command = ["verilator", "--cc", "--build", "-j", str(threads), "--prefix", prefix, "--top-module", top,
               "-Mdir", folder, "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", OPTIMIZE] + files
    start = time.time()
    if run_logged(command, log):
        raise BuildError(f"verilator failed on {source} ({log})")
    say(f"== {prefix}: {len(files)} files of {shown(source)} verilated in {time.time() - start:.0f} s")
    return folder


# Link the harness with both models and one copy of the Verilator runtime
def link(current, reference, work):
    root = subprocess.run(["verilator", "--getenv", "VERILATOR_ROOT"], stdout=subprocess.PIPE, text=True,
                          check=True).stdout.strip()
    program = os.path.join(work, "cosim")
    libraries = [os.path.join(current, "libVcurrent.a"), os.path.join(reference, "libVreference.a"),
                 os.path.join(current, "libverilated.a")]
    command = ["c++", "-O2", "-std=gnu++17"] + DEFINES + ["-I" + current, "-I" + reference,
                                                           "-I" + os.path.join(root, "include"),
                                                           "-I" + os.path.join(root, "include", "vltstd"),
                                                           HARNESS] + libraries + ["-pthread", "-o", program]
    if run_logged(command, os.path.join(work, "cosim.log")):
        raise BuildError(f"the harness did not build ({os.path.join(work, 'cosim.log')})")
    return program


# Run one seed and pass its progress on
def run_seed(program, seed, cycles, options, work):
    log_path = os.path.join(work, f"seed_{seed}.log")
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen([program, "--seed", str(seed), "--cycles", str(cycles)] + options,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            say(line.rstrip())
            if re.match(rf"seed {seed}: (PASS|FAIL): ", line):
                verdict = line.strip()
        code = process.wait()
    if code not in (0, 1) or verdict is None:
        verdict = f"seed {seed}: FAIL: the harness stopped with exit {code} and no verdict ({log_path})"
    elif (code == 0) != (": PASS: " in verdict):
        verdict = f"seed {seed}: FAIL: exit {code} does not match its verdict ({log_path})"
    return verdict


def shown(path):
    if path == ROOT:
        return "the working tree"
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def figure(pattern, text):
    match = re.search(pattern, text)
    return int(next(group for group in match.groups() if group)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="co-simulate the current RTL against a reference")
    parser.add_argument("--current", default=ROOT, help="folder with rtl/, sim/ and design.json (the working tree)")
    parser.add_argument("--reference", default="1108493", help="commit whose RTL is the reference")
    parser.add_argument("--reference-dir", help="folder with the reference's rtl/, sim/ and design.json instead")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cosim", "compare"))
    parser.add_argument("--cycles", type=int, default=5000000, help="core cycles for each seed")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="seeds at a time, and the threads of each build")
    parser.add_argument("--walk-drift-off", action="store_true",
                        help="hold PHASE_WALK and DRIFT_STEP at 0 in every configuration")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for old in os.listdir(work):
        if re.match(r"seed_\d+\.log$", old):
            os.remove(os.path.join(work, old))
    start = time.time()

    # Build both models and the harness
    try:
        current = os.path.realpath(arguments.current)
        if arguments.reference_dir:
            reference = os.path.realpath(arguments.reference_dir)
            reference_name = shown(reference)
        else:
            reference, full = extract(arguments.reference, work)
            reference_name = full[:7]
        say(f"== current: {shown(current)}, reference: {reference_name}, "
            f"{arguments.cycles} core cycles for each of {count(arguments.seeds, 'seed')}"
            + (", PHASE_WALK and DRIFT_STEP held at 0" if arguments.walk_drift_off else ""))
        current_model = verilate(current, "Vcurrent", work, arguments.jobs)
        reference_model = verilate(reference, "Vreference", work, arguments.jobs)
        program = link(current_model, reference_model, work)
    except BuildError as error:
        say(f"cosim: FAIL: {error}")
        return 1
    built = time.time()
    say(f"== built in {built - start:.0f} s")

    # Run the seeds
    seeds = list(range(arguments.first_seed, arguments.first_seed + arguments.seeds))
    options = ["--walk-drift-off"] if arguments.walk_drift_off else []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        verdicts = list(pool.map(lambda seed: run_seed(program, seed, arguments.cycles, options, work), seeds))
    say(f"== ran {count(len(seeds), 'seed')} in {time.time() - built:.0f} s")

    compared = sum(figure(r"(\d+) core cycles compared|FAIL: core cycle (\d+)", verdict) for verdict in verdicts)
    failures = [verdict for verdict in verdicts if ": PASS: " not in verdict]
    if failures:
        first = failures[0]
        seed = figure(r"^seed (\d+):", first)
        detail = first.split(": FAIL: ", 1)[1]
        if detail.startswith("core cycle"):
            detail = "first mismatch at " + detail
        say(f"cosim: FAIL: seed {seed}, {detail} ({len(failures)} of {count(len(seeds), 'seed')} failed)")
        return 1
    if not compared:
        say("cosim: FAIL: no core cycle was compared")
        return 1
    totals = [sum(figure(pattern, verdict) for verdict in verdicts)
              for pattern in (r"(\d+) output pairs", r"(\d+) core resets", r"(\d+) APB resets", r"(\d+) APB transfers",
                              r"(\d+) seen acted")]
    say(f"cosim: PASS: {compared} core cycles over {count(len(seeds), 'seed')} without a difference between "
        f"{shown(current)} and {reference_name} ({totals[0]} output pairs, {totals[1]} core resets, "
        f"{totals[2]} APB resets, {totals[3]} APB transfers, {totals[4]} commits seen acted"
        + (", PHASE_WALK and DRIFT_STEP held at 0)" if arguments.walk_drift_off else ")"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
