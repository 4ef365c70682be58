#!/usr/bin/env python3
"""Abstract copy without the pin of one output bit."""

import re
import sys

PIN = "out_tdata[17]"


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    pin = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
    if pin is None:
        sys.exit(f"make_bad: {source} has no pin {PIN}")
    open(out, "w").write(text[:pin.start()] + text[pin.end():])
    print(f"make_bad: {PIN} left out of {out}")


if __name__ == "__main__":
    main()
