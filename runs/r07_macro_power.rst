=====================================================
r07: macro power at the specification's figures
=====================================================

The specification takes 1.5 mW for each ``fakeram7_256x34`` and 1.0 mW for
the queue macro, 20.5 mW in all, but s04 reported 68.3 mW of macro power.
A whole sign-off run on the layout and configuration of s04 gave the same
figure, and its power table (``power/instances.tsv``) showed why. Each
256x34 drew 3.2 mW of Liberty power and the queue macro 6.2 mW, almost all
of it the kit's 1.345 pJ on every edge of a clock pin, and sign-off added
``power.macro_mw`` of the limits on top::

  instance                          cell               internal_w  switching_w  leakage_w  total_w
  u_cand_queue.u_wrap.u_macro       fakeregfile_32x46  0.00606107  1.9653e-06   0.0001289  0.00619193
  u_payload_bank[0].u_wrap.u_macro  fakeram7_256x34    0.00304673  2.12741e-05  0.0001289  0.00319691

The ir check took the same sums for each macro, 7.19 mW for the queue and
about 4.7 mW for each 256x34, and the IR map scales the ir check's
voltages, so all three counted each macro twice. This is the 7 mW of the
queue in r03.

Sign-off now reads copies of the kit's typical macro views with their
internal power tables and leakage set to zero (``make macro-libs``, named
for the typical corner in the sign-off configuration). The slow and fast
corners keep the kit's views, and timing is unchanged, since only power
groups differ. We ran ``signoff run --only power,ir`` on commit 2cd5c13,
on the layout of s04::

  PASS  power        4 of 4 items passed, 226 s
          pass total: 39.68 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed, 335 s
          pass drop/VDD: 1.0799 % (at most 2.4), 7.56 mV at clkbuf_macro_9 (97.794, 181.17)
          pass drop/VSS: 1.0499 % (at most 2.4), 7.35 mV at clkbuf_macro_4 (42.66, 181.44)
  figures: power_mw=39.678 internal_power_mw=12.558 ... macro_power_mw=20.909

The macros now draw 20.5 mW and the 0.41 mW of switching power of the
wires that they drive, which sign-off books to the driver.

=================================  ============  ============
Figure                             s04           r07
=================================  ============  ============
Power at peak                      87.08 mW      39.68 mW
Macro power                        68.31 mW      20.91 mW
IR drop at peak, VDD / VSS         2.02 / 1.83%  1.08 / 1.05%
IR map at 1.25 x peak, VDD / VSS   2.52 / 2.29%  1.35 / 1.31%
=================================  ============  ============

The IR map of r07 is ``r07_ir_map.png``. The worst pins are where s04 had
them, near the north edge in the pin channels of the north macro strip.

The macros, corners, slack and electrical checks then ran on the same
configuration and layout, with the TT timing reading the new views. All
passed with the slacks of s04::

  PASS  macros       11 of 11 items passed, 150 s
  PASS  slack        45 of 45 items passed, 210 s
  figures: period_ns=0.8889 setup_slack_ns=0.041596 hold_slack_ns=0.009872

No whole sign-off run was made on this configuration. The figures remain
estimates, because the macros have only typical views and the
specification's power figures.
