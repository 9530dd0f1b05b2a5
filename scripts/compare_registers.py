#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_registers.py    Register names of two synthesized netlists
# ------------------------------------------------------------------

import argparse
import re
import sys

# A register instance of the kit, named after its RTL register with the
# synthesis suffix ($_DFF_P_, $_DFFE_PN0P_ and the like), which tells
# the kind of cell and may differ between the two
REGISTER = re.compile(r"^\s*sg13g2_\w*dfrbp\w*\s+(\S+)\s*\(", re.M)


def registers(path):
    with open(path) as handle:
        names = [name.lstrip("\\").partition("$_")[0] for name in REGISTER.findall(handle.read())]
    if not names:
        sys.exit(f"compare_registers: {path} holds no registers")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Same registers under the same names in two netlists")
    parser.add_argument("reference")
    parser.add_argument("netlist")
    args = parser.parse_args()

    wanted = registers(args.reference)
    found = registers(args.netlist)
    missing = sorted(wanted - found)
    extra = sorted(found - wanted)
    for name in missing[:20]:
        print(f"compare_registers: missing {name}")
    for name in extra[:20]:
        print(f"compare_registers: new {name}")
    print(f"compare_registers: {len(found)} registers, {len(wanted)} in the reference, "
          f"{len(missing)} missing, {len(extra)} new")
    if missing or extra:
        sys.exit(1)


if __name__ == "__main__":
    main()
