001: first synthesis and the chunk count
=========================================

We synthesized the full RTL (commit ``89d4bde``) at the slow corner with LVT
and RVT cells, kept registers and instantiated clock gates, at both ends of the
range that the architects accept for ``CHUNKS``.

=============================  ============  ============
figure                         CHUNKS = 64   CHUNKS = 32
=============================  ============  ============
cells (with 28 macros)         51,862        33,623
standard-cell area             7,216 um2     4,670 um2
flops                          8,632         6,233
clock gates                    73            41
timing at 952 ps (estimate)    met           met, 3 ps spare
=============================  ============  ============

The requirements plan about 80,000 placed instances. Even at the top of the
range the block gives about 52,000 synthesized cells, and placement adds taps,
spares, ties and repair buffers (62,283 placed cells in run 002). We therefore
keep ``CHUNKS`` at 64, the value nearest the plan. The standard-cell area is
close to the plan's 8,000 um2, so the outline of the plan still holds.

Synthesis reports its own estimate as the line to judge::

    Note: [FLOW-040] 50226 cells, 7840 of them registers, area 13234.8; the
    clock of 952 ps is met with 8 ps to spare, by an estimate of the layout

That line is from the first pass. The RTL was then restructured before the
commit above (one-hot owner and head copies, balanced return counts, the
exception check beside the pick), which moved the worst path off the head loop
and gave the figures in the table. The report of paths timed before buffering
(``endpoints.txt``) shows about -1.19 ns on ``next_hot_q``, from a 37-load net
with a 2.16 ns slew that placement buffers. It is not a figure to judge.

Not checked here: hold, SLVT (not read, so its share is 0%).
