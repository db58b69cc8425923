#!/usr/bin/env python3
# ============================================================================
# gen_long_swath.py  Expected records of the long swath testbench
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

import numpy as np

from correlator import LANES, LINE_PIXELS
from d2d_model import run
from packer import ROWS_MAX, unpack
from protocol import CARE_MASK, ROW_LIMIT
from stimulus import Stimulus, SwathCycles

REPOSITORY = Path(__file__).resolve().parent.parent
FOLDER     = REPOSITORY / "tests" / "cases" / "long_swath"

# Stimulus of tb/long_swath_tb.sv, which must stay the same as this one
RESET_CYCLES = 8
RELEASE_IDLE = 3
CARE         = 0x01000000
BACKGROUND   = 2000
DEFECT_PIXEL = 770
DEFECT_VALUE = 2600
DEFECT_ROWS  = 4
IDLE_CYCLES  = 1700
MAGNITUDE    = (DEFECT_VALUE - BACKGROUND) >> 4

# The full swath, and a control swath one band shorter
SWATHS = {"expected.hex": ROW_LIMIT, "control.hex": ROW_LIMIT - 16}


def build(rows):
    test = np.full((rows, LINE_PIXELS), BACKGROUND, dtype=np.int64)
    ref = test.copy()
    test[rows - DEFECT_ROWS:, DEFECT_PIXEL] = DEFECT_VALUE

    stimulus = Stimulus()
    stimulus.reset(RESET_CYCLES)
    stimulus.idle(RELEASE_IDLE)
    stimulus.config(CARE_MASK, CARE)
    stimulus.swath(SwathCycles(test, ref))
    stimulus.idle(IDLE_CYCLES)
    return stimulus


def check(records, rows):
    """Stop unless the model gives the four defect records and a clean end of swath."""
    fields = [unpack(record) for record in records]
    word, lane = divmod(DEFECT_PIXEL, LANES)
    magnitudes = tuple(MAGNITUDE if index == lane else 0 for index in range(LANES))
    wanted = [{"type": "defect", "sequence": 1, "row": row, "word": word, "flags": 1 << lane,
               "polarity": 1 << lane, "magnitudes": magnitudes}
              for row in range(rows - DEFECT_ROWS, rows)]
    wanted.append({"type": "end", "sequence": 1, "rows": min(rows, ROWS_MAX), "dropped": 0, "flags": 0,
                   "accepted": DEFECT_ROWS})
    if fields != wanted:
        raise SystemExit(f"{rows} rows: the model gives {fields}")


def main():
    parser = argparse.ArgumentParser(description="Write the expected records of the long swath testbench")
    parser.add_argument("--folder", type=Path, default=FOLDER)
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    for name, rows in SWATHS.items():
        began = time.monotonic()
        stimulus = build(rows)
        result = run(stimulus.control, stimulus.test, stimulus.ref, 0)
        if result.exact != result.capped:
            raise SystemExit(f"{rows} rows: output order depends on the FIFO")
        check(result.exact, rows)
        (arguments.folder / name).write_text("".join(f"{record:016x}\n" for record in result.exact))
        print(f"{name:12s} rows {rows:5d}  cycles {len(stimulus):7d}  records {len(result.exact)}  "
              f"{time.monotonic() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
