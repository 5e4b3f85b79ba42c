"""Lists the routed signal nets that touch the M7 straps added by the straps stage."""
import re
import sys

CLEARANCE = 200  # nm beyond a strap's edge that a wire or via of M7 must keep


def main():
    straps_path, def_path, out_path = sys.argv[1:4]
    straps = []
    with open(straps_path) as stream:
        for line in stream:
            _, x_low, y_low, x_high, y_high = line.split()
            straps.append((int(x_low) - CLEARANCE, int(x_high) + CLEARANCE, int(y_low), int(y_high)))
    if not straps:
        sys.exit("strap_conflicts: no straps listed in " + straps_path)

    def touches(x_low, x_high, y_low, y_high):
        return any(x_high >= left and x_low <= right and y_high >= bottom and y_low <= top
                   for left, right, bottom, top in straps)

    nets = set()
    in_nets = False
    net = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                continue
            route = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+)(.*)", line)
            if not route:
                continue
            layer, rest = route.groups()
            points = []
            last_x = last_y = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x, last_y))
            if layer == "M7" and len(points) >= 2:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                if touches(min(xs), max(xs), min(ys), max(ys)):
                    nets.add(net)
            via = re.search(r"\)\s+(\S*VIA\S*|via\S*)", rest)
            if via and points and via.group(1).split("_")[0].upper().endswith("67"):
                x, y = points[-1]
                if touches(x, x, y, y):
                    nets.add(net)

    with open(out_path, "w") as stream:
        stream.write("\n".join(sorted(nets)) + "\n")
    print(f"strap_conflicts: {len(nets)} nets touch the {len(straps)} added straps")


if __name__ == "__main__":
    main()
