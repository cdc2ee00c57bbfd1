#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Supply bump feed points for [power] sources in signoff/jcu.toml")
parser.add_argument("width", type=float, help="die width in um")
parser.add_argument("height", type=float, help="die height in um")
parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--layer", default="M9")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along the strap in um")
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


# A pad joins the vertical M9 strap under it over its whole length, so each bump feeds the strap
# at points a step apart along the pad, inside the core.
def feed_points(bump):
    x, y = bump
    count = int(round(arguments.pad / arguments.step))
    points = []
    for step in range(count + 1):
        feed_y = y - arguments.pad / 2 + step * arguments.step
        if arguments.margin <= feed_y <= arguments.height - arguments.margin:
            points.append((x, feed_y))
    return points


# VDD bumps sit half a pitch from VSS in both directions
for net, start in (("VDD", arguments.pitch), ("VSS", arguments.pitch / 2)):
    points = [point for bump in sites(start) for point in feed_points(bump)]
    print(f"sources.{net} = [")
    for row in range(0, len(points), 3):
        print("    " + " ".join(f'["{arguments.layer}", {x:.1f}, {y:.1f}],' for x, y in points[row:row + 3]))
    print("]")
