==============================================
r06: hand-off views and the models' exceptions
==============================================

This run rebuilt the hand-off views from the layout of commit ed5353a with
the generator of commit 2648eaf, and compared the timing models with the
flat block, port by port, at SS, TT and FF. The flat block reads +41.6 ps of
setup slack at SS and +9.9 ps of hold at FF on sign-off's parasitics. The earlier models were known only to leave out "the clock-crossing
bounds". Those crossings turned out to lie wholly inside the block, so no
port arc depends on them. What the models did lose lies at the ports.

How we compared. OpenSTA times the block flat on the hand-off netlist and
SPEF with the block's own constraints, and writes each port's worst setup
and hold slack. The model is then placed as a cell in a wrapper with one
port for each pin and the same port budgets. The block's port delays count
from a register's clock pin, so each delay moves by that pin's arrival. The
wrapper is timed alone and then with the constraints that the top adds.
Paths that end at the reset bypass gate, which ``test_mode`` holds in
``func``, are no timing check and are left out on both sides.

What the models timed differently, model alone against the block at SS:

=========================  ===========================  ==========================
Port                       Block                        Model alone
=========================  ===========================  ==========================
``rst_n``, ``reg_rst_n``   max 888.9 ps without clock   untimed
                           latency, +741 and +780 ps
``scan_in`` in ``func``    the same bound, +92 to       29 to 34 ps tighter, and
                           +197 ps                      ``scan_in[0]`` -616 ps as
                                                        a crossing to ``reg_clk``
``scan_out`` in ``func``   false                        clk-to-output arcs of up
                                                        to 872 ps
outputs                    with 5% OCV derate           no derate, about 10 ps
                                                        better in setup and 25 ps
                                                        in hold
``s_axis_tuser``,          timed                        up to 10 ps tighter in
``s_axis_tvalid``                                       setup and 22 ps in hold
register port inputs,      timed                        3 to 6 ps tighter
``res_ready``
=========================  ===========================  ==========================

Cause. The layout tool's model writer drops every exception given with
``-to`` or ``-through`` and says so in its log. That removed the false path
to ``scan_out``. It keeps the hold false paths given with ``-from``, so the
reset pins and scan inputs have no hold arcs, as in the block. A maximum
delay has no form in Liberty at all, and the writer turned the bound on the
reset pins and scan inputs into setup arcs that include the clock tree's
latency. A top that applied the same 888.9 ps bound at those pins would
then gain the latency, and at SS they read 88 to 188 ps better than the
block. The writer also leaves the OCV
derate out of its delay arcs. OpenSTA's own writer was tried in its place on
the same files and did worse: it kept the ``scan_out`` arcs too, and read
585 port checks at SS better than the block, by up to 138 ps in hold.

Fix. The generator now disables the eight ``scan_out`` port buffers before
it writes a model, so the false path shows as a pin without arcs. It writes
a second model with ideal clocks and takes the arcs of ``rst_n``,
``reg_rst_n`` and ``scan_in`` from it. The top applies the bound and the
derate with the lines in the integration notes ("Constraints the top must
add"), which are also handed off as ``kalemie_sce.top.sdc``. With those
lines no port reads better than the block by more than 1.2 ps at any corner
(``s_axis_tready``, setup at SS), and the check allows 2 ps for the
interpolation in the model's tables. The ports where the model is tighter
are left as they are.

SPEF. The layout tool's own extraction gave net capacitances a median 18%
above what sign-off extracts from the same DEF. Sign-off extracts ASAP7 once,
with OpenROAD, and times all three corners on that file. The SPEF view is
now extracted the same way and matches sign-off's net for net, and the
models are written from it, so the slow corner's worst setup slack in the
model session went from +36.7 to +40.7 ps.

From ``build/views/run/ports/compare.log``::

  ss: 362 ports, clocks clk, reg_clk left out
   model with the top's constraints against the block (320 ports within 2.0 ps):
    rst_n                        setup pessimistic         model -11.7 to -11.7 ps
    s_axis_tuser (16 pins)       hold  pessimistic         model -22.0 to -11.7 ps
    scan_in (8 pins)             setup pessimistic         model -11.2 to -6.0 ps
  PASS: timing models: with the top's constraints no port reads better than the block by more than 2.0 ps, at ss, tt, ff

=====================================  ========================  ======================
Figure                                 before                    after
=====================================  ========================  ======================
Ports read better than the block       ``scan_out`` timed, and   none beyond 2 ps
at SS                                  reset and scan inputs by
                                       88 to 188 ps with the
                                       bound at the pin
Ports the model leaves untimed         ``rst_n``, ``reg_rst_n``  none with the top's
                                                                 lines
SPEF against sign-off's                median +18%               equal
Two builds from one database           not compared              byte for byte equal
                                                                 (LEF, models, SDC,
                                                                 SPEF)
=====================================  ========================  ======================

From a clean clone of commit 9159cc4, ``make handoff`` rebuilt the same
final DEF and the same LEF, models, SDC and SPEF byte for byte in about
10 minutes, and the sign-off command's ``rebuilt`` check passed there on the
committed copies (4 of 4 items).

Scan. The chain order is now checked on the netlist that is handed off,
with the clock tree and hold buffers in it, rather than on the placed one.
The simulation also peeks at the lockup latch. It passed in 4 s::

  PASS: scan shift: 8 chains of 1147 to 1148 flops, 18368 shifts, every bit and flop as expected

What stays unchecked. The models cover ``func`` only, and shift is timed
only inside the block. The ports where the model is up to 22 ps tighter
were not traced to their cause beyond the observation that one arc stands
for all registers that such a pin reaches. Timing through the SRAM macros
is an estimate. The scan shift simulation runs without delays.
