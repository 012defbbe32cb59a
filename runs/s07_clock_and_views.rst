===================================================
s07: whole sign-off with the clock and view changes
===================================================

This run brings together the changes since s06: the clock tree with its
skew bound and transition limit (r04), the macro power at the
specification's figures (r07 and r10), the hand-off views with their
committed LEF and timing models (r06), the macro enable checks of the
testbench (r08) and the planted faults. It ran on the layout of commit
cd0d1f7, which is byte-identical to that of r04, with ``make sim handoff``,
then ``signoff run signoff/kalemie_sce.toml --record`` and ``make checks``,
in 24 minutes in all::

  PASS  rebuilt      4 of 4 items passed
  PASS  faults       4 of 4 items passed
  PASS  mutants      2 of 2 items passed   (30 of 30, 1 proved equivalent; control 19 of 20)
  PASS  ir           drop/VDD 1.2201 % (at most 2.4), 8.54 mV at clkbuf_macro_2 (17.01, 181.17)
                     drop/VSS 1.0961 % (at most 2.4), 7.67 mV at clkbuf_macro_2 (17.01, 181.44)
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kalemie_sce: 30 passed; not applicable: frozen, antenna, levels, record

The record check was left out by ``--record``, which wrote the new figures
to ``runs/signoff.csv``. Setup moved by more than 2% of the period against
s06, as the clock tree change made it move, and power halved with the
macro views.

=================================  ===================  ===================
Figure (sign-off)                  s06                  s07
=================================  ===================  ===================
Setup slack at SS                  +41.6 ps             +31.7 ps
Hold slack, worst mode and corner  +9.9 ps              +8.3 ps
Clock skew                         19.4 ps              19.1 ps
Clock slew at register pins, TT    30.9 ps              27.3 ps
Power at peak, TT                  87.08 mW             38.51 mW
Macro power                        68.31 mW             20.90 mW
IR drop at peak, VDD / VSS         2.02 / 1.83%         1.22 / 1.10%
Mutants caught, all / control      28 of 30 / 19 of 20  30 of 30 / 19 of 20
Faults planted and caught          none listed          4 of 4
Committed views equal to rebuilt   none listed          4 of 4
Placed standard cells              39,806               39,881
Standard-cell area                 6,520.6 um²          6,528.6 um²
Wire length                        289,228 um           293,860 um
=================================  ===================  ===================

The project's checks passed on the same layout:

============================  ================================================================
Check of the project          Result
============================  ================================================================
scan shift, hand-off netlist  8 chains of 1,147 to 1,148 flops, every bit as expected
four-state reset              control outputs known for 1,000 cycles after both resets
SLVT share                    1,624 of 39,881 logic cells (4.1%, limit 32%)
IR map at 1.25 times peak     VDD 10.7 mV (1.53%), VSS 9.6 mV (1.37%), limit 21.0 mV
clock trees                   skew at most 22.6 ps (limit 30), slew at most 46.0 ps (limit 70)
floorplan and scan targets    met
free M7 tracks                final DEF and LEF abstract free
hand-off views                every view read back, timing models within 2 ps of the block
                              with the top's lines
============================  ================================================================

Worst paths
===========

Setup at SS and hold at FF, from the sign-off timing reports of this run.

=====  =====  ========  ==============================================  ====================================
Mode   Check  Slack ps  Start to end                                    What limits it
=====  =====  ========  ==============================================  ====================================
func   setup  +31.7     ``res_ready`` to ``u_result.taken[4]``          result queue's slot count after the
                                                                        440 ps input budget
func   setup  +44.3     ``u_filter.packet_length[11]`` to               16-bit age subtraction of the filter
                        ``u_filter.age[11]``
func   setup  +44.9     ``u_filter.u_checksum.ramp_part[2][1][5]``      checksum compare into the pass
                        to ``u_comparator.u_pass_fifo.entry[1][2]``     mask (a 124 ps full adder)
shift  setup  +3440.7   ``rst_n`` to ``res_valid``                      reset pin through to the outputs in
                                                                        ``test_mode``, at 10 ns
func   hold   +9.4      ``u_comparator.u_chunk_fifo.read_index[0]``     FIFO index to its entries, one gate
                        to ``u_comparator.u_chunk_fifo.entry[2][136]``
func   hold   +9.6      ``u_filter_gather.word_data[3][16]`` to         first checksum stage
                        ``u_filter.u_checksum.ramp_part[1][0][2]``
func   hold   +14.6     ``u_regs_reset.delay[0]`` to                    flop to flop in the register reset
                        ``u_regs_reset.delay[1]``                       synchronizer
shift  hold   +8.3      ``scan_in[6]`` to                               scan input at 0 ps of input delay
                        ``u_comparator.u_content_fifo.entry[3][116]``   against a late leaf of the tree
=====  =====  ========  ==============================================  ====================================

The worst setup paths now start at the ``res_ready`` input, whose 440 ps
budget leaves 449 ps for the result queue's slot count. The clock tree
change moved the register that the port budgets count from, and with it
about 10 ps of this path. The worst hold path in ``shift`` is a scan input
with no input delay against a leaf 20 ps later than the mean.

If the margin had to grow, we would first give timing repair a setup
margin of 30 ps in place of 5, with more SLVT allowed on the result queue
and filter paths (4.1% of cells now against the 32% limit), and move the
``res_ready`` flops next to their pin. Hold would come from a hold margin of
15 ps at global routing, at the cost of a few hundred delay buffers.

The DRC deck of sign-off samples 46 of the die's 228 windows. Four more
draws on this layout (``signoff run ... --only drc --seed N`` for N from 2
to 5) also passed, each with no violation outside the rules that stock
blocks break too. How many windows the five draws cover together was not
counted.

What was not checked: the DRC deck never ran on the whole die, the IR and
power figures rest on the specification's macro power and typical-only
macro views, and the scan shift check runs without delays.
