#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : fail when two block LEFs differ in size or pins
# ============================================================================

import argparse
import re
import sys


def read_macros(path):
    """Size, origin and pins of each macro: each pin with its direction,
    use and shapes by layer, in the order of the file."""
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                macro = {"size": None, "origin": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = " ".join(words[1:])
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, " ".join(words)))
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF whose pins must stay")
    parser.add_argument("candidate", help="LEF written from the changed block")
    args = parser.parse_args()

    reference = read_macros(args.reference)
    candidate = read_macros(args.candidate)
    if not reference:
        sys.exit(f"lef_pins: no macro in {args.reference}")

    faults = []
    for name, macro in reference.items():
        other = candidate.get(name)
        if other is None:
            faults.append(f"{name}: missing from {args.candidate}")
            continue
        for key in ("size", "origin"):
            if macro[key] != other[key]:
                faults.append(f"{name}: {key} {macro[key]} against {other[key]}")
        for pin_name, pin in macro["pins"].items():
            if pin_name not in other["pins"]:
                faults.append(f"{name}/{pin_name}: missing")
            elif pin != other["pins"][pin_name]:
                faults.append(f"{name}/{pin_name}: direction, use or shapes differ")
        for pin_name in other["pins"]:
            if pin_name not in macro["pins"]:
                faults.append(f"{name}/{pin_name}: added")

    pins = sum(len(macro["pins"]) for macro in reference.values())
    for fault in faults[:40]:
        print(f"lef_pins: {fault}")
    if faults:
        print(f"lef_pins: FAIL, {len(faults)} differences in {pins} pins")
        sys.exit(1)
    print(f"lef_pins: pass, {pins} pins of {len(reference)} macros unchanged")


if __name__ == "__main__":
    main()
