#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_testbench.py  Scan chains traced from netlists, shift testbench
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys
from collections import defaultdict

# =============================================================================
# Netlist reading
# =============================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def tokens(text):
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{b.lower()}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in order
        self.direction = {}             # port name -> input, output, inout
        self.width = {}                 # port or wire name -> (msb, lsb)
        self.instances = []             # (master, name, {pin: [bits]})
        self.assigns = []               # (left bit, right bit)

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{i}]" for i in select]
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, modules):
    stream = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected}, found {token} at token {position}")
        position += 1
        return token

    def name_token(token):
        return token.rstrip() if token.startswith("\\") else token

    def range_():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_token(token)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                second = int(take())
                take("]")
                step = -1 if first >= second else 1
                return module.bits(name, range(first, second + step, step))
            take("]")
            return module.bits(name, [first])
        return module.bits(name)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(name_token(take()))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(name_token(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire"):
                width = range_() if peek() == "[" else None
                while True:
                    name = name_token(take())
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            else:
                master = token
                name = name_token(take())
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = name_token(take())
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((master, name, pins))
        take("endmodule")


def read_cell_outputs(path):
    """Output pins of every cell model, by module name."""
    outputs = defaultdict(set)
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
        found = re.match(r"\s*output\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
        if module and found:
            outputs[module] |= {pin.strip() for pin in found.group(1).split(",")}
    return outputs


# =============================================================================
# Chain tracing
# =============================================================================

class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Tracer:
    def __init__(self, modules, cell_outputs, scan_flop, scan_input, scan_output):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.scan_flop = re.compile(scan_flop)
        self.scan_input = scan_input
        self.scan_output = scan_output
        self.loads = {}
        self.chains = {}

    def pin_is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin) == "output"
        return pin in self.cell_outputs.get(master, ())

    def net_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = defaultdict(list)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_is_output(master, pin):
                    continue
                for offset, bit in enumerate(bits):
                    loads[bit].append((master, name, pin, len(bits) - 1 - offset, pins))
        # An assign joins two names of one net, and the right side drives it.
        for left, right in module.assigns:
            loads[right].append(("assign", left, "", 0, {"": [left]}))
        for port, direction in module.direction.items():
            if direction == "output" and port == self.scan_output:
                for bit in module.bits(port):
                    loads[bit].append(("port", bit, "", 0, {}))
        self.loads[module.name] = loads
        return loads

    def next_stops(self, module, net):
        """Scan stops reached from a net through buffers, inverters and assigns."""
        loads = self.net_loads(module)
        stops = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for master, name, pin, bit, pins in loads.get(net, ()):
                if master == "port":
                    stops.append(("port", name, parity))
                elif master == "assign":
                    frontier.append((name, parity))
                elif master in self.modules and pin == self.scan_input:
                    stops.append(("block", (master, name, bit, pins), parity))
                elif self.scan_flop.match(master) and pin == "SI":
                    stops.append(("flop", (master, name, pins), parity))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    inverts = 1 if "INV" in master else 0
                    for output in pins.get("Y", ()):
                        frontier.append((output, parity ^ inverts))
        return stops

    def trace(self, module_name, index):
        """Flops in order and the inversion parity of one chain of a module."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = f"{self.scan_input}[{index}]"
        flops = []
        parity = 0
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = plain(flops[-1]) if flops else f"{self.scan_input}[{index}]"
                found = ", ".join(f"{kind} {plain(str(item if kind == 'port' else item[1]))}" for kind, item, _ in stops)
                raise ChainError(f"{module_name} chain {index}: {len(stops)} scan stops after {where}"
                                 + (f" ({found})" if found else " (chain cut)"))
            kind, item, step = stops[0]
            parity ^= step
            if kind == "port":
                expected = f"{self.scan_output}[{index}]"
                if item != expected:
                    raise ChainError(f"{module_name} chain {index} ends on {item}, not {expected}")
                break
            if kind == "flop":
                master, name, pins = item
                if name in visited:
                    raise ChainError(f"{module_name} chain {index}: loop at {plain(name)}")
                visited.add(name)
                flops.append(name)
                parity ^= 1 if "QN" in pins else 0
                output = pins.get("QN") or pins.get("Q")
                if not output:
                    raise ChainError(f"{module_name} chain {index}: {plain(name)} drives nothing")
                net = output[0]
            else:
                master, name, bit, pins = item
                inner_flops, inner_parity = self.trace(master, bit)
                flops += [f"{name}/{flop}" for flop in inner_flops]
                parity ^= inner_parity
                outputs = pins.get(self.scan_output, [])
                net = outputs[len(outputs) - 1 - bit]
        self.chains[key] = (flops, parity)
        return flops, parity


# =============================================================================
# Stitch reports
# =============================================================================

def read_report(path):
    """Chain index -> (clock, flop count, first, last) from a stitch report."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[5]))
    return chains


def compare_report(report, module_name, index, flops, errors):
    """A module's own flops on a chain against its stitch report. A chain that
    only passes through a block is the block's to report."""
    local = [plain(flop) for flop in flops if "/" not in flop]
    if index not in report:
        if local:
            errors.append(f"{module_name} chain {index} is missing from the stitch report")
        return
    clock, count, first, last = report[index]
    if len(local) != count:
        errors.append(f"{module_name} chain {index}: {len(local)} flops in the netlist, {count} in the stitch report")
    elif local and (plain(local[0]) != first or plain(local[-1]) != last):
        errors.append(f"{module_name} chain {index}: ends {local[0]} .. {local[-1]}, report {first} .. {last}")


# =============================================================================
# Testbench
# =============================================================================

def port_bits(module, port):
    msb, lsb = module.width.get(port, (0, 0))
    return abs(msb - lsb) + 1


def write_testbench(path, module, chains, checked, period_ns, clocks, scan_enable, sources, seed):
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + checked
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{parity}" for _, parity in chains)

    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            value = "clock"
        elif port == scan_enable:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")

    lines = [
        "// " + "-" * 77,
        "// scan_shift_tb.sv  Scan shift testbench, generated",
        "// " + "-" * 77,
        "",
        "// Written by scripts/scan_testbench.py from",
    ]
    lines += [f"//   {source}" for source in sources]
    lines += [
        "// Edit the generator, not this file.",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int  CHAINS  = {count};",
        f"  localparam int  CHECKED = {checked};",
        f"  localparam int  CYCLES  = {cycles};",
        f"  localparam real PERIOD  = {period_ns};",
        "",
        "  // flops and inversion of each chain, from the netlist",
        f"  localparam int LENGTH  [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};",
        "",
        "  logic              clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  int                mismatches [CHAINS];",
        "  int                failed;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #(PERIOD / 2.0) clock = ~clock;",
        "",
        "  initial begin",
        f"    automatic int unsigned state = 32'd{seed};",
        "",
        "    // patterns",
        "    for (int m = 0; m < CYCLES; m++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[m][c] = state[0];",
        "      end",
        "    end",
        "",
        "    // The data driven before rising edge m - LENGTH + 1 leaves a chain",
        "    // after edge m, inverted once by each flop.",
        "    scan_in = pattern[0];",
        "    for (int m = 1; m <= CYCLES; m++) begin",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (m >= LENGTH[c]) begin",
        "          logic expected;",
        "          expected = pattern[m - LENGTH[c]][c] ^ INVERTS[c];",
        "          if (scan_out[c] !== expected) begin",
        "            if (mismatches[c] < 3) begin",
        "              $display(\"chain %0d: edge %0d gives %b, expected %b\", c, m, scan_out[c], expected);",
        "            end",
        "            mismatches[c]++;",
        "          end",
        "        end",
        "      end",
        "      if (m < CYCLES) begin",
        "        scan_in = pattern[m];",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (mismatches[c] > 0) begin",
        "        $display(\"FAIL chain %0d: %0d flops, %0d of %0d bits wrong\", c, LENGTH[c], mismatches[c],",
        "                 CYCLES - LENGTH[c] + 1);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed > 0) begin",
        "      $error(\"scan shift: %0d of %0d chains failed\", failed, CHAINS);",
        "    end else begin",
        "      $display(\"scan shift: %0d chains passed, %0d cycles, %0d or more bits checked each\", CHAINS, CYCLES, CHECKED);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


# =============================================================================
# Cut copy for the bad case
# =============================================================================

def write_cut(netlist, output, flop):
    """Copy of a netlist whose given flop takes its scan input from a tie."""
    text = pathlib.Path(netlist).read_text()
    start = text.find(f" {flop} ")
    if start < 0:
        raise ChainError(f"{plain(flop)} is not in {netlist}")
    end = text.find(";", start)
    block = text[start:end]
    cut, replaced = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", block)
    if replaced != 1:
        raise ChainError(f"{plain(flop)} has no scan input")
    pathlib.Path(output).write_text(text[:start] + cut + text[end:])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--report", action="append", default=[], help="MODULE=stitch report")
    parser.add_argument("--output", help="testbench written")
    parser.add_argument("--chains-file", help="flops of each chain, in order")
    parser.add_argument("--checked", type=int, default=128)
    parser.add_argument("--period-ns", default="10.0")
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-flop", default=r"SDF")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="tie the scan input of that flop")
    parser.add_argument("--cut-output", help="netlist copy written with the cut")
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    top = modules[args.top]
    tracer = Tracer(modules, read_cell_outputs(args.cells), args.scan_flop, "scan_in", "scan_out")

    errors = []
    chains = []
    orders = {}
    for index in range(port_bits(top, "scan_in")):
        try:
            flops, parity = tracer.trace(args.top, index)
        except ChainError as error:
            errors.append(str(error))
            chains.append((0, 0))
            continue
        chains.append((len(flops), parity))
        orders[index] = flops

    # Each module's own flops are held to its stitch report.
    for item in args.report:
        module_name, path = item.split("=", 1)
        report = read_report(path)
        for (name, index), (flops, _) in sorted(tracer.chains.items()):
            if name == module_name:
                compare_report(report, name, index, flops, errors)

    for index, (length, parity) in enumerate(chains):
        if length:
            print(f"chain {index:3d}: {length:5d} flops, {'inverting' if parity else 'same polarity'}")

    if args.cut:
        chain, position = (int(field) for field in args.cut.split(":"))
        flop = orders[chain][position]
        netlist = next(path for path in args.netlist if any(
            name == flop for _, name, _ in modules[args.top].instances))
        write_cut(netlist, args.cut_output, flop)
        print(f"cut: scan input of {plain(flop)} (chain {chain}, flop {position}) tied low in {args.cut_output}")
        return 0

    if args.chains_file:
        with open(args.chains_file, "w") as handle:
            for index, flops in orders.items():
                handle.write(f"{index} " + " ".join(plain(flop) for flop in flops) + "\n")

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"scan chains: {len(errors)} faults in the netlist")
        return 1

    sources = [str(pathlib.Path(netlist).resolve()) for netlist in args.netlist]
    write_testbench(args.output, top, chains, args.checked, args.period_ns, args.clocks.split(),
                    args.scan_enable, sources, args.seed)
    print(f"scan chains: {len(chains)} traced, {sum(length for length, _ in chains)} flops, testbench {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
