#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

RUN_TIMEOUT_S = 120
BUILD_TIMEOUT_S = 1200
COUNT_LINE = "power checks counted"


class Failure(Exception):
    pass


def file_list(design, rtl_dir, models, checks):
    files = list(models)
    for path in design["files"]:
        if rtl_dir != "rtl" and path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        files.append(path)
    files += design["bench"]["files"] + checks
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    return files


def last_bench_line(text):
    lines = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else "no BENCH line"


def run_bench(simulator, out, seed, plusargs, period_ns):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = os.path.join(out, f"run.{name}.log")
    command = [simulator, "run", out, str(seed)] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=RUN_TIMEOUT_S)
        text = done.stdout
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(text)
    last = last_bench_line(text)
    passed = status == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text
    return name, passed, last, text, log


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the power checks built in.")
    parser.add_argument("--design", required=True, help="the design description whose RTL and bench are run")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--rtl-dir", default="rtl", help="a copy of rtl/ to run instead")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--checks", nargs="+", required=True, help="bench files added to the design's bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        files = file_list(design, args.rtl_dir, args.models, args.checks)
        os.makedirs(args.out, exist_ok=True)
        listing = os.path.join(args.out, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(files) + "\n")

        build_log = os.path.join(args.out, "build.log")
        with open(build_log, "w") as handle:
            try:
                built = subprocess.run([args.simulator, "build", design["bench"]["top"], listing, args.out],
                                       stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise Failure(f"the build timed out (log {build_log})")
        if built.returncode != 0:
            raise Failure(f"the build stopped with exit {built.returncode} (log {build_log})")

        period_ns = design["clocks"][0]["period_ns"]
        failed = 0
        counted = False
        for plusargs in design["bench"]["plusargs"]:
            name, passed, last, text, log = run_bench(args.simulator, args.out, args.seed, plusargs, period_ns)
            print(f"POWER-BENCH {name}: {'PASS' if passed else 'FAIL'} ({last}, log {log})")
            for line in text.splitlines():
                if "power window" in line or COUNT_LINE in line or "power count:" in line:
                    print(f"  {line}")
                    counted = counted or COUNT_LINE in line
            if not passed:
                failed += 1
                for line in [line for line in text.splitlines() if line.startswith("BENCH FAIL")][:5]:
                    print(f"  {line}")
        if not counted:
            raise Failure(f"no run printed '{COUNT_LINE}', so the power checks were not in the build")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"POWER-BENCH: FAIL: {error}")
        return 1

    runs = len(design["bench"]["plusargs"])
    if failed:
        print(f"POWER-BENCH: FAIL: {failed} of {runs} runs failed")
        return 1
    print(f"POWER-BENCH: PASS: {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
