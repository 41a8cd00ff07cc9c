#!/bin/bash
# Report mask cases
set -euo pipefail

echo "cases: writing tests/cases/mask with the patched generator"
python3 tests/generate_cases.py --out tests/cases --only mask
