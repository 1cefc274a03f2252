#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py
# Gate-level scan shift simulation of one level
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

CHECK_DIR = pathlib.Path(__file__).resolve().parent
REPO_DIR  = CHECK_DIR.parent.parent
sys.path.insert(0, str(CHECK_DIR))

import liberty  # noqa: E402
import netlist  # noqa: E402

LEVELS       = ("ldec_engine", "ldec_top")
ENGINE       = "ldec_engine"
BUILD_DIR    = pathlib.Path("build/scan_shift")
TESTBENCH    = CHECK_DIR / "scan_shift_tb.v"
KIT_CORNER   = "SS"
KIT_FLAVOURS = "RVT LVT SLVT"
PATTERN_BITS = 256
SEED         = 0x2545F491


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--level", choices=LEVELS, default=ENGINE)
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/final.v)")
    parser.add_argument("--engine", default=f"build/{ENGINE}/final.v",
                        help="engine netlist, used for every engine instance of the top")
    parser.add_argument("--name", help="run folder under build/scan_shift (default LEVEL)")
    parser.add_argument("--whole", action="store_true",
                        help="simulate every cell, not only those that can reach a scan output in shift")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    return parser.parse_args()


def run(command, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, **options)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")


# =============================================================================
# Inputs
# =============================================================================

def kit_liberty():
    """Liberty files of the kit as the flow's kit settings list them"""
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit cannot be found")
    script = (f"source {REPO_DIR / 'flow/kit.tcl'}\n"
              f"puts [join [concat [kit_libs {KIT_CORNER} {{{KIT_FLAVOURS}}}] $kit_macro_libs] \\n]\n")
    result = run(["tclsh"], input=script)
    if result.returncode:
        raise CheckError(f"cannot read flow/kit.tcl: {result.stderr.strip()}")
    paths = result.stdout.split()
    missing = [path for path in paths if not os.path.isfile(path)]
    if not paths or missing:
        raise CheckError(f"missing Liberty file {missing[0] if missing else 'list'}")
    return paths


def read_design(level, netlist_path, engine_path):
    paths = [netlist_path] + ([engine_path] if level == "ldec_top" else [])
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
    modules = {}
    for path in paths:
        for name, module in netlist.read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined in {modules[name].path} and {path}")
            modules[name] = module
    if level not in modules:
        raise CheckError(f"{netlist_path} does not define {level}")
    if level == "ldec_top":
        if not any(instance.master == ENGINE for instance in modules[level].instances):
            raise CheckError(f"{netlist_path} holds no {ENGINE} instance")
        if ENGINE not in modules:
            raise CheckError(f"{engine_path} does not define {ENGINE}")
    return modules


def masters(modules, cells):
    """Cells that need a model, and physical-only cells that need an empty one"""
    used, empty = set(), set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules:
                continue
            if instance.master in cells:
                used.add(instance.master)
            elif not instance.connections:
                empty.add(instance.master)
            else:
                raise CheckError(f"{module.path}:{instance.line}: no Liberty cell {instance.master} "
                                 f"for {instance.name}")
    return sorted(used), sorted(empty)


# =============================================================================
# Chains
# =============================================================================

def trace_chains(design, level):
    tracer = netlist.Tracer(design)
    chains = tracer.trace(level)
    faults = list(tracer.errors)
    for name in [level] + sorted(set(design.modules) - {level}):
        for feeder, flops in tracer.off_chain(name).items():
            among = ", ".join(flops[:3]) + (", ..." if len(flops) > 3 else "")
            if feeder:
                faults.append(f"{name} chain {netlist.bit_name(feeder)}: {len(flops)} scan flops behind it "
                              f"reach no scan output (among them {among})")
            else:
                faults.append(f"{name}: {len(flops)} scan flops are on no chain (among them {among})")
    spares = 0
    for name in [level] + sorted(set(design.modules) - {level}):
        count, untied = tracer.spare_flops(name)
        spares += count
        faults += untied
    for idle in tracer.idle_chains(level):
        faults.append(f"{level} chain {idle} is on no chain of the level")
    for start, chain in chains.items():
        if chain.length == 0:
            faults.append(f"{level} chain {netlist.bit_name(start)} holds no scan flop")
    return chains, faults, spares


def chain_table(chains):
    lines = [f"{'chain':<14} {'output':<14} {'flops':>6} {'inverts':>8} {'lockups':>8}  through"]
    for start, chain in chains.items():
        through = " ".join(instance.name for instance, _ in chain.children) or "-"
        lockups = len(chain.lockups) + sum(len(inner.lockups) for _, inner in chain.children)
        lines.append(f"{netlist.bit_name(start):<14} {netlist.bit_name(chain.end):<14} {chain.length:>6} "
                     f"{'yes' if chain.parity else 'no':>8} {lockups:>8}  {through}")
    return lines


# =============================================================================
# Simulation
# =============================================================================

def write_models(path, cells, used, empty):
    with open(path, "w") as handle:
        handle.write("// Behavioural models from the kit's Liberty, written by scan_shift.py\n\n")
        for name in used:
            handle.write(liberty.model(cells[name]) + "\n")
        for name in empty:
            handle.write(liberty.empty_model(name) + "\n")


# Cells outside the shift cone feed only pins that a high scan enable ignores (D, ENA). Left out, they
# leave those pins floating, so a flop or clock gate that still depends on them in shift turns unknown.
def write_cones(run_dir, design):
    cone = netlist.ShiftCone(design)
    paths = []
    for name, module in design.modules.items():
        path = run_dir / f"{name}.v"
        path.write_text(cone.text(name))
        print(f"  {name}: {len(cone.cone(name)[0])} of {len(module.instances)} instances in the shift cone")
        paths.append(path)
    return paths


def write_chains(path, level, chains):
    starts = sorted(chains, key=lambda start: start[1])
    if [start[1] for start in starts] != list(range(len(starts))):
        raise CheckError(f"{level} scan inputs are not numbered from 0")
    cycles = max(chain.length for chain in chains.values()) + PATTERN_BITS
    lines = [f"`define SCAN_DESIGN {level}",
             f"`define SCAN_WIDTH  {len(starts)}",
             f"`define SCAN_CYCLES {cycles}",
             f"`define SCAN_SEED   32'h{SEED:08X}"]
    if level == "ldec_top":
        lines.append("`define SCAN_TEST_MODE")
    for function, field in (("chain_length", "length"), ("chain_inverts", "parity")):
        lines += ["", f"function integer {function}(input integer chain);", "  case (chain)"]
        lines += [f"    {start[1]}: {function} = {getattr(chains[start], field)};" for start in starts]
        lines += [f"    default: {function} = 0;", "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n")
    return cycles


def simulate(run_dir, sources, timeout):
    # Both tools run in the run folder, where the testbench finds its chains.vh.
    folder = run_dir.resolve()
    log = run_dir / "compile.log"
    result = run(["iverilog", "-g2005", "-I", ".", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", str(TESTBENCH)]
                 + [str(pathlib.Path(source).resolve()) for source in sources], cwd=folder)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        raise CheckError(f"compile failed, see {log}\n{_tail(result)}")

    log = run_dir / "simulation.log"
    try:
        result = run(["vvp", "-n", "scan_shift.vvp"], cwd=folder, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not finish within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "scan shift done" not in result.stdout:
        raise CheckError(f"simulation stopped early, see {log}\n{_tail(result)}")
    results = {}
    for match in re.finditer(r"^chain (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$",
                             result.stdout, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return results


def _tail(result):
    return "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])


def judge(level, chains, results, cycles):
    faults = []
    for start, chain in sorted(chains.items(), key=lambda item: item[0][1]):
        label = f"{level} chain {netlist.bit_name(start)} to {netlist.bit_name(chain.end)}"
        if start[1] not in results:
            faults.append(f"{label}: no result from the simulation")
            continue
        compared, mismatches, unknown, first = results[start[1]]
        if compared != cycles - chain.length + 1:
            faults.append(f"{label}: {compared} bits compared, {cycles - chain.length + 1} expected")
        if mismatches or unknown:
            sense = "inverting" if chain.parity else "not inverting"
            faults.append(f"{label} ({chain.length} flops, {sense}): {mismatches} wrong and {unknown} unknown "
                          f"bits of {compared}, first in cycle {first}")
    return faults


# =============================================================================
# Main
# =============================================================================

def main():
    args = arguments()
    started = time.time()
    level = args.level
    netlist_path = args.netlist or f"build/{level}/final.v"
    run_dir = BUILD_DIR / (args.name or level)
    try:
        for tool in ("iverilog", "vvp", "tclsh"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        modules = read_design(level, netlist_path, args.engine)
        cells = liberty.read_cells(kit_liberty())
        used, empty = masters(modules, cells)
        design = netlist.Design(cells, modules)

        # Chains as traced
        print(f"scan shift {level}: {netlist_path}" + (f" with {args.engine}" if level == "ldec_top" else ""))
        chains, faults, spares = trace_chains(design, level)
        for line in chain_table(chains):
            print("  " + line)
        print(f"  {spares} spare flops off the chains, each module counted once")
        if faults:
            raise CheckError("\n".join(faults))

        # Shift
        if run_dir.exists():
            shutil.rmtree(run_dir)
        run_dir.mkdir(parents=True)
        write_models(run_dir / "cells.v", cells, used, empty)
        cycles = write_chains(run_dir / "chains.vh", level, chains)
        if args.whole:
            sources = [netlist_path] + ([args.engine] if level == "ldec_top" else [])
        else:
            sources = write_cones(run_dir, design)
        results = simulate(run_dir, [run_dir / "cells.v"] + sources, args.timeout)
        faults = judge(level, chains, results, cycles)
        if faults:
            raise CheckError("\n".join(faults))
    except (CheckError, netlist.NetlistError, netlist.ChainError, liberty.LibertyError) as error:
        for line in str(error).splitlines():
            print(f"FAIL: {line}")
        print(f"scan shift {level}: FAILED after {time.time() - started:.0f} s")
        return 1

    flops = sum(chain.length for chain in chains.values())
    print(f"scan shift {level}: PASSED, {len(chains)} chains, {flops} flops, {cycles} cycles, "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
