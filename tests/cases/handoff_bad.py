#!/usr/bin/env python3
"""Copies of the hand-off views with one fault each, for the read-back checks to reject.

Usage: handoff_bad.py HANDOFF_DIR BAD_DIR

  rxdfe.lef              the pin rx1_data[5] left out
  rxdfe_ss.lib           every clock tree path turned into a combinational arc
  rxdfe.v                the first tie cell left out, so that its net has no driver
  rxdfe_ss.spef          the second half of the nets left out
  rxdfe_func.sdc         the set_max_delay from the register port's inputs left out
  rxdfe_scan_chains.txt  the flops at positions 10 and 11 of chain 7 swapped
"""
import os
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text, original):
    if text == original:
        raise SystemExit(f"{path}: the fault changed nothing")
    with open(path, "w") as stream:
        stream.write(text)


def main(handoff, bad):
    os.makedirs(bad, exist_ok=True)

    text = read(os.path.join(handoff, "rxdfe.lef"))
    write(os.path.join(bad, "rxdfe.lef"),
          re.sub(r"  PIN rx1_data\[5\]\n.*?  END rx1_data\[5\]\n", "", text, flags=re.S), text)

    text = read(os.path.join(handoff, "rxdfe_ss.lib"))
    write(os.path.join(bad, "rxdfe_ss.lib"), re.sub(r"(min|max)_clock_tree_path", "combinational", text), text)

    text = read(os.path.join(handoff, "rxdfe.v"))
    write(os.path.join(bad, "rxdfe.v"), re.sub(r"\n TIEHIx1_ASAP7_75t_L [^;]*;", "", text, count=1), text)

    text = read(os.path.join(handoff, "rxdfe_ss.spef"))
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", text, flags=re.M)]
    write(os.path.join(bad, "rxdfe_ss.spef"), text[:nets[len(nets) // 2]], text)

    text = read(os.path.join(handoff, "rxdfe_func.sdc"))
    statements = re.split(r"(?<!\\)\n", text)
    kept = [statement for statement in statements
            if not (statement.startswith("set_max_delay") and "get_ports {cfg_req}" in statement)]
    write(os.path.join(bad, "rxdfe_func.sdc"), "\n".join(kept), text)

    text = read(os.path.join(handoff, "rxdfe_scan_chains.txt"))
    first = re.search(r"^flop 7 10 [01] (\S+)$", text, flags=re.M)
    second = re.search(r"^flop 7 11 [01] (\S+)$", text, flags=re.M)
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
               + text[second.end(1):])
    write(os.path.join(bad, "rxdfe_scan_chains.txt"), swapped, text)
    print(f"bad views written to {bad}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
