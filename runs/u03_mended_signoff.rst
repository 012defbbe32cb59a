=================================================
u03: sign-off of the seven builds with the mend
=================================================

Each build was first signed off with ``signoff run signoff/NAME.toml
--record`` on its layout of run u02, which renewed its rows of
``runs/signoff.csv``, and every one gave SIGNOFF PASS with 31 checks, the
record not compared (``antenna`` and ``levels`` not applicable, as before).
Release 1.2 was recorded twice, on its first mended layout and again on the
layout with the feed limit of its macro clock buffers. ``make signoff`` then
ran on commit 188826a, with the record in place, in the checkout where run u02
had built the layouts and views: 110 minutes (6,608 s), exit 0.

====================  ================  ====================================
Build                 Sign-off          Project's checks (PASS lines)
====================  ================  ====================================
release 1.1           PASS, 32 checks   9 of 9 passed
stepping A0           PASS, 32 checks   9 of 9 passed
stepping A1           PASS, 32 checks   9 of 9 passed
release 1.2           PASS, 32 checks   9 of 9 passed
release 2.0           PASS, 32 checks   9 of 9 passed
release 3.0           PASS, 32 checks   9 of 9 passed
release 3.1           PASS, 32 checks   9 of 9 passed
====================  ================  ====================================

The project's checks are the read-back of the IR map view, the scan shift
through every chain, the four-state reset, the SLVT share, the IR map at
1.25 times peak, the clock tree's skew and slew at every corner and mode,
the floorplan on the placed and on the final layout, and the free M7
tracks: 63 PASS lines and no FAIL in the run's log. Every build's sign-off
ended as in this excerpt of the log::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r30: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r31: 32 passed; not applicable: antenna, levels

The final DEFs are those of run u02, and none was rebuilt by the run.
``.ci/run`` passed in 873 s (14.6 minutes) in a fresh clone of commit
b730f25 with an empty ``HOME``, beside release 3.1's sign-off.

Against the layouts before the mend (run s16):

==========  ==================  ==================  ==================
Build       Setup slack         Power at peak       Synthesized cells
==========  ==================  ==================  ==================
1.1         +31.6 -> +32.0 ps   38.51 -> 38.51 mW   34,675 -> 34,586
A0          +33.3 -> +31.1 ps   39.64 -> 39.76 mW   34,730 -> 35,141
A1          +31.2 -> +31.1 ps   39.64 -> 39.76 mW   34,740 -> 34,754
1.2         +37.1 -> +39.5 ps   33.52 -> 33.73 mW   30,431 -> 30,756
2.0         +35.3 -> +42.7 ps   33.79 -> 33.61 mW   30,359 -> 30,435
3.0         +39.8 -> +44.9 ps   35.78 -> 35.75 mW   30,467 -> 30,546
3.1         +53.5 -> +27.8 ps   36.09 -> 36.20 mW   40,674 -> 40,190
==========  ==================  ==================  ==================

Release 3.1's setup slack fell by 25.7 ps. Its layout is new, in the same
outline at 59.87% against 60.01%, and its worst path in ``func`` now runs
from ``scan_in[4]`` to the first flop of its chain, a tag flop of table
entry 100 (``u_packet_table.g_entry[100].tag[1]``). It still holds 27.8 ps at SS, and its power stays within the release 1.2 goal of
36.75 mW. Release 1.1's ECO changes the power by less than 0.01 mW, because
the one AND2 toggles only with the acknowledge.

The mutants of every build were drawn again on the mended RTL. No drawn
mutant falls on the new AND, and the gate removed is the unmended RTL,
which the ``resets`` run fails (run u01). The only survivors are
``finish_free`` in every build and, in releases 1.2, 2.0 and 3.0, the
register synchronizer's first stage stuck at 1, as before.

``signoff run --release`` on commit 188826a gave SIGNOFF PASS with 32
checks for release 1.1 and for release 3.1, each with an ``--out`` of its
own. Not run: ``--release`` on the other five builds, and a sign-off from a
clean checkout of this commit, whose last one is run s16 before the mend.
