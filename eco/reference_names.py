#!/usr/bin/env python3
# ============================================================================
# reference_names.py : the changed revision's reference netlist, named as
#                      the base layout names its registers
# ============================================================================
#
# The changed RTL is synthesized with the base settings (make eco-synth),
# and its netlist is the reference of the changed revision's equivalence.
# Two kinds of register differ from the layout in name only:
#
# - Memory words. Synthesis of the base RTL merges the write ports of the
#   arrays sum1_column and sum2_column of u_blend into one wide word, so the
#   base netlist names their registers NAME[0][K]; synthesis of the changed
#   RTL keeps five words, NAME[W][B]. Each such register is renamed
#   NAME[0][W * WIDTH + B], the base's bit of the same word and bit.
# - Spares. The metal-only change gives each new register of the RTL a
#   spare flip-flop of the pool, whose name it keeps (frozen placement
#   counts a renamed cell as removed and added). The ECO script writes each
#   pair to eco_registers.txt. The reference is flattened and each such
#   register takes its spare's name. The all-layer change adds its
#   registers under their own names, and its map is given as none.
#
# - Numbered flip-flops. Synthesis names a flip-flop that keeps no RTL name
#   by a number, which differs between the two runs. Where a module holds
#   one such flip-flop in each netlist, the changed netlist's takes the
#   base's number (the two names are swapped within the module).
#
# Only names change. The equivalence check then pairs the registers by
# name and proves their next states as for every other register, so a
# wrong pair fails it. Any name that is not found exactly once stops the
# script.
#
# Usage: reference_names.py ECO_NETLIST BASE_NETLIST REGISTER_MAP|none OUTPUT
# with FLOW_HOME set (the Liberty views that flattening needs).

import glob
import os
import re
import subprocess
import sys
import tempfile


def stop(message):
    print(f"reference_names: FAIL {message}")
    sys.exit(1)


def words(text, name):
    """Register words of array NAME in a netlist: {word: set of bits}."""
    found = {}
    for word, bit in re.findall(r"\\" + name + r"\[(\d+)\]\[(\d+)\]\$", text):
        found.setdefault(int(word), set()).add(int(bit))
    return found


def merge_memory_names(eco, base, name):
    """Rename NAME[W][B] to NAME[0][W*WIDTH+B] where the base has one word."""
    eco_words = words(eco, name)
    base_words = words(base, name)
    if not eco_words:
        stop(f"no registers of {name} in the changed netlist")
    if not base_words:
        stop(f"no registers of {name} in the base netlist")
    if sorted(base_words) == sorted(eco_words):
        return eco, 0
    if sorted(base_words) != [0]:
        stop(f"{name}: base words {sorted(base_words)} are neither the changed netlist's nor one")
    width = max(max(bits) for bits in eco_words.values()) + 1
    count = len(eco_words)
    if any(bits != set(range(width)) for bits in eco_words.values()):
        stop(f"{name}: the changed netlist's words are not all {width} bits wide")
    if base_words[0] != set(range(width * count)):
        stop(f"{name}: the base word has {len(base_words[0])} bits, not {width} x {count}")

    def rename(match):
        word, bit = int(match.group(1)), int(match.group(2))
        return "\\%s[0][%d]$" % (name, word * width + bit)

    eco, renamed = re.subn(r"\\" + name + r"\[(\d+)\]\[(\d+)\]\$", rename, eco)
    return eco, renamed


def numbered_registers(text):
    """Flip-flops that synthesis named by a number alone: {module: [name]}."""
    found = {}
    module = None
    for line in text.splitlines():
        match = re.match(r"module (\S+)", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s+(?:DFF|SDF)\w*\s+(_\d+_)\s+\(", line)
        if match and module:
            found.setdefault(module, []).append(match.group(1))
    return found


def pair_numbered_registers(eco, base):
    """Give a module's one numbered flip-flop the base's number, by a swap."""
    eco_registers = numbered_registers(eco)
    base_registers = numbered_registers(base)
    if sorted(eco_registers) != sorted(base_registers):
        stop(f"numbered flip-flops lie in modules {sorted(eco_registers)} and {sorted(base_registers)}")
    renamed = 0
    for module, names in eco_registers.items():
        if len(names) != 1 or len(base_registers[module]) != 1:
            stop(f"{module}: {len(names)} and {len(base_registers[module])} numbered flip-flops cannot be paired")
        old, new = names[0], base_registers[module][0]
        if old == new:
            continue
        start = eco.index(f"module {module} ")
        end = eco.index("endmodule", start)
        token = r"(?<![\w$\\.])%s(?!\w)"
        block = re.sub(token % old, "\0", eco[start:end])
        block = re.sub(token % new, old, block)
        block = block.replace("\0", new)
        eco = eco[:start] + block + eco[end:]
        print(f"reference_names: {module} {old} is {new}")
        renamed += 1
    return eco, renamed


def flatten(netlist, output):
    libs = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    views = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            views += glob.glob(os.path.join(libs, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
    for vt in ("LVT", "RVT", "SLVT"):
        views += glob.glob(os.path.join(libs, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib"))
    views += [os.path.join(libs, "fakeram_256x64.lib"), os.path.join(libs, "fakeram_256x128.lib")]
    if len(views) != 17 or not all(os.path.isfile(view) for view in views):
        stop(f"Liberty views missing: {len(views)} found of 17")
    script = [f"read_liberty -lib {view}" for view in views]
    script += [f"read_verilog {netlist}", "hierarchy -check -top prs_top",
               "setattr -mod -unset keep_hierarchy *", "flatten", f"write_verilog -noattr {output}"]
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0:
        stop("yosys could not flatten the netlist: " + (result.stderr or result.stdout)[-500:])


def main():
    if len(sys.argv) != 5:
        stop("usage: reference_names.py ECO_NETLIST BASE_NETLIST REGISTER_MAP|none OUTPUT")
    eco_path, base_path, map_path, output = sys.argv[1:]
    for path in (eco_path, base_path) + (() if map_path == "none" else (map_path,)):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    eco = open(eco_path).read()
    base = open(base_path).read()

    for name in ("sum1_column", "sum2_column"):
        eco, renamed = merge_memory_names(eco, base, name)
        print(f"reference_names: {name}: {renamed} registers take the base's names")
    eco, renamed = pair_numbered_registers(eco, base)
    print(f"reference_names: {renamed} numbered flip-flops take the base's numbers")

    if map_path == "none":
        pairs = []
    else:
        pairs = [line.split() for line in open(map_path) if line.strip()]
        if not pairs or any(len(pair) != 2 for pair in pairs):
            stop(f"{map_path} does not hold one register and one spare a line")

    with tempfile.TemporaryDirectory() as work:
        merged = os.path.join(work, "merged.v")
        flat = os.path.join(work, "flat.v")
        open(merged, "w").write(eco)
        flatten(merged, flat)
        text = open(flat).read()

    for register, spare in pairs:
        pattern = re.compile(re.escape("\\" + register.replace("/", ".", 1)) + r"\$[A-Za-z0-9_]+ ")
        hits = set(pattern.findall(text))
        if len(hits) != 1:
            stop(f"register {register} found {len(hits)} times in the flattened netlist")
        if re.search(r"[\\ ]" + re.escape(spare) + r" ", text):
            stop(f"spare name {spare} is already in the flattened netlist")
        text = text.replace(hits.pop(), spare + " ")
        print(f"reference_names: {register} is {spare}")

    open(output, "w").write(text)
    print(f"reference_names: {len(pairs)} registers named as their spares, {output} written")


if __name__ == "__main__":
    main()
