# Replay of the model-checking scenarios

import glob
import os

import pytest

from tlb_model.scenario import replay

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
SCENARIOS = sorted(glob.glob(os.path.join(CASES, "murphi_*.txt")))


def test_scenarios_exist():
    assert len(SCENARIOS) >= 10


@pytest.mark.parametrize("path", SCENARIOS, ids=[os.path.basename(path) for path in SCENARIOS])
def test_scenario_replays(path):
    outcomes = replay(path)
    assert set(outcomes) == {"A0", "B0"}
    assert all(outcomes.values())


def test_wrong_expectation_is_reported(tmp_path):
    path = tmp_path / "murphi_wrong.txt"
    path.write_text("revisions B0\n"
                    "page name=P0 va=0x4000_1000 ppn=0x123 flags=VRWXUAD\n"
                    "switch asid=1 vmid=1\n"
                    "lookup id=L va=P0 tag=0x001\n"
                    "complete id=L expect=hit\n")
    with pytest.raises(AssertionError, match="expected hit, found walk"):
        replay(str(path))
