==========================================
s06: whole sign-off under the new limits
==========================================

The specification's limits now hold the die to the outline frozen with the
RTL (``die_area_um2`` at most 21,119 um²) and plan 70,000 cells, twice the
first synthesis at 16 lanes. The whole sign-off ran on commit ed5353a, on
the layout of s04 and s05, in 7.7 minutes::

  PASS  goals        5 of 5 items passed
        pass die_area_um2: 21119 (at most 21119)
  PASS  size         2 of 2 items passed
        pass cells: 34590 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kalemie_sce: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

The die measures 114.858 x 183.870 um, which is 21,118.94 um², so the goal
holds with 0.06 um² to spare. Any change of the outline now fails sign-off.

Worst paths
===========

Setup at SS and hold at FF, from the sign-off timing reports of this run.
The layout is byte-identical to that of s04 and s05, so these are their
paths too.

=====  =====  ========  =========================================  ==================================
Mode   Check  Slack ps  Start to end                               What limits it
=====  =====  ========  =========================================  ==================================
func   setup  +41.6     ``u_regs.u_core.counter[5][2]`` to         32-bit increment of an event
                        ``counter[5][30]``                         counter
func   setup  +55.8     ``u_filter_gather.word_data[4][0]`` to     checksum adder tree of the filter
                        ``u_filter.u_checksum.sum_part[3][3][7]``  (a 188 ps full adder)
func   setup  +64.2     ``u_regs.u_port.crossing_wdata[14]`` to    parity of the register write data,
                        ``u_rule_port.desc_wdata[32]``             inside the 888.9 ps crossing bound
shift  setup  +3407.5   ``rst_n`` to ``res_valid``                 reset pin through to the outputs
                                                                   in ``test_mode``, at 10 ns
func   hold   +9.9      ``u_filter.front[1][84]`` to               flop to flop in the filter's front
                        ``u_filter.front[0][85]``                  queue, no logic between
func   hold   +10.1     ``u_result.g_slot[11].tag[9]`` to          result queue read multiplexer
                        ``u_result.res_data[22]``
func   hold   +17.6     ``u_regs.u_port.scratch[25]`` to           register read multiplexer on
                        ``u_regs.u_port.reg_rdata[14]``            ``reg_clk``
shift  hold   +9.9      the same paths as in ``func``              the shift clock changes setup only
=====  =====  ========  =========================================  ==================================

The worst setup paths are spread over three units, so no single stage
sets the clock. Hold repair aims at 5 ps of slack after the clock tree
and 10 ps after global routing, beyond the 8 ps uncertainty, and the
worst hold paths end at 9.9 ps after detailed routing.

If the margin had to grow, we would first let timing repair work with a
larger setup margin (30 ps in place of 5) and a wider SLVT choice on the
counter and checksum paths, since SLVT is at 3.5% of cells against the
32% limit. Hold would come from a hold margin of 15 ps at global routing,
at the cost of a few hundred more delay buffers. Splitting the counters' carry or the
checksum's adder tree would change the frozen RTL and comes last.
