#!/usr/bin/env python3
"""Print the RTL file list of a design.json as absolute paths."""
import json
import os
import sys

project = os.path.abspath(sys.argv[1])
design = json.load(open(sys.argv[2]))
print(" ".join(os.path.join(project, name) for name in design["files"]))
