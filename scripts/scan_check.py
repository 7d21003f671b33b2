#!/usr/bin/env python3
# ============================================================================
# scan_check.py  Scan shift testbench for a layout netlist
# ============================================================================
import argparse
import pathlib
import random
import re
import sys

FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def strip_name(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.text = pathlib.Path(path).read_text()
        match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top),
                          self.text, re.S | re.M)
        if not match:
            raise SystemExit("scan_check: no module %s in %s" % (top, path))
        self.body = match.group(2)
        self.ports = []
        for direction, width, names in re.findall(
                r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", self.body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width or "", name.strip()))
        self.cells = {}
        self.drivers = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);",
                               re.S | re.M)
        for master, name, pins in statement.findall(self.body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: strip_name(net) for pin, net in
                           re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
            name = strip_name(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def chain(self, index):
        """Flops of a chain from scan_in to scan_out, and its inversions."""
        net = "scan_out[%d]" % index
        flops, inversions = [], 0
        while net != "scan_in[%d]" % index:
            if net not in self.drivers:
                raise SystemExit("scan_check: chain %d stops at net %s" % (index, net))
            name, pin = self.drivers[net]
            master, connections = self.cells[name]
            if FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = connections["SI"]
            elif BUFFER.match(master):
                net = connections["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = connections["A"]
            else:
                raise SystemExit("scan_check: chain %d passes %s (%s)" % (index, name, master))
            if len(flops) > len(self.cells):
                raise SystemExit("scan_check: chain %d loops" % index)
        return list(reversed(flops)), inversions % 2


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def break_chain(netlist, chain, flops):
    """Netlist text with one flop of the chain bypassed at its SI pin."""
    middle = len(flops) // 2
    bypassed, victim = flops[middle], flops[middle + 1]
    bypass_net = netlist.cells[bypassed][1]["SI"]
    own_net = netlist.cells[victim][1]["SI"]
    pattern = re.compile(r"(^\s*\w+\s+%s\s*\(.*?\.SI\s*\()\s*%s\s*(\))"
                         % (re.escape(escaped(victim)), re.escape(escaped(own_net))), re.S | re.M)
    text, count = pattern.subn(lambda match: match.group(1) + escaped(bypass_net) + match.group(2),
                               netlist.text, count=1)
    if count != 1:
        raise SystemExit("scan_check: could not rewire %s" % victim)
    print("Broken copy: chain %d skips %s at %s/SI" % (chain, bypassed, victim))
    return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(netlist, top, chains, seed):
    """A shift of a random pattern through every chain, checked at scan_out."""
    longest = max(len(flops) for flops, _ in chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", "",
             "  logic clk = 1'b1;", "  always #5 clk = ~clk;", ""]
    connections = []
    for direction, width, name in netlist.ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif name in ("scan_in", "scan_out"):
            lines.append("  logic %s %s;" % (width, name))
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s('0)" % name)
        else:
            connections.append(".%s()" % name)
    lines += ["", "  %s dut (" % top, "    " + ",\n    ".join(connections), "  );", ""]

    generator = random.Random(seed)
    for index, (flops, inverted) in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in flops)
        lines.append("  localparam int LENGTH_%d = %d;" % (index, len(flops)))
        lines.append("  localparam bit [%d:0] PATTERN_%d = %d'b%s;"
                     % (len(flops) - 1, index, len(flops), bits[::-1]))
        lines.append("  localparam bit INVERTED_%d = 1'b%d;" % (index, inverted))
    lines += ["", "  int failed = 0;", ""]

    # Bit k of a pattern goes in before edge k + 1 and comes out after edge
    # k + LENGTH, so it is read before edge k + LENGTH + 1.
    lines += ["  initial begin",
              "    scan_in = '0;",
              "    for (int edge_count = 0; edge_count < %d; edge_count++) begin" % (2 * longest),
              "      @(negedge clk);"]
    for index in range(len(chains)):
        lines += ["      if (edge_count >= LENGTH_%d && edge_count < 2 * LENGTH_%d &&" % (index, index),
                  "          scan_out[%d] !== (PATTERN_%d[edge_count - LENGTH_%d] ^ INVERTED_%d)) begin"
                  % (index, index, index, index),
                  "        if (failed[%d] == 1'b0)" % index,
                  "          $error(\"chain %d: bit %%0d came out as %%b\", edge_count - LENGTH_%d, scan_out[%d]);"
                  % (index, index, index),
                  "        failed[%d] = 1'b1;" % index,
                  "      end",
                  "      scan_in[%d] = edge_count < LENGTH_%d ? PATTERN_%d[edge_count] : 1'b0;"
                  % (index, index, index)]
    lines += ["    end",
              "    $display(\"scan: %%0d passed, %%0d failed\", %d - $countones(failed), $countones(failed));"
              % len(chains),
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    return "\n".join(lines)


def clock_gate_models(netlist, model_cell):
    """Each clock gate of the netlist as a wrapper of the project's model."""
    models = []
    for master in sorted({master for master, _ in netlist.cells.values() if CLOCK_GATE.match(master)}):
        if master == model_cell:
            continue
        models.append("module %s (GCLK, ENA, SE, CLK);\n"
                      "  output GCLK;\n  input ENA, SE, CLK;\n"
                      "  %s u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                      "endmodule\n" % (master, model_cell))
    return "\n".join(models)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench for a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cgs_bank")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R", help="cell of the gate model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="self-test: simulate a copy with one flop of CHAIN bypassed")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    chains = [netlist.chain(index) for index in range(args.chains)]
    for index, (flops, inverted) in enumerate(chains):
        print("Chain %d: %d flops%s" % (index, len(flops), ", inverted" if inverted else ""))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = pathlib.Path(args.netlist).resolve()
    if args.break_chain is not None:
        design = out / "broken.v"
        design.write_text(break_chain(netlist, args.break_chain, chains[args.break_chain][0]))

    (out / "scan_tb.sv").write_text(testbench(netlist, args.top, chains, args.seed))
    (out / "clock_gates.v").write_text(clock_gate_models(netlist, args.clock_gate))
    files = [str(pathlib.Path(model).resolve()) for model in args.models]
    files += [str((out / "clock_gates.v").resolve()), str(design), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
