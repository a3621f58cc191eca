"""Release 1.8's change, written as eco_cones.py writes it, with the new
cells named eco18_ so that they stand apart from release 1.4's eco14_ cells
in the same layout. Arguments are eco_cones.py's."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_cones

eco_cones.NEW_PREFIX = "eco18_"

if __name__ == "__main__":
    eco_cones.main()
