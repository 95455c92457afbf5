"""The cluster's routing view of the tile, generated from the tile's abstract.

usage: route_view.py ABSTRACT_LEF ROUTE_LEF M6_RECTS

The global router blocks M7 wherever a block's abstract obstructs M6 below it, although nothing
of the tile lies on M7: with the abstract as written, the cluster's M7 resource over the tiles
read only what lies above the reserved M6 bands (run C9, runs/cluster_route.rst). The routing
view therefore keeps the abstract's pins and its obstructions on M1 to M5, and leaves out its M6
obstructions, which the cluster's floorplan stage puts back as routing obstructions of its own
over each tile, from the list of rectangles written here (tile frame, microns, one a line).
The tile's delivered abstract is not changed.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    abstract, route_lef, rect_file = sys.argv[1:]
    text = open(abstract).read()

    # The macro's own OBS section, which starts after its last pin
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start + 1)
    if start < 0 or end < 0 or text.find("\n  OBS\n", start + 1) >= 0:
        sys.exit(f"route_view.py: expected one OBS section in {abstract}")
    section = text[start + 1:end + 1]
    layers = re.split(r"(?m)^(?=    LAYER )", section)
    header, layers = layers[0], layers[1:]
    if header.strip() != "OBS":
        sys.exit(f"route_view.py: unparsed line before the first layer: {header.strip()}")

    kept, m6 = [], []
    for block in layers:
        name = re.match(r"    LAYER (\S+) ;", block)
        if not name:
            sys.exit(f"route_view.py: unparsed layer line: {block.splitlines()[0]}")
        if name.group(1) != "M6":
            kept.append(block)
            continue
        for line in block.splitlines()[1:]:
            rect = re.fullmatch(r"\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
            if not rect:
                sys.exit(f"route_view.py: unparsed M6 obstruction line: {line}")
            m6.append(rect.groups())
    if not m6:
        sys.exit(f"route_view.py: no M6 obstruction in {abstract}")

    with open(route_lef, "w") as out:
        out.write(text[:start + 1] + header + "".join(kept) + text[end + 1:])
    with open(rect_file, "w") as out:
        out.write("# M6 obstructions of the tile abstract, tile frame in microns; "
                  "written by flow/cluster/route_view.py\n")
        for rect in m6:
            out.write(" ".join(rect) + "\n")
    print(f"route_view.py: {len(m6)} M6 obstructions moved out of {route_lef}")


if __name__ == "__main__":
    main()
