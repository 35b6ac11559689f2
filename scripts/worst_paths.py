#!/usr/bin/env python3
"""Five worst paths of a sign-off timing report, as short excerpts for a run record."""
import re
import sys


def paths(report):
    text = open(report).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"{report}: a path without a slack line")
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
        lines = block.splitlines()
        arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch = [i for i, line in enumerate(lines[:arrival]) if re.search(r"/(CLK|A_CLK|B_CLK|clk)\b", line)]
        first = launch[-1] + 1 if launch else 0
        stages = [line for line in lines[first:arrival] if re.search(r"\(sg13g2_|\(RM_IHP|\(gaillardia_band", line)]
        clock = float(re.search(r"(-?[0-9.]+)\s+[v^]\s+\S", lines[launch[-1]]).group(1)) if launch else 0.0
        data = float(lines[arrival].split()[0])
        yield float(slack.group(1)), group, start, end, len(stages), clock, data


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py REPORT COUNT")
    found = sorted(paths(sys.argv[1]))
    if not found:
        sys.exit(f"{sys.argv[1]}: no paths")
    print(f"{'slack':>7}  {'group':<12} {'cells':>5} {'clock':>6} {'arrival':>7}  startpoint -> endpoint")
    for slack, group, start, end, cells, clock, data in found[: int(sys.argv[2])]:
        print(f"{slack:7.3f}  {group:<12} {cells:5d} {clock:6.3f} {data:7.3f}  {start} -> {end}")


main()
