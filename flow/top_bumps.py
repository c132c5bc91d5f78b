"""Feed points of the supply bumps on the M9 straps, as the [power] sources of a sign-off configuration.

Usage: python3 flow/top_bumps.py DEF [PITCH_UM PAD_UM STEP_UM]
"""
import re
import sys


def straps(path, layer):
    """Centre line of every stripe on the layer, by net: {net: [(x, y_low, y_high)]} in um."""
    found = {}
    net = None
    scale = 1000.0
    in_special = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if shape and net:
                x, y = int(shape.group(1)), int(shape.group(2))
                y_end = y if shape.group(4) == "*" else int(shape.group(4))
                if shape.group(3) not in ("*", shape.group(1)):
                    continue
                found.setdefault(net, []).append((x / scale, min(y, y_end) / scale, max(y, y_end) / scale))
    return found


def feed_points(lines, centre, pad, step):
    half = pad / 2
    points = []
    for x, low, high in lines:
        if abs(x - centre[0]) > half:
            continue
        y = centre[1] - half
        while y <= centre[1] + half + 1e-6:
            if low <= y <= high:
                points.append((round(x, 3), round(y, 3)))
            y += step
    return points


def main():
    path = sys.argv[1]
    pitch, pad, step = (float(value) for value in (sys.argv[2:5] if len(sys.argv) >= 5 else (50, 16, 2)))
    lines = straps(path, "M9")
    # each rail on its own grid, the two grids half a pitch apart along the rows
    xs = [x for net in lines.values() for x, _, _ in net]
    top = max(high for net in lines.values() for _, _, high in net)
    for index, net in enumerate(("VDD", "VSS")):
        sources = []
        bumps = 0
        y = pitch / 2
        while y < top:
            x = pitch / 2 * (index + 1)
            while x < max(xs):
                points = feed_points(lines[net], (x, y), pad, step)
                if points:
                    bumps += 1
                    sources += points
                x += pitch
            y += pitch
        rows = ",\n  ".join(", ".join(f'["M9", {x}, {y}]' for x, y in sources[at:at + 4]) for at in range(0, len(sources), 4))
        print(f"# {net}: {bumps} bumps, {len(sources)} feed points")
        print(f"sources.{net} = [\n  {rows},\n]")


if __name__ == "__main__":
    main()
