#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Supply bump feed points for [power] sources in signoff/jcu.toml")
parser.add_argument("width", type=float, help="die width in um")
parser.add_argument("height", type=float, help="die height in um")
parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--layer", default="M9")
arguments = parser.parse_args()


def sites(start):
    points = []
    x = start
    while x <= arguments.width - arguments.margin:
        y = start
        while y <= arguments.height - arguments.margin:
            if x >= arguments.margin and y >= arguments.margin:
                points.append((x, y))
            y += arguments.pitch
        x += arguments.pitch
    return points


# VDD bumps sit half a pitch from VSS in both directions
for net, start in (("VDD", arguments.pitch), ("VSS", arguments.pitch / 2)):
    points = sites(start)
    print(f"sources.{net} = [")
    for row in range(0, len(points), 3):
        print("    " + " ".join(f'["{arguments.layer}", {x:.1f}, {y:.1f}],' for x, y in points[row:row + 3]))
    print("]")
