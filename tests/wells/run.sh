#!/usr/bin/env bash
# ============================================================================
# run.sh  Wells check of two stacked SRAMs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)

if [ $# -lt 2 ]; then
    echo "usage: tests/wells/run.sh GAP ORIENTATION [--no-straps] [--floating-wells] [--layout GDS --top CELL]" >&2
    exit 2
fi

# The deck's extractor needs a home folder
if [ -z "${HOME:-}" ] || [ ! -d "$HOME" ]; then
    export HOME=$(mktemp -d)
fi

"${PYTHON_EXE:-python3}" "$here/sram_pair.py" "$@"
