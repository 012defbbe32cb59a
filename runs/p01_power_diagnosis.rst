========================================
p01: where release 1.1's peak power goes
========================================

Release 1.1 draws 38.507 mW at the peak workload (sign-off's ``power_mw``,
TT, the saturated window of the workload run, run e03). The macros take
20.903 mW of it: 20.500 mW are the specification's fixed figures and
0.403 mW the switching of their pins. The logic's share is 17.604 mW, and
release 1.2 must bring it to 15.85 mW or less. Before choosing any change
we split that share three ways with ``scripts/power_split.py``, which reads
the sign-off command's power run (``power/instances.tsv``, the activity of
every pin and ``report.json``) and the final netlist::

    python3 scripts/power_split.py build/signoff-e3 build/eco/pnr/kalemie_sce.final.v 0.8889

The script's totals agree with ``report.json`` to 0.001%. It stops on a
missing file, an unread line or a register without activity, which was
seen once on a cut activity file.

By class
========

A register's clock part is its clock toggle rate times the internal energy
per clock edge of idle registers of the same cell (clocked every cycle, D
and Q still), 0.606 fJ for ``SDFHx1_ASAP7_75t_R``. The rest of its power
counts as data and internal.

===================================  ========  =====
Class                                mW        Share
===================================  ========  =====
register clock pins                  7.677     43.6%
clock tree buffers (614)             4.514     25.6%
combinational logic                  3.512     19.9%
long-net, repair and hold buffers    1.068     6.1%
register data and internal           0.676     3.8%
port buffers                         0.095     0.5%
clock gates (160)                    0.063     0.4%
===================================  ========  =====

The clock is two thirds of the logic's power. The tree's 614 buffers are
all ``BUFx12_ASAP7_75t_SL``. Their internal power is 1.79 mW and the
switching of the clock nets 2.69 mW. The leaves aim at a 37.5 ps slew, so
each leaf drives about 13 registers, and the insertion delay at SS is
208 to 227 ps. Register data costs little, because most registers change
in few cycles.

By unit
=======

Registers count for the unit in their names. Combinational cells have flat
names, so each is traced forward to the registers, gate enables, macro pins
and ports that it reaches, and split among their units.

==================  =========  ========  ========  =====
Unit                Registers  Regs mW   Total mW  Share
==================  =========  ========  ========  =====
clock tree                               4.514     25.6%
u_comparator        2,136      2.899     4.260     24.2%
u_filter            933        1.330     1.946     11.1%
u_bank_arbiter      672        1.150     1.850     10.5%
u_filter_gather     349        0.529     0.854     4.8%
u_compare_gather    310        0.468     0.774     4.4%
u_ingress           191        0.392     0.745     4.2%
u_packet_table      3,235      0.452     0.637     3.6%
u_regs              453        0.487     0.521     3.0%
the rest                                 1.503     8.5%
==================  =========  ========  ========  =====

By clock gating
===============

The 160 existing gates (the packet table's entries and the result slots)
hold 3,472 registers, which draw only 0.181 mW, with enables between 0.03%
and 1.4% of cycles. The other 5,794 registers take every clock edge and
draw 8.172 mW, 7.666 mW of it at their clock pins. These groups change in
few cycles:

======================================  =========  =====  ===========
Ungated group                           Registers  mW     Q changes
======================================  =========  =====  ===========
u_comparator.u_window_fifo.entry[]      684        0.889  2.7%
u_comparator.u_content_fifo.entry[]     544        0.746  5.7%
u_comparator.u_chunk_fifo.entry[]       548        0.723  3.4%
u_bank_arbiter.bank_wdata[]             272        0.476  25.0%
u_bank_arbiter.read_data[]              272        0.411  13.8%
u_regs.u_core.counter[]                 288        0.391  0.5%
u_filter.front[]                        230        0.307  3.0%
u_filter_gather.word_data[]             170        0.266  10.7%
u_compare_gather.word_data[]            136        0.207  13.4%
u_filter.u_checksum (two stages)        256        0.387  10.6%
u_comparator slot fields                160        0.211  0.4 to 2%
u_filter.u_check_fifo.entry[]           80         0.105  1.9%
======================================  =========  =====  ===========

Hold repair added 917 buffers to the tree stage of release 1.0. They sit in
the class of repair buffers and cost power whenever the registers before
them change.

Levers
======

Each FIFO entry is written once in four pushes, a counter changes on its
event, a bank's read register loads only when its bank returns a word, a
gather word loads when its bank's word arrives, and a comparator slot
loads once a candidate. Each of these has an enable that comes from a
register or a short decode, so a gate of its own costs no timing on the
bank arbiter's paths. Together they are 2,898 registers and 3.97 mW. We
leave out the bank write data (its enable is the arbiter's decision in the
same cycle, on the critical path to the far banks), the filter's front
buffer (its entries are also rewritten by packet notices and lap ticks),
the checksum stages (loaded in every cycle of a window) and the ingress
beat (it changes in every other cycle).

The second lever is the tree. Its internal power is 40% of its total, and
BUFx12 leaves drive small clusters, so a tree whose buffers are sized by
load should cost less.

We don't touch the workload, the macros' figures, the constraints, the
grid or the Vt mix. Leakage is 0.052 mW at TT, so a change of threshold
would gain nothing at the peak.
