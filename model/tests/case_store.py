"""Committed case store"""

import os

from model.case import Case

CASE_ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
_cases = {}


def case_names():
    return sorted(name for name in os.listdir(CASE_ROOT) if os.path.isfile(os.path.join(CASE_ROOT, name, "meta.hex")))


def load(name):
    if name not in _cases:
        case = Case.read(os.path.join(CASE_ROOT, name))
        case.run()
        _cases[name] = case
    return _cases[name]


def marker_cycles(case):
    return {lane.index: lane.marker_cycles for lane in case.block.lane_models}
