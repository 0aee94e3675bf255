# Routes only the nets that an ECO changed, in a scratch database read from DEF

import os
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech

started = time.time()
tech = Tech()
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()
for lef in lefs:
    tech.readLef(lef)
changed = set(open(os.environ["ECO_NETS"]).read().split())

design = Design(tech)
design.readDef(os.environ["ECO_DEF"])
block = design.getBlock()
layers = block.getDataBase().getTech()
rebuilt = set(open(os.environ["ECO_REBUILT"]).read().split())
released = set(open(os.environ["ECO_RELEASED"]).read().split()) if os.path.exists(os.environ.get("ECO_RELEASED", "")) else set()
rebuilt |= released
print(f"eco route: read in {time.time() - started:.0f} s, {len(changed)} nets to route, {len(rebuilt)} of them rebuilt")

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco route: nets not in the DEF: {' '.join(missing)}")

dbu = block.getDbUnitsPerMicron()
tile = 5 * dbu
tiles = set()


def tiles_of(rect):
    return [(column, row) for column in range(rect[0] // tile, rect[2] // tile + 1)
            for row in range(rect[1] // tile, rect[3] // tile + 1)]


def in_window(rect):
    return not tiles or any(key in tiles for key in tiles_of(rect))


def level(layer_name):
    match = re.fullmatch(r"([MV])([0-9]+)", layer_name)
    if not match:
        return -1
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Shapes of a wire: segments, patches and vias, each with its boxes per layer.
# Patches are read from the encoding, because the path iterator gives only
# segments and vias. A patch's offsets count from the point before it.
def wire_items(wire):
    items = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                boxes = [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                         for box in via.getBoxes()]
                items.append({"kind": "via", "via": via, "x": x, "y": y, "boxes": boxes})
            else:
                rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                items.append({"kind": "segment", "boxes": [(item.getTechLayer().getName(), rect)]})
    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1f == 14]
    if offsets:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()[:2]
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            elif opcode == odb.dbWireDecoder.RECT:
                left, bottom, right, top = offsets.pop(0)
                rect = (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)
                items.append({"kind": "patch", "boxes": [(layer.getName(), rect)]})
            opcode = decoder.next()
    return items


# Pins of the changed nets, by instance and pin name, with the net that each is on now
pins = {}
for name in changed:
    for iterm in block.findNet(name).getITerms():
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        pins[key] = {"net": name, "iterm": iterm,
                     "boxes": [(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                               for layer, box in iterm.getGeometries()]}


def pin_under(item):
    for layer, rect in item["boxes"]:
        if layer != "M1":
            continue
        for key, pin in pins.items():
            if any(pin_layer == "M1" and overlaps(rect, pin_rect) for pin_layer, pin_rect in pin["boxes"]):
                return key
    return None


def on_pin(item, pin):
    return any(layer == pin_layer and layer.startswith("M") and overlaps(rect, pin_rect)
               for layer, rect in item["boxes"] for pin_layer, pin_rect in pin["boxes"])


def joined(first, second):
    return any(layer == other_layer and layer.startswith("M") and touches(rect, other_rect)
               for layer, rect in first["boxes"] for other_layer, other_rect in second["boxes"])


def lowest(item):
    return min(level(layer) for layer, _ in item["boxes"])


# Groups of the indices 0 to count - 1 that linked(first, second) joins, or a
# pair given joins, each a list in the order of its first index
def components(count, linked, pairs=()):
    parent = list(range(count))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(count):
        for second in range(first + 1, count):
            if linked(first, second):
                parent[find(first)] = find(second)
    for first, second in pairs:
        parent[find(first)] = find(second)
    groups = {}
    for node in range(count):
        groups.setdefault(find(node), []).append(node)
    return list(groups.values())


# Removes, over and over, each shape above M1 that leads nowhere: one that
# touches at most one other shape and lies on none of the net's own pins.
def prune(items, own):
    remaining = list(items)
    pruned = True
    while pruned:
        pruned = False
        for item in list(remaining):
            if lowest(item) <= level("M1") or any(on_pin(item, pin) for pin in own):
                continue
            # A patch is the minimum area of the via under it, so it goes
            # only with that via, and it is no branch of its own
            if item["kind"] == "patch":
                dead = not any(other is not item and joined(item, other) for other in remaining)
            else:
                dead = sum(1 for other in remaining
                           if other is not item and other["kind"] != "patch" and joined(item, other)) <= 1
            if dead:
                remaining.remove(item)
                pruned = True
    return remaining


# What each changed net keeps. A net that only gained pins keeps its whole
# wire. A net that lost pins gives the V1 via on each lost pin to the pin's new
# net, loses the metal that touches those vias and pins, and then every stub
# that leads nowhere. A held net released to the router keeps its M1 and V1
# only. Nothing on M1 or V1 is made or removed here.
kept = {name: [] for name in changed}
whole = set()
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        continue
    items = wire_items(wire)
    odb.dbWire_destroy(wire)
    for item in items:
        item["source"] = name
    if name not in rebuilt:
        kept[name].extend(items)
        whole.add(name)
        continue
    own = [pin for pin in pins.values() if pin["net"] == name]
    lost = [pin for pin in pins.values() if pin["net"] != name]
    remaining = []
    moved = []
    for item in items:
        key = pin_under(item) if item["kind"] == "via" and lowest(item) == level("M1") else None
        if key and pins[key]["net"] != name:
            kept[pins[key]["net"]].append(item)
            moved.append(item)
        elif lowest(item) == level("M1") and item["kind"] != "via" and any(on_pin(item, pin) for pin in lost):
            sys.exit(f"eco route: an M1 wire of {name} lies on a pin that has left the net")
        else:
            remaining.append(item)
    remaining = [item for item in remaining if lowest(item) <= level("M1") or not (
        name in released or any(joined(item, pad) for pad in moved) or any(on_pin(item, pin) for pin in lost))]
    remaining = prune(remaining, own)
    kept[name].extend(remaining)
    print(f"eco route: {name} keeps {len(remaining)} of {len(items)} shapes and gives {len(moved)} pin vias away")

# With ECO_WINDOW (um), only the surroundings of the changed nets are kept:
# the box of the terminals that each net's router must reach, grown by that
# margin, on a grid of 5 um tiles. A net that keeps its whole wire needs only
# its new pins, since its new wire joins the old one nearby; the reset net of
# the A1 flag spans the die. The router's first pass visits every tile, and
# with every held shape loaded it grew past 9.5 GB for 113 nets spread over
# run 016's block.
margin = round(float(os.environ.get("ECO_WINDOW", "0")) * dbu)
for name in sorted(changed) if margin > 0 else []:
    net = block.findNet(name)
    terminals = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
                 [bterm.getBBox() for bterm in net.getBTerms()]]
    for iterm in net.getITerms():
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        if name in whole and any(item.get("source") == name and on_pin(item, pins[key]) for item in kept[name]):
            continue
        box = iterm.getInst().getBBox()
        terminals.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # A new pin of a kept wire takes the nearest shape of that wire along
        if name in whole:
            shapes = [rect for item in kept[name] if item.get("source") == name
                      for layer, rect in item["boxes"] if level(layer) >= level("M2")]
            if shapes:
                terminals.append(min(shapes, key=lambda rect: max(rect[0] - box.xMax(), box.xMin() - rect[2], 0)
                                     + max(rect[1] - box.yMax(), box.yMin() - rect[3], 0)))
    if not terminals:
        continue
    x_min = min(box[0] for box in terminals) - margin
    y_min = min(box[1] for box in terminals) - margin
    x_max = max(box[2] for box in terminals) + margin
    y_max = max(box[3] for box in terminals) + margin
    for column in range(x_min // tile, x_max // tile + 1):
        for row in range(y_min // tile, y_max // tile + 1):
            tiles.add((column, row))

# Obstacles around the pins on V1 and M2, for placing new pin vias: the held
# wiring and the pins of every cell nearby
bin_size = 2000
bins = set()
for pin in pins.values():
    for _, rect in pin["boxes"]:
        for x in range(rect[0] // bin_size - 1, rect[2] // bin_size + 2):
            for y in range(rect[1] // bin_size - 1, rect[3] // bin_size + 2):
                bins.add((x, y))
obstacles = {"V1": [], "M2": [], "M3": []}


def note_obstacle(owner, layer, rect):
    if layer in obstacles and any((x, y) in bins for x in range(rect[0] // bin_size, rect[2] // bin_size + 1)
                                  for y in range(rect[1] // bin_size, rect[3] // bin_size + 1)):
        obstacles[layer].append((owner, rect))


for inst in block.getInsts():
    box = inst.getBBox()
    if ((box.xMin() + box.xMax()) // 2 // bin_size, (box.yMin() + box.yMax()) // 2 // bin_size) not in bins:
        continue
    for iterm in inst.getITerms():
        owner = (inst.getName(), iterm.getMTerm().getName())
        for layer, rect in iterm.getGeometries():
            note_obstacle(owner, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
for name, items in kept.items():
    for item in items:
        for layer, rect in item["boxes"]:
            note_obstacle(name, layer, rect)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    note_obstacle(net.getName(), via_box.getTechLayer().getName(),
                                  (via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y))
            else:
                note_obstacle(net.getName(), box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Every other signal net becomes special, with its routed shapes as special
# wires, so that neither router takes it up. Nets without wires go special too,
# or the routers would route them. Held shapes outside the window are noted as
# obstacles for the pin vias but left out of the session. The shapes of each
# net in the window are kept for the step before detailed routing.
held = 0
shapes = 0
outside = 0
held_items = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    items = wire_items(wire)
    for item in items:
        for layer, rect in item["boxes"]:
            note_obstacle(net.getName(), layer, rect)
        if not any(in_window(rect) for _, rect in item["boxes"]):
            outside += 1
            continue
        if item["kind"] == "via":
            odb.dbSBox_create(swire, item["via"], item["x"], item["y"], "NONE")
        else:
            layer, rect = item["boxes"][0]
            odb.dbSBox_create(swire, layers.findLayer(layer), *rect, "NONE")
        shapes += 1
    if len(items) > 0 and any(in_window(rect) for item in items for _, rect in item["boxes"]):
        held_items[net.getName()] = items
    odb.dbWire_destroy(wire)
print(f"eco route: {held} nets held as special wiring, {shapes} shapes, {outside} outside the window, "
      f"{time.time() - started:.0f} s")

# Outside the window, cells and the grid's shapes go too
if tiles:
    on_changed = {iterm.getInst().getName() for name in changed for iterm in block.findNet(name).getITerms()}
    removed_cells = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if inst.getName() not in on_changed and not in_window((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            odb.dbInst_destroy(inst)
            removed_cells += 1
    removed_shapes = 0
    for net in block.getNets():
        if not net.isSpecial() or net.getName() in changed:
            continue
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if not in_window((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                    odb.dbSBox_destroy(box)
                    removed_shapes += 1
    print(f"eco route: {len(tiles)} tiles of {tile // dbu} um kept, {removed_cells} cells and "
          f"{removed_shapes} special shapes outside them removed, {time.time() - started:.0f} s")


# A new V1 via for a pin that has none: VIA12 on an M2 track, with its M1
# enclosure inside the pin, so that the M1 mask stays as it was. Spacing to the
# fixed shapes around it is checked here, since the router checks only its own wires.
# The distances are the kit's: 18 nm between cuts and between M2 edges, 31 nm
# end to end on one M2 track, and the M2 end-of-line keep-out (25 nm ahead,
# 12.5 nm to the side) and corner spacing (20 nm) for shapes on a corner.
# A kept via has stood beside the held shapes since A0, so against those only
# the rules that its pad's new line ends bring are checked (changed_only).
# On a vertical layer (M3) the same rules hold with x and y swapped. Shapes
# that are not in the obstacle lists yet (the router's new wires) come as extra.
def blocking(owner, layer, rect, changed_only=False, extra=()):
    if layer == "V1":
        end_to_end, side, ahead, beside, corner = 18, 18, 0, 0, 18
    else:
        end_to_end, side, ahead, beside, corner = 31, 18, 25, 13, 20
    flip = layers.findLayer(layer).getDirection() == "VERTICAL"
    if flip:
        rect = (rect[1], rect[0], rect[3], rect[2])
    for other, obstacle in list(obstacles[layer]) + list(extra):
        if other == owner:
            continue
        if flip:
            obstacle = (obstacle[1], obstacle[0], obstacle[3], obstacle[2])
        gap_x = max(obstacle[0] - rect[2], rect[0] - obstacle[2])
        gap_y = max(obstacle[1] - rect[3], rect[1] - obstacle[3])
        if gap_y < 0 and gap_x < end_to_end:
            return (other, layer, obstacle)
        if changed_only and other not in changed:
            continue
        if gap_x < 0 and gap_y < side:
            return (other, layer, obstacle)
        if gap_x >= 0 and gap_y >= 0 and ((gap_x < ahead and gap_y < beside) or gap_x * gap_x + gap_y * gap_y < corner * corner):
            return (other, layer, obstacle)
    return None


def covered(rect, boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])} | {rect[0], rect[2]})
    ys = sorted({value for box in boxes for value in (box[1], box[3])} | {rect[1], rect[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left < rect[0] or right > rect[2] or bottom < rect[1] or top > rect[3]:
                continue
            if not any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes):
                return False
    return True


# A kept V1 via whose M2 pad now ends a wire can sit too close to a pad of
# another net: tie vias of neighbouring spare inputs share one M2 track 54 nm
# apart, which a common tie wire joined. One of the two is then replaced by a
# via elsewhere on its pin, which is allowed only while the old via's M1 lies
# inside the pin, so that M1 stays as it was.
replaced = []
give_way = set()
if os.path.exists(os.environ.get("ECO_GIVE_WAY", "")):
    give_way = {tuple(int(value) for value in line.split()) for line in open(os.environ["ECO_GIVE_WAY"]) if line.strip()}
kept_before = {name: list(items) for name, items in kept.items()}
candidates = [(item["source"] == name, name, index) for name in sorted(changed) for index, item in enumerate(kept[name])
              if item["kind"] == "via" and min(level(layer) for layer, _ in item["boxes"]) == level("M1")
              and (name in rebuilt or item["source"] != name)]
for _, name, index in sorted(candidates):
    item = kept[name][index]
    m2 = [rect for layer, rect in item["boxes"] if layer == "M2"][0]
    reason = blocking(name, "M2", m2, changed_only=True)
    if (item["x"], item["y"]) in give_way:
        reason = "a violation in the last round"
    if reason is None:
        continue
    key = pin_under(item)
    m1 = [rect for layer, rect in item["boxes"] if layer == "M1"][0]
    # Its M1 reaches beyond the pin, so moving it would change M1. It stays,
    # and the router's check judges the new wire that leaves its pad.
    if key is None or not covered(m1, [rect for layer, rect in pins[key]["boxes"] if layer == "M1"]):
        print(f"eco route: via of {name} at ({item['x']} {item['y']}) stays beside {reason}, "
              f"because its M1 is not inside a pin")
        continue
    item["dropped"] = True
    for layer, rect in item["boxes"]:
        if layer in obstacles and (name, rect) in obstacles[layer]:
            obstacles[layer].remove((name, rect))
    replaced.append((name, key, item))
    print(f"eco route: via of {name} on {key[0]}/{key[1]} at ({item['x']} {item['y']}) gives way to {reason}")
# A rebuilt net whose own pin via gave way keeps the wire that led to it (in a
# second pass, the whole route of the pass before), which then ends in the open
# and is offered to the router as a pin. In run 023's A1 the router found no
# access point on such a pin (DRT-0074) and left the two nets whose vias had
# given way unrouted. That wire is cut back to where it branches or meets
# another of the net's pins, and the router joins the new via from there.
for name in sorted(changed):
    left = [item for item in kept[name] if not item.get("dropped")]
    if len(left) < len(kept[name]) and name in rebuilt:
        own = [pin for pin in pins.values() if pin["net"] == name]
        stays = {id(item) for item in prune(left, own)}
        for item in left:
            if id(item) in stays:
                continue
            for layer, rect in item["boxes"]:
                if layer in obstacles and (name, rect) in obstacles[layer]:
                    obstacles[layer].remove((name, rect))
        print(f"eco route: {name} loses {len(left) - len(stays)} shapes that led to a via that gave way")
        left = [item for item in left if id(item) in stays]
    kept[name] = left

pin_via = layers.findVia("VIA12")
m2_tracks = sorted(block.findTrackGrid(layers.findLayer("M2")).getGridY())


def new_pin_via(key, pin):
    m1 = [rect for layer, rect in pin["boxes"] if layer == "M1"]
    offsets = {box.getTechLayer().getName(): (box.xMin(), box.yMin(), box.xMax(), box.yMax())
               for box in pin_via.getBoxes()}
    centre_x = sum((rect[0] + rect[2]) / 2 for rect in m1) / len(m1)
    centre_y = sum((rect[1] + rect[3]) / 2 for rect in m1) / len(m1)
    candidates = []
    for rect in m1:
        for y in m2_tracks:
            if y < rect[1] - 40 or y > rect[3] + 40:
                continue
            for x in range(rect[0] - offsets["M1"][0], rect[2] - offsets["M1"][2] + 1):
                candidates.append((abs(x - centre_x) + abs(y - centre_y), x, y))
    reasons = []
    for _, x, y in sorted(set(candidates)):
        if (x, y) in give_way:
            continue
        boxes = {layer: (box[0] + x, box[1] + y, box[2] + x, box[3] + y) for layer, box in offsets.items()}
        if not covered(boxes["M1"], m1):
            continue
        reason = blocking(key, "V1", boxes["V1"]) or blocking(key, "M2", boxes["M2"])
        if reason:
            reasons.append(f"({x} {y}) by {reason}")
            continue
        item = {"kind": "via", "via": pin_via, "x": x, "y": y, "boxes": list(boxes.items()), "new": True}
        for layer, rect in item["boxes"]:
            note_obstacle(key, layer, rect)
        return item
    print(f"eco route: pin {key[0]}/{key[1]}: {'; '.join(reasons[:6]) or 'no place on an M2 track inside the pin'}")
    return None


# Each group of kept shapes that touch one another becomes a pin of its net on
# M2 and above, and the cell pins under it leave the net in this session, so
# the router starts from the kept metal and never makes its own pin access.
# Pins with shapes of their own on M2 keep their access by the router.
index = 0
created = []
router_access = []
for name in sorted(changed):
    net = block.findNet(name)
    items = list(kept[name])
    own_pins = [key for key, pin in pins.items() if pin["net"] == name]
    for key in own_pins:
        pin = pins[key]
        if any(on_pin(item, pin) for item in items):
            continue
        if any(level(layer) >= level("M2") for layer, _ in pin["boxes"]):
            continue
        item = new_pin_via(key, pin)
        if item is None:
            print(f"eco route: no room for a via inside pin {key[0]}/{key[1]} of {name}, so the router makes its access")
            router_access.append(key)
            continue
        print(f"eco route: new via at {key[0]}/{key[1]} ({item['x']} {item['y']})")
        kept[name].append(item)
        created.append((name, key, item))
        items.append(item)

    pairs = []
    for key in own_pins:
        under = [node for node in range(len(items)) if on_pin(items[node], pins[key])]
        pairs += [(node, under[0]) for node in under[1:]]
    groups = dict(enumerate([items[node] for node in nodes] for nodes in components(
        len(items), lambda first, second: any(
            layer == other_layer and not layer.startswith("V") and touches(rect, other_rect)
            for layer, rect in items[first]["boxes"] for other_layer, other_rect in items[second]["boxes"]), pairs)))
    # A wire kept whole is one node already, though its pieces may meet only
    # inside a cell pin, so it is one pin here and the router never joins the
    # pieces again (lane_overflow[0] and [2] were, outside the window)
    if name in whole:
        old_wire = [key for key, group in groups.items() if any(item.get("source") == name for item in group)]
        for key in old_wire[1:]:
            groups[old_wire[0]].extend(groups.pop(key))

    for group in groups.values():
        boxes = sorted({(layer, rect) for item in group for layer, rect in item["boxes"] if level(layer) >= level("M2")})
        if not boxes:
            sys.exit(f"eco route: kept metal of {name} has no part on M2 or above")
        # Only the part inside the window is offered, so that the router joins
        # a long kept wire near the new pins (the flag's lane_overflow nets
        # were joined more than 15 um away, outside the window)
        boxes = [box for box in boxes if in_window(box[1])] or boxes
        term = odb.dbBTerm_create(net, f"eco_kept_{index}")
        index += 1
        term.setIoType("INOUT")
        term.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(term)
        for layer, rect in boxes:
            odb.dbBox_create(bpin, layers.findLayer(layer), *rect)
        bpin.setPlacementStatus("FIRM")
        for key in own_pins:
            pin = pins[key]
            if any(on_pin(item, pin) for item in group):
                if pin["iterm"].getNet() is not None:
                    pin["iterm"].disconnect()
    left = [key for key in own_pins if pins[key]["iterm"].getNet() is not None]
    print(f"eco route: {name}: {len(items)} kept shapes in {len(groups)} pins"
          f"{', whole wire' if name in whole else ''}, cell pins left to the router: {left}")

# Global and detailed routing of what is left
route_layers = os.environ.get("ECO_LAYERS", "M2-M7")
design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '4')}")
design.evalTclString(f"set_routing_layers -signal {route_layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {route_layers} 0.25")
route_start = time.time()
design.evalTclString("global_route -allow_congestion -verbose")

drc = os.environ["ECO_WIRES"] + ".drc"
iterations = os.environ.get("ECO_ITERATIONS", "10")
design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
first_seconds = time.time() - route_start

# The router keeps no corner spacing to special wiring (14 marks in run 018's
# A1). So the held nets within 0.2 um of the new wires on the same layer go
# back to ordinary wiring, typed FIXED, and the router runs again. It never rips
# up or writes back a FIXED net and keeps the new wires as they are in its
# first three passes, while its checker applies every rule between them; the
# passes after those mend the marks by moving the new wires only. Typed FIXED
# within 1 um of the changed nets' guides before the first run, the held nets
# made each of its passes over the die take 35 minutes for change 2; typed
# ROUTED without guides, they were taken up and left 264 violations.
reach = dbu // 5
near = {}
for name in changed:
    wire = block.findNet(name).getWire()
    for item in wire_items(wire) if wire is not None else []:
        for layer, box in item["boxes"]:
            grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            for key in tiles_of(grown):
                near.setdefault((layer,) + key, []).append(grown)


def near_wires(layer, rect):
    return any(touches(rect, box) for key in tiles_of(rect) for box in near.get((layer,) + key, []))


ordinary = []
for name, items in held_items.items():
    if not any(near_wires(layer, rect) for item in items for layer, rect in item["boxes"]):
        continue
    net = block.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for item in items:
        if item["kind"] == "via":
            encoder.newPath(item["via"].getBottomLayer(), "FIXED")
            encoder.addPoint(item["x"], item["y"])
            if isinstance(item["via"], odb.dbTechVia):
                encoder.addTechVia(item["via"])
            else:
                encoder.addVia(item["via"])
            continue
        layer_name, (x_min, y_min, x_max, y_max) = item["boxes"][0]
        layer = layers.findLayer(layer_name)
        width = layer.getWidth()
        encoder.newPath(layer, "FIXED")
        if y_max - y_min == width and x_max - x_min >= width:
            encoder.addPoint(x_min, (y_min + y_max) // 2, 0)
            encoder.addPoint(x_max, (y_min + y_max) // 2, 0)
        elif x_max - x_min == width and y_max - y_min >= width:
            encoder.addPoint((x_min + x_max) // 2, y_min, 0)
            encoder.addPoint((x_min + x_max) // 2, y_max, 0)
        else:
            x, y = (x_min + x_max) // 2, (y_min + y_max) // 2
            encoder.addPoint(x, y)
            encoder.addRect(x_min - x, y_min - y, x_max - x, y_max - y)
    encoder.end()
    ordinary.append(name)
print(f"eco route: first run {first_seconds:.1f} s; {len(ordinary)} held nets within {reach / dbu:.1f} um "
      f"of the new wires on their layers typed FIXED, {time.time() - started:.0f} s")
if ordinary:
    design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
route_seconds = time.time() - route_start
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
print(f"eco route: routing took {route_seconds:.1f} s, session peak {peak:.2f} GB")

# A violation against a held net that the router could not clear: the held net
# is handed back to the ECO session, which routes it again with the others. A
# kept pin via under a violation between changed nets gives way in the next
# round, to a new via elsewhere on its pin.
violations = 0
release = set()
give_way = set()
sources = set()
movable = [(name, kept_before[name][index]) for _, name, index in candidates] + [(name, item) for name, _, item in created]
for line in open(drc) if os.path.exists(drc) else []:
    if line.startswith("violation type"):
        violations += 1
    if line.strip().startswith("srcs:"):
        sources = {source[4:] for source in line.split()[1:] if source.startswith("net:")}
        release.update(sources - changed)
    match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)", line)
    if match:
        dbu = block.getDbUnitsPerMicron()
        left, bottom, right, top = (round(float(value) * dbu) for value in match.groups()[:4])
        near = (left - 120, bottom - 40, right + 120, top + 40)
        for name, item in movable:
            if name in sources and any(layer == match.group(5) and touches(rect, near) for layer, rect in item["boxes"]):
                give_way.add((item["x"], item["y"]))
print(f"eco route: {violations} violations, {len(release)} held nets in them, {len(give_way)} kept vias under them")
if violations:
    with open(os.environ["ECO_WIRES"] + ".release", "w") as out:
        out.write("\n".join(sorted(release)) + "\n")
    with open(os.environ["ECO_WIRES"] + ".give_way", "w") as out:
        out.write("".join(f"{x} {y}\n" for x, y in sorted(give_way)))
    sys.exit(3 if release or give_way else 4)

# A new wire must lie inside the window, where the router saw every obstacle
escaped = set()
for name in sorted(changed) if tiles else []:
    wire = block.findNet(name).getWire()
    for item in wire_items(wire) if wire is not None else []:
        if not all(key in tiles for _, rect in item["boxes"] for key in tiles_of(rect)):
            escaped.add(name)
            print(f"eco route: {name} leaves the window with {item['kind']} {item['boxes']}")
if escaped:
    sys.exit(f"eco route: wires outside the window: {' '.join(sorted(escaped))}")

# Minimum area of kept metal. A kept pad on M2 or M3 that the router reaches
# from the layer above, or only with a via pad of its own, is smaller than the
# layer's minimum area (a VIA12 pad is 28 x 18 nm, 504 of 666 nm2), and the
# router, which holds it as a pin, adds nothing to it. A released net keeps no
# patch of A0 on its pin vias. Each such piece is lengthened along its track
# to the minimum area, on the side where the spacing rules to the shapes
# around it allow; a piece with no room stays for the router's check and
# sign-off to judge.
def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and rect[2] >= right and rect[1] <= bottom and rect[3] >= top for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def abutting(first, second):
    # Shapes of one polygon: they overlap, or share an edge of some length
    return (first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
            and (min(first[2], second[2]) > max(first[0], second[0]) or min(first[3], second[3]) > max(first[1], second[1])))


def in_bins(rect):
    return all((x, y) in bins for x in range(rect[0] // bin_size, rect[2] // bin_size + 1)
               for y in range(rect[1] // bin_size, rect[3] // bin_size + 1))


new_wires = {}
for name in sorted(changed):
    wire = block.findNet(name).getWire()
    new_wires[name] = wire_items(wire) if wire is not None else []
filled = 0
unfilled = 0
for name in sorted(changed):
    for layer_name in ("M2", "M3"):
        layer = layers.findLayer(layer_name)
        area_min = round(layer.getArea() * dbu * dbu)
        width = layer.getWidth()
        vertical = layer.getDirection() == "VERTICAL"
        kept_rects = [rect for item in kept[name] for other, rect in item["boxes"] if other == layer_name]
        if not kept_rects:
            continue
        # The net's own cell pins on the layer count towards the area
        rects = kept_rects + [rect for item in new_wires[name] for other, rect in item["boxes"] if other == layer_name] \
            + [rect for pin in pins.values() if pin["net"] == name for other, rect in pin["boxes"] if other == layer_name]
        groups = components(len(rects), lambda first, second: abutting(rects[first], rects[second]))
        extra = [(other, rect) for other, items in new_wires.items() if other != name
                 for item in items for shape_layer, rect in item["boxes"] if shape_layer == layer_name]
        for nodes in groups:
            if not any(node < len(kept_rects) for node in nodes):
                continue
            group = [rects[node] for node in nodes]
            if max((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in group) >= area_min:
                continue
            area = union_area(group)
            if area >= area_min:
                continue
            # The kept piece on a track: its side across the track is the layer's width
            bases = [rects[node] for node in nodes if node < len(kept_rects)
                     and (rects[node][2] - rects[node][0] if vertical else rects[node][3] - rects[node][1]) == width]
            where = f"{name} on {layer_name} at ({group[0][0]} {group[0][1]})"
            if not bases or not all(in_bins(rect) for rect in group):
                print(f"eco route: {where}: {area} of {area_min} nm2, no kept piece on a track near a pin, left as it is")
                unfilled += 1
                continue
            base = max(bases, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
            patch = None
            shortest = -(-(area_min - area) // width)
            for length in range(shortest, shortest + 60, 4):
                for before in (length // 2, 0, length):
                    after = length - before
                    if vertical:
                        rect = (base[0], base[1] - before, base[2], base[3] + after)
                    else:
                        rect = (base[0] - before, base[1], base[2] + after, base[3])
                    if union_area(group + [rect]) < area_min or blocking(name, layer_name, rect, extra=extra):
                        continue
                    patch = rect
                    break
                if patch:
                    break
            if patch is None:
                print(f"eco route: {where}: {area} of {area_min} nm2, no room to lengthen it, left as it is")
                unfilled += 1
                continue
            kept[name].append({"kind": "segment", "boxes": [(layer_name, patch)]})
            note_obstacle(name, layer_name, patch)
            filled += 1
            print(f"eco route: {where}: {area} of {area_min} nm2, lengthened to {' '.join(str(value) for value in patch)}")
print(f"eco route: kept pieces under the minimum area: {filled} lengthened, {unfilled} left as they are")

# Each net's wire for the ECO session: whether its old wire stays, the kept
# shapes that it must encode again, then the router's opcodes. Pins of this
# session only are left out.
out = open(os.environ["ECO_WIRES"], "w")
unrouted = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None and len(net.getBTerms()) + len(net.getITerms()) > 1:
        unrouted.append(name)
        continue
    out.write(f"NET {name} {'APPEND' if name in whole else 'NEW'}\n")
    for item in kept[name]:
        if name in whole and item.get("source") == name:
            continue
        if item["kind"] == "via":
            via = item["via"]
            if isinstance(via, odb.dbTechVia):
                out.write(f"KEEP_TECH_VIA {via.getName()} {item['x']} {item['y']}\n")
            else:
                boxes = " ".join(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                                 for box in via.getBoxes())
                out.write(f"KEEP_VIA {item['x']} {item['y']} {via.getName()} {boxes}\n")
        else:
            layer, rect = item["boxes"][0]
            out.write(f"KEEP_RECT {layer} {' '.join(str(value) for value in rect)}\n")
    if wire is None:
        out.write("END\n")
        continue
    # The decoder does not return a patch's offsets in Python, so they are read
    # from the encoding itself (opcode 14, then three operands).
    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1f == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            out.write(f"PATH {decoder.getLayer().getName()} {decoder.getWireType()}\n")
        elif opcode == odb.dbWireDecoder.JUNCTION:
            out.write(f"JUNCTION {decoder.getJunctionValue()} {decoder.getWireType()}\n")
        elif opcode == odb.dbWireDecoder.SHORT:
            out.write(f"SHORT {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
        elif opcode == odb.dbWireDecoder.VWIRE:
            out.write(f"VWIRE {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            out.write(f"POINT {decoder.getJunctionId()} {point[0]} {point[1]}\n")
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            out.write(f"POINT_EXT {decoder.getJunctionId()} {point[0]} {point[1]} {point[2]}\n")
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            out.write(f"TECH_VIA {decoder.getJunctionId()} {decoder.getTechVia().getName()}\n")
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            boxes = " ".join(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                             for box in via.getBoxes())
            out.write(f"VIA {decoder.getJunctionId()} {via.getName()} {boxes}\n")
        elif opcode == odb.dbWireDecoder.RECT:
            out.write(f"RECT {' '.join(str(value) for value in offsets.pop(0))}\n")
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            out.write(f"ITERM {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"eco route: {name} carries a non-default rule, which the ECO does not copy")
        opcode = decoder.next()
    out.write("END\n")
out.close()
# A rebuilt net that the router left without a wire goes back to the ECO
# session as a released net, which keeps only its pin vias in the next round.
# One released already, or one that keeps its whole wire (the flag's reset net
# spans the die, far beyond the window), stops the build.
if unrouted:
    print(f"eco route: unrouted nets: {' '.join(unrouted)}")
    if any(name in released or name not in rebuilt for name in unrouted):
        sys.exit("eco route: an unrouted net was released already or keeps its whole wire")
    with open(os.environ["ECO_WIRES"] + ".release", "w") as out:
        out.write("\n".join(sorted(unrouted)) + "\n")
    with open(os.environ["ECO_WIRES"] + ".give_way", "w") as out:
        out.write("")
    sys.exit(3)
created_text = "\n".join(f"{name} {key[0]} {key[1]} {item['x']} {item['y']}" for name, key, item in created)
open(os.environ["ECO_WIRES"] + ".vias", "w").write(created_text + "\n" if created_text else "")
print(f"eco route: wires of {len(changed)} nets written, {len(created)} new pin vias, "
      f"{len(replaced)} tie vias replaced, {len(router_access)} pins with the router's own access, "
      f"{time.time() - started:.0f} s in all")
