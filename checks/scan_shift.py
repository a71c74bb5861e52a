#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells
import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB|INV)")


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


class Nets:
    def __init__(self, cell_list, aliases):
        self.parent = {}
        for target, source in aliases:
            self.parent[self.find(target)] = self.find(source)
        self.loads = {}
        for index, (master, _, pins) in enumerate(cell_list):
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads.setdefault(self.find(bits[0]), []).append((index, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def successors(nets, cell_list, net, outputs):
    """Scan inputs and scan_out bits reached from net through buffers and inverters, with their inversions."""
    found = []
    queue = [(nets.find(net), 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], parity))
        for index, pin in nets.loads.get(net, []):
            master, _, pins = cell_list[index]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", index, parity))
            elif REPEATER.match(master) and pin == "A" and pins.get("Y"):
                queue.append((nets.find(pins["Y"][0]), parity ^ master.startswith("INV")))
    return found


def trace(cell_list, aliases, top, options):
    nets = Nets(cell_list, aliases)
    if options.scan_in not in top.directions or options.scan_out not in top.directions:
        fail(f"{top.name} has no {options.scan_in} or {options.scan_out} port")

    # least significant bit first, as the bench numbers its chains
    inputs = top.bits(options.scan_in)[::-1]
    ends = top.bits(options.scan_out)[::-1]
    outputs = {nets.find(bit): bit for bit in ends}
    chained = {}
    chains = []
    problems = []
    for number, port in enumerate(inputs):
        net = port
        length = 0
        parity = 0
        end = None
        while end is None:
            found = successors(nets, cell_list, net, outputs)
            if len(found) != 1:
                names = [item[1] if item[0] == "port" else cell_list[item[1]][1] for item in found]
                problems.append(f"{port} breaks or forks after {length} flops ({len(found)} successors {names[:4]})")
                break
            kind, target, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                end = target
                break
            if target in chained:
                problems.append(f"{cell_list[target][1]} is on {chained[target]} and {port}")
                break
            chained[target] = port
            length += 1
            parity ^= 1
            net = (cell_list[target][2].get("QN") or [None])[0]
            if net is None:
                problems.append(f"{cell_list[target][1]} drives nothing from QN")
                break
        if end is None:
            continue
        expected = ends[number] if number < len(ends) else None
        if end != expected:
            problems.append(f"{port} ends at {end}, not {expected}")
        if length > options.limit:
            problems.append(f"{port} has {length} flops, over {options.limit}")
        chains.append((port, length, parity))
        print(f"{port}: {length} flops, {'inverting' if parity else 'not inverting'}, to {end}")
    registers = [index for index, (master, _, _) in enumerate(cell_list) if REGISTER.match(master)]
    unchained = [cell_list[index][1] for index in registers if index not in chained]
    if unchained:
        problems.append(f"{len(unchained)} of {len(registers)} registers on no chain, first {unchained[0]}")
    return chains, len(registers), problems


def bench(top, options, chains, cycles):
    width = len(chains)
    lengths = "\n".join(f"    lengths[{number}] = {length};" for number, (_, length, _) in enumerate(chains))
    draws = ", ".join(["$random(seed)"] * ((width + 31) // 32))
    parities = "".join(str(parity) for _, _, parity in reversed(chains))
    connections = []
    for port in top.ports:
        if top.directions[port] != "input":
            if port == options.scan_out:
                connections.append(f".{port}(scan_out)")
            continue
        if port == options.clock:
            connections.append(f".{port}(clk)")
        elif port == options.enable:
            connections.append(f".{port}(1'b1)")
        elif port == options.scan_in:
            connections.append(f".{port}(scan_in)")
        else:
            connections.append(f".{port}({{{len(top.bits(port))}{{1'b0}}}})")
    joined = ",\n    ".join(connections)
    return f"""module scan_shift_bench;
  localparam integer CHAINS = {width};
  localparam integer CYCLES = {cycles};
  localparam [CHAINS-1:0] INVERTING = {width}'b{parities};

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  integer seed = {options.seed};
  integer cycle;
  integer chain;
  integer lengths [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatched [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  reg expected;

  {top.name} dut (
    {joined}
  );

  always #5 clk = ~clk;

  initial begin
{lengths}
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          expected = sent[cycle - lengths[chain]][chain] ^ INVERTING[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== expected)
            mismatched[chain] = mismatched[chain] + 1;
        end
      end
      scan_in = {{{draws}}};
      sent[cycle] = scan_in;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("SHIFT chain %0d length %0d compared %0d mismatched %0d unknown %0d",
               chain, lengths[chain], compared[chain], mismatched[chain], unknown[chain]);
    $finish;
  end
endmodule
"""


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(" ".join(command) + "\n" + result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the generated cell models")
    parser.add_argument("--limit", type=int, default=2000)
    parser.add_argument("--pattern", type=int, default=256, help="compared bits a chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    options = parser.parse_args()

    try:
        modules = netlist.read(options.netlist)
        cell_list, aliases = netlist.flatten(modules, options.top)
    except netlist.NetlistError as error:
        fail(str(error))
    top = modules[options.top]

    chains, registers, problems = trace(cell_list, aliases, top, options)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} chain faults in {options.top}, {registers} registers")

    try:
        model_files = cells.models_for(cell_list, options.cells, options.work, options.models)
    except cells.ModelError as error:
        fail(str(error))
    cycles = max(length for _, length, _ in chains) + options.pattern
    bench_path = os.path.join(options.work, "scan_shift_bench.v")
    with open(bench_path, "w") as file:
        file.write(bench(top, options, chains, cycles))
    image = os.path.join(options.work, "scan_shift.vvp")
    compiled = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench", bench_path, *options.netlist,
                    *model_files], os.path.join(options.work, "compile.log"))
    if compiled.returncode:
        print(compiled.stdout[-2000:])
        fail(f"iverilog could not compile the netlist, see {options.work}/compile.log")
    simulated = run(["vvp", "-n", image], os.path.join(options.work, "simulate.log"))
    results = re.findall(r"^SHIFT chain (\d+) length (\d+) compared (\d+) mismatched (\d+) unknown (\d+)$",
                         simulated.stdout, re.M)
    if simulated.returncode or len(results) != len(chains):
        print(simulated.stdout[-2000:])
        fail(f"the simulation gave {len(results)} chain results for {len(chains)} chains, see {options.work}/simulate.log")

    bad = 0
    for chain, length, compared, mismatched, unknown in results:
        good = int(compared) >= options.pattern and int(mismatched) == 0 and int(unknown) == 0
        bad += not good
        print(f"{chains[int(chain)][0]}: {compared} bits after {length} cycles, "
              f"{mismatched} wrong, {unknown} unknown{'' if good else '  <- FAIL'}")
    longest = max(length for _, length, _ in chains)
    summary = f"{len(chains)} chains, {sum(length for _, length, _ in chains)} of {registers} registers, longest {longest}"
    if bad:
        fail(f"{bad} of {len(chains)} chains do not shift their pattern through in their length ({summary})")
    print(f"check-scan: PASS, {summary}, every chain shifts {options.pattern} bits through in exactly its length")


if __name__ == "__main__":
    main()
