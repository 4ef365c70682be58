#!/usr/bin/env python3
"""Writes the cell models of every threshold voltage into a folder and lists them, one a line."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import NetlistError, write_cell_models  # noqa: E402

if len(sys.argv) != 3:
    print("usage: cell_models.py OUT_DIR REPOSITORY_ROOT")
    sys.exit(1)
try:
    files = write_cell_models(sys.argv[1], sys.argv[2])
except (NetlistError, OSError) as error:
    print(f"cell_models: {error}", file=sys.stderr)
    sys.exit(1)
# The renamed copies leave their primitives to the RVT files, which must therefore come first.
for path in files:
    print(os.path.abspath(path))
