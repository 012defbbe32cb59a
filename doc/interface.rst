=====================================
Kalemie-SCE interface specification
=====================================

Kalemie-SCE takes payload on an AXI4-Stream, candidates on a valid/ready
link and returns one result per candidate on a second valid/ready link, all
on ``clk``. Rules, counters, BIST and error injection are reached through a
request/acknowledge register port on ``reg_clk``. Each accepted candidate
gets one result, in the order of acceptance, unless a core reset discards
it first.

Ports
=====

Input budgets are the external delay before the port, output budgets the
external delay after it, both counted from the mean clock arrival at the
registers. Inputs are driven by a ``BUFx2_ASAP7_75t_R``, and outputs see a
load of 5 fF. Budgets are set for the payload and candidate inputs and for
the result outputs. We apply 350 ps to all other core-clock outputs and the
larger input budget, 440 ps, to ``res_ready``.
Scan ports are timed in ``shift`` only. In ``shift``, ``clk`` and
``reg_clk`` are timed as one 10 ns tester clock in phase, and every port
gets 30% of that period. The reset pins, which ``test_mode`` passes
straight to the logic, then get a 3.0 ns input delay against their own
clock.

=================  ===  =====  ===========  ======  ==============================
Port               Dir  Width  Clock        Budget  Meaning
=================  ===  =====  ===========  ======  ==============================
``clk``            in   1                           core clock
``rst_n``          in   1      async                core reset, active low
``reg_clk``        in   1                           register port clock
``reg_rst_n``      in   1      async                register reset, active low
``s_axis_tvalid``  in   1      ``clk``      400 ps  payload beat valid
``s_axis_tready``  out  1      ``clk``      350 ps  payload beat accepted
``s_axis_tdata``   in   128    ``clk``      400 ps  payload, byte i in bits
                                                    ``[8i+7:8i]``
``s_axis_tkeep``   in   16     ``clk``      400 ps  valid bytes of the beat
``s_axis_tlast``   in   1      ``clk``      400 ps  last beat of the packet
``s_axis_tuser``   in   16     ``clk``      400 ps  packet tag
``cand_valid``     in   1      ``clk``      440 ps  candidate valid
``cand_ready``     out  1      ``clk``      350 ps  candidate accepted
``cand_data``      in   64     ``clk``      440 ps  candidate
``res_valid``      out  1      ``clk``      350 ps  result valid
``res_ready``      in   1      ``clk``      440 ps  result accepted
``res_data``       out  32     ``clk``      350 ps  result
``reg_req``        in   1      ``reg_clk``  2.0 ns  access request
``reg_write``      in   1      ``reg_clk``  2.0 ns  1 for a write
``reg_addr``       in   12     ``reg_clk``  2.0 ns  word address
``reg_wdata``      in   32     ``reg_clk``  2.0 ns  write data
``reg_ack``        out  1      ``reg_clk``  2.0 ns  access acknowledge
``reg_rdata``      out  32     ``reg_clk``  2.0 ns  read data
``scan_en``        in   1      static               scan shift enable, 0 in
                                                    ``func``, 1 in ``shift``
``test_mode``      in   1      static               bypasses the reset
                                                    synchronizers, 0 in
                                                    ``func``, 1 in ``shift``
``scan_in``        in   8      shift        3.0 ns  scan chain inputs
``scan_out``       out  8      shift        3.0 ns  scan chain outputs
=================  ===  =====  ===========  ======  ==============================

Handshakes
==========

All three core-clock links follow the handshake of the AXI4-Stream protocol
specification (section on the handshake process). A transfer takes place in
a cycle where valid and ready are both high. Once valid is high, the source
must keep it high and hold its data until the transfer. Ready may change at
any time.

The payload stream uses TVALID, TREADY, TDATA, TKEEP, TLAST and TUSER.
TSTRB, TID, TDEST and TWAKEUP are absent, and all kept bytes are data
bytes. The upstream must keep to these rules:

* A packet starts on a new beat, and only its last beat may be
  partial. TKEEP is all ones on the other beats, and on the last beat it
  is contiguous from byte 0 with at least one byte set.
* TUSER holds the packet tag and is constant over a packet.
  Tags may repeat and need not be consecutive, within the tag reuse rule
  below.
* A packet is at most 32,768 bytes long (2,048 beats).

``s_axis_tready`` is high whenever the core is neither in reset nor in
BIST. The block never back-pressures payload. The ring simply overwrites
the oldest bytes. Bytes past TKEEP are ignored.

``cand_ready`` is low during core reset, during BIST, and while the
candidate queue holds 31 entries or more (63 in release 3.0, whose queue
has 64 entries). Seen at the ports, an idle block with ``res_ready`` held
low, offered a candidate for an already written packet on every cycle,
accepts 53 of them (54 if they end at the filter, as candidates of an
invalid rule do) before ``cand_ready`` stays low, and release 3.0 accepts
86. Those beyond the queue wait in the head buffer, the filter,
the comparator and the result queue. ``res_valid`` is low during core
reset.

Both ready signals rise one cycle after the core reset ends. They fall one
cycle after BIST starts to hold the engine, and a transfer in that cycle
is processed normally.

Candidate and result formats
============================

===========  ========  =========================================================
Bits         Field     Meaning
===========  ========  =========================================================
``[15:0]``   tag       tag of the packet, as on TUSER
``[23:16]``  rule      rule ID, 0 to 255
``[36:24]``  offset    word offset from the packet's first byte, in 4-byte units
``[63:37]``  reserved  driven as zero and ignored
===========  ========  =========================================================

A candidate names the packet bytes that start at ``4 * offset``. The rule
may begin at any of the four bytes ``4 * offset + a``, where the alignment
``a`` is 0 to 3.

===========  =========  ========================================================
Bits         Field      Meaning
===========  =========  ========================================================
``[15:0]``   tag        tag of the candidate
``[23:16]``  rule       rule ID of the candidate
``[26:24]``  status     status code below
``[28:27]``  alignment  the alignment that matched, 0 unless the status is
                        ``ST_MATCH``
``[31:29]``  zero
===========  =========  ========================================================

Status codes
============

In the table ``o = 4 * offset``, ``len`` is the rule length and ``L`` the
packet length in bytes. An alignment ``a`` fits if ``o + a + len <= L``. It
passes the checksum if the checksum of packet bytes ``o + a`` to
``o + a + 15`` equals the descriptor's.

====  =====================  ===================================================
Code  Name                   Meaning
====  =====================  ===================================================
0     ``ST_MATCH``           an alignment fits, passes the checksum and each
                             rule byte equals the packet byte there, and the
                             lowest such alignment is reported
1     ``ST_NO_MATCH``        an alignment fits and passes the checksum, but none
                             matches in full
2     ``ST_CHECKSUM_DROP``   no alignment both fits and passes the checksum
3     ``ST_NOT_IN_BUFFER``   the packet is not in the table or is head-lost,
                             alignment 0 does not fit, or the window was
                             overwritten or about to be
4     ``ST_INVALID_RULE``    the length is below 16 or above 64 bytes, or the
                             rule runs past content row 255
5     ``ST_PARITY_ERROR``    a word read for this candidate has a parity error
====  =====================  ===================================================

When several codes apply, the first in this order is reported:
``ST_PARITY_ERROR``, ``ST_INVALID_RULE``, ``ST_NOT_IN_BUFFER``,
``ST_CHECKSUM_DROP``, then ``ST_MATCH`` or ``ST_NO_MATCH``.

Parity counts only over the words that were read for the candidate:

* its queue entry and its descriptor, always
* payload words ``offset`` to ``offset + 4`` of the packet, if the
  candidate reached the gather (packet found and not head-lost, rule
  valid, alignment 0 fits, window check passed)
* payload words ``offset + 5`` to ``offset + floor((len + 2) / 4)`` and
  all content rows of the rule, four macro words each, if an
  alignment survived the checksum

A candidate that passed the window check reads all of these words and
rows, but the last group counts only as stated. A candidate that the
checksum drops therefore reports a parity error only for its queue entry,
its descriptor or its first five payload words. Payload words at or past
``ceil(L / 4)`` of a closed packet are never read.

Register port
=============

The port is synchronous to ``reg_clk`` and uses a four-phase handshake:

1. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and
   raises ``reg_req``, and holds them all stable while ``reg_req`` is high.
2. The block raises ``reg_ack``. While ``reg_ack`` is high, ``reg_rdata``
   holds the read data, or zero for a write.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may start once
   ``reg_ack`` has been seen low.

Addresses 0x000 to 0x00F are acknowledged at the first ``reg_clk`` edge
that samples ``reg_req`` high while the port is idle. Every other address,
mapped or not, takes a round trip through the crossing to the core and may
wait much longer (the drain fence and rule accesses during BIST). The
requester must not assume a fixed access time.

Accesses to the core domain cross as a qualified crossing. The register
side keeps address, direction and write data in registers for the whole
access and passes a request level to the core through a two-flop
synchronizer. The core performs the access, holds the read data and returns
an acknowledge level through a two-flop synchronizer. Both levels return to
zero before the next access. A third level, core idle, tells the register
side through its own two-flop synchronizer that the core has finished.
The register side starts a new access only while it sees core idle high.
After a register reset the core may still be finishing an old access, and
this rule keeps the held data stable whenever the core samples it, so no
write is torn and no stale acknowledge is taken for a new access.

Register map
============

``reg_addr`` is a word address. Unmapped addresses read as zero and ignore
writes, and are acknowledged. Those outside 0x000 to 0x00F are answered by
the core like its own registers. Counters are 32 bits, wrap, and are
cleared by a core reset. A result is counted when it is delivered.

===========  ==================  ======  ======  ===========  ==============================
Address      Name                Access  Domain  Reset        Contents
===========  ==================  ======  ======  ===========  ==============================
0x000        ``ID``              RO      reg     0x4B53_4345  block identifier ("KSCE")
0x001        ``SCRATCH``         RW      reg     0            free for software
0x002        ``REVISION``        RO      reg     see below    layout release, fields below
0x010        ``STATUS``          RO      core    0x0000_000C  fields below
0x011        ``BIST_CONTROL``    RW      core    0            fields below
0x012        ``BIST_FAIL``       RO      core    0            fields below
0x013        ``ERROR_INJECT``    RW      core    0            fields below
0x014        ``DRAIN_FENCE``     WO      core                 any write starts a fence,
                                                              reads return 0
0x020        ``CNT_PACKETS``     RO      core    0            TLAST beats received
0x021        ``CNT_CANDIDATES``  RO      core    0            candidates accepted
0x022        ``CNT_RESULTS``     RO      core    0            results delivered
0x023-0x028  ``CNT_`` status     RO      core    0            results delivered with status
                                                              0 to 5, one counter per code
0x400-0x4FF  ``RULE_DESC[n]``    RW      core    none         descriptor of rule ``n``
0x800-0xBFF  ``RULE_CONTENT``    RW      core    none         one word of rule content
===========  ==================  ======  ======  ===========  ==============================


``REVISION`` gives the release of the block's logic and metal and its
speed grade. Each build that ships reads a value of its own, except the
first layout of the 1.2 GHz grade (stepping A0), which stepping A1
replaces for new chips. Release 1.0 has no such register and reads zero at
0x002, as at any unmapped address. Writes to ``REVISION`` are acknowledged
and ignored. The addresses 0x003 to 0x00F stay unmapped.

====================================  ===========  ===========  ================
Build                                 Speed grade  Release      ``REVISION``
====================================  ===========  ===========  ================
Release 1.0                           1.125 GHz    1.0          0 (no register)
Release 1.1                           1.125 GHz    1.1          0x0000_0101
1.2 GHz grade, stepping A0            1.2 GHz      1.1          0x0000_0101
1.2 GHz grade, stepping A1            1.2 GHz      1.1          0x0001_0101
Release 1.2                           1.125 GHz    1.2          0x0000_0102
Release 2.0                           1.125 GHz    2.0          0x0000_0200
Release 3.0                           1.125 GHz    3.0          0x0000_0300
Release 3.1                           1.125 GHz    3.1          0x0000_0301
====================================  ===========  ===========  ================

Release 1.2, release 2.0 and both steppings of the grade behave at the
ports and registers exactly as release 1.1 does, apart from ``REVISION``.
Release 1.2 only draws less power, release 2.0 is release 1.2's logic in a
smaller outline, and the grade runs at the faster clock. Release 3.0
differs from release 2.0 only in its queue of 64 entries, which changes
when ``cand_ready`` falls (see Handshakes), and in ``REVISION``. Its
status, counters and BIST results read as in every other release, and
``BIST_FAIL`` bit 13 covers its 64-entry queue macro. Release 3.1 is
release 3.0 with a packet table of 128 entries, which changes only which
candidates get ``ST_NOT_IN_BUFFER`` (see Candidates and their windows), and ``REVISION``. A
driver reads the speed-grade field to learn the grade. On stepping A0 the
field reads 0 like the 1.125 GHz builds, so software can't tell A0 from
release 1.1, and the chip must say which grade it carries by its own
means, for example in a chip-level identification register.

Bits 15:0 of ``REVISION`` come from one tie cell a bit, each with a tie of
the other value beside it, so that a later release can change them in
metal alone. The speed-grade field has no tie cells. Stepping A1 sets its
bit 16 with two spare cells wired in metal alone.

The status counters at 0x023 to 0x028 are ``CNT_MATCH``, ``CNT_NO_MATCH``,
``CNT_CHECKSUM_DROP``, ``CNT_NOT_IN_BUFFER``, ``CNT_INVALID_RULE`` and
``CNT_PARITY_ERROR``.

================  ==========  ==================================================
Register          Bits        Field
================  ==========  ==================================================
``REVISION``      7:0         minor number of the release
                  15:8        major number of the release
                  23:16       speed grade: 0 for 1.125 GHz, 1 for 1.2 GHz
                  31:24       0
``STATUS``        0           BIST busy (waiting for the drain, or testing)
                  1           drain fence busy, always 0 when read (a read
                              waits for the fence to end)
                  2           candidate queue empty: no candidate in the
                              intake register, the queue or the head buffer
                  3           engine idle: no candidate between acceptance
                              and delivery, and no payload beat waiting to
                              be written
``BIST_CONTROL``  0           start on a write of 1, reads 1 while busy
                  1           done, set when BIST ends
                  2           fail, set with done when any macro failed
``BIST_FAIL``     13:0        bit ``b`` for payload bank ``b`` (0 to 7), 8 for
                              the descriptor, 9 to 12 for content macros 0 to 3,
                              13 for the queue
``ERROR_INJECT``  0, 1, 2, 3  invert ``p0`` of words written to the payload
                              ring, the descriptors, the content or the queue
                  4           BIST fault injection
                  11:8        macro index for BIST fault injection
``RULE_DESC``     7:0         first content row of the rule
                  15:8        length in bytes, 16 to 64
                  23:16       checksum ``A``
                  31:24       checksum ``B``
``RULE_CONTENT``  31:0        row bytes ``4m`` to ``4m+3``, byte ``4m+i`` in
                              ``[8i+7:8i]``, where address bits ``[9:2]`` give
                              the content row and ``[1:0]`` the macro ``m``
================  ==========  ==================================================

Unlisted bits read as zero. ``done``, ``fail`` and ``BIST_FAIL`` are
cleared by the next start and by a core reset. ``BIST_FAIL`` shows the
failing macros found so far while the test runs, and ``fail`` is set only
together with ``done``. Descriptor and content reads return the 32 data
bits, and a write computes fresh parity (with injection, if enabled).

A rule occupies consecutive content rows from its first row, and rule byte
``j`` lies in row ``row + j / 16`` at row byte ``j mod 16``. The checksum
covers the rule's first 16 bytes ``b[0..15]``. ``A`` is the sum of ``b[i]``
and ``B`` the sum of ``(16 - i) * b[i]``, both modulo 256. For example,
rule 7 with 32 bytes starting 0x01, 0x02 ... 0x10, placed in content row
20, has A = 0x88, B = 0x30 and the descriptor 0x3088_2014 at address 0x407.

Resets
======

Each reset is asynchronous at its pin and reaches its domain through four
flops. A domain is in reset from the output of its synchronizer on, which
follows the pin two cycles of its own clock after the pin falls and four
or five cycles after it rises. Call edge 1 the first rising edge of the
domain's clock after the pin falls. The synchronizer's output falls after
edge 2, so ``reg_ack`` and the core outputs can be high up to edge 2 and
are low at edge 3 and later. Until then the logic behind them works
normally. Each clock must run while its reset is low. Either clock may stop
while its reset is high, ``reg_clk`` only between register accesses.
Traffic needs no ``reg_clk``, and while ``clk`` is stopped, addresses 0x000
to 0x00F are answered and other accesses wait for ``clk``. The resets are
independent and may overlap in any order.

=============  =============================  =================================
Reset          Minimum low time               Clears
=============  =============================  =================================
``rst_n``      16 ``clk`` cycles (14.2 ns)    candidate queue, pipeline, result
                                              queue, packet table, write
                                              pointer, counters, BIST state,
                                              error injection, drain fence
``reg_rst_n``  8 ``reg_clk`` cycles (40 ns)   register port, ``SCRATCH``
=============  =============================  =================================

Both minimum lengths cover the four synchronizer stages and the cycle of
synchronous clear with margin, and they are the lengths at which the
resets are tested. The register crossing does not depend on them, because
a new core access waits for core idle after a reset of any length. Neither
reset touches the macro contents.

Core reset alone
----------------

While the core is in reset, ``s_axis_tready``, ``cand_ready`` and
``res_valid`` are low. A transfer that completes after ``rst_n`` falls but
before the domain enters reset is discarded with the rest of the core
state. Candidates accepted and not yet delivered are lost without a result,
and a result on the link is withdrawn. A BIST run is aborted, and the
macros then hold partial test patterns and the rules must be reloaded.
Otherwise the rules survive.

Addresses 0x000 to 0x00F are served during a core reset. Any other
access, to an unmapped address too, waits unacknowledged and is carried out
after the core leaves reset. An access that the core had already carried
out when the reset came, but whose acknowledge had not yet reached the
register side, may be carried out a second time. A repeated write stores
the same value, a repeated fence is harmless, and a repeated BIST start
runs BIST again after the aborted run.

The first packet received after the core leaves reset is head-lost up to
and including its TLAST beat. If the reset cut a packet, the upstream holds
the stream as the protocol requires and the rest of that packet is the
head-lost one. Its candidates get ``ST_NOT_IN_BUFFER``.

Register reset alone
--------------------

``reg_ack`` is low and the request to the core drops. Traffic, core
registers, BIST and a fence already started go on unchanged. A read in
progress is lost. A write in progress may already have been applied, and if
the requester keeps ``reg_req`` high through the reset, it is carried out
again afterwards. A repeated write stores the same value and a second
fence only waits again. A repeated BIST start is ignored while BIST is
busy, and otherwise runs BIST again. If the core is still finishing the
old access when the register side leaves reset, the next core access waits
for it.

Both resets
-----------

Both domains behave as above, and the order of release is free. Traffic
resumes when the core leaves reset, and the register port when the register
side does. A core-domain access waits for both.

After any reset, a transfer offered in the first cycle in which the ready
signal is high, or a register access raised in the first ``reg_clk`` cycle
after the register side leaves reset, is served normally.

The register side leaves reset at a fixed edge after ``reg_rst_n`` rises.
Call edge 1 the first rising edge of ``reg_clk`` at which the pin is
sampled high, which in simulation is the first edge after the pin rises.
The synchronizer's output rises after edge 4, so edge 5 is the first edge
at which the port accepts a request. A request for an address of 0x000 to
0x00F that is high from before the pin rises is therefore acknowledged at
edge 5, with ``reg_ack`` high after it, and never at an earlier edge. For
``rst_n``, with the edges counted the same way, the ready signals rise
after edge 5, so edge 6 is the first edge that takes a transfer. In
silicon a pin that rises inside an edge's setup window may be sampled one
edge later.

Concurrent requests
===================

Rule memories
-------------

Register accesses to descriptors and content share the macro ports with the
pipeline. A register access takes its macro for one cycle, and pipeline
reads of that macro wait for that cycle. Beyond that, the order of
register accesses against candidate reads is free, and each access moves
one 32-bit word. A candidate reads its descriptor once and uses
either the whole old descriptor or the whole new one.

Rules are replaced without stopping traffic, as follows:

1. Write the new rule's content into rows that no valid descriptor
   points to.
2. Write the descriptor in one access.
3. Write ``DRAIN_FENCE`` and wait for its acknowledge.
4. The old rows are now free.

Each candidate then uses wholly the old rule or wholly the new one. A write
to a row that a valid descriptor points to leaves the results undefined for
candidates of that rule in flight at the time, though each still gets one
result.

Drain fence
-----------

A write to ``DRAIN_FENCE`` is acknowledged once every candidate that read
its descriptor up to and including the cycle in which the fence request
reaches the core has delivered its result (``res_valid`` and ``res_ready``
high). That includes candidates that are still waiting in the filter for
their window. New candidates are not stalled. The acknowledge waits as long
as the result link is stalled or a covered candidate waits for its window.
A fence pending during a core reset is acknowledged soon after the core
leaves reset, because the candidates it covered are gone.

The core serves one register access at a time and holds the fence write
until the fence ends. Any later access to the core waits for it, also after
a register reset that dropped the fence write, so ``STATUS`` bit 1 always
reads 0. Software sees the end of a fence by its acknowledge.

Candidates and their windows
----------------------------

A candidate may be accepted in the same cycle as the first beat of its
packet or later, and may run ahead of the rest of the packet. It is held
until its packet has written all words up to
``offset + floor((len + 2) / 4)`` or has closed, and candidates behind it
wait. A candidate accepted before its packet's first beat may find no
packet or an older packet, and its result is not defined.

A late candidate can lose its window in three ways. Its packet may have
been pushed out of the packet table by newer packets, expired one
to two laps after its end, or had its bytes overwritten by the ring while
the candidate waited behind a stalled result link. Payload is never held
back, so 1,000 cycles of ``res_ready`` low at line rate overwrite more than
the whole ring. A candidate that has passed its window check keeps its
result however long the result link stalls. The cycle in which it passes
that check is free, because a candidate bound for the comparator also
waits for room in the filter gather and in the comparator, and under bank
contention that wait follows the candidates ahead of it. The bounds below
therefore count from the candidate's acceptance and to the delivery of its
result, both seen at the ports. The table holds the last
``P`` packets, where ``P`` is 64, and 128 in release 3.1. The outcome is
bounded as follows:

* A status other than ``ST_NOT_IN_BUFFER``, ``ST_INVALID_RULE`` and
  ``ST_PARITY_ERROR`` is always the one computed from the packet's
  bytes.
* ``ST_NOT_IN_BUFFER``, or a status that takes precedence over it, is
  certain if, when the candidate was accepted, ``P`` newer packets had
  already started or the ring had already overwritten
  the window's first word (word ``offset`` of the packet).
* Otherwise, for a packet that is neither head-lost nor too short,
  ``ST_NOT_IN_BUFFER`` is allowed only if, by the time the result is
  delivered, ``P`` newer packets have started, the write pointer has moved
  more than 1,920 words past the window's first word, or a core reset or
  the end of BIST has cleared the table since the packet's first beat.
  1,920 words is one lap (2,048 words) less a 128-word margin.

In release 3.1 the table outlasts the ring for packets of 49 bytes or
more. Each such packet takes at least four beats, 16 ring words. When 128
newer packets of that size have started, 127 of them have been written
whole, so the write pointer is at least 2,036 words past the end of the
older packet and more than 1,920 words past any window in it. The window
is then lost to the ring in any case, however long the candidate waited.
A candidate can therefore lose its packet from the table, with its window
still in the ring, only when packets of 48 bytes or less follow its own, or
when a core reset or BIST has cleared the table.

A candidate's lookup takes a copy of its packet's entry. If the packet is
still open, the copy takes the packet's length when it closes. A copy of a
closed packet keeps its length, whatever packets later take the same
entry, so a candidate past its lookup is judged against its own packet.

While a candidate waits ahead of its window check, the filter counts the
lap boundaries (multiples of 2,048 words) that the write pointer crosses.
A candidate whose count has reached seven at its check reports
``ST_NOT_IN_BUFFER``, or a status that takes precedence over it. The count
starts three cycles after the candidate's lookup, and a crossing in the
cycle in which the candidate enters the filter's hold is not counted.
Seven counts therefore take between 12,292 and 16,396 words of payload from
the lookup on, which is just over six to just over eight laps. For a packet
within the length limit the write pointer is then already more than 1,920
words past the window's first word, and the count changes no outcome.

Tags and packet length
----------------------

A lookup takes the newest packet with the candidate's tag. A tag may be
used for a new packet only after every candidate of the previous packet
with that tag has had its result delivered. A packet longer than 32,768
bytes is outside this specification, and the results of its candidates are
not defined.

BIST
----

A write of 1 to ``BIST_CONTROL`` bit 0 is acknowledged at once. The core
then drops ``s_axis_tready`` and ``cand_ready`` and treats the open packet,
if any, as closed at its current length. Candidates already accepted
finish, those waiting for the rest of that packet usually with
``ST_NOT_IN_BUFFER``, and each gets its result as ``res_ready`` allows.
Once the engine has been idle (``STATUS`` bit 3) for 8 cycles in a row,
March C- runs on all 14 macros. At the end the packet table is cleared, the
write pointer keeps counting, the first packet received afterwards is
head-lost, ready signals return and ``done`` is set. The ready signals
return at most 2,580 cycles after the engine becomes idle. If the upstream
was in the middle of a packet, the rest of it is that head-lost packet.

March C- leaves all words zero. A zero descriptor has length 0, and all
candidates get ``ST_INVALID_RULE`` until the rules are reloaded.

From the start write until BIST ends, descriptor and content accesses
wait unacknowledged and are carried out after the test. A rule write is
therefore not lost to the zeroing. Other registers, the fence included, are
served throughout. A start while BIST is busy is ignored, and a write of 0
has no effect.

Error injection
---------------

Bits 0 to 3 of ``ERROR_INJECT`` invert ``p0`` of each word that the block
writes to one memory kind while the bit is set. BIST writes are not
affected. Each injected word stays bad until it is written again with the
bit clear.

===  ==========  ===============================================================
Bit  Memory      Words and effect
===  ==========  ===============================================================
0    payload     all words of all beats, and a candidate that reads one of
                 them gets ``ST_PARITY_ERROR``
1    descriptor  descriptors written through the registers, and all
                 candidates of that rule get ``ST_PARITY_ERROR``
2    content     content words written, and a candidate that reads a row
                 holding one gets ``ST_PARITY_ERROR``
3    queue       the entries of candidates accepted, also those that take
                 the bypass, and each gets ``ST_PARITY_ERROR``
===  ==========  ===============================================================

With bit 4 set, BIST inverts bit 0 of all words that it writes into the
macro whose index is in bits ``[11:8]`` (the ``BIST_FAIL`` numbering).
An index of 14 or 15 names no macro and injects nothing. Otherwise March
C- then reports that macro as failing. After such a run the macro
holds words with bad parity until they are rewritten.
