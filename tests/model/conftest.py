# ============================================================================
# conftest.py  Puts the reference model on the import path
# ============================================================================

import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))
