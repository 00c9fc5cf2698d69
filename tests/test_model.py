# ===========================================================================
# test_model.py  Reference model against hand-worked cases
# ===========================================================================

import copy
import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import l2c_model as model  # noqa: E402

CASES = json.loads((ROOT / "tests" / "cases" / "l2c_model_cases.json").read_text())


def number(text):
    return int(text, 0) if isinstance(text, str) else text


def address(triple):
    return model.join(*triple)


# ===========================================================================
# Case checkers, each returning a list of mismatches
# ===========================================================================


def check_cache_case(case):
    cache = model.Cache()
    requests = []
    for request in case["requests"]:
        if request[0] == "read":
            requests.append(("read", address(request[1])))
        else:
            requests.append(("writeback", address(request[1]), request[2]))
    outcomes = cache.run(requests)
    mismatches = []
    for index, (outcome, expected) in enumerate(zip(outcomes, case["outcomes"])):
        if outcome.hit != expected["hit"] or outcome.way != expected["way"]:
            mismatches.append(f"request {index}: hit {outcome.hit} way {outcome.way}, expected {expected}")
        victim = address(expected["victim"]) if "victim" in expected else None
        if outcome.victim != victim:
            mismatches.append(f"request {index}: victim {outcome.victim}, expected {victim}")
        if "data" in expected and outcome.data != expected["data"]:
            mismatches.append(f"request {index}: data {outcome.data}, expected {expected['data']}")
    if len(outcomes) != len(case["outcomes"]):
        mismatches.append("outcome count")
    for triple, value in case["memory"]:
        if cache.memory.get(address(triple)) != value:
            mismatches.append(f"memory {triple}: {cache.memory.get(address(triple))}, expected {value}")
    return mismatches


def check_sleep_case(case):
    controller = model.SleepController(revision=case.get("revision", model.BASE_REVISION))
    for name, value in case["registers"].items():
        setattr(controller, name, value)
    period = case.get("activity_period")
    states = {}
    for step in range(case["steps"]):
        event = dict(case["events"].get(str(step), {}))
        for name, value in event.pop("write", {}).items():
            setattr(controller, name, value)
        for key in ("access", "parked", "fill_for_bank", "idle"):
            if key in event:
                event[key] = tuple(bool(flag) for flag in event[key])
        for key in ("allocate", "allocate_bank", "data_arrived"):
            if key in event:
                event[key] = tuple(event[key])
        if period:
            event["act_issue"] = step % period == 0
        states[step] = controller.step(model.Cycle(**event))
    mismatches = []
    for step, expected in case["states"].items():
        if states[int(step)] != number(expected):
            mismatches.append(f"step {step}: BANK_STATE {states[int(step)]:#04x}, expected {expected}")
    if controller.standby_count != case["standby_count"]:
        mismatches.append(f"STANDBY_COUNT {controller.standby_count}, expected {case['standby_count']}")
    return mismatches


# ===========================================================================
# Hand-worked cases
# ===========================================================================


@pytest.mark.parametrize("case", CASES["address"], ids=lambda case: case["addr"])
def test_address_split(case):
    addr = number(case["addr"])
    assert model.split(addr) == (case["bank"], case["set"], number(case["tag"]))
    assert model.join(case["bank"], case["set"], number(case["tag"])) == addr


@pytest.mark.parametrize("case", CASES["tag_code"], ids=lambda case: case["word"])
def test_tag_code(case):
    word = model.tag_word(number(case["tag"]), case["valid"], case["dirty"])
    assert word == number(case["word"])
    assert model.tag_decode(word) == (number(case["tag"]), bool(case["valid"]), bool(case["dirty"]), "none")


@pytest.mark.parametrize("case", CASES["data_code"], ids=lambda case: case["data"])
def test_data_code(case):
    assert model.DATA_CODE.encode(number(case["data"])) == number(case["check"])


@pytest.mark.parametrize("case", CASES["plru"], ids=lambda case: str(case["touch"]))
def test_plru(case):
    plru = model.TreePlru()
    for way in case["touch"]:
        plru.touch(way)
    assert plru.victim() == case["victim"]


@pytest.mark.parametrize("case", CASES["cache"], ids=lambda case: case["name"])
def test_cache(case):
    assert check_cache_case(case) == []


@pytest.mark.parametrize("case", CASES["sleep"], ids=lambda case: case["name"])
def test_sleep(case):
    assert check_sleep_case(case) == []


def test_id_register_follows_the_revision():
    assert model.id_value(model.BASE_REVISION) == 0x4C320018
    assert model.id_value(model.EARLY_WAKE_REVISION) == 0x4C320118


# ===========================================================================
# Code properties
# ===========================================================================


def test_tag_single_errors_corrected():
    word = model.tag_word(0x1234_5678, True, True)
    for bit in range(41):
        tag, valid, dirty, status = model.tag_decode(word ^ (1 << bit))
        assert status == "single"
        assert (tag, valid, dirty) == (0x1234_5678, True, True)


def test_tag_double_errors_detected():
    word = model.tag_word(0x0BAD_F00D, True, False)
    for first in range(41):
        for second in range(first + 1, 41):
            assert model.tag_decode(word ^ (1 << first) ^ (1 << second))[3] == "double"


def test_data_single_and_double_errors():
    data = 0x0123_4567_89AB_CDEF
    check = model.DATA_CODE.encode(data)
    for bit in range(64):
        assert model.DATA_CODE.decode(data ^ (1 << bit), check) == (data, "single")
    for bit in range(8):
        assert model.DATA_CODE.decode(data, check ^ (1 << bit)) == (data, "single")
    assert model.DATA_CODE.decode(data ^ 0x3, check)[1] == "double"
    assert model.DATA_CODE.decode(data ^ 0x1, check ^ 0x1)[1] == "double"


def test_three_touches_choose_the_victim():
    for way in range(8):
        plru = model.TreePlru()
        for other in range(8):
            plru.touch(other)
        for other in (way ^ 1, way ^ 2, way ^ 4):
            plru.touch(other)
        assert plru.victim() == way


def test_most_recent_way_is_never_the_victim():
    plru = model.TreePlru()
    state = 12345
    for _ in range(2000):
        state = (state * 1103515245 + 12345) % (1 << 31)
        way = state % 8
        plru.touch(way)
        assert plru.victim() != way


# ===========================================================================
# The checks fail on bad input
# ===========================================================================


def test_cache_check_fails_on_a_wrong_victim():
    case = copy.deepcopy(CASES["cache"][0])
    case["outcomes"][8]["victim"] = [1, 5, 1]
    assert check_cache_case(case) != []


def test_sleep_check_fails_on_a_wrong_state():
    case = copy.deepcopy(CASES["sleep"][2])
    case["states"]["198"] = "0x55"
    assert check_sleep_case(case) != []


def test_early_wake_case_fails_under_revision_0():
    case = copy.deepcopy(next(case for case in CASES["sleep"] if case.get("revision") == 1))
    assert check_sleep_case(case) == []
    case["revision"] = 0
    assert check_sleep_case(case) != []


def test_early_wake_needs_the_bank_of_each_miss():
    controller = model.SleepController(revision=model.EARLY_WAKE_REVISION, mode=2)
    with pytest.raises(ValueError):
        controller.step(model.Cycle(allocate=(3,)))


def test_address_split_rejects_a_wide_address():
    with pytest.raises(ValueError):
        model.split(1 << 40)
