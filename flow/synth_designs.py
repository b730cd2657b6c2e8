# =============================================================================
# synth_designs.py    Make variables from the levels' design descriptions
# =============================================================================

import glob
import json
import os
import sys


def expand(patterns):
    return [name for pattern in patterns for name in sorted(glob.glob(pattern))]


lines = []
for level in sys.argv[1:]:
    with open(f"designs/{level}.json") as handle:
        design = json.load(handle)
    partitions = [name for name in design["macros"] if os.path.exists(f"designs/{name}.json")]
    lines.append(f"FILES_{level} := {' '.join(expand(design['files']))}")
    lines.append(f"PARTITIONS_{level} := {' '.join(partitions)}")
    lines.append(f"PERIOD_PS_{level} := {round(design['clocks'][0]['period_ns'] * 1000)}")
    lines.append(f"PERIOD_NS_{level} := {design['clocks'][0]['period_ns']}")
    lines.append(f"BENCH_TOP_{level} := {design['bench']['top']}")
    lines.append(f"BENCH_FILES_{level} := {' '.join(expand(design['bench']['files']))}")

# Make turns newlines of $(shell) into spaces, so lines are joined with a mark
print(" | ".join(lines))
