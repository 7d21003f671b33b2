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
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
CONCATENATION_BIT = re.compile(r"\\\S+\s|[^,{}\s]+")
SCAN_OUT_PIN = re.compile(r"scan_out\[(\d+)\]")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def strip_name(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


class Chain:
    """Steps of a chain from scan_in to scan_out, and its inversion."""

    def __init__(self, steps, inverted):
        # A step is an own flop by name, or a pass through a hard block as
        # (instance, block chain, flops of that chain).
        self.steps = steps
        self.inverted = inverted

    @property
    def flops(self):
        return [step for step in self.steps if isinstance(step, str)]

    @property
    def length(self):
        return sum(1 if isinstance(step, str) else len(step[2]) for step in self.steps)

    @property
    def last_flop(self):
        step = self.steps[-1]
        return step if isinstance(step, str) else "%s.%s" % (step[0], step[2][-1])

    def describe(self):
        parts, own = [], 0
        for step in self.steps + [None]:
            if isinstance(step, str):
                own += 1
                continue
            if own:
                parts.append("%d own" % own)
                own = 0
            if step is not None:
                parts.append("%s chain %d %d" % (step[0], step[1], len(step[2])))
        return ", ".join(parts)


class Netlist:
    def __init__(self, path, top, blocks=None):
        self.blocks = blocks or {}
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
        self.outputs = {name for direction, _, name in self.ports if direction == "output"}
        self.cells = {}
        self.drivers = {}
        self.traced = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);",
                               re.S | re.M)
        for master, name, pins in statement.findall(self.body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [strip_name(bit) for bit in CONCATENATION_BIT.findall(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = bit
                else:
                    connections[pin] = strip_name(net)
            name = strip_name(name)
            self.cells[name] = (master, connections)
            outputs = self.blocks[master].outputs if master in self.blocks else OUTPUT_PINS
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    self.drivers[net] = (name, pin)

    def chain(self, index):
        """Chain from scan_in to scan_out, through the hard blocks on its way."""
        if index in self.traced:
            return self.traced[index]
        net = "scan_out[%d]" % index
        steps, inversions = [], 0
        while net != "scan_in[%d]" % index:
            if net not in self.drivers:
                raise SystemExit("scan_check: chain %d stops at net %s" % (index, net))
            name, pin = self.drivers[net]
            master, connections = self.cells[name]
            block_pin = SCAN_OUT_PIN.fullmatch(pin)
            if FLOP.match(master) and pin == "QN":
                steps.append(name)
                inversions += 1
                net = connections["SI"]
            elif BUFFER.match(master):
                net = connections["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = connections["A"]
            elif master in self.blocks and block_pin:
                block_chain = int(block_pin.group(1))
                passed = self.blocks[master].chain(block_chain)
                steps.append((name, block_chain, passed.flops))
                inversions += passed.inverted
                scan_in = "scan_in[%d]" % block_chain
                if scan_in not in connections:
                    raise SystemExit("scan_check: chain %d has no net on %s/%s" % (index, name, scan_in))
                net = connections[scan_in]
            else:
                raise SystemExit("scan_check: chain %d passes %s (%s)" % (index, name, master))
            if len(steps) > len(self.cells):
                raise SystemExit("scan_check: chain %d loops" % index)
        self.traced[index] = Chain(list(reversed(steps)), inversions % 2)
        return self.traced[index]

    def flop_names(self):
        names = {name for name, (master, _) in self.cells.items() if FLOP.match(master)}
        for name, (master, _) in self.cells.items():
            if master in self.blocks:
                names |= {"%s.%s" % (name, flop) for flop in self.blocks[master].flop_names()}
        return names


# ----------------------------------------------------------------------------
# Chain rules
# ----------------------------------------------------------------------------

def check_balance(chains, limit):
    """Longest chain against the shortest, in percent over it."""
    lengths = [chain.length for chain in chains]
    over = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print("Balance: longest %d, shortest %d, %.2f%% over (limit %g%%)"
          % (max(lengths), min(lengths), over, limit))
    if over > limit:
        return ["chains differ by %.2f%%, more than %g%%" % (over, limit)]
    return []


def check_chain_ends(netlist, chains, pattern):
    """No chain may end on a flop whose name matches the pattern."""
    matching = sorted(name for name in netlist.flop_names() if re.search(pattern, name))
    if not matching:
        return ["no flop matches %s" % pattern]
    listed = ": " + ", ".join(matching) if len(matching) <= 10 else ""
    print("Chain ends checked against %d flops%s" % (len(matching), listed))
    return ["chain %d ends on %s" % (index, chain.last_flop)
            for index, chain in enumerate(chains) if re.search(pattern, chain.last_flop)]


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def break_chain(netlist, index, chain):
    """Netlist text with one own flop of the chain bypassed at its SI pin."""
    steps = chain.steps
    own = {name: position for position, name in enumerate(chain.flops)}
    pairs = [position for position in range(len(steps) - 1)
             if isinstance(steps[position], str) and isinstance(steps[position + 1], str)]
    if not pairs:
        raise SystemExit("scan_check: chain %d has no two own flops in a row" % index)
    middle = min(pairs, key=lambda position: abs(own[steps[position]] - len(own) // 2))
    bypassed, victim = steps[middle], steps[middle + 1]
    bypass_net = netlist.cells[bypassed][1]["SI"]
    own_net = netlist.cells[victim][1]["SI"]
    pattern = re.compile(r"(^\s*\w+\s+%s\s*\(.*?\.SI\s*\()\s*%s\s*(\))"
                         % (re.escape(escaped(victim)), re.escape(escaped(own_net))), re.S | re.M)
    text, count = pattern.subn(lambda match: match.group(1) + escaped(bypass_net) + match.group(2),
                               netlist.text, count=1)
    if count != 1:
        raise SystemExit("scan_check: could not rewire %s" % victim)
    print("Broken copy: chain %d skips %s at %s/SI" % (index, bypassed, victim))
    return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(netlist, top, chains, seed):
    """A shift of a random pattern through every chain, checked at scan_out."""
    longest = max(chain.length for chain in chains)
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
    for index, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(chain.length))
        lines.append("  localparam int LENGTH_%d = %d;" % (index, chain.length))
        lines.append("  localparam bit [%d:0] PATTERN_%d = %d'b%s;"
                     % (chain.length - 1, index, chain.length, bits[::-1]))
        lines.append("  localparam bit INVERTED_%d = 1'b%d;" % (index, chain.inverted))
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


def clock_gate_models(netlists, model_cell):
    """Each clock gate of the netlists as a wrapper of the project's model."""
    masters = set()
    for netlist in netlists:
        masters |= {master for master, _ in netlist.cells.values() if CLOCK_GATE.match(master)}
    models = []
    for master in sorted(masters - {model_cell}):
        models.append("module %s (GCLK, ENA, SE, CLK);\n"
                      "  output GCLK;\n  input ENA, SE, CLK;\n"
                      "  %s u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                      "endmodule\n" % (master, model_cell))
    return "\n".join(models)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def block_option(text):
    master, separator, path = text.partition("=")
    if not separator or not master or not path:
        raise argparse.ArgumentTypeError("expected MODULE=NETLIST, got %s" % text)
    return master, path


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench for a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cgs_bank")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", type=block_option, action="append", default=[],
                        metavar="MODULE=NETLIST", help="hard block whose chains the top's chains pass")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R", help="cell of the gate model")
    parser.add_argument("--balance", type=float, metavar="PERCENT",
                        help="fail if the longest chain is more than PERCENT over the shortest")
    parser.add_argument("--first-stage", metavar="REGEX",
                        help="flops no chain may end on (synchronizer first stages)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="self-test: simulate a copy with one flop of CHAIN bypassed")
    args = parser.parse_args()

    blocks = {master: Netlist(path, master) for master, path in args.block}
    netlist = Netlist(args.netlist, args.top, blocks)
    chains = [netlist.chain(index) for index in range(args.chains)]
    for index, chain in enumerate(chains):
        inverted = ", inverted" if chain.inverted else ""
        if len(chain.flops) == chain.length:
            print("Chain %d: %d flops%s" % (index, chain.length, inverted))
        else:
            print("Chain %d: %d flops%s (%s)" % (index, chain.length, inverted, chain.describe()))

    # Every own flop is on a chain, except the spare flops, which are ECO
    # provisions with their D pins tied and are not scanned
    chained = {flop for chain in chains for flop in chain.flops}
    own = [name for name, (master, _) in netlist.cells.items() if re.match(r"^(SDF|DFF)", master)]
    spares = [name for name in own if name not in chained and name.startswith("spare_")]
    unchained = [name for name in own if name not in chained and not name.startswith("spare_")]
    print("Flops: %d own, %d on the chains, %d spare flops off the chains"
          % (len(own), len(chained), len(spares)))

    # Chain rules
    faults = []
    if unchained:
        faults.append("%d flops on no chain, such as %s" % (len(unchained), unchained[0]))
    if args.balance is not None:
        faults += check_balance(chains, args.balance)
    if args.first_stage is not None:
        faults += check_chain_ends(netlist, chains, args.first_stage)
    if faults:
        raise SystemExit("scan_check: " + "\nscan_check: ".join(faults))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = pathlib.Path(args.netlist).resolve()
    if args.break_chain is not None:
        design = out / "broken.v"
        design.write_text(break_chain(netlist, args.break_chain, chains[args.break_chain]))

    (out / "scan_tb.sv").write_text(testbench(netlist, args.top, chains, args.seed))
    (out / "clock_gates.v").write_text(clock_gate_models([netlist] + list(blocks.values()),
                                                         args.clock_gate))
    files = [str(pathlib.Path(model).resolve()) for model in args.models]
    files += [str((out / "clock_gates.v").resolve())]
    files += [str(pathlib.Path(path).resolve()) for _, path in args.block]
    files += [str(design), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
