# ===========================================================================
# test_model_events.py  Reference model with errors, failed reads and resets
# ===========================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

import l2c_model as model  # noqa: E402

BANK = 1
SET = 5


def line(tag):
    return model.join(BANK, SET, tag)


def fill_dirty(cache, tags):
    """Write back one line per tag, so line i of the list is in way i."""
    for tag in tags:
        cache.writeback(line(tag), 0x1000 + tag)


# ===========================================================================
# Reset of rst_n
# ===========================================================================


def test_reset_loses_dirty_lines_and_keeps_memory():
    cache = model.Cache()
    cache.writeback(line(1), 0xA1)
    fill_dirty(cache, range(10, 17))
    cache.writeback(line(20), 0xB2)
    assert cache.memory[line(1)] == 0xA1
    cache.writeback(line(2), 0xC3)
    cache.reset()
    assert (cache.hits, cache.misses) == (0, 0)

    evicted = cache.read(line(1))
    assert not evicted.hit
    assert evicted.data == 0xA1

    lost = cache.read(line(2))
    assert not lost.hit
    assert lost.data == model.initial_line(line(2))
    assert line(2) not in cache.writebacks


def test_reset_as_an_event_of_run():
    cache = model.Cache()
    outcomes = cache.run([
        ("writeback", line(3), 0x33),
        ("reset",),
        ("read", line(3)),
        ("read", line(3)),
    ])
    assert [outcome.hit for outcome in outcomes] == [False, False, True]
    assert outcomes[1].data == model.initial_line(line(3))


# ===========================================================================
# Failed mesh reads
# ===========================================================================


def test_failed_read_is_not_installed():
    cache = model.Cache()
    cache.fail_line(line(4))
    first = cache.read(line(4))
    second = cache.read(line(4))
    for outcome in (first, second):
        assert not outcome.hit
        assert outcome.way is None
        assert outcome.error == model.BOTH_BEATS
    assert cache.misses == 2
    assert cache.failed_reads == 2


def test_clean_writeback_clears_a_failed_line():
    cache = model.Cache()
    cache.fail_line(line(4))
    cache.writeback(line(4), 0x44)
    assert cache.read(line(4)).data == 0x44
    fill_dirty(cache, range(30, 38))
    assert cache.memory[line(4)] == 0x44
    assert line(4) not in cache.failed
    reread = cache.read(line(4))
    assert not reread.hit
    assert reread.error == model.NO_ERROR
    assert reread.data == 0x44


def test_victim_with_data_error_fails_later_reads():
    cache = model.Cache()
    fill_dirty(cache, range(40, 48))
    cache.corrupt_data(line(40), 1)
    marked = cache.read(line(40))
    assert marked.hit
    assert marked.error == (False, True)
    assert cache.data_uncorrectable == 1

    # Evict every way, so line 40 leaves with mesh_dout_err on beat 1
    fill_dirty(cache, range(50, 58))
    assert line(40) in cache.writebacks
    assert line(40) in cache.failed
    assert cache.data_uncorrectable == 2

    failed = cache.read(line(40))
    assert failed.error == model.BOTH_BEATS
    assert failed.way is None
    assert cache.failed_reads == 1


# ===========================================================================
# Double tag errors
# ===========================================================================


def test_double_tag_error_met_by_a_read():
    cache = model.Cache()
    fill_dirty(cache, [60, 61])
    cache.corrupt_tag(BANK, SET, 0)
    hits_before = cache.hits
    misses_before = cache.misses

    answered = cache.read(line(61))
    assert answered.error == model.BOTH_BEATS
    assert (cache.hits, cache.misses) == (hits_before, misses_before)
    assert cache.tag_uncorrectable == 1

    again = cache.read(line(61))
    assert again.hit
    assert again.error == model.NO_ERROR

    lost = cache.read(line(60))
    assert not lost.hit
    assert lost.data == model.initial_line(line(60))
    assert line(60) not in cache.writebacks


def test_double_tag_error_met_by_a_writeback():
    cache = model.Cache()
    fill_dirty(cache, range(70, 78))
    cache.corrupt_tag(BANK, SET, 3)
    taken = cache.writeback(line(80), 0x80)
    assert not taken.hit
    assert taken.way == 3
    assert taken.victim is None
    assert cache.tag_uncorrectable == 1
    assert cache.read(line(80)).data == 0x80
    assert line(73) not in cache.writebacks


def test_double_tag_error_in_the_written_line():
    cache = model.Cache()
    fill_dirty(cache, [90, 91])
    cache.corrupt_tag(BANK, SET, 1)
    rewritten = cache.writeback(line(91), 0x91)
    assert not rewritten.hit
    assert rewritten.way == 1
    assert cache.read(line(91)).data == 0x91
