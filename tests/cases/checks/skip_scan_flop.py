#!/usr/bin/env python3
# ===========================================================================
# skip_scan_flop.py : netlist with one scan flop bypassed
# ===========================================================================

# Writes the failing input of the scan shift check: the flop after the one
# at POSITION of chain CHAIN takes that flop's scan input, so the chain
# loses one stage, and with it one inversion.

import argparse
import re
import sys


def chain_flops(path, bit):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            elif current == bit and len(words) == 3 and words[0].isdigit():
                flops.append(words[1].replace("\\", ""))
    return flops


def main():
    parser = argparse.ArgumentParser(description="bypass one scan flop in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if len(flops) < args.position + 2:
        sys.exit(f"chain {args.chain} has {len(flops)} flops, too few for position {args.position}")
    skipped, next_flop = flops[args.position], flops[args.position + 1]

    with open(args.netlist) as handle:
        text = handle.read()

    def scan_input(name):
        block = re.search(r"\n\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S)
        if not block:
            sys.exit(f"no instance {name} in {args.netlist}")
        pin = re.search(r"\.SI\(([^)]*)\)", block.group(1))
        if not pin:
            sys.exit(f"instance {name} has no SI")
        return block, pin

    _, skipped_pin = scan_input(skipped)
    next_block, next_pin = scan_input(next_flop)
    start = next_block.start(1) + next_pin.start(1)
    end = next_block.start(1) + next_pin.end(1)
    text = text[:start] + skipped_pin.group(1) + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: {next_flop} now takes the scan input of {skipped}")


if __name__ == "__main__":
    main()
