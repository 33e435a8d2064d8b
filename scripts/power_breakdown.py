#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power of one level by unit and kind
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

import netlist

KINDS = ["clock", "sequential", "combinational", "macro"]
KIND_LIMIT_PERCENT = 1.0

# Rows hold watts in single precision
ROW_TOLERANCE = 1e-5
ROW_FLOOR_W = 1e-15

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_INPUT = "CLK"
SCAN_PINS = {"SE", "SI", "scan_en", "scan_in"}
SCAN_ENABLE_PORT = "scan_en"

CLOCK_TREE = "clock tree"
SCAN = "scan"
SPARES = "spares"
OTHER = "other"
SPARE_NAME = re.compile(r"spare\d+_")

# ============================================================================
# Units of each level
# ============================================================================
# Instance name patterns are tried in order from the start of the name.
# Output ports give the unit of the cells that reach nothing else.
LEVELS = {
    "txs_tile": {
        "units": [
            ("precoder", r"u_precoder\."),
            ("shaper", r"u_shaper\."),
            ("pre-emphasis", r"u_preemph\."),
            ("tap registers", r"u_tap\w*\."),
            ("input stage", r"(symbols|valid_stage|swap_stage)\["),
        ],
        "ports": [
            ("input stage", r"smp_valid$"),
            ("pre-emphasis", r"smp_"),
            (SCAN, r"scan_out"),
        ],
    },
    "txs_top": {
        "units": [
            ("P1", r"u_ingress\."),
            ("P2", r"u_egress\."),
            ("clamps", r"(\S*\.)?u_clamp\."),
            ("decoder", r"u_decoder\."),
            ("BIST", r"u_tap_engine\.(\S*\.)?u_mbist\."),
            ("tap engine", r"u_tap_engine\."),
            ("status and sequencer",
             r"(u_status|u_power_seq|u_sync_\w+|u_\w+_reset_sync|u_upper_clock_gate)\.|upper_reset_n\$"),
            ("SRAMs", r"u_sram_[ab]\."),
            ("tiles", r"u_tile\d+$"),
        ],
        "ports": [
            ("P2", r"smp_"),
            ("status and sequencer", r"mgmt_"),
            (SCAN, r"scan_out"),
        ],
    },
}


class BreakdownError(Exception):
    pass


def figure_key(kind):
    return "%s_power_mw" % kind


# ============================================================================
# Inputs
# ============================================================================

def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error))


def figures_of(report, path):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError("%s has no figures" % path)
    needed = ["power_mw"] + [figure_key(kind) for kind in KINDS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError("%s lacks the figures %s" % (path, ", ".join(missing)))
    return figures


def read_rows(path):
    """Rows of the instance table, in watts"""
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError("%s line 1: expected the columns %s" % (path, " ".join(COLUMNS)))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError("%s line %d: %d columns, expected %d" % (path, number, len(fields), len(COLUMNS)))
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError("%s line %d: a power is not a number" % (path, number))
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + ROW_FLOOR_W:
                raise BreakdownError("%s line %d: total %g W of %s is not internal + switching + leakage"
                                     % (path, number, total, fields[0]))
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise BreakdownError("%s holds no instances" % path)
    return rows


def read_clock_ports(path):
    """Ports of the clocks of the power mode"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    if "create_generated_clock" in text:
        raise BreakdownError("%s has generated clocks, which are not traced" % path)
    ports = []
    for match in re.finditer(r"^create_clock\s.*\[get_ports \{?([^\s\}\]]+)\}?\]", text, re.M):
        ports.append(match.group(1))
    if not ports:
        raise BreakdownError("%s creates no clock on a port" % path)
    return ports


def read_macro_adders(path):
    """power.macro_mw of a sign-off configuration and of the files it includes"""
    adders = {}
    pending = [path]
    while pending:
        name = pending.pop()
        try:
            with open(name, "rb") as handle:
                settings = tomllib.load(handle)
        except OSError as error:
            raise BreakdownError("cannot read %s: %s" % (name, error.strerror))
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError("cannot read %s: %s" % (name, error))
        included = settings.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for cell, value in settings.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = float(value)
    return adders


def read_block(argument):
    """Power and pin directions of a hardened block from its own run"""
    cell, separator, folder = argument.partition("=")
    if not separator or not cell or not folder:
        raise BreakdownError("--block takes CELL=FOLDER, not %s" % argument)
    report_path = os.path.join(folder, "report.json")
    power = figures_of(read_json(report_path), report_path)["power_mw"]
    netlist_path = os.path.join(folder, "layout", "final.v")
    try:
        modules = netlist.read(netlist_path)
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (netlist_path, error.strerror))
    if cell not in modules:
        raise BreakdownError("%s holds no module %s" % (netlist_path, cell))
    return cell, power, dict(modules[cell].ports)


# ============================================================================
# Netlist
# ============================================================================

class Design:
    def __init__(self, module, directions):
        self.module = module
        self.connectivity = netlist.Connectivity(module, directions)
        self.by_name = {netlist.plain(instance.name): instance for instance in module.instances}

    def is_kit_cell(self, instance):
        return netlist.VT_SUFFIX.search(instance.master) is not None

    def is_register(self, instance):
        return self.is_kit_cell(instance) and REGISTER.match(instance.family()) is not None

    def is_clock_gate(self, instance):
        return self.is_kit_cell(instance) and CLOCK_GATE.match(instance.family()) is not None

    def is_combinational(self, instance):
        return self.is_kit_cell(instance) and not self.is_register(instance) and not self.is_clock_gate(instance)

    def pins(self, instance, direction):
        for pin, bits in instance.pins.items():
            if self.connectivity.direction(instance, pin) == direction:
                for bit in bits:
                    if not netlist.is_constant(bit):
                        yield pin, self.module.net(bit)

    def outputs(self, instance):
        return [net for _, net in self.pins(instance, "output")]

    def port_nets(self, port):
        return [self.module.net(bit) for bit in self.module.port_bits(port)]

    def clock_cells(self, clock_ports):
        """Cells with an output on a clock network

        Clocks pass through combinational cells and through the clock input
        of a clock gate, and end at registers and macros."""
        found = set()
        pending = []
        seen = set()
        for port in clock_ports:
            if port not in self.module.ports:
                raise BreakdownError("clock port %s is not a port of %s" % (port, self.module.name))
            pending.extend(self.port_nets(port))
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, _ in self.connectivity.loads(net):
                if instance is None:
                    continue
                if self.is_combinational(instance) or (self.is_clock_gate(instance) and pin == CLOCK_GATE_INPUT):
                    found.add(netlist.plain(instance.name))
                    pending.extend(self.outputs(instance))
        return found

    def scan_enable_tree(self):
        """Buffers and inverters driven from the scan enable port"""
        found = set()
        if SCAN_ENABLE_PORT not in self.module.ports:
            return found
        pending = self.port_nets(SCAN_ENABLE_PORT)
        while pending:
            net = pending.pop()
            for instance, _, _ in self.connectivity.loads(net):
                if instance is None or not self.is_kit_cell(instance):
                    continue
                family = instance.family()
                name = netlist.plain(instance.name)
                if (netlist.BUFFER.match(family) or netlist.INVERTER.match(family)) and name not in found:
                    found.add(name)
                    pending.extend(self.outputs(instance))
        return found


# ============================================================================
# Attribution
# ============================================================================

class Attribution:
    def __init__(self, design, level, clock_cells, scan_tree):
        self.design = design
        self.units = [(unit, re.compile(pattern)) for unit, pattern in level["units"]]
        self.ports = [(unit, re.compile(pattern)) for unit, pattern in level["ports"]]
        self.clock_cells = clock_cells
        self.scan_tree = scan_tree
        self.reached = {}

    def named_unit(self, name):
        if SPARE_NAME.match(name):
            return SPARES
        for unit, pattern in self.units:
            if pattern.match(name):
                return unit
        return None

    def port_unit(self, port):
        for unit, pattern in self.ports:
            if pattern.match(port):
                return unit
        return OTHER

    def passes_through(self, instance):
        name = netlist.plain(instance.name)
        return (self.design.is_combinational(instance) and self.named_unit(name) is None
                and name not in self.clock_cells)

    def endpoint_unit(self, instance, pin):
        if pin in SCAN_PINS:
            return SCAN
        name = netlist.plain(instance.name)
        unit = self.named_unit(name)
        if unit is not None:
            return unit
        if name in self.clock_cells:
            return CLOCK_TREE
        return OTHER

    def reach(self, start):
        """Units of the registers, macros, named cells and ports that a net reaches"""
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.reached and not expanded:
                continue
            loads = self.design.connectivity.loads(net)
            if not expanded:
                # Marked empty while open, so that a loop of cells ends
                self.reached[net] = frozenset()
                stack.append((net, True))
                for instance, _, _ in loads:
                    if instance is not None and self.passes_through(instance):
                        stack.extend((output, False) for output in self.design.outputs(instance)
                                     if output not in self.reached)
                continue
            units = set()
            for instance, pin, _ in loads:
                if instance is None:
                    units.add(self.port_unit(pin.split("[")[0]))
                elif self.passes_through(instance):
                    for output in self.design.outputs(instance):
                        units |= self.reached.get(output, frozenset())
                else:
                    units.add(self.endpoint_unit(instance, pin))
            self.reached[net] = frozenset(units)
        return self.reached[start]

    def shares(self, name, instance):
        """Units of one instance with the share of its power that each takes"""
        if name in self.clock_cells:
            return {CLOCK_TREE: 1.0}
        unit = self.named_unit(name)
        if unit is not None:
            return {unit: 1.0}
        if name in self.scan_tree:
            return {SCAN: 1.0}
        if instance is None or not self.design.is_combinational(instance):
            return {OTHER: 1.0}
        units = set()
        for output in self.design.outputs(instance):
            units |= self.reach(output)
        # Scan counts only where nothing else is reached. The power is split
        # equally over the other units, as a cell serves each of them.
        if len(units) > 1:
            units.discard(SCAN)
        if not units:
            return {OTHER: 1.0}
        return {unit: 1.0 / len(units) for unit in units}


# ============================================================================
# Sums
# ============================================================================

def kind_of(name, instance, design, clock_cells):
    if instance is not None and not design.is_kit_cell(instance):
        return "macro"
    if name in clock_cells:
        return "clock"
    if instance is not None and design.is_register(instance):
        return "sequential"
    return "combinational"


def breakdown(rows, design, attribution, clock_cells, blocks, adders):
    """Milliwatts by unit and kind, with the additions of blocks and macros"""
    table = {}
    additions = []
    counts = {}
    for name, cell, total in rows:
        instance = design.by_name.get(name)
        if instance is None and total != 0.0:
            raise BreakdownError("%s (%s) draws %g W and is not in the layout netlist" % (name, cell, total))
        if instance is not None and instance.master != cell:
            raise BreakdownError("%s is a %s in the power table and a %s in the netlist"
                                 % (name, cell, instance.master))
        kind = kind_of(name, instance, design, clock_cells)
        power = 1e3 * total
        if kind == "macro":
            counts[cell] = counts.get(cell, 0) + 1
            power += blocks.get(cell, 0.0) + adders.get(cell, 0.0)
        for unit, share in attribution.shares(name, instance).items():
            table.setdefault(unit, dict.fromkeys(KINDS, 0.0))[kind] += share * power
    for cell, count in sorted(counts.items()):
        if cell in blocks:
            additions.append("%d %s at %.3f mW each, the power of the block's own run" % (count, cell, blocks[cell]))
        if cell in adders:
            additions.append("%d %s with %.3f mW each added to their instance power (power.macro_mw)"
                             % (count, cell, adders[cell]))
    return table, additions


def format_tables(name, report, figures, level, table, additions):
    lines = []
    power_check = report.get("checks", {}).get("power", {})
    totals = [item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"]
    total_text = totals[0] if totals else "%.1f mW" % figures["power_mw"]
    lines.append("%s (%s): %s" % (name, report.get("top", "?"), total_text))
    for note in power_check.get("notes", []):
        lines.append("note: %s" % note)
    lines.append("")

    order = [unit for unit, _ in level["units"]] + [CLOCK_TREE, SCAN, SPARES, OTHER]
    grand = sum(sum(kinds.values()) for kinds in table.values())
    width = max(len(unit) for unit in order + ["Total"])
    heading = "%-*s %10s %10s %13s %10s %10s %7s" % (width, "Unit (mW)", "Clock", "Sequential", "Combinational",
                                                      "Macro", "Total", "Share")
    lines.append(heading)
    lines.append("-" * len(heading))
    sums = dict.fromkeys(KINDS, 0.0)
    for unit in order:
        kinds = table.get(unit, dict.fromkeys(KINDS, 0.0))
        total = sum(kinds.values())
        for kind in KINDS:
            sums[kind] += kinds[kind]
        lines.append("%-*s %10.3f %10.3f %13.3f %10.3f %10.3f %6.1f%%" % (
            width, unit, kinds["clock"], kinds["sequential"], kinds["combinational"], kinds["macro"], total,
            100.0 * total / grand if grand else 0.0))
    lines.append("-" * len(heading))
    lines.append("%-*s %10.3f %10.3f %13.3f %10.3f %10.3f %6.1f%%" % (
        width, "Total", sums["clock"], sums["sequential"], sums["combinational"], sums["macro"], grand, 100.0))
    for addition in additions:
        lines.append("Macro power includes %s." % addition)
    lines.append("")

    failures = []
    heading = "%-14s %10s %10s %11s" % ("Kind (mW)", "Breakdown", "Sign-off", "Difference")
    lines.append(heading)
    lines.append("-" * len(heading))
    for kind, ours in [(kind, sums[kind]) for kind in KINDS] + [("total", grand)]:
        theirs = figures["power_mw" if kind == "total" else figure_key(kind)]
        percent = round(100.0 * (ours - theirs) / figures["power_mw"], 3) + 0.0 if figures["power_mw"] else 0.0
        lines.append("%-14s %10.3f %10.3f %10.3f%%" % (kind, ours, theirs, percent))
        if abs(percent) > KIND_LIMIT_PERCENT:
            failures.append("%s power %.3f mW differs from sign-off's %.3f mW by %.2f%% of the total"
                            % (kind, ours, theirs, percent))
    lines.append("Differences are in percent of sign-off's power_mw, at most %.0f%%." % KIND_LIMIT_PERCENT)
    return lines, failures


def run(arguments):
    report_path = os.path.join(arguments.run, "report.json")
    report = read_json(report_path)
    figures = figures_of(report, report_path)
    top = report.get("top")
    if top not in LEVELS:
        raise BreakdownError("%s is for %s, which has no units here" % (report_path, top))
    level = LEVELS[top]

    rows = read_rows(arguments.instances or os.path.join(arguments.run, "power", "instances.tsv"))
    clock_ports = read_clock_ports(os.path.join(arguments.run, "power", "mode.sdc"))
    adders = read_macro_adders(arguments.config) if arguments.config else {}

    directions = netlist.read_lef_pins(arguments.lef)
    blocks = {}
    for argument in arguments.block:
        cell, power, pins = read_block(argument)
        blocks[cell] = power
        directions[cell] = pins

    netlist_path = os.path.join(arguments.run, "layout", "final.v")
    try:
        module = netlist.single_top(netlist.read(netlist_path), netlist_path)
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (netlist_path, error.strerror))
    design = Design(module, directions)
    clock_cells = design.clock_cells(clock_ports)
    attribution = Attribution(design, level, clock_cells, design.scan_enable_tree())

    table, additions = breakdown(rows, design, attribution, clock_cells, blocks, adders)
    return format_tables(report.get("name", top), report, figures, level, table, additions)


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off run's instance power by unit and by kind")
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the pin directions of the cells")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="hardened block and the sign-off output folder of its own run")
    parser.add_argument("--config", help="sign-off configuration of the run, for power.macro_mw")
    parser.add_argument("--instances", help="instance table in place of the run's")
    parser.add_argument("--output", help="file for the tables, else standard output only")
    arguments = parser.parse_args()

    try:
        lines, failures = run(arguments)
    except (BreakdownError, netlist.NetlistError) as error:
        print("FAIL power breakdown could not run: %s" % error)
        return 1
    except OSError as error:
        print("FAIL power breakdown could not run: %s" % error)
        return 1

    if failures:
        lines += ["FAIL %s" % failure for failure in failures]
    else:
        lines.append("PASS every kind within %.0f%% of sign-off's total" % KIND_LIMIT_PERCENT)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
