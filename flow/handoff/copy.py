#!/usr/bin/env python3
"""Hand-off copy of a view the flow wrote"""

import os
import shutil
import sys

if len(sys.argv) < 3:
    sys.exit("usage: copy.py SOURCE... DESTINATION")
sources = sys.argv[1:-1]
destination = sys.argv[-1]
if len(sources) > 1 and not os.path.isdir(destination):
    sys.exit(f"copy: {destination} is not a folder")

# Refuse a missing or empty source rather than hand it on
for source in sources:
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        sys.exit(f"copy: missing or empty {source}")

for source in sources:
    shutil.copyfile(source, os.path.join(destination, os.path.basename(source))
                    if os.path.isdir(destination) else destination)
    print(f"copy: {source} ({os.path.getsize(source):,} bytes) to {destination}")
