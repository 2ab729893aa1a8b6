#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
OWN_MODELS = [
    "tests/cases/scan_shift/asap7_seq_models.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeregfile_128x64.sv",
]

WINDOW = 128
SHIFT_TIMEOUT = 1800
SHIFT_PERIOD = 10000
CAPTURE_PULSES = 2
SCAN_EN_SDC = "constraints/korat_ptw{tag}.func.sdc"


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def bits_of(module, name):
    if name not in module.width:
        return [name]
    msb, lsb = module.width[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected or 'a token'} near token {self.at}, found {token}")
        self.at += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(size))[-int(size):]]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return bits_of(module, token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.width[name] = span
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign widths differ for {target[0]}")
                module.assigns += list(zip(target, source))
            else:
                cell = token
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# Output pins of library models, from their declarations
def model_outputs(paths):
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"cell models {path} are missing")
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\binout\b|\boutput\b)", match.group(2), re.S):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names |= {word for word in re.findall(r"\w+", words) if word not in ("wire", "reg", "logic", "signed")}
            outputs[match.group(1)] = names
    return outputs


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
def is_scan_flop(cell):
    return cell.startswith("SDFH")


def plain_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.chains = {}
        self.visited = {name: set() for name in modules}
        self.block_outputs = set()

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            return bits_of(self.modules[cell], pin)
        return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for target, source in module.assigns:
            drivers[target] = ("assign", source, None)
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                outputs = {pin for pin, kind in self.modules[cell].direction.items() if kind == "output"}
            elif plain_cell(cell) in self.outputs:
                outputs = self.outputs[plain_cell(cell)]
            else:
                raise CheckError(f"no simulation model for cell {cell} ({instance} in {name})")
            for pin, nets in pins.items():
                if pin not in outputs:
                    continue
                for pin_bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                    drivers[net] = ("cell", (cell, instance, pins), pin_bit)
        self.drivers[name] = drivers
        return drivers

    def connection(self, instance, pin_bit):
        cell, name, pins = instance
        pin = pin_bit.split("[")[0]
        if pin not in pins:
            raise CheckError(f"pin {pin_bit} of {name} is unconnected")
        bits = self.pin_bits(cell, pin, len(pins[pin]))
        if len(bits) != len(pins[pin]):
            raise CheckError(f"pin {pin} of {name} has {len(pins[pin])} nets for {len(bits)} bits")
        return pins[pin][bits.index(pin_bit)]

    # Walks back from an output port bit to the scan input that feeds it
    def trace(self, name, out_bit):
        key = (name, out_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        net, length, invert, seen = out_bit, 0, 0, set()
        while True:
            if net in seen:
                raise CheckError(f"{name}: chain of {out_bit} loops at {net}")
            seen.add(net)
            if net not in drivers:
                if net.split("[")[0] in module.direction and module.direction[net.split("[")[0]] == "input":
                    break
                raise CheckError(f"{name}: chain of {out_bit} ends at undriven net {net}")
            kind, source, pin_bit = drivers[net]
            if kind == "assign":
                net = source
                continue
            cell, instance, pins = source
            base = plain_cell(cell)
            if cell in self.modules:
                if not pin_bit.startswith("scan_out"):
                    raise CheckError(f"{name}: chain of {out_bit} reaches {instance}/{pin_bit}, not a scan output")
                self.block_outputs.add((name, instance, pin_bit))
                inner_length, inner_invert, inner_in = self.trace(cell, pin_bit)
                length += inner_length
                invert ^= inner_invert
                net = self.connection(source, inner_in)
            elif is_scan_flop(base):
                self.visited[name].add(instance)
                length += 1
                invert ^= 1
                net = self.connection(source, "SI")
            elif re.match(r"(BUF|HB)", base):
                net = self.connection(source, "A")
            elif base.startswith("INV"):
                invert ^= 1
                net = self.connection(source, "A")
            else:
                raise CheckError(f"{name}: chain of {out_bit} meets {cell} {instance} at {net}")
        if not net.startswith("scan_in"):
            raise CheckError(f"{name}: chain of {out_bit} starts at input {net}, not a scan input")
        self.chains[key] = (length, invert, net)
        return self.chains[key]

    def unread_blocks(self, name):
        unread = []
        for cell, instance, pins in self.modules[name].instances:
            if cell in self.modules:
                for pin_bit in bits_of(self.modules[cell], "scan_out"):
                    if (name, instance, pin_bit) not in self.block_outputs:
                        unread.append(f"{instance}/{pin_bit}")
        return unread

    def unchained(self, name):
        flops = {instance for cell, instance, pins in self.modules[name].instances if is_scan_flop(plain_cell(cell))}
        return sorted(flops - self.visited[name])


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def port_connection(module, port, clocks):
    direction = module.direction.get(port)
    if direction == "output":
        return f"    .{port}({port if port == 'scan_out' else ''})"
    if port in clocks:
        return f"    .{port}(clk)"
    if port == "scan_en":
        return f"    .{port}(scan_en)"
    if re.search(r"(rst_n|resetn)$", port):
        return f"    .{port}(1'b1)"
    if port == "scan_in":
        return f"    .{port}(scan_in)"
    return f"    .{port}('0)"


def write_bench(path, module, chains, clocks, clock_period, scan_en_rule, scan_en_spacing):
    lengths = [chain[1] for chain in chains]
    inverts = [chain[2] for chain in chains]
    count = len(chains)
    cycles = max(lengths) + WINDOW
    connections = ",\n".join(port_connection(module, port, clocks) for port in module.ports)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS          = {count};
  localparam int CYCLES          = {cycles};
  localparam int WINDOW          = {WINDOW};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(str(invert) for invert in inverts)}}};
  localparam int SHIFT_PERIOD    = {SHIFT_PERIOD};
  localparam int CAPTURE_PERIOD  = {clock_period};
  localparam int SCAN_EN_RULE    = {scan_en_rule};
  localparam int SCAN_EN_SPACING = {scan_en_spacing};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES];
  logic [15:0] lfsr [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int first [CHAINS];

  {module.name} dut (
{connections}
  );

  // scan_en spacing
  // The layout times scan_en with a multicycle, so every clk rising edge
  // that follows a scan_en edge must come at least SCAN_EN_RULE later.
  longint scan_en_edge = -1;
  longint scan_en_closest = -1;
  int scan_en_edges = 0;
  int scan_en_errors = 0;

  always @(posedge scan_en or negedge scan_en) begin
    scan_en_edge = $time;
    scan_en_edges++;
  end

  always @(posedge clk) begin
    longint spacing;
    if (scan_en_edge >= 0) begin
      spacing = $time - scan_en_edge;
      if (scan_en_closest < 0 || spacing < scan_en_closest) begin
        scan_en_closest = spacing;
      end
      if (spacing < SCAN_EN_RULE) begin
        scan_en_errors++;
        $display("SCAN_EN VIOLATION clk rises at %0d ps, %0d ps after scan_en went %b", $time, spacing, scan_en);
      end
      scan_en_edge = -1;
    end
  end

  task automatic clock_cycle(input int period);
    clk = 1'b1;
    #(period / 2) clk = 1'b0;
    #(period - period / 2);
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 ^ 16'(c * 16'h3b5d);
      errors[c] = 0;
      checked[c] = 0;
      first[c] = -1;
    end

    // Capture
    #(SHIFT_PERIOD) scan_en = 1'b0;
    #(SCAN_EN_SPACING);
    repeat ({CAPTURE_PULSES}) clock_cycle(CAPTURE_PERIOD);
    scan_en = 1'b1;
    #(SCAN_EN_SPACING);

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && cycle < LENGTH[c] + WINDOW) begin
          checked[c]++;
          if (scan_out[c] !== (applied[cycle - LENGTH[c]][c] ^ INVERT[c])) begin
            errors[c]++;
            if (first[c] < 0) first[c] = cycle;
          end
        end
        lfsr[c] = {{lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]}};
        scan_in[c] = lfsr[c][0];
        applied[cycle][c] = lfsr[c][0];
      end
      #(SHIFT_PERIOD - SHIFT_PERIOD / 2);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d checked %0d errors %0d first %0d", c, LENGTH[c], checked[c], errors[c], first[c]);
    end
    $display("SCAN_EN edges %0d errors %0d closest %0d", scan_en_edges, scan_en_errors, scan_en_closest);
    $display("SIMULATION DONE");
    $finish;
  end
endmodule
""")


# -----------------------------------------------------------------------------
# scan_en rule
# -----------------------------------------------------------------------------
# The tester must leave the multicycle of the layout constraints between a
# scan_en edge and the next clk edge, so it is read from there.
def scan_en_rule(tag):
    sdc = SCAN_EN_SDC.format(tag=tag)
    path = os.path.join(ROOT, sdc)
    if not os.path.isfile(path):
        raise CheckError(f"constraints {sdc} are missing")
    text = open(path).read()
    period = re.search(r"^\s*set\s+clock_period\s+(\d+)\s*$", text, re.M)
    cycles = re.search(r"^\s*set_multicycle_path\s+(\d+)\s+-setup\s+-from\s+\[get_ports\s+scan_en\]", text, re.M)
    if not period or not cycles:
        raise CheckError(f"{sdc} gives no clock_period or no setup multicycle from scan_en")
    return int(period.group(1)), int(cycles.group(1))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (see {log})")


def check(options):
    start = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Netlists and models
    kit = [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
    own = [os.path.join(ROOT, name) for name in OWN_MODELS]
    outputs = model_outputs(kit + own)
    modules = read_netlist(options.netlist)
    for block in options.block:
        modules.update(read_netlist(block))
    if options.top not in modules:
        raise CheckError(f"module {options.top} is not in {options.netlist}")
    top = modules[options.top]
    if "scan_in" not in top.width or "scan_out" not in top.width:
        raise CheckError(f"{options.top} has no scan_in and scan_out buses")

    # Chains from the netlist
    design = Design(modules, outputs)
    chains = []
    for out_bit in reversed(bits_of(top, "scan_out")):
        length, invert, in_bit = design.trace(options.top, out_bit)
        index = int(out_bit.split("[")[1].rstrip("]"))
        if in_bit != f"scan_in[{index}]":
            raise CheckError(f"{out_bit} is fed from {in_bit}")
        if length == 0:
            raise CheckError(f"{out_bit} has no flops")
        chains.append((index, length, invert))
    unread = design.unread_blocks(options.top)
    if unread:
        raise CheckError(f"{len(unread)} block scan outputs reach no chain, such as {unread[0]}")
    for name in modules:
        if design.visited[name] or name == options.top:
            missing = design.unchained(name)
            if missing:
                raise CheckError(f"{len(missing)} scan flops of {name} are on no chain, such as {missing[0]}")
    for index, length, invert in chains:
        print(f"chain {index:>2}  length {length:>5}  {'inverting' if invert else 'upright'}")

    # Netlist copies with every Vt on the RVT models, whose functions are the same
    sources = []
    for path in [options.netlist] + options.block:
        copy = os.path.join(work, os.path.basename(path))
        with open(path) as handle:
            text = handle.read()
        with open(copy, "w") as handle:
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text))
        sources.append(copy)
    bench = os.path.join(work, "scan_shift_tb.sv")
    clocks = [port for port in top.ports if top.direction.get(port) == "input" and re.fullmatch(r"p?clk", port)]
    if not clocks:
        raise CheckError(f"{options.top} has no clock input")
    clock_period, scan_en_cycles = scan_en_rule(options.tag)
    rule = clock_period * scan_en_cycles
    spacing = options.scan_en_spacing
    print(f"scan_en rule {scan_en_cycles} x {clock_period} ps = {rule} ps, applied spacing {spacing} ps")
    write_bench(bench, top, chains, clocks, clock_period, rule, spacing)

    # Build and run
    build = os.path.join(work, "obj_dir")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Mdir", build,
               "-j", str(options.threads), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               bench] + sources + own
    for path in kit:
        command += ["-v", path]
    run(command, os.path.join(work, "build.log"), SHIFT_TIMEOUT)
    simulation_log = os.path.join(work, "simulation.log")
    run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
        simulation_log, SHIFT_TIMEOUT)

    # Results
    with open(simulation_log) as handle:
        text = handle.read()
    if "SIMULATION DONE" not in text:
        raise CheckError(f"the simulation did not finish (see {simulation_log})")
    results = re.findall(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", text)
    if len(results) != len(chains):
        raise CheckError(f"{len(results)} chain results for {len(chains)} chains")
    failed = [result for result in results if int(result[2]) != WINDOW or int(result[3]) != 0]
    for index, length, checked, errors, first in failed:
        print(f"chain {index:>2}  {errors} of {checked} bits wrong, first in cycle {first}")
    monitor = re.search(r"^SCAN_EN edges (\d+) errors (\d+) closest (-?\d+)$", text, re.M)
    if not monitor:
        raise CheckError(f"no scan_en result (see {simulation_log})")
    edges, violations, closest = (int(value) for value in monitor.groups())
    seconds = time.time() - start
    flops = sum(chain[1] for chain in chains)
    problems = []
    if failed:
        problems.append(f"{len(failed)} of {len(chains)} chains wrong")
    if edges < 2 or closest < 0:
        problems.append(f"the stimulus has {edges} scan_en edges before a clk edge, a capture needs 2")
    if violations:
        problems.append(f"{violations} clk edges within {rule} ps of a scan_en edge, closest {closest} ps")
    if problems:
        return f"FAIL  scan shift: {', '.join(problems)} ({seconds:.0f} s)"
    return (f"PASS  scan shift: {len(chains)} chains, {flops} flops, {WINDOW} bits each, "
            f"scan_en {closest} ps from clk, rule {rule} ps ({seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("top", help="module of the level, such as ptw_slice")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--grade", help="speed grade, such as 1ghz, whose constraints and build folder are used")
    parser.add_argument("--scan-en-spacing", type=int, default=SHIFT_PERIOD,
                        help="ps from each scan_en edge to the next clk edge in the stimulus")
    options = parser.parse_args()
    options.tag = f"_{options.grade}" if options.grade else ""
    options.work = options.work or os.path.join(ROOT, f"build/own_checks{options.tag}/scan_shift", options.top)
    try:
        line = check(options)
    except CheckError as error:
        line = f"FAIL  scan shift: {error}"
    except Exception as error:
        line = f"FAIL  scan shift: {type(error).__name__}: {error}"
    print(line)
    sys.exit(0 if line.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
