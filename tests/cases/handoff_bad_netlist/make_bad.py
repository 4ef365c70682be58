#!/usr/bin/env python3
"""Netlist copy, meant to hold no physical-only cell, with one filler added."""

import sys

FILLER = " FILLER_ASAP7_75t_R FILLER_spoilt ();\n"


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"make_bad: {source} has no endmodule")
    open(out, "w").write(text[:end] + FILLER + text[end:])
    print(f"make_bad: FILLER_ASAP7_75t_R added to {out}")


if __name__ == "__main__":
    main()
