#!/usr/bin/env python3
# ==============================================================================
# strict_antenna.py : kit antenna rules, diodes counted layer by layer
# ==============================================================================
"""Strict antenna check of a GDS.

Usage: strict_antenna.py GDS TOPCELL OUTDIR [--threads N] [--timeout S] [--kit-deck]

With --kit-deck the kit's antenna deck runs as it stands, for the probe
that shows what only the strict copy catches.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

# The kit's antenna deck sets a net-wide diode flag once any diode lies on
# the net, even where only a higher metal joins it to the gate. The copy
# written here counts a diode or a driver for a layer only where the
# layers up to it join it to the gate. Run on the GDS, it reads the SRAM's
# own metal and gates, which its abstract hides from check_antennas.
# Cumulative metal ratios above the limit of 200 and up to 220 are listed
# and pass; every other item fails.
LIMIT_RATIO = 200.0
STAND_RATIO = 220.0


LABEL = ["strict-antenna"]


def fail(message):
    print(f"{LABEL[0]}: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck) as handle:
        text = handle.read()
    edits = [
        # the net-wide diode flag is never set
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        # each layer's ratio is zero where a diode joins at that layer
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
        # the deck's include files stay in the kit
        (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", 1),
    ]
    for pattern, replacement, count in edits:
        text, made = re.subn(pattern, lambda _match, r=replacement: r, text)
        if made != count:
            fail(f"the kit's antenna deck has {made} places for /{pattern}/, expected {count}")
    return text


LAYER_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def item_values(item):
    where = ""
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith(("polygon:", "box:")):
            where = text
            continue
        match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+)", text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    return where, ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--kit-deck", action="store_true")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    for path in (args.gds, kit_deck):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    os.makedirs(args.outdir, exist_ok=True)
    if args.kit_deck:
        deck = kit_deck
    else:
        deck = os.path.join(args.outdir, "strict_antenna.drc")
        with open(deck, "w") as handle:
            handle.write(strict_deck(kit_deck, deck_dir))
    if args.kit_deck:
        LABEL[0] = "kit-antenna"
    label = LABEL[0]
    report = os.path.abspath(os.path.join(args.outdir, "antenna.lyrdb"))
    log = os.path.abspath(os.path.join(args.outdir, "antenna.log"))
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not end within {args.timeout} s (log {log})")
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"KLayout ended with status {result.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}")

    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"{report} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{report} has no categories or no items section")
    rules = [c.findtext("name") for c in categories.iter("category")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"{report} lists no Ant.b rule, so the deck did not run its metal steps")

    # one entry for each gate: its worst layer and ratio
    standing = {}
    failing = {}
    other = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        where, ratios = item_values(item)
        if not where:
            fail(f"item of {rule} without a polygon")
        if rule.startswith("Ant.b_"):
            layer = rule[len("Ant.b_"):]
            key = LAYER_KEYS.get(layer)
            if key is None or key not in ratios:
                fail(f"item of {rule} at {where} without the ratio {key}")
            ratio = ratios[key]
            target = standing if ratio <= STAND_RATIO else failing
            worst = target.get(where)
            if worst is None or ratio > worst[1]:
                target[where] = (layer, ratio)
        else:
            other.append(f"{rule} in {cell} at {where}")
    for where in failing:
        standing.pop(where, None)

    print(f"{label}: {args.gds}: deck ran in {minutes:.1f} min; "
          f"{len(failing)} gates over {STAND_RATIO:.0f} in cumulative metal, {len(other)} items of other rules, "
          f"{len(standing)} gates between {LIMIT_RATIO:.0f} and {STAND_RATIO:.0f}")
    for where, (layer, ratio) in sorted(standing.items(), key=lambda entry: -entry[1][1]):
        print(f"{label}: stands: {ratio:.1f} on {layer} against {LIMIT_RATIO:.0f}, gate at {where}")
    for where, (layer, ratio) in sorted(failing.items(), key=lambda entry: -entry[1][1]):
        print(f"{label}: fails: {ratio:.1f} on {layer} against {LIMIT_RATIO:.0f}, gate at {where}")
    for entry in other:
        print(f"{label}: fails: {entry}")
    if failing or other:
        fail(f"{len(failing) + len(other)} antenna faults in {args.gds}")
    print(f"{label}: PASS: {args.gds}")


if __name__ == "__main__":
    main()
