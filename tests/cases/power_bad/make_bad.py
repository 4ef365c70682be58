#!/usr/bin/env python3
"""Copy of a sign-off run's ir and power folders with one VDD pin at 0.67 V, a 4.3% drop."""

import shutil
import sys
from pathlib import Path

run, out = Path(sys.argv[1]), Path(sys.argv[2])
(out / "ir").mkdir(parents=True, exist_ok=True)
(out / "power").mkdir(parents=True, exist_ok=True)
shutil.copy(run / "ir" / "VSS.voltage.csv", out / "ir")
shutil.copy(run / "power" / "instances.tsv", out / "power")
lines = (run / "ir" / "VDD.voltage.csv").read_text().splitlines()
fields = lines[1].split(",")
fields[-1] = "0.670000"
lines[1] = ",".join(fields)
(out / "ir" / "VDD.voltage.csv").write_text("\n".join(lines) + "\n")
print(f"make_bad: {fields[0]} at 0.67 V")
