#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_chain.py
# Copy of a netlist with one broken scan link
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

REPO_DIR = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO_DIR / "checks" / "scan_shift"))

import liberty      # noqa: E402
import netlist      # noqa: E402
import scan_shift   # noqa: E402

FAULTS = {
    "enable": "scan enable tied low, so the flop takes its functional input in shift",
    "link":   "scan input moved back to the output of the flop two places earlier, which forks the chain",
    "stray":  "functional input taken from the chain's scan_in port, which the mission-mode false path forbids",
    "spare":  "a spare flop's data input taken from a chain flop's functional input, so that the spare is no longer tied",
}


def arguments():
    parser = argparse.ArgumentParser(description="Break one link of a scan chain in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--level", default="ldec_engine")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--chain", type=int, required=True, help="scan input bit of the chain")
    parser.add_argument("--position", type=int, default=100, help="flop of the chain, counted from 1")
    return parser.parse_args()


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", statement, re.S)
    if not match:
        raise SystemExit(f"break_chain: no {pin} connection in {statement[:80]!r}")
    return match


def main():
    args = arguments()
    modules = netlist.read_netlist(args.netlist)
    design = netlist.Design(liberty.read_cells(scan_shift.kit_liberty()), modules)
    tracer = netlist.Tracer(design)
    chains = tracer.trace(args.level)
    chain = chains.get(("scan_in", args.chain))
    if chain is None or len(chain.flops) < args.position:
        raise SystemExit(f"break_chain: chain scan_in[{args.chain}] has no flop {args.position}")
    victim = chain.flops[args.position - 1]

    instances = {instance.name: instance for instance in modules[args.level].instances}
    text = modules[args.level].text
    if args.fault == "spare":
        functional = connection(text[slice(*instances[victim].span)], "D").group(1)
        spares = [instance.name for instance in modules[args.level].instances
                  if instance.name.startswith("spare_") and tracer.role(instance.master) is not None
                  and tracer.role(instance.master).kind == "flop"]
        if not spares:
            raise SystemExit(f"break_chain: {args.netlist} holds no spare flop")
        victim = spares[0]
    start, end = instances[victim].span
    statement = text[start:end]
    if args.fault == "enable":
        pin = connection(statement, "SE")
        statement = statement[:pin.start(1)] + "1'b0" + statement[pin.end(1):]
    elif args.fault == "stray":
        pin = connection(statement, "D")
        statement = statement[:pin.start(1)] + f"scan_in[{args.chain}]" + statement[pin.end(1):]
    elif args.fault == "spare":
        pin = connection(statement, "D")
        statement = statement[:pin.start(1)] + functional + statement[pin.end(1):]
    else:
        earlier_start, earlier_end = instances[chain.flops[args.position - 3]].span
        source = connection(text[earlier_start:earlier_end], "QN").group(1)
        pin = connection(statement, "SI")
        statement = statement[:pin.start(1)] + source + statement[pin.end(1):]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text[:start] + statement + text[end:])
    where = "" if args.fault == "spare" else f", flop {args.position} of chain scan_in[{args.chain}]"
    print(f"break_chain: {victim}{where}: {FAULTS[args.fault]}")


if __name__ == "__main__":
    main()
