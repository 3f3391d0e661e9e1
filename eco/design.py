#!/usr/bin/env python3
"""Print the design file of the patched copy: its sources, bench and model lie in the copy."""

import json
import sys

design_file, copy = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(design_file))
design['files'] = [f'{copy}/{path}' for path in design['files']]
design['bench']['files'] = [f'{copy}/{path}' for path in design['bench']['files']]
design['model'] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=1)
print()
