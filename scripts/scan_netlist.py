#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_netlist.py    Flat netlist reader and cell models
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
HAND_MODELS = os.path.join(ROOT, "tests", "netlist", "sg13g2_latch_cells.v")

# Bond pads carry no logic
PASSIVE_CELLS = {"bondpad_70x70"}

# Cells whose Liberty models are replaced by the hand-written ones
HAND_CELLS = {
    "sg13g2_lgcp_1",
    "sg13g2_slgcp_1",
    "sg13g2_dlhq_1",
    "sg13g2_dlhr_1",
    "sg13g2_dlhrq_1",
    "sg13g2_dllr_1",
    "sg13g2_dllrq_1",
}

# ==================================================================
# Netlist
# ==================================================================

# Bus pins written as concatenations, which only the SRAMs have, are
# not read. Their nets then count as undriven, so a cone that meets an
# SRAM output stops there as it would at a register.
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def escaped(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.module = None
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                self.module = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
                statement = statement[statement.index(")") + 1:].strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
            if word in ("wire", "endmodule", "supply0", "supply1", "reg"):
                continue
            if word in ("input", "output", "inout"):
                match = PORT.match(statement)
                for name in match.group(5).split(","):
                    width = None
                    if match.group(2):
                        width = (int(match.group(3)), int(match.group(4)))
                    self.ports[plain(name)] = (match.group(1), width)
                continue
            if word == "assign":
                raise ValueError("netlist has an assign statement: " + statement[:80])
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("cannot read netlist statement: " + statement[:120])
            name = plain(match.group(2))
            self.cells[name] = match.group(1)
            self.pins[name] = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}

    def cell_types(self):
        return sorted(set(self.cells.values()))

    def nets(self):
        found = set(self.ports)
        for pins in self.pins.values():
            found.update(pins.values())
        return found


def simulation_copy(path, netlist, out_path):
    """Copy of the netlist in which no instance shares a net's name.

    Verilog forbids an instance and a net of one name in one module, and
    the simulator refuses it, so such an instance gets a suffix in the
    copy. Returns the renamed instances.
    """
    nets = netlist.nets()
    clashes = sorted(name for name in netlist.cells if name in nets)
    with open(path) as handle:
        text = handle.read()
    for name in clashes:
        cell = netlist.cells[name]
        pattern = re.compile(r"(^\s*" + re.escape(cell) + r"\s+)" + re.escape(escaped(name)) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(name + "_cell") + match.group(2), text)
        if count != 1:
            raise SystemExit(f"cannot rename instance {name} in the simulation copy")
    with open(out_path, "w") as handle:
        handle.write(text)
    return clashes


# ==================================================================
# Liberty
# ==================================================================

class Liberty:
    """Pin directions and sequential cells, from the Liberty text."""

    def __init__(self, paths):
        self.directions = {}
        self.sequential = set()
        self.clock_pins = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    self.directions[cell] = {}
                    self.clock_pins[cell] = set()
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                        self.sequential.add(cell)
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match and pin is not None:
                        self.directions[cell][pin] = match.group(1)
                    if pin is not None and re.match(r"(clock\s*:\s*true|clock_gate_clock_pin\s*:\s*true)", stripped):
                        self.clock_pins[cell].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None


def liberty_files():
    lib = os.path.join(KIT, "sg13g2_stdcell", "lib")
    io = os.path.join(KIT, "sg13g2_io", "lib")
    sram = os.path.join(KIT, "sg13g2_sram", "lib")
    return [
        os.path.join(lib, "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(io, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
    ]


# ==================================================================
# Cell models
# ==================================================================

def module_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+([\w$]+)", line)
            if match:
                names.add(match.group(1))
    return names


def drop_modules(text, names):
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        match = re.match(r"module\s+([\w$]+)", line)
        if match and match.group(1) in names:
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("endmodule"):
            skipping = False
    return "".join(kept)


def write_models(out, netlist=None):
    """Write every kit cell model into OUT and return the file list."""
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, TMPDIR="/tmp")

    # Pads and SRAMs
    subprocess.run(["sh", os.path.join(ROOT, "scripts", "sim_models.sh"), out], check=True, env=env)

    # Every standard cell from its Liberty function
    raw = os.path.join(out, "sg13g2_stdcell_liberty.v")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; write_verilog -noattr {raw}"],
                   check=True, env=env)
    with open(raw) as handle:
        text = drop_modules(handle.read(), HAND_CELLS)
    stdcells = os.path.join(out, "sg13g2_stdcell_all.v")
    with open(stdcells, "w") as handle:
        handle.write(text)

    files = [
        os.path.join(out, "sg13g2_io_cells.v"),
        stdcells,
        HAND_MODELS,
        os.path.join(out, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(out, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
        os.path.join(out, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    ]

    # Cells without pins (pad fillers) and bond pads get empty modules.
    # Any other cell of the netlist without a model stops the run here.
    if netlist is not None:
        known = set()
        for path in files:
            known |= module_names(path)
        empty = []
        for cell in netlist.cell_types():
            if cell in known:
                continue
            pins = set()
            for name, kind in netlist.cells.items():
                if kind == cell:
                    pins |= set(netlist.pins[name])
            if pins and cell not in PASSIVE_CELLS:
                raise SystemExit(f"no simulation model for cell {cell}")
            empty.append((cell, sorted(pins)))
        fillers = os.path.join(out, "empty_cells.v")
        with open(fillers, "w") as handle:
            for cell, pins in empty:
                ports = ", ".join(f"input {pin}" for pin in pins)
                handle.write(f"module {cell} ({ports});\nendmodule\n")
        files.append(fillers)

    with open(os.path.join(out, "netlist_models.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in files:
            handle.write(path + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the kit cell models for netlist simulation")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    args = parser.parse_args()
    netlist = Netlist(args.netlist) if args.netlist else None
    files = write_models(args.out, netlist)
    print("\n".join(files))


if __name__ == "__main__":
    sys.exit(main())
