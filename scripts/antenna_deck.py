#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_deck.py    Antenna rules on the final stream, counting no
#                    driver diffusion as protection
# ------------------------------------------------------------------
#
# The sign-off command's antenna check reads the layout database, and
# leaves out every net whose gates it cannot see: the inputs of the
# output pads and the bond pads have no gate area in their LEF. The
# kit's own antenna deck reads the stream flat, but takes a net as
# protected when contacted diffusion (a driver or a diode) of more than
# 0.16 um2 lies anywhere on the whole net, so a driver that only a
# higher metal joins hides the gates' ratio on the lower layers.
#
# This check writes a run-time copy of the kit's antenna deck into the
# build folder in which each layer's ratio is judged against the limit
# without a diode, unless such diffusion is joined to the net through
# that layer and those below it (the net as it stands while that layer
# is made). It runs the deck on the stream and fails on any marker, on
# a kit deck whose text no longer holds the lines it changes, on a run
# that stops or reads no gate poly or Metal1, and on a report that is
# missing or cannot be parsed.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, what it changes); each must match exactly once.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "no whole net counts as protected"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio also reads the diffusion joined so far"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})",
     "a net joined to diffusion through this layer has no ratio"),
]


def strict_deck(text, rule_dir):
    """Return the deck with the edits made, or raise on a changed deck."""
    for pattern, replacement, what in EDITS:
        count = len(re.findall(pattern, text))
        if count != 1:
            raise ValueError(f"the kit's deck holds '{pattern}' {count} times, not once ({what})")
        text = re.sub(pattern, lambda _: replacement, text)
    lines = text.split("\n")
    found = [i for i, line in enumerate(lines) if re.match(r"^\s*script_dir\s*=", line)]
    if len(found) != 1:
        raise ValueError(f"the kit's deck sets script_dir {len(found)} times, not once")
    lines[found[0]] = f"script_dir = '{rule_dir}'"
    return "\n".join(lines)


def read_report(path):
    """Return {category: count} and a few markers of a KLayout report."""
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report database")
    categories = [c.findtext("name") for c in root.findall("categories/category")]
    if not categories:
        raise ValueError(f"{path} lists no rule")
    counts = {}
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        if len(markers) < 20:
            value = item.find("values/value")
            markers.append(f"{category}: {value.text if value is not None else ''}")
    return categories, counts, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the stream to check")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--work", required=True, help="folder for the deck, log and report")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna_deck: PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2", DECK)
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        sys.exit(f"antenna_deck: {args.gds} is missing or empty")
    try:
        with open(kit_deck) as handle:
            deck = strict_deck(handle.read(), os.path.dirname(kit_deck))
    except (OSError, ValueError) as error:
        sys.exit(f"antenna_deck: {error}")

    os.makedirs(args.work, exist_ok=True)
    deck_path = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log_path = os.path.join(args.work, "antenna_strict.log")
    for stale in (report, log_path):
        if os.path.exists(stale):
            os.remove(stale)
    with open(deck_path, "w") as handle:
        handle.write(deck)

    command = [args.klayout, "-b", "-r", deck_path,
               "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        sys.exit(f"antenna_deck: the deck stopped with status {result.returncode} ({log_path})")

    # The deck logs the polygon count of each layer it reads.
    polygons = {m.group(1): int(m.group(2))
                for m in re.finditer(r": (\w+_drw) has (\d+) polygons", text)}
    if not polygons.get("gatpoly_drw") or not polygons.get("metal1_drw"):
        sys.exit(f"antenna_deck: the log shows no gate poly or Metal1 read from {args.gds} ({log_path})")
    if not os.path.isfile(report):
        sys.exit(f"antenna_deck: no report was written ({log_path})")
    try:
        categories, counts, markers = read_report(report)
    except (ET.ParseError, ValueError) as error:
        sys.exit(f"antenna_deck: {error}")

    total = sum(counts.values())
    print(f"antenna_deck: {len(categories)} rules on {args.gds} ({args.top}), "
          f"{polygons['gatpoly_drw']} gate poly and {polygons['metal1_drw']} Metal1 polygons read")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]} markers")
    for marker in markers:
        print(f"  {marker}")
    print(f"antenna_deck: {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
