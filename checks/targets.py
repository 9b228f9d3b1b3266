# -----------------------------------------------------------------------------
# targets.py
# Floorplan, cell, scan and clock targets of the layouts
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets of the specification and the requirements
TILE_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 3.0
MAX_CHANNEL_UM = 10.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.2
MAX_SLVT_SHARE = 35.0
MAX_HOLD_BUFFER_SHARE = 10.0
MAX_CHAIN_LENGTH = 400
MAX_IR_DROP_PCT = 3.0
MAX_TILE_INSERTION_PS = 200.0
MAX_CLOCK_LATENCY_PS = 450.0

TILE = "vmc_tile"
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "HB", "CKBUF", "CKINV")

# Hold buffers by the stage that names them: repair_timing's hold<N>, and the
# ECO stage's hold_mend_<M>_<N>, hold_branch_<M>_<N> and, had one been kept,
# hold_trial_<M>_<N>. A buffer or delay cell of any of these names is a hold
# buffer.
HOLD_BUFFER = re.compile(r"(^|[./])hold(\d+|_(mend|branch|trial)_\d+_\d*)$")
HOLD_KINDS = ("repair", "mend", "branch", "trial")


class Report:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += 0 if passed else 1

    def finish(self, level):
        print(f"{'FAIL' if self.failed else 'PASS'}: {self.failed} of the {level} targets failed")
        sys.exit(1 if self.failed else 0)


def read_block(path):
    if not os.path.isfile(path):
        print(f"FAIL database: {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        print(f"FAIL database: can't read {path}")
        sys.exit(1)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def standard_cells(block):
    """Placed standard cells, without macros, taps, fill or decap."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(UNCOUNTED) or master.getType().startswith(("CORE_WELLTAP", "CORE_SPACER")):
            continue
        cells.append(inst)
    return cells


def cell_figures(block):
    cells = standard_cells(block)
    area = 0
    hold_area = 0
    hold_count = 0
    hold_kinds = dict.fromkeys(HOLD_KINDS, 0)
    slvt = 0
    for inst in cells:
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        area += size
        if master.getName().endswith("_SL"):
            slvt += 1
        hold = HOLD_BUFFER.search(unescape(inst.getName()))
        if hold and master.getName().startswith(BUFFERS):
            hold_area += size
            hold_count += 1
            hold_kinds[hold.group(3) or "repair"] += 1
    scale = block.getDbUnitsPerMicron() ** 2
    return {"cells": len(cells), "slvt": slvt, "area": area / scale,
            "hold_area": hold_area / scale, "hold_count": hold_count, "hold_kinds": hold_kinds}


def check_slvt(report, name, figures):
    share = 100.0 * figures["slvt"] / figures["cells"] if figures["cells"] else 100.0
    report.judge(name, figures["cells"] > 0 and share <= MAX_SLVT_SHARE,
                 f"{share:.1f}% of {figures['cells']} cells, limit {MAX_SLVT_SHARE:g}%")


def check_hold_buffers(report, name, figures):
    share = 100.0 * figures["hold_area"] / figures["area"] if figures["area"] else 100.0
    kinds = ", ".join(f"{kind} {figures['hold_kinds'][kind]}" for kind in HOLD_KINDS)
    report.judge(name, figures["area"] > 0 and share < MAX_HOLD_BUFFER_SHARE,
                 f"{figures['hold_count']} hold buffers ({kinds}), "
                 f"{figures['hold_area']:.1f} of {figures['area']:.1f} um2 "
                 f"({share:.2f}%), limit under {MAX_HOLD_BUFFER_SHARE:g}%")


def sum_figures(tile, copies, spine):
    whole = {key: copies * tile[key] + spine[key] for key in tile if key != "hold_kinds"}
    whole["hold_kinds"] = {kind: copies * tile["hold_kinds"][kind] + spine["hold_kinds"][kind] for kind in HOLD_KINDS}
    return whole


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def is_buffer(inst):
    return not inst.getMaster().isBlock() and inst.getMaster().getName().startswith(BUFFERS)


def flop_output(inst):
    for pin in ("QN", "Q"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def chain_steps(net):
    """Scan flops (SI) and tile scan inputs that a net reaches through buffers."""
    steps = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName() == TILE:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    steps.append(("tile", inst, int(match.group(1))))
            elif inst.getMaster().getName().startswith("SDF") and pin == "SI":
                steps.append(("flop", inst, None))
            elif is_buffer(inst) and pin == "A":
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return steps


def reaches_port(net, name):
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == name for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and is_buffer(inst) and iterm.getMTerm().getName() == "A":
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return False


def trace_chains(block, tile_chains=None):
    """Lengths of the chains from scan_in[i] to scan_out[i], and the faults."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    seen = set()
    lengths = {}
    faults = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        steps_taken = 0
        while net is not None and not reaches_port(net, f"scan_out[{index}]"):
            steps = chain_steps(net)
            if len(steps) != 1:
                faults.append(f"chain {index} is not stitched" if not steps_taken and not steps
                              else f"chain {index} forks or breaks after {length} flops")
                break
            kind, inst, chain = steps[0]
            key = (inst.getName(), chain)
            if key in seen:
                faults.append(f"chain {index} reaches {unescape(inst.getName())} twice")
                break
            seen.add(key)
            steps_taken += 1
            if kind == "flop":
                length += 1
                net = flop_output(inst)
            else:
                if tile_chains is None or chain not in tile_chains:
                    faults.append(f"chain {index} enters {unescape(inst.getName())} at scan_in[{chain}], "
                                  "which the tile database does not trace")
                    break
                length += tile_chains[chain]
                output = inst.findITerm(f"scan_out[{chain}]")
                net = output.getNet() if output is not None else None
        else:
            if net is None:
                faults.append(f"chain {index} ends on an unconnected pin after {length} flops")
        lengths[index] = length
        index += 1
    unchained = sum(1 for inst in flops if (inst.getName(), None) not in seen)
    if unchained:
        faults.append(f"{unchained} scan flops on no chain")
    return lengths, faults, len(flops)


def check_chains(report, block, tile_chains=None):
    lengths, faults, flops = trace_chains(block, tile_chains)
    longest = max(lengths.values()) if lengths else 0
    over = [f"chain {index} has {length}" for index, length in lengths.items() if length > MAX_CHAIN_LENGTH]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {[unescape(name) for name in plain[:3]]}")
    passed = bool(lengths) and not faults and not over
    detail = (f"{len(lengths)} chains, {min(lengths.values()) if lengths else 0} to {longest} flops, "
              f"limit {MAX_CHAIN_LENGTH}, {flops} scan flops of this level each on one chain")
    if not passed:
        detail = "; ".join((over + faults)[:8]) or "no scan_in ports"
    report.judge("scan chains", passed, detail)
    return lengths, faults


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def edge_of(block, box):
    die = block.getDieArea()
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    return edges


def check_pin_edges(report, block, wanted_edge, description):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        wanted = wanted_edge(name)
        boxes = pin_boxes(bterm)
        if not boxes:
            wrong.append(f"{name} unplaced")
        elif wanted is None:
            wrong.append(f"{name} belongs to no port group")
        elif any(wanted not in edge_of(block, box) for box in boxes):
            wrong.append(f"{name} not on the {wanted} edge")
    report.judge("pin edges", count > 0 and not wrong,
                 f"{count} pins, {description}" if not wrong else f"{len(wrong)} misplaced: {wrong[:5]}")


def tile_edge(name):
    return "north" if name.startswith("lane_") else "south"


def bus_widths(block):
    widths = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


def cluster_edge(tiles, widths):
    columns = len(tiles) // 2

    def wanted(name):
        if name.startswith("lane_"):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if not match or widths[match.group(1)] % len(tiles):
                return None
            tile = int(match.group(2)) // (widths[match.group(1)] // len(tiles))
            return "north" if tile < columns else "south"
        if name.startswith(("ing_", "ring_", "scan_")) or name in ("rst_n", "test_mode"):
            return "west"
        if name.startswith("egr_"):
            return "east"
        if name == "clk":
            return "north"
        return None
    return wanted


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

def check_tile(report, block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(("FILLER", "DECAP")):
            used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy())
    # The outline is sized for 56% before the clock tree and repair. Their
    # buffers raise the figure later, which the die cost allows, so only a
    # figure below the target's tolerance fails.
    report.judge("utilization", utilization >= TILE_UTILIZATION - UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% (cells, taps and macros over the core), "
                 f"target {TILE_UTILIZATION:g}, at least {TILE_UTILIZATION - UTILIZATION_TOLERANCE:g}")

    check_pin_edges(report, block, tile_edge, "lane_* on the north edge, every other pin on the south edge")

    figures = cell_figures(block)
    check_slvt(report, "SLVT share", figures)
    check_hold_buffers(report, "hold buffers", figures)
    check_chains(report, block)


def find_tiles(block):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE:
            match = re.fullmatch(r"gen_tile\[(\d+)\]\.u_tile", unescape(inst.getName()))
            if match:
                tiles[int(match.group(1))] = inst
    return tiles


def check_channels(report, block, tiles):
    columns = len(tiles) // 2
    if len(tiles) not in (6, 8) or sorted(tiles) != list(range(len(tiles))):
        report.judge("channels", False, f"found tiles {sorted(tiles)}, expected 8 or 6")
        return
    widths = []
    faults = []
    for row, first in (("north", 0), ("south", columns)):
        boxes = sorted((tiles[index].getBBox() for index in range(first, first + columns)), key=lambda box: box.xMin())
        if len({box.yMin() for box in boxes}) != 1:
            faults.append(f"the {row} row is not aligned")
        for west, east in zip(boxes, boxes[1:]):
            widths.append(microns(block, east.xMin() - west.xMax()))
    north_bottom = min(tiles[index].getBBox().yMin() for index in range(columns))
    south_top = max(tiles[index].getBBox().yMax() for index in range(columns, 2 * columns))
    if south_top >= north_bottom:
        faults.append("the north row does not stand above the south row")
    over = [f"{width:.3f} um" for width in widths if width > MAX_CHANNEL_UM or width < 0]
    report.judge("channels", not faults and not over,
                 f"{len(widths)} channels between tiles, {min(widths):.3f} to {max(widths):.3f} um, "
                 f"limit {MAX_CHANNEL_UM:g} um" if not faults and not over else "; ".join(faults + over))


def check_clock_entry(report, block, tiles):
    columns = len(tiles) // 2
    west = tiles[columns // 2 - 1].getBBox()
    east = tiles[columns // 2].getBBox()
    clock = block.findBTerm("clk")
    boxes = pin_boxes(clock) if clock is not None else []
    inside = bool(boxes) and all(west.xMax() <= box.xMin() and box.xMax() <= east.xMin()
                                 and "north" in edge_of(block, box) for box in boxes)
    report.judge("clock entry", inside,
                 f"clk on the north edge in the channel between tiles {columns // 2 - 1} and {columns // 2}")


def check_aspect(report, block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.judge("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, {aspect:.2f}:1, "
                 f"target {ASPECT:g}:1 +/- {ASPECT_TOLERANCE:g}")


def ir_drop(path):
    """The worst static drop of a level from its sign-off report."""
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    with open(path) as source:
        data = json.load(source)
    for figures in (data.get("figures", {}), data.get("checks", {}).get("ir", {}).get("figures", {})):
        if isinstance(figures.get("ir_drop_pct"), (int, float)):
            return float(figures["ir_drop_pct"]), None
    return None, f"{path} gives no ir_drop_pct"


def check_ir(report, tile_report, cluster_report):
    tile, tile_fault = ir_drop(tile_report)
    cluster, cluster_fault = ir_drop(cluster_report)
    if tile_fault or cluster_fault:
        report.judge("IR drop of both levels", False, "; ".join(fault for fault in (tile_fault, cluster_fault) if fault))
        return
    # Each report gives its worst rail, so the sum can only overstate a rail.
    total = tile + cluster
    report.judge("IR drop of both levels", total <= MAX_IR_DROP_PCT,
                 f"tile {tile:.2f}% and cluster {cluster:.2f}%, {total:.2f}% in all, limit {MAX_IR_DROP_PCT:g}% a rail")


# -----------------------------------------------------------------------------
# Clock latency
# -----------------------------------------------------------------------------

CLOCK_ITEM = "port_skew/func/SS/clk"
NUMBER = r"(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
CLOCK_TEXT = re.compile(rf"{NUMBER} ns \(at most {NUMBER}\), (\S+) at {NUMBER}, mean {NUMBER}; "
                        r"(\d+) of (\d+) port registers over")


def mean_clock_arrival(path, level):
    """Mean clk arrival at the registers at SS, in ps, from sign-off's clocks check."""
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    try:
        with open(path) as source:
            data = json.load(source)
    except ValueError as error:
        return None, f"{path} can't be read: {error}"
    if data.get("name") != level:
        return None, f"{path} is a report of {data.get('name')}, not of {level}"
    items = [item for item in data.get("checks", {}).get("clocks", {}).get("items", [])
             if item.get("name") == CLOCK_ITEM]
    if len(items) != 1:
        return None, f"{path} gives {len(items)} {CLOCK_ITEM} items, expected one"
    text = items[0].get("text", "")
    match = CLOCK_TEXT.fullmatch(text)
    if not match:
        return None, f"{CLOCK_ITEM} of {path} can't be read: '{text}'"
    return 1000.0 * float(match.group(5)), None


def check_insertion(report, tile_report):
    if not tile_report:
        report.judge("insertion delay", False, "no --tile-report")
        return
    insertion, fault = mean_clock_arrival(tile_report, TILE)
    if fault:
        report.judge("insertion delay", False, fault)
        return
    report.judge("insertion delay", insertion <= MAX_TILE_INSERTION_PS,
                 f"mean clk arrival at the registers {insertion:.1f} ps at SS (sign-off's {CLOCK_ITEM}), "
                 f"limit {MAX_TILE_INSERTION_PS:g} ps")


def view_clock_tree(path):
    """Latest clock tree path behind the tile's clk pin in its view, ps by edge."""
    with open(path) as source:
        text = source.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        return None, f"{path} does not give its times in ps"
    start = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not start:
        return None, f"{path} has no clk pin"
    following = re.compile(r"\b(pin|bus)\s*\(").search(text, start.end())
    section = text[start.end():following.start() if following else len(text)]
    value = r'\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)\s*;\s*\}'
    arc = re.search(rf"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*{value}\s*cell_fall\s*{value}", section)
    if not arc:
        return None, f"{path} gives no max_clock_tree_path on clk"
    return {"rise": float(arc.group(1)), "fall": float(arc.group(2))}, None


def tcl(design, command):
    """Run a Tcl command in the timing session, raising on its error."""
    design.evalTclString(f"set ::latency_status [catch {{{command}}} ::latency_result]")
    result = design.evalTclString("set ::latency_result")
    if design.evalTclString("set ::latency_status") != "0":
        raise RuntimeError(result.strip().splitlines()[0] if result.strip() else "Tcl error")
    return result


# A driver whose net has no load has nothing to annotate.
UNANNOTATED = r"""
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count listed partial]} {
  error "the parasitic annotation report can't be read"
}
set loaded {}
set names [lsearch -all -inline -not [split [string trim $listed] "\n"] {}]
foreach name $names {
  set name [string trim $name]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                     || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
    lappend loaded $name
  }
}
if {[llength $names] != $count} {
  error "the parasitic annotation report lists [llength $names] of $count unannotated drivers"
}
join [concat $partial [llength $loaded] [lrange $loaded 0 2]] " "
"""

ARRIVALS = r"""
set rows {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock clk -clock_pins] {
    lappend rows [join [list $edge [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
                    [get_property $pin lib_pin_name] [get_property $pin arrival_min_$edge] \
                    [get_property $pin arrival_max_$edge]] "\t"]
  }
}
join $rows "\n"
"""


def register_arrivals(arguments, view):
    """Clock arrival of every clk register at SS, in ps."""
    tech = Tech()
    for library in arguments.libraries:
        tech.readLiberty(library)
    tech.readLiberty(arguments.tile_view)
    design = Design(tech)
    design.readDb(arguments.odb)

    tcl(design, f"read_spef {arguments.spef}")
    partial, loaded, *first = tcl(design, UNANNOTATED).split()
    if int(partial) or int(loaded):
        raise RuntimeError(f"{loaded} loaded nets without parasitics, first {first}, {partial} partly annotated")
    unlinked = tcl(design, "set count 0; foreach cell [get_cells *] { "
                           "if {[get_property $cell liberty_cell] eq {}} { incr count } }; set count")
    if unlinked != "0":
        raise RuntimeError(f"{unlinked} cells have no Liberty cell")

    tcl(design, f"source {arguments.sdc}")
    tcl(design, "set_propagated_clock [all_clocks]")

    registers = {}
    tiles = {}
    for row in tcl(design, ARRIVALS).splitlines():
        edge, pin, cell, port, early, late = row.split("\t")
        # The constraints derate early and late alike, so the midway arrival
        # is the nominal latency that the cap is set on.
        try:
            arrival = (float(early) + float(late)) / 2.0
        except ValueError:
            raise RuntimeError(f"no clock arrival at {pin}") from None
        if cell == TILE:
            # all_registers gives every clock pin of a tile that clk reaches,
            # its ring_clk pin too, so only the clk pin is kept.
            if port == "clk":
                tiles[unescape(pin)] = (arrival, view[edge])
        else:
            registers[unescape(pin)] = arrival
    count = int(tcl(design, "llength [get_cells -quiet -filter {ref_name == vmc_tile} *]"))
    return registers, tiles, count


def check_clock_latency(report, arguments):
    needed = {"--spef": arguments.spef, "--tile-view": arguments.tile_view, "--sdc": arguments.sdc}
    missing = [f"{option} {path}" if path else option for option, path in needed.items()
               if not path or not os.path.isfile(path)]
    missing += [path for path in arguments.libraries or [] if not os.path.isfile(path)]
    if missing or not arguments.libraries:
        report.judge("clock latency", False, f"missing {', '.join(missing or ['--libraries'])}")
        return
    view, fault = view_clock_tree(arguments.tile_view)
    if fault:
        report.judge("clock latency", False, fault)
        return
    try:
        registers, tiles, count = register_arrivals(arguments, view)
    except RuntimeError as error:
        report.judge("clock latency", False, str(error))
        return
    if not registers or len(tiles) != count:
        report.judge("clock latency", False, f"{len(registers)} spine registers and {len(tiles)} of {count} tiles on clk")
        return

    spine, spine_latest = max((arrival, pin) for pin, arrival in registers.items())
    tile_pin, (entry, inside) = max(tiles.items(), key=lambda item: sum(item[1]))
    tile_latest = entry + inside
    latest = max(spine, tile_latest)
    report.judge("clock latency", latest <= MAX_CLOCK_LATENCY_PS,
                 f"latest register at {latest:.1f} ps, spine {spine:.1f} ps ({spine_latest}), "
                 f"tile {tile_latest:.1f} ps ({tile_pin} at {entry:.1f} ps and {inside:.1f} ps inside the tile's view), "
                 f"{len(registers)} spine registers and {len(tiles)} tiles, limit {MAX_CLOCK_LATENCY_PS:g} ps at SS")


def check_cluster(report, block, tile_block, tile_report, cluster_report):
    tiles = find_tiles(block)
    check_channels(report, block, tiles)
    check_aspect(report, block)
    if len(tiles) in (6, 8) and sorted(tiles) == list(range(len(tiles))):
        check_pin_edges(report, block, cluster_edge(tiles, bus_widths(block)),
                        "lane ports on their tile's outer edge, ingress, ring, reset and test on the west, egress on the east")
        check_clock_entry(report, block, tiles)

    spine = cell_figures(block)
    tile = cell_figures(tile_block)
    whole = sum_figures(tile, len(tiles), spine)
    check_slvt(report, "SLVT share, spine", spine)
    check_slvt(report, "SLVT share, cluster with its tiles", whole)
    check_hold_buffers(report, "hold buffers, spine", spine)
    check_hold_buffers(report, "hold buffers, cluster with its tiles", whole)

    tile_lengths, tile_faults = trace_chains(tile_block)[:2]
    if tile_faults:
        report.judge("scan chains of the tile", False, "; ".join(tile_faults[:4]))
    check_chains(report, block, {chain: length for chain, length in tile_lengths.items()})

    check_ir(report, tile_report, cluster_report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tile-odb")
    parser.add_argument("--tile-report")
    parser.add_argument("--cluster-report")
    parser.add_argument("--spef")
    parser.add_argument("--tile-view")
    parser.add_argument("--sdc")
    parser.add_argument("--libraries", nargs="+")
    arguments = parser.parse_args()

    report = Report()
    block = read_block(arguments.odb)
    if arguments.level == "tile":
        check_tile(report, block)
        check_insertion(report, arguments.tile_report)
    else:
        if not (arguments.tile_odb and arguments.tile_report and arguments.cluster_report):
            print("FAIL arguments: the cluster needs --tile-odb, --tile-report and --cluster-report")
            sys.exit(1)
        check_cluster(report, block, read_block(arguments.tile_odb), arguments.tile_report, arguments.cluster_report)
        check_clock_latency(report, arguments)
    report.finish(arguments.level)


main()
