#!/usr/bin/env python3
# ------------------------------------------------------------------
# equivalence.py    Unit-by-unit equivalence proofs with eqcheck
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

# ==================================================================
# Netlist text
# ==================================================================

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule\s*$", re.M | re.S)
INSTANCE = re.compile(r"^(\s+)(\S+)(\s+)(\\\S+\s|\S+)(\s*\()", re.M)
BOX_COMMENT = re.compile(r"^//\s*(\S+):\s*(\w+)\s*#\((.*)\)\s*$", re.M)
PARAMETER = re.compile(r"\.(\w+)\(([^()]*)\)")


def modules(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def instances(body):
    """Master and instance name of every cell or module in a body."""
    return [(match.group(2), match.group(4).strip().lstrip("\\"))
            for match in INSTANCE.finditer(body)
            if match.group(2) not in ("module", "input", "output", "inout", "wire", "assign")]


def input_ports(body):
    return re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)


def without_ports(text, top, ports):
    """The netlist with these outputs of its top turned into wires."""
    for port in ports:
        header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output {port} in the netlist")
    return text


def without_cells(text, masters):
    """The netlist without physical cells, such as bond pads, whose one
    pin would stand on a port net."""
    pattern = "|".join(masters)
    return re.sub(rf"^\s*(?:{pattern})\s+\S+\s*\((?:[^;]*?)\);\s*$", "", text, flags=re.M | re.S)


# The pads as plain logic, with one direction on the pad pin, so that
# scan_en reaches the core through them in both designs.
PAD_MODELS = {
    "sg13g2_IOPadIn": ("input pad;\n  output p2c;\n  assign p2c = pad;", "pad, p2c"),
    "sg13g2_IOPadOut4mA": ("input c2p;\n  output pad;\n  assign pad = c2p;", "pad, c2p"),
    "sg13g2_IOPadOut16mA": ("input c2p;\n  output pad;\n  assign pad = c2p;", "pad, c2p"),
    "sg13g2_IOPadOut30mA": ("input c2p;\n  output pad;\n  assign pad = c2p;", "pad, c2p"),
}

# Cells without logic
PHYSICAL = ["sg13g2_Corner", "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
LAYOUT_ONLY = ["bondpad_70x70", r"sg13g2_Filler\w*"]


def pad_models():
    text = ""
    for name, (body, pins) in PAD_MODELS.items():
        text += f"module {name} (iovdd, iovss, vdd, vss, {pins});\n  inout iovdd, iovss, vdd, vss;\n"
        text += f"  {body}\nendmodule\n\n"
    return text


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ==================================================================
# Jobs
# ==================================================================

class Job:
    """One eqcheck run in a folder of its own, with the reference that
    gatesyn ref writes for it, if any."""

    def __init__(self, name, folder, top, candidate_top, clocks):
        self.name = name
        self.folder = folder
        self.top = top
        self.candidate_top = candidate_top
        self.clocks = clocks
        self.reference_command = None
        self.settings = {}
        self.golden = []
        self.candidate = []
        self.libraries = []
        self.status = None
        self.seconds = 0.0
        self.verdict = ""
        self.notes = []

    def config(self, budget, threads):
        lines = [
            "input_paths:",
            f"  - {quoted(self.golden)}",
            f"  - {quoted(self.candidate)}",
            f"verilog_design1_top: '{self.top}'",
            f"verilog_design2_top: '{self.candidate_top}'",
            f"liberty_files: {quoted(self.libraries)}",
        ]
        lines += [f"{key}: {value}" for key, value in self.settings.items()]
        lines += [
            f"clock: [{', '.join(self.clocks)}]",
            "control_rule: off",
            f"budget_wall_s: {budget}",
            f"threads: {threads}",
            "report_json: report.json",
        ]
        return "\n".join(lines) + "\n"


# Findings of gatesyn ref after which an x of the reference may take
# any value, as synthesis may give it any. A read past the end of an
# array is the usual one.
LOOSE_FINDINGS = ("x Index", "undriven", "full_case", "parallel_case")


def loosen(job):
    path = os.path.join(job.folder, "inputs", "findings.txt")
    if not os.path.exists(path):
        return
    found = sorted({line.split(" in ")[0] for line in read(path).splitlines() if line.startswith(LOOSE_FINDINGS)})
    if found:
        job.settings["golden_x"] = "dont_care"
        job.notes.append("golden_x dont_care for " + ", ".join(found))


def run_job(job, budget, threads):
    start = time.monotonic()
    if job.reference_command:
        with open(os.path.join(job.folder, "reference.log"), "w") as log:
            result = subprocess.run(job.reference_command, cwd=job.folder, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            job.status = 4
            job.verdict = "no reference, see reference.log"
            job.seconds = time.monotonic() - start
            return job

    loosen(job)
    write(os.path.join(job.folder, "job.yaml"), job.config(budget, threads))
    with open(os.path.join(job.folder, "eqcheck.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job.folder,
                                stdout=log, stderr=subprocess.STDOUT)
    job.status = result.returncode
    job.seconds = time.monotonic() - start
    verdicts = [line for line in read(os.path.join(job.folder, "eqcheck.log")).splitlines() if "Verdict" in line]
    job.verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
    return job


# ==================================================================
# The proofs
# ==================================================================

def unit_name(box):
    return box.split("__")[0]


def box_parameters(boxes_text):
    """Parameters of each box that carries them, by its box name."""
    found = {}
    for box, module, listed in BOX_COMMENT.findall(boxes_text):
        found[box] = (module, PARAMETER.findall(listed))
    return found


def main():
    parser = argparse.ArgumentParser(description="Unit-by-unit equivalence proofs with eqcheck")
    parser.add_argument("--synthesized", required=True, help="the flat netlist of synthesis")
    parser.add_argument("--hierarchical", required=True, help="the same build with the units kept")
    parser.add_argument("--placed", help="the placed, stitched netlist")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell and macro libraries")
    parser.add_argument("--pad-liberty", required=True)
    parser.add_argument("--corner-cells", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--top", default="oneonta")
    parser.add_argument("--core", default="u_core")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=240, help="seconds for each proof")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = os.path.realpath(arguments.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    rtl = [os.path.realpath(path) for path in arguments.rtl]
    libraries = arguments.liberty.split()
    gatesyn_libraries = ["--threads", "1"] + [word for path in libraries for word in ("--lib", path)]
    pad_library = ["--lib", arguments.pad_liberty]
    jobs = []

    synthesized = read(arguments.synthesized)
    hierarchical = read(arguments.hierarchical)
    built = modules(hierarchical)

    # ------------------------------------------------------------------
    # Flat netlist against the hierarchical one
    # ------------------------------------------------------------------

    job = Job("netlist", os.path.join(out, "netlist"), arguments.top, arguments.top, arguments.clocks)
    write(os.path.join(job.folder, "inputs", "flat.v"), synthesized)
    write(os.path.join(job.folder, "inputs", "hierarchical.v"), hierarchical)
    job.golden = ["inputs/flat.v"]
    job.candidate = ["inputs/hierarchical.v"]
    job.libraries = libraries + [arguments.pad_liberty]
    job.settings = {"ignored_cells": "[sg13g2_Corner]"}
    jobs.append(job)

    # ------------------------------------------------------------------
    # Top and core glue, with every unit a box on both sides
    # ------------------------------------------------------------------

    core_module = None
    for master, name in instances(built[arguments.top]):
        if name == arguments.core:
            core_module = master
    if core_module is None:
        raise SystemExit(f"no {arguments.core} in the hierarchical netlist")

    top = Job("top", os.path.join(out, "top"), arguments.top, arguments.top, arguments.clocks)
    boxes_flags = [word for unit in arguments.units if unit != core_module for word in ("--blackbox", unit)]
    command = ["gatesyn", "ref", "--top", arguments.top] + gatesyn_libraries + pad_library + boxes_flags
    # A unit that reached its surroundings other than by its ports
    # would make the pieces add up to less than the chip, so the
    # reference refuses it.
    command += ["--boxes-by-parameters", "--modules-apart", "-v", os.path.realpath(arguments.corner_cells)]
    command += ["-o", "inputs/reference.v", "--findings", "inputs/findings.txt"] + rtl
    os.makedirs(os.path.join(top.folder, "inputs"))
    with open(os.path.join(top.folder, "reference.log"), "w") as log:
        if subprocess.run(command, cwd=top.folder, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"gatesyn ref failed for the top, see {top.folder}/reference.log")
    reference = read(os.path.join(top.folder, "inputs", "reference.v"))
    boxes_text = read(os.path.join(top.folder, "inputs", "reference.v.boxes"))
    parameters = box_parameters(boxes_text)

    # Box of each unit instance in the reference, by instance path
    reference_box = {name: master for master, name in instances(reference)}

    # Every other module of the build is a unit, checked on its own
    glue = {arguments.top, core_module}
    unit_modules = {name for name in built if name not in glue}
    box_of_module = {}
    glue_text = built[arguments.top] + "\n"
    core_text = built[core_module]
    for master, name in instances(core_text):
        if master not in unit_modules:
            continue
        path = f"{arguments.core}.{name}"
        if path not in reference_box:
            raise SystemExit(f"{path} ({master}) is no box of the reference")
        box = reference_box[path]
        if box_of_module.setdefault(master, box) != box:
            raise SystemExit(f"{master} stands for both {box_of_module[master]} and {box}")
    for master in sorted(unit_modules - set(box_of_module)):
        raise SystemExit(f"{master} is in the netlist but no unit instance uses it")
    renamed = INSTANCE.sub(lambda match: (match.group(1) + box_of_module.get(match.group(2), match.group(2))
                                          + match.group(3) + match.group(4) + match.group(5)), core_text)
    glue_text += renamed + "\n"
    write(os.path.join(top.folder, "inputs", "glue.v"), glue_text)
    top.golden = ["inputs/reference.v", "inputs/reference.v.boxes"]
    top.candidate = ["inputs/glue.v", "inputs/reference.v.boxes"]
    top.libraries = libraries + [arguments.pad_liberty]
    top.settings = {"mode": "replace", "golden_x": "free", "coarse_cells": "true",
                    "ignored_cells": "[sg13g2_Corner]"}
    loosen(top)
    jobs.append(top)

    # ------------------------------------------------------------------
    # Each unit, and each variant of one, against its RTL
    # ------------------------------------------------------------------

    for module in sorted(unit_modules):
        box = box_of_module[module]
        rtl_module = unit_name(box)
        folder_name = re.sub(r"\W", "_", module)
        body = built[module]
        # Clock inputs of every unit carry clk in their names
        clocks = [port for port in input_ports(body) if "clk" in port]
        job = Job(folder_name, os.path.join(out, "units", folder_name), rtl_module, module, clocks)
        write(os.path.join(job.folder, "inputs", "unit.v"), body + "\n")
        command = ["gatesyn", "ref", "--top", rtl_module] + gatesyn_libraries
        for name, value in parameters.get(box, (rtl_module, []))[1]:
            command += ["-G", f"{name}={value}"]
        command += ["-o", "inputs/reference.v", "--findings", "inputs/findings.txt"] + rtl
        job.reference_command = command
        job.golden = ["inputs/reference.v", "inputs/reference.v.boxes"]
        job.candidate = ["inputs/unit.v", "inputs/reference.v.boxes"]
        job.libraries = libraries
        job.settings = {"mode": "replace", "golden_x": "free", "coarse_cells": "true"}
        jobs.append(job)

    # ------------------------------------------------------------------
    # Synthesized against placed, register by register
    # ------------------------------------------------------------------

    if arguments.placed:
        job = Job("layout", os.path.join(out, "layout"), arguments.top, arguments.top, arguments.clocks)
        placed = without_cells(read(arguments.placed), LAYOUT_ONLY)
        write(os.path.join(job.folder, "inputs", "pad_cells.v"), pad_models())
        write(os.path.join(job.folder, "inputs", "synthesized_scan_off.v"),
              without_ports(synthesized, arguments.top, arguments.remove))
        write(os.path.join(job.folder, "inputs", "placed_scan_off.v"),
              without_ports(placed, arguments.top, arguments.remove))
        job.golden = ["inputs/synthesized_scan_off.v", "inputs/pad_cells.v"]
        job.candidate = ["inputs/placed_scan_off.v", "inputs/pad_cells.v"]
        job.libraries = libraries
        job.settings = {"constants": "{scan_en: 0}", "ignored_cells": f"[{', '.join(PHYSICAL)}]"}
        jobs.append(job)

    # ------------------------------------------------------------------
    # Runs and summary
    # ------------------------------------------------------------------

    # Largest first, one thread each, so that the pool stays full
    jobs.sort(key=lambda job: -sum(os.path.getsize(os.path.join(job.folder, path))
                                   for path in job.candidate if os.path.exists(os.path.join(job.folder, path))))
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        done = list(pool.map(lambda job: run_job(job, arguments.budget, 1), jobs))
    total = time.monotonic() - start

    lines = [f"{'proof':28} {'exit':>4} {'seconds':>8}  verdict"]
    for job in sorted(done, key=lambda job: job.name):
        lines.append(f"{job.name:28} {job.status:>4} {job.seconds:8.1f}  {job.verdict.split(':')[0]}")
        lines += [f"{'':44}{note}" for note in job.notes]
    failed = [job.name for job in done if job.status != 0]
    lines.append(f"{len(done)} proofs, {len(done) - len(failed)} passed, {len(failed)} failed, "
                 f"{total:.0f} s on {arguments.threads} threads")
    summary = "\n".join(lines) + "\n"
    write(os.path.join(out, "summary.txt"), summary)
    print(summary, end="")
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump([{"proof": job.name, "exit": job.status, "seconds": round(job.seconds, 1),
                    "verdict": job.verdict, "notes": job.notes} for job in done], handle, indent=2)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
