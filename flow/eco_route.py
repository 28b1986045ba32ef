"""Routes only the nets that an ECO changed, and holds every other wire.

    openroad -python -no_splash -exit flow/eco_route.py IN.odb NETS.txt OUT.odb WORK

IN.odb is a routed database after the ECO's edits, in which the nets named
in NETS.txt (one a line) have lost their wires. The detailed router, started
on a routed block, re-derives pin access for every cell and works over the
whole block, ripping up and rerouting neighbours of the changed nets
(run "Release 1.2"). Here it sees only the changed nets: in a scratch
database read from IN.odb's DEF, every other net becomes a special net whose
routed shapes (wires, via metal and cuts) are special wires, which the
router takes as fixed shapes and never reroutes. Global and detailed
routing then work on the changed nets alone, and their new wires are copied
shape for shape into IN.odb, which is written as OUT.odb. Every other net's
wiring in OUT.odb is IN.odb's, untouched.

The router keeps no corner-to-corner spacing between its new wires and the
held special wiring (runs "Release 1.2 and 1.2.1"). So the router's own
check (flow/eco_drc.tcl) runs on OUT.odb, where all nets are regular wires,
around the rerouted nets. A marker between a rerouted net and a small held
signal net (RELEASE_PINS pins at most) whose wire lies wholly at or below
the top layer releases that neighbour:
it loses its wire and is routed with the changed nets, so that the router
keeps its spacing to it. Any other marker becomes a routing blockage. The
routing then starts again from the patched DEF in a new process (a started
router does not see blockages added later), at most CHECK_ROUNDS times. A
marker left after that fails the step.

The flow's settings come from the environment (vars.sh): TECH_LEF, SC_LEF,
ADDITIONAL_LEFS, FASTROUTE_TCL, MIN_ROUTING_LAYER and the router's options.
DMAP_ECO_TOP_LAYER (optional) keeps the new wires at or below a layer, so
that the layers above are not changed at all.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import wire_boxes  # noqa: E402

THREADS = int(os.environ.get("NUM_CORES", "8"))
PATCH_OPCODE = 14  # a rectangle in a wire's code (the database's WOP_RECT)
HERE = os.path.dirname(os.path.abspath(__file__))
# rounds of check and reroute after the first route; two grids for the check
CHECK_ROUNDS = 8
CHECK_STEPS = (1.871, 2.43)
CHECK_MARGIN = 1000  # database units around each rerouted net's wire
BLOCK_GROW = 5  # database units around a marker for its routing blockage
# a held neighbour is released only if it is this small (pins), so that a
# long or wide net is not pulled into the routing with its own neighbours
RELEASE_PINS = 6
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def log(message):
    print(f"[eco_route] {message}", flush=True)


def held_net(net, changed):
    return (net.getName() not in changed and not net.isSpecial()
            and net.getSigType() not in ("POWER", "GROUND"))


def hold_wires(block, changed):
    """Every routed net but the changed ones becomes special, its shapes special wires."""
    nets = shapes = 0
    for net in block.getNets():
        if not held_net(net, changed):
            continue
        wire = net.getWire()
        if wire is None:
            net.setSpecial()
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, x0, y0, x1, y1 in wire_boxes(wire):
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        nets += 1
    return nets, shapes


def copy_wire(source_net, target_net, target_block):
    """Decodes a wire of the scratch database and encodes it on the target's net."""
    tech = target_block.getTech()
    source_wire = source_net.getWire()
    # The decoder cannot hand a patch rectangle to Python, so those are read
    # from the wire's own code: a patch opcode carries its first offset and
    # three operands carry the others.
    patches = [index for index in range(source_wire.length())
               if source_wire.getOpcode(index) & 0x1F == PATCH_OPCODE]
    patches.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer(source_layer):
        return tech.findLayer(source_layer.getName())

    def block_via(source_via):
        via = target_block.findVia(source_via.getName())
        if via is None:
            raise RuntimeError(f"via {source_via.getName()} of the new routing is not in the database")
        return via

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                 decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            index = patches.pop()
            encoder.addRect(*(source_wire.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            source = decoder.getITerm()
            inst = target_block.findInst(source.getInst().getName())
            encoder.addITerm(inst.findITerm(source.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"{source_net.getName()}: wire opcode {opcode} is not copied")
    encoder.end()


def wire_shapes(net):
    """The boxes of a net's wire, sorted, for comparing two copies."""
    if net.getWire() is None:
        return []
    return sorted((layer.getName(), *box) for layer, *box in wire_boxes(net.getWire()))


def copy_vias(source_block, target_block):
    """Vias that the router generated, into the target block by name."""
    added = 0
    for via in source_block.getVias():
        if target_block.findVia(via.getName()) is not None:
            continue
        copy = odb.dbVia_create(target_block, via.getName())
        for part in via.getBoxes():
            odb.dbBox_create(copy, part.getTechLayer(), part.xMin(), part.yMin(), part.xMax(), part.yMax())
        added += 1
    return added


def net_boxes(block, names):
    """A box around each named net's wire, grown by CHECK_MARGIN, overlapping boxes merged."""
    boxes = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        shapes = list(wire_boxes(net.getWire()))
        boxes.append([min(b[1] for b in shapes) - CHECK_MARGIN, min(b[2] for b in shapes) - CHECK_MARGIN,
                      max(b[3] for b in shapes) + CHECK_MARGIN, max(b[4] for b in shapes) + CHECK_MARGIN])
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return boxes


def releasable(net, top_number, pins=RELEASE_PINS):
    """A routed signal net of at most this many pins whose wire lies wholly at or below the top layer."""
    return (net.getWire() is not None and net.getSigType() not in ("CLOCK", "POWER", "GROUND")
            and len(net.getITerms()) + len(net.getBTerms()) <= pins
            and all(shape[0].getNumber() <= top_number for shape in wire_boxes(net.getWire())))


def restart(in_path, nets_path, out_path, work):
    """Goes on in a new process, which gets back every byte of this one's memory."""
    sys.stdout.flush()
    sys.stderr.flush()
    executable = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    os.execv(executable, [executable, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                          in_path, nets_path, out_path, work])


def next_round(round_index, in_path, nets_path, out_path, work):
    """Starts the next round afresh from the patched DEF."""
    os.environ["DMAP_ECO_ROUND"] = str(round_index + 1)
    restart(in_path, nets_path, out_path, work)


def read_markers(path, dbu):
    """Markers of a check_drc report: (type, layer, nets, box in database units)."""
    text = open(path).read()
    markers = set()
    for kind, sources, x0, y0, x1, y1, layer in MARKER.findall(text):
        # names as the database has them (a bit of a flattened bus keeps
        # its escaped brackets)
        nets = frozenset(source[4:] for source in sources.split() if source.startswith("net:"))
        markers.add((kind, layer, nets, tuple(round(float(v) * dbu) for v in (x0, y0, x1, y1))))
    parsed = len(MARKER.findall(text))
    if parsed != text.count("violation type:"):
        raise SystemExit(f"[eco_route] FAIL {path}: {text.count('violation type:')} markers, {parsed} parsed")
    return markers


def check_rerouted(db_path, block, names, work, label):
    """The router's check around the rerouted nets on the whole database (flow/eco_drc.tcl):
    markers that touch a rerouted net and that both grids give."""
    dbu = block.getDbUnitsPerMicron()
    boxes = net_boxes(block, names)
    box_file = os.path.join(work, f"eco_drc_{label}.boxes")
    with open(box_file, "w") as handle:
        for box in boxes:
            handle.write(" ".join(str(v) for v in box) + "\n")
    prefix = os.path.join(work, f"eco_drc_{label}")
    env = dict(os.environ, DMAP_DRC_DB=db_path, DMAP_DRC_BOXES=box_file, DMAP_DRC_OUT=prefix,
               DMAP_DRC_STEPS=" ".join(str(step) for step in CHECK_STEPS))
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-exit",
               "-threads", str(THREADS), os.path.join(HERE, "eco_drc.tcl")]
    with open(prefix + ".log", "w") as log_file:
        result = subprocess.run(command, env=env, stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "ECO DRC FINISHED" not in open(prefix + ".log").read():
        raise SystemExit(f"[eco_route] FAIL the design-rule check did not finish, see {prefix}.log")
    runs = [read_markers(f"{prefix}_{step}.rpt", dbu) for step in CHECK_STEPS]
    names = set(names)
    touching = [{m for m in run if m[2] & names} for run in runs]
    confirmed = touching[0] & touching[1]
    log(f"check {label}: {len(boxes)} boxes; markers on rerouted nets "
        + ", ".join(f"{len(run)} on the {step} um grid" for run, step in zip(touching, CHECK_STEPS))
        + f"; {len(confirmed)} on both")
    for kind, layer, nets, box in sorted(confirmed, key=str):
        log(f"  {kind} on {layer}: {' '.join(sorted(nets))} at {box[0] / dbu:.3f} {box[1] / dbu:.3f}")
    return confirmed


def main(in_path, nets_path, out_path, work):
    os.makedirs(work, exist_ok=True)
    round_index = int(os.environ.get("DMAP_ECO_ROUND", "0"))
    steps_path = os.path.join(work, "eco_route_steps.txt")
    blockages_path = os.path.join(work, "eco_blockages.txt")
    released_path = os.path.join(work, "eco_released.txt")
    checking = os.environ.pop("DMAP_ECO_PHASE", "") == "check"
    if round_index == 0 and not checking:
        for path in (steps_path, blockages_path, released_path):
            open(path, "w").close()
    start = time.time()

    def step(name):
        nonlocal start
        now = time.time()
        with open(steps_path, "a") as handle:
            handle.write(f"step {now - start:.0f} s {name}\n")
        log(f"{name}: {now - start:.0f} s")
        start = now

    state_path = os.path.join(work, "eco_route_state.json")
    top = os.environ.get("DMAP_ECO_TOP_LAYER") or os.environ["MAX_ROUTING_LAYER"]
    if checking:
        state = json.load(open(state_path))
        target_db = odb.dbDatabase.create()
        odb.read_db(target_db, out_path)
        return check_and_report(target_db.getChip().getBlock(), state, round_index, top,
                                (in_path, nets_path, out_path, work), step)

    changed = [line.strip() for line in open(nets_path) if line.strip() and not line.startswith("#")]
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, in_path)
    target = target_db.getChip().getBlock()
    for name in changed:
        net = target.findNet(name)
        if net is None:
            raise SystemExit(f"[eco_route] FAIL net {name} is not in {in_path}")
        if net.getWire() is not None:
            raise SystemExit(f"[eco_route] FAIL net {name} still has its wire")
    # neighbours that an earlier round's check released: routed again with
    # the changed nets, so that the router keeps its spacing to them
    released = [line.strip() for line in open(released_path) if line.strip()]
    for name in released:
        if target.findNet(name).getWire() is not None:
            odb.dbWire_destroy(target.findNet(name).getWire())
    changed += released
    changed_set = set(changed)
    def_path = os.path.join(work, "eco_patched.def")
    if round_index == 0:
        odb.write_def(target, def_path)
        step("read and write the patched DEF")
    else:
        step(f"round {round_index}: read the patched database")

    # scratch database from the DEF
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    scratch = design.getBlock()
    step("read the scratch database")

    for name in released:
        if scratch.findNet(name).getWire() is not None:
            odb.dbWire_destroy(scratch.findNet(name).getWire())
    nets, shapes = hold_wires(scratch, changed_set)
    log(f"{nets} nets held as special wiring, {shapes} shapes")
    # spots that an earlier round's check found: no new wire there
    blockages = [line.split() for line in open(blockages_path) if line.strip()]
    for layer, *box in blockages:
        odb.dbObstruction_create(scratch, scratch.getTech().findLayer(layer), *(int(v) for v in box))
    if blockages:
        log(f"{len(blockages)} routing blockages from earlier checks")
    step("hold every other net")

    bottom = os.environ["MIN_ROUTING_LAYER"]
    design.evalTclString(f"set_thread_count {THREADS}")
    design.evalTclString(f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}")
    design.evalTclString(f"set_global_routing_layer_adjustment {bottom}-{top} 0.25")
    design.evalTclString(f"global_route -verbose -congestion_report_file {work}/eco_congestion.rpt")
    step("global route")

    # A round settles within a few iterations (129 nets: 739, 27, 10, 5, 5 and
    # then 4 left for 60 more), so it ends after 16.
    args = ["-output_drc", f"{work}/eco_route_drc.rpt", "-verbose", "1", "-droute_end_iter", "16"]
    for variable, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                           ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                           ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
        if os.environ.get(variable):
            args += [flag, os.environ[variable]]
    design.evalTclString("detailed_route " + " ".join(args))
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    step("detailed route")

    # The router cannot move a held wire, so a short between a rerouted
    # net's new pin access and a held neighbour stays through all of its
    # iterations (four on M2 beside resized clock buffers, 26 minutes). Such
    # neighbours, when signal nets, are released for the next round, large
    # ones too: one was the scan enable of seven registers.
    top_number = target.getTech().findLayer(top).getNumber()
    if violations and round_index < CHECK_ROUNDS:
        release = set()
        for kind, layer, marker_nets, box in read_markers(f"{work}/eco_route_drc.rpt",
                                                         scratch.getDbUnitsPerMicron()):
            neighbours = [name for name in marker_nets - changed_set if target.findNet(name) is not None]
            low = [name for name in neighbours if releasable(target.findNet(name), top_number, 10 ** 6)]
            if not neighbours or len(low) != len(neighbours):
                log(f"round {round_index}: a {kind} on {layer} between {' '.join(sorted(marker_nets))} "
                    f"releases no neighbour")
                release = set()
                break
            release |= set(low)
        if release:
            with open(released_path, "a") as handle:
                handle.writelines(f"{name}\n" for name in sorted(release))
            log(f"round {round_index}: {violations} routing violations against held nets: neighbours "
                f"released {' '.join(sorted(release))}; round {round_index + 1} follows")
            next_round(round_index, in_path, nets_path, out_path, work)

    unrouted = [name for name in changed if scratch.findNet(name).getWire() is None
                and len(scratch.findNet(name).getITerms()) + len(scratch.findNet(name).getBTerms()) > 1]
    vias = copy_vias(scratch, target)
    differ = []
    for name in changed:
        source = scratch.findNet(name)
        if source.getWire() is not None:
            copy_wire(source, target.findNet(name), target)
            if wire_shapes(source) != wire_shapes(target.findNet(name)):
                differ.append(name)
    if differ:
        raise SystemExit(f"[eco_route] FAIL the copied wires differ from the router's: {differ[:10]}")
    odb.write_db(target_db, out_path)
    with open(state_path, "w") as handle:
        json.dump({"changed": changed, "violations": violations, "unrouted": unrouted, "vias": vias,
                   "nets": nets, "shapes": shapes}, handle)
    step("copy the new wires and write the database")

    # The check reads the whole database (26 GB), and this process keeps the
    # router's memory (22 GB after 129 nets), so the check runs in a new one.
    os.environ["DMAP_ECO_PHASE"] = "check"
    restart(in_path, nets_path, out_path, work)


def check_and_report(target, state, round_index, top, args, step):
    """The design-rule check around the rerouted nets, the next round or the report."""
    in_path, nets_path, out_path, work = args
    changed, violations, unrouted = state["changed"], state["violations"], state["unrouted"]
    changed_set = set(changed)
    steps_path = os.path.join(work, "eco_route_steps.txt")
    blockages_path = os.path.join(work, "eco_blockages.txt")
    released_path = os.path.join(work, "eco_released.txt")
    top_number = target.getTech().findLayer(top).getNumber()

    # The router keeps no corner-to-corner spacing against the held special
    # wiring. Check the rerouted nets on the whole database; a marker that
    # touches one becomes a routing blockage for the next round, which
    # starts afresh from the patched DEF in a new process (the router, once
    # started, does not see blockages added later).
    confirmed = check_rerouted(out_path, target, changed, work, str(round_index))
    step(f"round {round_index}: design-rule check around the rerouted nets")
    # A marker's held neighbour is released, so that the router sees both
    # nets as its own, when it is a small signal net (RELEASE_PINS) whose
    # wire lies wholly at or below the top layer (the layers above keep
    # every shape); otherwise, or between two rerouted nets, the marker's
    # spot becomes a routing blockage.
    if confirmed and round_index < CHECK_ROUNDS and not violations and not unrouted:
        release, blocks = set(), []
        for kind, layer, marker_nets, box in sorted(confirmed, key=str):
            neighbours = [name for name in marker_nets - changed_set if target.findNet(name) is not None]
            low = [name for name in neighbours if releasable(target.findNet(name), top_number)]
            if neighbours and len(low) == len(neighbours):
                release |= set(low)
            else:
                blocks.append(f"{layer} {box[0] - BLOCK_GROW} {box[1] - BLOCK_GROW} "
                              f"{box[2] + BLOCK_GROW} {box[3] + BLOCK_GROW}")
        with open(released_path, "a") as handle:
            handle.writelines(f"{name}\n" for name in sorted(release))
        with open(blockages_path, "a") as handle:
            handle.writelines(f"{line}\n" for line in blocks)
        log(f"round {round_index}: {len(confirmed)} markers: neighbours released {' '.join(sorted(release))}; "
            f"{len(blocks)} blockages; round {round_index + 1} follows")
        next_round(round_index, in_path, nets_path, out_path, work)

    blocked = len([line for line in open(blockages_path) if line.strip()])
    released = len([line for line in open(released_path) if line.strip()])
    with open(os.path.join(work, "eco_route.txt"), "w") as report:
        report.write("# written by flow/eco_route.py\n")
        report.write(f"nets_rerouted {len(changed)}\nnets_held {state['nets']}\nheld_shapes {state['shapes']}\n")
        report.write(f"vias_added {state['vias']}\nrouting_violations {violations}\nunrouted {len(unrouted)}\n")
        report.write(f"check_rounds {round_index}\nneighbours_released {released}\nblockages {blocked}\n"
                     f"markers_left {len(confirmed)}\n")
        report.write(f"top_layer {top}\n")
        report.write(open(steps_path).read())
    log(f"{len(changed)} nets rerouted, {violations} routing violations, {len(unrouted)} unrouted, "
        f"{len(confirmed)} design-rule markers on them after {round_index} rounds of blockages")
    if violations or unrouted or confirmed:
        raise SystemExit(f"[eco_route] FAIL {violations} routing violations, {len(confirmed)} design-rule "
                         f"markers on rerouted nets after {round_index} rounds, unrouted: {unrouted[:10]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
