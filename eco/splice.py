#!/usr/bin/env python3
"""Splice the wiring of the named nets from a scratch routing DEF into the patched DEF."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def sections(lines):
    """Line ranges of the NETS and VIAS sections."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|VIAS) (\d+) ;", line)
        if match:
            start = index
            name = match.group(1)
        elif re.match(r"^END (NETS|VIAS)\b", line):
            found[line.split()[1]] = (start, index)
    return found


def entries(lines, start, end):
    """Each net entry of a NETS section, as name -> (first line, last line)."""
    result = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        result[match.group(1)] = (first, index)
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])

    # VIAS
    # A via that the router made for a spliced net is added to the patched DEF's list.
    def via_names(lines, bounds):
        return {m.group(1) for m in (re.match(r"^\s*- (\S+)", lines[i]) for i in range(*bounds)) if m}

    patched_vias = via_names(patched, patched_sections.get("VIAS", (0, 0)))
    used = set()
    replacement = {}
    for name in names:
        if name not in patched_nets:
            sys.exit("splice: net %s is not in the patched DEF" % name)
        if name not in routed_nets:
            sys.exit("splice: net %s was not routed" % name)
        first, last = routed_nets[name]
        block = routed[first:last + 1]
        if not any("ROUTED" in line for line in block):
            sys.exit("splice: net %s has no wiring in the routed DEF" % name)
        replacement[name] = block
        for line in block:
            for token in line.replace("(", " ").replace(")", " ").split():
                used.add(token)
    routed_vias = {}
    if "VIAS" in routed_sections:
        start, end = routed_sections["VIAS"]
        index = start + 1
        while index < end:
            match = re.match(r"^\s*- (\S+)", routed[index])
            if match:
                first = index
                while not routed[index].rstrip().endswith(";"):
                    index += 1
                routed_vias[match.group(1)] = routed[first:index + 1]
            index += 1
    new_vias = sorted(name for name in used & set(routed_vias) if name not in patched_vias)

    output = []
    skip_until = -1
    starts = {first: name for name, (first, _) in patched_nets.items() if name in replacement}
    for index, line in enumerate(patched):
        if index <= skip_until:
            continue
        if index in starts:
            name = starts[index]
            output.extend(replacement[name])
            skip_until = patched_nets[name][1]
            continue
        if new_vias and re.match(r"^VIAS (\d+) ;", line):
            count = int(line.split()[1]) + len(new_vias)
            output.append("VIAS %d ;" % count)
            for via in new_vias:
                output.extend(routed_vias[via])
            continue
        output.append(line)
    if new_vias and "VIAS" not in patched_sections:
        sys.exit("splice: the patched DEF has no VIAS section for %d new vias" % len(new_vias))
    open(args.out, "w").write("\n".join(output))
    print("splice: %d nets spliced, %d vias added" % (len(replacement), len(new_vias)))


if __name__ == "__main__":
    main()
