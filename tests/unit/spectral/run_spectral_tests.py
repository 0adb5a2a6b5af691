#!/usr/bin/env python3
"""Unit tests of the normalizer, peak picker and sub-pixel fit.

The benches are built with Verilator by default. Another simulator can be
named in the SIM environment variable, with {top} standing for the testbench
module (SIM="simulator --top {top}"), and the sources and one +vectors=
plusarg are appended to it.
"""

import argparse
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import expected  # noqa: E402
import gen_fit  # noqa: E402
import gen_normalizer  # noqa: E402
import gen_picker  # noqa: E402
import spectral_ref  # noqa: E402

UNITS = {
    "normalizer": dict(top="me_normalizer_tb",
                       sources=["rtl/me_rsqrt_rom.sv", "rtl/me_normalizer.sv"],
                       bench="me_normalizer_tb.sv"),
    "picker": dict(top="me_peak_picker_tb",
                   sources=["rtl/me_peak_picker.sv", "rtl/me_subpixel_fit.sv"],
                   bench="me_peak_picker_tb.sv"),
    "fit": dict(top="me_subpixel_fit_tb",
                sources=["rtl/me_subpixel_fit.sv"],
                bench="me_subpixel_fit_tb.sv"),
}


def cross_check(seed):
    """Local reference against the model on the same cases; returns (cases, mismatches)."""
    if expected.SOURCE != "model":
        return 0, 0
    model = expected.source
    cases = 0
    mismatches = 0
    rng = random.Random(seed)
    for br, bi, ar, ai, floor in gen_normalizer.samples(rng, 4000):
        cases += 1
        if spectral_ref.normalize(br, bi, ar, ai, floor) != model.normalize(br, bi, ar, ai, floor):
            mismatches += 1
    fields = ("value", "x", "y", "up", "down", "left", "right")
    for _, surface in gen_picker.surfaces(random.Random(seed)):
        cases += 1
        ours = [tuple(p[f] for f in fields) for p in spectral_ref.pick_peaks(surface)]
        theirs = [tuple(p[f] for f in fields) for p in model.pick_peaks(surface)]
        if ours != theirs or spectral_ref.fit(spectral_ref.pick_peaks(surface)) != model.fit(model.pick_peaks(surface)):
            mismatches += 1
    for peaks in gen_fit.cases(random.Random(seed), 2000):
        cases += 1
        if spectral_ref.fit(peaks) != model.fit(peaks):
            mismatches += 1
    return cases, mismatches


BUILT = {}


def verilator_build(name, work):
    """Builds one testbench once per run; returns the executable or None."""
    if name in BUILT:
        return BUILT[name]
    unit = UNITS[name]
    build = work / ("obj_%s" % unit["top"])
    binary = build / ("V%s" % unit["top"])
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", unit["top"],
               "-Mdir", str(build)]
    command += [str(ROOT / s) for s in unit["sources"]] + [str(HERE / unit["bench"])]
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / ("build_%s.log" % name)).write_text(run.stdout + run.stderr)
    BUILT[name] = binary if run.returncode == 0 else None
    return BUILT[name]


def simulate(name, vectors, work, sim):
    """Runs one testbench; returns (passed, failed, log)."""
    unit = UNITS[name]
    log = vectors.with_suffix(".log")
    if sim:
        command = shlex.split(sim.format(top=unit["top"]))
        command += [str(ROOT / s) for s in unit["sources"]]
        command += [str(HERE / unit["bench"]), "+vectors=%s" % vectors]
    else:
        binary = verilator_build(name, work)
        if binary is None:
            log.write_text("build failed\n")
            return 0, 1, log
        command = [str(binary), "+vectors=%s" % vectors]
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    found = re.findall(r"^\S+: (\d+) passed, (\d+) failed$", run.stdout, re.MULTILINE)
    if not found:
        return 0, 1, log
    passed, failed = (int(v) for v in found[-1])
    if run.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build" / "unit" / "spectral"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--picker-seeds", type=int, default=3)
    args = parser.parse_args()

    sim = os.environ.get("SIM")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print("expected results from the %s" % expected.SOURCE)

    total_passed = 0
    total_failed = 0

    cases, mismatches = cross_check(args.seed)
    if cases:
        print("local reference against the model: %d cases, %d mismatches" % (cases, mismatches))
        total_passed += cases - mismatches
        total_failed += mismatches

    runs = [("normalizer", gen_normalizer.write, (args.seed, 20000))]
    runs += [("picker", gen_picker.write, (args.seed + k,)) for k in range(args.picker_seeds)]
    runs += [("fit", gen_fit.write, (args.seed, 3000))]
    for name, write, write_args in runs:
        vectors = work / ("%s_%d.txt" % (name, write_args[0]))
        write(str(vectors), *write_args)
        passed, failed, log = simulate(name, vectors, work, sim)
        print("%-10s seed %d: %d passed, %d failed (%s)" % (name, write_args[0], passed, failed, log))
        total_passed += passed
        total_failed += failed

    print("%d passed, %d failed" % (total_passed, total_failed))
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
