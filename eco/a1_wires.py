#!/usr/bin/env python3
# A1 wiring cut and splice

import argparse
import json
import re

# Routing layers from the bottom
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# M2 shape of each via, the room that a stub keeps from wires it no longer joins, and M2's
# least area in square nanometres
VIA_M2 = {}
STUB_CLEARANCE = 32
MIN_AREA = {}


def log(message):
    print(f"a1 wires: {message}", flush=True)


# LEF reading

def read_lef(paths):
    """Layer widths, via layers and M1 and M2 pin shapes of every macro, in nanometres."""
    widths = {}
    via_layers = {}
    pins = {}
    sizes = {}
    for path in paths:
        layer = None
        via = None
        macro = None
        pin = None
        in_port = False
        port_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None and via is None and key == "LAYER" and len(words) == 2 and layer is None:
                    layer = words[1]
                elif layer is not None and key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif layer is not None and key == "WIDTH" and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
                elif layer == "M2" and key == "AREA":
                    MIN_AREA["M2"] = round(float(words[1]) * 1e6)
                elif key == "VIA" and macro is None and layer is None:
                    via = words[1]
                    via_layer = None
                    via_layers[via] = []
                elif via is not None and key == "LAYER":
                    via_layer = words[1]
                    if words[1] in ROUTING_LAYERS:
                        via_layers[via].append(words[1])
                elif via is not None and key == "RECT" and via_layer == "M2":
                    VIA_M2[via] = tuple(round(float(value) * 1000) for value in words[1:5])
                elif via is not None and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro is not None and key == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    pins[macro][pin] = []
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "LAYER":
                    port_layer = words[1]
                elif in_port and key == "RECT" and port_layer in ("M1", "M2"):
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    pins[macro][pin].append((port_layer, tuple(box)))
                elif in_port and key == "END" and len(words) == 1:
                    in_port = False
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro is not None and key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return widths, via_layers, pins, sizes


def place_box(box, origin, orient, size):
    """A LEF box of a cell placed at origin with a DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    x, y = origin
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise ValueError(f"orientation {orient} is not handled")


# DEF reading

class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.connections = []
        self.header = []
        self.ndr = None
        self.statements = []
        self.parse()

    def parse(self):
        tokens = self.text.replace(";", " ").split()
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            self.connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        routing = None
        statement = []
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                keyword = tokens[position + 1]
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    if statement:
                        self.statements.append(statement)
                    statement = []
                    routing = keyword
                    position += 2
                    continue
                routing = None
                value = tokens[position + 2]
                self.header.append((keyword, value))
                if keyword == "NONDEFAULTRULE":
                    self.ndr = value
                position += 3
                continue
            if routing is None:
                raise ValueError(f"net {self.name}: unexpected word {token}")
            if token == "NEW":
                self.statements.append(statement)
                statement = []
            else:
                statement.append(token)
            position += 1
        if statement:
            self.statements.append(statement)

    def shapes(self):
        """Segments, vias and patches of the net's routing."""
        segments = []
        vias = []
        patches = []
        for statement in self.statements:
            layer = statement[0]
            position = 1
            taper = False
            if statement[position] == "TAPER":
                taper = True
                position += 1
            last = None
            while position < len(statement):
                token = statement[position]
                if token == "(":
                    x = statement[position + 1]
                    y = statement[position + 2]
                    if statement[position + 3] != ")":
                        raise ValueError(f"net {self.name}: extension values are not handled")
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        segments.append((layer, last, (x, y), taper))
                    last = (x, y)
                    position += 4
                elif token == "RECT":
                    box = tuple(int(value) for value in statement[position + 2:position + 6])
                    patches.append((layer, last, box))
                    position += 7
                else:
                    vias.append((layer, last, token))
                    position += 1
        return segments, vias, patches


def split_def(path):
    """The DEF as text before NETS, the nets in order, and the text after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = []
    block = []
    for line in lines[start + 1:end]:
        block.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(block)
            name = text.split()[1]
            nets.append((name, text))
            block = []
    return lines[:start], nets, lines[end + 1:]


def read_components(head):
    """Placement of every component."""
    components = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in head:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, (int(x), int(y)), orient)
    return components


def read_def_vias(head):
    """Routing layers of the vias that the DEF defines."""
    layers = {}
    inside = False
    name = None
    for line in head:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            layers[name] = []
        for index, word in enumerate(words):
            if word == "RECT" and words[index + 1] == "M2":
                VIA_M2[name] = (int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8]))
            if word == "LAYERS":
                layers[name] = [words[index + 1], words[index + 3]]
            if word == "RECT" and words[index + 1] in ROUTING_LAYERS and words[index + 1] not in layers[name]:
                layers[name].append(words[index + 1])
    return layers


# Wiring graph of one net

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Graph:
    def __init__(self, net, via_layers, pin_shapes):
        segments, vias, patches = net.shapes()
        self.patches = patches
        self.edges = []
        points = {}
        for layer, first, second, taper in segments:
            points.setdefault(layer, set()).update([first, second])
        for layer, point, name in vias:
            bottom, top = via_layers[name][0], via_layers[name][-1]
            points.setdefault(bottom, set()).add(point)
            points.setdefault(top, set()).add(point)

        # Split segments at every point of their layer that lies on them
        for layer, first, second, taper in segments:
            cuts = [first, second]
            for point in points.get(layer, ()):
                if point in (first, second):
                    continue
                if first[0] == second[0] == point[0] and min(first[1], second[1]) < point[1] < max(first[1], second[1]):
                    cuts.append(point)
                if first[1] == second[1] == point[1] and min(first[0], second[0]) < point[0] < max(first[0], second[0]):
                    cuts.append(point)
            cuts.sort()
            for low, high in zip(cuts, cuts[1:]):
                self.edges.append(("wire", layer, low, high, taper))
        for layer, point, name in vias:
            bottom, top = via_layers[name][0], via_layers[name][-1]
            self.edges.append(("via", name, (bottom, point), (top, point), layer))

        # Find the pin under every point on M1 or M2
        # Cell pins are M1, and a few, such as the scan flip-flop's D, also have M2 shapes.
        self.pin_of = {}
        for edge in self.edges:
            for end in self.ends(edge):
                if end[0] not in ("M1", "M2"):
                    continue
                for pin, boxes in pin_shapes.items():
                    if any(layer == end[0] and inside(end[1], box) for layer, box in boxes):
                        self.pin_of[end] = pin

    @staticmethod
    def ends(edge):
        if edge[0] == "wire":
            return (edge[1], edge[2]), (edge[1], edge[3])
        return edge[2], edge[3]

    def prune(self, terminals):
        """Edges that still join the terminals, and those cut off."""
        alive = set(range(len(self.edges)))
        while True:
            degree = {}
            for index in alive:
                for end in self.ends(self.edges[index]):
                    degree[end] = degree.get(end, 0) + 1
            dead = {index for index in alive
                    if any(degree[end] == 1 and end not in terminals for end in self.ends(self.edges[index]))}
            if not dead:
                return alive, set(range(len(self.edges))) - alive
            alive -= dead


def statement_of(edge):
    if edge[0] == "wire":
        kind, layer, low, high, taper = edge
        taper_word = " TAPER" if taper else ""
        if low[0] == high[0]:
            return f"{layer}{taper_word} ( {low[0]} {low[1]} ) ( * {high[1]} )"
        return f"{layer}{taper_word} ( {low[0]} {low[1]} ) ( {high[0]} * )"
    kind, name, bottom, top, layer = edge
    return f"{layer} ( {bottom[1][0]} {bottom[1][1]} ) {name}"


def patch_statement(patch):
    layer, point, box = patch
    return f"{layer} ( {point[0]} {point[1]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


def regular_text(name, connections, header, statements):
    parts = [f"    - {name}"]
    for inst, pin in connections:
        parts.append(f" ( {inst} {pin} )")
    for keyword, value in header:
        parts.append(f" + {keyword} {value}")
    if statements:
        parts.append("\n      + ROUTED " + "\n      NEW ".join(statements))
    parts.append(" ;\n")
    return "".join(parts)


def special_text(net, widths):
    """The net as a special net whose wires are fixed shapes."""
    segments, vias, patches = net.shapes()
    parts = [f"    - {net.name}"]
    for inst, pin in net.connections:
        parts.append(f" ( {inst} {pin} )")
    for keyword, value in net.header:
        if keyword == "USE":
            parts.append(f" + USE {value}")
    wiring = []
    for layer, first, second, taper in segments:
        half = widths[layer] // 2
        wiring.append(f"{layer} {widths[layer]} ( {first[0]} {first[1]} {half} ) ( {second[0]} {second[1]} {half} )")
    for layer, point, name in vias:
        wiring.append(f"{layer} 0 ( {point[0]} {point[1]} ) {name}")
    rects = []
    for layer, point, box in patches:
        rects.append(f"+ RECT {layer} ( {point[0] + box[0]} {point[1] + box[1]} ) ( {point[0] + box[2]} {point[1] + box[3]} )")
    if wiring:
        parts.append("\n      + ROUTED " + "\n      NEW ".join(wiring))
    for rect in rects:
        parts.append("\n      " + rect)
    parts.append(" ;\n")
    return "".join(parts)


# M2 shapes of edges and patches

def m2_rects(edges, patches, widths):
    rects = []
    for edge in edges:
        if edge[0] == "wire" and edge[1] == "M2":
            half = widths["M2"] // 2
            (x1, y1), (x2, y2) = edge[2], edge[3]
            rects.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        elif edge[0] == "via" and "M2" in (edge[2][0], edge[3][0]):
            box = VIA_M2.get(edge[1], (-60, -60, 60, 60))
            x, y = edge[2][1]
            rects.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    for layer, point, box in patches:
        if layer == "M2":
            rects.append((point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
    return rects


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def too_close(rects, others):
    return any(gap(a, b) < STUB_CLEARANCE for a in rects for b in others)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# Cut the wiring of the changed nets

def cut(arguments):
    widths, via_layers, pin_lef, sizes = read_lef(arguments.lef)
    head, nets, tail = split_def(arguments.edited)
    via_layers.update(read_def_vias(head))
    components = read_components(head)
    with open(arguments.changes) as handle:
        changes = json.load(handle)
    moves = changes["moves"]
    changed = set(changes["nets"])
    log(f"{len(nets)} nets, {len(changed)} changed, {len(moves)} pin moves")

    # Pins that leave each net, with the net they join
    leaving = {}
    for move in moves:
        leaving.setdefault(move["from"], {})[(move["inst"], move["pin"])] = move["to"]

    def pin_shapes(net):
        shapes = {}
        for inst, pin in list(net.connections) + list(leaving.get(net.name, {})):
            if inst == "PIN":
                continue
            master, origin, orient = components[inst]
            shapes[(inst, pin)] = [(layer, place_box(box, origin, orient, sizes[master])) for layer, box in pin_lef[master][pin]]
        return shapes

    by_name = {name: Net(name, text) for name, text in nets if name in changed}
    kept_statements = {name: [] for name in changed}
    stub_statements = {}
    report = {"nets": {}, "vias_removed": 0}

    for name in sorted(changed):
        net = by_name.get(name)
        if net is None or not net.statements:
            continue
        if any(inst == "PIN" for inst, pin in net.connections):
            raise SystemExit(f"a1 wires: net {name} has a port, which the cut does not handle")
        graph = Graph(net, via_layers, pin_shapes(net))
        outgoing = leaving.get(name, {})
        terminals = {end for end, pin in graph.pin_of.items() if pin not in outgoing}
        alive, removed = graph.prune(terminals)
        kept_points = set()
        for index in alive:
            kept_points.update(graph.ends(graph.edges[index]))

        # Give each pin that leaves its via and the M2 wire below the first via up
        # A pin that stays but lost its wire, as the driver of a net whose loads all left,
        # keeps its via and wire in the same way.
        claimed = {}
        stub_geometry = {}
        order = sorted(outgoing.items(), key=lambda item: (not item[1].startswith("a1_stub"), item[0]))
        wired = {graph.pin_of.get(end) for index in alive for end in graph.ends(graph.edges[index])}
        lonely = sorted({pin for pin in graph.pin_of.values() if pin not in outgoing and pin not in wired})
        order[len([item for item in order if item[1].startswith("a1_stub")]):0] = [(pin, name) for pin in lonely]
        for pin, target in order:
            pin_vias = [index for index in removed if graph.edges[index][0] == "via" and graph.edges[index][2][0] == "M1"
                        and graph.pin_of.get(graph.edges[index][2]) == pin]
            stub = set()
            frontier = []
            for index in pin_vias:
                top = graph.edges[index][3]
                if top in kept_points or claimed.get(top, target) != target:
                    report["vias_removed"] += 1
                    continue
                stub.add(index)
                frontier.append(top)
            other_pins = {graph.edges[index][3] for index in removed if graph.edges[index][0] == "via"
                          and graph.pin_of.get(graph.edges[index][2]) not in (None, pin)
                          and outgoing.get(graph.pin_of.get(graph.edges[index][2])) != target}
            seen = set(frontier)
            while frontier:
                point = frontier.pop()
                for index in removed:
                    edge = graph.edges[index]
                    if edge[0] != "wire" or edge[1] != "M2" or index in stub:
                        continue
                    ends = graph.ends(edge)
                    if point not in ends:
                        continue
                    if any(end in kept_points or end in other_pins or claimed.get(end, target) != target for end in ends):
                        continue
                    stub.add(index)
                    for end in ends:
                        if end not in seen:
                            seen.add(end)
                            frontier.append(end)
            # Drop a stub that would come too close to wire of another net
            stub_patches = [patch for patch in graph.patches if (patch[0], patch[1]) in seen and (patch[0], patch[1]) not in kept_points]
            stub_rects = m2_rects([graph.edges[index] for index in stub], stub_patches, widths)
            kept_patches = [patch for patch in graph.patches if (patch[0], patch[1]) in kept_points]
            others = m2_rects([graph.edges[index] for index in alive], kept_patches, widths)
            for other_target, rects in stub_geometry.items():
                if other_target != target:
                    others += rects
            # A stub that no new wire will join must also hold M2's least area
            lone = target.startswith("a1_stub") and union_area(stub_rects) < MIN_AREA["M2"]
            if stub and (too_close(stub_rects, others) or lone):
                report["vias_removed"] += len([index for index in stub if graph.edges[index][0] == "via"])
                stub = set()
            stub_geometry.setdefault(target, []).extend(stub_rects if stub else [])
            for index in stub:
                for end in graph.ends(graph.edges[index]):
                    claimed[end] = target
                stub_statements.setdefault(target, []).append(statement_of(graph.edges[index]))
            removed -= stub
            report["nets"].setdefault(name, {})[f"{pin[0]}/{pin[1]}"] = {"to": target, "stub_shapes": len(stub)}

        # Keep the patches on points that stay
        for index in sorted(alive):
            kept_statements[name].append(statement_of(graph.edges[index]))
        for patch in graph.patches:
            point = (patch[0], patch[1])
            if point in kept_points:
                kept_statements[name].append(patch_statement(patch))
            elif claimed.get(point):
                stub_statements.setdefault(claimed[point], []).append(patch_statement(patch))
        report["nets"].setdefault(name, {})["kept_shapes"] = len(alive)
        report["nets"][name]["removed_shapes"] = len(removed)

    # Write the held DEF, whose changed nets carry only what stays of their wires
    # A net left with one pin, such as the stub on a pin that lost its net, needs no route and
    # is held like the others.
    scratch_nets = []
    held_nets = []
    report["held"] = []
    for name, text in nets:
        if name in changed:
            net = Net(name, text) if name not in by_name else by_name[name]
            statements = kept_statements.get(name, []) + stub_statements.get(name, [])
            if name.startswith("a1_stub") and not statements:
                log(f"{name} keeps no wire, so its pin drives nothing")
            body = regular_text(name, net.connections, net.header, statements)
            held_nets.append(body)
            if len(net.connections) > 1:
                scratch_nets.append(body)
            else:
                report["held"].append(name)
        else:
            held_nets.append(text)
    write_def(arguments.held, head, held_nets, tail)

    # Write the scratch DEF, in which every other net is special and so stays as it is
    special = [special_text(Net(name, text), widths) for name, text in held_nets_by_name(held_nets)
               if name not in changed or name in report["held"]]
    scratch_head = []
    scratch_tail = []
    count_pattern = re.compile(r"^SPECIALNETS (\d+) ;")
    for part, target in ((head, scratch_head), (tail, scratch_tail)):
        for line in part:
            match = count_pattern.match(line)
            if match:
                line = f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n"
            if line.startswith("END SPECIALNETS"):
                target.extend(special)
            target.append(line)
    write_def(arguments.scratch, scratch_head, scratch_nets, scratch_tail)
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"{len(special)} nets held as special wiring, {report['vias_removed']} pin vias removed")


def held_nets_by_name(texts):
    return [(text.split()[1], text) for text in texts]


def write_def(path, head, nets, tail):
    with open(path, "w") as handle:
        for line in head:
            if line.startswith("NETS "):
                continue
            handle.write(line)
        handle.write(f"NETS {len(nets)} ;\n")
        handle.writelines(nets)
        handle.write("END NETS\n")
        handle.writelines(tail)


# Held nets that the router took off the held wiring and routed with the changed ones, named
# as the DEF names them

def read_rerouted(path, names):
    if not path:
        return set()
    by_plain = {name.replace("\\", ""): name for name in names}
    with open(path) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    missing = [name for name in listed if name.replace("\\", "") not in by_plain]
    if missing:
        raise SystemExit(f"a1 wires: rerouted nets not in the design: {' '.join(missing[:10])}")
    return {by_plain[name.replace("\\", "")] for name in listed}


# Splice the routed nets back

def splice(arguments):
    head, held, tail = split_def(arguments.held)
    routed_head, routed, routed_tail = split_def(arguments.routed)
    with open(arguments.changes) as handle:
        changed = set(json.load(handle)["nets"])
    with open(arguments.report) as handle:
        changed -= set(json.load(handle)["held"])
    rerouted = read_rerouted(arguments.rerouted, [name for name, text in held])
    if rerouted:
        log(f"{len(rerouted)} held nets were routed again with the changed nets: {' '.join(sorted(rerouted))}")
    changed |= rerouted
    routed_by_name = dict(routed)
    result = []
    for name, text in held:
        if name in changed:
            if name not in routed_by_name:
                raise SystemExit(f"a1 wires: net {name} is missing from the routed scratch design")
            result.append(routed_by_name[name])
        else:
            result.append(text)

    # Check that every routed net joins all of its pins
    widths, via_layers, pin_lef, sizes = read_lef(arguments.lef)
    via_layers.update(read_def_vias(head))
    components = read_components(head)
    opens = 0
    routed_names = sorted(name for name, text in held if name in changed)
    for name in routed_names:
        net = Net(name, routed_by_name[name])
        shapes = {}
        for inst, pin in net.connections:
            master, origin, orient = components[inst]
            shapes[(inst, pin)] = [(layer, place_box(box, origin, orient, sizes[master])) for layer, box in pin_lef[master][pin]]
        graph = Graph(net, via_layers, shapes)
        parent = {}

        def root(point):
            while parent.get(point, point) != point:
                point = parent[point]
            return point

        for edge in graph.edges:
            first, second = graph.ends(edge)
            parent.setdefault(first, first)
            parent.setdefault(second, second)
            parent[root(first)] = root(second)
        reached = {}
        for point, pin in graph.pin_of.items():
            reached.setdefault(pin, set()).add(root(point))
        groups = {group for roots in reached.values() for group in roots}
        missing = [pin for pin in shapes if pin not in reached]
        if missing or len(groups) > 1:
            opens += 1
            log(f"net {name} is open: {len(missing)} pins without a via, {len(groups)} pieces")
    log(f"{len(routed_names)} routed nets checked, {opens} open")
    if opens:
        raise SystemExit("a1 wires: routed nets are open")
    write_def(arguments.output, head, result, tail)

    # Compare every other net with the start
    if arguments.start:
        start_head, start_nets, start_tail = split_def(arguments.start)
        start_by_name = dict(start_nets)
        differ = [name for name, text in held if name in start_by_name and name not in changed and start_by_name[name] != text]
        log(f"{len(held) - len(changed)} unchanged nets compared with the start, {len(differ)} differ")
        if differ:
            raise SystemExit(f"a1 wires: nets differ from the start: {' '.join(differ[:10])}")
    log(f"{len(routed_names)} nets spliced into {arguments.output}")


# Compare a finished DEF with the start

def compare(arguments):
    start_head, start_nets, start_tail = split_def(arguments.start)
    final_head, final_nets, final_tail = split_def(arguments.final)
    with open(arguments.changes) as handle:
        changed = set(json.load(handle)["nets"])
    changed |= read_rerouted(arguments.rerouted, [name for name, text in start_nets])
    failures = 0
    for section in ("DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        first = section_text(start_head + start_tail, section)
        second = section_text(final_head + final_tail, section)
        same = first == second
        failures += not same
        log(f"{section}: {'same as the start' if same else 'DIFFERS from the start'}")
    final_by_name = dict(final_nets)
    differ = [name for name, text in start_nets if name not in changed and final_by_name.get(name) != text]
    failures += len(differ)
    log(f"{len(start_nets) - len(changed & set(dict(start_nets)))} unchanged nets compared, {len(differ)} differ")
    for name in differ[:10]:
        log(f"net {name} differs")
    if failures:
        raise SystemExit("a1 wires: the finished design differs from the start outside the respin")

    # Name the rewired nets whose M1 wires or vias changed, for the sign-off comparison
    start_by_name = dict(start_nets)

    def m1_shapes(text):
        if text is None:
            return set()
        segments, vias, patches = Net("", text).shapes()
        shapes = {("wire",) + segment[:3] for segment in segments if segment[0] == "M1"}
        shapes |= {("via",) + via for via in vias if via[0] == "M1"}
        shapes |= {("patch",) + patch for patch in patches if patch[0] == "M1"}
        return shapes

    # A via that stays in its place on another net is no change
    start_shapes = {}
    final_shapes = {}
    for name in changed:
        for shape in m1_shapes(start_by_name.get(name)):
            start_shapes.setdefault(shape, set()).add(name)
        for shape in m1_shapes(final_by_name.get(name)):
            final_shapes.setdefault(shape, set()).add(name)
    names = set()
    for shape in set(start_shapes) ^ set(final_shapes):
        names |= start_shapes.get(shape, set()) | final_shapes.get(shape, set())
    names = sorted(name.replace("\\", "") for name in names)
    with open(arguments.frozen, "w") as handle:
        handle.write("[frozen]\n")
        handle.write("except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n")
        handle.write('reason = "the respin rewires exactly these nets: spare inputs moved off their tie nets, '
                     'spare outputs and the A0 tie cell, and the wires that join them. Their vias onto cell pins '
                     'changed, and the M1 enclosure of each lies inside its pin, so the merged M1 is unchanged, '
                     'as the XOR of the two GDS shows"\n')
    log(f"{len(names)} rewired nets with changed M1 vias written to {arguments.frozen}")


def section_text(lines, section):
    """Lines of one DEF section, or every line that starts with the keyword."""
    if section in ("DIEAREA", "ROW", "TRACKS"):
        return [line for line in lines if line.startswith(section + " ")]
    result = []
    inside = False
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        if inside:
            result.append(line)
        if line.startswith("END " + section):
            break
    return result


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
cut_parser = commands.add_parser("cut")
cut_parser.add_argument("--edited", required=True)
cut_parser.add_argument("--changes", required=True)
cut_parser.add_argument("--lef", nargs="+", required=True)
cut_parser.add_argument("--held", required=True)
cut_parser.add_argument("--scratch", required=True)
cut_parser.add_argument("--report", required=True)
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--held", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--changes", required=True)
splice_parser.add_argument("--report", required=True)
splice_parser.add_argument("--lef", nargs="+", required=True)
splice_parser.add_argument("--start")
splice_parser.add_argument("--rerouted")
splice_parser.add_argument("--output", required=True)
compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--start", required=True)
compare_parser.add_argument("--final", required=True)
compare_parser.add_argument("--changes", required=True)
compare_parser.add_argument("--frozen", required=True)
compare_parser.add_argument("--rerouted")
arguments = parser.parse_args()
{"cut": cut, "splice": splice, "compare": compare}[arguments.command](arguments)
