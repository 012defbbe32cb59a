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

The block is one flat level, ``kalemie_sce``, in the ASAP7 PDK, with 14
SRAM macros. The plan first estimated 50,000 placed cells. The first
synthesis at the largest lane setting gave about 35,000, and the planned
size was corrected to that count (see the sizing parameter below). That is
small enough to place, route and sign off flat, and there are no hardened
partitions. What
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
held at 0. In ``shift`` both are held at 1, and both clock ports carry the
tester's 10 ns (100 MHz) clock in phase and are timed as one clock.
BIST is not a timed mode. It runs on ``clk`` in ``func``.

The clock trees are built for a maximum skew of 20 ps, with the wires
estimated as M5, where the tree is routed. Releases 1.0 and 1.1 and the
1.2 GHz grade build them from ``BUFx12_ASAP7_75t_SL`` alone. Release 1.2
lets the tree builder size each buffer by its load, from
``BUFx4f_ASAP7_75t_SL`` to ``BUFx12_ASAP7_75t_SL`` (see Power and clock
gating). The SRAM clock pins are taken off the clock nets before the tree is
built, because left on them the macros get a subtree of their own that is
poorly balanced against the flops. Afterwards each macro hangs on a
``BUFx12_ASAP7_75t_SL`` of its own, fed from the same net as the leaf
buffer nearest its clock pin, and is clocked near the latency of that
buffer's flops. A leaf buffer is one that drives flops. A buffer
that drives only clock gates does not count, because a macro hung there is
clocked ahead of every gated flop. Each clock gate drives a subtree of its
own, and there is no clock mux. Release 2.0 leaves the SRAM clock pins on
the clock nets, and the tree builder balances them with the registers (see
Release 2.0).

The skew of a clock is the spread of its rising edge over all its register
and SRAM clock pins, measured on the finished layout at one corner without
the OCV derates. It must stay within 30 ps at SS, TT and FF in both modes.
The tree is built for 20 ps on estimated wires, and 30 ps leaves 10 ps for
what routing and the later repairs add. A clock within 30 ps also keeps
every register within 30 ps of the mean arrival, which sign-off asks of the
registers on port paths in an ASAP7 block, so no port register can miss it
wherever the tree puts it.

The clock transition limit is 70 ps at SS, at every pin of both trees: the
clock ports, buffers and clock gates, and the register and SRAM clock pins.
It is the constraints' ``set_max_transition -clock_path``, which applies at
every corner and binds at SS, where edges are slowest. We derive it from
the sign-off limit of 60 ps at register clock pins at TT. The Liberty tables
of ``BUFx12_ASAP7_75t_SL`` give 1.41 times the TT transition at SS. On the
routed trees the ratio is 1.23 to 1.44 at register clock pins, and as low
as 1.13 on long upper nets, where the wire's own RC, the same at every
corner, takes a larger share. That limit applies at register clock pins, so we
take 1.2, and a register clock pin at 70 ps at SS is at most 58 ps at TT.
The limit lies well inside the Liberty tables, which cover clock edges of 5
to 320 ps for the flops and clock gates and 9 to 227 ps for the SRAMs, so
no clock pin is timed by extrapolation. The leaves aim at 37.5 ps, the
default target slew that the tree builder derives from the libraries. This
leaves room under the limit for the levels above them and for the wires to
the SRAM buffers. Release 1.2 aims its leaves at 45 ps, which still leaves
25 ps of that room.

Each clock has an active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register side. Both are asynchronous at the pin and
pass through a ``reset_sync`` of four flops. The first two have an
asynchronous reset and the last two are plain flops, which makes both edges
of the domain reset synchronous. We need that because no ASAP7 scan flop
has an asynchronous reset. All other flops that need a reset use a
synchronous one, and a reset edge at an arbitrary phase could corrupt a
rule memory write. In ``test_mode`` the synchronizer is bypassed and the
pin drives the domain reset. Datapath registers carry no reset. A
synchronous clear acts one edge after the domain enters reset, so every
handshake output of a port (``s_axis_tready``, ``cand_ready``,
``res_valid`` and ``reg_ack``) is also ANDed with its domain's reset and is
low from the first cycle of the reset.

A core reset clears the candidate queue, the pipeline, the result queue,
the packet table, the write pointer, the counters, BIST state, error
injection and the drain fence. It does not touch the macros, and loaded
rules survive it. A register-side reset clears the register port and
``SCRATCH``. Minimum reset lengths and the port behaviour around a reset
are given in the interface specification.

Speed grades
============

Two speed grades are built from the RTL of release 1.1. The 1.125 GHz block
is release 1.1 itself. The 1.2 GHz grade runs ``clk`` at 833.3 ps and is
laid out afresh by the same scripts with ``GRADE=1200``, in the same outline
and with the same pins, grid, bumps and reserved M7 tracks, so that the chip
can take either grade in the same slot. Its spare groups and revision tie
pairs are placed with the rest of its cells rather than by ECO.

Every other limit holds for both grades. The port budgets stay in ps (400,
440, 350 and 2,000), because they stand for the top's wires, which are no
faster at the faster clock. The whole 55.6 ps of the shorter period therefore
comes out of the paths behind the ports. ``res_ready``, for example, leaves
393.3 ps of the period inside the block, against 448.9 ps at 1.125 GHz,
before uncertainty and setup. The crossings and asynchronous
inputs are bounded by one core period of the grade. ``reg_clk``, the
tester's clock, the uncertainties, the clock skew bound and the clock
transition limit are unchanged. Peak power rises with the clock, and the
grade's IR limit applies at its own peak.

The first layout of the grade is stepping A0. Stepping A1 is the same
layout with one change in metal, so that software can read the grade from
``REVISION``, whose bits 23:16 read 1 on it (see Metal-only changes). A1
replaces A0 for new chips, and its timing, power and pins are those of A0
within the few picoseconds and microwatts of two spare gates on a
``reg_clk`` path.

Power and clock gating
======================

At the peak workload release 1.1 draws 38.51 mW, of which the macros take
20.90 mW (20.5 mW of the specification's figures and 0.40 mW on the wires
that they drive). The logic's 17.60 mW is mostly clock. In run p01 the
register clock pins took 7.68 mW and the clock tree 4.51 mW, while the
registers' data took only 0.68 mW and the combinational logic 3.51 mW. Most
registers take every clock edge and change in a few cycles out of a
hundred, and the tree's ``BUFx12`` leaves drive about 13 registers each.

Release 1.2 keeps the function, the ports and the layout's frame of
release 1.1 and cuts that clock power in two ways. Registers that load
rarely get a clock gate of their own, and the clock tree sizes its buffers
by load. A gate's enable is exactly the load condition that its registers
had before, so the gated register loads in the same cycles as the old
enabled flop. Every gate goes through the ``clock_gate`` wrapper with its
test enable on ``scan_en``, so every gated register shifts in scan.

============================  ==========  =====  ==========================  ===========
Gated group                   Registers   Gates  Enable                      Open at
                                                                             peak (p04)
============================  ==========  =====  ==========================  ===========
packet table entries          64 x 47     128    insert, or insert or close  below 0.1%
                                                 of that entry
result queue slots            16 x 29     32     take, or status of that     1.4%
                                                 slot
**release 1.2 only**
comparator FIFO entries       4 x 448     16     push to that entry          5.6 to 12.7%
filter check FIFO entries     4 x 20      4      push to that entry          5.6%
event counters                9 x 32      9      core reset or the           0 to 22.4%
                                                 counter's event
bank read registers           8 x 34      8      the bank returns a word     27 to 29%
gather words                  9 x 34      9      that word's bank returns    22 to 28%
                                                 it
comparator candidate slots    4 x 40      4      intake into that slot       5.6%
============================  ==========  =====  ==========================  ===========

The counters' gates are open while the core reset is asserted, so the
counters still clear in reset. In release 1.2, 6,370 of the 9,179
functional registers sit behind 210 gates. The bank write data, the
filter's front buffer, the checksum stages and the ingress beat stay on the
free clock. The write data's enable is the bank arbiter's grant in the same
cycle, on the path to the far banks. The front buffer's entries are also
rewritten by packet notices and lap ticks. The checksum stages load in each
cycle of a window, and the ingress beat changes every other cycle. The four
gates of the pass FIFO hold only four registers each and save no power,
but the FIFO module gates every entry alike.

With the gates in place, a tree of ``BUFx12`` buffers alone put a buffer of
that size on every branch to a gate. Sizing by load gave 969 buffers, 547
of them ``BUFx4f``, against 837 ``BUFx12``, and cut the tree's power from
3.76 to 2.97 mW (run p03). On release 1.1's logic alone the same change
saved nothing. Release 1.2 draws 33.52 mW at the peak workload (run p04),
12.59 mW of it in the logic, 72% of release 1.1's share, against a bar of
36.75 mW. Its tree has 1,012 buffers, 665 of them ``BUFx4f``.
The power at peak of each release and grade, and which to take, are in the
integration notes.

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
``comparator``    reads one content row per 16 rule bytes, compares at all
                  four byte shifts, masks the last beat, checks parity and
                  picks the lowest alignment that matched throughout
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
1,024 from banks 4, 5, 6, 7 and 0, and the compare gather reads words
1,025 to 1,028 from banks 1, 2, 3 and 4 right behind it, together with
content rows 20 and 21. The filter tests the 16 bytes at packet bytes 80,
81, 82 and 83 against the descriptor, and at 16 lanes the comparator
finishes the rule in two beats. If no alignment passes, the words are
still read and the result is "dropped by the checksum". Bank 4 is read
twice, which is the most a 32-byte rule can cost one bank.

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

Macro enables
-------------

Every enabled cycle of a macro costs power, and the power and IR sign-off
counts it, even when nothing uses the data read. A macro is therefore
enabled only for an access that the design must make, and its enables are
low in every other cycle. An SRAM read asserts ``ce``, and a write asserts
``ce`` and ``we``. The queue macro has ``wen`` and ``ren``. Cycles below are
clock edges at the macro pins, counted from the edge that accepts a
transfer.

========================  ===========  ============================================
Macro                     Access       Made for
========================  ===========  ============================================
``u_payload_bank[0..7]``  write        each accepted beat, at the second edge after
                                       its acceptance. Beat ``n`` since the last
                                       core reset is written to banks 0-3 if ``n``
                                       is even and 4-7 if it is odd, at row
                                       ``(n / 2) mod 256``.
``u_payload_bank[0..7]``  read         each word of the window of a candidate that
                                       passed its window check, once. These are
                                       words ``off`` to ``off + floor((len + 2) / 4)``
                                       of the packet, less any at or past word
                                       ``ceil(L / 4)`` of a closed packet.
``u_rule_desc``           read         each accepted candidate, in acceptance order,
                                       at its rule ID and before its result, and
                                       each register read of ``RULE_DESC``
``u_rule_desc``           write        each register write of ``RULE_DESC``
``u_rule_content[0..3]``  read         each content row of the rule of a candidate
                                       that passed its window check, rows ``row``
                                       to ``row + ceil(len / 16) - 1``, once, with
                                       all four macros enabled at the same row
``u_rule_content[m]``     read, write  each register access to ``RULE_CONTENT``
                                       whose address bits ``[1:0]`` are ``m``, with
                                       that macro alone enabled
``u_cand_queue``          write        each accepted candidate, at the edge after
                                       its acceptance, unless no entry waits in the
                                       macro. The candidate may then go straight to
                                       the head buffer instead.
``u_cand_queue``          read         each written entry, once and oldest first,
                                       after the edge that wrote it and before the
                                       candidate's result
========================  ===========  ============================================

A candidate that the checksum drops has made all of its reads too, since
the comparator issues them before the checksums are known. For example, a
32-byte candidate at word offset 20 of a long packet that passes its window
check enables the banks nine times (bank 4 twice), the descriptor once and
all four content macros in two cycles.

While BIST holds the macros, March C- takes them for 2,560 cycles. In each
of these cycles all 13 SRAMs are enabled at the same address, with ``we``
in the writes. Every address sees ten operations, a write followed by four
pairs of a read and a write and a last read. The queue macro makes the same
operation at addresses 0 to 31 (0 to 63 in release 3.0) and is idle while
the SRAMs test the others.

A core reset drops every access in flight. From the second cycle of the
reset until the core leaves it, every enable is low. A register access cut
by a reset may be made once more afterwards, as the interface
specification allows. The testbench checks all of these rules at the pins
of the macro models in every run.

Pipeline rules
==============

Ring and write pointer
----------------------

Beat ``n`` of the ring is written as words ``4n`` to ``4n+3``. Even beats
land in banks 0-3 and odd beats in banks 4-7. Bytes past TKEEP in the last
beat of a packet are written as zero. The ring holds 2,048 words, one lap.
The write pointer and all packet starts are 16-bit extended word counts
(``PTR_W``), and an old position cannot alias a new one. A packet start
stays in the table for at most the longest packet (8,192 words) and two
laps after its end, 12,288 words behind the write pointer, well inside the
65,536 that 16 bits count.

Packet table
------------

An entry is created on a packet's first beat (tag, start word, open) and
closed on its TLAST beat, which adds the length in bytes. The table update
and the ring write of a beat become visible to the filter in the same
cycle. A lookup compares all 16 tag bits. An insert drops any older entry
with the same tag one cycle later and hides it from lookups meanwhile. A
lookup therefore hits at most one entry, the newest. When a 65th packet
starts, the oldest entry is dropped. Closed entries age at every lap of the
write pointer and expire at the second, which is one to two laps after
their end. An open packet never expires, however long it grows.

After a core reset, and after BIST, the first packet received is head-lost
up to and including its TLAST beat, because its first beats may have been
cut off. It is written to the ring but never entered in the table, so its
candidates find no packet.

Filter
------

The filter serves the queue head in order, in these steps:

1. Look up the packet and read the descriptor, both in the cycle the
   candidate leaves the queue. A missing packet gives "window not in the
   buffer". A length outside 16 to 64 bytes, or a rule that runs past
   content row 255, gives "invalid rule".
2. Hold the candidate until its packet has written all words up to
   ``off + floor((len + 2) / 4)``, which is the last word alignment 3
   needs, or until the packet closes. Candidates behind it wait. If the
   packet closed short and alignment 0 does not fit
   (``4*off + len > packet length``), the status is "window not in the
   buffer". Otherwise the candidate goes on, and alignments that do not
   fit are removed after the checksums. A candidate whose status is
   already known from step 1, or from a parity error in its queue entry
   or descriptor, does not wait.
3. Take a slot in the 16-entry result queue and check the window, both as
   the candidate leaves the hold of step 2. From here on nothing waits on
   ``res_ready``. The window is lost if its oldest word (``start + off``)
   lies more than 1,920 words behind the write pointer, which is one lap
   less a 128-word margin.
4. Start the filter gather of five words (fewer if the packet ends) and
   hand the candidate to the comparator, which starts the rest of its
   reads at once.
5. Compute the checksum at each alignment and keep the alignments that
   match the descriptor's checksum and fit. If none is kept, the status is
   "dropped by the checksum".

A candidate that ends in steps 1 to 3 has its status written straight into
its result slot and never enters the comparator. Where several reasons
apply, the status precedence of the interface specification decides. The
hold in step 2 lets a candidate arrive with, or even before, the beats that
hold its window.

The 128-word margin in step 3 is 32 cycles of ingress at one beat a cycle.
Without contention a 32-byte rule needs about 9 cycles from the check to
its last compare grant, and the margin covers that several times over.
Note that the age used for the check is one cycle old. The check can
therefore be late by at most one beat (four words), which the margin also
absorbs. Contention can stretch the gathers, and each gather checks again
at its last grant. A window whose first word lies more than 2,048 words
behind the write pointer by then also gives "window not in the buffer".

Because the result slot is taken at the check, a stalled result link can
only make a candidate wait ahead of its check. The age there is a 16-bit
difference, which a long enough stall could wrap. The filter therefore
counts the lap boundaries that the write pointer crosses while each
candidate waits, in a three-bit count that stops at seven, and reports the
window lost once the count reaches seven. The count starts three cycles
after the lookup and skips a crossing in the cycle in which the candidate
enters the hold of step 2, so seven counts take just over six to just over
eight laps of payload. By then the window of any legal packet has been
overwritten, and before then the age cannot wrap.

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

The compare works in chunks of 16 rule bytes. Chunk 0 is the filter
window itself, five words with their parity, and no bank is read twice for
the same bytes. A later chunk needs bytes at four alignments, which lie in
five words. The compare gather keeps the last word of the previous chunk
and reads four new ones, and each chunk reads one content row. The
comparator issues all of these reads as soon as the candidate has passed
the window check, ahead of its checksums. A candidate that the checksum
drops has read its words too.

The comparator has ``4 x COMPARE_LANES`` byte comparators at fixed shifts
of 0 to 3 bytes and compares all four alignments in the same beats. At 16
lanes a chunk takes one beat. At 8 lanes it takes two, and the second is
skipped when the rule ends in the first. A rule therefore takes
``ceil(length / COMPARE_LANES)`` beats however many alignments survive,
and the last beat is masked by length. At the end the checksum pass mask
is joined in, and the lowest alignment that passed and matched in all
beats is reported. A match cannot use bytes past TLAST, because steps 2
and 5 of the filter hold each alignment to
``4*off + a + len <= packet length``.

The comparator writes its status into the candidate's result slot, and
slots leave in the order in which they were taken. Candidates that ended
at the filter are already in their slots. The order is kept without a
reorder buffer and without passing them through the comparator.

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
85% busy. The remaining 15%, with the 32 queue entries (64 in release 3.0),
absorbs bursts.
This depends on reusing the filter words as chunk 0. Reading them again
would put a bank at three reads per candidate, over 100%. The table counts
all nine words for every candidate, because candidates that the checksum
drops read them too.

Two reads per bank hold for every window of up to 16 words, which covers
rules of up to 61 bytes. A rule of 62 to 64 bytes needs 17 words at
alignment 3, and one bank is then read three times. Eight banks cannot
avoid this, and the throughput target is stated for 32-byte rules.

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
height about 171 um. These are estimates. The outline was fixed at RTL
freeze, once synthesis had counted the cells. The frozen netlist has
5,334 um² of cells and 4,978 um² of macros, which fill 51.96% of a core of
665 rows of 2,047 sites (110.538 x 179.550 um). With a 2.16 um margin the
die is 114.858 x 183.870 um. The floorplan stage stops if a netlist sizes
to another outline.

Macros sit in a north strip and a south strip, with the logic in the band
between them, and data flows west to east through the band. A
``fakeram7_256x34`` is 42 um tall, and the two strips take 84 um of the
height. At the first estimate that leaves a band of about 87 um less the
halos, and at the current outline about 95 um.

=====  =======================================================================
Strip  Macros, west to east
=====  =======================================================================
north  ``u_payload_bank[0..3]``, ``u_rule_desc``, ``u_rule_content[0..1]``
south  ``u_cand_queue``, ``u_payload_bank[4..7]``, a gap for the register and
       scan pins, ``u_rule_content[2..3]``
=====  =======================================================================

The payload banks take the west halves of both strips (in release 2.0 the
west ends, see below). The arbiter and both
aligners sit mid-band between them, where the 34-bit read buses converge.
The content macros take the east ends beside the comparator, which keeps
the 136-bit content bus short. The queue sits at the west end of the south
strip, near the candidate pins. Macro pins are on one vertical edge, and
neighbours are mirrored in pairs to face a common pin channel.

=====  ========================================================  =====
Edge   Pins                                                      Count
=====  ========================================================  =====
west   payload, candidates, ``clk``, ``rst_n``                   231
east   results                                                   34
south  register port, ``reg_clk``, ``reg_rst_n``, scan and test  99
north  none
=====  ========================================================  =====

At a pitch of 0.288 um (six M4 tracks) the 231 west pins take about 67 um
of the band. The order of the pins is given in the integration notes.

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
and route blockages stop only the signal router. The blockages stay in the
final DEF, and the LEF abstract leaves the tracks open.

The grid has M1 and M2 rails, M5 and M6 straps sized for IR (see "Grid
sizing" below), minimum-width M7 straps and an M8 and M9 mesh. The M7
straps come in VDD and VSS pairs on the two free tracks after a reserved
one, every 84 tracks. Macro power pins are on M4 and are strapped over each
macro.

The package bumps are the only feed points. They alternate between VDD and
VSS on a 50 um array, and bumps of one net are 70.7 um apart. We take each
bump as a 16 um square pad clipped to the die and fed through the M9 wires
of its net under the pad, as stated for the package in the integration
notes. M9 runs vertically, and the narrowest pads are the 8 um wide halves
on the west edge. The VDD straps and the VSS straps must therefore each
repeat at 8 um or less, interleaved, with one of each within the first 8
um, and then each pad covers wires of its net. As built, the M8 and M9
straps are 0.48 um wide and each net repeats every 1.08 um. A full pad
covers about 15 straps of its own net.

The block's VDD and VSS pins are exactly the M9 shapes under the bump
pads. The sign-off IR check therefore feeds each net from the pads and
from nowhere else.

IR drop
=======

Static IR drop must stay within 3% per rail at 1.25 times peak-workload
power. Static drop scales linearly with current, and we hold the drop at
the peak workload's power to 3% / 1.25 = 2.4%. The drop is solved at the
typical 0.7 V supply, so the budget is 21.0 mV per rail at 1.25 times peak
power and 16.8 mV at peak.

Peak power is line-rate ingress with both gathers and the comparator busy
in all cycles on random data. At 16 lanes that is a 32-byte candidate in
two cycles, which reads 4.5 words a cycle on top of the 2.78 written. At
7.3 of the 8 bank words a cycle, the load can really occur. Each
``fakeram7_256x34`` adds 1.5 mW and the queue macro 1.0 mW, all active in
each cycle, 20.5 mW of macro power in total (release 3.0 books 3.2 mW for
its larger queue macro, see Release 3.0). The saturated phase of the
workload run gives the activity for the power and IR checks between
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``. Cell power comes from
that run and is not estimated here.

Macro power in the checks
-------------------------

The macro figures must enter each check exactly once. The sign-off power
check adds ``power.macro_mw`` of the limits to the power that the macro's
typical Liberty view gives, and the ir check draws that sum from the grid
at each macro. The kit's views give a 256x34 1.345 pJ on each clock edge
and 0.129 mW of leakage, about 3.2 mW at 1.125 GHz, and the queue macro
the same clock energy on each of its two clocks, about 6.2 mW. Sign-off
therefore reads copies of the typical views with their power tables and
leakage set to zero (``make macro-libs``), and the macros draw the 20.5 mW
given above. Sign-off also books the switching power of the wires that a
macro drives to the macro, 0.4 mW in all at peak.

=============================================  ==============================================
Check                                          Macro power used
=============================================  ==============================================
sign-off power                                 ``power.macro_mw`` for each macro, on a typical
                                               view without power
sign-off ir                                    the power check's figure for each macro
IR map (``make check-ir``, ``make ir-map``)    the ir check's voltages, scaled by 1.25
drop by layer (``make ir-layers``)             the power check's table of instances, with
                                               ``power.macro_mw`` added for each macro
=============================================  ==============================================

Before run r07 the kit's power and the specification's figure were added,
and the macros drew 68.3 mW of the block's 87.1 mW in run s04. The
sign-off figures since then are in the README.

Grid sizing
-----------

The drop at a cell's supply pin adds up along the way from the bumps. The
M8 and M9 mesh spreads each bump's current over the die, M7 and M6 carry it
down, M5 and the via stacks from M2 to M5 bring it to the rows, and the M1
and M2 rails feed the cells between the stacks. We give each group of
layers a share of the 21.0 mV at 1.25 times peak power and size it to stay
inside that share.

The drop of a strap layer grows with its pitch over its width, because each
strap carries the current of one pitch. The drop of a rail grows with the
square of the distance between the stacks that feed it, because its load
is spread along it. The measured drop of each group then gives the least
size that its share allows. ``make ir-layers`` measures it (run r05 on
commit 7ed3df3, with the power of r07). It solves each rail with the kit's
resistances and changes one layer's resistance at a time. A layer's share
of the drop is R dV/dR at the rail's worst pin, and these shares add up to
the whole drop within 1%. The table gives shares and drops in mV at 1.25
times peak power, the measured ones for VDD and for VSS.

==============  ==========================  =====  ===========  =============================
Layers          As built                    Share  Measured     Least size for the share
==============  ==========================  =====  ===========  =============================
M8, V8, M9      0.48 um every 1.08 um       8.4    4.1 / 3.4    22% of each layer for each net,
                                                                against 44% as built
M7, V6, V7      0.032 um every 84 tracks    2.1    0.80 / 0.88  every 198 tracks (12.7 um)
M6, V5          0.288 um every 5.4 um       2.1    0.45 / 0.46  0.064 um every 5.4 um
M5, V2 to V4    0.12 um every 5.4 um        4.2    1.76 / 1.88  every 12 um
M1, V1, M2      0.018 um rails on each row  4.2    2.43 / 2.68  stacks at most 6.8 um apart
total                                       21.0   9.5 / 9.3
==============  ==========================  =====  ===========  =============================

The rails come closest to their share. Their width is the kit's, and the
M2 rails are needed, because M1 alone has 2.5 times the resistance of both,
which would take the rails to about 6.7 mV. They also set the M5 pitch,
since a stack from M2 to M5 stands under every M5 strap. At 5.4 um (20
rows) the rails use 64% of their share, and at 6.8 um they would use all of
it. The M5 width is set by the stack's top cuts rather than by its sheet
resistance, and M5 itself drops less than 0.3 mV.

The largest drop in one layer is in M8 (1.7 mV at peak, 22% of the drop),
then M9. The worst pins of both rails lie near the north edge, above the
last row of bumps at y = 150 um, and their current crosses up to 57 um of
the mesh. The worst VDD pin is at (97.8, 181.2) um and the worst VSS pin
at (42.7, 181.4) um. The M8 and M9 pitch follows from the pad rule above,
not from IR, and the mesh uses half of its share. Of the via layers, V3 drops the most (0.53 mV at peak, 7%). Each
stack has three V2 cuts, two V3 cuts and two V4 cuts, and a V2 or V3 cut
has 17.2 ohm against 11.8 ohm for V4.

M6 and M7 are far denser than their shares need. M6 takes 11% of its layer
for both nets, and the M7 straps take 2 of every 84 tracks. A leaner M6 or
M7 would return tracks to the router, but routing finishes without
violations and with little signal wire on M6 and M7 (27,400 and 30,000 um
in s04), so the grid stays as built. If routing runs short, M6 can narrow
to about 0.064 um, or the M7 straps can spread to every 198 tracks, inside
their shares. The queue macro's own grid was sized when sign-off counted
7.2 mW for it (run r03) and has room to spare at 1.0 mW.

With this grid the drop at 1.25 times peak power is 9.4 mV on VDD and
9.2 mV on VSS (1.35% and 1.31%, run r07), 45% of the budget. On the
layout of the clock tree change it is 10.7 mV and 9.6 mV (1.53% and 1.37%,
run s07), 51% of the budget.

IR run on the floorplan
-----------------------

The north strip carries 10.5 mW of macros. At the first estimate of the
outline and at the current one, only one VDD bump, at (50, 150), lies
under it. An IR run on the database right after the grid is built, with
the macro figures and an estimated cell power, is therefore a gate for the
floorplan. If one bump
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
groups with a common enable, such as the packet table entries and the
result queue entries. In releases 1.0 and 1.1 the counters are plain
enabled flops. Release 1.2 gates them and four more groups, which Power and
clock gating lists.

One BIST controller on ``clk`` runs March C- on all 14 macros in parallel.
Software starts and reads it through the register port. BIST is entered
like a core reset. Traffic stops, the engine drains, and only then does
BIST take the macros. March C- leaves all words zero, and the rules must be
reloaded afterwards. BIST is also run on the final netlist.

Spare cells
===========

Once the base layers of the chip are fixed, a fix can only rewire gates
that are already there. The layout therefore holds groups of spare cells,
spread over the standard-cell area, so that a metal-only change finds the
gates it needs within a short wire of any point of the logic. Each group
has the cells below, 12 in all, 4.644 um wide in one row and 1.254 um² in
area.

=====================  =====  =============================================
Cell                   Count  Used for
=====================  =====  =============================================
``NAND2x1``            2      any logic function, with the NOR2s
``NOR2x1``             2
``INVx1``              2      polarity, and a 2:1 multiplexer with an AOI22
``AOI22x1``            1      multiplexers and and-or terms
``OAI22x1``            1
``BUFx2``              1      a heavy net split, or a hold fix
``SDFHx1``             1      a missing register stage, the design's own flop
``TIELOx1``            1      ties every input of the group
``TIEHIx1``            1      for an input that a fix must tie high
=====================  =====  =============================================

The groups stand on a square grid at a pitch of 15.12 um (56 rows), each
kept clear of the macros' halos. A grid point that falls on a macro moves
sideways by up to half a pitch into the pin channel beside it, because the
channels hold the buffers of the macro pins and may need a fix as well.
The 78 groups make 936 cells and 97.8 um², 1.5% of the 6,531 um² of the
other standard cells, taps and fill aside. Half of the standard cells lie
within 7.4 um of Manhattan wire of the nearest group, 95% within 12.8 um
and all within 17.4 um (``make spare-report``, run e03). Such a wire adds a
few picoseconds at SS, which a fix near a path with some slack can afford.
A pitch of 12.96 um gave 108 groups and 2.1% of the area for a largest
distance of 14.6 um, and we kept the coarser grid, because a metal fix uses
a few cells at a time and the rest of the area would never be used.

Every input of a group is tied low by the group's ``TIELOx1``, and every
output is left open. The flop's clock is tied as well, so the spares stay
off the clock tree and off the scan chains, and no spare switches. The
release 1.1 ECO places the groups in the filler gaps of the routed layout
(see RTL freeze). In the same step it puts a tie cell of the other value
beside each of the 16 tie cells of ``REVISION``, so that any bit can be
changed in metal alone. The 1.2 GHz grade places the same groups on the
same grid, and the same tie pairs, in its placement stage, just before the
first legal placement, so the rest of its cells settle around them. Its
groups take 1.50% of the area of its other standard cells, and every cell
lies within 17.3 um of a group (run g03).

Metal-only changes
------------------

A metal fix starts from a change list in ``eco/``, one line for each new
net and each pin that moves to another net, with the reason for the spare
that serves it. The stage ``flow/metal_eco.tcl`` applies the list to the
finished database of the layout before it. Only pins of spare cells and of
the revision ties may move anywhere. A pin of any other cell may only move
onto a net that the list makes, so that no existing net gets a second
driver. The stage then reroutes the nets that changed and nothing else,
and it stops if a cell was added, removed, moved or resized, if a touched
net has other than one driver, or if the router leaves a violation. The
next metal fix is a new list for the same stage.

Stepping A1 of the 1.2 GHz grade is the first such fix. In stepping A0 the
next state of ``reg_rdata[16]`` takes the bit's read data from crossing
data, ``SCRATCH`` and ``ID`` ahead of its hold multiplexer. The list ORs
into it the decode of a local read of ``REVISION``, which already selects
the tie cells of bits 0 to 15, with a NOR2 and an inverter of spare group
23, 5.5 um from the multiplexer. Five nets are rerouted, and no other
(run m02).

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

At 8 lanes a chunk still reads one content row, and its two beats share
it. We expected the lanes to move the size most, but trial syntheses
counted 32,900 cells at 16 lanes and 33,200 at 8 (run r01). Here they
barely move it. We keep 16. It comes nearest the first estimate of 50,000
cells, and at 8 lanes the block would miss the target of 250 candidates
per 1,000 cycles. Nothing was padded to reach the estimate. Instead the
planned size was corrected to the count of the first synthesis at 16
lanes, about 35,000 cells (34,603 in the frozen netlist, which keeps every
register). The specification's limits plan twice that, 70,000 cells, and
sign-off's size check allows up to 1.5 times the plan.

The placed design is larger than the synthesized netlist by the clock
tree, the scan ports' buffers and the timing repair. The table counts the
instances of the final DEF of release 1.0 (run s07) and of release 1.1
(run e03), which adds 37 cells of the ECO and 952 spare cells.

================================  ===========  ===========
Placed instances                  Release 1.0  Release 1.1
================================  ===========  ===========
standard cells, without fill      39,881       40,870
SRAM macros                       14           14
tap cells, counted apart          4,344        4,344
fill cells, not counted           253,391      249,965
================================  ===========  ===========

So 39,895 instances of release 1.0 stand against the first estimate of
50,000.

Limits checked by the project
=============================

The sign-off command does not measure these targets, and short scripts of
the project check them: SLVT at most 32% of cells, the outline's aspect
ratio and starting utilization (at most 52% for a build that keeps the
frozen outline, whose smaller netlist starts lower, and 60% to 60.5% for
releases 2.0, 3.0 and 3.1, of the cell and macro area that the floorplan
stage reads from the netlist), pin sides, macro orientation and keep-outs,
the free M7 tracks, the scan chains by a shift simulation, unknown control
outputs after reset in a four-state simulation, the IR map at 1.25 times
peak power, and the skew and clock transition limits of both clock trees
at each corner and mode.

RTL freeze
==========

The RTL of release 1.0 is frozen at commit 2c073de, the last change to
``rtl/`` before that release. The whole sign-off run s04 and the outline
above rest on it, and coverage stands at 99.7% of lines and 99.5% of
branches over all testbench runs. A later change to the RTL needs a reason
from a report, a review or a failing test, and is made as an ECO on the
frozen database. ``rtl/``, ``model/``, ``tb/`` and the layout stages then
stay as they are, so that the frozen database can always be rebuilt. The
change to the RTL and the tests is a patch in ``eco/``, applied to a copy,
and the layout change is a netlist patch that the ECO stage applies to the
finished database.

Release 1.1
-----------

A review of release 1.0 found that software could not tell which layout of
the block it runs on, because ``ID`` reads the same in every release. It
also found no spare cells in the layout, so no fix could be made in metal
alone, and no ECO stage in the flow. Release 1.1 closes all three as the
first functional ECO on the routed database of release 1.0.

The change adds the read-only ``REVISION`` register at 0x002 in the
register domain, with 0x0101 for release 1.1 (see the interface
specification, register map). Each of its 16 bits is a tie cell of its
own, behind the ``tie_cell`` wrapper, which synthesis and the ECO keep as
a cell. The patch of the RTL adds the wrapper, the register and the read
case. The netlist patch adds the 16 tie cells, an address decode of five
gates and one ``AO21x1`` in front of each of the 16 low ``reg_rdata``
flops. The AO21 takes the old next state of the flop and ORs in the
revision bit when the access is a local read of 0x002. Release 1.0 loads
zero on such a read, so this equals the new RTL, which the equivalence
checks prove against the resynthesized RTL of release 1.1.

The ECO stage starts from the finished database of release 1.0. It removes
the fill, applies the netlist patch, adds the spare cells, and places every
new cell on the free site nearest its connections with all cells of
release 1.0 locked. It then reroutes only the nets whose pins changed,
repairs timing with every other cell and net held, routes, fills the gaps
again, extracts and streams the GDS.

Release 1.2
-----------

Release 1.2 cuts the 1.125 GHz block's power and keeps release 1.1's
function, ports, pin shapes, pin order and outline. Its change to the RTL
and tests is a patch in ``eco/`` on top of release 1.1's sources, as
release 1.1's is on release 1.0's. It adds the clock gates listed under
Power and clock gating and sets ``REVISION`` to 0x0102, and the testbench
only expects the new value. The gates change the netlist in every unit that
they touch, so release 1.2 is not an ECO on the 1.1 database. It is laid
out afresh by the same stages in the frozen outline, with the same macros,
grid, bumps, pins and reserved M7 tracks, and places its spare groups and
revision tie pairs with the rest of its cells. Its sign-off holds the
ports, pin shapes, pin order and outline to release 1.1's final layout.

Release 2.0
-----------

Release 2.0 is release 1.2's logic in a smaller outline, for a chip with
four engines that needs the same function in less area. Its patch on top
of release 1.2's sources only sets ``REVISION`` to 0x0200, and the
testbench only expects the new value. It is laid out afresh by the same
stages with ``RELEASE=2.0``, and the floorplan stage sizes its own outline
for 60% starting utilization instead of keeping the frozen one. The core
is 1,868 sites by 607 rows (100.872 x 163.890 um), rounded down so that
the start is never below 60%. With the 2.16 um margin the die is 105.192
x 168.210 um, 17,694 um², 16% less than the frozen outline's 21,119 um²,
and its height is 1.599 times its width.

The strips keep their 42 um macros, so the whole of the lost height comes
out of the band, which drops from 95.5 to 79.8 um. Release 1.2's layout
showed the pin channels' band ends as the tightest places, and the
arbiter's paths into the banks 460 ps inside the period, so the band's
routing is what binds (run d01). We keep release 1.2's arrangement: the
same strips, macro order and mirroring, and the west and east pins in the
same order at the same pitch, centred on the band. The read pins of every
macro face the band, and mirroring a strip would move the 34-bit read
buses 40 um up the channels in exchange for the clock and address pins.
Three things differ from release 1.2, each from a layout that the survey
judged (runs d02 to d05):

* The descriptor's pins face west, so its back needs only the back gap to
  content 0's back. The 7.56 um that release 1.2 leaves there widen the
  channel of banks 2 and 3 to 15.14 um, since that channel's band end was
  the first compact layout's tightest place.
* Bank 7's pins face the gap of the register and scan pins, and its
  channel leaves 10.49 um of the 18.05 um gap. The 99 south pins go there
  at 0.096 um, two M5 tracks.
* The first global placement keeps out of the last 6 um of each pin
  channel at the band, by soft blockages that are removed once it is done,
  so that the macros' wires can turn into the band there.

The south strip is wider than half the die, so bank 7 reaches 2.5 um past
the die's middle, and the banks lie west of their strip's content macros
rather than in its west half. The grid and bumps are built from the new
outline's lower-left corner, and the twelve bump positions are those of
release 1.2's die. The 78 spare groups stand on a grid of 13.446 um, which
the stage shrinks from 15.12 um until the smaller core holds as many
groups as release 1.2's.

Release 2.0 also leaves the macros' clock pins on the clock nets for the
tree builder, which balances them with the registers. In release 1.2 a
macro's own ``BUFx12`` took a slow edge from 40 um of wire up its pin
channel and clocked it up to 9 ps after the latest register (run d03).

Its sign-off holds the ports and their order on each edge to release 1.2's
final layout, and the die area to at most 17,750 um². The pins keep their
pitch on the west and east edges and move with the band, and the
integration notes give their offsets.

Release 3.0
-----------

Release 3.0 is release 2.0's block with a candidate queue of 64 entries,
for a chip whose prefilter reports the candidates of a packet back to back,
at up to one a cycle. The queue moves from ``fakeregfile_32x46`` (6.08 x
16.8 um) to the kit's ``fakeregfile_64x64`` (8.36 x 28.0 um), which has the
same 1R1W ports. Everything else is release 2.0's. Its patch on top of
release 2.0's sources adds the wrapper ``regfile_64x64_wrap``, with the
macro inside as ``u_macro`` and a clock gate on each of its clocks, sets
``QUEUE_DEPTH`` to 64 with the widths that follow from it, and sets
``REVISION`` to 0x0300. It is laid out afresh with ``RELEASE=3.0``, in an
outline sized by release 2.0's rule. Where the sections above give the
queue's depth, its macro or its wrapper, release 3.0 reads 64 entries,
``fakeregfile_64x64`` and ``regfile_64x64_wrap``.

Queue depth and the ready rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An entry keeps release 2.0's 46-bit format and its three parity bits in
bits 45:0 of a 64-bit word. The write and read indices are 6 bits and the
level, which counts the entries in the macro, is 7 bits. At each edge the
ready register is loaded from the level that the edge leaves, after its
write and its read, and it is high when that level is below
``QUEUE_DEPTH - 1``, 63 in release 3.0 and 31 before. When it falls, the
candidate in the intake register and the one taken in the same cycle can
both still be written, so the level reaches at most ``QUEUE_DEPTH``. It
never exceeds it, and no write lands on an entry that has not been read.

The bypass is unchanged. The candidate in the intake register goes straight
to the two-entry head buffer when the macro holds no entry, no read is in
flight and the buffer has room. Otherwise it is written to the macro at the
same edge, so the next candidate already sees it in the level and cannot
pass it. Entries leave oldest first, and results stay in candidate order.

At the ports this reads as follows. With ``res_ready`` held low from an
idle block and candidates offered on every cycle, ``cand_ready`` stays low
once the macro is full, after the candidates that fill the macro, the head
buffer, the filter, the comparator and the result queue. The interface
specification gives their number in its section Handshakes.
The ``burst`` run measures that number in each release and prints it as
``FIGURE stall_candidates``. It then releases ``res_ready`` at each of four
phases and checks every result.

Bursts
^^^^^^

Candidates offered on consecutive cycles arrive at one a cycle, and the
head leaves the queue at the filter's rate, one candidate every ``T``
cycles. The queue then grows by ``1 - 1/T`` entries a cycle. It holds
``QUEUE_DEPTH - 1`` entries in the macro before ``cand_ready`` falls, and
the intake register, the head buffer and the filter hold four more. From an
idle block with an empty queue, the number of candidates accepted on
consecutive cycles with ``cand_ready`` high throughout is therefore about

    N = (QUEUE_DEPTH + 3) / (1 - 1/T)

At the sizing rate of one candidate in four cycles this is 47 for 32
entries and 89 for 64. The block is not held to that rate, and with the
filter words reused the comparator can take a 32-byte candidate every two
cycles, which would give 134 for 64 entries. The ``burst`` run measures
``T`` as the mean interval between candidates leaving the head while the
burst is being accepted, from the descriptor reads, and prints it as
``FIGURE burst_drain_cycles``, so that each figure can be checked against
the formula. The target for release 3.0 is at least 80 candidates. The run
measures ``T`` = 3.32 cycles and 93 candidates on release 3.0, where the
formula gives 96, and ``T`` = 2.90 and 49 candidates on release 2.0, where
it gives 53 (runs q03 and q04). The head leaves faster once the burst has
ended, so the formula is an estimate.

The ``burst`` run streams 4,096-byte packets at line rate, long enough for
the largest ``N`` at any ``T``. Each burst starts from an idle block
with an empty queue, which the testbench knows from its own count of
results and of the macro's writes and reads rather than from ``STATUS``
bit 3. Once a packet has been written to
its TLAST, the run offers candidates for it on consecutive cycles, each with
a 32-byte rule, at word offsets 0, 4, 8 and so on, and counts the
candidates accepted from the first one until the first cycle in which
``cand_ready`` is low. Every one of them must get its correct result. The
run makes several bursts and prints the smallest count as ``FIGURE
burst_candidates`` and the longest latency seen as ``FIGURE
burst_latency_cycles``, which is reported and not held to a bar.

Longest wait and the window's age
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A deeper queue lets a candidate wait longer before its window check, and
the ring and the packet table move on meanwhile. The last candidate of a
burst leaves the head about ``N (T - 1)`` cycles after it was accepted, 267
cycles at ``N`` = 89 and ``T`` = 4, in which line-rate payload writes 742
words. The window check allows 1,920 words from the window's first word. A
burst candidate of a 4,096-byte packet at word offset ``4k`` starts
``1,024 - 4k`` words behind the write pointer at the packet's TLAST, and at
its check it is at most about 1,410 words behind, so the burst's windows
stay in the ring. The slowest rules, 64 bytes, take four compare beats at
16 lanes and read one bank three times at alignment 3. With the writes
served first we take 8 cycles a candidate as their bound, and a full queue
then waits about 68 x 8 = 544 cycles, 1,512 words of ingress.

A candidate whose window starts ``A`` words behind the write pointer at
acceptance loses its window when ``A`` plus the ingress of its wait exceeds
1,920 words, and it then gets ``ST_NOT_IN_BUFFER``, as in every release. At
the burst's wait this happens for windows already more than about 1,180
words old at acceptance, where 32 entries allow about 1,530. The
prefilter's lag for a guaranteed window is therefore shorter in release 3.0.
The ``burst`` run ends with such a case. Its last candidate's window is
between 1,200 and 1,900 words old at acceptance, so that only the wait takes
it past the check, in a packet that the table still holds. It must get
``ST_NOT_IN_BUFFER`` while the candidates before it match.

The packet table holds the last 64 packets, and a candidate whose packet
has 64 newer packets by the time it reaches the head finds no packet and
also gets ``ST_NOT_IN_BUFFER``. At line rate a packet of ``b`` bytes starts
every ``0.09 b`` cycles, so a wait of ``W`` cycles can lose the packets of
candidates in packets shorter than ``W / 5.76`` bytes. For the burst's 267
cycles that is 46 bytes, and for a full queue of 64-byte rules at 544
cycles it is 94 bytes. Candidates for 64-byte rules in 64- to 94-byte
packets can therefore lose their packets in a full 64-entry queue. With 32
entries the full queue waits about 288 cycles, which reaches only packets
below 50 bytes, and no 64-byte rule fits in those. The ``burst``
run includes a full queue of 64-byte-rule candidates in 80-byte packets and
checks each result against the reference model, which allows
``ST_NOT_IN_BUFFER`` only where 64 newer packets have started before the
result.

Latency
^^^^^^^

The latency bound of 28 cycles applies without contention and is
unchanged, since a candidate of an idle block takes the bypass. Under a
full queue a candidate's latency is its wait plus that figure, about 285
cycles for the last candidate of a 64-entry burst at ``T`` = 4 against
about 160 with 32 entries.

Reset
^^^^^

A core reset clears the write and read indices, the level, the read in
flight and the head buffer's count in one synchronous cycle, as before,
and it leaves the macro's contents alone. Stale words in the macro are
never read, because both indices restart at 0 and a read follows a new
write. The minimum low time of ``rst_n`` stays at 16 ``clk`` cycles, since
the deeper queue adds no state that takes longer to clear. A full queue at
reset loses all of its candidates without a result. The ``resets`` run
asserts ``rst_n`` for 16 cycles with 64 entries in the macro, then offers
at least five candidates on consecutive cycles from the first cycle of
``cand_ready``, so that at least two pass through the macro. Their tags and
rule IDs differ from every stale entry. They must get exactly their own
results in order, ``ST_NOT_IN_BUFFER`` since the table is empty after a
reset, and no stale tag may appear.

BIST
^^^^

March C- takes 2,560 cycles, as before, because the SRAMs' 256 addresses
set its length. The queue macro makes the same operation at addresses 0 to
63 and is idle while the SRAMs test addresses 64 to 255. Every word of the
macro is tested. Word 63, for example, is written or read at cycles 63,
382 and 383, 894 and 895, 1,664 and 1,665, 2,176 and 2,177, and in the last
element.

The macro writes bit ``i`` of ``wdata_in`` when bit ``i`` of ``wmask_in``
is 1, and reads all 64 bits. Of the 64 bits of a word, March C- writes and
checks bits 0 to 45, which hold the entry and its parity. Bits 46 to 63 are
never read by the block, so a fault in them cannot change a result, and
checking them would add 18 comparator bits that serve no function. Their
write data inputs are tied low, the write mask is tied high on all 64 bits,
and their read data outputs are left open. Every write therefore stores
zeros in bits 46 to 63. ``BIST_FAIL`` bit 13 still reports the queue macro.
The ``bist`` run checks that the queue macro is written and read at
addresses 0 to 63 in every element of the test, and that a fault injected
into the queue macro (index 13) is reported there. BIST is also run on the
final netlist.

The kit's model of ``fakeregfile_64x64`` is not used. The project's own
model, in the testbench's models, has the ports of the kit's Liberty and
LEF, applies ``wmask_in`` as above, and returns the old word when a read
and a write of the same entry meet at one edge, as the 32x46 model does.

Parity and error injection
^^^^^^^^^^^^^^^^^^^^^^^^^^

Parity is unchanged, three even parity bits over ``d[15:0]``, ``d[31:16]``
and ``d[42:32]``. It covers the entry's data and not its address, so an
address fault in the macro would pass parity. Such faults are March C-'s
to find. Error injection bit 3 marks the entries written while it is set.
Because a register access has no fixed latency, the ``parity`` run marks
exactly one entry above 31 as follows. It holds ``res_ready`` low until
the macro holds more than 32 entries, stops the candidates, sets bit 3 and
waits for the acknowledge, offers one candidate and checks at the macro's
pins that it is written at address 40, clears bit 3 and waits for the
acknowledge, and then resumes the candidates and releases ``res_ready``.
That candidate alone must get ``ST_PARITY_ERROR``.

Clock gates, macro power and IR
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit's typical view of ``fakeregfile_64x64`` gives 1.345 pJ on each
edge of each of its two clocks, and 0.129 mW of leakage. Left on the free
clock, both clock pins toggle in every cycle, and the view gives 4 x 1.345
pJ x 1.125 GHz + 0.129 mW = 6.18 mW whatever the queue does, which with
the other macros would take the block over its 36.75 mW. The wrapper
therefore clocks each port through a ``clock_gate`` of its own, opened by
that port's enable after the BIST multiplexer, so that a clock pin toggles
only in a cycle in which its port makes an access. The macro samples its
enables at the same edge as before, so the function is unchanged. In shift
the gates are open on ``scan_en``.

A gated clock cycle costs 2.69 pJ on that port's clock. At the peak
workload the comparator is busy in every cycle, so at 16 lanes a 32-byte
candidate leaves the filter every two cycles. Each such candidate is
written to the queue and read from it once, which is at most one access a
cycle. That gives 2.69 pJ x 1.125 GHz = 3.03 mW, and 3.16 mW with the
leakage. The larger of this and the requirements' 1.0 mW is the Liberty
figure, and we book 3.2 mW for ``fakeregfile_64x64`` in the power and IR
checks (``power.macro_mw`` in release 3.0's sign-off configuration). The
workload's saturated phase makes fewer accesses (583 candidates in 2,600
cycles in release 2.0, at most 0.45 accesses a cycle), so the figure is a
bound. Sign-off reads the view with its power tables and leakage set to
zero, as for every macro, and the 13 SRAMs keep their 1.5 mW each. The
macro power at peak is then 22.7 mW, against 20.5 mW in release 2.0.

Outline
^^^^^^^

The floorplan stage sizes the outline as for release 2.0, for 60%
starting utilization of release 3.0's own netlist, 1.6 times as tall as
wide, with the 2.16 um core margin, and rounds down to whole sites and
rows so that the start is never below 60%. The die area must be at most
18,100 um², which allows release 2.0's 17,694 um² plus the new macro's
larger area and the wider pointers, each at 60%. The core comes out only
about 0.7 um wider than release 2.0's, while the queue is 2.28 um wider,
and release 2.0's south strip had 0.02 um to spare besides 0.99 um in the
gap of the south pins. Release 3.0 therefore rearranges the south strip
(see the floorplan run records). The queue's pins face a channel of its own,
and banks 4 to 7 pair up with their pin edges facing each other, as the
north banks do. Bank 7's back then faces the gap of the south pins, which
needs no pin channel and keeps the 99 pins at 0.096 um, and the queue's
channel takes the width that is left.

Sign-off of release 3.0 holds every limit of release 2.0, the ports and
their order on each edge to release 2.0's final layout, the die area to
at most 18,100 um², the burst figure to at least 80 and the power at peak
to at most 36.75 mW. Its locked limits are the block's, with the queue
macro booked at 3.2 mW in ``fakeregfile_64x64`` in place of 1.0 mW in
``fakeregfile_32x46``.

Release 3.1
-----------

Release 3.1 is release 3.0 with a packet table of 128 entries. In release
3.0 a full queue of candidates for 64-byte rules waits about 544 cycles,
and at line rate 64 newer packets of 64 to 94 bytes start in that time
(see Longest wait and the window's age). The oldest queued candidates then
find no packet and get ``ST_NOT_IN_BUFFER``, although their windows are
still in the ring. Release 3.1 removes that loss. Its patch on top of
release 3.0's sources sets ``PACKETS`` to 128 with the widths that follow
from it and sets ``REVISION`` to 0x0301. The ports, the macros, the queue
and every other unit are release 3.0's. It is laid out afresh with
``RELEASE=3.1``, in an outline sized by release 2.0's rule. Where the
sections above give the table's depth, release 3.1 reads 128 entries.

Choice of the fix
^^^^^^^^^^^^^^^^^

We compared two fixes, each synthesized on release 3.0's sources (run
t01):

* A, a table of 128 entries, each behind its two clock gates as in
  release 1.2;
* B, a 64-entry table with ``cand_ready`` held low on table pressure. The
  trial counts the packets that start while a candidate waits in the
  queue macro, with a 7-bit stamp per queue entry, and stops accepting
  candidates while the oldest entry's count plus the level reaches 48.

=======================  ========  =========  =============  =====================
Netlist                  Cells     Registers  Synthesis      Die at 60% (um²)
                                              area (um²)
=======================  ========  =========  =============  =====================
Release 3.0              30,481    9,190      9,935          17,927
A, 128 entries           40,201    12,461     11,565         20,746
A, entries gated         40,688    12,461     11,600         20,806
B, ready on pressure     32,402    9,645      10,206         about 18,400
=======================  ========  =========  =============  =====================

B is smaller, but it cannot keep a queued candidate's packet. Holding
``cand_ready`` low stops new candidates and does nothing for those already
queued, whose wait depends on ``res_ready`` and on the banks. With
``res_ready`` low for 400 cycles at line rate, 69 packets of 64 bytes start
(one every 5.76 cycles) while the windows of the oldest stay in the ring
for about 120 packets, so even one queued candidate loses its packet.
B also changes the ready rule of the interface specification and would
have to be shown to keep the burst of at least 80.

A fits. Release 3.1 is meant for the slot of the frozen outline, so its die
must stay within the 21,119 um² of the locked limits, not within release
3.0's own goal of 18,100 um². The row of A with its entries gated is the
netlist as built, after the first layout showed the need (see Power of the
table), and its power at peak is given there. Its bound is plain
arithmetic on the ring and does not depend on any wait, and the ready rule
does not change. Release 3.1 therefore takes A.

Depth and widths
^^^^^^^^^^^^^^^^

An entry keeps its fields: the valid, aged and replaced flags, and the tag
(16 bits), the start word (14 bits), the closed flag and the length (16
bits) behind its two gates. The insert and open indices, the index that a
lookup returns, the index of a close notice and the index that a candidate
carries in the filter's front buffer and decision stage are 7 bits
(``PACKET_INDEX_W``). The hit vector and the read select
are 128 bits.

Lookup, insert, same-tag drop and aging
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These work as before, at the new depth. A lookup compares the head's tag
with all 128 entries in the cycle that the head is taken and registers the
hit vector. The next cycle reads the hit entry through a 128-way AND-OR.
An insert writes the entry at the insert index, which wraps at 128, so the
129th packet overwrites the entry of the first. That entry is hidden from
lookups in the cycle of the insert. An insert also drops any older entry
with the same tag one cycle later and hides it meanwhile, so a lookup hits
at most one entry, the newest. The entry being written is never the one
dropped, even when it held the same tag before (a tag reused every 128
packets), and an insert clears its entry's aged and replaced flags. A
close notice names the open entry by its 7-bit index, and only a copy that
is still open takes it. Only the newest entry can be open, so the index
that an open copy holds cannot be reused before its close. Closed entries
age at every lap of the write pointer and expire at the second, one to two
laps after their end, as before.

Bound
^^^^^

A packet of 49 bytes or more takes at least four beats, or 16 ring words.
When 128 newer packets of that size have started, 127 of them have been
written whole, so the write pointer is at least 127 x 16 + 4 = 2,036 words
past the end of the older packet. The window check allows 1,920 words from
the window's first word, so any window of the older packet is by then lost
to the ring, whatever the candidate's wait. A candidate in a stream of
such packets therefore never loses its packet from the table while its
window is in the ring.

The margin, in packets, is the table's 128 less the newer packets after
which the ring loses the window. It is smallest for 49- to 64-byte packets.
Taking a window that starts at the packet's first word, the ring loses it
after 120 packets of 64 bytes (16 words each), 96 of 80 bytes (20 words)
and 80 of 94 bytes (24 words), so the margin is 8, 32 and 48 packets. In
time, a full queue of 64-byte-rule candidates waits about 544 cycles, in
which 94 packets of 64 bytes start, 34 fewer than the table holds.

``ST_NOT_IN_BUFFER`` still comes from the table in these cases:

* packets of 48 bytes or less follow the candidate's packet, since 128
  packets of three beats take only 1,536 words of the ring;
* the packet is head-lost, after a core reset or BIST;
* the table is empty after a core reset or BIST;
* the entry has expired, one to two laps after the packet's end, when the
  window is lost to the ring as well.

A tag reused for a newer packet before the candidate's result is outside
the interface specification, and such a candidate's result is not
defined.

Reset and BIST
^^^^^^^^^^^^^^

A core reset clears the valid, aged and replaced flags of all 128 entries
and both indices in one synchronous cycle, as before, so the minimum low time of ``rst_n``
stays at 16 ``clk`` cycles. The end of BIST clears the table in one cycle.
The entries are flops, so March C- does not cover them. They are on the
scan chains like every other flop.

Power of the table
^^^^^^^^^^^^^^^^^^

Without further gating the 64 new entries add 192 flags on the free clock,
128 clock gates whose clock pins toggle in every cycle, the clock tree that
reaches them across the band, and 64 more tag comparators. The first
routed layout of release 3.1 drew 37.80 mW at peak against release 3.0's
35.78 mW, 1.05 mW over the goal (run t02). The table's registers took
0.97 mW, of which the 384 flags took 0.52 mW, and the clock tree grew by
1.00 mW.

Release 3.1 therefore gates every register and gate of the entries. The
flags of all 128 entries share one clock gate, which opens in reset, at a
clear, at an insert, in the cycle after an insert while any replaced flag
is set, and at a lap tick. In every other cycle no flag can change: valid
and aged change only at an insert, a replaced flag or a lap tick, and a
replaced flag is loaded from the insert and is already 0 when no insert
came. The entries' own insert and update gates sit behind one gate per
group of eight entries, which opens only for an insert or a close in that
group. The peak workload's packets are 64 to 1,518 bytes long, so a packet
starts about every 70 cycles and the table's gates are mostly shut. The
routed layout then draws 36.09 mW at peak, with 0.37 mW in the table's
registers and 2.88 mW in the clock tree (run t02), and sign-off holds the
power at peak to at most 36.75 mW.

Outline
^^^^^^^

The floorplan stage sizes the outline as for releases 2.0 and 3.0, for
60% starting utilization of release 3.1's own netlist, 1.6 times as tall
as wide, with the 2.16 um core margin. The synthesis of the gated table
gives a die of 113.994 x 182.520 um, 20,806 um², which sign-off holds as
the die area's goal (the ungated trial gave 20,746 um²). The core is 8 um
wider and 13 um taller than release 3.0's. The north strip's room beyond
its channels is split between the channel of banks 2 and 3, as in release
3.0, and the channel of content macros 0 and 1, the tightest place of
release 3.0's global route (91% at its band end, run q03). In the south strip the queue's channel takes the room, and the south
pins stay in the gap between the backs of bank 7 and content macro 2.
Release 3.1 keeps release 3.0's share of spare cells, 1.60% of the other
cells' area, with more spare groups on a finer grid.

Sign-off of release 3.1 includes release 3.0's locked limits unchanged,
holds the ports and their order on each edge to release 3.0's final
layout, and adds goals for the die area, the power at peak, the burst of
at least 80 and the table's lost candidates. The ``burst`` run of the
testbench fills the 64-entry queue with candidates for 64-byte rules, each
accepted once its packet has closed, in packets of 64, 80 and 94 bytes at
line rate, and checks every result against the reference model. It prints
``FIGURE table_lost_candidates``, the candidates that the model marks as
lost from the table, which must be 0. The model marks a candidate as lost
from the table when it gets ``ST_NOT_IN_BUFFER`` although its packet is
neither head-lost nor cleared since its first beat, its window is still in
the ring, and fewer newer packets than the table holds would have kept it.
The same run on release 3.0's RTL (``make RELEASE=3.1 table-compare``)
loses candidates.
