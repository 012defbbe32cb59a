=====================================================
r11: the queue macro without its own grid, as a fault
=====================================================

The queue macro has a denser grid of its own, added in r03 when sign-off
counted 7.2 mW for it. We tried leaving that grid out as a planted fault
for the sign-off IR check: the ``queue`` grid of the grid script removed
(its ``define_pdn_grid``, stripes and connections), so that the queue
takes the shared macro straps, the layout rebuilt from the grid stage on
the flow of commit cd0d1f7, and ``signoff run ... --only power,ir,grid`` on
the result::

  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
        pass drop/VDD: 1.2186 % (at most 2.4), 8.53 mV at clkbuf_macro_2 (17.01, 181.17)
        pass drop/VSS: 1.0946 % (at most 2.4), 7.67 mV at clkbuf_macro_2 (17.01, 181.44)

=====================================  ==============  ===================
Figure                                 s07             without queue grid
=====================================  ==============  ===================
IR drop at peak, VDD / VSS             1.22 / 1.10%    1.22 / 1.09%
Worst point                            north strip     north strip
Power at peak                          38.51 mW        38.51 mW
=====================================  ==============  ===================

At the specification's 1.0 mW the queue no longer limits the drop, and the
worst point stays in the north strip's pin channels with or without its
grid. The IR check therefore can't catch this change, and it is not listed
as a fault. The queue keeps its grid, which costs no routing, and the
grid's sizing is derived in the specification (run r05).
