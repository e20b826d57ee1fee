#!/usr/bin/env python3
"""Instances of the cells that the kit update bans, in netlists (.v) or databases (.odb)."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

BANNED = ["sg13g2_mux4_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
          "sg13g2_buf_1"]
INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_masters(path):
    return Counter(master for master, _ in INSTANCE.findall(path.read_text(errors="replace")))


# A database is read by openroad, which lists every instance's master.
def database_masters(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        listing = Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{path}}}\n"
            f"set handle [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] { puts $handle [[$inst getMaster] getName] }\n"
            "close $handle\n")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not listing.exists():
            raise RuntimeError(f"openroad could not read {path}: {run.stdout[-300:]}{run.stderr[-300:]}")
        return Counter(listing.read_text().split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="netlists (.v) and databases (.odb)")
    args = parser.parse_args()

    failed = 0
    for source in map(Path, args.sources):
        try:
            if not source.is_file():
                raise RuntimeError(f"{source} is missing")
            masters = database_masters(source) if source.suffix == ".odb" else netlist_masters(source)
            cells = sum(count for master, count in masters.items() if master.startswith("sg13g2_"))
            if cells == 0:
                raise RuntimeError(f"{source} holds no kit cell")
        except RuntimeError as error:
            print(f"FAIL banned_cells: {error}")
            failed += 1
            continue
        found = {master: masters[master] for master in BANNED if masters[master]}
        if found:
            listed = ", ".join(f"{count} {master}" for master, count in found.items())
            print(f"FAIL banned_cells: {source}: {listed}")
            failed += 1
        else:
            print(f"PASS banned_cells: {source}: none of the {len(BANNED)} banned cells in {cells} kit cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
