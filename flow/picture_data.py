import re
import sys
from collections import Counter, deque

import numpy as np
import odb
from openroad import Design, Tech

# UNITS
# Synthesis flattens the design and names only the registers, after the wire that each drives. A register
# that drives a port of its module takes the name of the wire that the port meets in icc, so those names
# appear here without a prefix. B0's lower-neighbor table (lower[...]) is an APB register like the retention
# table. The first match wins.
UNIT_NAMES = [
    ("spare", r"spare_\d+_"),
    ("stream", r"u_stream_in\d\.|u_accept\.|head_(data|tag)\[|beat_|rs\d_ready\b"),
    ("history", r"u_history\.g_context\[(\d+)\]\."),
    ("update", r"u_history\."),
    ("coef", r"u_coef\.|hold_word0\b"),
    ("lanes", r"g_lane\["),
    ("output", r"u_llr_out\.|llr_(data|tag)\[|llr_valid\b"),
    ("apb", r"u_(apb|bridge|regs)\.|(access|ack|req)_|presetn_held\b|apb_|enable\b|retention\[|lower\[|base\[|coef_"),
]
UNITS = ["stream", "history0", "history1", "history2", "history3", "update", "coef", "lanes", "output", "apb",
         "spare", "other"]

# Registers of icc itself and the scan lockup latches belong to no unit.
OTHER_REGISTERS = r"reset_\w+_n\b|scan_lockup_latch"

# The write register of a group is named after the macros' write data. The logic that feeds it is the
# history update.
UPDATE_SINKS = r"u_history\.g_context\[\d+\]\.u_group\.g_bank\[\d+\]\.u_sram\.write_data\["

# Logic cells keep the numbered names that synthesis gave them. Buffers and trees added later have
# names of their own (hold, place, wire, clkbuf, ...).
LOGIC_NAME = r"_\d+_$"

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def unit_of(name):
    for unit, pattern in UNIT_NAMES:
        match = re.match(pattern, name)
        if match:
            return f"history{match.group(1)}" if unit == "history" else unit
    return None


# CONNECTIVITY
# Each logic cell takes the unit of the nearest register or macro in its fanout, counted in cells, with
# buffers passed through. A cell whose fanout reaches none takes the unit of its nearest driver.
def spread(seeds, neighbours, kinds, labels):
    queue = deque(seeds)
    passed = set()
    while queue:
        index, unit = queue.popleft()
        for other in neighbours[index]:
            if kinds[other] == "logic" and labels[other] is None:
                labels[other] = unit
                queue.append((other, unit))
            elif kinds[other] == "buffer" and other not in passed:
                passed.add(other)
                queue.append((other, unit))


def read_cells(block):
    instances = []
    kinds = []
    labels = []
    unmatched = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        name = instance.getName().replace("\\", "")
        unit = unit_of(name)
        if master.isBlock():
            kind = "macro"
        elif unit:
            kind = "named"
        elif re.match(LOGIC_NAME, name):
            kind = "logic"
        else:
            kind = "buffer"
        if master.isSequential() and not unit and not re.match(OTHER_REGISTERS, name):
            unmatched.append(name)
        instances.append(instance)
        kinds.append(kind)
        labels.append(unit)
    if unmatched:
        sys.exit(f"ERROR: {len(unmatched)} registers match no unit: {unmatched[:20]}")
    return instances, kinds, labels


def connect(block, instances):
    index_of = {instance.getId(): index for index, instance in enumerate(instances)}
    fanin = [[] for _ in instances]
    fanout = [[] for _ in instances]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers = []
        sinks = []
        for iterm in net.getITerms():
            index = index_of.get(iterm.getInst().getId())
            if index is None:
                continue
            if iterm.isOutputSignal():
                drivers.append(index)
            elif iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK":
                sinks.append(index)
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)
    return fanin, fanout


# TRACK USAGE
# A shape takes every track on which a wire of minimum width would come closer to it than the layer's
# spacing, over the shape's own length. Shapes on one track are merged first, because supply rails, via
# arrays and via pads overlap and would otherwise count twice.
def spans(low, high, edges):
    last_cell = len(edges) - 2
    first = np.clip(np.searchsorted(edges, low, side="right") - 1, 0, last_cell)
    last = np.clip(np.searchsorted(edges, high, side="left") - 1, first, last_cell)
    count = last - first + 1
    owner = np.repeat(np.arange(len(low)), count)
    cell = first[owner] + np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    overlap = np.minimum(high[owner], edges[cell + 1]) - np.maximum(low[owner], edges[cell])
    return owner, cell, np.maximum(overlap, 0.0)


def track_length(boxes, horizontal, layer, tracks, edges_x, edges_y):
    grid = np.zeros((len(edges_y) - 1, len(edges_x) - 1))
    if not boxes:
        return grid
    boxes = np.asarray(boxes, dtype=float)
    if horizontal:
        along_low, across_low, along_high, across_high = boxes.T
        along_edges, across_edges = edges_x, edges_y
    else:
        across_low, along_low, across_high, along_high = boxes.T
        along_edges, across_edges = edges_y, edges_x

    reach = layer.getWidth() / 2 + layer.getSpacing()
    first = np.searchsorted(tracks, across_low - reach, side="right")
    count = np.maximum(np.searchsorted(tracks, across_high + reach, side="left") - first, 0)
    owner = np.repeat(np.arange(len(boxes)), count)
    track = first[owner] + np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)

    # Merge per track. An offset per track keeps the tracks apart in one running maximum.
    order = np.lexsort((along_low[owner], track))
    track = track[order]
    offset = track * (along_edges[-1] + 1.0)
    start = along_low[owner][order] + offset
    end = along_high[owner][order] + offset
    new = np.ones(len(start), dtype=bool)
    new[1:] = start[1:] > np.maximum.accumulate(end)[:-1]
    heads = np.flatnonzero(new)
    merged_track = track[heads]
    merged_start = start[heads] - offset[heads]
    merged_end = np.maximum.reduceat(end, heads) - offset[heads]

    piece, along_cell, overlap = spans(merged_start, merged_end, along_edges)
    across_cell = np.clip(np.searchsorted(across_edges, tracks[merged_track], side="right") - 1,
                          0, len(across_edges) - 2)[piece]
    x_cell, y_cell = (along_cell, across_cell) if horizontal else (across_cell, along_cell)
    grid += np.bincount(y_cell * grid.shape[1] + x_cell, weights=overlap, minlength=grid.size).reshape(grid.shape)
    return grid


def macro_obstructions(instance):
    master = instance.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x, y = instance.getLocation()
    orient = instance.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"ERROR: macro {instance.getName()} has orientation {orient}")
    for box in master.getObstructions():
        x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x_low, x_high = width - x_high, width - x_low
        if orient in ("MX", "R180"):
            y_low, y_high = height - y_high, height - y_low
        yield box.getTechLayer(), (x + x_low, y + y_low, x + x_high, y + y_high)


def supply_shapes(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    yield part.getTechLayer(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())


def routed_shapes(block):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    yield piece.layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main(odb_path, data_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    # UNIT OF EVERY CELL
    instances, kinds, labels = read_cells(block)
    fanin, fanout = connect(block, instances)
    sinks = []
    for index, unit in enumerate(labels):
        if unit:
            name = instances[index].getName().replace("\\", "")
            sinks.append((index, "update" if re.match(UPDATE_SINKS, name) else unit))
    spread(sinks, fanin, kinds, labels)
    drivers = [(index, unit) for index, unit in enumerate(labels) if unit]
    spread(drivers, fanout, kinds, labels)
    labels = [unit or "other" for unit in labels]

    tally = Counter((kind, unit) for kind, unit in zip(kinds, labels) if kind != "macro")
    print(f"{'unit':10} {'by name':>8} {'by netlist':>10} {'buffers':>8}")
    for unit in UNITS:
        print(f"{unit:10} {tally['named', unit]:8} {tally['logic', unit]:10} {tally['buffer', unit]:8}")

    cells = [index for index, kind in enumerate(kinds) if kind != "macro"]
    macros = [index for index, kind in enumerate(kinds) if kind == "macro"]
    boxes = []
    for index in cells + macros:
        box = instances[index].getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    boxes = np.array(boxes) / micron
    die = [(point.getX() / micron, point.getY() / micron) for point in block.getDieAreaPolygon().getPoints()]

    # TRACKS PER GCELL
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"ERROR: {odb_path} has no gcell grid")
    edges_x = np.array(list(grid.getGridX()) + [block.getDieArea().xMax()], dtype=float)
    edges_y = np.array(list(grid.getGridY()) + [block.getDieArea().yMax()], dtype=float)
    layers = {name: block.getTech().findLayer(name) for name in SIGNAL_LAYERS}
    routed = {name: [] for name in SIGNAL_LAYERS}
    blocked = {name: [] for name in SIGNAL_LAYERS}
    for layer, box in routed_shapes(block):
        if layer.getName() in routed:
            routed[layer.getName()].append(box)
    if not any(routed.values()):
        sys.exit(f"ERROR: {odb_path} has no routed wires")
    for layer, box in supply_shapes(block):
        if layer and layer.getName() in blocked:
            blocked[layer.getName()].append(box)
    for index in macros:
        for layer, box in macro_obstructions(instances[index]):
            if layer and layer.getName() in blocked:
                blocked[layer.getName()].append(box)

    capacity = []
    usage = []
    blockage = []
    for name, layer in layers.items():
        horizontal = layer.getDirection() == "HORIZONTAL"
        track_grid = block.findTrackGrid(layer)
        tracks = np.array(sorted(track_grid.getGridY() if horizontal else track_grid.getGridX()), dtype=float)
        whole = [(edges_x[0], tracks[0], edges_x[-1], tracks[-1])]
        if not horizontal:
            whole = [(tracks[0], edges_y[0], tracks[-1], edges_y[-1])]
        capacity.append(track_length(whole, horizontal, layer, tracks, edges_x, edges_y))
        usage.append(track_length(routed[name], horizontal, layer, tracks, edges_x, edges_y))
        blockage.append(track_length(blocked[name], horizontal, layer, tracks, edges_x, edges_y))
        print(f"{name}: {len(routed[name])} routed shapes, {len(blocked[name])} supply and macro shapes, "
              f"{blockage[-1].sum() / capacity[-1].sum():.1%} of the track length blocked, "
              f"{usage[-1].sum() / capacity[-1].sum():.1%} used")

    np.savez_compressed(
        data_path,
        units=np.array(UNITS),
        cell_boxes=boxes[:len(cells)],
        cell_units=np.array([UNITS.index(labels[index]) for index in cells], dtype=np.int16),
        macro_boxes=boxes[len(cells):],
        macro_names=np.array([instances[index].getName().replace("\\", "") for index in macros]),
        die=np.array(die),
        edges_x=edges_x / micron,
        edges_y=edges_y / micron,
        layers=np.array(SIGNAL_LAYERS),
        capacity=np.array(capacity) / micron,
        usage=np.array(usage) / micron,
        blockage=np.array(blockage) / micron,
    )
    print(f"wrote {data_path}: {len(cells)} cells, {len(macros)} macros, gcells {len(edges_x) - 1} x {len(edges_y) - 1}")


if __name__ == "__main__":
    main(*sys.argv[1:])
