#!/usr/bin/env python3
"""Copies of a views folder with one fault each, for scripts/read_views.sh: views_cases.py VIEWS OUT"""
import pathlib
import re
import shutil
import sys

views, out = map(pathlib.Path, sys.argv[1:3])

# An abstract that has lost the pin nbr_cost[3]
folder = out / "missing_pin"
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree(views, folder)
lef = (views / "pme.lef").read_text()
cut, count = re.subn(r"^  PIN nbr_cost\[3\]\n.*?^  END nbr_cost\[3\]\n", "", lef, flags=re.M | re.S)
if count != 1:
    sys.exit(f"views_cases: {views}/pme.lef has no pin nbr_cost[3] to remove")
(folder / "pme.lef").write_text(cut)
