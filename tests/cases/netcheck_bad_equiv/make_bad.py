#!/usr/bin/env python3
"""Netlist copy with an inverter inserted in front of out_tvalid, which equivalence must reject."""

import re
import sys


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    driver = re.compile(r"\.(Y|QN)\(\s*out_tvalid\s*\)")
    if len(driver.findall(text)) != 1:
        sys.exit("make_bad: no single cell output drives out_tvalid")
    text = driver.sub(lambda match: f".{match.group(1)}(netcheck_bad_tvalid)", text)

    # The new net is declared ahead of its first use, right behind the module header.
    header_end = text.index(");", re.search(r"^\s*module\b", text, re.M).start()) + 2
    text = text[:header_end] + "\n  wire netcheck_bad_tvalid;" + text[header_end:]
    end = text.rindex("endmodule")
    text = (text[:end]
            + "  INVx1_ASAP7_75t_R netcheck_bad_inverter (.A(netcheck_bad_tvalid), .Y(out_tvalid));\n"
            + text[end:])
    open(out, "w").write(text)
    print("make_bad: out_tvalid inverted")


if __name__ == "__main__":
    main()
