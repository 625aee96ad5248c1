#!/usr/bin/env python3
"""Scan chains of a netlist, and the shift-mode testbench that checks them."""

import argparse
import re
import sys
from collections import defaultdict

from netlist_edit import cut_scan, read_netlists

SCAN_FLOP = re.compile(r"SDFH")
# buffers, delay cells and inverters, the clock inverters that timing repair also uses on data
PASS_THROUGH = re.compile(r"(BUF|INV|HB\d|CKINVDC)x")
INVERTER = re.compile(r"(INV|CKINVDC)x")


def is_constant(bit):
    return bit.startswith("1'b")


class Tracer:
    def __init__(self, modules, scan_out):
        self.modules = modules
        self.scan_out = scan_out
        self.loads = {}
        self.paths = {}
        self.flop_counts = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = defaultdict(list)
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    if master in self.modules:
                        target = self.modules[master].bits(pin)
                        if len(bits) != len(target):
                            sys.exit(f"{module.name}/{name}: {pin} has {len(bits)} bits, {master} {len(target)}")
                        for bit, inner in zip(bits, target):
                            loads[bit].append((master, name, inner, pins))
                    elif len(bits) == 1:
                        loads[bits[0]].append((master, name, pin, pins))
            for target, source in module.assigns:
                loads[source].append(("assign", target, None, None))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def flops(self, module_name):
        """Scan flops of a module, those of its blocks included."""
        if module_name not in self.flop_counts:
            count = 0
            for master, _, _ in self.modules[module_name].instances:
                if master in self.modules:
                    count += self.flops(master)
                elif SCAN_FLOP.match(master):
                    count += 1
            self.flop_counts[module_name] = count
        return self.flop_counts[module_name]

    def trace(self, module_name, start):
        """Follow a scan input port bit to the scan output bit that it reaches through scan flops,
        buffers, inverters and blocks. Returns (end, flops, inversions, first flop, last flop)."""
        key = (module_name, start)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        loads = self.loads_of(module)
        outputs = set(module.bits(self.scan_out))

        # Search from the port; a branch that leaves the chain for the logic ends at the first cell
        # that is neither a buffer, an inverter nor a scan input.
        stack = [(start, 0, 0, None, None)]
        seen = {start}
        ends = []
        while stack:
            net, flops, inversions, first, last = stack.pop()
            if net in outputs:
                ends.append((net, flops, inversions, first, last))
            for master, name, pin, pins in loads.get(net, []):
                steps = []
                if master == "assign":
                    steps.append((name, flops, inversions, first, last))
                elif master in self.modules:
                    inner = self.trace(master, pin)
                    if inner:
                        end, count, inverted, inner_first, inner_last = inner
                        output = pins.get(end.split("[")[0])
                        bits = self.modules[master].bits(end.split("[")[0])
                        net_out = output[bits.index(end)] if output else None
                        if net_out:
                            steps.append((net_out, flops + count, inversions + inverted,
                                          first or f"{name}/{inner_first}", f"{name}/{inner_last}"))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    net_out = pins.get("QN", [None])[0]
                    if net_out:
                        steps.append((net_out, flops + 1, inversions + 1, first or name, name))
                elif PASS_THROUGH.match(master) and pin == "A":
                    net_out = pins.get("Y", [None])[0]
                    if net_out:
                        steps.append((net_out, flops, inversions + bool(INVERTER.match(master)), first, last))
                for step in steps:
                    if step[0] not in seen and not is_constant(step[0]):
                        seen.add(step[0])
                        stack.append(step)

        if len(ends) > 1:
            sys.exit(f"{module_name}: {start} reaches {len(ends)} outputs: "
                     + ", ".join(end[0] for end in ends))
        result = ends[0] if ends else None
        self.paths[key] = result
        return result


def chains(args):
    modules = read_netlists(args.netlists)
    tracer = Tracer(modules, args.scan_out)
    top = modules[args.top]
    failed = False
    rows = []
    for index in range(len(top.bits(args.scan_in))):
        start = f"{args.scan_in}[{index}]"
        expected_end = f"{args.scan_out}[{index}]"
        found = tracer.trace(args.top, start)
        if not found:
            print(f"chain {index}: {start} reaches no output")
            failed = True
            continue
        end, flops, inversions, first, last = found
        if end != expected_end:
            print(f"chain {index}: {start} ends at {end}, not {expected_end}")
            failed = True
        rows.append((index, flops, inversions % 2, first, last))
        print(f"chain {index}: {flops} flops, {inversions} inversions, {first} to {last}")
    on_chains = sum(row[1] for row in rows)
    total = tracer.flops(args.top)
    print(f"{on_chains} of {total} scan flops on the chains")
    if on_chains != total:
        failed = True
    with open(args.out, "w") as out:
        out.write("chain\tflops\tinverted\tfirst\tlast\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    if failed:
        sys.exit("scan chains incomplete")


BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer LONGEST = {longest};
  localparam integer CYCLES = LONGEST + {pattern};
  localparam real HALF_PERIOD = {half_period};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;

  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer failed;
  reg [15:0] lfsr;
  reg expected;

  always #(HALF_PERIOD) clock = ~clock;

  {dut} dut (
{connections}
  );

  initial begin
{lengths}
    // Each chain gets its own pseudo-random bit stream.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ (chain * 16'h1357);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {{1'b0, lfsr[15:1]}} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
      compared[chain] = 0;
      errors[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end

    // Inputs change on the falling edge, after the output of the previous shift is sampled.
    for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // summary
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0)
        failed = failed + 1;
    end
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


def bench(args):
    modules = read_netlists([args.netlist])
    top = modules[args.top]
    with open(args.chains) as table:
        rows = [line.rstrip("\n").split("\t") for line in table][1:]
    count = len(top.bits(args.scan_in))
    if len(rows) != count:
        sys.exit(f"{args.chains} lists {len(rows)} chains, {args.top} has {count}")

    connections = []
    for port in top.ports:
        if port in args.clocks:
            source = "clock"
        elif port == args.scan_enable:
            source = "1'b1"
        elif port == args.scan_in:
            source = "scan_in"
        elif port == args.scan_out:
            source = "scan_out"
        elif top.direction[port] == "input":
            source = f"{len(top.bits(port))}'d0"
        else:
            source = ""
        connections.append(f"    .{port}({source})")
    lengths = []
    for index, flops, inverted, _, _ in rows:
        lengths.append(f"    length[{index}] = {flops};")
        lengths.append(f"    inverted[{index}] = 1'b{inverted};")

    with open(args.out, "w") as out:
        out.write(BENCH.format(chains=count, longest=max(int(row[1]) for row in rows), pattern=args.pattern,
                               half_period=args.period_ns / 2, dut=args.top,
                               connections=",\n".join(connections), lengths="\n".join(lengths)))


def rename_cells(args):
    """Copy of a netlist whose cells take the names of the kit's simulation models, which exist
    in one threshold voltage only. The function of a cell does not depend on it."""
    with open(args.netlist) as source:
        text = source.read()
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", rf"\g<1>{args.vt}\3", text, flags=re.M)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{count} cells renamed")


def cut(args):
    """Copy of a netlist with the last flop of one chain cut off from the flop before it."""
    with open(args.chains) as table:
        rows = [line.rstrip("\n").split("\t") for line in table][1:]
    last = rows[args.chain][4]
    if "/" in last:
        sys.exit(f"the last flop of chain {args.chain} lies in the block {last.split('/')[0]}")
    with open(args.netlist) as source:
        text = source.read()
    with open(args.out, "w") as out:
        out.write(cut_scan(text, last))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("chains", help="trace every chain from scan_in[k] to scan_out[k]")
    command.add_argument("netlists", nargs="+")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=chains)

    command = commands.add_parser("bench", help="write the shift testbench for a chain table")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--clocks", nargs="+", required=True)
    command.add_argument("--period-ns", type=float, default=10.0)
    command.add_argument("--pattern", type=int, default=256, help="bits compared on the longest chain")
    command.add_argument("--out", required=True)
    command.set_defaults(run=bench)

    command = commands.add_parser("rename", help="copy of a netlist with the cells of the simulation models")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--vt", default="R")
    command.set_defaults(run=rename_cells)

    command = commands.add_parser("cut", help="copy of a netlist with one chain broken")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.set_defaults(run=cut)

    for command in commands.choices.values():
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")
        command.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
