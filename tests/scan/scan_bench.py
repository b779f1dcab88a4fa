#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and write a shift testbench for them."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)\w*$")
INVERTING = re.compile(r"sg13g2_inv\w*$")
HELD_INPUTS = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}
CLOCKS = ("clk", "reg_clk")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.instances = []

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        self.alias[self.find(first)] = self.find(second)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_reference(tokens, position):
    """One net, a bit of one, a constant or a concatenation, as a list of bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_reference(tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return ["const"], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return [name], position


def parse(text):
    modules = {}
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            width = 1
            names = tokens[position + 1:end]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.widths[name_of(name)] = width
                    if token != "wire":
                        module.ports[name_of(name)] = token
            position = end + 1
        elif token == "assign":
            left, position = read_reference(tokens, position + 1)
            right, position = read_reference(tokens, position + 1)
            for first, second in zip(left, right):
                module.join(first, second)
            position += 1
        else:
            cell, instance = token, name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = name_of(tokens[position + 1])
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = read_reference(tokens, position)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, instance, pins))
            position += 2
    return modules


def bit_names(module, port):
    width = module.widths.get(port, 1)
    return [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]


def expand_pins(modules, cell, pins):
    """Pin bits of one instance, with buses of known modules split into bits."""
    result = {}
    for pin, bits in pins.items():
        if len(bits) == 1 and (cell not in modules or modules[cell].widths.get(pin, 1) == 1):
            result[pin] = bits[0]
            continue
        for index, bit in enumerate(reversed(bits)):
            result[f"{pin}[{index}]"] = bit
    return result


def trace(modules, name, cache={}):
    """Flops and inversion of every chain of a module, from scan_in[k] to scan_out[k]."""
    if name in cache:
        return cache[name]
    module = modules[name]
    sinks = {}
    for cell, instance, pins in module.instances:
        for pin, net in expand_pins(modules, cell, pins).items():
            sinks.setdefault(module.find(net), []).append((cell, instance, pin, pins))
    outputs = {module.find(bit): bit for bit in bit_names(module, "scan_out")}
    by_name = {instance: (cell, pins) for cell, instance, pins in module.instances}

    def next_links(net, parity):
        found, pending, seen = [], [(module.find(net), parity)], set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], parity))
            for cell, instance, pin, pins in sinks.get(net, []):
                if pin == "SCD":
                    found.append(("flop", instance, parity))
                elif cell in modules and pin.startswith("scan_in["):
                    found.append(("block", (cell, instance, int(pin[8:-1])), parity))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    output = pins.get("X") or pins.get("Y")
                    pending.append((module.find(output[0]), parity ^ bool(INVERTING.match(cell))))
        return found

    chains = []
    for index, start in enumerate(bit_names(module, "scan_in")):
        flops, links = [], next_links(start, 0)
        while True:
            if len(links) != 1:
                sys.exit(f"{name}: chain {index} {'forks' if links else 'breaks'} after {len(flops)} flops")
            kind, what, parity = links[0]
            if kind == "out":
                if what != f"scan_out[{index}]":
                    sys.exit(f"{name}: chain {index} ends at {what}")
                break
            if kind == "flop":
                flops.append(what)
                pins = by_name[what][1]
                links = [link for pin, inverted in (("Q", 0), ("Q_N", 1)) if pin in pins and pins[pin]
                         for link in next_links(pins[pin][0], parity ^ inverted)]
            else:
                cell, instance, chain = what
                inner_flops, inner_parity = trace(modules, cell)[chain]
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                pins = expand_pins(modules, *by_name[instance])
                links = next_links(pins[f"scan_out[{chain}]"], parity ^ inner_parity)
        chains.append((flops, parity))
    cache[name] = chains
    return chains


def bench(module, chains, cycles):
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverted = "".join(str(parity) for _, parity in reversed(chains))
    clocks = [clock for clock in CLOCKS if clock in module.ports]
    connections = [f".{clock}({clock})" for clock in clocks]
    connections += [".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port, direction in sorted(module.ports.items()):
        if direction == "input" and port not in CLOCKS and port != "scan_in":
            connections.append(f".{port}({HELD_INPUTS.get(port, chr(39) + '0')})")
    clock_lines = "\n".join(f"  logic {clock} = 0;" for clock in clocks)
    toggles = " ".join(f"{clock} = ~{clock};" for clock in clocks)
    return f"""`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

{clock_lines}
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];

  {module.name} u_dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // both clocks shift together at 25 MHz
  always #20 begin {toggles} end

  initial begin
    void'($urandom(1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain]))
          errors[chain]++;
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain],
               CYCLES - LENGTH[chain]);
      if (errors[chain] != 0)
        $error("chain %0d does not shift through %0d flops", chain, LENGTH[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--extra", type=int, default=100, help="cycles shifted beyond the longest chain")
    parser.add_argument("--flops", help="file listing each chain's flops in shift order")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            modules.update(parse(handle.read()))
    chains = trace(modules, arguments.top)
    for index, (flops, parity) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops{', inverted' if parity else ''}")
    if arguments.flops:
        with open(arguments.flops, "w") as handle:
            for index, (flops, _) in enumerate(chains):
                handle.writelines(f"{index} {position} {flop}\n" for position, flop in enumerate(flops))
    with open(arguments.bench, "w") as handle:
        handle.write(bench(modules[arguments.top], chains, max(len(flops) for flops, _ in chains) + arguments.extra))


if __name__ == "__main__":
    main()
