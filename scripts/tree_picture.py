"""Generates the picture of the xdc clock trunk over the floorplan as a PNG; run with openroad -python.

The trunk is found from the clk port through the clock cells that the tree stage holds in place
(placement status FIRM): the mux, the block gate, the trunk and branch buffers, the taps and the
engine and ingress gates. Usage: openroad -python scripts/tree_picture.py DATABASE PICTURE
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
NOTCH = (40, 40, 40)
MACRO = (150, 150, 150)
REGISTER = (225, 225, 225)
TRUNK = (30, 90, 200)
BRANCH = (20, 160, 60)
TAP = (230, 120, 20)
GATE = (200, 30, 30)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def input_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = dbu * args.um_per_pixel
    die = block.getDieArea()
    width = int(die.dx() / scale) + 1
    height = int(die.dy() / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    def to_pixel(point):
        return (int((point[0] - die.xMin()) / scale), int((point[1] - die.yMin()) / scale))

    def fill(rect, colour):
        x0 = max(0, int((rect.xMin() - die.xMin()) / scale))
        x1 = min(width, max(x0 + 1, int((rect.xMax() - die.xMin()) / scale)))
        y0 = max(0, int((rect.yMin() - die.yMin()) / scale))
        y1 = min(height, max(y0 + 1, int((rect.yMax() - die.yMin()) / scale)))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            pixels[(row + x0) * 3:(row + x1) * 3] = bytes(colour) * (x1 - x0)

    def square(point, half, colour):
        x, y = to_pixel(point)
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                dot(x + dx, y + dy, colour)

    # Wires are drawn as the router runs them, one leg in x and one in y
    def wire(start, end, colour):
        (x0, y0), (x1, y1) = to_pixel(start), to_pixel(end)
        for x in range(min(x0, x1), max(x0, x1) + 1):
            dot(x, y0, colour)
            dot(x, y0 + 1, colour)
        for y in range(min(y0, y1), max(y0, y1) + 1):
            dot(x1, y, colour)
            dot(x1 + 1, y, colour)

    # Floorplan
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            fill(blockage.getBBox(), NOTCH)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() and not master.isBlock():
            fill(inst.getBBox(), REGISTER)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    # Trunk and branches from the clock pin, through the cells held in place
    port = block.findBTerm("clk")
    edges = []
    children = {}
    gates = []
    cells = {}
    queue = [(port.getNet(), centre(port.getBBox()), None)]
    while queue:
        net, source, parent = queue.pop()
        for iterm in input_loads(net):
            inst = iterm.getInst()
            if inst.getPlacementStatus() != "FIRM":
                continue
            name = inst.getName()
            point = centre(inst.getBBox())
            edges.append((parent, name, source, point))
            children.setdefault(parent, []).append(name)
            if name in cells:
                continue
            cells[name] = inst
            if inst.getMaster().getName().startswith("ICG"):
                gates.append(point)
            output = output_net(inst)
            if output is not None:
                queue.append((output, point, name))

    # The block gate is the clock gate with the most held cells below it. The rest of the
    # held cells hang on the ingress gate's and the ungated registers' branches.
    def below(name):
        found = set()
        stack = list(children.get(name, []))
        while stack:
            child = stack.pop()
            if child not in found:
                found.add(child)
                stack.extend(children.get(child, []))
        return found

    icgs = [name for name, inst in cells.items() if inst.getMaster().getName().startswith("ICG")]
    block_gate = max(icgs, key=lambda name: len(below(name)))
    trunk = below(block_gate) | {block_gate}
    wires = [(start, end, TRUNK if child in trunk else BRANCH) for parent, child, start, end in edges]
    taps = []
    for name, inst in cells.items():
        output = output_net(inst)
        if inst.getMaster().getName().startswith("BUF") and output is not None and not any(
                load.getInst().getPlacementStatus() == "FIRM" for load in input_loads(output)):
            taps.append(centre(inst.getBBox()))

    for start, end, colour in wires:
        if colour == BRANCH:
            wire(start, end, colour)
    for start, end, colour in wires:
        if colour == TRUNK:
            wire(start, end, colour)
    for point in taps:
        square(point, 3, TAP)
    for point in gates:
        square(point, 4, GATE)

    write_png(args.picture, width, height, pixels)
    print(f"{args.picture}: {width} x {height} pixels, {args.um_per_pixel} um a pixel, "
          f"{len(wires)} trunk and branch wires, {len(taps)} taps, {len(gates)} gates")


main()
