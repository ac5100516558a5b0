"""Reference model of the translation staging unit"""

from .pagetable import (A, D, G, R, U, V, W, X, PageTableMemory, TableBuilder,
                        TwoStageBuilder, Walker, make_pte, pte_addr)
from .tags import is_committed, is_older, is_squashed, next_tag
from .unit import (BANKS, SWEEP_ROWS, FillEntry, InvKind, ModelError, Response, StagingUnit,
                   Status, Walk, bank_of, row_of, staging_index, vpn_of)

__all__ = [
    "A", "D", "G", "R", "U", "V", "W", "X",
    "PageTableMemory", "TableBuilder", "TwoStageBuilder", "Walker", "make_pte", "pte_addr",
    "is_committed", "is_older", "is_squashed", "next_tag",
    "BANKS", "SWEEP_ROWS", "FillEntry", "InvKind", "ModelError", "Response", "StagingUnit",
    "Status", "Walk", "bank_of", "row_of", "staging_index", "vpn_of",
]
