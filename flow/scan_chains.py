#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "COUT_N", "HI", "LO", "Z"}
BUFFER = re.compile(r"^(clk)?buf$|^bufbuf$|^dlygate|^dlymetal|^clkdlybuf|^lpflow_clkbufkapwr$")
INVERTER = re.compile(r"^(clk)?inv(lp)?$|^bufinv$|^lpflow_clkinvkapwr$")
SCAN_FLOP = re.compile(r"^s(e)?df")
PLAIN_FLOP = re.compile(r"^(e)?df|^dl[a-z]*$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
HEADER = [0, 0, 1, 1, 0, 1, 0, 1]
SNAPSHOTS = 8
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)")


class ScanError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.label = name[1:] if name.startswith("\\") else name
        self.cell = re.sub(r"_\d+$", "", master[len(CELL_PREFIX):]) if master.startswith(CELL_PREFIX) else master
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path, spans=False):
        self.text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.module = None
        self._parse(spans)

    def _parse(self, spans):
        # Blank the comments in place, so that token offsets stay true
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), self.text)
        words = TOKEN.findall(text)
        self.offsets = [match.start(1) for match in TOKEN.finditer(text)] if spans else None
        start = 0
        for index, word in enumerate(words):
            if word == ";":
                self._statement(words[start:index], start)
                start = index + 1
        if any(word != "endmodule" for word in words[start:]):
            raise ScanError("the netlist ends inside a statement")

    def _statement(self, words, start):
        while words and words[0] == "endmodule":
            words = words[1:]
            start += 1
        if not words:
            return
        keyword = words[0]
        if keyword == "module":
            if self.module is not None:
                raise ScanError("the netlist holds more than one module; write it flat")
            self.module = words[1]
        elif keyword in ("input", "output", "inout"):
            self._declaration(keyword, words[1:])
        elif keyword in ("wire", "supply0", "supply1", "tri", "reg"):
            return
        elif keyword == "assign":
            self._assign(words[1:])
        else:
            self._instance(words, start)

    def _declaration(self, direction, words):
        bits = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = net_key(word)
            keys = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            for key in keys:
                self.ports[key] = direction
                if direction == "input":
                    self.drivers[key].append(("port", key))

    def _assign(self, words):
        equal = words.index("=")
        target = expression(words[:equal])
        source = expression(words[equal + 1:])
        if isinstance(target, str):
            self.drivers[target].append(("assign", source))

    def _instance(self, words, start):
        index = 1
        if words[index] == "#":
            index = skip_group(words, index + 1)
        instance = Instance(words[0], net_key(words[index]))
        index += 1
        if words[index] != "(":
            raise ScanError(f"cannot read instance {instance.label}")
        index += 1
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise ScanError(f"instance {instance.label} connects by position; only named pins are read")
            pin = words[index + 1]
            close = skip_group(words, index + 2)
            inner = words[index + 3:close - 1]
            instance.pins[pin] = expression(inner)
            if self.offsets:
                first, last = start + index + 2, start + close - 1
                instance.spans[pin] = (self.offsets[first] + len(words[index + 2]), self.offsets[last])
            index = close
        if instance.name in self.instances:
            raise ScanError(f"instance {instance.label} appears twice")
        self.instances[instance.name] = instance
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str):
                self.drivers[net].append(("cell", instance, pin))


def net_key(word):
    if word.startswith("\\"):
        name = word[1:]
        return name if SIMPLE_NAME.fullmatch(name) else word
    return word


def skip_group(words, index):
    depth = 0
    while index < len(words):
        if words[index] in "([{":
            depth += 1
        elif words[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ScanError("unbalanced brackets in the netlist")


# A net name, ("const", bit), None for no connection, or ("complex",)
def expression(words):
    if not words:
        return None
    if len(words) == 1:
        word = words[0]
        if "'" in word:
            digits = word.split("'")[1].lstrip("sS")[1:].replace("_", "")
            if digits in ("0", "1") and word.split("'")[0] in ("", "1"):
                return ("const", int(digits))
            return ("complex",)
        if word[0].isdigit():
            return ("complex",)
        return net_key(word)
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return f"{net_key(words[0])}[{words[2]}]"
    return ("complex",)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist

    # Walk back through buffers and inverters, and clock gates if asked, to
    # (kind, item, inverted) with kind port, flop, and2, const, cell or open.
    def back(self, net, through_gates=False):
        inverted = 0
        for _ in range(256):
            if net is None:
                return "open", None, inverted
            if isinstance(net, tuple):
                if net[0] == "const":
                    return "const", net[1] ^ inverted, inverted
                return "cell", "a bus expression", inverted
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) > 1:
                raise ScanError(f"net {net} has {len(drivers)} drivers")
            if not drivers:
                return "open", net, inverted
            driver = drivers[0]
            if driver[0] == "port":
                return "port", driver[1], inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell = instance.cell
            if BUFFER.search(cell):
                net = instance.pins.get("A")
            elif INVERTER.search(cell):
                net = instance.pins.get("A")
                inverted ^= 1
            elif SCAN_FLOP.search(cell) and pin in ("Q", "Q_N"):
                return "flop", instance, inverted ^ (pin == "Q_N")
            elif through_gates and CLOCK_GATE.search(cell):
                net = instance.pins.get("CLK")
            elif cell.startswith("and2") and not cell.startswith("and2b"):
                return "and2", instance, inverted
            elif cell == "conb":
                return "const", int(pin == "HI") ^ inverted, inverted
            else:
                return "cell", instance, inverted
        raise ScanError(f"net {net} loops through buffers")


def describe(kind, item):
    if kind in ("flop", "and2", "cell") and isinstance(item, Instance):
        return f"{kind} {item.label} ({item.master})"
    return f"{kind} {item}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = []
        self.out_parity = 0
        self.clock = None
        self.edge = "posedge"


def trace(netlist, chain_count):
    tracer = Tracer(netlist)
    errors = []
    scan_flops = [inst for inst in netlist.instances.values() if SCAN_FLOP.search(inst.cell)]
    plain_flops = [inst for inst in netlist.instances.values()
                   if PLAIN_FLOP.search(inst.cell) and not CLOCK_GATE.search(inst.cell)]
    # Spare flops hold no function until a metal-only change uses one, so
    # they are on no chain; every other plain flop is an error
    spare_flops = [inst for inst in plain_flops if inst.label.startswith("spare_")]
    plain_flops = [inst for inst in plain_flops if not inst.label.startswith("spare_")]
    if spare_flops:
        print(f"scan_chains: {len(spare_flops)} spare flops left out of the chains")
    for inst in plain_flops[:10]:
        errors.append(f"{inst.label} ({inst.master}) is not a scan flop")
    if len(plain_flops) > 10:
        errors.append(f"{len(plain_flops) - 10} more flops are not scan flops")

    # Link each scan flop to its predecessor
    successors = defaultdict(list)
    predecessor = {}
    for inst in scan_flops:
        kind, item, inverted = tracer.back(inst.pins.get("SCD"))
        if kind == "flop" and item is inst:
            errors.append(f"{inst.label}: SCD comes from its own output, so the flop was never stitched")
            continue
        if kind == "flop" or (kind == "port" and item.startswith("scan_in[")):
            key = item.name if kind == "flop" else item
            successors[key].append((inst, inverted))
            predecessor[inst.name] = (kind, item)
        else:
            errors.append(f"{inst.label}: SCD traces to {describe(kind, item)}, not to a scan flop or scan_in")

    # Walk each chain from its input
    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            errors.append(f"the netlist has no port {port}")
            continue
        current, parity = port, 0
        while True:
            following = successors.get(current, [])
            if len(following) > 1:
                names = ", ".join(inst.label for inst, _ in following)
                source = current if current.startswith("scan_in") else netlist.instances[current].label
                errors.append(f"chain {index}: {source} feeds the scan input of {len(following)} flops ({names})")
                break
            if not following:
                break
            inst, inverted = following[0]
            if inst.name in on_chain:
                errors.append(f"chain {index}: loops back to {inst.label}")
                break
            on_chain.add(inst.name)
            parity ^= inverted
            chain.flops.append(inst)
            chain.parity.append(parity)
            current = inst.name
        last = chain.flops[-1] if chain.flops else None
        errors.extend(check_output(tracer, netlist, chain, last))
        errors.extend(check_clocks(tracer, chain))

    # Every scan flop must sit on a chain
    stray = [inst for inst in scan_flops if inst.name not in on_chain]
    for inst in stray[:10]:
        source = predecessor.get(inst.name)
        after = f", after {describe(*source)}" if source else ""
        errors.append(f"{inst.label} is on no chain{after}")
    if len(stray) > 10:
        errors.append(f"{len(stray) - 10} more scan flops are on no chain")
    return chains, scan_flops, errors


def check_output(tracer, netlist, chain, last):
    port = f"scan_out[{chain.index}]"
    if port not in netlist.ports:
        return [f"the netlist has no port {port}"]
    kind, gate, out_inverted = tracer.back(port)
    if kind != "and2":
        return [f"chain {chain.index}: {port} is driven by {describe(kind, gate)}, not by an and2 with test_mode"]
    sides = [tracer.back(gate.pins.get(pin)) for pin in ("A", "B")]
    enables = [side for side in sides if side[0] == "port" and side[1] == "test_mode"]
    data = [side for side in sides if not (side[0] == "port" and side[1] == "test_mode")]
    if len(enables) != 1 or enables[0][2]:
        return [f"chain {chain.index}: {gate.label} is not enabled by test_mode"]
    kind, item, inverted = data[0]
    if last is None:
        return [f"chain {chain.index}: holds no flop ({port} traces to {describe(kind, item)})"]
    if kind != "flop" or item is not last:
        return [f"chain {chain.index}: ends at {last.label} after {len(chain.flops)} flops, "
                f"but {gate.label} takes {describe(kind, item)}"]
    chain.out_parity = chain.parity[-1] ^ inverted ^ out_inverted
    return []


def check_clocks(tracer, chain):
    clocks = set()
    for inst in chain.flops:
        pin = "CLK" if "CLK" in inst.pins else "CLK_N"
        kind, item, inverted = tracer.back(inst.pins.get(pin), through_gates=True)
        if kind != "port":
            return [f"chain {chain.index}: the clock of {inst.label} traces to {describe(kind, item)}"]
        clocks.add((item, inverted ^ (pin == "CLK_N")))
    if len(clocks) > 1:
        return [f"chain {chain.index}: mixes clocks {sorted(clocks)}"]
    if clocks:
        chain.clock, falling = clocks.pop()
        chain.edge = "negedge" if falling else "posedge"
    return []


def write_report(path, chains):
    with open(path, "w") as report:
        for chain in chains:
            for position, (inst, parity) in enumerate(zip(chain.flops, chain.parity)):
                report.write(f"{chain.index} {position} {inst.label} {parity}\n")


def pattern(chain_index, length):
    generator = random.Random(0x5CA4 + chain_index)
    bits = HEADER + [generator.getrandbits(1) for _ in range(max(0, length - len(HEADER)))]
    return bits[:length]


def escaped(name):
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name.lstrip("\\") + " "


def write_testbench(path, chains, netlist, periods):
    domains = sorted({chain.clock for chain in chains})
    shifts = {domain: max(2 * len(chain.flops) + len(HEADER) for chain in chains if chain.clock == domain)
              for domain in domains}
    count = len(chains)
    inputs = sorted({key.split("[")[0] for key, direction in netlist.ports.items() if direction == "input"})
    outputs = sorted({key.split("[")[0] for key, direction in netlist.ports.items() if direction != "input"})
    widths = defaultdict(int)
    for key in netlist.ports:
        if "[" in key:
            widths[key.split("[")[0]] += 1

    lines = []
    emit = lines.append
    emit("// Scan shift testbench, written by flow/scan_chains.py")
    emit("")
    emit("`timescale 1ns / 1ps")
    emit("")
    emit("module tpcc_scan_tb;")
    emit("")
    for domain in domains:
        emit(f"    localparam realtime {domain.upper()}_PERIOD = {periods[domain]};")
        emit(f"    localparam int {domain.upper()}_SHIFTS = {shifts[domain]};")
    emit(f"    localparam int SNAPSHOTS = {SNAPSHOTS};")
    emit("")
    for name in inputs + outputs:
        kind = "logic" if name in inputs else "wire"
        width = f"[{widths[name] - 1}:0] " if widths[name] else ""
        emit(f"    {kind} {width}{name};")
    emit("")
    emit(f"    bit clock_run [{len(domains)}];")
    emit(f"    bit chain_done [{count}];")
    emit(f"    int bits_checked [{count}];")
    emit(f"    int bit_errors [{count}];")
    emit(f"    int first_wrong [{count}];")
    emit(f"    string first_wrong_name [{count}];")
    emit("    int failures;")
    emit("    int probe_failures;")
    emit("")
    emit("    tpcc dut (")
    emit(",\n".join(f"        .{name}({name})" for name in inputs + outputs))
    emit("    );")
    emit("")

    # Clocks
    for number, domain in enumerate(domains):
        emit(f"    // Run {domain} until its chains are through, then hold it low")
        emit("    initial begin")
        emit(f"        {domain} = 1'b0;")
        emit("        forever begin")
        emit(f"            #({domain.upper()}_PERIOD / 2);")
        emit(f"            if (clock_run[{number}] || {domain})")
        emit(f"                {domain} = !{domain};")
        emit("        end")
        emit("    end")
        emit("")
        members = " && ".join(f"chain_done[{chain.index}]" for chain in chains if chain.clock == domain)
        emit("    initial begin")
        emit(f"        wait ({members});")
        emit(f"        clock_run[{number}] = 1'b0;")
        emit("    end")
        emit("")

    # Patterns
    emit("    // Shift patterns")
    for chain in chains:
        bits = pattern(chain.index, shifts[chain.clock])
        text = "".join(str(bit) for bit in bits)
        emit(f"    localparam bit [0:{len(bits) - 1}] PATTERN_{chain.index} = {len(bits)}'b{text};")
    emit("")

    # One driver and checker per chain
    # A bit goes in at the inactive edge, and the bit that went in one chain
    # length earlier is due at scan_out by the same edge.
    for chain in chains:
        index = chain.index
        clock = chain.clock
        edge = "posedge" if chain.edge == "negedge" else "negedge"
        length = len(chain.flops)
        limit = f"{clock.upper()}_SHIFTS"
        expected = f"(PATTERN_{index}[shift - {length}] ^ 1'b{chain.out_parity})"
        emit(f"    // Chain {index}: {length} flops on {clock}")
        emit("    initial begin")
        emit(f"        scan_in[{index}] = 1'b0;")
        emit(f"        wait (clock_run[{domains.index(clock)}]);")
        emit(f"        for (int shift = 0; shift <= {limit}; shift++) begin")
        emit(f"            @({edge} {clock});")
        emit(f"            if (shift >= {length}) begin")
        emit(f"                bits_checked[{index}]++;")
        emit(f"                if (scan_out[{index}] !== {expected}) begin")
        emit(f"                    bit_errors[{index}]++;")
        emit(f"                    if (bit_errors[{index}] <= 5)")
        emit(f"                        $display(\"scan: chain {index} bit %0d: scan_out %b, expected %b\",")
        emit(f"                                 shift - {length}, scan_out[{index}], {expected});")
        emit("                end")
        emit("            end")
        emit(f"            if (shift > {limit} - SNAPSHOTS)")
        emit(f"                probe_chain_{index}(shift);")
        emit(f"            if (shift < {limit})")
        emit(f"                scan_in[{index}] = PATTERN_{index}[shift];")
        emit("            if (shift > 0 && shift % 1000 == 0)")
        emit(f"                $display(\"scan: chain {index} %0d of %0d shifts\", shift, {limit});")
        emit("        end")
        emit(f"        chain_done[{index}] = 1'b1;")
        emit("    end")
        emit("")

    # Probes
    # Each chain compares every flop with the bit that should rest in it at its
    # last eight shifts. A stuck flop escapes all eight only one time in 256,
    # so the first wrong position along the chain is almost always the fault.
    emit("    // Compare a flop with the bit that should rest in it")
    emit("    task automatic probe(input int chain, input int position, input string name,")
    emit("                         input logic state, input logic expected);")
    emit("        if (state !== expected) begin")
    emit("            probe_failures++;")
    emit("            if (first_wrong[chain] < 0) begin")
    emit("                first_wrong[chain] = position;")
    emit("                first_wrong_name[chain] = name;")
    emit("            end")
    emit("        end")
    emit("    endtask")
    emit("")
    for chain in chains:
        emit(f"    task automatic probe_chain_{chain.index}(input int shift);")
        for position, (inst, parity) in enumerate(zip(chain.flops, chain.parity)):
            label = inst.label.replace('"', '\\"')
            expected = f"PATTERN_{chain.index}[shift - {position + 1}] ^ 1'b{parity}"
            emit(f"        probe({chain.index}, {position}, \"{label}\", dut.{escaped(inst.name)}.Q, {expected});")
        emit("    endtask")
        emit("")

    # Sequence
    emit("    initial begin")
    emit("        failures = 0;")
    emit("        probe_failures = 0;")
    emit("        foreach (first_wrong[chain])")
    emit("            first_wrong[chain] = -1;")
    for name in inputs:
        if name not in ("clk", "ring_clk", "scan_in"):
            emit(f"        {name} = '0;")
    emit("")
    emit("        // Check the output gate")
    emit("        #1;")
    emit("        if (scan_out !== '0) begin")
    emit("            $display(\"scan: scan_out is %b while test_mode is 0\", scan_out);")
    emit("            failures++;")
    emit("        end")
    emit("")
    emit("        // Enter test mode through a reset")
    emit("        test_mode = 1'b1;")
    emit("        scan_en = 1'b1;")
    emit("        #100;")
    emit("        rst_n = 1'b1;")
    emit("        ring_rst_n = 1'b1;")
    emit("        #100;")
    emit("")
    emit("        // Shift every chain")
    emit(f"        $display(\"scan: shifting {count} chains\");")
    for number in range(len(domains)):
        emit(f"        clock_run[{number}] = 1'b1;")
    emit("        wait (" + " && ".join(f"chain_done[{index}]" for index in range(count)) + ");")
    emit("        #100;")
    emit("")
    emit("        // Report")
    emit("        foreach (bits_checked[chain]) begin")
    emit("            failures += bit_errors[chain];")
    emit("            $display(\"scan: chain %0d: %0d bits checked, %0d wrong\", chain, bits_checked[chain], bit_errors[chain]);")
    emit("            if (first_wrong[chain] >= 0)")
    emit("                $display(\"scan: chain %0d: first flop in the wrong state at position %0d (%s)\",")
    emit("                         chain, first_wrong[chain], first_wrong_name[chain]);")
    emit("        end")
    emit("        $display(\"scan: %0d bit errors, %0d flop states wrong in %0d snapshots\", failures, probe_failures, SNAPSHOTS);")
    emit("        if (failures == 0 && probe_failures == 0) begin")
    emit("            $display(\"SCAN SHIFT PASS\");")
    emit("            $finish;")
    emit("        end")
    emit("        $display(\"SCAN SHIFT FAIL\");")
    emit("        $fatal(1, \"scan shift failed\");")
    emit("    end")
    emit("")
    emit("    // Stop a run that hangs")
    timeout = max(shifts[domain] * periods[domain] for domain in domains) * 1.2 + 10000
    emit("    initial begin")
    emit(f"        #{timeout:.0f};")
    emit("        $display(\"SCAN SHIFT FAIL\");")
    emit("        $fatal(1, \"scan shift timed out\");")
    emit("    end")
    emit("")
    emit("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Copy the netlist with one fault in the middle of chain 3
def corrupt(netlist, chains, kind, path):
    chain = chains[3 % len(chains)]
    position = len(chain.flops) // 2
    if kind == "reset":
        while "RESET_B" not in chain.flops[position].pins:
            position += 1
    first, second = chain.flops[position], chain.flops[position + 1]
    edits = []
    if kind == "cut":
        edits.append((first.spans["SCD"], text_of(first.pins.get("D") or ("const", 0))))
    elif kind == "swap":
        edits.append((first.spans["SCD"], text_of(second.pins["SCD"])))
        edits.append((second.spans["SCD"], text_of(first.pins["SCD"])))
    elif kind == "enable":
        edits.append((first.spans["SCE"], "1'b0"))
    elif kind == "reset":
        edits.append((first.spans["RESET_B"], "1'b0"))
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(path).write_text(text)
    print(f"scan_chains: {kind} fault at chain {chain.index} position {position} ({first.label})")


def text_of(net):
    if isinstance(net, tuple):
        return f"1'b{net[1]}" if net[0] == "const" else "1'b0"
    return escaped(net) if net.startswith("\\") or not SIMPLE_NAME.fullmatch(net.split("[")[0]) else net


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--testbench", help="write the shift testbench here")
    parser.add_argument("--report", help="write the traced order here")
    parser.add_argument("--clock-period", action="append", default=[], metavar="CLOCK=NS",
                        help="shift period of a clock (default clk=13.333, ring_clk=40)")
    parser.add_argument("--corrupt", choices=["cut", "swap", "enable", "reset"], help="write a faulty copy instead")
    parser.add_argument("--out", help="faulty copy of the netlist")
    args = parser.parse_args()

    periods = {"clk": 13.333, "ring_clk": 40.0}
    for item in args.clock_period:
        name, value = item.split("=")
        periods[name] = float(value)

    try:
        print(f"scan_chains: reading {args.netlist}")
        netlist = Netlist(args.netlist, spans=bool(args.corrupt))
        chains, scan_flops, errors = trace(netlist, args.chains)
        for chain in chains:
            inversion = "inverting" if chain.out_parity else "not inverting"
            print(f"scan_chains: chain {chain.index}: {len(chain.flops)} flops on {chain.clock}, {inversion}")
        on_chains = sum(len(chain.flops) for chain in chains)
        print(f"scan_chains: {on_chains} of {len(scan_flops)} scan flops on {len(chains)} chains")
        if args.corrupt:
            if errors:
                raise ScanError("the netlist is already faulty")
            corrupt(netlist, chains, args.corrupt, args.out)
            return 0
        if errors:
            for error in errors:
                print(f"scan_chains: error: {error}")
            print("SCAN TRACE FAIL")
            return 1
        for chain in chains:
            if chain.clock not in periods:
                raise ScanError(f"no shift period for clock {chain.clock}")
        if args.report:
            write_report(args.report, chains)
        if args.testbench:
            write_testbench(args.testbench, chains, netlist, periods)
            print(f"scan_chains: wrote {args.testbench}")
    except ScanError as error:
        print(f"scan_chains: error: {error}")
        print("SCAN TRACE FAIL")
        return 1
    except OSError as error:
        print(f"scan_chains: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
