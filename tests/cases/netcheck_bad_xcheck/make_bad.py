#!/usr/bin/env python3
"""Netlist copy whose out_tvalid register keeps its power-up value: its D input holds QN's complement."""

import re
import sys

REGISTER = re.compile(r"^(\s*\w+\s+\\u_record\.out_valid\S*\s*\()(.*?)\);", re.M | re.S)
PIN = r"\.{}\(\s*(\\\S+\s|[^)\s]+)\s*\)"


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    found = list(REGISTER.finditer(text))
    if len(found) != 1:
        sys.exit("make_bad: no single u_record.out_valid register")
    register = found[0]
    qn = re.search(PIN.format("QN"), register.group(2))
    if qn is None:
        sys.exit("make_bad: u_record.out_valid has no QN net")

    body = re.sub(PIN.format("D"), ".D(netcheck_bad_hold)", register.group(2), count=1)
    text = text[:register.start(2)] + body + text[register.end(2):]
    header_end = text.index(");", re.search(r"^\s*module\b", text, re.M).start()) + 2
    text = text[:header_end] + "\n  wire netcheck_bad_hold;" + text[header_end:]
    end = text.rindex("endmodule")
    text = (text[:end]
            + f"  INVx1_ASAP7_75t_R netcheck_bad_inverter (.A({qn.group(1).strip()} ), .Y(netcheck_bad_hold));\n"
            + text[end:])
    open(out, "w").write(text)
    print("make_bad: u_record.out_valid holds its power-up value")


if __name__ == "__main__":
    main()
