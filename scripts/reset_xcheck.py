#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_xcheck.py    Four-state reset check of the RTL top
# ------------------------------------------------------------------

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset", "reset_xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Outputs of the RTL top are known after reset from an X start")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command that takes the file list as its last word")
    parser.add_argument("--work", default="build/verify/reset")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "models")
    subprocess.run(["sh", os.path.join(ROOT, "scripts", "sim_models.sh"), models], check=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    replacements = {}
    for item in args.replace:
        original, copy = item.split("=", 1)
        replacements[os.path.normpath(original)] = os.path.abspath(copy)
    sources = []
    for path in design["files"]:
        sources.append(replacements.pop(os.path.normpath(path), os.path.join(ROOT, path)))
    if replacements:
        raise SystemExit(f"not an RTL file of the design: {' '.join(replacements)}")
    for original, copy in zip(design["files"], sources):
        if not copy.startswith(ROOT + os.sep + "rtl"):
            print(f"note: {original} replaced by {copy}")

    file_list = os.path.join(work, "files.f")
    with open(os.path.join(models, "models.f")) as handle:
        model_lines = handle.read().splitlines()
    with open(file_list, "w") as handle:
        handle.write("\n".join(model_lines + sources + [BENCH]) + "\n")

    log_path = os.path.join(work, "sim.log")
    command = shlex.split(args.simulator) + [file_list]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("before reset", "after reset", "reset xcheck")) or "unknown output" in line:
            print(line)
    errors = [line for line in lines
              if (line.startswith("ERROR") or "Error" in line) and "unknown output" not in line]
    passed = result.returncode == 0 and "RESET XCHECK PASS" in lines
    if not passed:
        for line in errors[:10]:
            print(line)
        print(f"FAIL reset check (exit {result.returncode}), see {log_path}")
        return 1
    print("reset check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
