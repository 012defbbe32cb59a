=========================
Kalemie-SCE specification
=========================

Kalemie-SCE is the signature confirmation engine of the IPS offload chip.
The chip has four engines, one per 100G port, behind a prefilter that
reports candidate hits. A candidate names a packet tag, a rule ID and an
offset into the packet in 4-byte words. The block checks whether the rule's
bytes are really there, at one of the four byte alignments that the offset
allows, and answers each candidate with one result, in candidate order.

Payload arrives on a 128-bit AXI4-Stream and is written into an 8 KB ring
of eight word-interleaved banks. The filter reads the rule descriptor,
gathers 20 bytes at the offset and keeps the candidate only if the rule's
16-bit checksum matches at one or more alignments. A survivor gathers the
rest of its window 16 bytes a beat, and the comparator checks all surviving
alignments against the rule content in the same beats. Rules are loaded and
replaced through a register port while traffic runs.

The block is one flat level, ``kalemie_sce``, in the ASAP7 PDK. We plan
about 50,000 placed cells and 14 SRAM macros. That is small enough to
place, route and sign off flat, and there are no hardened partitions. What
is seen at the ports and registers is specified in the Kalemie-SCE
interface specification.

Clocks, resets and modes
========================

===========  ====================  ===========================================
Clock        Period                Used by
===========  ====================  ===========================================
``clk``      888.9 ps (1.125 GHz)  ingress, filter, comparator, result, BIST
                                   and the core side of the registers
``reg_clk``  5.0 ns (200 MHz)      register port only, asynchronous to ``clk``
===========  ====================  ===========================================

Setup is signed off at SS, 0.63 V and 100 C, and hold at both SS and FF.
Both clocks carry 27 ps of setup and 8 ps of hold uncertainty in all modes.

Two modes are timed. In ``func`` the pins ``scan_en`` and ``test_mode`` are
held at 0. In ``shift`` both are held at 1 and both clock ports run at 10
ns (100 MHz) from the tester. BIST is not a timed mode. It runs on ``clk``
in ``func``.

Each clock has an active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register side. Both are asynchronous at the pin and
pass through a ``reset_sync`` of four flops. The first two have an
asynchronous reset and the last two are plain flops, which makes both edges
of the domain reset synchronous. We need that because no ASAP7 scan flop
has an asynchronous reset. All other flops that need a reset use a
synchronous one, and a reset edge at an arbitrary phase could corrupt a
rule memory write. In ``test_mode`` the synchronizer is bypassed and the
pin drives the domain reset. Datapath registers carry no reset.

A core reset clears the candidate queue, the pipeline, the result queue,
the packet table, the write pointer, the counters, BIST state, error
injection and the drain fence. It does not touch the macros, and loaded
rules survive it. A register-side reset clears the register port and
``SCRATCH``. Minimum reset lengths and the port behaviour around a reset
are given in the interface specification.

Data flow
=========

================  ============================================================
Unit              Job
================  ============================================================
``ingress``       registers the stream, adds parity, writes each beat as four
                  words into banks 0-3 or 4-7 and keeps the write pointer
``packet_table``  holds the last 64 packets in arrival order with start word,
                  length and state, searched on all 16 tag bits
``cand_queue``    accepts candidates into the 32-entry queue, with a bypass
                  when the queue is empty
``filter``        looks up the packet, reads the descriptor, holds the
                  candidate until its window is written, takes a result slot,
                  checks the window, requests the filter gather and keeps the
                  alignments whose checksum matches and that end inside the
                  packet
``bank_arbiter``  grants each bank to one word request a cycle: the write
                  first, then the compare gather, then the filter gather
``gather`` (two)  turns a word range into per-bank requests, collects the
                  words as their banks are granted and rotates them into order
``comparator``    reads one content row a beat, compares at all four byte
                  shifts, masks the last beat, checks parity and picks the
                  lowest alignment that matched throughout
``result``        keeps the in-order result queue and drives the result link
``regs``          register port, clock crossing, counters and error injection
``mbist``         March C- controller and per-macro comparators
================  ============================================================

The two gathers are ``u_filter_gather`` and ``u_compare_gather``.

Here is one candidate followed through the block. A packet with tag 0x0105
starts at ring word 1,000. Packets always start on a beat, which makes the
start a multiple of four. A candidate for rule 7, a 32-byte rule, names
word offset 20. The filter finds the packet and reads descriptor 7.
Alignment 3 needs packet bytes 83 to 114, and the candidate waits until
word 1,028 has been written. The filter gather then reads words 1,020 to
1,024 from banks 4, 5, 6, 7 and 0, and the filter tests the 16 bytes at
packet bytes 80, 81, 82 and 83 against the descriptor. If any alignment
passes, the compare gather reads words 1,025 to 1,028 from banks 1, 2, 3
and 4, and at 16 lanes the comparator finishes the rule in two beats. Bank
4 is read twice, which is the most a 32-byte rule can cost one bank.

Memories and word formats
=========================

========================  =====================  =====  ========================
Instance                  Macro                  Count  Contents
========================  =====================  =====  ========================
``u_payload_bank[0..7]``  ``fakeram7_256x34``    8      payload ring, word ``w``
                                                        in bank ``w mod 8`` at
                                                        row ``(w / 8) mod 256``
``u_rule_desc``           ``fakeram7_256x34``    1      one descriptor per rule
                                                        ID
``u_rule_content[0..3]``  ``fakeram7_256x34``    4      rule bytes, 16 a row,
                                                        bytes 4m to 4m+3 in
                                                        macro m
``u_cand_queue``          ``fakeregfile_32x46``  1      candidate queue
========================  =====================  =====  ========================

A 34-bit word holds 32 data bits and an even parity bit for each 16-bit
half (``{p1, p0, d[31:0]}``). Payload word ``w`` holds ring bytes ``4w`` to
``4w+3``, with byte ``4w+i`` in ``d[8i+7:8i]``. A queue entry holds the tag
in ``d[15:0]``, the rule ID in ``d[23:16]``, the word offset in
``d[36:24]`` and zeros in ``d[42:37]``, with parity over ``d[15:0]``,
``d[31:16]`` and ``d[42:32]`` in bits 43 to 45. Descriptor and content
words are visible to software, and their formats are in the register map of
the interface specification.

Parity is generated where a word is written and checked at the comparator.
The parity of the queue entry, the descriptor and the filter window travels
with the candidate to the comparator stage, which reports an error in the
result status.

Each macro sits behind a wrapper (``sram_256x34_wrap`` or
``regfile_32x46_wrap``) that holds the BIST multiplexers, and the macro
inside is always ``u_macro``. The kit's model of ``fakeregfile_32x46`` has
the wrong ports and its ``fakeram7`` models OR new data into the old word.
We therefore simulate with models of our own. The macros come with typical
Liberty only. Timing through them carries a 10% derate and is an estimate.

Pipeline rules
==============

Ring and write pointer
----------------------

Beat ``n`` of the ring is written as words ``4n`` to ``4n+3``. Even beats
land in banks 0-3 and odd beats in banks 4-7. Bytes past TKEEP in the last
beat of a packet are written as zero. The ring holds 2,048 words, one lap.
The write pointer and all packet starts are 16-bit extended word counts
(``PTR_W``), and an old position cannot alias a new one. The longest packet
(8,192 words) plus one lap is 10,240 words, well inside the 65,536 that 16
bits count.

Packet table
------------

An entry is created on a packet's first beat (tag, start word, open) and
closed on its TLAST beat, which adds the length in bytes. The table update
and the ring write of a beat become visible to the filter in the same
cycle. A lookup compares all 16 tag bits, and the newest match wins. When a
65th packet starts, the oldest entry is dropped. A sweep expires closed
entries whose end lies more than one lap behind the write pointer. An open
packet does not expire, however long it grows.

After a core reset, and after BIST, the first packet received is marked
head-lost up to and including its TLAST beat, because its first beats may
have been cut off.

Filter
------

The filter serves the queue head in order, in these steps:

1. Look up the packet. A missing or head-lost entry gives "window not in
   the buffer".
2. Read the descriptor. A length outside 16 to 64 bytes, or a rule that
   runs past content row 255, gives "invalid rule".
3. Hold the candidate until its packet has written all words up to
   ``off + floor((len + 2) / 4)``, which is the last word alignment 3
   needs, or until the packet closes. Candidates behind it wait. If the
   packet closed short and alignment 0 does not fit
   (``4*off + len > packet length``), the status is "window not in the
   buffer". Otherwise the candidate goes on, and alignments that do not
   fit are removed after the checksums.
4. Take a slot in the 16-entry result queue. From here on nothing waits on
   ``res_ready``.
5. Check the window. The oldest word (``start + off``) must be among the
   last 1,920 words written, which is one lap less a 128-word margin.
6. Gather five words (fewer if the packet ends), compute the checksum at
   each alignment and keep the alignments that match the descriptor's
   checksum and fit. If none is kept, the status is "dropped by the
   checksum".

Where several reasons apply, the status precedence of the interface
specification decides. The hold in step 3 lets a candidate arrive with, or
even before, the beats that hold its window.

The 128-word margin in step 5 is 32 cycles of ingress at one beat a cycle.
Without contention a 32-byte rule needs about 9 cycles from the check to
its last compare grant, and the margin covers that several times over.
Contention can stretch the gathers, though, and the check is therefore
repeated when the last compare word is granted. A window whose oldest word
has been overwritten by then also gives "window not in the buffer". Because
the result slot is taken before the check, a stalled result link can only
make a candidate wait in the queue, ahead of its check.

Checksum
--------

The checksum ``{B, A}`` of the rule's first 16 bytes is defined with the
descriptor in the interface specification. The filter computes it over
payload bytes ``b[0..15]`` at alignment 0 and slides it one byte at a time,
with ``A' = A - b[0] + b[16]`` and ``B' = B - 16 * b[0] + A'`` (modulo
256). Four alignments then cost little more than one. For the bytes 0x01 to
0x10 followed by 0x11, the checksum moves from 0x3088 at alignment 0 to
0xB898 at alignment 1.

Compare
-------

Beat 0 of the compare is the filter window itself, five words with their
parity, and no bank is read twice for the same bytes. A later beat needs
bytes at four alignments, which lie in five words. The gather keeps the
last word of the previous beat and reads four new ones.

The comparator has ``4 x COMPARE_LANES`` byte comparators at fixed shifts
of 0 to 3 bytes and compares all alignments that passed the checksum in the
same beats. A rule takes ``ceil(length / COMPARE_LANES)`` beats however
many alignments survive, and the last beat is masked by length. The lowest
alignment that matched in all beats is reported. Candidates dropped earlier
still pass the comparator stage as empty slots, which keeps the order
without a reorder buffer. A match cannot use bytes past TLAST, because
steps 3 and 6 of the filter hold each alignment to
``4*off + a + len <= packet length``.

Bank arbiter
------------

A bank grants one word a cycle. The write always wins and does not wait,
because beats alternate between the two bank halves and a bank is written
at most every other cycle. The compare gather comes next, which lets
candidates already past the filter finish first, and the filter gather
last. Grants are per bank, and a gather can finish over several cycles.

The arbiter grants in the cycle a request arrives, and its registered
address, enable and write data must reach the farthest bank in the next
cycle. This path and the read buses that converge on the aligners decide
where the banks go. A stage cannot be added here. The 28-cycle latency
bound comes from how long the upstream parser holds a packet, and the
gather lies on that path.

Throughput
==========

At 100 Gb/s and 1.125 GHz the stream carries 88.9 bits a cycle. A beat
arrives in 69.4% of the cycles, and ingress writes 2.78 words a cycle,
0.347 in each bank. The target load adds one 32-byte-rule candidate in four
cycles. Such a candidate reads five filter words and four compare words, 9
words in four cycles or 2.25 words a cycle.

=======================================  ========================  =========
Load                                     Words a cycle             Bank busy
=======================================  ========================  =========
ingress at line rate                     2.78                      34.7%
candidates, spread evenly                2.25                      28.1%
both, average                            5.03 of 8                 63%
both, all windows starting in one bank   0.347 + 0.5 in that bank  85%
=======================================  ========================  =========

The average is not the bound. Nine consecutive words touch their first bank
twice (words ``off`` and ``off + 8``). If all windows start in the same
bank, that bank serves two reads in four cycles on top of its writes and is
85% busy. The remaining 15%, with the 32 queue entries, absorbs bursts.
This depends on reusing the filter words as beat 0. Reading them again
would put a bank at three reads per candidate, over 100%.

At 16 lanes a 32-byte rule takes two compare beats. At 8 lanes it takes
four, which at one candidate in four cycles would fill the comparator with
no room for a gather that waits on a bank. We therefore expect one
candidate in five cycles at 8 lanes, which the requirements accept.

The targets are 100 Gb/s of payload, 250 candidates per 1,000 cycles and no
back-pressure on the candidate link. The spec-rate phase of the workload
run measures them (``FIGURE payload_gbps``,
``FIGURE candidates_per_kcycle`` and ``FIGURE backpressure_cycles``).

Latency
=======

A candidate with a 32-byte rule must get its result within 28 cycles
without contention. Latency counts from the later of the candidate's
acceptance and the write of the last word that its window needs. We budget
about 18 cycles:

==================================  ======
Stage                               Cycles
==================================  ======
intake and bypass                   2
packet lookup and descriptor read   2
filter gather                       4
checksum and select                 2
compare gather for the second beat  3
compare and merge                   3
result                              2
total                               18
==================================  ======

The 10 cycles left against the bound are for stages that may need a second
register after placement. The latency run measures the figure
(``FIGURE idle_latency_cycles``).

Floorplan
=========

The die is a rectangle 1.6 times as tall as it is wide, sized for 52%
utilization at the floorplan. Our first estimate of its contents:

=========================================  ===============
Item                                       Area
=========================================  ===============
13 ``fakeram7_256x34`` at 8.93 x 42.0 um   4,876 um²
1 ``fakeregfile_32x46`` at 6.08 x 16.8 um  102 um²
50,000 cells at about 0.09 um² each        4,500 um²
total                                      about 9,500 um²
=========================================  ===============

At 52% that needs about 18,300 um² of core. With the height 1.6 times the
width, the width is the square root of 18,300 / 1.6, about 107 um, and the
height about 171 um. These are estimates. The outline is fixed at RTL
freeze, once synthesis has counted the cells, and not before.

Macros sit in a north strip and a south strip, with the logic in the band
between them, and data flows west to east through the band. A
``fakeram7_256x34`` is 42 um tall, and the two strips take 84 um of the
height, leaving a band of about 87 um less the halos.

=====  =======================================================================
Strip  Macros, west to east
=====  =======================================================================
north  ``u_payload_bank[0..3]``, ``u_rule_desc``, ``u_rule_content[0..1]``
south  ``u_payload_bank[4..7]``, ``u_cand_queue``, a gap for the register and
       scan pins, ``u_rule_content[2..3]``
=====  =======================================================================

The payload banks take the west halves of both strips. The arbiter and both
aligners sit mid-band between them, where the 34-bit read buses converge.
The content macros take the east ends beside the comparator, which keeps
the 136-bit content bus short. The queue sits near the candidate pins.
Macro pins are on one vertical edge, and neighbours are mirrored in pairs
to face a common pin channel.

=====  ========================================================  =====
Edge   Pins                                                      Count
=====  ========================================================  =====
west   payload, candidates, ``clk``, ``rst_n``                   231
east   results                                                   34
south  register port, ``reg_clk``, ``reg_rst_n``, scan and test  99
north  none
=====  ========================================================  =====

At a pitch of 0.288 um (six M4 tracks) the 231 west pins take about 67 um
of the 87 um band. The order of the pins is given in the integration notes.

Power grid and routing
======================

Signals route on M1 to M7, and M8 and M9 carry power only. One M7 track in
three is kept free of our wires, power included, for the top's buses. These
are every third track of the kit's vertical 64 nm M7 grid, starting with
the first, and the integration notes give their positions. The grid script
and the router read one list of them. The tracks carry route blockages, an
M7 power strap is a minimum-width wire on an unreserved track, and V6 and
V7 vias land only on such straps. All three rules are needed. A wider M7
strap, with its spacing, covers five tracks and always hits a reserved one,
and route blockages stop only the signal router.

The grid has M1 rails, M2 and M3 where the kit needs them, M5 and M6 straps
sized for IR, and an M8 and M9 mesh. Macro power pins are on M4 and are
strapped over each macro.

The package bumps are the only feed points. They alternate between VDD and
VSS on a 50 um array, and bumps of one net are 70.7 um apart. We take each
bump as a 16 um square pad clipped to the die and fed through the M9 wires
of its net under the pad, as stated for the package in the integration
notes. M9 runs vertically, and the narrowest pads are the 8 um wide halves
on the west edge. The VDD straps and the VSS straps must therefore each
repeat at 8 um or less, interleaved, with one of each within the first 8
um, and then each pad covers wires of its net.

IR drop
=======

Static IR drop must stay within 3% per rail at 1.25 times peak-workload
power. Static drop scales linearly with current, and we hold the drop at
the peak workload's power to 3% / 1.25 = 2.4%.

Peak power is line-rate ingress with both gathers and the comparator busy
in all cycles on random data. At 16 lanes that is a 32-byte candidate in
two cycles, which reads 4.5 words a cycle on top of the 2.78 written. At
7.3 of the 8 bank words a cycle, the load can really occur. Each
``fakeram7_256x34`` adds 1.5 mW and the queue macro 1.0 mW, all active in
each cycle, 20.5 mW of macro power in total. The saturated phase of the
workload run gives the activity for the power and IR checks between
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``. Cell power comes from
that run and is not estimated here.

The north strip carries 10.5 mW of macros. At the first estimate of the
outline only one VDD bump, at (50, 150), lies under it. An IR run on the
database right after the grid is built, with the macro figures and an
estimated cell power, is therefore a gate for the floorplan. If one bump
has to carry a whole strip, the macros are moved before placement.

Test
====

All flops except those of the reset synchronizers are on eight scan chains,
``scan_in[i]`` to ``scan_out[i]``. A chain does not mix clock domains
without a lockup latch and does not end on the first stage of a
synchronizer. Scan flops are swapped in after the floorplan and the chains
are stitched by location after the first global placement. In the RTL
``scan_out`` is tied to zero.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. The pipeline gates register
groups with a common enable, such as the packet table entries, the result
queue entries and the counters.

One BIST controller on ``clk`` runs March C- on all 14 macros in parallel.
Software starts and reads it through the register port. BIST is entered
like a core reset. Traffic stops, the engine drains, and only then does
BIST take the macros. March C- leaves all words zero, and the rules must be
reloaded afterwards. BIST is also run on the final netlist.

Sizing parameter
================

``COMPARE_LANES`` sets the number of rule bytes compared per beat at each
of the four shifts. It is 8 or 16, and 16 is the default.

============================  ==================  ==================
``COMPARE_LANES``             16                  8
============================  ==================  ==================
byte comparators              64                  32
beats for a 32-byte rule      2                   4
beats for a 64-byte rule      4                   8
sustained 32-byte candidates  one in four cycles  one in five cycles
============================  ==================  ==================

Compare lanes move the size more than anything else. Synthesis counts cells
at 16 first, and the parameter is set to the value that comes nearest the
planned 50,000 cells.

Limits checked by the project
=============================

The sign-off command does not measure these targets, and short scripts of
the project check them: SLVT at most 32% of cells, the outline's aspect
ratio and starting utilization, pin sides, macro orientation and keep-outs,
the free M7 tracks, the scan chains by a shift simulation, unknown control
outputs after reset in a four-state simulation, and the IR map at 1.25
times peak power.
