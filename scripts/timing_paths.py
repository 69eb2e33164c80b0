#!/usr/bin/env python3
# ============================================================================
# timing_paths.py    Worst paths of a timing report, with their make-up
# ============================================================================

import re
import sys

PIN = re.compile(r"^\s*([-\d.]+(?:\s+[-\d.]+)*)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse(text):
    """One dict a path: slack, data delay, levels, cell and wire delay."""
    paths = []
    seen = set()
    for block in text.split("Startpoint: ")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        if not slack or not arrival:
            continue
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        if end in seen:
            continue
        seen.add(end)
        path = {"start": block.split()[0], "end": end,
                "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
                "levels": 0, "buffers": 0, "cell": 0.0, "wire": 0.0, "fanout": 0}
        launch = None
        for line in block.split("data arrival time")[0].splitlines():
            found = PIN.match(line)
            if not found:
                continue
            numbers = [float(value) for value in found.group(1).split()]
            cell = found.group(4)
            if launch is None:
                launch = numbers[-1]
                continue
            if len(numbers) == 5:
                path["cell"] += numbers[3]
                path["fanout"] = max(path["fanout"], int(numbers[0]))
                if re.match(r"(BUF|HB)", cell):
                    path["buffers"] += 1
                elif not re.match(r"(SDF|DFF|ICG)", cell):
                    path["levels"] += 1
            elif len(numbers) == 3:
                path["wire"] += numbers[1]
        path["data"] = path["arrival"] - (launch or 0.0)
        paths.append(path)
    return paths


def group(name):
    """Register array of a pin or register: indices and mapping suffixes dropped."""
    name = name.rsplit("/", 1)[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def summarise_groups(paths):
    """Worst path of each pair of start and end register groups."""
    worst = {}
    counts = {}
    for path in paths:
        key = (group(path["start"]), group(path["end"]))
        counts[key] = counts.get(key, 0) + 1
        if key not in worst or path["slack"] < worst[key]["slack"]:
            worst[key] = path
    print()
    print(f"{'slack':>7} {'data':>7} {'lvl':>3} {'buf':>3} {'paths':>5}  start group -> end group")
    for key, path in sorted(worst.items(), key=lambda item: item[1]["slack"])[:25]:
        print(f"{path['slack']:7.1f} {path['data']:7.1f} {path['levels']:3d} {path['buffers']:3d} "
              f"{counts[key]:5d}  {key[0]} -> {key[1]}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    with open(sys.argv[1]) as handle:
        paths = parse(handle.read())
    if not paths:
        sys.exit(f"no paths found in {sys.argv[1]}")
    print(f"{'slack':>7} {'data':>7} {'lvl':>3} {'buf':>3} {'cell':>7} {'wire':>6} {'fo':>4}  start -> end")
    for path in paths[:count]:
        print(f"{path['slack']:7.1f} {path['data']:7.1f} {path['levels']:3d} {path['buffers']:3d} "
              f"{path['cell']:7.1f} {path['wire']:6.1f} {path['fanout']:4d}  {path['start']} -> {path['end']}")
    summarise_groups(paths)
    violating = [p for p in paths if p["slack"] < 0]
    print(f"{len(paths)} paths read, {len(violating)} with negative slack")


if __name__ == "__main__":
    main()
