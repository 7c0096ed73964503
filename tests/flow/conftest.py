# ==============================================================================
# conftest.py
# Shared fixtures for the floorplan and lock tests
# ==============================================================================

import os
import sys

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")
sys.path.insert(0, os.path.abspath(FLOW))
