"""ROB tag age"""

TAG_MASK = 0x1FF
INDEX_MASK = 0xFF
WRAP_BIT = 0x100


def is_older(a, b):
    """Return True when tag a is older than tag b."""
    index_less = (a & INDEX_MASK) < (b & INDEX_MASK)
    wrap_differs = (a & WRAP_BIT) != (b & WRAP_BIT)
    return index_less != wrap_differs


def is_squashed(tag, squash_tag):
    """Return True when a squash of squash_tag covers tag."""
    return tag == squash_tag or is_older(squash_tag, tag)


def is_committed(tag, head_tag):
    """Return True when the commit broadcast head_tag retires tag."""
    return is_older(tag, head_tag)


def next_tag(tag):
    """Return the tag that follows tag in program order."""
    return (tag + 1) & TAG_MASK
