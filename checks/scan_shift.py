#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
CHAIN_LINE = re.compile(r"^Chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops(,.*)?$")


class CheckError(Exception):
    pass


def fail(item, reason):
    print(f"FAIL {item} none {reason}")
    sys.exit(1)


def stitched_lengths(log):
    if not os.path.isfile(log):
        raise CheckError(f"{log} missing")
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line.strip())
            if match:
                chain, scan_in, scan_out, length = map(int, match.groups()[:4])
                if chain != scan_in or chain != scan_out:
                    raise CheckError(f"{log}: chain {chain} joins scan_in[{scan_in}] to scan_out[{scan_out}]")
                lengths[chain] = length
    return lengths


def write_netlist(database, netlist):
    if not os.path.isfile(database):
        raise CheckError(f"{database} missing")
    environment = dict(os.environ, CHECK_DB=database, CHECK_NETLIST=netlist)
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1",
                          os.path.join(CHECKS, "write_netlist.tcl")],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"write_verilog of {database} failed: {run.stdout.strip().splitlines()[-1:]}")


# CELL MODELS
# The kit models only the RVT flavor. Each model is renamed to the LVT and
# SLVT cells, and every flop output gets 20 ps of delay. The models have no
# delay at all, and a flop clocked a few deltas later behind a clock gate or
# buffer must still take its neighbour's old value.
def cell_models(path):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise CheckError(f"expected five RVT model files in {kit}, found {len(sources)}")
    sources.append(os.path.join(kit, "empty.v"))
    with open(path, "w") as models:
        for flavor in ("L", "SL"):
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
                if "_SEQ_" in source:
                    text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.02 (\2,", text, flags=re.M)
                models.write(text)


# STIMULUS
# Per chain: a flush of zeros, a walking 1, then an alternating pattern and
# a pseudo-random one of the chain's own seed, then zeros to push it out.
def stimulus(chain, longest):
    span = longest + 32
    bits = [0] * span + [1] + [0] * span
    bits += [cycle % 2 for cycle in range(span)]
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    for _ in range(span):
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        bits.append(state & 1)
    bits += [0] * span
    return bits, span


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="module of the level under test")
parser.add_argument("--db", required=True, help="database after scan stitch")
parser.add_argument("--log", required=True, help="log of the scan stitch stage")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--bank-db", help="partition database, for the top")
parser.add_argument("--bank-log", help="partition scan stitch log, for the top")
parser.add_argument("--work", required=True)
args = parser.parse_args()
item = f"scan_{args.level}"

for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(item, f"{tool} not found")
os.makedirs(args.work, exist_ok=True)

# EXPECTED CHAINS
# The top's partition chains 4 to 19 are the partitions' own chains 0 to 3
# unless the top's stitch log lists them.
try:
    netlists = [os.path.join(args.work, f"{args.level}.v")]
    write_netlist(args.db, netlists[0])
    expected = stitched_lengths(args.log)
    if args.bank_db:
        bank = stitched_lengths(args.bank_log)
        for chain in range(4, args.chains):
            expected.setdefault(chain, bank.get((chain - 4) % 4))
        netlists.append(os.path.join(args.work, "bpu_bank.v"))
        write_netlist(args.bank_db, netlists[1])
    missing = [chain for chain in range(args.chains) if expected.get(chain) is None]
    if missing:
        raise CheckError(f"no stitched length for chains {missing}")
    models = os.path.join(args.work, "asap7_cells.v")
    cell_models(models)
except CheckError as error:
    fail(item, error)

longest = max(expected[chain] for chain in range(args.chains))
patterns = []
for chain in range(args.chains):
    bits, span = stimulus(chain, longest)
    patterns.append(bits)
cycles = len(patterns[0])
stimulus_file = os.path.join(args.work, "stimulus.txt")
with open(stimulus_file, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

# SIMULATION
response_file = os.path.join(args.work, "response.txt")
if os.path.exists(response_file):
    os.remove(response_file)
image = os.path.join(args.work, "scan_shift.vvp")
defines = [f"-DDESIGN={args.level}", f"-DCHAINS={args.chains}", f"-DCYCLES={cycles}",
           f'-DSTIMULUS="{stimulus_file}"', f'-DRESPONSE="{response_file}"']
if args.level == "bpu_top":
    defines.append("-DAPB_CLOCK")
compile_run = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb", *defines,
                              os.path.join(CHECKS, "scan_shift_tb.v"), *netlists,
                              os.path.join(ROOT, "macros/fakeregfile_128x64.v"), models],
                             capture_output=True, text=True)
errors = [line for line in compile_run.stderr.splitlines() if "sorry:" not in line]
if compile_run.returncode != 0:
    fail(item, f"iverilog failed: {errors[:3]}")
with open(os.path.join(args.work, "simulation.log"), "w") as log:
    simulation = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT)
if simulation.returncode != 0 or not os.path.isfile(response_file):
    fail(item, "simulation did not finish")
with open(response_file) as handle:
    response = [line.strip() for line in handle if line.strip()]
if len(response) != cycles or any(len(line) != args.chains for line in response):
    fail(item, f"response has {len(response)} of {cycles} cycles or a wrong width")

# CHAIN VERDICTS
# A bit leaves a chain of n flops n cycles after it enters, inverted once
# per flop, because SDFH gives QN.
failures = 0
for chain in range(args.chains):
    name = f"{item}_chain{chain}"
    outputs = [line[args.chains - 1 - chain] for line in response]
    inputs = patterns[chain]
    length = expected[chain]
    flushed = outputs[span]
    measured = None
    if flushed in "01":
        for cycle in range(span + 1, 2 * span + 1):
            if outputs[cycle] != flushed:
                measured = cycle - span
                break
    wrong = [cycle for cycle in range(length, cycles)
             if outputs[cycle] != str(inputs[cycle - length] ^ (length % 2))]
    figure = measured if measured is not None else "none"
    if flushed not in "01":
        reason = f"scan_out unknown ({flushed}) after {span} cycles of zeros"
    elif measured is None:
        reason = f"walking 1 not seen within {span} cycles"
    elif measured != length:
        reason = f"{measured} flops, stitch reports {length}"
    elif wrong:
        reason = f"{len(wrong)} of {cycles - length} bits wrong, first in cycle {wrong[0]}"
    else:
        print(f"PASS {name} {figure}")
        continue
    print(f"FAIL {name} {figure} {reason}")
    failures += 1
sys.exit(1 if failures else 0)
