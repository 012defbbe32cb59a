==================================================
q02: release 3.0's first floorplan, and its spares
==================================================

The first floorplan is run q01's plan: the queue at the top of the south
strip with a pin channel of its own, banks 4 to 7 paired with their pin
edges facing, and 10.5 um kept for the 99 south pins between the backs of
bank 7 and content macro 2. The queue's channel took the 6.05 um that
were left. The build ran it with ``make RELEASE=3.0 final`` on commit
cc4707e.

==========================  ======  =====  ======  ===================================
Stage                       WNS     TNS    Hold    Other
==========================  ======  =====  ======  ===================================
placement (ideal clocks)    -1.5           +26.5   81 spare groups at 13.176 um
clock tree, after repair    +27.5   0      +7.5
global route, after repair  +27.4   0      +10.0   no overflow, tightest area 93%
detailed route                                     0 violations
finished and extracted      +32.1   0      +8.2    final DEF 2e4346619234
==========================  ======  =====  ======  ===================================

The queue's channel is no longer the tightest place. Its usage at the band
fell from 32.5% to 25.2%, and the tightest area moved to the band end of
the channel of banks 2 and 3 in the north strip (93%, against 96% in
release 2.0's run d05). The survey (``make RELEASE=3.0 floorplan-survey``)
gives, for the south strip:

==========================  ===============  ===============
Usage, whole channel        Release 2.0 d05  Release 3.0 q02
==========================  ===============  ===============
queue's channel, M3 / M5    53.7 / 56.6%     43.0 / 45.0%
queue's channel, M7         41.9%            27.6%
queue's channel, all        30.9%            25.5%
banks 4 and 5               (not a pair)     16.8%
banks 5 and 6               22.6%            (not a pair)
banks 6 and 7               (not a pair)     21.9%
content 2 and 3             14.4%            15.6%
==========================  ===============  ===============

The whole sign-off of this layout (``signoff run
signoff/kalemie_sce_r30.toml``) passed every check that ran, the bench's
16 items, coverage, mutants, netlist simulation, timing, DRC and LVS among
them, but stopped the power and ir checks:

.. code-block:: text

   ERROR power        0 of 1 items passed, 680 s
           error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero

The locked limits book 1.0 mW for ``fakeregfile_32x46``, the queue macro of
every earlier release, and release 3.0 has none. The command's power run
had written each instance's power before it stopped. ``signoff/pending``
lists the two checks and the power goal with a reason that starts with
``tool:``, and the project's own sum and grid solve stand in (run q03).
The fault was in the limits, not in the command (run q05).

The spare report found the fault that made us lay out again. The queue's
channel, 6.05 um wide, holds no spare group, because a group is 4.64 um
wide and the macros' 1.08 um halos leave 3.89 um. The grid points over the
queue moved to the channel of banks 4 and 5, and the cells in the queue's
channel at y = 28 um lay 21.5 um from the nearest group, against release
2.0's largest distance of 15.3 um.

====================================  ===============  ===============
Spares                                Release 2.0 d06  Release 3.0 q02
====================================  ===============  ===============
groups                                78               81
share of the other cells' area        1.60%            1.66%
largest distance to a group           15.3 um          21.5 um
====================================  ===============  ===============

The pins' M5 wires need not keep 0.5 um from the macro backs, because the
macros block only M1 to M4. The second floorplan (run q03) keeps 9.6 um for
the south pins and gives the 0.9 um to the queue's channel, which then
holds a group between the halos. This layout was not kept.
