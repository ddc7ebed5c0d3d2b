..
   =============================================================================
   008-fill-and-decks.rst
   Density fill, the decks on it, and the bench's last survivors
   =============================================================================

===================================================
R008 Density fill, the decks on it, and the bench
===================================================

R008 is the layout of R007 with the fill of commit 1906190. The routed
database is the same: the chip was rebuilt from synthesis at the same
thread count and gave the same wire length (6,040,495 um) and via count
(580,191). Only the seal-ring and fill step differs.

The fill now stacks a GatPoly square over each Activ square, fills the
narrow strips between routes on Metal1 to Metal5, and keeps Metal5 fill
0.5 um from the pad cells. The kit's density deck reads:

.. table:: Density of the kit deck, R007 and R008

   ===========  ========  ========  ===============
   Layer        R007      R008      Limit
   ===========  ========  ========  ===============
   Activ        37.20%    37.20%    35% to 55%
   GatPoly      12.05%    20.51%    15% at least
   Metal1       35.80%    41.96%    35% to 60%
   Metal2       27.34%    37.06%    35% to 60%
   Metal3       43.37%    51.01%    35% to 60%
   Metal4       43.30%    52.69%    35% to 60%
   Metal5       48.34%    53.51%    35% to 60%
   TopMetal1    36.28%    36.28%    25% to 70%
   TopMetal2    27.93%    27.93%    25% to 70%
   ===========  ========  ========  ===============

The decks ran alone first (``--only drc,lvs``, ``build/so-r008-decks``).
Both passed. ``lvs`` found no short: the VDD-VSS short of R007 went with
the Metal5 fill over the pads, which confirms its cause. ``drc`` found no
marker in the density, front-end, back-end, well and six extra rule sets
(58 minutes); the only markers are the 1,018 ``Pad.fR`` markers of the kit's
bond pad against its I/O cell, which the sign-off notes and does not count.

::

   FAIL  lvs          26 of 27 items passed, 1616 s
           fail pending/*: nothing fails under the pending row volans:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 3485 s
           fail pending/*: nothing fails under the pending row volans:drc: remove the row

The two rows were then removed from ``signoff/pending``.

The bench was extended after R007 by tests written from the specification:
the ``spi`` run passes a frame through shift mode with a reset pulse, every
run that starts tracking bounds the first sample after a sample-path
release, and ``sample_reset`` stops ``clk_core`` seven times to fill the
sample FIFO. The sign-off's mutant draw on it (``build/so-r008-func``):

.. table:: Bench figures, R007 and R008

   ====================  ==============  ==============
   Figure                R007            R008
   ====================  ==============  ==============
   Mutants, all          27 of 30        30 of 30
   Mutants, control      20 of 20        20 of 20
   Lines                 97.4%           97.4%
   Branches              95.1%           95.2%
   Bench time            16.2 s          20.7 s
   ====================  ==============  ==============

One control mutant (lane 2's ``load_valid`` stuck at 1 in the early-load
term) is set aside by the sign-off as a change that no output shows, and
one draw (lane 2's ``pass`` without reset) was proved equivalent.

The bench's known weaknesses, found while writing these tests:

- the first sample after a sample-path release is held to a lower bound
  only, since the specification gives no exact sample;
- the full-FIFO test takes the core's sample-take latency from the start
  tags, assuming the time scale starts two cycles after ``rst_n`` rises,
  and checks that every stop resumes the same number of samples after the
  restart, not the number itself;
- its stops all fall inside one block, away from block starts, SPI frames
  and the lanes' idle window;
- test mode is exercised only for the reset override, since the RTL has no
  scan chains; shift and capture with chains are the netlist checks'
  ``scan_shift_sim`` and ``scan_capture_sim``.

The whole sign-off then ran with ``--record`` on the same build
(``build/so-r008``), which wrote ``runs/signoff.csv``. Every check passed
on its own terms, 28 of them outright, while ``drc`` and ``record`` failed
only on their pending rows, which the run had read at its start, before
they were removed:

::

   FAIL  drc          3 of 4 items passed, 3934 s
           fail pending/*: nothing fails under the pending row volans:drc: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row volans:record: remove the row
   SIGNOFF FAIL volans (not signed off): 28 passed; failed: drc, record;
           not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is now empty, and a further whole run on the same build
and files (R009, ``build/so-r009``, 3612 s) gave the verdict:

::

   SIGNOFF PASS volans: 30 passed; not applicable: frozen, rebuilt, levels, faults
