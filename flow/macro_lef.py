#!/usr/bin/env python3
"""Copy of a kit macro's LEF with its supply rails held back from the pin edge."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's LEF of the macro")
    parser.add_argument("target", help="the copy to write")
    parser.add_argument("--layer", required=True, help="layer of the supply rails")
    parser.add_argument("--x-min", type=float, required=True, help="least x of a rail in um")
    parser.add_argument("--x-max", type=float, required=True, help="largest x of a rail in um")
    arguments = parser.parse_args()

    rect = re.compile(r"^(\s*RECT\s+)([-0-9.]+)(\s+)([-0-9.]+)(\s+)([-0-9.]+)(\s+)([-0-9.]+)(\s*;.*)$")
    lines = open(arguments.source).read().split("\n")
    output = [f"# written by flow/macro_lef.py from {arguments.source} (generated): supply rails on "
              f"{arguments.layer} held to x = {arguments.x_min:g} to {arguments.x_max:g} um"]
    pin = None
    use = None
    layer = None
    clipped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif words[:1] == ["OBS"]:
            pin, use, layer = None, None, None
        match = rect.match(line)
        if match and pin is not None and use in ("POWER", "GROUND") and layer == arguments.layer:
            x0, y0, x1, y1 = (float(match.group(index)) for index in (2, 4, 6, 8))
            x0, x1 = max(x0, arguments.x_min), min(x1, arguments.x_max)
            if x0 >= x1:
                sys.exit(f"macro_lef: a {pin} rail at y = {y0:g} um lies outside the rail window")
            line = f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
            clipped += 1
        output.append(line)

    if clipped == 0:
        sys.exit(f"macro_lef: no supply rail on {arguments.layer} in {arguments.source}")
    with open(arguments.target, "w") as target:
        target.write("\n".join(output))
    print(f"macro_lef: {clipped} supply rails on {arguments.layer} held to x = {arguments.x_min:g} to "
          f"{arguments.x_max:g} um in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
