# ROB tag age

from tlb_model import is_committed, is_older, is_squashed, next_tag


def test_same_wrap_compares_index():
    assert is_older(0x005, 0x007)
    assert not is_older(0x007, 0x005)
    assert not is_older(0x005, 0x005)


def test_different_wrap_inverts_index():
    assert is_older(0x0F0, 0x105)
    assert not is_older(0x105, 0x0F0)
    assert is_older(0x1F0, 0x005)


def test_squash_covers_tag_and_younger():
    assert is_squashed(0x100, 0x100)
    assert is_squashed(0x101, 0x100)
    assert not is_squashed(0x0FF, 0x100)


def test_commit_covers_older_than_head():
    assert is_committed(0x005, 0x007)
    assert not is_committed(0x007, 0x007)


def test_tags_wrap_after_256():
    assert next_tag(0x0FF) == 0x100
    assert next_tag(0x1FF) == 0x000


def test_committed_tag_looks_younger_after_wrap():
    # Why committed state must leave every age compare
    assert is_squashed(0x005, 0x106)
