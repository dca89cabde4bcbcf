#!/usr/bin/env python3
# Detailed-route marker map

import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
import time
import zlib

import numpy as np

REPORT_TYPES = {
    "Lef58CutSpacingTable": "CutSpcTbl",
    "Lef58SpacingEndOfLine": "EOL",
    "Lef58EolKeepOut": "eolKeepOut",
    "Metal Spacing": "Metal Spacing",
    "Recheck": "Recheck",
    "Short": "Short",
    "Cut Short": "Short",
}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLASSES = ["sram_pins", "supply", "high_density", "elsewhere"]
RESIZER_PREFIXES = ("wire", "load_slew", "input", "output", "hold", "rebuffer", "split",
                    "max_cap", "max_length", "clone", "gain")


def log(message):
    print(f"markers: {message}", flush=True)


def fail(message):
    print(f"markers: {message}", flush=True)
    print("MARKER MAP FAIL", flush=True)
    sys.exit(1)


# Database dump inside openroad -python

def dump_database(db_path, dump_path, signature):
    import odb

    started = time.time()
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block is None:
        raise RuntimeError(f"{db_path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    print(f"dump: read {db_path} in {time.time() - started:.0f} s", flush=True)

    layers = list(tech.getLayers())
    layer_names = [layer.getName() for layer in layers]
    layer_index = {name: index for index, name in enumerate(layer_names)}
    layer_types = [layer.getType() for layer in layers]

    via_cuts = {}

    def cut_layer(via):
        name = via.getName()
        if name not in via_cuts:
            via_cuts[name] = -1
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "CUT":
                    via_cuts[name] = layer_index[layer.getName()]
        return via_cuts[name]

    def box_of(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    # Nets
    nets = list(block.getNets())
    net_index = {net.getId(): index for index, net in enumerate(nets)}
    net_names = [net.getName() for net in nets]
    net_ids = [net.getId() for net in nets]
    net_types = [net.getSigType() for net in nets]

    # Masters and instances
    master_names = []
    master_index = {}
    inst_names = []
    inst_master = []
    inst_box = []
    inst_block = []
    pin_names = []
    pin_index = {}
    iterm_inst = []
    iterm_net = []
    iterm_pin = []
    iterm_output = []
    macro_pin_box = []
    macro_pin_layer = []
    macro_pin_inst = []
    macro_pin_net = []
    for number, inst in enumerate(block.getInsts()):
        master = inst.getMaster()
        name = master.getName()
        if name not in master_index:
            master_index[name] = len(master_names)
            master_names.append(name)
        inst_names.append(inst.getName())
        inst_master.append(master_index[name])
        inst_box.append(box_of(inst.getBBox()))
        inst_block.append(1 if master.isBlock() else 0)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            mterm = iterm.getMTerm()
            pin = mterm.getName()
            if pin not in pin_index:
                pin_index[pin] = len(pin_names)
                pin_names.append(pin)
            iterm_inst.append(number)
            iterm_net.append(net_index[net.getId()])
            iterm_pin.append(pin_index[pin])
            iterm_output.append(1 if iterm.getIoType() == "OUTPUT" else 0)
            if master.isBlock() and net.getSigType() in ("SIGNAL", "CLOCK"):
                geometry = mterm.getMPins()[0].getGeometry()[0]
                macro_pin_box.append(box_of(iterm.getBBox()))
                macro_pin_layer.append(layer_index[geometry.getTechLayer().getName()])
                macro_pin_inst.append(number)
                macro_pin_net.append(net_index[net.getId()])
    print(f"dump: {len(inst_names)} instances, {len(iterm_inst)} connected pins, "
          f"{len(macro_pin_box)} macro signal pins", flush=True)

    # Ports
    port_names = []
    port_net = []
    port_box = []
    port_input = []
    for bterm in block.getBTerms():
        port_names.append(bterm.getName())
        port_net.append(net_index[bterm.getNet().getId()])
        port_box.append(box_of(bterm.getBBox()))
        port_input.append(1 if bterm.getIoType() == "INPUT" else 0)

    # Rows and placement regions
    row_box = [box_of(row.getBBox()) for row in block.getRows()]
    regions = [region.getName() for region in block.getRegions()]

    # Supply wires and vias
    supply_box = []
    supply_layer = []
    supply_kind = []
    supply_cut = []
    supply_net = []
    kinds = ["STRIPE", "FOLLOWPIN", "DRCFILL", "RING", "OTHER"]
    for net in nets:
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                kind = wire.getWireShapeType()
                supply_box.append([wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()])
                supply_kind.append(kinds.index(kind) if kind in kinds else kinds.index("OTHER"))
                supply_net.append(net_index[net.getId()])
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    supply_cut.append(cut_layer(via))
                    supply_layer.append(-1)
                else:
                    supply_cut.append(-1)
                    supply_layer.append(layer_index[wire.getTechLayer().getName()])
    print(f"dump: {len(supply_box)} supply shapes", flush=True)

    # Global-route guides
    guide_net = []
    guide_layer = []
    guide_box = []
    for number, net in enumerate(nets):
        for guide in net.getGuides():
            guide_net.append(number)
            guide_layer.append(layer_index[guide.getLayer().getName()])
            guide_box.append(box_of(guide.getBox()))
    print(f"dump: {len(guide_net)} route guides", flush=True)

    # Global router's gcell capacity and usage
    grid = block.getGCellGrid()
    if grid is None:
        raise RuntimeError(f"{db_path} holds no gcell grid of the global router")
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    routing = [name for name in ROUTING_LAYERS[1:] if name in layer_index]
    capacity = np.zeros((len(routing), len(grid_y), len(grid_x)), dtype=np.float32)
    usage = np.zeros_like(capacity)
    for number, name in enumerate(routing):
        layer = tech.findLayer(name)
        for column in range(len(grid_x)):
            for row in range(len(grid_y)):
                capacity[number, row, column] = grid.getCapacity(layer, column, row)
                usage[number, row, column] = grid.getUsage(layer, column, row)
    print(f"dump: gcell grid {len(grid_x)} x {len(grid_y)}", flush=True)

    # Routed wires, vias as points
    wire_net = []
    wire_layer = []
    wire_box = []
    via_net = []
    via_cut = []
    via_point = []
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for number, net in enumerate(nets):
        wire = net.getWire()
        if wire is None:
            continue
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    via_net.append(number)
                    via_cut.append(cut_layer(via))
                    via_point.append([(shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2])
                else:
                    wire_net.append(number)
                    wire_layer.append(layer_index[shape.getTechLayer().getName()])
                    wire_box.append([shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()])
    print(f"dump: {len(wire_net)} routed wire shapes, {len(via_net)} vias", flush=True)

    die = block.getDieArea()
    core = block.getCoreArea()
    np.savez_compressed(
        dump_path,
        source=np.array(signature),
        dbu=np.array(dbu),
        die=np.array(box_of(die)),
        core=np.array(box_of(core)),
        layer_names=np.array(layer_names),
        layer_types=np.array(layer_types),
        net_names=np.array(net_names),
        net_ids=np.array(net_ids, dtype=np.int64),
        net_types=np.array(net_types),
        master_names=np.array(master_names),
        inst_names=np.array(inst_names),
        inst_master=np.array(inst_master, dtype=np.int32),
        inst_box=np.array(inst_box, dtype=np.int64).reshape(-1, 4),
        inst_block=np.array(inst_block, dtype=np.int8),
        pin_names=np.array(pin_names),
        iterm_inst=np.array(iterm_inst, dtype=np.int32),
        iterm_net=np.array(iterm_net, dtype=np.int32),
        iterm_pin=np.array(iterm_pin, dtype=np.int32),
        iterm_output=np.array(iterm_output, dtype=np.int8),
        macro_pin_box=np.array(macro_pin_box, dtype=np.int64).reshape(-1, 4),
        macro_pin_layer=np.array(macro_pin_layer, dtype=np.int32),
        macro_pin_inst=np.array(macro_pin_inst, dtype=np.int32),
        macro_pin_net=np.array(macro_pin_net, dtype=np.int32),
        port_names=np.array(port_names),
        port_net=np.array(port_net, dtype=np.int32),
        port_box=np.array(port_box, dtype=np.int64).reshape(-1, 4),
        port_input=np.array(port_input, dtype=np.int8),
        row_box=np.array(row_box, dtype=np.int64).reshape(-1, 4),
        regions=np.array(regions, dtype=str),
        supply_box=np.array(supply_box, dtype=np.int64).reshape(-1, 4),
        supply_layer=np.array(supply_layer, dtype=np.int32),
        supply_kind=np.array(supply_kind, dtype=np.int8),
        supply_kinds=np.array(kinds),
        supply_cut=np.array(supply_cut, dtype=np.int32),
        supply_net=np.array(supply_net, dtype=np.int32),
        guide_net=np.array(guide_net, dtype=np.int32),
        guide_layer=np.array(guide_layer, dtype=np.int8),
        guide_box=np.array(guide_box, dtype=np.int64).reshape(-1, 4),
        grid_x=np.array(grid_x, dtype=np.int64),
        grid_y=np.array(grid_y, dtype=np.int64),
        grid_layers=np.array(routing),
        grid_capacity=capacity,
        grid_usage=usage,
        wire_net=np.array(wire_net, dtype=np.int32),
        wire_layer=np.array(wire_layer, dtype=np.int8),
        wire_box=np.array(wire_box, dtype=np.int64).reshape(-1, 4),
        via_net=np.array(via_net, dtype=np.int32),
        via_cut=np.array(via_cut, dtype=np.int8),
        via_point=np.array(via_point, dtype=np.int64).reshape(-1, 2),
    )
    print(f"dump: wrote {dump_path} after {time.time() - started:.0f} s", flush=True)


# Router reports

def read_report(path):
    type_pattern = re.compile(r"^violation type: (.+)$")
    sources_pattern = re.compile(r"^\tsrcs:(.*)$")
    box_pattern = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) "
                             r"on Layer (\S+)$")
    markers = []
    expect = "type"
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if expect == "type":
                match = type_pattern.match(line)
                if not match:
                    fail(f"{path}:{number}: expected a violation type, read: {line!r}")
                if match.group(1) not in REPORT_TYPES:
                    fail(f"{path}:{number}: unknown violation type {match.group(1)!r}")
                current = {"type": match.group(1)}
                expect = "sources"
            elif expect == "sources":
                match = sources_pattern.match(line)
                if not match:
                    fail(f"{path}:{number}: expected srcs, read: {line!r}")
                sources = []
                for token in match.group(1).split():
                    kind, separator, name = token.partition(":")
                    if not separator or kind not in ("net", "inst", "obstruction", "pin"):
                        fail(f"{path}:{number}: unparsed source {token!r}")
                    sources.append((kind, name))
                current["sources"] = sources
                expect = "box"
            else:
                match = box_pattern.match(line)
                if not match:
                    fail(f"{path}:{number}: expected a bbox, read: {line!r}")
                current["box"] = [float(match.group(index)) for index in range(1, 5)]
                current["layer"] = match.group(5)
                markers.append(current)
                expect = "type"
    if expect != "type":
        fail(f"{path}: ends inside an entry")
    if not markers:
        fail(f"{path}: no markers listed")
    return markers


def read_route_log(path):
    table = None
    total = None
    vias = None
    with open(path) as route_log:
        lines = route_log.read().splitlines()
    for number, line in enumerate(lines):
        match = re.search(r"Number of violations = (\d+)", line)
        if match:
            total = int(match.group(1))
        match = re.search(r"Total number of vias = (\d+)", line)
        if match:
            vias = int(match.group(1))
        if line.startswith("Viol/Layer"):
            layers = line.split()[1:]
            table = {}
            for row in lines[number + 1:]:
                fields = row.split()
                if len(fields) < len(layers) + 1 or not fields[-1].isdigit():
                    break
                name = " ".join(fields[:len(fields) - len(layers)])
                for layer, count in zip(layers, fields[-len(layers):]):
                    table[(name, layer)] = int(count)
    if table is None or total is None or vias is None:
        fail(f"{path}: no marker table, violation count or via count found")
    return table, total, vias


def check_against_log(markers, table, total):
    if len(markers) != total:
        fail(f"the report lists {len(markers)} markers, the log's last count is {total}")
    counts = {}
    for marker in markers:
        key = (REPORT_TYPES[marker["type"]], marker["layer"])
        counts[key] = counts.get(key, 0) + 1
    for key in set(counts) | set(table):
        if counts.get(key, 0) != table.get(key, 0):
            fail(f"{key[0]} on {key[1]}: report {counts.get(key, 0)}, log table {table.get(key, 0)}")
    log(f"report and log agree: {total} markers in {len(counts)} type and layer pairs")


# Routed database

def database_signature(db_path):
    status = os.stat(db_path)
    return f"{os.path.abspath(db_path)} {status.st_size} {int(status.st_mtime)}"


def run_dump(db_path, dump_path):
    signature = database_signature(db_path)
    if os.path.exists(dump_path):
        with np.load(dump_path) as old:
            if "source" in old and str(old["source"]) == signature:
                log(f"reusing {dump_path}, made from {signature}")
                return
    if shutil.which("openroad") is None:
        fail("openroad is not on the PATH")
    with open("/proc/meminfo") as meminfo:
        available = int(re.search(r"MemAvailable:\s+(\d+)", meminfo.read()).group(1)) / 1e6
    # The dump of route.odb peaks at about 2 GB; leave room for other sessions
    if available < 4.0:
        fail(f"only {available:.1f} GB of memory available, 4 GB needed to read {db_path}")
    log(f"dumping {db_path} through openroad -python")
    environment = dict(os.environ, MARKER_MAP_DUMP=dump_path, MARKER_MAP_DB=db_path,
                       MARKER_MAP_SOURCE=signature)
    if os.path.exists(dump_path):
        os.remove(dump_path)
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__)],
                                env=environment, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the database dump took more than 30 minutes")
    if result.returncode != 0 or not os.path.exists(dump_path):
        fail(f"openroad ended with {result.returncode} and no dump")


class Design:
    def __init__(self, dump_path):
        with np.load(dump_path) as archive:
            data = {key: archive[key] for key in archive.files}
        self.data = data
        self.dbu = float(data["dbu"])
        self.die = data["die"] / self.dbu
        self.layer_names = [str(name) for name in data["layer_names"]]
        self.net_names = data["net_names"]
        self.net_types = data["net_types"]
        self.inst_names = data["inst_names"]
        self.master_names = data["master_names"]
        self.inst_master = data["inst_master"]
        self.inst_box = data["inst_box"] / self.dbu
        self.inst_block = data["inst_block"].astype(bool)
        self.pin_names = data["pin_names"]
        self.net_index = {str(name): number for number, name in enumerate(self.net_names)}
        self.net_by_id = {int(net_id): number for number, net_id in enumerate(data["net_ids"])}

        # Index the pins by net and by instance
        self.iterm_inst = data["iterm_inst"]
        self.iterm_net = data["iterm_net"]
        self.iterm_pin = data["iterm_pin"]
        self.iterm_output = data["iterm_output"].astype(bool)
        supply = np.isin(self.net_types, ["POWER", "GROUND"])
        self.supply_term = supply[self.iterm_net]
        self.by_net = np.argsort(self.iterm_net, kind="stable")
        self.net_starts = np.searchsorted(self.iterm_net[self.by_net], np.arange(len(self.net_names) + 1))
        self.by_inst = np.argsort(self.iterm_inst, kind="stable")
        self.inst_starts = np.searchsorted(self.iterm_inst[self.by_inst], np.arange(len(self.inst_names) + 1))

        # Mark the sequential masters and the buffers
        master_pins = {}
        for inst, pin in zip(self.iterm_inst, self.iterm_pin):
            master_pins.setdefault(int(self.inst_master[inst]), set()).add(str(self.pin_names[pin]))
        self.sequential_master = np.array([("CLK" in master_pins.get(number, set()))
                                           for number in range(len(self.master_names))])
        self.buffer_master = np.array([bool(re.match(r"(BUF|HB\d|CKBUF)", str(name)))
                                       for name in self.master_names])
        self.inverter_master = np.array([bool(re.match(r"(INV|CKINV)", str(name)))
                                         for name in self.master_names])

    def net_terms(self, net):
        return self.by_net[self.net_starts[net]:self.net_starts[net + 1]]

    def inst_terms(self, inst):
        return self.by_inst[self.inst_starts[inst]:self.inst_starts[inst + 1]]

    def driver(self, net):
        for term in self.net_terms(net):
            if self.iterm_output[term]:
                return int(self.iterm_inst[term])
        return -1

    def loads(self, net):
        return [term for term in self.net_terms(net) if not self.iterm_output[term]]

    def outputs(self, inst):
        return [int(self.iterm_net[term]) for term in self.inst_terms(inst)
                if self.iterm_output[term] and not self.supply_term[term]]

    def inputs(self, inst):
        return [int(self.iterm_net[term]) for term in self.inst_terms(inst)
                if not self.iterm_output[term] and not self.supply_term[term]]

    def is_sequential(self, inst):
        return bool(self.sequential_master[self.inst_master[inst]]) or bool(self.inst_block[inst])

    def is_buffer(self, inst):
        master = self.inst_master[inst]
        return bool(self.buffer_master[master] or self.inverter_master[master])

    def centre(self, inst):
        box = self.inst_box[inst]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def module_prefix(name, depth=None):
    parts = re.split(r"\.(?![^\[]*\])", re.sub(r"\\", "", name))
    if len(parts) < 2:
        return "(top)"
    parts = parts[:-1]
    if depth is not None:
        parts = parts[:depth]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts)


# Net classes

def classify_nets(design):
    names = design.net_names
    classes = np.full(len(names), "other", dtype=object)
    scan_en = design.net_index.get("scan_en", -1)
    for net, name in enumerate(names):
        name = str(name)
        kind = str(design.net_types[net])
        if kind in ("POWER", "GROUND"):
            classes[net] = "supply"
            continue
        driver = design.driver(net)
        driver_name = str(design.inst_names[driver]) if driver >= 0 else ""
        loads = design.loads(net)
        load_names = [str(design.inst_names[design.iterm_inst[term]]) for term in loads]
        load_pins = {str(design.pin_names[design.iterm_pin[term]]) for term in loads}
        root = re.match(r"fanout_(\d+)_", name)
        root_net = design.net_by_id.get(int(root.group(1)), -1) if root else -1
        if (kind == "CLOCK" or re.match(r"(clknet_|clkpad\d+net_|delaynet_)", name)
                or re.match(r"(clkbuf_|clkpad|delaybuf_)", driver_name)):
            classes[net] = "clock"
        elif driver_name.startswith("hold_pad") or any(load.startswith("hold_pad") for load in load_names):
            classes[net] = "hold_pad"
        elif net == scan_en or root_net == scan_en or name.startswith("scan_en"):
            classes[net] = "scan_enable"
        elif name.startswith("scan_") or (load_pins and load_pins <= {"SI"}):
            classes[net] = "scan_chain"
        elif root:
            classes[net] = "fanout_tree"
        elif re.match(r"(%s)\d+$" % "|".join(RESIZER_PREFIXES), driver_name):
            classes[net] = "repair_buffer"
    return classes


# Binning

class Grid:
    def __init__(self, die, size):
        self.size = size
        self.columns = int(np.ceil((die[2] - die[0]) / size - 1e-9))
        self.rows = int(np.ceil((die[3] - die[1]) / size - 1e-9))
        self.shape = (self.rows, self.columns)

    def index(self, x, y):
        column = np.clip(np.floor(np.asarray(x) / self.size).astype(int), 0, self.columns - 1)
        row = np.clip(np.floor(np.asarray(y) / self.size).astype(int), 0, self.rows - 1)
        return row, column

    def count(self, x, y, weights=None):
        total = np.zeros(self.shape)
        row, column = self.index(x, y)
        np.add.at(total, (row, column), 1.0 if weights is None else weights)
        return total

    def overlap(self, boxes, weights=None):
        total = np.zeros(self.shape)
        if len(boxes) == 0:
            return total
        boxes = np.asarray(boxes, dtype=float)
        weights = np.ones(len(boxes)) if weights is None else np.asarray(weights, dtype=float)
        first_column = np.floor(boxes[:, 0] / self.size).astype(int)
        last_column = np.floor((boxes[:, 2] - 1e-9) / self.size).astype(int)
        first_row = np.floor(boxes[:, 1] / self.size).astype(int)
        last_row = np.floor((boxes[:, 3] - 1e-9) / self.size).astype(int)
        for step_x in range(int((last_column - first_column).max()) + 1):
            for step_y in range(int((last_row - first_row).max()) + 1):
                column = first_column + step_x
                row = first_row + step_y
                valid = (column <= last_column) & (row <= last_row)
                valid &= (column >= 0) & (column < self.columns) & (row >= 0) & (row < self.rows)
                width = (np.minimum(boxes[:, 2], (column + 1) * self.size)
                         - np.maximum(boxes[:, 0], column * self.size))
                height = (np.minimum(boxes[:, 3], (row + 1) * self.size)
                          - np.maximum(boxes[:, 1], row * self.size))
                area = np.clip(width, 0, None) * np.clip(height, 0, None) * weights
                np.add.at(total, (row[valid], column[valid]), area[valid])
        return total


def guide_coverage(data, layer, dbu):
    grid_x = data["grid_x"]
    grid_y = data["grid_y"]
    coverage = np.zeros((len(grid_y) + 1, len(grid_x) + 1))
    boxes = data["guide_box"][data["guide_layer"] == layer]
    first_x = np.searchsorted(grid_x, boxes[:, 0], side="right") - 1
    last_x = np.searchsorted(grid_x, boxes[:, 2] - 1, side="right") - 1
    first_y = np.searchsorted(grid_y, boxes[:, 1], side="right") - 1
    last_y = np.searchsorted(grid_y, boxes[:, 3] - 1, side="right") - 1
    np.add.at(coverage, (first_y, first_x), 1)
    np.add.at(coverage, (first_y, last_x + 1), -1)
    np.add.at(coverage, (last_y + 1, first_x), -1)
    np.add.at(coverage, (last_y + 1, last_x + 1), 1)
    return coverage.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]


def bin_features(design, grid):
    data = design.data
    dbu = design.dbu
    features = {}

    # Free row area and cell area
    rows = data["row_box"] / dbu
    features["free_um2"] = grid.overlap(rows)
    cells = ~design.inst_block
    features["cell_um2"] = grid.overlap(design.inst_box[cells])
    free = features["free_um2"]
    features["density"] = np.divide(features["cell_um2"], free, out=np.zeros_like(free), where=free > 1.0)

    # Macro pins
    pins = data["macro_pin_box"] / dbu
    features["sram_pins"] = grid.count((pins[:, 0] + pins[:, 2]) / 2, (pins[:, 1] + pins[:, 3]) / 2)
    features["macro_um2"] = grid.overlap(design.inst_box[design.inst_block])

    # Supply straps and their vias, rails aside
    kinds = [str(kind) for kind in data["supply_kinds"]]
    supply_box = data["supply_box"] / dbu
    supply_layer = data["supply_layer"]
    supply_cut = data["supply_cut"]
    rail = data["supply_kind"] == kinds.index("FOLLOWPIN")
    for layer in ("M3", "M4", "M5", "M6", "M7"):
        chosen = (supply_layer == design.layer_names.index(layer)) & ~rail
        boxes = supply_box[chosen]
        width = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        features[f"strap_um_{layer}"] = grid.overlap(boxes, 1.0 / np.maximum(width, 1e-3))
    for cut in ("V2", "V3", "V4", "V5", "V6"):
        chosen = (supply_cut == design.layer_names.index(cut)) & ~rail
        boxes = supply_box[chosen]
        features[f"supply_vias_{cut}"] = grid.count((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2)

    # Global router's usage over capacity, and route guides, per gcell
    grid_x = data["grid_x"] / dbu
    grid_y = data["grid_y"] / dbu
    step_x = np.diff(np.append(grid_x, design.die[2]))
    step_y = np.diff(np.append(grid_y, design.die[3]))
    centre_x, centre_y = np.meshgrid(grid_x + step_x / 2, grid_y + step_y / 2)
    for number, layer in enumerate(str(name) for name in data["grid_layers"]):
        capacity = grid.count(centre_x.ravel(), centre_y.ravel(), data["grid_capacity"][number].ravel())
        usage = grid.count(centre_x.ravel(), centre_y.ravel(), data["grid_usage"][number].ravel())
        guides = grid.count(centre_x.ravel(), centre_y.ravel(),
                            guide_coverage(data, design.layer_names.index(layer), dbu).ravel())
        features[f"usage_{layer}"] = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)
        features[f"guides_{layer}"] = guides
        features[f"capacity_{layer}"] = capacity
    layers = [str(name) for name in data["grid_layers"]]
    total_usage = sum(features[f"usage_{layer}"] * features[f"capacity_{layer}"] for layer in layers)
    total_capacity = sum(features[f"capacity_{layer}"] for layer in layers)
    features["usage_all"] = np.divide(total_usage, total_capacity, out=np.zeros_like(total_usage),
                                      where=total_capacity > 0)
    features["guides_all"] = sum(features[f"guides_{layer}"] for layer in layers)
    return features


# Marker causes

def box_gap(box, boxes):
    gap_x = np.maximum(0.0, np.maximum(boxes[:, 0] - box[2], box[0] - boxes[:, 2]))
    gap_y = np.maximum(0.0, np.maximum(boxes[:, 1] - box[3], box[1] - boxes[:, 3]))
    return np.hypot(gap_x, gap_y)


def classify_markers(markers, design, features, grid, settings):
    data = design.data
    dbu = design.dbu
    kinds = [str(kind) for kind in data["supply_kinds"]]
    supply_box = data["supply_box"] / dbu
    rail = data["supply_kind"] == kinds.index("FOLLOWPIN")
    macro_pins = data["macro_pin_box"] / dbu
    layer_names = design.layer_names

    # Collect the supply shapes that a marker on each layer can touch
    labels = np.array([f"{layer_names[layer]} {kinds[kind].lower()}" if layer >= 0 else f"{layer_names[cut]} via"
                       for layer, cut, kind in zip(data["supply_layer"], data["supply_cut"], data["supply_kind"])])
    nearby = {}
    for layer in set(marker["layer"] for marker in markers):
        number = layer_names.index(layer)
        if layer.startswith("M"):
            chosen = (data["supply_layer"] == number) | (data["supply_cut"] == number - 1) | \
                     (data["supply_cut"] == number + 1)
        else:
            chosen = data["supply_cut"] == number
        nearby[layer] = (supply_box[chosen & ~rail], labels[chosen & ~rail])

    for marker in markers:
        box = np.array(marker["box"])
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        row, column = grid.index(centre_x, centre_y)
        marker["bin"] = (int(row), int(column))
        marker["density"] = float(features["density"][row, column])
        pin_gap = box_gap(box, macro_pins).min()
        shapes, shape_labels = nearby[marker["layer"]]
        gaps = box_gap(box, shapes) if len(shapes) else np.array([np.inf])
        supply_gap = gaps.min()
        marker["supply_shape"] = str(shape_labels[int(np.argmin(gaps))]) if len(shapes) else ""
        named_supply = any(kind == "net" and name in ("VDD", "VSS") for kind, name in marker["sources"])
        marker["pin_gap"] = float(pin_gap)
        marker["supply_gap"] = float(supply_gap)
        if pin_gap <= settings.pin_distance:
            marker["class"] = "sram_pins"
        elif named_supply or supply_gap <= settings.supply_distance:
            marker["class"] = "supply"
        elif marker["density"] >= settings.density:
            marker["class"] = "high_density"
        else:
            marker["class"] = "elsewhere"


def cells_under(markers, design, grid):
    cells = np.nonzero(~design.inst_block)[0]
    boxes = design.inst_box[cells]
    row, column = grid.index((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2)
    buckets = {}
    for number, key in enumerate(zip(row.tolist(), column.tolist())):
        buckets.setdefault(key, []).append(number)
    buckets = {key: np.array(value) for key, value in buckets.items()}
    masters = [re.sub(r"_ASAP7_75t_S?L$", "", str(name)) for name in design.master_names]
    for marker in markers:
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        found = []
        for step_row in (-1, 0, 1):
            for step_column in (-1, 0, 1):
                candidates = buckets.get((marker["bin"][0] + step_row, marker["bin"][1] + step_column))
                if candidates is None:
                    continue
                chosen = boxes[candidates]
                inside = (chosen[:, 0] <= x) & (chosen[:, 2] >= x) & (chosen[:, 1] <= y) & (chosen[:, 3] >= y)
                found.extend(int(cells[index]) for index in candidates[inside])
        marker["cell_insts"] = sorted(set(found))
        marker["cells"] = sorted({masters[design.inst_master[inst]] for inst in found})
    population = {}
    for master in design.inst_master[cells]:
        population[masters[master]] = population.get(masters[master], 0) + 1
    return population


def correlation(first, second):
    if len(first) < 3 or np.std(first) == 0 or np.std(second) == 0:
        return float("nan"), float("nan")
    pearson = float(np.corrcoef(first, second)[0, 1])
    rank_first = np.argsort(np.argsort(first)).astype(float)
    rank_second = np.argsort(np.argsort(second)).astype(float)
    spearman = float(np.corrcoef(rank_first, rank_second)[0, 1])
    return pearson, spearman


# L1 line trace

def trace_forward(design, start_nets, max_logic):
    seen = set(start_nets)
    queue = [(net, 0) for net in start_nets]
    registers = {}
    macro_pins = {}
    nets = set(start_nets)
    cut = 0
    while queue:
        net, depth = queue.pop()
        for term in design.loads(net):
            inst = int(design.iterm_inst[term])
            pin = str(design.pin_names[design.iterm_pin[term]])
            if design.inst_block[inst]:
                macro_pins.setdefault(inst, set()).add(pin)
                continue
            if design.is_sequential(inst):
                if pin not in ("SI", "SE", "CLK"):
                    registers[inst] = min(depth, registers.get(inst, depth))
                continue
            next_depth = depth if design.is_buffer(inst) else depth + 1
            if next_depth > max_logic:
                cut += 1
                continue
            for output in design.outputs(inst):
                if output not in seen:
                    seen.add(output)
                    nets.add(output)
                    queue.append((output, next_depth))
    return nets, registers, macro_pins, cut


def trace_backward(design, start_nets, max_logic):
    seen = set(start_nets)
    queue = [(net, 0) for net in start_nets]
    registers = {}
    nets = set(start_nets)
    while queue:
        net, depth = queue.pop()
        inst = design.driver(net)
        if inst < 0:
            continue
        if design.is_sequential(inst):
            registers[inst] = depth
            continue
        next_depth = depth if design.is_buffer(inst) else depth + 1
        if next_depth > max_logic:
            continue
        for source in design.inputs(inst):
            if source not in seen:
                seen.add(source)
                nets.add(source)
                queue.append((source, next_depth))
    return nets, registers


def group_registers(design, registers, pin_span, top, depth=None):
    groups = {}
    for inst in registers:
        name = str(design.inst_names[inst])
        groups.setdefault(module_prefix(name, depth), []).append(design.centre(inst))
    rows = []
    for prefix, points in groups.items():
        points = np.array(points)
        gap_x = np.maximum(0.0, np.maximum(pin_span[0] - points[:, 0], points[:, 0] - pin_span[1]))
        distance = np.hypot(gap_x, top - points[:, 1])
        rows.append((prefix, len(points), points[:, 0].mean(), points[:, 1].mean(),
                     points[:, 0].min(), points[:, 0].max(), points[:, 1].min(), points[:, 1].max(),
                     float(np.median(distance))))
    rows.sort(key=lambda row: -row[1])
    return rows


# Wiring band under the L1 pins

def find_band(design, column):
    data = design.data
    dbu = design.dbu
    boxes = data["wire_box"] / dbu
    layers = data["wire_layer"]
    vertical = (boxes[:, 3] - boxes[:, 1]) > (boxes[:, 2] - boxes[:, 0])
    upper = np.isin(layers, [design.layer_names.index("M5"), design.layer_names.index("M7")]) & vertical
    centre_x = (boxes[upper, 0] + boxes[upper, 2]) / 2
    length = boxes[upper, 3] - boxes[upper, 1]
    edges = np.arange(0.0, design.die[2] + column, column)
    profile = np.histogram(centre_x, bins=edges, weights=length)[0]
    peak = int(np.argmax(profile))
    first = peak
    while first > 0 and profile[first - 1] >= profile[peak] / 2:
        first -= 1
    last = peak
    while last < len(profile) - 1 and profile[last + 1] >= profile[peak] / 2:
        last += 1
    band_x = (edges[first], edges[last + 1])
    inside = (centre_x >= band_x[0]) & (centre_x < band_x[1])
    y_edges = np.arange(0.0, design.die[3] + column, column)
    y_profile = np.zeros(len(y_edges) - 1)
    for low, high in zip(boxes[upper][inside, 1], boxes[upper][inside, 3]):
        y_profile += np.clip(np.minimum(high, y_edges[1:]) - np.maximum(low, y_edges[:-1]), 0, None)
    covered = np.nonzero(y_profile >= y_profile.max() / 2)[0]
    band_y = (y_edges[covered[0]], y_edges[covered[-1] + 1])
    median = float(np.median(profile[profile > 0]))
    return {"x": band_x, "y": band_y, "profile": profile, "edges": edges, "peak": float(profile[peak]),
            "median": median, "mask": upper, "centre_x": centre_x, "length": length}


def root_net(design, net):
    for step in range(40):
        inst = design.driver(net)
        if inst < 0 or not design.is_buffer(inst):
            return net
        inputs = design.inputs(inst)
        if len(inputs) != 1:
            return net
        net = inputs[0]
    return net


def buffer_leaves(design, net):
    leaves = []
    current = [net]
    for step in range(40):
        following = []
        for source in current:
            for term in design.loads(source):
                inst = int(design.iterm_inst[term])
                if design.is_buffer(inst) and not design.inst_block[inst]:
                    following.extend(design.outputs(inst))
                else:
                    leaves.append(term)
        if not following:
            break
        current = following
    return leaves


def net_group(design, net, net_classes, l1_stage, macro_nets):
    root = root_net(design, net)
    if net_classes[net] == "clock":
        return "clock tree"
    for candidate in [net, root] + [int(design.iterm_net[term]) for term in buffer_leaves(design, root)]:
        if candidate in macro_nets:
            return macro_nets[candidate]
    if net in l1_stage:
        return l1_stage[net]
    if root in l1_stage:
        return l1_stage[root]
    name = re.sub(r"\\", "", str(design.net_names[root]))
    if not re.match(r"(_\d+_|net\d+|fanout_\d+_\d+_\d+)$", name):
        return re.sub(r"\[\d+\]", "[*]", name)
    nets, registers, macros, cut = trace_forward(design, [root], 3)
    modules = sorted({module_prefix(str(design.inst_names[inst]), 2) for inst in list(registers) + list(macros)})
    return f"unnamed ({net_classes[root]}) to {' '.join(modules[:2]) if modules else 'no register'}"


def macro_net_groups(design):
    groups = {}
    for inst in np.nonzero(design.inst_block)[0]:
        prefix = module_prefix(str(design.inst_names[inst]))
        for term in design.inst_terms(inst):
            pin = re.sub(r"\[\d+\]", "", str(design.pin_names[design.iterm_pin[term]]))
            groups[int(design.iterm_net[term])] = f"{prefix} {pin}"
    return groups


# Picture

PALETTE = [
    (255, 255, 255), (235, 235, 235), (205, 205, 205), (170, 170, 170), (130, 130, 130),
    (60, 60, 60), (190, 215, 240), (70, 110, 170), (30, 90, 220), (20, 150, 40),
    (215, 30, 30), (240, 150, 0), (150, 40, 170), (0, 0, 0),
]
CLASS_COLOUR = {"sram_pins": 8, "supply": 9, "high_density": 10, "elsewhere": 11}


def write_png(path, pixels):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_picture(path, design, features, grid, markers, band, l1_ports, scale):
    width = int(round(design.die[2] * scale))
    height = int(round(design.die[3] * scale))
    pixels = np.zeros((height, width), dtype=np.uint8)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
        pixels[height - max(y1, y0 + 1):height - y0, x0:max(x1, x0 + 1)] = colour

    def outline(box, colour):
        x0, y0, x1, y1 = box
        thickness = 1.0 / scale
        for edge in ((x0, y0, x1, y0 + thickness), (x0, y1 - thickness, x1, y1),
                     (x0, y0, x0 + thickness, y1), (x1 - thickness, y0, x1, y1)):
            fill(edge, colour)

    # Shade each bin by cell density; no rows is dark
    for row in range(grid.rows):
        for column in range(grid.columns):
            box = (column * grid.size, row * grid.size, min((column + 1) * grid.size, design.die[2]),
                   min((row + 1) * grid.size, design.die[3]))
            free_share = features["free_um2"][row, column] / ((box[2] - box[0]) * (box[3] - box[1]))
            density = features["density"][row, column]
            if free_share < 0.05 and features["macro_um2"][row, column] == 0:
                colour = 5
            else:
                colour = 1 + int(np.clip((density - 0.4) / 0.1, 0, 3))
            fill(box, colour)

    # Draw the macros, the band and the L1 pins
    for inst in np.nonzero(design.inst_block)[0]:
        fill(design.inst_box[inst], 6)
        outline(design.inst_box[inst], 7)
    outline((band["x"][0], band["y"][0], band["x"][1], band["y"][1]), 12)
    outline((band["x"][0] + 1 / scale, band["y"][0] + 1 / scale, band["x"][1] - 1 / scale,
             band["y"][1] - 1 / scale), 12)
    for x in l1_ports:
        fill((x - 0.2, design.die[3] - 2.0, x + 0.2, design.die[3]), 13)

    # Plot each marker by cause
    for marker in markers:
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        fill((x - 1.5 / scale, y - 1.5 / scale, x + 1.5 / scale, y + 1.5 / scale),
             CLASS_COLOUR[marker["class"]])
    write_png(path, pixels)


# Reports

class Summary:
    def __init__(self, path):
        self.file = open(path, "w")

    def __call__(self, line=""):
        print(line, flush=True)
        self.file.write(line + "\n")

    def shares(self, title, counts, total):
        self(title)
        for name, count in counts:
            self(f"  {name:<34} {count:>6}  {100.0 * count / total:5.1f}%")

    def close(self):
        self.file.close()


def marker_centres(markers):
    centre_x = np.array([(marker["box"][0] + marker["box"][2]) / 2 for marker in markers])
    centre_y = np.array([(marker["box"][1] + marker["box"][3]) / 2 for marker in markers])
    return centre_x, centre_y


def report_causes(report, markers, features, placed, settings):
    densities = features["density"][placed]
    report(f"Bin density over {placed.sum()} bins with rows on at least half their area: "
           f"median {np.median(densities):.2f}, 90th percentile {np.percentile(densities, 90):.2f}, "
           f"highest {densities.max():.2f}")
    report(f"Bins at or above the density threshold: {(densities >= settings.density).sum()}")
    for distance in (2.0, 5.0, 10.0):
        report(f"Markers within {distance:g} um of an SRAM signal pin: "
               f"{sum(marker['pin_gap'] <= distance for marker in markers)}")
    for distance in (0.0, 0.05, 0.1, 0.2, 0.5):
        report(f"Markers within {distance:g} um of a strap, strap via or grid fill on their layer: "
               f"{sum(marker['supply_gap'] <= distance for marker in markers)}")
    report.shares(f"Cause classes (SRAM pin within {settings.pin_distance:g} um, supply strap or via within "
                  f"{settings.supply_distance:g} um or named, bin density at least {settings.density:.2f}):",
                  [(name, sum(marker["class"] == name for marker in markers)) for name in CLASSES], len(markers))

    # Tabulate the classes by type and by layer
    types = sorted({marker["type"] for marker in markers})
    layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (name[1:], name[0]))
    for title, key, values in (("type", "type", types), ("layer", "layer", layers)):
        report(f"Cause class by {title}:")
        report("  " + " " * 24 + "".join(f"{name:>13}" for name in CLASSES))
        for value in values:
            row = [sum(marker[key] == value and marker["class"] == name for marker in markers) for name in CLASSES]
            report(f"  {value:<24}" + "".join(f"{count:>13}" for count in row))

    # Name the supply shapes beside the markers
    named = sum(any(kind == "net" and name in ("VDD", "VSS") for kind, name in marker["sources"])
                for marker in markers)
    report(f"Markers naming VDD or VSS as a source: {named}")
    nearest = {}
    for marker in markers:
        if marker["class"] == "supply":
            nearest[marker["supply_shape"]] = nearest.get(marker["supply_shape"], 0) + 1
    report.shares("Supply-class markers by the nearest supply shape (stripe: strap, drcfill: fill that the "
                  "grid generator added):", sorted(nearest.items(), key=lambda item: -item[1]),
                  max(1, sum(nearest.values())))
    named_kinds = {}
    for marker in markers:
        if any(kind == "net" and name in ("VDD", "VSS") for kind, name in marker["sources"]):
            key = f"{marker['type']} on {marker['layer']}"
            named_kinds[key] = named_kinds.get(key, 0) + 1
    report.shares("Markers naming VDD or VSS, by type and layer:",
                  sorted(named_kinds.items(), key=lambda item: -item[1])[:5], max(1, named))
    return types, layers


def report_grid(report, design):
    data = design.data
    kinds = [str(kind) for kind in data["supply_kinds"]]
    rail = data["supply_kind"] == kinds.index("FOLLOWPIN")
    cuts = {}
    for cut in data["supply_cut"][~rail]:
        if cut >= 0:
            name = design.layer_names[cut]
            cuts[name] = cuts.get(name, 0) + 1
    fill = int((data["supply_kind"] == kinds.index("DRCFILL")).sum())
    report("Supply vias off the rails by cut layer: "
           + ", ".join(f"{name} {count}" for name, count in sorted(cuts.items())) + f"; grid fill shapes {fill}")


def report_cells(report, markers, population):
    cell_total = sum(population.values())
    for layers_chosen, title in ((("M1",), "M1"), (("M2",), "M2"), (None, "all layers")):
        chosen = [marker for marker in markers if layers_chosen is None or marker["layer"] in layers_chosen]
        tally = {}
        for marker in chosen:
            for master in marker["cells"]:
                tally[master] = tally.get(master, 0) + 1
        report(f"Cells under the {len(chosen)} markers on {title} (a marker on a cell edge counts for both):")
        report("  master            markers   share   share of all cells")
        for master, count in sorted(tally.items(), key=lambda item: -item[1])[:8]:
            report(f"  {master:<16} {count:8}  {100 * count / len(chosen):5.1f}%  "
                   f"{100 * population.get(master, 0) / cell_total:6.1f}%")


def over_represented(markers, population):
    cell_total = sum(population.values())
    chosen = {}
    for layers in (("M1",), ("M2",), ("M3",), None):
        subset = [marker for marker in markers if layers is None or marker["layer"] in layers]
        tally = {}
        for marker in subset:
            for master in marker["cells"]:
                tally[master] = tally.get(master, 0) + 1
        for master, count in tally.items():
            if count >= 100 and count / len(subset) >= 3 * population[master] / cell_total:
                chosen[master] = max(chosen.get(master, 0), count)
    return sorted(chosen, key=lambda master: -chosen[master])


def report_gates(report, markers, design, population, gates):
    cell_total = sum(population.values())
    on_gates = sum(bool(set(marker["cells"]) & set(gates)) for marker in markers)
    report(f"Masters with at least 100 markers on M1, M2, M3 or all layers and there three times their "
           f"share of cells: {', '.join(gates)}; "
           f"{on_gates} markers ({100 * on_gates / len(markers):.1f}%) on them, "
           f"{100 * sum(population[gate] for gate in gates) / cell_total:.1f}% of all cells")

    # Name the pins of those cells that the M1 markers join
    pairs = {}
    for marker in markers:
        if marker["layer"] != "M1":
            continue
        nets = {design.net_index[name] for kind, name in marker["sources"] if kind == "net"}
        for inst in marker["cell_insts"]:
            master = re.sub(r"_ASAP7_75t_S?L$", "", str(design.master_names[design.inst_master[inst]]))
            if master not in gates:
                continue
            pins = sorted(str(design.pin_names[design.iterm_pin[term]]) for term in design.inst_terms(inst)
                          if int(design.iterm_net[term]) in nets)
            key = f"{master} {' and '.join(pins) if pins else 'no pin of the cell'}"
            pairs[key] = pairs.get(key, 0) + 1
    report("M1 markers on those masters by the cell's pins on the named nets:")
    for key, count in sorted(pairs.items(), key=lambda item: -item[1])[:8]:
        report(f"  {key:<40} {count:6}")

    # Name the master most often under each type
    report("Master most often under each type:")
    for kind in sorted({marker["type"] for marker in markers}):
        chosen = [marker for marker in markers if marker["type"] == kind]
        tally = {}
        for marker in chosen:
            for master in marker["cells"]:
                tally[master] = tally.get(master, 0) + 1
        if tally:
            master = max(tally, key=tally.get)
            report(f"  {kind:<24} {master:<12} {tally[master]:6} of {len(chosen)}")


def report_hotspot(report, markers, design, grid, features, placed, gates):
    modules = bin_modules(design, grid, 1)
    counts = grid.count(*marker_centres(markers))
    totals = {}
    for (row, column), (module, share) in modules.items():
        totals[module] = totals.get(module, 0) + counts[row, column]
    hot_module = max(totals, key=totals.get)
    hot = np.zeros(grid.shape, dtype=bool)
    for (row, column), (module, share) in modules.items():
        hot[row, column] = module == hot_module
    hot &= placed
    report(f"Bins mostly of {hot_module}: {hot.sum()}, against all {placed.sum()} placed bins:")
    for name in ["density", "usage_M2", "usage_M3", "usage_M4", "usage_M5", "usage_all"]:
        report(f"  {name:<12} {features[name][hot].mean():5.2f}  {features[name][placed].mean():5.2f}")

    # Count the over-represented gates inside those bins
    centre_x = (design.inst_box[:, 0] + design.inst_box[:, 2]) / 2
    centre_y = (design.inst_box[:, 1] + design.inst_box[:, 3]) / 2
    rows, columns = grid.index(centre_x, centre_y)
    inside = hot[rows, columns]
    masters = np.array([re.sub(r"_ASAP7_75t_S?L$", "", str(name)) for name in design.master_names])
    cell_masters = masters[design.inst_master]
    report(f"Gates and their markers inside the bins mostly of {hot_module}:")
    for gate in gates:
        cells = cell_masters == gate
        chosen = [marker for marker in markers if gate in marker["cells"]]
        within = sum(hot[marker["bin"]] for marker in chosen)
        report(f"  {gate:<12} cells {int((cells & inside).sum()):5} of {int(cells.sum()):5}   "
               f"markers {within:5} of {len(chosen):5}")


def report_nets(report, markers, design, net_classes):
    involvement = {}
    per_net = {}
    for marker in markers:
        found = set()
        for kind, name in marker["sources"]:
            if kind != "net":
                continue
            net = design.net_index.get(name)
            if net is None:
                fail(f"marker source net {name} is missing from the database")
            found.add(net_classes[net])
            per_net[name] = per_net.get(name, 0) + 1
        marker["net_classes"] = sorted(found)
        for name in found:
            involvement[name] = involvement.get(name, 0) + 1
    report.shares("Markers involving a net of each class (a marker can involve two):",
                  sorted(involvement.items(), key=lambda item: -item[1]), len(markers))

    # Tabulate the net classes by type
    classes = [name for name, count in sorted(involvement.items(), key=lambda item: -item[1])]
    report("Net classes by type:")
    report("  " + " " * 22 + "".join(f"{name:>14}" for name in classes))
    for kind in sorted({marker["type"] for marker in markers}):
        row = [sum(marker["type"] == kind and name in marker["net_classes"] for marker in markers)
               for name in classes]
        report(f"  {kind:<22}" + "".join(f"{count:>14}" for count in row))
    report("Nets most often involved:")
    for name, count in sorted(per_net.items(), key=lambda item: -item[1])[:15]:
        report(f"  {count:>5}  {name} ({net_classes[design.net_index[name]]})")


def bin_modules(design, grid, depth):
    centre_x = (design.inst_box[:, 0] + design.inst_box[:, 2]) / 2
    centre_y = (design.inst_box[:, 1] + design.inst_box[:, 3]) / 2
    rows, columns = grid.index(centre_x, centre_y)
    tallies = {}
    for inst, row, column in zip(range(len(design.inst_names)), rows, columns):
        name = str(design.inst_names[inst])
        if "." in name and not name.startswith("clk"):
            tally = tallies.setdefault((int(row), int(column)), {})
            prefix = module_prefix(name, depth)
            tally[prefix] = tally.get(prefix, 0) + 1
    modules = {}
    for key, tally in tallies.items():
        top_module = max(tally, key=tally.get)
        modules[key] = (top_module, 100.0 * tally[top_module] / sum(tally.values()))
    return modules


def report_bins(report, markers, design, grid, features, placed):
    counts = grid.count(*marker_centres(markers))

    # List the busiest bins with the module that fills them
    modules = bin_modules(design, grid, 2)
    report("Busiest bins (x, y of the lower-left corner in um; module holding most of the named cells):")
    report("   x    y  markers  density  SRAM pins  usage M2  usage M3  guides M2  module")
    for index in np.argsort(counts.ravel())[::-1][:10]:
        row, column = divmod(int(index), grid.columns)
        top_module, top_share = modules.get((row, column), ("-", 0.0))
        report(f"  {column * grid.size:3.0f}  {row * grid.size:3.0f}  {counts[row, column]:7.0f}  "
               f"{features['density'][row, column]:7.2f}  {features['sram_pins'][row, column]:9.0f}  "
               f"{features['usage_M2'][row, column]:8.2f}  {features['usage_M3'][row, column]:8.2f}  "
               f"{features['guides_M2'][row, column]:9.0f}  {top_module} ({top_share:.0f}%)")

    # Share the markers out by top-level module
    modules = bin_modules(design, grid, 1)
    module_bins = {}
    for row in range(grid.rows):
        for column in range(grid.columns):
            if placed[row, column]:
                top_module = modules.get((row, column), ("-", 0.0))[0]
                module_bins.setdefault(top_module, []).append(counts[row, column])
    report("Markers by the module holding most of a bin's named cells:")
    report("  module                  bins  markers   share  per bin")
    for module, values in sorted(module_bins.items(), key=lambda item: -sum(item[1])):
        report(f"  {module:<22} {len(values):5} {sum(values):8.0f}  {100 * sum(values) / len(markers):5.1f}%  "
               f"{np.mean(values):6.1f}")
    return counts


def report_correlation(report, markers, grid, features, placed, counts, layers):
    centre_x, centre_y = marker_centres(markers)
    by_layer = {layer: grid.count(centre_x[[marker["layer"] == layer for marker in markers]],
                                  centre_y[[marker["layer"] == layer for marker in markers]])
                for layer in layers}
    supply_vias = features["supply_vias_V2"] + features["supply_vias_V3"] + features["supply_vias_V4"]
    pairs = [("markers", counts, "cell density", features["density"]),
             ("markers", counts, "router usage, M2 to M7", features["usage_all"]),
             ("markers", counts, "guide gcells, M2 to M7", features["guides_all"]),
             ("M2 markers", by_layer.get("M2", counts * 0), "router usage M2", features["usage_M2"]),
             ("M2 markers", by_layer.get("M2", counts * 0), "guide gcells M2", features["guides_M2"]),
             ("M3 markers", by_layer.get("M3", counts * 0), "router usage M3", features["usage_M3"]),
             ("M3 markers", by_layer.get("M3", counts * 0), "guide gcells M3", features["guides_M3"]),
             ("markers", counts, "supply vias V2 to V4", supply_vias)]
    report(f"Correlation per bin, {placed.sum()} bins with rows on at least half their area (Pearson, Spearman):")
    for first_name, first, second_name, second in pairs:
        pearson, spearman = correlation(first[placed], second[placed])
        report(f"  {first_name:<11} against {second_name:<24} {pearson:6.2f} {spearman:6.2f}")

    # Compare the quartiles of density and congestion
    usage_high = np.percentile(features["usage_all"][placed], 75)
    elsewhere = [marker for marker in markers if marker["class"] == "elsewhere"]
    congested = sum(features["usage_all"][marker["bin"]] >= usage_high for marker in elsewhere)
    report(f"Markers of the class elsewhere in the top quartile of router usage (at least {usage_high:.2f}): "
           f"{congested} of {len(elsewhere)}")
    report("Markers per bin by quartile of the bins' figures:")
    for name, values in (("cell density", features["density"]), ("router usage, M2 to M7", features["usage_all"]),
                         ("guide gcells, M2 to M7", features["guides_all"])):
        values = values[placed]
        edges = np.percentile(values, [0, 25, 50, 75, 100])
        quartile = np.clip(np.searchsorted(edges, values, side="right") - 1, 0, 3)
        digits = 2 if values.max() <= 2 else 0
        cells = [f"{edges[index]:.{digits}f}-{edges[index + 1]:.{digits}f}: "
                 f"{counts[placed][quartile == index].mean():5.1f}" for index in range(4)]
        report(f"  {name:<24} " + "   ".join(cells))
    return by_layer


def write_tables(out, markers, grid, features, counts, types, by_layer):
    centre_x, centre_y = marker_centres(markers)
    by_type = {kind: grid.count(centre_x[[marker["type"] == kind for marker in markers]],
                                centre_y[[marker["type"] == kind for marker in markers]]) for kind in types}
    columns = sorted(features)
    with open(os.path.join(out, "bins.csv"), "w") as table:
        table.write(",".join(["x_um", "y_um", "markers"] + [f"type_{kind.replace(' ', '_')}" for kind in types]
                             + [f"layer_{layer}" for layer in by_layer] + columns) + "\n")
        for row in range(grid.rows):
            for column in range(grid.columns):
                values = ([column * grid.size, row * grid.size, counts[row, column]]
                          + [by_type[kind][row, column] for kind in types]
                          + [by_layer[layer][row, column] for layer in by_layer]
                          + [features[name][row, column] for name in columns])
                table.write(",".join(f"{value:.4g}" for value in values) + "\n")
    with open(os.path.join(out, "markers.csv"), "w") as table:
        table.write("type,layer,x_um,y_um,class,density,pin_gap_um,supply_gap_um,cells,net_classes,sources\n")
        for marker, x, y in zip(markers, centre_x, centre_y):
            sources = " ".join(f"{kind}:{name}" for kind, name in marker["sources"])
            table.write(f"{marker['type']},{marker['layer']},{x:.3f},{y:.3f},{marker['class']},"
                        f"{marker['density']:.3f},{marker['pin_gap']:.3f},{marker['supply_gap']:.3f},"
                        f"{'+'.join(marker['cells'])},{'+'.join(marker['net_classes'])},\"{sources}\"\n")


def report_l1(report, design, settings):
    port_names = [str(name) for name in design.data["port_names"]]
    l1_ports = [number for number, name in enumerate(port_names) if name.startswith("l1_")]
    if not l1_ports:
        fail("no l1_* ports in the database")
    port_box = design.data["port_box"] / design.dbu
    port_x = (port_box[l1_ports, 0] + port_box[l1_ports, 2]) / 2
    pin_span = (float(port_x.min()), float(port_x.max()))
    top = float(design.die[3])
    port_input = design.data["port_input"]
    port_net = design.data["port_net"]
    inputs = [int(port_net[number]) for number in l1_ports if port_input[number]]
    outputs = [int(port_net[number]) for number in l1_ports if not port_input[number]]
    regions = [str(name) for name in design.data["regions"]]
    report(f"L1 pins: {len(l1_ports)} on the north edge from x {pin_span[0]:.1f} to {pin_span[1]:.1f} um "
           f"({len(inputs)} inputs, {len(outputs)} outputs); placement regions in the database: "
           f"{', '.join(regions) if regions else 'none'}")

    # Trace three register stages from the inputs and one back from the outputs
    stages = []
    start = inputs
    for stage in range(3):
        nets, registers, macros, cut = trace_forward(design, start, settings.max_logic)
        stages.append((nets, registers, macros))
        report(f"Stage {stage + 1}: {len(registers)} registers through {len(nets)} nets "
               f"({cut} paths cut after {settings.max_logic} logic levels)")
        for inst, pins in macros.items():
            buses = sorted({re.sub(r"\[\d+\]", "", pin) for pin in pins})
            report(f"  reaches {design.inst_names[inst]}: {len(pins)} pins ({', '.join(buses)})")
        start = sorted({net for inst in registers for net in design.outputs(inst)})
    request_nets, request_registers = trace_backward(design, outputs, settings.max_logic)

    # Place the registers of each stage by module
    rows = []
    for title, registers in (("Stage 1 registers, fed by the L1 inputs", stages[0][1]),
                             ("Stage 2 registers, fed by stage 1", stages[1][1]),
                             ("Registers driving the L1 outputs", request_registers)):
        report(f"{title}, by module (median distance to the L1 pin span in um):")
        report("  module                                        regs  centre x, y      x span       y span"
               "     distance")
        for row in group_registers(design, registers, pin_span, top)[:12]:
            report(f"  {row[0]:<44} {row[1]:5}  {row[2]:6.1f} {row[3]:6.1f}  {row[4]:5.1f}-{row[5]:5.1f}  "
                   f"{row[6]:5.1f}-{row[7]:5.1f}  {row[8]:6.1f}")
            rows.append((title,) + row)
    with open(os.path.join(settings.out, "l1_registers.csv"), "w") as table:
        table.write("set,module,registers,centre_x,centre_y,x_min,x_max,y_min,y_max,median_distance\n")
        for row in rows:
            table.write(",".join(f"\"{value}\"" if isinstance(value, str) else f"{value:.2f}" for value in row) + "\n")

    # Place every top-level module's registers
    registers = {inst: 0 for inst in range(len(design.inst_names))
                 if design.is_sequential(inst) and not design.inst_block[inst]}
    report("Registers of every top-level module (median distance to the L1 pin span in um):")
    report("  module                                        regs  centre x, y      x span       y span"
           "     distance")
    for row in sorted(group_registers(design, registers, pin_span, top, 1)):
        report(f"  {row[0]:<44} {row[1]:5}  {row[2]:6.1f} {row[3]:6.1f}  {row[4]:5.1f}-{row[5]:5.1f}  "
               f"{row[6]:5.1f}-{row[7]:5.1f}  {row[8]:6.1f}")

    labels = {}
    for net in stages[1][0]:
        labels[net] = "L1 stage 1 registers onward"
    for net in stages[0][0] | set(outputs) | request_nets:
        labels[net] = "L1 pins to stage 1 registers"
    return port_x, labels


def report_band(report, markers, design, net_classes, labels, out):
    band = find_band(design, 2.0)
    report(f"Band: M5 and M7 vertical wiring peaks at {band['peak']:.0f} um per 2 um column "
           f"(median column {band['median']:.0f} um); at least half the peak from x {band['x'][0]:.0f} "
           f"to {band['x'][1]:.0f} um, y {band['y'][0]:.0f} to {band['y'][1]:.0f} um")

    # Sum each net's wire in the band, then group the nets
    macro_nets = macro_net_groups(design)
    inside = (band["centre_x"] >= band["x"][0]) & (band["centre_x"] < band["x"][1])
    per_net = {}
    for net, length in zip(design.data["wire_net"][band["mask"]][inside], band["length"][inside]):
        per_net[int(net)] = per_net.get(int(net), 0.0) + float(length)
    total = sum(per_net.values())
    group_of = {net: net_group(design, net, net_classes, labels, macro_nets) for net in per_net}
    groups = {}
    for net, length in per_net.items():
        entry = groups.setdefault(group_of[net], [0, 0.0, []])
        entry[0] += 1
        entry[1] += length
        entry[2].append(net)

    # Measure each group's nets over their whole route and find their drivers
    boxes = design.data["wire_box"] / design.dbu
    routed = np.bincount(design.data["wire_net"], weights=np.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]),
                         minlength=len(design.net_names))
    # Describe the largest group
    top_group = max(groups, key=lambda group: groups[group][1])
    members = groups[top_group][2]
    unnamed = sum(bool(re.match(r"(_\d+_|net\d+)$", str(design.net_names[net]))) for net in members)
    report(f"Largest group {top_group}: {len(members) - unnamed} named nets and {unnamed} unnamed ones "
           "behind buffers")
    pin_boxes = [box for box, net in zip(design.data["macro_pin_box"] / design.dbu, design.data["macro_pin_net"])
                 if macro_nets.get(int(net)) == top_group]
    if pin_boxes:
        pin_boxes = np.array(pin_boxes)
        report(f"  its {len(pin_boxes)} macro pins lie in x {pin_boxes[:, 0].min():.1f} to {pin_boxes[:, 2].max():.1f}, "
               f"y {pin_boxes[:, 1].min():.1f} to {pin_boxes[:, 3].max():.1f} um")
    report(f"Band wiring on M5 and M7: {total:.0f} um on {len(per_net)} nets, by group "
           "(median routed length per net, median driver y):")
    for group, (nets, length, members) in sorted(groups.items(), key=lambda item: -item[1][1])[:14]:
        drivers = [design.centre(design.driver(root_net(design, net)))[1] for net in members
                   if design.driver(root_net(design, net)) >= 0]
        driver_y = f"{np.median(drivers):5.0f}" if drivers else "    -"
        report(f"  {group:<58} {nets:5} nets {length:7.0f} um {100 * length / total:5.1f}%  "
               f"{np.median(routed[members]):5.0f} um  y {driver_y}")
    with open(os.path.join(out, "band_nets.csv"), "w") as table:
        table.write("net,group,class,band_um,routed_um\n")
        for net, length in sorted(per_net.items(), key=lambda item: -item[1]):
            table.write(f"\"{design.net_names[net]}\",\"{group_of[net]}\",{net_classes[net]},{length:.2f},"
                        f"{routed[net]:.2f}\n")

    # Count the markers inside the band
    centre_x, centre_y = marker_centres(markers)
    in_band = ((centre_x >= band["x"][0]) & (centre_x < band["x"][1]) &
               (centre_y >= band["y"][0]) & (centre_y < band["y"][1])).sum()
    band_area = (band["x"][1] - band["x"][0]) * (band["y"][1] - band["y"][0])
    report(f"Markers inside the band: {in_band} of {len(markers)} on "
           f"{100 * band_area / (design.die[2] * design.die[3]):.1f}% of the die area")
    return band


# Main

def main():
    parser = argparse.ArgumentParser(description="Map the detailed router's markers")
    parser.add_argument("--flow", default="build/flow9")
    parser.add_argument("--out", default="build/markers")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--density", type=float, default=0.70)
    parser.add_argument("--pin-distance", type=float, default=2.0)
    parser.add_argument("--supply-distance", type=float, default=0.1)
    parser.add_argument("--max-logic", type=int, default=8)
    parser.add_argument("--picture")
    settings = parser.parse_args()

    # Check the inputs
    inputs = {name: os.path.join(settings.flow, name) for name in ("route_drc.rpt", "route.log", "route.odb")}
    for path in inputs.values():
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(settings.out, exist_ok=True)

    # Read the markers and check them against the router's own table
    log(f"reading {inputs['route_drc.rpt']}")
    markers = read_report(inputs["route_drc.rpt"])
    table, total, vias = read_route_log(inputs["route.log"])
    check_against_log(markers, table, total)

    # Read the routed database
    dump_path = os.path.join(settings.out, "route_dump.npz")
    run_dump(inputs["route.odb"], dump_path)
    log(f"loading {dump_path}")
    design = Design(dump_path)
    if len(design.data["wire_net"]) == 0 or len(design.data["guide_net"]) == 0:
        fail("the database holds no routed wires or no route guides")
    if len(design.data["via_net"]) != vias:
        fail(f"the database holds {len(design.data['via_net'])} vias, the log {vias}: not the same routing")
    log(f"database and log agree: {vias} vias")

    # Measure the bins and classify the markers and nets
    grid = Grid(design.die, settings.bin)
    log(f"measuring {grid.columns} x {grid.rows} bins of {settings.bin:g} um")
    features = bin_features(design, grid)
    placed = features["free_um2"] > 0.5 * settings.bin * settings.bin
    net_classes = classify_nets(design)
    classify_markers(markers, design, features, grid, settings)
    population = cells_under(markers, design, grid)

    # Report
    report = Summary(os.path.join(settings.out, "summary.txt"))
    report(f"Markers: {len(markers)} from {inputs['route_drc.rpt']}")
    types, layers = report_causes(report, markers, features, placed, settings)
    report_grid(report, design)
    report_cells(report, markers, population)
    gates = over_represented(markers, population)
    report_gates(report, markers, design, population, gates)
    report_nets(report, markers, design, net_classes)
    counts = report_bins(report, markers, design, grid, features, placed)
    report_hotspot(report, markers, design, grid, features, placed, gates)
    by_layer = report_correlation(report, markers, grid, features, placed, counts, layers)
    write_tables(settings.out, markers, grid, features, counts, types, by_layer)
    log("tracing the L1 line")
    port_x, labels = report_l1(report, design, settings)
    band = report_band(report, markers, design, net_classes, labels, settings.out)

    # Draw the map
    picture = settings.picture or os.path.join(settings.out, "route_markers.png")
    draw_picture(picture, design, features, grid, markers, band, port_x, 3.0)
    report(f"Picture: {picture}, {os.path.getsize(picture)} bytes")
    report.close()
    log(f"wrote summary.txt, bins.csv, markers.csv, l1_registers.csv and band_nets.csv in {settings.out}")
    print("MARKER MAP DONE", flush=True)


if __name__ == "__main__":
    if os.environ.get("MARKER_MAP_DUMP"):
        dump_database(os.environ["MARKER_MAP_DB"], os.environ["MARKER_MAP_DUMP"], os.environ["MARKER_MAP_SOURCE"])
        sys.exit(0)
    main()
