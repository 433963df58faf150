003: mutants answered with better tests
========================================

The first mutant run of sign-off (``--only mutants``, on the bench of commit
``82b728e``) caught 19 of the 30 mutants drawn over all modules, against 26
needed, and 15 of the 20 in control logic. Most survivors sat on one chunk or
lane (an exception bit of chunk 61, an inclusive flush in chunk 46, a ready bit
of one lane), which the directed runs never reached, since they used the
lowest chunks and completed whole chunks at once.

The bench now sweeps an exception over every lane of every chunk for every
thread, a flush over every entry, a last-completing lane in every position,
empty chunks inside long flushes with the pool full, and a thread holding all
64 chunks. Idle port fields carry random values. The interface now makes the
round-robin start of recovery walks binding, and the model checks it at the
first beat of every walk. The model also restarts a thread's drain timer on
every flush of that thread, as the specification says, which made the check
of offers against free chunks stricter.

Sign-off on commit ``05b9757``::

    PASS  bench        16 of 16 items passed, 141 s
    all: 86.667 % (at least 85), 26 of 30 caught
    control: 80 % (at least 70), 16 of 20 caught

==================  ======  ======
draw                before  after
==================  ======  ======
all (of 30)         19      26
control (of 20)     15      16
==================  ======  ======

The survivors that remain cannot be seen at the ports:

- 2: the valid bit of a lane of a chunk applied as squashed. The chunk is never
  listed, every reader of valid is gated by the listed flag or the head window,
  and the next dispatch of the chunk writes the bit again.
- 18: the reset value of a ready bit. It lives only until the chunk's first
  dispatch writes all eight bits, and the chunk is never a head before that.
- 5: a macro written on the falling edge. The address and data come from flops,
  and no row is read at the edge when it is written.
- 7, 93, 102: a chunk's clock gate held open. With no allocation, completion,
  squash or walk in the chunk, its next state equals its present state.
- 98: the head chunk register without its clear. It is written in the first
  cycle after reset and reaches only retire fields whose valid bit is low.
- 90: the configuration taken one core cycle late. The worst case is still
  about 8 ring cycles, inside the bound of 10.

Bench run time on the RTL grew from 2 s to about 5 s for the twelve runs.
