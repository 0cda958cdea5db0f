# Antenna figures of a block's signal pins, written into its abstract LEF
#
# Run by openroad -python from the views stages (flow/abstract.tcl, flow/views_corner.tcl):
#   DB=<routed database> LEF_IN=<abstract> LEF_OUT=<annotated abstract> BLOCK_LEFS=<LEFs of the
#   blocks placed in it> [REPORT=<table>]
#
# For each signal pin the block's net inside the block gives, as LEF's model for a hierarchical
# block sets them out:
#   ANTENNAPARTIALMETALAREA a LAYER m  the net's metal area on routing layer m inside the block
#                                      (wires, via landings, the pin's own shapes and the cells'
#                                      pin shapes, overlaps counted once), plus the partial areas
#                                      that the pins of blocks on the net (memories, partitions)
#                                      state for m
#   ANTENNAPARTIALCUTAREA a LAYER c    the net's cut area on cut layer c, plus the same of blocks
#   ANTENNADIFFAREA d LAYER m          diffusion (drivers and diodes) joined to the pin through
#                                      routing layers at or below m
#   ANTENNAGATEAREA g LAYER m          gate area of input pins joined to the pin through routing
#                                      layers at or below m (after ANTENNAMODEL OXIDE1)
#   ANTENNAMAXAREACAR r LAYER p        the largest cumulative ratio, in the stricter reading of the
#                                      kit's deck, of a gate's pieces inside the block on the layers
#                                      below the one at which the block joins the gate to the pin,
#                                      stated on the pin's layer p; the level above adds its own ratios
#                                      from the join on (MODE=ratios reads it back)
# A diffusion or gate value is written for the pin's lowest layer and every routing layer above it
# at which the joined area is not zero, so that each value holds for the layer named, as the kit's
# memory abstracts write theirs. A cell pin's own figures are read from its LEF: a value with a
# layer holds from that layer up, one without a layer on every layer. A pin is joined at a layer
# when it is in one piece with the block's pin through shapes on that layer and the layers below
# (a cut joins the two metals beside it from the upper one's level).
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"lef_antennas: {message}", file=sys.stderr)
    sys.exit(1)


mode = os.environ.get("MODE", "lef")
db_path = os.environ.get("DB")
lef_in = os.environ.get("LEF_IN")
lef_out = os.environ.get("LEF_OUT")
report = os.environ.get("REPORT")
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
if mode == "lef":
    if not (db_path and lef_in and lef_out):
        fail("DB, LEF_IN and LEF_OUT must be set")
elif mode in ("diodes", "ratios"):
    if not (db_path and report):
        fail("DB and REPORT must be set")
else:
    fail(f"unknown MODE {mode}")
for path in (db_path, lef_in):
    if path and not os.path.isfile(path):
        fail(f"no file {path}")

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
db_tech = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()

routing = sorted((l for l in db_tech.getLayers() if l.getType() == "ROUTING"),
                 key=lambda l: l.getRoutingLevel())
level_of = {l.getName(): l.getRoutingLevel() for l in routing}
if not routing:
    fail("the database has no routing layers")
layer_obj = {l.getName(): l for l in db_tech.getLayers()}


def layer_level(layer):
    """Routing level at which a shape on this layer takes part: a cut's is its upper metal's."""
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    if layer.getType() == "CUT":
        upper = layer.getUpperLayer()
        if upper is None:
            fail(f"cut layer {layer.getName()} has no upper layer")
        return upper.getRoutingLevel()
    return None


def entries(pairs):
    """(value, layer or None) pairs of an odb antenna list."""
    out = []
    for value, layer in pairs or []:
        out.append((float(value), layer.getName() if layer is not None else None))
    return out


def value_at(pairs, level):
    """A cell pin's figure on a routing level: the entry of the highest layer at or below it, or the
    one without a layer."""
    best = None
    best_level = -1
    anywhere = None
    for value, name in pairs:
        if name is None:
            anywhere = value
            continue
        if name not in level_of:
            continue
        if level_of[name] <= level and level_of[name] >= best_level:
            best, best_level = value, level_of[name]
    if best is not None:
        return best
    return anywhere if anywhere is not None else 0.0


# The partial areas of blocks' pins, from their LEFs (odb's Python interface does not return them), and
# the gates' cumulative ratio inside the block that this script writes into the project's own abstracts
# (ANTENNAMAXAREACAR, below). The kit's memory abstracts state ANTENNAMAXAREACAR too, with the pin's own
# partial metal in it, which the count adds already, so it is read only from abstracts outside the kit.
partial = {}
maxcar = {}
read_macros = set()
kit_root = os.path.realpath(os.environ.get("PDK_ROOT", "/nonexistent"))
for path in block_lefs:
    if not os.path.isfile(path):
        fail(f"no file {path}")
    own = not os.path.realpath(path).startswith(kit_root + os.sep)
    macro = pin = None
    with open(path) as f:
        for line in f:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                read_macros.add(macro)
            elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif pin is not None and words and words[0] in ("ANTENNAPARTIALMETALAREA",
                                                           "ANTENNAPARTIALCUTAREA"):
                if len(words) != 4 or words[2] != "LAYER":
                    fail(f"{path}: unread line: {line.strip()}")
                kind = "metal" if words[0] == "ANTENNAPARTIALMETALAREA" else "cut"
                partial.setdefault((macro, pin), {"metal": [], "cut": []})[kind].append(
                    (float(words[1]), words[3]))
            elif pin is not None and own and words and words[0] == "ANTENNAMAXAREACAR":
                if len(words) != 4 or words[2] != "LAYER":
                    fail(f"{path}: unread line: {line.strip()}")
                maxcar.setdefault((macro, pin), []).append((float(words[1]), words[3]))


def pin_figures(mterm):
    gate = []
    if mterm.hasDefaultAntennaModel():
        gate = entries(mterm.getDefaultAntennaModel().getGateArea())
    master = mterm.getMaster()
    is_block = master.isBlock()
    if is_block and master.getName() not in read_macros:
        fail(f"no LEF in BLOCK_LEFS gives the antenna figures of block {master.getName()}")
    areas = partial.get((master.getName(), mterm.getName()), {"metal": [], "cut": []})
    return {
        "gate": gate if mterm.getIoType() == "INPUT" else [],
        "diff": entries(mterm.getDiffArea()),
        "metal": areas["metal"] if is_block else [],
        "cut": areas["cut"] if is_block else [],
        "block": is_block,
        "maxcar": maxcar.get((master.getName(), mterm.getName()), []) if is_block else [],
    }


def union_area(rects):
    """Area of a union of rectangles (x0, y0, x1, y1) in square database units."""
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 and r[2] >= x1)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


# Orientation of an instance, as odb applies it before the offset to its origin
ORIENT = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def placed(inst, box):
    """A master's box where the instance puts it."""
    orient = inst.getOrient()
    if orient not in ORIENT:
        fail(f"instance {inst.getName()}: unknown orientation {orient}")
    ox, oy = inst.getOrigin()
    x0, y0 = ORIENT[orient](box.xMin(), box.yMin())
    x1, y1 = ORIENT[orient](box.xMax(), box.yMax())
    return (min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_shapes(net):
    """The net's routed shapes as (layer, rect, kind), kind "segment" for a wire and "via" for a via's
    boxes."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.x(), item.point.y()
                for box in via.getBoxes():
                    r = rect_of(box)
                    shapes.append((box.getTechLayer(), (r[0] + x, r[1] + y, r[2] + x, r[3] + y), "via"))
            else:
                shapes.append((shape.getTechLayer(), rect_of(shape.getBox()), "segment"))
    return shapes


def net_graph(net, bterm=None):
    """The shapes of a net as nodes (level, layer name, rect, owner), where owner is None for a wire
    segment, "via" for a via's box, "pin" for the block pin's shapes or the iterm whose pin the shape is,
    and the pairs of nodes that touch: on one layer, a cut with the metals that it lands on, and the
    shapes of one pin."""
    nodes = []
    for layer, rect, kind in net_shapes(net):
        level = layer_level(layer)
        if level is not None:
            nodes.append((level, layer.getName(), rect, None if kind == "segment" else "via"))
    if bterm is not None:
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                nodes.append((layer_level(layer), layer.getName(), rect_of(box), "pin"))
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                nodes.append((layer_level(layer), layer.getName(), placed(iterm.getInst(), box),
                              iterm))

    by_layer = {}
    by_owner = {}
    for index, node in enumerate(nodes):
        by_layer.setdefault(node[1], []).append(index)
        if node[3] not in (None, "via"):
            by_owner.setdefault(node[3], []).append(index)
    edges = []
    for name, members in by_layer.items():
        for i, a in enumerate(members):
            for b in members[i + 1:]:
                if touch(nodes[a][2], nodes[b][2]):
                    edges.append((a, b))
        layer = layer_obj[name]
        if layer.getType() == "CUT":
            for side in (layer.getLowerLayer(), layer.getUpperLayer()):
                for a in members:
                    for b in by_layer.get(side.getName(), []):
                        if touch(nodes[a][2], nodes[b][2]):
                            edges.append((a, b))
    for members in by_owner.values():
        edges.extend((members[0], b) for b in members[1:])
    return nodes, edges


def components(nodes, edges, level):
    """Union-find roots of the nodes through shapes at or below a routing level."""
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for a, b in edges:
        if nodes[a][0] <= level and nodes[b][0] <= level:
            parent[find(a)] = find(b)
    return [find(i) for i in range(len(nodes))]


def annotate(bterm):
    net = bterm.getNet()
    if net is None:
        return None
    nodes, edges = net_graph(net, bterm)
    pin_levels = [n[0] for n in nodes if n[3] == "pin"]
    if not pin_levels:
        fail(f"pin {bterm.getName()} has no shapes")
    figures = {iterm: pin_figures(iterm.getMTerm()) for iterm in net.getITerms()}

    # Joined gate and diffusion area by level
    joined_gate = {}
    joined_diff = {}
    unjoined = set(figures)
    for layer in routing:
        level = layer.getRoutingLevel()
        root = components(nodes, edges, level)
        roots = {root[i] for i, n in enumerate(nodes) if n[3] == "pin" and n[0] <= level}
        members = {n[3] for i, n in enumerate(nodes)
                   if n[3] not in (None, "via", "pin") and n[0] <= level and root[i] in roots}
        joined_gate[layer.getName()] = sum(value_at(figures[t]["gate"], level) for t in members)
        joined_diff[layer.getName()] = sum(value_at(figures[t]["diff"], level) for t in members)
        unjoined -= members
    if unjoined:
        names = ", ".join(sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in unjoined))
        fail(f"pin {bterm.getName()}: net {net.getName()} does not join {names}")

    # Partial areas by layer
    metal = {}
    cut = {}
    for level, name, rect, owner in nodes:
        if owner in (None, "via", "pin") or not figures[owner]["block"]:
            target = metal if layer_obj[name].getType() == "ROUTING" else cut
            target.setdefault(name, []).append(rect)
    metal_area = {name: union_area(rects) / dbu / dbu for name, rects in metal.items()}
    cut_area = {name: union_area(rects) / dbu / dbu for name, rects in cut.items()}
    for iterm, fig in figures.items():
        if fig["block"]:
            for value, name in fig["metal"]:
                metal_area[name] = metal_area.get(name, 0.0) + value
            for value, name in fig["cut"]:
                cut_area[name] = cut_area.get(name, 0.0) + value
    # Each gate's cumulative ratio inside the block below the layer at which the block joins it to the
    # pin: the level above adds its own from that layer on
    gates = [t for t, f in figures.items() if f["gate"]]
    ratios, joined = net_gate_ratios(net, bterm, figures, gates)
    inside = max((sum(r for level, r in ratios[g].items() if level < joined[g]) for g in gates
                  if joined[g] is not None), default=0.0)
    lowest = min(pin_levels)
    return {
        "maxcar": inside,
        "pin_layer": next(l.getName() for l in routing if l.getRoutingLevel() == lowest),
        "net": net.getName(),
        "metal": metal_area,
        "cut": cut_area,
        "gate": [(joined_gate[l.getName()], l.getName()) for l in routing
                 if l.getRoutingLevel() >= lowest and joined_gate[l.getName()] > 0],
        "diff": [(joined_diff[l.getName()], l.getName()) for l in routing
                 if l.getRoutingLevel() >= lowest and joined_diff[l.getName()] > 0],
        "gates": sum(1 for t, f in figures.items() if f["gate"]),
    }


def order(names):
    rank = {l.getName(): l.getNumber() for l in db_tech.getLayers()}
    return sorted(names, key=lambda n: rank[n])


def statements(fig):
    lines = []
    for name in order(fig["metal"]):
        if fig["metal"][name] > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {fig['metal'][name]:.4f} LAYER {name} ;")
    for name in order(fig["cut"]):
        if fig["cut"][name] > 0:
            lines.append(f"    ANTENNAPARTIALCUTAREA {fig['cut'][name]:.4f} LAYER {name} ;")
    for value, name in fig["diff"]:
        lines.append(f"    ANTENNADIFFAREA {value:.4f} LAYER {name} ;")
    if fig["gate"]:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        for value, name in fig["gate"]:
            lines.append(f"      ANTENNAGATEAREA {value:.4f} LAYER {name} ;")
        if fig["maxcar"] > 0:
            lines.append(f"      ANTENNAMAXAREACAR {fig['maxcar']:.4f} LAYER {fig['pin_layer']} ;")
    return lines


def diode_joins():
    """Each antenna diode's join to the gates on its net: the lowest routing layer through which it is in
    one piece with a gate, against the lowest layer of the net's wires at that gate."""
    name_of = {l.getRoutingLevel(): l.getName() for l in routing}
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if "ANTENNACELL" not in str(master.getType()):
            continue
        iterms = [t for t in inst.getITerms() if t.getNet() is not None and t.getSigType() == "SIGNAL"]
        if len(iterms) != 1:
            fail(f"diode {inst.getName()} has {len(iterms)} signal nets")
        diode = iterms[0]
        net = diode.getNet()
        nodes, edges = net_graph(net)
        gates = [t for t in net.getITerms() if pin_figures(t.getMTerm())["gate"]]
        roots = {l: components(nodes, edges, l) for l in sorted(name_of)}
        best = None
        for gate in gates:
            join = next((l for l in sorted(name_of)
                         if {roots[l][i] for i, n in enumerate(nodes) if n[3] == diode}
                         & {roots[l][i] for i, n in enumerate(nodes) if n[3] == gate}), None)
            wired = next((l for l in sorted(name_of)
                          if {roots[l][i] for i, n in enumerate(nodes) if n[3] is None}
                          & {roots[l][i] for i, n in enumerate(nodes) if n[3] == gate}), None)
            if join is None or wired is None:
                continue
            gx, gy = gate.getInst().getLocation()
            dx, dy = inst.getLocation()
            distance = (abs(gx - dx) + abs(gy - dy)) / dbu
            key = (join - wired, distance)
            if best is None or key < best[0]:
                best = (key, gate, join, wired, distance)
        if best is None:
            rows.append((inst.getName(), net.getName(), "-", "-", "-", "-", "no gate joined"))
            continue
        _, gate, join, wired, distance = best
        verdict = "at the gate's lowest metal" if join <= wired else "above the gate's lowest metal"
        rows.append((inst.getName(), net.getName(),
                     f"{gate.getInst().getName()}/{gate.getMTerm().getName()}",
                     name_of[join], name_of[wired], f"{distance:.1f}", verdict))
    with open(report, "w") as f:
        f.write("# Generated by flow/lef_antennas.py (MODE=diodes): each antenna diode, the gate that it "
                "joins lowest, the layer of that join and the lowest layer through which a wire segment joins the gate\n")
        f.write("diode\tnet\tgate\tjoin_layer\tgate_lowest_layer\tdistance_um\tverdict\n")
        for row in rows:
            f.write("\t".join(row) + "\n")
    low = sum(1 for r in rows if r[6] == "at the gate's lowest metal")
    high = sum(1 for r in rows if r[6] == "above the gate's lowest metal")
    loose = len(rows) - low - high
    print(f"lef_antennas: {len(rows)} diodes: {low} join a gate at its net's lowest metal there, "
          f"{high} above it, {loose} join no gate; listed in {report}")


def net_gate_ratios(net, bterm, figures, gates):
    """The ratio of each gate's piece of the net on each routing level, in the kit's deck's stricter
    reading: the layer's metal in the gate's piece through that layer and the layers below, over the gate
    area in that piece, or nothing where more than 0.16 um2 of diffusion is joined to the piece. Returns
    the ratios by gate and level, and the level at which each gate's piece first holds the block pin
    (bterm), if it is given. A gate of a block pin whose abstract states the ratio inside the block
    (ANTENNAMAXAREACAR) stands inside the block below the layer at which the block joins it to the pin,
    so the piece outside does not count for it there."""
    levels = sorted(l.getRoutingLevel() for l in routing)
    name_of = {l.getRoutingLevel(): l.getName() for l in routing}
    nodes, edges = net_graph(net, bterm)
    inside = {g: min(level_of[n] for _, n in figures[g]["gate"] if n in level_of)
              for g in gates if figures[g]["maxcar"] and any(n in level_of for _, n in figures[g]["gate"])}
    ratios = {g: {} for g in gates}
    joined = {g: None for g in gates}
    for level in levels:
        layer = name_of[level]
        root = components(nodes, edges, level)
        pieces = {}
        for i, node in enumerate(nodes):
            if node[0] <= level:
                pieces.setdefault(root[i], []).append(i)
        for members in pieces.values():
            owners = {nodes[i][3] for i in members if nodes[i][3] not in (None, "via", "pin")}
            piece_gates = [g for g in gates if g in owners]
            if not piece_gates:
                continue
            if any(nodes[i][3] == "pin" for i in members):
                for g in piece_gates:
                    if joined[g] is None:
                        joined[g] = level
            gate_area = sum(value_at(figures[t]["gate"], level) for t in owners)
            if gate_area <= 0:
                continue
            diff = sum(value_at(figures[t]["diff"], level) for t in owners)
            if diff > 0.16:
                continue
            rects = [nodes[i][2] for i in members if nodes[i][1] == layer
                     and (nodes[i][3] in (None, "via", "pin") or not figures[nodes[i][3]]["block"])]
            area = union_area(rects) / dbu / dbu if rects else 0.0
            for t in owners:
                if figures[t]["block"]:
                    area += sum(v for v, n in figures[t]["metal"] if n == layer)
            ratio = area / gate_area
            for g in piece_gates:
                if level >= inside.get(g, 0):
                    ratios[g][level] = ratio
    # The ratio inside the block counts once, at the layer where the block joins its gates to the pin
    for g, join in inside.items():
        ratios[g][join] = ratios[g].get(join, 0.0) + max(v for v, _ in figures[g]["maxcar"])
    return ratios, joined


def gate_ratios(threshold):
    """Each gate's cumulative antenna ratio in the kit's deck's stricter reading (net_gate_ratios),
    summed over the layers up to each. Lists the gates whose ratio reaches the threshold."""
    levels = sorted(l.getRoutingLevel() for l in routing)
    name_of = {l.getRoutingLevel(): l.getName() for l in routing}
    rows = []
    gates_seen = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        iterms = list(net.getITerms())
        figures = {t: pin_figures(t.getMTerm()) for t in iterms}
        gates = [t for t in iterms if figures[t]["gate"]]
        if not gates:
            continue
        gates_seen += len(gates)
        bterm = next(iter(net.getBTerms()), None)
        ratios, _ = net_gate_ratios(net, bterm, figures, gates)
        for g in gates:
            cumulative = 0.0
            worst = (0.0, None)
            for level in levels:
                cumulative += ratios[g].get(level, 0.0)
                if cumulative > worst[0]:
                    worst = (cumulative, name_of[level])
            ratio, layer = worst
            if ratio >= threshold:
                rows.append((g.getInst().getName(), g.getMTerm().getName(), net.getName(), layer,
                             f"{ratio:.2f}"))
    rows.sort(key=lambda r: -float(r[4]))
    with open(report, "w") as f:
        f.write("# Generated by flow/lef_antennas.py (MODE=ratios): gates whose cumulative antenna ratio "
                f"in the stricter reading reaches {threshold:g}\n")
        f.write("instance\tpin\tnet\tlayer\tratio\n")
        for row in rows:
            f.write("\t".join(row) + "\n")
    print(f"lef_antennas: {gates_seen} gates, {len(rows)} at a ratio of {threshold:g} or more; "
          f"listed in {report}")


if mode == "diodes":
    diode_joins()
    sys.exit(0)
if mode == "ratios":
    gate_ratios(float(os.environ.get("THRESHOLD", "180")))
    sys.exit(0)

figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    fig = annotate(bterm)
    if fig is not None:
        figures[bterm.getName()] = fig

# Insert the statements after each pin's DIRECTION and USE lines
with open(lef_in) as f:
    text = f.read().split("\n")
out = []
pin = None
written = set()
for line in text:
    words = line.split()
    if len(words) == 2 and words[0] == "PIN":
        pin = words[1]
    elif words and words[0] == "PORT" and pin is not None:
        if pin in figures and pin not in written:
            out.extend(statements(figures[pin]))
            written.add(pin)
    elif len(words) == 2 and words[0] == "END" and words[1] == pin:
        pin = None
    out.append(line)
missing = sorted(set(figures) - written)
if missing:
    fail(f"{len(missing)} pins of the database are not in {lef_in}: {', '.join(missing[:5])}")
with open(lef_out, "w") as f:
    f.write("\n".join(out))

if report:
    with open(report, "w") as f:
        f.write("# Generated by flow/lef_antennas.py: antenna figures of each signal pin (um2)\n")
        f.write("pin\tnet\tgates\tgate_area\tdiff_area\tmetal_area\tcut_area\n")
        for name in sorted(figures):
            fig = figures[name]
            gate = max((v for v, _ in fig["gate"]), default=0.0)
            diff = max((v for v, _ in fig["diff"]), default=0.0)
            f.write(f"{name}\t{fig['net']}\t{fig['gates']}\t{gate:.4f}\t{diff:.4f}\t"
                    f"{sum(fig['metal'].values()):.4f}\t{sum(fig['cut'].values()):.4f}\n")
with_gate = sum(1 for f in figures.values() if f["gate"])
with_diff = sum(1 for f in figures.values() if f["diff"])
print(f"lef_antennas: {len(figures)} signal pins annotated, {with_gate} with gate area, "
      f"{with_diff} with diffusion area, written to {lef_out}")
