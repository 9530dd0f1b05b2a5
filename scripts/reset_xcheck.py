#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_xcheck.py    Four-state reset check of the RTL or a netlist
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset", "reset_xcheck_tb.sv")
BOND_PAD_MODEL = os.path.join(ROOT, "tb", "models", "bondpad_70x70.v")

# Sequential kit cells and the net inside their model that holds the
# state. A clock gate's latch is hidden behind an AND with the clock.
SEQUENTIAL = [
    ("flip-flops", re.compile(r"sg13g2_s?df\w+$"), "Q"),
    ("latches", re.compile(r"sg13g2_dl[hl]\w+$"), "Q"),
    ("clock gate latches", re.compile(r"sg13g2_s?lgcp_\d+$"), "int_fwire_int_GATE"),
]

# ==================================================================
# RTL
# ==================================================================


def rtl_sources(args, work):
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

    with open(os.path.join(models, "models.f")) as handle:
        model_lines = handle.read().splitlines()
    return model_lines + sources + [BENCH]


# ==================================================================
# Netlist
# ==================================================================


def kit_models(netlist):
    stdcell = os.path.join(scan_netlist.KIT, "sg13g2_stdcell", "verilog")
    sram = os.path.join(scan_netlist.KIT, "sg13g2_sram", "verilog")
    files = [
        os.path.join(stdcell, "sg13g2_udp.v"),
        os.path.join(stdcell, "sg13g2_stdcell.v"),
        os.path.join(scan_netlist.KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
        BOND_PAD_MODEL,
    ]
    macros = [cell for cell in netlist.cell_types() if cell.startswith("RM_IHPSG13_")]
    if macros:
        files.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        files += [os.path.join(sram, f"{macro}.v") for macro in macros]

    known = set()
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"missing cell model {path}")
        known |= scan_netlist.module_names(path)
    missing = [cell for cell in netlist.cell_types() if cell not in known]
    if missing:
        raise SystemExit(f"no simulation model for cell {' '.join(missing)}")
    return files


def write_state_probe(path, netlist):
    groups = []
    for label, pattern, net in SEQUENTIAL:
        names = sorted(name for name, cell in netlist.cells.items() if pattern.match(cell))
        groups.append((label, net, names))
    flops = len(groups[0][2])
    if flops == 0:
        raise SystemExit("the netlist has no flip-flop")

    assigns = []
    for _, net, names in groups:
        for name in names:
            instance = scan_netlist.escaped(name)
            assigns.append(f"  assign state[{len(assigns)}] = reset_xcheck_tb.dut.{instance}.{net};")

    sizes = [len(names) for _, _, names in groups]
    firsts = [sum(sizes[:index]) for index in range(len(sizes))]
    counts = ", ".join(f"unknown({first}, {size}), {size}" for first, size in zip(firsts, sizes))
    text = f"""`timescale 1ns/1ps

module reset_state_probe;

  wire [{len(assigns) - 1}:0] state;

  function automatic int unknown(input int first, input int count);
    int found = 0;
    for (int index = first; index < first + count; index++) begin
      if ($isunknown(state[index])) begin
        found++;
      end
    end
    return found;
  endfunction

  function automatic void report(input string moment);
    $display("%s: %0d of %0d {groups[0][0]}, %0d of %0d {groups[1][0]}, %0d of %0d {groups[2][0]} unknown",
             moment, {counts});
  endfunction

  // The bench asserts the reset and starts the clocks at 1 ns. Latches
  // are left out of the test, since those that are open at the start
  // take their input.
  initial begin
    #0.5;
    report("start state");
    if (unknown(0, {flops}) != {flops}) begin
      $error("%0d flip-flops are known before the reset, so the run did not start from X",
             {flops} - unknown(0, {flops}));
    end
  end

  final begin
    report("end state");
  end

{chr(10).join(assigns)}

endmodule

bind reset_xcheck_tb reset_state_probe state_probe ();
"""
    with open(path, "w") as handle:
        handle.write(text)


def netlist_sources(args, work):
    path = os.path.abspath(args.netlist)
    if not os.path.isfile(path):
        raise SystemExit(f"missing {path}")
    netlist = scan_netlist.Netlist(path)
    if netlist.module != "oneonta":
        raise SystemExit(f"{path} holds module {netlist.module}, not oneonta")
    models = kit_models(netlist)

    probe = os.path.join(work, "reset_state_probe.sv")
    write_state_probe(probe, netlist)
    print(f"note: netlist {path} with the kit's cell models")
    return ["+define+FUNCTIONAL"] + models + [path, BENCH, probe]


def main():
    parser = argparse.ArgumentParser(description="Outputs of the top are known after reset from an X start")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command that takes the file list as its last word")
    parser.add_argument("--work", default="build/verify/reset")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--netlist", help="simulate this netlist of the top in place of the RTL")
    args = parser.parse_args()
    if args.netlist and args.replace:
        raise SystemExit("--replace applies to the RTL, not to a netlist")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.netlist:
        lines = netlist_sources(args, work)
    else:
        lines = rtl_sources(args, work)

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log_path = os.path.join(work, "sim.log")
    command = shlex.split(args.simulator) + [file_list]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("before reset", "after reset", "reset xcheck", "start state", "end state")) \
                or "unknown output" in line:
            print(line)
    errors = [line for line in lines
              if (line.startswith("ERROR") or "Error" in line or "error:" in line) and "unknown output" not in line]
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
