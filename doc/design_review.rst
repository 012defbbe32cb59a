=========================
Kalemie-SCE design review
=========================

The plan was read before any design work in independent readings that
worked only from the requirements and the plan. Each finding came with a
case that failed, and all were accepted. Rows R1 to R11 are from the first
reading, and rows S1 to S6 from a second reading of the revised plan. Rows
D1 to D9 were found in the implementation, its verification and its
sign-off, and rows D10 to D12 in a reading of release 1.0 as chip
integration reads a block before it accepts late changes. Rows D13 and D14
come from a reading of the release 1.1 RTL against the interface
specification. Rows D15 to D17 come from an independent reading of the
release 1.2 patch against the specification alone, and row D18 from such a
reading of the patch and the metal change list of stepping A1 of the
1.2 GHz grade. Rows D19 to D24 come from an independent reading of release
2.0's floorplan plan and first layout, which worked the plan's figures
through against both built layouts. Rows D25 to D33 come from an
independent reading of release 3.0's plan, from the requirements and the
plan alone, before its RTL was written, and rows D34 on from such a reading
of release 3.1's plan. The specification carries all fixes, and no
requirement was eased. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The compare gather read the filter window again, so one bank served
       three reads per candidate. With 1,504-byte packets, which all start
       in bank 0, and 32-byte-rule candidates at word offsets 70 + 8k, or
       96-byte packets with candidates at offsets 1 and 9, one bank ran at
       104 to 110% and the queue filled within about 2,000 cycles. The
       average load (78.5%) hid this.
     - The five filter words and their parity travel with the survivor as
       its first compare beat, and the compare gather starts at word
       offset + 5. A bank serves at most two reads of one candidate, 85%
       at worst and 63% on average.
     - ``bankload`` (both patterns and every window in bank 0 at line
       rate, no back-pressure and a queue that never fills), ``workload``,
       sign-off ``goals``
   * - R2
     - high
     - A window checked once in the filter could be overwritten while its
       candidate waited on ``res_ready``. 1,000 stalled cycles at line rate
       write 694 beats into a ring of 512. Ring positions also aliased
       after a lap for late candidates. The compare then read foreign
       payload with good parity and reported a plausible result.
     - Extended word counts with lap bits, expiry of table entries a lap
       old, a result slot taken before the window check, and a second
       overwrite check when the last compare word is granted.
     - ``backpressure`` (``res_ready`` low for 1,000 to 2,000 cycles, also
       with an overwriting packet of the same bytes, and candidates one and
       two laps late)
   * - R3
     - medium
     - The window end was checked before the alignment was known. In a
       300-byte packet a 16-byte rule at bytes 284 to 299 (offset 71,
       alignment 0) was rejected, and with zero-filled lanes a rule at
       alignment 1 could match byte 300.
     - After the checksums each alignment is held to the packet end
       (``4*offset + a + length <= packet length``), so bytes past TLAST
       never match.
     - ``directed``
   * - R4
     - high
     - A candidate accepted with, or before, the beat holding its window
       read stale words from the last lap or got "window not in the
       buffer", and a true hit was lost. Nothing in the interface makes
       candidates trail their payload.
     - The head candidate is held, in order, until every word its longest
       alignment needs is written or its packet closes. Latency counts
       from the later of acceptance and that write.
     - ``directed``, ``random +seed=1``, ``random +seed=2``
   * - R5
     - medium
     - Alignments that all passed the checksum (a run of 0x90 or 0x41
       before a 32-byte rule) were compared one after another, taking up
       to 16 beats and 41 bank words per candidate. The queue filled in
       about 256 cycles and latency reached 32 to 41 cycles.
     - ``4 x COMPARE_LANES`` byte comparators at fixed shifts compare all
       surviving alignments in the same beats and report the lowest full
       match. A rule costs ``ceil(length / COMPARE_LANES)`` beats.
     - ``bankload`` (1,000 such candidates at one in four cycles with
       line-rate payload), ``latency``
   * - R6
     - medium
     - The packet table was indexed by ``tag[5:0]``, so packet A (tag
       0x0105) was lost when packet B (tag 0x0245) followed, with A's
       bytes still in the ring. With random tags about 8% of candidates
       30 cycles late were lost.
     - The table holds the last 64 packets in arrival order and is
       searched on all 16 tag bits. The newest match wins.
     - ``directed`` (packets A and B), ``random +seed=1``,
       ``random +seed=2``
   * - R7
     - high
     - A core reset in the middle of a packet made its rest look like a
       new packet at word 0, so candidates mapped to the wrong bytes.
     - The first packet after a core reset is head-lost up to its TLAST,
       and its candidates get "window not in the buffer".
     - ``resets``
   * - R8
     - high
     - BIST started in mid-traffic overwrote queued candidates (ten results
       with tag 0), raced ingress and register writes for the macros, and
       left zeroed rules behind.
     - BIST is entered like a core reset. Ready signals drop, the engine
       drains, and only then does BIST take the macros. Rule accesses
       wait, the table is cleared afterwards, and the rules are reloaded.
     - ``bist``, sign-off ``gatesim`` (BIST on the final netlist)
   * - R9
     - medium
     - A rule rewritten in place while a candidate was between its
       descriptor read and its compare gave a result that matched neither
       rule (common 16-byte prefix, length changed from 32 to 48).
     - Rows in use are never written. New rows go elsewhere, the
       descriptor is rewritten in one access, and a drain fence waits for
       the candidates that read the old one.
     - ``rules`` (rewrites during traffic with ``res_ready`` stalls)
   * - R10
     - high
     - With one feed point at each bump's centre, the one VDD bump under
       the north strip carried about 9.5 mW of macro power and the drop
       came to about 6% against 2.4%. A continuous M9 strap through a bump
       column cannot serve both nets, since the column alternates.
     - Each bump is a 16 um square pad clipped to the die, fed by its own
       net's M9 wires under the pad. The interleaved M8 and M9 mesh is
       sized for IR, and an early IR run gates the macro arrangement.
     - sign-off ``ir`` on the grid database and on the routed design, the
       project's IR map at 1.25 times peak power
   * - R11
     - high
     - An M7 power strap wider than minimum covers five tracks with its
       spacing, so it always blocks a reserved track. Route blockages stop
       only the signal router, not the grid or the via stacks from M8.
     - M7 power is minimum width on unreserved tracks, V6 and V7 vias land
       only there, and the grid and the router read one list of reserved
       tracks.
     - the project's free-M7-track check on the grid database, the final
       layout and the LEF abstract
   * - S1
     - high
     - A signature ending at or near the end of a packet was never
       compared, because the candidate waited for the words of its longest
       alignment. In a 64-byte packet a 32-byte rule in bytes 32 to 63 at
       offset 8 lost its match at alignment 0.
     - The candidate waits only for words up to the packet end, and
       "window not in the buffer" is reported only if alignment 0 does not
       fit.
     - ``directed``
   * - S2
     - high
     - A BIST start in mid-packet could hang the block, since a candidate
       waited for words that could not arrive while ``s_axis_tready`` was
       low.
     - At BIST start the open packet is treated as closed, and after BIST
       the rest of it is head-lost.
     - ``bist``
   * - S3
     - medium
     - The drain fence missed candidates that had read an old descriptor
       but were still waiting in the filter.
     - The fence waits for every candidate that read its descriptor before
       the fence.
     - ``rules``
   * - S4
     - high
     - An asynchronously asserted reset reached synchronous-reset flops at
       any phase and could corrupt a rule memory write.
     - The reset synchronizer has two plain flops after the two
       asynchronous ones, so both edges of the domain reset are
       synchronous. The minimum reset lengths include these cycles.
     - ``resets``, sign-off ``crossings`` on the netlist (reset scheme)
   * - S5
     - medium
     - With repeated tags a candidate could be checked against a newer
       packet with the same tag.
     - The interface specification allows a tag to be reused only after
       every candidate of its previous packet has its result. The
       testbench checks its own stimulus against this rule.
     - ``random +seed=1``, ``random +seed=2``
   * - S6
     - medium
     - Packets longer than 8 KB lost their table entry while still
       arriving, because the sweep expired entries by start position.
     - Open packets never expire and closed ones expire by their end.
       Word counts are 16 bits, and packets may be up to 32,768 bytes.
     - ``directed`` (9,000-byte packet, candidate at byte 8,400)
   * - D1
     - low
     - The bound of R1, two reads of one bank per candidate, holds only for
       windows of up to 16 words. A rule of 62 to 64 bytes needs 17 words
       at alignment 3, so one bank is read three times for it.
     - None, since eight banks cannot avoid it. The severity is low because
       the throughput target is stated for 32-byte rules. The specification
       states the bound for windows of up to 16 words.
     - RTL assertion on the reads per bank, ``bankload``,
       ``random +seed=1``, ``random +seed=2``
   * - D2
     - low
     - With the chip enable of payload bank 2 held high, or the read enable
       of the queue macro held high, the macro reads in every idle cycle
       and nothing captures the data. No port shows it and every bench run
       passed, so both survived as mutants, while the power and IR sign-off
       counts the extra reads.
     - The specification states which accesses assert each macro enable.
       The testbench checks every enable of all 14 macros at the pins of
       the macro models against the accesses that the stimulus and the
       reference model require.
     - every bench run, sign-off ``mutants`` (run r08)
   * - D3
     - none
     - A mutant holds ``finish_free`` in the comparator high, which would
       let the engine finish a candidate while the previous one still
       waits in the finish stage for its checksum pass mask.
     - None, since the mutant changes no output. A pass mask enters its
       FIFO two cycles after the filter window of its candidate is done.
       The engine cannot finish that candidate before the cycle after the
       window is done, and its finish stage holds it from the cycle after
       that. The mask is therefore always there, the finish stage never
       waits, and ``finish_free`` is always true. The sign-off proof does
       not finish on the whole block, so the mutant stays a survivor.
     - sign-off ``mutants`` (listed survivor, run r08)
   * - D4
     - low
     - The filter's window overwrite check and the gather's recheck at the
       last compare grant cover for each other. With either one disabled
       alone every bench run passes, and no test reaches the comparator's
       "window not in the buffer" status, because no stimulus stretches a
       gather by the 128-word margin.
     - None yet. Disabling both is a listed fault that the bench catches.
       A test for the recheck alone needs a gather held back by about 32
       beats of ingress, which the arbiter's priorities make hard to reach.
     - ``backpressure``, ``directed``, sign-off ``faults``
       (``overwrite_checks_off``)
   * - D5
     - low
     - A reset synchronizer without its two plain flops asserts the domain
       reset at any phase, the hazard of S4. A zero-delay simulation cannot
       show a write corrupted by that. The testbench sees only the release,
       which then comes two cycles early and raises the ready signals
       before the interface specification allows.
     - The release check of the testbench catches the removal. The
       assertion phase needs a check of the reset crossings on the netlist,
       which no listed fault covers yet.
     - every bench run, sign-off ``faults`` (``reset_sync_plain_stages``)
   * - D6
     - medium
     - Payload bank 6 was clocked 65 ps ahead of the flops. The clock tree
       stage hung each SRAM on a copy of the nearest buffer that drove a
       clock pin, and a clock gate's ``CLK`` pin counted as one, so the
       bank sat on a buffer that feeds only the gates. Skew over register
       and SRAM clock pins was 77.6 ps at SS against 30 ps, unseen because
       no check measured the trees themselves.
     - Only a buffer that drives flops is a leaf for an SRAM. The
       specification bounds the skew of each clock at 30 ps at every
       corner and mode, and a check of the project measures it on the
       finished layout.
     - ``make check-clocks`` in ``make signoff`` (runs r04 and s07)
   * - D7
     - low
     - The constraints set no transition limit on the clock paths, and
       sign-off judges clock slew only at register clock pins at TT. At SS
       the worst pin of the tree reached 60.3 ps, with nothing to hold it.
     - A clock transition limit of 70 ps, derived in the specification,
       is set with ``set_max_transition -clock_path``. The tree is built
       to meet it at SS, and a check of the project reads the slew at
       every tree pin at each corner and mode.
     - ``make check-clocks``, sign-off ``electrical`` (runs r04 and s07)
   * - D8
     - medium
     - The timing models lost the block's exceptions at the ports. The
       reset pins were untimed, ``scan_in[0]`` read as a crossing with
       -616 ps of slack, ``scan_out`` had arcs for paths that are false,
       and arcs carried clock latency where the block bounds a path
       without it (88 to 188 ps optimistic once bounded). The shift
       constraints view named a reference register behind a clock gate,
       and eight scan input paths lost their delays in OpenSTA.
     - The models are written with the scan output buffers disabled and
       take the reset and scan input arcs from a model with ideal clocks.
       The integration notes give the SDC lines that the top adds for the
       bounds that Liberty can't carry. The shift view is written on the
       netlist and SPEF views with a reference register on the ungated
       tree.
     - ``make check-timing-models`` and the view read-back in
       ``make handoff`` (runs r06 and s07)
   * - D9
     - medium
     - Sign-off's power and IR checks added the specification's macro
       power to the kit's Liberty power of each macro, so the queue macro
       drew 7.2 mW against 1.0 mW and each ``fakeram7_256x34`` about
       4.7 mW against 1.5 mW. The IR figures and the grid decisions made
       on them (run r03) rested on 68.3 mW of macro power in place of
       20.5 mW.
     - Sign-off reads copies of the macros' typical views with their power
       tables and leakage set to zero, so each macro draws exactly the
       specification's figure. The grid was kept, since the drop of every
       layer lies within its share of the budget.
     - sign-off ``power`` and ``ir``, ``make check-ir`` (runs r07, r10
       and s07)
   * - D10
     - medium
     - The specification makes every change after RTL freeze an ECO on the
       frozen database, but the flow had no ECO stage and no run had ever
       changed a routed database in place. The first late fix would have
       had to invent the method under schedule pressure.
     - The ECO stage (``flow/eco.tcl``) starts from the finished database
       of release 1.0, applies a netlist patch kept in ``eco/``, places the
       new cells in the free sites nearest their connections with every
       1.0 cell locked, reroutes only the nets whose pins changed, repairs
       timing with every other cell and net held, fills and extracts.
       Release 1.1 is made this way, and its sign-off holds the start's
       ports, pins, outline, clock tree and placement.
     - sign-off ``frozen``, ``equiv`` and ``rtl`` on release 1.1 (runs
       e03 and s09)
   * - D11
     - medium
     - The layout held no spare cells. Once the base layers of the chip
       are fixed, no fix can be made in metal alone.
     - 78 groups of 12 spare cells on a 15.12 um grid over the standard
       cell area and its pin channels, 1.5% of the cell area, every cell
       within 17.4 um of a group, with inputs tied low and outputs
       open, the flops off the clock tree and the scan chains. A tie cell
       of the other value stands beside each ``REVISION`` bit.
     - sign-off ``structure``, ``frozen`` and ``placement`` on release 1.1,
       ``make spare-report`` and the spare picture of run e03
   * - D12
     - low
     - Software could not tell which layout of the block it runs on,
       because ``ID`` reads the same in every release.
     - ``REVISION`` at 0x002 gives the layout release, 0x0000_0101 in
       release 1.1, each bit from a tie cell of its own so that metal
       alone can change it. Release 1.0 reads zero there.
     - ``rules`` and ``resets`` (``REVISION`` after each reset, during a
       core reset, writes ignored, 0x003 to 0x00F zero), the four planted
       faults of ``tests/cases/``, sign-off ``faults``
   * - D13
     - low
     - The interface specification listed ``STATUS`` bit 1 as drain fence
       busy, but the bit never reads 1. The core serves one register
       access at a time and holds a ``DRAIN_FENCE`` write until the fence
       ends. A ``STATUS`` read issued while a fence waits, for example
       after a register reset that dropped the fence write, is served only
       after the fence ends and returns bit 1 as 0.
     - None in the RTL, because the fence's own acknowledge already tells
       software when it ends, and a change would reopen the frozen RTL of
       release 1.1. The interface specification states that the bit always
       reads 0 and why.
     - None. No bench run reads ``STATUS`` while a fence waits, so the row
       rests on a reading of the RTL. ``rules`` checks only that a fence
       is acknowledged after the result of a candidate that waited for its
       window, and reads ``STATUS`` while the block is idle.
   * - D14
     - low
     - The interface specification said that a candidate waiting ahead of
       its window check reports ``ST_NOT_IN_BUFFER`` once more than seven
       laps of payload are written. The filter's lap count starts three
       cycles after the lookup, skips a crossing in the cycle in which the
       candidate enters the hold, and reports at seven. A candidate that
       waits in the filter's buffer while a lap boundary falls three cycles
       after its lookup counts seven after 3,073 beats at line rate
       (12,292 words, just over six laps). If a crossing is skipped at
       each of the two points, it needs 16,396 words. Within the length
       limit the write pointer is by then more than 1,920 words past the
       window's first word, so no result differs.
     - None in the RTL, because no outcome within the length limit
       depends on the count and a change would reopen the frozen RTL of
       release 1.1. The interface specification and the specification
       state what is counted, from when, and the range of payload.
     - ``backpressure`` (candidates stalled over 32 laps, where only the
       count stops a compare once the 16-bit age has wrapped), and every
       bench run through the reference model's bounds. No run places the
       seventh count between six and eight laps, so the range rests on a
       reading of the RTL.
   * - D15
     - none found
     - Release 1.2 puts 2,898 registers behind 50 new clock gates: each
       FIFO entry of the comparator and the filter, each event counter,
       each bank's read register, each gather word and each comparator
       slot. The review worked each gate against the release 1.1 RTL at
       core reset alone, register reset alone, both, in mid-traffic and in
       the first cycle after each, at the change from functional mode to
       scan shift and back, in capture, at BIST entry and exit and over
       the drain fence. Every enable equals the load condition that the
       same registers had in release 1.1. The counters' gates are open
       during a core reset, so the counters clear at the same edge as
       before. The other gated registers have no reset in either release,
       and their enables come from registers that the reset clears. Every
       new gate has its test enable on ``scan_en``, and nothing between
       ``reg_clk`` and ``clk`` changed. One gate stuck open changes no
       output: the bank read registers are only read when their bank
       returns a word, so no bench run can tell a read gate that is always
       open from a correct one. The pass FIFO's four gates each hold only
       four registers and save no clock power.
     - None needed. The pass FIFO keeps its gates, because the FIFO module
       gates every entry alike.
     - All eleven bench runs, and ``make equiv-releases`` (run p06). It
       proves the synthesized netlist of release 1.2 equal to its own RTL
       and to the release 1.1 RTL, with ``REVISION`` set to 0x0102 in a
       copy of the latter, at every output and macro pin from any power-up
       state, with ``scan_en`` low. A copy of release 1.2 in which the
       enable of the ``CNT_NO_MATCH`` counter's gate is inverted fails it.
       The planted faults ``fifo_gate_on_read_index`` and
       ``counter_gate_shut_in_reset`` of ``tests/cases/`` fail the bench,
       the latter by value after a core reset in ``resets``. The scan shift
       simulation of the release 1.2 netlist shifts every chain. The proof
       sees registers only through the outputs and macro pins, so the read
       gate stuck open is not covered by any run.
   * - D16
     - low
     - The specification's test section said that the counters are plain
       enabled flops and named no other gated groups, so the clock
       structure of release 1.2 could not be read from it.
     - The specification's power and clock-gating section lists every
       gated group of release 1.2 with its enable.
     - Document reading.
   * - D17
     - low
     - The interface specification gave ``REVISION`` only as 0x0000_0101.
       A testbench written from it fails its first ``REVISION`` read on
       release 1.2, which reads 0x0000_0102.
     - The interface specification gives the value of each release.
     - ``rules`` and ``resets`` read 0x0000_0102 on release 1.2.
   * - D18
     - low
     - Stepping A1 of the 1.2 GHz grade sets ``REVISION`` bit 16 in the
       RTL, and on the layout of stepping A0 with a spare NOR2 and
       inverter. They OR the decode of a local read of 0x002
       (``_11527_``, which is ``local_done`` with ``reg_write`` low) into
       the bit's read data ahead of its hold multiplexer (``_11613_``,
       which selects the crossing data of a read, ``SCRATCH`` and ``ID``).
       The review worked the RTL and both netlists through both resets, a
       register reset alone with a local or a crossing read in flight and
       ``REVISION`` read in the first cycle after it, a core reset alone,
       scan shift and back, writes to ``REVISION``, reads of 0x000 to
       0x00F and a crossing read with bit 16 set. The change is correct in
       each case. The weakness is in the testbench. Its register task
       takes ``reg_rdata`` at each acknowledge but drops it for a write,
       so no run checks that a write is acknowledged with zero. Had the
       NOR2 taken a decode of 0x002 without the write term, a write to
       ``REVISION`` would be acknowledged with 0x0001_0000 in place of
       zero, and every bench run would pass.
     - None in the RTL or the layout. The locked testbench is not changed
       beyond the expected ``REVISION`` value, so the write acknowledge
       stays with the equivalence checks, and the README lists the gap.
     - The equivalence of stepping A1's synthesized netlist with its RTL
       (``make equiv``), and sign-off's ``equiv`` and ``rtl`` checks of
       its final netlist (run m04). The planted fault
       ``grade_field_on_write`` acknowledges a write to ``REVISION`` with
       the field, and ``rtl`` fails on it. ``rules`` and ``resets`` read
       0x0001_0101 after each reset, and the planted fault
       ``grade_field_on_next_address`` fails ``rules``.
   * - D19
     - high
     - The plan of release 2.0 kept 7.56 um pin channels because the north
       strip seemed full, with 0.3 um left between the descriptor's
       channel and the content pair. The descriptor's pins face west,
       though, and the 7.84 um between its back and content 0's back face
       no pin edge, so 7.65 um were free. Meanwhile the first compact
       layout's tightest area was the band end of the channel of banks 2
       and 3, at 98% of what detailed routing can fill against release
       1.2's 83%.
     - The macro stage checks content 0 against the descriptor's back plus
       the back gap, and release 2.0 gives the spare room to the channel of
       banks 2 and 3 (15.14 um). Its band end fell from 36.3 to 31.5%
       usage, and with the channel ends kept free of the first placement
       to 25.3%.
     - Runs d04 and d05 (``make RELEASE=2.0 floorplan-survey``).
   * - D20
     - medium
     - Bank 7's pins face the gap that holds the register and scan pins. In
       the first compact layout the gap was 18.05 um, of which bank 7's
       channel takes 7.56 um, and the 99 pins at 0.144 um needed 14.26 um,
       so 39 of them stood in the channel. Its lower half went from 2.0 to
       17.9% usage. The pin stage and the floorplan check both counted the
       whole gap.
     - Release 2.0 places the south pins in the gap less any facing pin
       channel, at the widest pitch of M5 track pairs that fits (0.096 um).
       With ``--compact`` the floorplan check holds them clear of such a
       channel. The frozen builds keep their pins.
     - ``make RELEASE=2.0 floorplan-check``, which failed on run d02's
       layout with 39 pins in the channel and passes on run d05's.
   * - D21
     - medium
     - The floorplan check held every payload bank in the west half of the
       die. In release 2.0 bank 7's centre lies 2.5 um east of the die's
       middle, because the south strip keeps release 1.2's widths in a
       narrower die, and the check failed on every compact layout.
     - With ``--compact`` the check holds each bank west of its strip's
       content macros, and the specification says so for release 2.0.
     - ``make RELEASE=2.0 floorplan-check``. A copy of run d02's layout
       with bank 7 and content row 2 swapped fails it (run d02).
   * - D22
     - medium
     - The integration notes gave only the frozen outline: 114.858 x
       183.870 um, pin centres that lie 7.824 um higher on the west and
       east edges and 4.848 um further east on the south edge than
       release 2.0's, whole bump pads at x = 100 um where release 2.0's
       are 13.2 um wide, and 599 reserved M7 tracks where it has 548.
     - The integration notes give release 2.0's outline, pin offsets,
       pad widths and track count.
     - Document reading against ``views/release_2_0/kalemie_sce.lef``.
   * - D23
     - low
     - The targets of release 2.0 say that the pins' places scale with the
       edges. The plan keeps the pitch and centres each row on the band, so
       the ends of the west row lie 2.8 um from their scaled places.
     - None in the layout. The pitch is kept because 0.288 um is six M4
       tracks and a scaled pitch falls off the track grid. The sign-off
       configuration holds the ports and their order on each edge, and the
       integration notes give the offsets, so that the top places the
       block's neighbours by them.
     - The frozen check of ``ports`` and ``pin_order`` against release
       1.2's final DEF (run d06).
   * - D24
     - low
     - Run d03 said that every macro lies inside the registers' spread at
       every corner. At FF on the first compact layout a macro arrived
       1.8 ps after the latest register, so the skew of 15.9 ps was not the
       registers' own 14.0 ps. Run d01 also gave three figures that the
       survey does not bear out (the shrinking wire, the box of the
       aligners' cells and the delay of the arbiter's paths).
     - The run records give each corner's figures and the survey's.
     - ``make RELEASE=2.0 check-clocks`` (run d06).

   * - D25
     - high
     - Read literally, the release 3.0 plan loaded the ready register from
       the level before the coming write. With ``res_ready`` held low the
       macro then held 64 entries when ``cand_ready`` fell, the candidate
       in the intake register was written as a 65th over the oldest unread
       entry, and one candidate lost its result while another got two.
     - The specification states that the ready register is loaded from the
       level that the edge leaves, after its write and its read, which is
       what the queue does, so the level reaches at most 64. A candidate
       written to the macro counts in the level at the same edge, so the
       next one cannot pass it by the bypass.
     - The ``burst`` run's stall phase (``FIGURE stall_candidates``, four
       release phases) and the macro-pin check of the level and of writes
       over unread entries in every run. The planted fault
       ``queue_ready_at_old_depth`` fails the bench.
   * - D26
     - high
     - The plan booked 3.2 mW for the new queue macro at one access a
       cycle, but both clock pins were on the free clock, and the kit's
       view charges every edge: 4 x 1.345 pJ x 1.125 GHz + 0.129 mW =
       6.18 mW, which takes the block over its 36.75 mW at peak.
     - Each port of the macro is clocked through a ``clock_gate`` opened by
       that port's enable, so its clock pin toggles only on an access, and
       3.2 mW is the Liberty figure at the peak workload's access rate.
     - Release 3.0's power and ir checks in sign-off, with 3.2 mW for the
       macro in its locked limits (run q05), and the equivalence checks of
       its netlists.
   * - D27
     - medium
     - The burst figure took one candidate in four cycles as the filter's
       rate, but the comparator can take a 32-byte candidate every two, at
       which 64 entries give about 134 candidates. Bursts into a 1,500-byte
       packet would then run past its last offset, and later bursts began
       with the engine still busy.
     - The formula counts the four places outside the macro and ``T`` is
       measured (``FIGURE burst_drain_cycles``). Bursts use 4,096-byte
       packets and start from an idle block, and the smallest count is the
       figure.
     - The ``burst`` run on release 3.0, and the same run on release 2.0
       for the comparison.
   * - D28
     - medium
     - A full 64-entry queue of 64-byte-rule candidates waits about 544
       cycles, in which 64 packets of up to 94 bytes start at line rate.
       The last candidates' packets then leave the packet table while their
       windows are still in the ring. With 32 entries no 64-byte rule fits
       a packet short enough.
     - The specification gives the packet lengths below which a full queue
       can lose packets, and the status, ``ST_NOT_IN_BUFFER``.
     - The ``burst`` run's full queue of 64-byte rules in 80-byte packets,
       against the reference model.
   * - D29
     - medium
     - The new macro is 2.28 um wider, the outline grows by about 0.7 um,
       and release 2.0's south strip had 0.02 um to spare besides 0.99 um
       in the gap of the south pins, so the strip does not fit as arranged.
     - The south strip is rearranged. The queue's pins face a channel of
       its own, banks 4 to 7 pair up with their pin edges facing, and the
       gap of the south pins lies between two macro backs and needs no pin
       channel.
     - The floorplan runs of release 3.0 and ``make RELEASE=3.0
       floorplan-check``.
   * - D30
     - medium
     - After a reset from a full queue the plan offered one candidate, which
       always takes the bypass, so a write index left at its old value
       would pass unseen.
     - At least five candidates follow on consecutive cycles, so that two
       pass through the macro, with tags unlike every stale entry.
     - The ``resets`` run.
   * - D31
     - low
     - The closing case of the burst run named the packet's first word,
       where the window check uses the window's, and a window already too
       old at acceptance does not depend on the wait.
     - The window is 1,200 to 1,900 words old at acceptance, so that only
       the wait takes it past the check.
     - The ``burst`` run.
   * - D32
     - low
     - A register access has no fixed latency, so error injection cannot be
       switched around exactly one candidate of a stream.
     - The specification gives the sequence, with the stream stopped and
       the entry's address checked at the macro's pins.
     - The ``parity`` run.
   * - D33
     - low
     - The body of the specification stated release 2.0's queue as the
       block's, for example BIST of addresses 0 to 31 in the macro enables,
       which the bench checks at the pins, and gave no model or mask
       polarity for the new macro.
     - The body names release 3.0's depth where it matters, and release
       3.0's section gives the model and the mask polarity.
     - The macro-pin checks in every run, and the ``bist`` run at addresses
       0 to 63.
   * - D34
     - medium
     - A tag reused every 128 packets meets its own entry at the wrap. The
       129th packet with P0's tag is written over P0's entry, so a same-tag
       drop that matched the entry being written would drop the new packet,
       and every later candidate would get ``ST_NOT_IN_BUFFER``. The plan
       also left the replaced flag's value after an insert open.
     - The specification states that the entry being written is never the
       one dropped and that an insert clears its aged and replaced flags,
       as the RTL does.
     - The ``directed`` run's 129th packet, which reuses the oldest
       packet's tag at the wrap and must be found.
   * - D35
     - medium
     - The interface specification allowed ``ST_NOT_IN_BUFFER`` only after
       newer packets or the ring's 1,920 words. A candidate for a packet
       received before BIST, or before a core reset, finds the table
       cleared with no newer packet and the write pointer unmoved, so a
       correct block would fail a bench written from it.
     - The bound and its release 3.1 statement also allow a clear of the
       table by a core reset or the end of BIST since the packet's first
       beat.
     - The ``directed`` run's core reset with a full table, and the
       ``bist`` run.
   * - D36
     - low
     - The plan listed a tag reused for a newer packet as a source of
       ``ST_NOT_IN_BUFFER``. A lookup after the newer packet's insert finds
       that packet and can report a match from its bytes.
     - Such a reuse is outside the interface specification and its result
       is not defined. It is no longer listed as a source.
     - The ``directed`` run's tag reused in the first cycle after its older
       packet's last result.
   * - D37
     - medium
     - The plan weighed the 128-entry table's die, 20,746 um², against the
       frozen outline's 21,119 um², while release 3.0 holds its own die to
       18,100 um², so the slot was unstated.
     - The specification states that release 3.1 is meant for the slot of
       the frozen outline and holds its die within the locked 21,119 um².
     - The die-area goal of release 3.1's sign-off, 20,806 um² for the
       netlist as built.
   * - D38
     - medium
     - The plan promised a power estimate and gave none. Its own figures
       leave about 1 mW under the 36.75 mW goal, and the new entries add
       384 free-running clock sinks, their tree and 64 tag comparators.
       The first routed layout drew 37.80 mW at peak (run t02).
     - The entries' flags share one clock gate and the entries' own gates
       sit behind one gate per group of eight entries, so no register or
       gate of an entry is on the free clock. The specification gives the
       estimate of the routed layout.
     - The power goal of release 3.1's sign-off, at most 36.75 mW.
   * - D39
     - low
     - The argument against holding ``cand_ready`` low counted 64 packets of
       64 bytes in 400 cycles, where 69 start.
     - Corrected.
     - None needed.
   * - D40
     - low
     - Under a sustained stream of candidates that the queue drains more
       slowly than packets arrive, late candidates pass 128 newer packets,
       after the ring has lost their windows. Counting every table miss as
       lost would then raise the figure above 0 on a correct block.
     - A candidate counts as lost from the table only when its packet has
       128 newer packets while its window's first word is at most 1,920
       words behind the write pointer, for a packet that is neither
       head-lost nor cleared since its first beat.
     - The ``burst`` run's figure, on release 3.1 and, by ``make
       RELEASE=3.1 table-compare``, on release 3.0.
   * - D41
     - low
     - With packets of 48 bytes or less, a closed entry's index comes round
       again within about 553 cycles, so a close notice could reach a copy
       of an older, closed entry with the same index.
     - Only a copy that is still open takes a notice, as the RTL's filter
       does. The specification states it.
     - The ``directed`` run's case of two candidates holding closed copies
       while 128 short packets reuse their indices behind a stalled result
       link. It fails with the filter's open test removed.
   * - D42
     - low
     - The project's utilization limit named releases 2.0 and 3.0 only, and
       the plan's die column did not follow from the synthesis area.
     - The limits name release 3.1, on the cell and macro area that the
       floorplan reads, and the plan's table names the synthesis area as
       such.
     - ``make RELEASE=3.1 floorplan-check``.
