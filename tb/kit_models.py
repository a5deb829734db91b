#!/usr/bin/env python3
# =============================================================================
# kit_models.py : kit cell models for the cells of a netlist
# =============================================================================

import argparse
import pathlib
import re
import sys

SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def module_text(source, name):
    match = re.search(rf"^module {name} \(.*?^endmodule\n", source, re.S | re.M)
    return match.group(0) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--q-delay", default="0.01", help="flop output delay, ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Masters of the netlists
    masters = set()
    for path in args.netlist:
        text = pathlib.Path(path).read_text()
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text, re.M))

    kit = pathlib.Path(args.kit)
    sources = {path.name: path.read_text() for path in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))}

    # The kit ships RVT models only. LVT and SLVT cells have the same function,
    # so each takes the RVT model under its own name.
    primitives = re.findall(r"^primitive .*?^endprimitive\n", sources[SEQUENTIAL], re.S | re.M)
    lines = ["`timescale 1ns/1ps", ""]
    lines += dict.fromkeys(primitives)
    missing = []
    for master in sorted(masters):
        base = re.sub(r"_(R|L|SL)$", "_R", master)
        for file, source in sources.items():
            text = module_text(source, base)
            if text:
                break
        else:
            missing.append(master)
            continue
        text = text.replace(f"module {base} ", f"module {master} ", 1)

        # Zero-delay clock buffers reach the flops in different delta cycles,
        # so a flop clocked late could take its neighbour's new value. A small
        # output delay on every flop and latch avoids the race.
        if file == SEQUENTIAL:
            text = re.sub(r"^(\s*)buf \((\w+), ", rf"\1buf #({args.q_delay}) (\2, ", text, flags=re.M)
        lines.append(text)

    if missing:
        sys.exit(f"no kit model for {', '.join(missing)}")
    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"{len(masters)} cells written to {args.output}")


if __name__ == "__main__":
    main()
