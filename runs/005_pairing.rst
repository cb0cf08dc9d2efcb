Run 005: frame pairing took the held start of frame
===================================================

The bench's ``pairing`` and ``core_reset`` runs failed on the rule that a
seeking stream holds its start of frame at the port (commit 68d6d81)::

    ERROR pairing cycle 52: s_wide_tready high while its start of frame must wait

The input stage's ready is a register, so while a stream sought a start of
frame it took the start-of-frame beat and one more into its input registers
before ready fell. A core reset during pairing then lost the held beat, and the
pair landed one frame late.

A seeking stream now looks at each offered beat in a cycle with ready low and
raises its registered ready only to discard a beat, to drop a losing start of
frame or to take the pair (commit 923f642). It discards at half rate, which the
interface now states. Once paired it runs at full rate.

==================  ========  =======
run                 before    after
==================  ========  =======
``pairing``         fail      pass
``core_reset``      fail      pass
all eleven runs     9 pass    11 pass
==================  ========  =======
