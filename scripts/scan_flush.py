#!/usr/bin/env python3
# Scan flush helpers

import argparse
import glob
import json
import os
import random
import re
import sys

KIT_FILES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
CLOCK_TO_OUTPUT = "0.05"

# Verilator takes no sequential UDP, so the kit's flop and latch tables are
# replaced by these modules. Their setup and hold check (altos_dff_err) never fires.
BEHAVIOURAL = """module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always @* if (clk) q = d;
endmodule"""


def say(message):
    print("scan_flush: " + message, flush=True)


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "chain":
                chains[int(fields[1])] = {"domain": fields[2], "length": int(fields[3]),
                                          "first": fields[4].replace("\\", ""),
                                          "last": fields[5].replace("\\", "")}
    return chains


def plain(name):
    return name.strip().lstrip("\\").strip().replace("\\", "")


# Cell library

def library(arguments):
    own = set()
    for path in glob.glob(os.path.join(arguments.models, "*.v")):
        with open(path) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    used = None
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", handle.read(), re.M))

    primitives = set()
    kept = 0
    out = ["`timescale 1ns/10ps"]
    if arguments.simulator == "verilator":
        out.append(BEHAVIOURAL)
    for group in KIT_FILES:
        path = glob.glob(os.path.join(arguments.kit, f"asap7sc7p5t_{group}_RVT_TT_*.v"))[0]
        with open(path) as handle:
            text = handle.read()

        for kind, name, body in re.findall(r"^(primitive|module)\s+(\w+)(.*?)^end\1", text, re.M | re.S):
            if kind == "primitive":
                if name in primitives or arguments.simulator == "verilator":
                    continue
                primitives.add(name)
                out.append(f"primitive {name}{body}endprimitive")
                continue
            if name in own or (used is not None and name not in used):
                continue

            # Keep only the function, which reads the pins directly
            body = re.sub(r"^\s*// Timing.*", "\n", body, flags=re.M | re.S)
            body = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", body, flags=re.M)
            body = body.replace("delayed_", "")

            # Delay flop outputs so that a flop behind more clock buffers, which
            # switch in zero time, still samples the old value of its neighbour.
            if "altos_dff" in body and arguments.simulator == "icarus":
                body = re.sub(r"^(\s*)buf\s*\((QN?),", rf"\1buf #{CLOCK_TO_OUTPUT} (\2,", body, flags=re.M)
            if arguments.simulator == "verilator":
                body = re.sub(r"^(\s*)(altos_\w+)\s*\(", r"\1\2 \2_state (", body, flags=re.M)
            out.append(f"module {name}{body}endmodule")
            kept += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    say(f"cell library of {kept} kit cells, {len(own)} own models in {arguments.models}")


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.loads = {}
        self.alias = {}
        statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for item in self.text.split(";"):
            item = item.strip()
            if item.startswith("assign"):
                target, source = item[len("assign"):].split("=")
                self.alias.setdefault(plain(source), []).append(plain(target))
                continue
            match = statement.match(item)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            name = plain(match.group(2))
            pins = {pin: plain(net) for pin, net in connection.findall(match.group(3))}
            self.cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.cells[name][0]

    def endpoints(self, net, parity=0, seen=None):
        """Scan inputs and ports reached from a net through buffers, hold buffers and inverters"""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, parity) for port in self.alias.get(net, []) + [net] if port.startswith("scan_out[")]
        for cell, pin in self.loads.get(net, []):
            kind = self.kind(cell)
            if kind.startswith("SDFH") and pin == "SI":
                found.append(("flop", cell, parity))
            elif pin == "A" and kind.startswith(("BUF", "HB", "INV")):
                output = self.cells[cell][1].get("Y")
                if output:
                    found += self.endpoints(output, parity ^ kind.startswith("INV"), seen)
        return found


def walk(netlist, index, on_chain):
    """Flops and inverters from scan_in[index] to the scan_out port that it reaches"""
    net = f"scan_in[{index}]"
    members = []
    inverters = 0
    while True:
        reached = netlist.endpoints(net)
        if len(reached) != 1:
            end = "open" if not reached else "branches to " + ", ".join(item[1] for item in reached[:4])
            return members, inverters, end
        kind, name, parity = reached[0]
        inverters += parity
        if kind == "port":
            return members, inverters, name
        if name in on_chain:
            return members, inverters, "loops at " + name
        on_chain.add(name)
        members.append(name)
        net = netlist.cells[name][1].get("QN", "")


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    flops = {name for name, (kind, _) in netlist.cells.items() if kind.startswith("SDFH")}
    others = sorted({kind for kind, _ in netlist.cells.values()
                     if re.match(r"(DFF|DHL|DLL|SDF|ASYNC)", kind) and not kind.startswith("SDFH")})
    say(f"netlist has {len(netlist.cells)} cells, {len(flops)} scan flops")
    problems = []
    if others:
        problems.append("flops without scan: " + " ".join(others))

    # Follow each chain from scan_in to scan_out
    chains = {}
    on_chain = set()
    for index in range(arguments.count):
        members, inverters, end = walk(netlist, index, on_chain)
        chains[index] = {"length": len(members), "inverters": inverters,
                         "inversion": (len(members) + inverters) % 2, "end": end,
                         "first": members[0] if members else "", "last": members[-1] if members else ""}
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} stops after {len(members)} flops: {end}")

    # Check the scan enable of every flop and clock gate
    enabled = set()
    stack = ["scan_en"]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for cell, pin in netlist.loads.get(net, []):
            kind = netlist.kind(cell)
            if pin == "SE":
                enabled.add(cell)
            elif pin == "A" and kind.startswith(("BUF", "HB")):
                stack.append(netlist.cells[cell][1].get("Y", ""))
    gates = {name for name, (kind, _) in netlist.cells.items() if kind.startswith("ICG")}
    missing = sorted((flops | gates) - enabled)
    say(f"scan_en reaches {len(enabled & flops)} of {len(flops)} scan flops and {len(enabled & gates)} of {len(gates)} clock gates")
    if missing:
        problems.append(f"{len(missing)} scan enables not on scan_en, for example {missing[0]}")
    outside = sorted(flops - on_chain)
    if outside:
        problems.append(f"{len(outside)} scan flops on no chain, for example {outside[0]}")

    for problem in problems:
        say("netlist: " + problem)
    with open(arguments.out, "w") as handle:
        json.dump({"chains": chains, "problems": problems}, handle, indent=1)


def prepare(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Map the L and SL flavours to the RVT models, which have the same functions
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", r"\1R\2", text, flags=re.M)
    say(f"mapped {count} L and SL cells to RVT models")

    # Open one scan input in the middle of a chain
    if arguments.cut is not None:
        members = walk(Netlist(arguments.netlist), arguments.cut, set())[0]
        victim = members[len(members) // 2]
        head = re.compile(r"(?:\\)?" + re.escape(victim) + r"\s*\(")
        start = head.search(text).end()
        stop = text.index(";", start)
        instance = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", text[start:stop].replace("\\", "\\\\"), count=1)
        text = text[:start] + instance.replace("\\\\", "\\") + text[stop:]
        say(f"cut chain {arguments.cut} at the scan input of {victim}")

    with open(arguments.out, "w") as handle:
        handle.write(text)


# Shift patterns

def patterns(arguments):
    chains = read_chain_list(arguments.chains)
    longest = max([chain["length"] for chain in chains.values()] + [arguments.minimum])
    segment = longest + 32
    generator = random.Random(1)
    columns = []
    for index in range(arguments.count):
        noise = [generator.randint(0, 1) for _ in range(segment)]
        stream = [0] * segment + [1] * segment
        stream += [(cycle // 2) % 2 for cycle in range(segment)]
        stream += [cycle % 2 for cycle in range(segment)]
        stream += noise + [0] * segment
        columns.append(stream)

    cycles = len(columns[0])
    with open(arguments.out, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[index][cycle]) for index in reversed(range(arguments.count))) + "\n")
    say(f"{cycles} shift cycles: all-0, all-1, 0011, 01, random and all-0, {segment} cycles each")


# Comparison

def check(arguments):
    chains = read_chain_list(arguments.chains)
    with open(arguments.trace) as handle:
        traced = json.load(handle)
    with open(arguments.patterns) as handle:
        inputs = [line.strip() for line in handle if line.strip()]
    count = arguments.count
    with open(arguments.log) as handle:
        outputs = [line.split()[1] for line in handle if line.startswith("shift ") and len(line.split()[-1]) == count]
    cycles = len(inputs)
    failures = list(traced["problems"])
    if len(outputs) != cycles:
        failures.append(f"simulation logged {len(outputs)} of {cycles} cycles")
        cycles = min(cycles, len(outputs))

    print(f"{'chain':>5} {'domain':>7} {'listed':>7} {'netlist':>7} {'measured':>8} "
          f"{'inverts':>7} {'expected':>8} {'X after':>7}  result")
    for index in range(count):
        column = count - 1 - index
        sent = [int(line[column]) for line in inputs[:cycles]]
        seen = [line[column] for line in outputs[:cycles]]
        listed = chains.get(index)
        structure = traced["chains"][str(index)]
        length = listed["length"] if listed else structure["length"]

        # Find every delay and polarity that explains the whole output stream
        fits = []
        for delay in range(1, cycles // 2):
            for inversion in (0, 1):
                if all(seen[cycle] == str(sent[cycle - delay] ^ inversion) for cycle in range(delay, cycles)):
                    fits.append((delay, inversion))
        unknown = sum(1 for cycle in range(min(length, cycles), cycles) if seen[cycle] not in "01")

        notes = []
        if not listed:
            notes.append("not in the chain list")
        elif listed["length"] != structure["length"] and structure["end"] == f"scan_out[{index}]":
            notes.append(f"listed {listed['length']}, netlist {structure['length']}")
        if listed and structure["end"] == f"scan_out[{index}]" and \
                (listed["first"] != structure["first"] or listed["last"] != structure["last"]):
            notes.append("ends differ from the chain list")
        if unknown:
            notes.append(f"X or Z after {length} cycles")
        if len(fits) != 1:
            notes.append("no single shift length fits" if not fits else f"{len(fits)} shift lengths fit")
            measured, inversion = "-", "-"
        else:
            measured, inversion = fits[0]
            if listed and measured != listed["length"]:
                notes.append(f"measured {measured}, listed {listed['length']}")
            if measured != structure["length"] or inversion != structure["inversion"]:
                notes.append(f"netlist gives {structure['length']} flops, inversion {structure['inversion']}")
            inversion = "yes" if inversion else "no"
        expected = "yes" if structure["inversion"] else "no"
        domain = listed["domain"] if listed else "-"
        print(f"{index:>5} {domain:>7} {listed['length'] if listed else '-':>7} {structure['length']:>7} "
              f"{measured:>8} {inversion:>7} {expected:>8} {unknown:>7}  {'; '.join(notes) or 'pass'}", flush=True)
        failures += [f"chain {index}: {note}" for note in notes]

    extra = sorted(set(chains) - set(range(count)))
    if extra:
        failures.append(f"chain list names chains {extra}, beyond scan_out[{count - 1}]")
    for failure in failures:
        say("FAIL " + failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("library")
    command.add_argument("--kit", required=True)
    command.add_argument("--models", required=True)
    command.add_argument("--netlist")
    command.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    command.add_argument("--out", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--netlist", required=True)
    command.add_argument("--count", type=int, default=17)
    command.add_argument("--out", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cut", type=int)
    command.add_argument("--out", required=True)

    command = commands.add_parser("patterns")
    command.add_argument("--chains", required=True)
    command.add_argument("--count", type=int, default=17)
    command.add_argument("--minimum", type=int, default=0)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--chains", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--count", type=int, default=17)

    arguments = parser.parse_args()
    handlers = {"library": library, "trace": trace, "prepare": prepare, "patterns": patterns, "check": check}
    sys.exit(handlers[arguments.command](arguments) or 0)


if __name__ == "__main__":
    main()
