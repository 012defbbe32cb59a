==============================================
p06: release 1.2 proved equal to release 1.1
==============================================

Release 1.2 was meant to change only the clocking of 2,898 registers, a
little RTL around them and ``REVISION``. Beyond the bench, the evidence was
a side-by-side simulation that the project did not keep (design review, row
D15). ``make equiv-releases`` now proves it with the equivalence tool. We
ran it on commit d9be65a, with the target and its job file not yet
committed.

What was proved
===============

The golden is the RTL of release 1.1 from ``build/eco/src/rtl``, copied
into the run folder with one line of ``kalemie_pkg.sv`` changed::

    <   localparam logic [15:0] REVISION_VALUE = 16'h0101;
    >   localparam logic [15:0] REVISION_VALUE = 16'h0102;

The target takes the new value from release 1.2's package and fails if the
copy differs from release 1.1 in any other line. The committed sources are
not touched.

The equivalence tool takes only a netlist as its second design, and it
refused release 1.2's RTL in that place at once. The candidate is therefore
release 1.2's netlist, synthesized by our synthesis script into the run
folder. It is byte for byte the netlist that release 1.2's layout starts
from (SHA-256 9488c37bbebf). The same target proves that netlist against
release 1.2's own RTL, so both RTLs are proved against one netlist.

============================================  ==================  =======
Proof                                         Verdict             Time
============================================  ==================  =======
release 1.2 netlist against release 1.2 RTL   EQUIVALENT, exit 0  11 s
release 1.2 netlist against release 1.1 RTL   EQUIVALENT, exit 0  289 s
============================================  ==================  =======

The whole target took 307 s on four threads, with a peak of 1.3 GB. The
tool's verdict lines are kept in ``tools/logs/p06_release_proof.txt``.

Both proofs compare the 76 output bits and the 691 input pins of the 14
macros in every cycle of ``clk`` and ``reg_clk``. For every power-up state
of the netlist there is a power-up state of the RTL that gives the same
values on all of them from then on, and the tool's checker accepted the
certificate. Against release 1.1 the claim is narrowed in three ways, and
without any one of them the proof failed or gave no answer:

* Registers are matched by the tool rather than paired one to one. Paired,
  the run ended with no answer. ``u_comparator.engine_words[0]`` of release
  1.1 has no partner, because synthesis drops it. It only feeds
  ``engine_words > {1'b0, chunk + 2'd1, 2'b01}``, whose result can't depend
  on bit 0. The 16 entry bits of the comparator's pass FIFO were then left
  undecided, and an unpaired register is allowed only with free registers.
* ``scan_en`` is held low. Every new gate has its test enable on
  ``scan_en``, so in shift the RTL of release 1.2 loads its gated registers
  on every edge, where release 1.1 loads them only on their enable. With
  ``scan_en`` free the proof failed at ``reg_rdata[1]``. In the layout the
  chains take over in shift, and the scan shift simulation covers them.
* Glitches on clocks and resets are not looked for. With that check on, the
  run ended with no answer because release 1.1 has several clocks, and
  again with the crossings taken on a best-effort basis. The gates are the
  library's latch-based clock gate cell, and nothing between ``reg_clk``
  and ``clk`` changed.

The clock gates of both releases are compared as the cells they are. We
first read them as the enables of their registers, as the job was planned,
but the proof passes without that, so the job keeps the stronger claim.
Every trial ran on the same golden, all but the first on a copy of the same
netlist, and all with the clock gates read as enables.

============================================  ==========================  =======
Job                                           Outcome                     Time
============================================  ==========================  =======
release 1.2's RTL as the candidate            refused (exit 3)            < 1 s
registers paired                              no answer (exit 2)          120 s
registers paired, unread ones left unpaired   job refused (exit 4)        < 1 s
``scan_en`` free                              NOT-EQUIVALENT, exit 1      191 s
glitch check on                               no answer (exit 2)          256 s
glitch check on, crossings best effort        no answer (exit 2)          255 s
the job as planned                            EQUIVALENT, exit 0          253 s
the job kept, clock gates as cells            EQUIVALENT, exit 0          297 s
============================================  ==========================  =======

Bad input
=========

A copy of release 1.2's sources beside the run folder had the enable of
the ``CNT_NO_MATCH`` counter's gate inverted in ``reg_core.sv``::

    -      .enable(!core_rst_n || count_event[index]),
    +      .enable(!core_rst_n || ((index == 4) ? !count_event[index] : count_event[index])),

We ran it through the same target, with the candidate pointed at that
copy and the outputs at a folder of their own::

    make equiv-releases RELEASES_CANDIDATE=COPY RELEASES_OUT=FOLDER

Its netlist still matched its own RTL, and the proof against release 1.1
failed with NOT-EQUIVALENT, exit 1, at ``reg_rdata[0]``, after 285 s for
the whole target. It failed in the same way with the clock gates read as
enables. The tool names the output, not the counter. Its suspects
are the comparator's ``issue_oldest`` register and two logic cells, because
it pairs free registers by guess.

A first fault, in which the same gate opened on the event of
``CNT_CHECKSUM_DROP`` instead of its own, also failed the target with the
clock gates read as enables, but with no answer (exit 2) after 383 s. The tool found runs in which registers
differ, but none that reached an output. We think the trace was too deep,
since the counter must first see a result with the right status and then be
read across the register port. Only exit 0 passes, so both count as
failures, but a fault that deep may come without a trace.

What the proof leaves out
=========================

* ``REVISION`` itself, which is made equal in the copy. The bench reads
  0x0000_0102 on release 1.2 (``rules`` and ``resets``).
* Scan shift and capture, with ``scan_en`` high.
* Glitches and timing.
* A register that no output or macro pin shows. The bank read gate stuck
  open of design review row D15 is such a case.
* The layout's netlist, which is proved against release 1.2's RTL by the
  layout equivalence check in CI.

The target runs on demand and is not part of CI.

The proof joined CI afterwards, in commit 3684ba8, where it runs beside the
last CI builds.
