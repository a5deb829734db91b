#!/usr/bin/env python3
# =============================================================================
# spef_compare.py : two extractions of one layout, net by net
# =============================================================================

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_spef(path):
    """Per net: total capacitance (fF), resistance sum (ohm), resistor count."""
    units = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    res_units = {"OHM": 1.0, "KOHM": 1e3}
    cap_scale = None
    res_scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open_text(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * units[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * res_units[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    sys.exit(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                name = names.get(fields[1], fields[1])
                net = [float(fields[2]) * cap_scale, 0.0, 0]
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                net = None
            elif section == "names" and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key.startswith("*") and not key[1:].isdigit():
                section = None
            elif section == "res" and net is not None:
                if len(fields) != 4:
                    sys.exit(f"{path}: resistor line not understood: {line.strip()}")
                net[1] += float(fields[3]) * res_scale
                net[2] += 1
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def read_vias(path):
    """Vias per net of a routed DEF's NETS section."""
    vias = {}
    net = None
    inside = False
    with open_text(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                vias[net] = 0
            match = re.search(r"\)\s+([A-Za-z_]\w*)\s*;?$", stripped)
            if net is not None and match:
                vias[net] += 1
    if not vias:
        sys.exit(f"{path}: no routed nets")
    return vias


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of one layout")
    parser.add_argument("reference", help="SPEF taken as reference")
    parser.add_argument("candidate", help="SPEF compared with it")
    parser.add_argument("--sample", type=int, default=10, help="nets listed in each sample")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout, for the via-heavy sample")
    parser.add_argument("--report", help="file for the report (default: standard output)")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    candidate = read_spef(args.candidate)
    common = sorted(set(reference) & set(candidate))
    only_reference = len(set(reference) - set(candidate))
    only_candidate = len(set(candidate) - set(reference))

    lines = []
    lines.append(f"reference  {args.reference}")
    lines.append(f"candidate  {args.candidate}")
    lines.append("")
    lines.append(f"{'':28} {'reference':>14} {'candidate':>14} {'ratio':>8}")
    lines.append(f"{'nets':28} {len(reference):14d} {len(candidate):14d}")
    lines.append(f"{'nets in one file only':28} {only_reference:14d} {only_candidate:14d}")
    total = {}
    for index, label in ((0, "total C (pF)"), (1, "total R (kohm)"), (2, "resistors")):
        scale = {0: 1e-3, 1: 1e-3, 2: 1}[index]
        ref_sum = sum(reference[name][index] for name in common) * scale
        cand_sum = sum(candidate[name][index] for name in common) * scale
        total[index] = (ref_sum, cand_sum)
        ratio = cand_sum / ref_sum if ref_sum else float("nan")
        lines.append(f"{label + ', common nets':28} {ref_sum:14.3f} {cand_sum:14.3f} {ratio:8.4f}")

    largest_r = max(abs(candidate[name][1] - reference[name][1]) for name in common)
    largest_c = max(abs(candidate[name][0] - reference[name][0]) for name in common)
    lines.append(f"{'largest difference of a net':28} {largest_r:11.3f} ohm {largest_c:10.4f} fF")

    # Nets whose resistance differs most, which are the ones with most vias
    # where one extraction leaves the cuts without resistance.
    lines.append("")
    lines.append(f"{args.sample} nets with the largest difference in resistance:")
    lines.append(f"{'net':48} {'R ref':>9} {'R cand':>9} {'C ref fF':>9} {'C cand fF':>9}")
    ranked = sorted(common, key=lambda name: abs(candidate[name][1] - reference[name][1]), reverse=True)
    for name in ranked[:args.sample]:
        ref_net = reference[name]
        cand_net = candidate[name]
        lines.append(f"{name[:48]:48} {ref_net[1]:9.1f} {cand_net[1]:9.1f} {ref_net[0]:9.3f} {cand_net[0]:9.3f}")

    # Nets with the most vias, where the cut resistance weighs most
    if args.def_file:
        vias = read_vias(args.def_file)
        counted = [name for name in common if name in vias]
        if not counted:
            sys.exit(f"{args.def_file}: no net name in common with the SPEF files")
        lines.append("")
        lines.append(f"{args.sample} nets with the most vias ({len(counted)} of {len(common)} nets found in the DEF):")
        lines.append(f"{'net':48} {'vias':>5} {'R ref':>9} {'R cand':>9} {'C ref fF':>9} {'C cand fF':>9}")
        for name in sorted(counted, key=lambda name: vias[name], reverse=True)[:args.sample]:
            ref_net = reference[name]
            cand_net = candidate[name]
            lines.append(f"{name[:48]:48} {vias[name]:5d} {ref_net[1]:9.1f} {cand_net[1]:9.1f} "
                         f"{ref_net[0]:9.3f} {cand_net[0]:9.3f}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
