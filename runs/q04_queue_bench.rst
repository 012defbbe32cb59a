==========================================
q04: release 3.0's testbench and its bursts
==========================================

Release 3.0's bench is release 2.0's with the queue macro checked at its
new pins, the depth taken from ``kalemie_pkg::QUEUE_DEPTH``, and new cases.
It was written from the specification, apart from the RTL, and is part of
``eco/release_3_0.patch``. ``model/`` is unchanged, because the reference
model already allows ``ST_NOT_IN_BUFFER`` only where 64 newer packets have
started or the window has aged past its check.

What the patch changes in the bench, and why:

* ``tb/models/fakeregfile_64x64.v`` is our own model with the kit's ports.
  Bit ``i`` of ``wmask_in`` writes bit ``i``, and a read at the edge of a
  write to the same entry returns the old word. The 32x46 model is removed.
  The wrapper gates both macro clocks, so a port without an access has no
  edge. The model's pin record therefore counts each port's edges, and the
  macro checks read it at every core edge. They fail when a port is clocked
  twice in one cycle or without its enable.
* The macro checks take 6-bit addresses and 64-bit words. Every write must
  carry zeros in bits 63:46 and a mask of all ones, and March C- is checked
  at addresses 0 to 63 in every element.
* In every run the checks track the macro's level from its pins and fail
  when it exceeds the depth, when a write lands on an entry not yet read,
  or when ``cand_ready`` disagrees with the ready rule at that level and
  the one an edge before.
* ``REVISION`` is expected as 0x0000_0300.
* The ``burst`` run is new: four stall rounds with ``res_ready`` released
  at four phases, a full queue of 64-byte rules in 80-byte packets, three
  bursts on 4,096-byte packets, each from an idle block, and a closing
  candidate whose window is 1,304 words old at acceptance and 1,960 at its
  read from the queue, which must get ``ST_NOT_IN_BUFFER``.
* ``resets`` resets a full queue (64 entries, 69 results owed) for 16
  cycles and then offers seven candidates with fresh tags on consecutive
  cycles, the first through the bypass and at least two through the
  macro. ``parity`` marks exactly the entry at address 40, by the sequence
  of the specification. ``bist`` injects its fault into macro 13 over all
  64 words.

No check was removed or loosened. Every run passes, and so do the burst
run with seeds 2 to 5 and ``resets``, ``parity`` and ``bist`` with seed 7.

The figures of release 2.0 come from the same burst run and checks on
release 2.0's sources, ``make RELEASE=2.0 burst-compare``, which applies
``tests/cases/release_2_0_burst.patch`` to a copy of them.

==========================  ===========  ===========
Figure                      Release 2.0  Release 3.0
==========================  ===========  ===========
``burst_candidates``        49           93
``stall_candidates``        53           86
``burst_drain_cycles``      2.90         3.32
``burst_latency_cycles``    151          273
``idle_latency_cycles``     17           17
``payload_gbps``            100.6        100.6
``candidates_per_kcycle``   250          250
``backpressure_cycles``     0            0
==========================  ===========  ===========

In the packet-table case 24 of 172 candidates of release 3.0 find no
packet, and none of 123 on release 2.0, as the specification expects of
the longer wait. With ``tests/cases/queue_ready_at_old_depth.patch`` on the
RTL, ``cand_ready`` falls at 31 entries and the ready-rule check fails in
the first stall round:

.. code-block:: text

   ERROR: ... (cycle 6492): cand_ready 0 while the queue macro holds 31 entries (30 an edge before), below 63
   BENCH FAIL

The workload run fails on the same check. The random run with seed 1 does
not, because its queue never holds 31 entries.

The stall leaves 64 entries in the macro on release 3.0 and 31 on release
2.0, although both compare the next level with the depth less one. Both
are within the rule. The figure counts 22 candidates beyond the macro in
both.

Not checked by these runs: scan shift with the clock gates open on
``scan_en`` (the project's scan check flushes the chains of the netlist),
``STATUS`` bit 3 as the start of a burst (the bench knows from its own
counts that the block is idle), and the closing case's margin, which is 4
words short of a full lap at its result, so that a slower drain could turn
it into a case that no longer separates the 1,920-word check from a real
overwrite. The netlist runs are sign-off's ``gatesim`` (run q03).
