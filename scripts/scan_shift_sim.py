# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def step(text):
    print(f"scan shift: {text}", flush=True)


def fail(text):
    print(f"scan shift: FAIL {text}", flush=True)
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}:\n" + "\n".join(tail))


def read_netlist(path, top):
    text = path.read_text()
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(2)
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    cells = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "reg", "module"):
            continue
        entry = cells.setdefault(cell, [0, False])
        entry[0] += 1
        entry[1] = entry[1] or bool(connections.strip())
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", type=Path, help="Verilog netlist of the placed or final block")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift", help="folder for models, bench and logs")
    parser.add_argument("--top", default="lugger_iq")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} does not exist")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lib_dir = flow_home / "platforms" / "asap7" / "lib" / "NLDM"
    macro_model = ROOT / "model" / "fakeregfile_64x64.sv"
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Read the netlist
    step(f"reading {args.netlist}")
    ports, cells = read_netlist(args.netlist, args.top)
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    if ports["scan_in"][1] != args.chains or ports["scan_out"][1] != args.chains:
        fail(f"scan_in and scan_out must be {args.chains} wide")
    scan_flops = sum(count for cell, (count, _) in cells.items() if cell.startswith("SDFH"))
    plain_flops = sorted(cell for cell in cells if re.match(r"(DFF|DHL|DLL)", cell))
    step(f"{sum(count for count, _ in cells.values())} cells of {len(cells)} kinds, {scan_flops} scan flops")
    if plain_flops:
        fail(f"the netlist still has flops without scan: {' '.join(plain_flops)}")
    if scan_flops == 0:
        fail("the netlist has no scan flops")

    # Build cell models from the typical Liberty of each threshold flavour in use
    flavours = sorted({match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", cell))})
    libraries = []
    for flavour in flavours:
        for path in sorted(lib_dir.glob(f"asap7sc7p5t_*_{VT_NAMES[flavour]}_TT_nldm_*.lib*")):
            if "FAKE" in path.name:
                continue
            target = work / path.name.replace(".gz", "")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
            libraries.append(target)
    if not libraries:
        fail(f"no typical Liberty found in {lib_dir} for {' '.join(flavours) or 'any flavour'}")
    step(f"modelling cells from {len(libraries)} Liberty files ({' '.join(VT_NAMES[f] for f in flavours)})")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + "write_verilog -noattr cells.v"], work / "yosys.log", work)
    modelled = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text(), re.M))

    # Add the clock gate, the macro and empty physical cells
    extra = []
    for cell, (count, connected) in sorted(cells.items()):
        if cell in modelled or cell == args.top:
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif cell == "fakeregfile_64x64":
            continue
        elif not connected:
            extra.append(f"module {cell}; endmodule\n")
        else:
            fail(f"no model for {count} {cell} cells")
    (work / "extra.v").write_text("".join(extra))

    # Write the bench
    # Inputs are held at 0 apart from the clock, reset (inactive) and scan enable. Each
    # chain gets its own random pattern, and scan_out is sampled before every rising edge.
    cycles = 2 * (scan_flops // args.chains + 1) + 64
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:04x}\n" for value in pattern))
    drives = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in ("clk", "scan_in", "scan_en", "rst_n"):
            continue
        drives.append(f"    assign {name} = '0;\n")
    declarations = "".join(f"    logic [{width - 1}:0] {name};\n" for name, (_, width) in sorted(ports.items()))
    connections = ",\n".join(f"        .{name}({name})" for name in sorted(ports))
    (work / "scan_shift_tb.sv").write_text(f"""module scan_shift_tb;
{declarations}
    logic [{args.chains - 1}:0] pattern [{cycles}];
{''.join(drives)}
    {args.top} dut (
{connections}
    );

    initial begin
        $readmemh("{work}/pattern.hex", pattern);
        clk = 1'b0;
        rst_n = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            #5;
            $display("OUT %0d %h", cycle, scan_out);
            scan_in = pattern[cycle];
            #5 clk = 1'b1;
            #10 clk = 1'b0;
        end
        $finish;
    end
endmodule
""")

    # Compile and run
    step(f"compiling with Verilator, {args.threads} threads")
    sources = [str(work / "cells.v"), str(work / "extra.v"), str(macro_model), str(args.netlist.resolve()),
               str(work / "scan_shift_tb.sv")]
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), *sources],
        work / "verilator.log", work)
    step(f"shifting {cycles} cycles from a random start")
    run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        work / "run.log", work)
    samples = {}
    for line in (work / "run.log").read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, value = line.split()
            samples[int(cycle)] = int(value, 16) if re.fullmatch(r"[0-9a-fA-F]+", value) else None
    if len(samples) != cycles:
        fail(f"the bench printed {len(samples)} of {cycles} samples")

    # Find each chain's length and polarity
    # A pattern bit given in cycle c must appear at scan_out in cycle c + L, inverted when L is
    # odd because SDFH only has QN.
    lengths = []
    failed = False
    for chain in range(args.chains):
        sent = [(value >> chain) & 1 for value in pattern]
        seen = [None if samples[cycle] is None else (samples[cycle] >> chain) & 1 for cycle in range(cycles)]
        found = None
        for length in range(1, cycles - 32):
            for polarity in (0, 1):
                if all(seen[cycle] == sent[cycle - length] ^ polarity for cycle in range(length, cycles)):
                    found = (length, polarity)
                    break
            if found:
                break
        if found is None:
            print(f"  chain {chain:2d}: FAIL, scan_out follows scan_in at no length", flush=True)
            failed = True
            continue
        length, polarity = found
        parity = "ok" if polarity == length % 2 else "wrong"
        print(f"  chain {chain:2d}: {length} flops, {'inverted' if polarity else 'true'} ({parity} for its length)", flush=True)
        failed |= polarity != length % 2
        lengths.append(length)

    if failed:
        fail("a chain did not shift")
    if sum(lengths) != scan_flops:
        fail(f"the chains hold {sum(lengths)} flops, the netlist has {scan_flops}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths range from {min(lengths)} to {max(lengths)}")
    step(f"PASS, {args.chains} chains shift {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")


main()
