#!/usr/bin/env python3
# ============================================================================
# next_state_proof.py : next states of named registers, proved equal in two
#                       gate netlists by BDDs
# ============================================================================
#
# For each named register, the next state that it takes at its clock edge
# is built from each netlist: the data cone of its D pin (through the scan
# mux, with scan_en held at 0), enabled by the clock gates on the way from
# its clock pin to the clock port. The cones stop at flip-flops, macro
# outputs and ports. Flip-flops are paired by instance name; a source that
# only one netlist has stops the proof. Both cones become modules of their
# own cells, Yosys gives each cell its Liberty function and builds a miter,
# and ABC collapses the miter into BDDs. The proof passes only if the
# miter's output collapses to the constant 0.
#
# Usage: next_state_proof.py REFERENCE.v LAYOUT.v OUTDIR REGISTER...
# with FLOW_HOME set. A register is named as in either netlist, with / or .
# between the instance and the register (u_blend/low_sum_s6[6]).
#
# Exit 0 when every next state is proved equal, 1 otherwise, including any
# netlist, cell, clock path or tool output that the script cannot read.

import glob
import gzip
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

HELD = {"scan_en": 0}          # ports held, as in sign-off's [[inserted]]
TIMEOUT = 900                  # seconds for each tool run


def stop(message):
    print(f"next_state_proof: FAIL {message}")
    sys.exit(1)


def norm(name):
    return name.replace("/", ".")


def liberty_views():
    libs = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "lib", "NLDM")
    logic, seq = [], []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            logic += glob.glob(os.path.join(libs, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
    for vt in ("LVT", "RVT", "SLVT"):
        seq += glob.glob(os.path.join(libs, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib"))
    macros = [os.path.join(libs, "fakeram_256x64.lib"), os.path.join(libs, "fakeram_256x128.lib")]
    views = logic + seq + macros
    if len(logic) != 12 or len(seq) != 3 or not all(os.path.isfile(v) for v in views):
        stop(f"Liberty views missing under {libs}: {len(views)} found of 17")
    return logic, seq, macros


def read_cells(logic, seq, macros):
    """{cell: (kind, {pin: direction})}; kind is logic, seq or macro."""
    cells = {}
    for kind, files in (("logic", logic), ("seq", seq), ("macro", macros)):
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
            for i, m in enumerate(starts):
                body = text[m.end(): starts[i + 1].start() if i + 1 < len(starts) else len(text)]
                pins = {}
                for p in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                    d = re.search(r'direction\s*:\s*"?(\w+)', body[p.end(): p.end() + 400])
                    if d:
                        pins[p.group(1)] = d.group(1)
                for b in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                    d = re.search(r'direction\s*:\s*"?(\w+)', body[b.end(): b.end() + 400])
                    if d:
                        pins[b.group(1)] = d.group(1)
                cell_kind = kind
                if kind == "logic" and re.search(r'\b(ff|latch|statetable)\s*\(', body):
                    cell_kind = "seq"
                cells[m.group(1)] = (cell_kind, pins)
    if not cells:
        stop("no cells read from the Liberty views")
    return cells


def to_blif(netlist, liberty, out):
    script = out + ".ys"
    with open(script, "w") as handle:
        for view in liberty:
            handle.write(f"read_liberty -lib {view}\n")
        handle.write(f"read_verilog {netlist}\nhierarchy -top prs_top\nwrite_blif -cname {out}\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", out + ".log", "-s", script],
                                 capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"yosys could not read {netlist}: {error}")
    if result.returncode != 0 or not os.path.isfile(out):
        stop(f"yosys could not read {netlist}: {(result.stderr or result.stdout)[-400:]}")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}        # instance name -> (cell, {pin: net})
        self.driver = {}       # net -> ("inst", name, pin) | ("buf", net) | ("port",) | ("const", 0/1)
        self.inputs = set()
        self.keys = {}         # register name -> instance, for those seen
        lines = open(path).read().split("\n")
        i = 0
        last = None
        while i < len(lines):
            line = lines[i].strip()
            i += 1
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] in (".model", ".end", ".outputs"):
                continue
            if words[0] == ".inputs":
                for w in words[1:]:
                    self.inputs.add(w)
                    self.driver[w] = ("port",)
                continue
            if words[0] == ".subckt":
                pins = {}
                for w in words[2:]:
                    if "=" not in w:
                        stop(f"{path}: unread pin connection '{w}'")
                    pin, net = w.split("=", 1)
                    pins[pin] = net
                last = [words[1], pins]
                continue
            if words[0] == ".cname":
                if last is None:
                    stop(f"{path}: .cname without a cell")
                name = norm(line.split(None, 1)[1])
                if name in self.insts:
                    stop(f"{path}: instance {name} twice")
                cell, pins = last
                if cell not in cells:
                    # physical cells (fill, tap, decap) have no Liberty view
                    # and no pins in the netlist
                    if pins:
                        stop(f"{path}: cell {cell} of {name} has no Liberty view")
                    last = None
                    continue
                self.insts[name] = (cell, pins)
                for pin, net in pins.items():
                    if cells[cell][1].get(pin) == "output":
                        if net in self.driver:
                            stop(f"{path}: net {net} has two drivers")
                        self.driver[net] = ("inst", name, pin)
                last = None
                continue
            if words[0] == ".names":
                body = []
                while i < len(lines) and lines[i].strip() and not lines[i].lstrip().startswith("."):
                    body.append(lines[i].strip())
                    i += 1
                if len(words) == 2 and words[1] == "$false" and not body:
                    self.driver["$false"] = ("const", 0)
                elif len(words) == 2 and words[1] == "$true" and body == ["1"]:
                    self.driver["$true"] = ("const", 1)
                elif len(words) == 2 and words[1] == "$undef" and not body:
                    pass
                elif len(words) == 3 and body == ["1 1"]:
                    if words[2] in self.driver:
                        stop(f"{path}: net {words[2]} has two drivers")
                    self.driver[words[2]] = ("buf", words[1])
                else:
                    stop(f"{path}: unread .names block '{line}'")
                continue
            stop(f"{path}: unread line '{line[:80]}'")
        if last is not None:
            stop(f"{path}: a cell without .cname")

    def register(self, name, cells):
        key = norm(name)
        hits = [n for n in self.insts if n == key or n.startswith(key + "$")]
        if len(hits) != 1:
            stop(f"{self.path}: register {name} found {len(hits)} times")
        cell, pins = self.insts[hits[0]]
        if cells[cell][0] != "seq" or "D" not in pins or "CLK" not in pins:
            stop(f"{self.path}: {hits[0]} is a {cell}, not a flip-flop with D and CLK")
        return hits[0]


SOURCES = {}                   # description of a source -> its input name, shared by both cones


def source(description):
    if description not in SOURCES:
        SOURCES[description] = f"s{len(SOURCES)}"
    return SOURCES[description]


class Cone:
    """Verilog of the next states of some registers in one netlist."""

    def __init__(self, netlist, cells):
        self.n = netlist
        self.cells = cells
        self.wires = {}        # net -> verilog identifier
        self.body = []
        self.sources = {}      # input identifier -> description
        self.count = 0
        self.serial = 0

    def fresh(self):
        self.serial += 1
        return f"w{self.serial}"

    def state(self, inst):
        # a register is known by its name without the suffix that
        # synthesis gives the cell ($_DFFE_PP_ and the like)
        key = re.sub(r"\$_[A-Za-z0-9_]*$", "", inst)
        if self.n.keys.get(key, inst) != inst:
            stop(f"{self.n.path}: {inst} and {self.n.keys[key]} are both register {key}")
        self.n.keys[key] = inst
        name = source(f"register {key}")
        self.sources[name] = f"register {key}"
        return name

    def net(self, net, path=()):
        """Identifier of a net's value, with its cone emitted."""
        if net in self.wires:
            return self.wires[net]
        if net in path:
            stop(f"{self.n.path}: combinational loop through net {net}")
        path = path + (net,)
        drv = self.n.driver.get(net)
        if drv is None:
            stop(f"{self.n.path}: net {net} has no driver")
        kind = drv[0]
        if kind == "const":
            self.wires[net] = "1'b1" if drv[1] else "1'b0"
        elif kind == "port":
            if net in HELD:
                self.wires[net] = "1'b1" if HELD[net] else "1'b0"
            else:
                name = source(f"port {net}")
                self.sources[name] = f"port {net}"
                self.wires[net] = name
        elif kind == "buf":
            self.wires[net] = self.net(drv[1], path)
        else:
            _, inst, pin = drv
            cell, pins = self.n.insts[inst]
            ckind, dirs = self.cells[cell]
            if ckind == "macro":
                name = source(f"macro output {inst}/{pin}")
                self.sources[name] = f"macro output {inst}/{pin}"
                self.wires[net] = name
            elif ckind == "seq":
                if cell.startswith("ICG") or pin not in ("Q", "QN"):
                    stop(f"{self.n.path}: data cone reaches {inst}/{pin} ({cell})")
                s = self.state(inst)
                self.wires[net] = s if pin == "Q" else f"~{s}"
            else:
                ins = sorted(p for p, d in dirs.items() if d == "input")
                unconnected = [p for p in ins if p not in pins]
                if unconnected:
                    stop(f"{self.n.path}: {inst} ({cell}) leaves input {unconnected[0]} open")
                values = {p: self.net(pins[p], path) for p in ins}
                if net in self.wires:
                    return self.wires[net]
                outs = {p: self.fresh() for p, d in dirs.items() if d == "output"}
                conns = [f".{p}({values[p]})" for p in ins] + [f".{p}({w})" for p, w in sorted(outs.items())]
                self.body.append(f"  wire {', '.join(sorted(outs.values()))};")
                self.body.append(f"  {cell} c{self.serial} ({', '.join(conns)});  // {inst}")
                self.count += 1
                for p, w in outs.items():
                    if p in pins:
                        self.wires[pins[p]] = w
        return self.wires[net]

    def held(self, net):
        """0 or 1 if the net follows a held port or a constant through
        buffers and inverters, else None."""
        invert = 0
        for _ in range(200):
            drv = self.n.driver.get(net)
            if drv is None:
                return None
            if drv[0] == "const":
                return drv[1] ^ invert
            if drv[0] == "port":
                return HELD[net] ^ invert if net in HELD else None
            if drv[0] == "buf":
                net = drv[1]
                continue
            cell, pins = self.n.insts[drv[1]]
            if re.match(r"(BUF|HB|INV)", cell) and "A" in pins and drv[2] == "Y":
                invert ^= cell.startswith("INV")
                net = pins["A"]
                continue
            return None
        return None

    def clock(self, inst):
        """Enable of the register's clock, and the clock path's signature."""
        cell, pins = self.n.insts[inst]
        net = pins["CLK"]
        enables = []
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 200:
                stop(f"{self.n.path}: clock path of {inst} does not end")
            drv = self.n.driver.get(net)
            if drv is None:
                stop(f"{self.n.path}: clock net {net} of {inst} has no driver")
            if drv[0] == "port":
                return enables, f"{net}, {inversions % 2} inversions"
            if drv[0] == "buf":
                net = drv[1]
                continue
            if drv[0] != "inst":
                stop(f"{self.n.path}: clock path of {inst} ends on a constant")
            _, cinst, cpin = drv
            ccell, cpins = self.n.insts[cinst]
            if ccell.startswith("ICG") and cpin == "GCLK":
                enables.append((cpins["ENA"], cpins["SE"]))
                net = cpins["CLK"]
            elif re.match(r"(BUF|HB|INV)", ccell) and "A" in cpins:
                inversions += ccell.startswith("INV")
                net = cpins["A"]
            else:
                stop(f"{self.n.path}: clock path of {inst} passes {cinst} ({ccell}), which this proof does not read")

    def next_state(self, inst, out):
        cell, pins = self.n.insts[inst]
        d = self.net(pins["D"])
        data = d
        if "SE" in pins:
            # the scan input joins the cone only if the held ports leave
            # the scan enable free
            held = self.held(pins["SE"])
            if held == 1:
                stop(f"{self.n.path}: {inst} is held in scan shift")
            if held is None:
                data = f"({self.net(pins['SE'])} ? {self.net(pins['SI'])} : {d})"
        enables, signature = self.clock(inst)
        terms = [f"({self.net(ena)} | {self.net(se)})" for ena, se in enables]
        enable = " & ".join(terms) if terms else "1'b1"
        self.body.append(f"  assign {out} = ({enable}) ? {data} : {self.state(inst)};")
        return signature, len(enables)


def run(command, log, cwd):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"{command[0]} did not finish: {error}")
    open(log, "w").write(result.stdout + result.stderr)
    return result


def main():
    if len(sys.argv) < 5:
        stop("usage: next_state_proof.py REFERENCE.v LAYOUT.v OUTDIR REGISTER...")
    reference, layout, outdir = sys.argv[1:4]
    registers = sys.argv[4:]
    for path in (reference, layout):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    os.makedirs(outdir, exist_ok=True)
    logic, seq, macros = liberty_views()
    cells = read_cells(logic, seq, macros)

    modules = {}
    found = {}
    for tag, path in (("reference", reference), ("layout", layout)):
        blif = os.path.join(outdir, f"{tag}.blif")
        to_blif(path, logic + seq + macros, blif)
        netlist = Netlist(blif, cells)
        cone = Cone(netlist, cells)
        outs = []
        for k, reg in enumerate(registers):
            inst = netlist.register(reg, cells)
            signature, gates = cone.next_state(inst, f"next_{k}")
            outs.append(f"next_{k}")
            found.setdefault(reg, []).append((tag, inst, signature, gates))
        modules[tag] = (cone, outs)

    ref_cone, outs = modules["reference"]
    lay_cone, _ = modules["layout"]
    for reg, seen in found.items():
        if seen[0][2] != seen[1][2]:
            stop(f"{reg}: clock paths differ: {seen[0][2]} in the reference, {seen[1][2]} in the layout")
    only = sorted((set(ref_cone.sources) ^ set(lay_cone.sources)))
    if only:
        where = ["reference" if s in ref_cone.sources else "layout" for s in only[:5]]
        stop(f"{len(only)} sources are in one cone only: " +
             ", ".join(f"{(ref_cone.sources.get(s) or lay_cone.sources.get(s))} ({w})" for s, w in zip(only, where)))

    inputs = sorted(ref_cone.sources)
    with open(os.path.join(outdir, "sources.txt"), "w") as handle:
        for i in inputs:
            handle.write(f"{i} {ref_cone.sources[i]}\n")
    verilog = os.path.join(outdir, "cones.v")
    with open(verilog, "w") as handle:
        for tag in ("reference", "layout"):
            cone, _ = modules[tag]
            ports = inputs + outs
            handle.write(f"module cone_{tag} ({', '.join(ports)});\n")
            for i in inputs:
                handle.write(f"  input {i};\n")
            for o in outs:
                handle.write(f"  output {o};\n")
            handle.write("\n".join(cone.body) + "\nendmodule\n\n")

    script = os.path.join(outdir, "miter.ys")
    with open(script, "w") as handle:
        for view in logic:
            handle.write(f"read_liberty {view}\n")
        handle.write(f"read_verilog {os.path.abspath(verilog)}\n"
                     "hierarchy -check\nflatten\nproc\nopt_clean\n"
                     "miter -equiv -flatten cone_reference cone_layout miter\n"
                     "hierarchy -top miter\nflatten\ntechmap\nopt_clean\naigmap\n"
                     "write_aiger miter.aig\nstat\n")
    result = run(["yosys", "-q", "-s", os.path.abspath(script)], os.path.join(outdir, "miter.log"), outdir)
    if result.returncode != 0 or not os.path.isfile(os.path.join(outdir, "miter.aig")):
        stop(f"yosys could not build the miter, see {outdir}/miter.log")

    # After collapse the miter's one output is a BDD: with no fanin it is a
    # constant, which sat then names; with a fanin it is not constant, so
    # some input sets it and the next states differ.
    abc = "read_aiger miter.aig; print_stats; strash; collapse; print_stats; strash; orpos; sat"
    result = run(["yosys-abc", "-c", abc], os.path.join(outdir, "abc.log"), outdir)
    out = result.stdout
    stats = re.findall(r"i/o\s*=\s*(\d+)/\s*(\d+).*?(?:and\s*=\s*(\d+)|nd\s*=\s*(\d+)\s+edge\s*=\s*(\d+)\s+bdd\s*=\s*(\d+))", out)
    if len(stats) < 2 or not stats[1][4] or stats[1][1] != "1":
        stop(f"ABC could not collapse the miter, see {outdir}/abc.log")
    inputs_read, edges = int(stats[0][0]), int(stats[1][4])
    if inputs_read != len(inputs):
        stop(f"the miter has {inputs_read} inputs, the cones {len(inputs)}")
    verdict = re.findall(r"^(UNSATISFIABLE|SATISFIABLE)\b", out, re.M)
    differ = edges > 0 or verdict == ["SATISFIABLE"]
    if not differ and verdict != ["UNSATISFIABLE"]:
        stop(f"ABC gave no verdict, see {outdir}/abc.log")

    print(f"next_state_proof: {len(registers)} registers, {len(inputs)} sources, "
          f"{ref_cone.count} reference cells and {lay_cone.count} layout cells in the cones")
    for reg, seen in found.items():
        print(f"  {reg}: clock {seen[1][2]}, {seen[1][3]} clock gates; "
              f"{seen[0][1]} against {seen[1][1]}")
    if differ:
        stop(f"the next states differ for some input (the miter is not constant 0), see {outdir}/abc.log")
    print(f"next_state_proof: PASS {len(registers)} next states proved equal (ABC collapse, BDDs)")


if __name__ == "__main__":
    main()
