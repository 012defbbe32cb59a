=====================================================
u01: reg_ack in a register reset, and the queue views
=====================================================

The interface specification has ``reg_ack`` low while the register side is
in reset, and the domain enters reset when the synchronizer's output falls,
after the second ``reg_clk`` edge that follows the fall of ``reg_rst_n``.
``reg_port`` drove ``reg_ack`` straight from its handshake flop, whose
synchronous clear acts only at the third edge. An acknowledge that the flop
took at the second edge (the core's acknowledge arriving through its
synchronizer, or a local request first sampled there) was therefore still
on the port when the requester sampled it at the third edge. The core ports
did not have the fault, because ``ingress``, ``cand_queue`` and ``result``
already AND their ready and valid outputs with the domain reset.

Fix
===

The flop is now ``ack_held``, which ``port_idle`` keeps using, and the port
is ``ack_held`` AND ``regs_rst_n``. The mend is ``eco/reg_ack_reset.patch``,
applied after release 1.1's patch, so that every build from release 1.1 on
carries it. Release 1.0's RTL stays as it is, because release 1.0 is the
frozen start of release 1.1's ECO. On release 1.0's routed layout, release
1.1's ECO puts an AND2 in front of ``reg_ack``'s output buffer
(``eco/reg_ack_reset_netlist.tcl``), with the reset synchronizer's output
inverter as its second input.

Bench
=====

The same patch adds to the ``resets`` run a register reset of the minimum
length (8 cycles) in each ``reg_clk`` cycle of a local read (``ID``) and of a
core read (``CNT_RESULTS``), from two cycles before the request to twelve
after it, with ``reg_req`` dropped one cycle after the later of the fall and
the request, or held through the reset. The pins are driven by the case
itself, so that the request can stay high or rise after the fall. It checks
``reg_ack`` low at the third edge after the fall and at every later edge of
the reset, and that a held request is served once the reset ends.

=====================================  ===========================================================
RTL                                    ``resets`` run with the new case (simulator)
=====================================  ===========================================================
release 1.1 before the mend            BENCH FAIL, 26 times ``reg_ack 1 at edge 3``: the local read
                                       with ``reg_req`` held at leads -1 to 12, the core read with
                                       ``reg_req`` held at leads 2 to 12, and the core read with the
                                       request dropped at lead 7, whose acknowledge arrives at the
                                       second edge
release 1.1 with the mend              BENCH PASS
grade A1, releases 1.2 to 3.1 with     BENCH PASS each (the grade at 0.8333 ns)
the mend
=====================================  ===========================================================

Hand-off views of the queue macro
=================================

The flat SDC views were written on the hand-off netlist with the 32x46
queue Liberty read for every build. Releases 3.0 and 3.1 put the queue in a
``fakeregfile_64x64``, which OpenSTA then linked as a black box, and the
derate's pattern matched no cell of the netlist, so those SDCs left the
queue macro at the global 5% instead of the 10% that sign-off uses. Release
3.0's timing models were also written with the 32x46 view, which left the
macro out of the model (area 10,987.362 um², below release 2.0's
11,094.430). Both writers now read the build's own queue view and stop on a
cell without Liberty. Seen to fail on release 3.0 given the 32x46 view:

============================  ==========================================================
Writer                        Message
============================  ==========================================================
``views/mode_sdc.tcl``        ``no Liberty for 1 cells: u_cand_queue.u_wrap.u_macro``
``views/views.tcl``           ``views: no Liberty for fakeregfile_64x64``
============================  ==========================================================

Release 3.0's models now give area 11,259.172 um² and its SDC views derate
``fakeregfile_64x64`` at 0.90 and 1.10.

On the first mended layout of release 3.0, in a larger outline than its
own (run u02), the read-back of the models failed once: at SS the model read
``res_valid`` 2.2 ps early against the flat block (216.20 against 213.99 ps
of slack), over the 2.0 ps that the check allows. The path leaves the core
reset synchronizer through an inverter tree of 34 loads with 83 ps edges.
The model's late fall arc at the wrapper's clock edge (16.3 ps) and 6.12 fF
is interpolated between the table's points at 0 and 40 ps, where the arc
grows faster at first, and comes out 2 ps short. As for release 1.2's
outputs, the top's constraints now give release 3.0's outputs 1% more late
derate, and the check's 2.0 ps was not changed.
