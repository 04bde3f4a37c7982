#!/usr/bin/env python3
"""Scan shift simulation through every chain: write the bench, then judge its log."""

import argparse
import json
import pathlib
import re
import sys

import sim_verdict

MARKER = "11101000"  # "111" never occurs in 0011 repeated, so a shifted copy cannot match
WINDOW = 64  # bits compared at each scan output
PERIOD_NS = 10.0  # shift mode clock

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_ports(path, top):
    """Ports of module top as {name: (direction, msb, lsb)}."""
    ports, inside = {}, False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.match(r"module\s+\\?(\S+?)\s*\(", line.strip() + "(").group(1) == top
                continue
            if not inside:
                continue
            if words[:1] == ["endmodule"]:
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (n.strip() for n in names.split(",")):
                    ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    return ports


def port_bit(name, ports):
    match = BIT.match(name)
    if not match or match.group(1) not in ports or ports[match.group(1)][1] is None:
        sys.exit(f"FAIL  chain port {name} is not a bit of a vector port of the netlist")
    return match.group(1), int(match.group(2))


def read_chains(path):
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL  cannot read the chain description {path}: {error}")
    if not chains:
        sys.exit(f"FAIL  {path} describes no chain")
    for chain in chains:
        if not isinstance(chain.get("length"), int) or chain["length"] < 1 or "output_inverted" not in chain:
            sys.exit(f"FAIL  {path}: chain {chain.get('scan_in')} has no length or inversion")
    return chains


def write_bench(args):
    chains = read_chains(args.chains)
    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"FAIL  no netlist {args.netlist}")
    ports = read_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"FAIL  no module {args.top} with ports in {args.netlist}")
    if ports.get(args.enable, ("",))[0] != "input" or ports.get(args.clock, ("",))[0] != "input":
        sys.exit(f"FAIL  {args.top} has no input {args.enable} or {args.clock}")

    ins = [port_bit(c["scan_in"], ports) for c in chains]
    outs = [port_bit(c["scan_out"], ports) for c in chains]
    if len({p for p, _ in ins}) != 1 or len({p for p, _ in outs}) != 1:
        sys.exit("FAIL  the chains do not share one scan input port and one scan output port")
    scan_in, scan_out = ins[0][0], outs[0][0]

    # Every other input is held at 0 and every output left open.
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        if name == args.clock:
            connections.append(f".{name}(clk)")
        elif name == args.enable:
            connections.append(f".{name}(scan_en)")
        elif name == scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == scan_out:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    count = len(chains)
    longest = max(c["length"] for c in chains)
    in_width = ports[scan_in][1] + 1
    out_width = ports[scan_out][1] + 1
    lengths = ", ".join(str(c["length"]) for c in chains)
    inverted = ", ".join("1'b1" if c["output_inverted"] else "1'b0" for c in chains)
    in_bits = ", ".join(str(bit) for _, bit in ins)
    out_bits = ", ".join(str(bit) for _, bit in outs)
    names = ", ".join(f'"{c["scan_in"]} to {c["scan_out"]}"' for c in chains)
    joined = ",\n    ".join(connections)

    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int IN_BIT [CHAINS] = '{{{in_bits}}};
  localparam int OUT_BIT [CHAINS] = '{{{out_bits}}};
  localparam string NAME [CHAINS] = '{{{names}}};
  localparam string MARKER = "{MARKER}";
  localparam int WINDOW = {WINDOW};
  localparam int SHIFTS = {longest} + WINDOW;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [{in_width - 1}:0] scan_in = '0;
  wire [{out_width - 1}:0] scan_out;
  int shifts = 0;
  int compared [CHAINS];
  int wrong [CHAINS];
  string first_fault [CHAINS];

  {args.top} dut (
    {joined}
  );

  always #{PERIOD_NS / 2} clk = ~clk;

  // Chain c gets the marker, then 0011 repeated at a phase of its own, so
  // that two crossed chains of one length still differ.
  function automatic logic pattern(int chain, int k);
    if (k < MARKER.len()) return MARKER[k] == "1";
    return ((k - MARKER.len() + chain) % 4) >= 2;
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
      first_fault[c] = "";
    end
    for (int c = 0; c < CHAINS; c++) scan_in[IN_BIT[c]] = pattern(c, 0);
    repeat (SHIFTS) begin
      @(posedge clk);
      shifts++;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[IN_BIT[c]] = pattern(c, shifts);
        if (shifts >= LENGTH[c] && compared[c] < WINDOW) begin
          logic expected;
          logic seen;
          expected = pattern(c, shifts - LENGTH[c]) ^ INVERTED[c];
          seen = scan_out[OUT_BIT[c]];
          compared[c]++;
          if (seen !== expected) begin
            if (wrong[c] == 0)
              first_fault[c] = $sformatf("after %0d shifts %b where %b was due", shifts, seen, expected);
            wrong[c]++;
          end
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] == WINDOW && wrong[c] == 0)
        $display("PASS  chain %0d %s: %0d bits out after %0d shifts, as sent%s", c, NAME[c], WINDOW, LENGTH[c],
                 INVERTED[c] ? ", inverted" : "");
      else
        $display("FAIL  chain %0d %s: %0d of %0d bits wrong, first %s", c, NAME[c], wrong[c], compared[c],
                 first_fault[c]);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_shift_tb.sv").write_text(bench)
    files = [str((work / "scan_shift_tb.sv").resolve())] + [str(pathlib.Path(n).resolve()) for n in args.netlist_files]
    (work / "bench.f").write_text(f"-f {pathlib.Path(args.models).resolve()}\n" + "".join(f"{n}\n" for n in files))
    print(f"bench for {count} chains of {args.top} in {work}, {longest + WINDOW} shifts")


def judge(args):
    sim_verdict.judge(args.log, "SCAN DONE", len(read_chains(args.chains)), args.label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True, help="netlist that holds the top module")
    bench.add_argument("--netlist-files", nargs="+", required=True, help="every netlist file to simulate")
    bench.add_argument("--top", required=True)
    bench.add_argument("--chains", required=True, help="chain description (JSON)")
    bench.add_argument("--models", required=True, help="file list of the cell models")
    bench.add_argument("--work", required=True)
    bench.add_argument("--clock", default="clk")
    bench.add_argument("--enable", default="scan_en")
    check = commands.add_parser("judge")
    check.add_argument("--log", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--label", default="scan shift")
    args = parser.parse_args()
    write_bench(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    main()
