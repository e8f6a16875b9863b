# ----------------------------------------------------------------------------
# rtl_files.py : RTL file list of one level
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

PARTITION_STEMS = ("tm_pkg", "tm_sram_", "tm_clock_gate", "tm_sync", "tm_reset_sync", "port_", "tm_port")


def main():
    design_file = Path(sys.argv[1])
    level = sys.argv[2]
    root = design_file.resolve().parent.parent
    files = json.loads(design_file.read_text())["files"]
    if level == "tm_port":
        files = [name for name in files if Path(name).stem.startswith(PARTITION_STEMS)]
    print(" ".join(str(root / name) for name in files))


if __name__ == "__main__":
    main()
