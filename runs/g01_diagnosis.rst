=====================================================
g01: the routed layout of release 1.1 at 833.3 ps
=====================================================

Before laying out the 1.2 GHz grade we timed the finished layout of release
1.1 (final DEF e14393e9549d, run e03) with the grade's constraints: the
sign-off configuration of the grade, ``--only slack``, with its layout and
netlist pointed at release 1.1 (``-D layout=build/eco/pnr -D
synth=build/eco/synth``). The core period is 833.3 ps and every port budget
stays at its absolute value, so the ports lose the whole 55.6 ps while
paths inside the core lose it only against their own slack.

Setup at SS in ``func`` came out at -24.0 ps, with 17 of 19,157 endpoints
missing and a total of -129.7 ps. Hold was unchanged, +7.95 ps at FF in
``shift``, and ``shift`` setup has microseconds to spare::

  fail setup/func/SS: -0.023986 ns (at least 0), res_ready to u_result.taken[4]$_SDFF_PP0_/D; 17 of 19157 endpoints miss, by 0.1297 ns in all
  figures: period_ns=0.8333 setup_slack_ns=-0.023986 hold_slack_ns=0.007952

The endpoints within 20 ps of failing, grouped by the unit that captures and
the unit or port that launches:

=====================================  =========  ========  =================
Capture from launch                    Endpoints  Failing   Worst slack (ps)
=====================================  =========  ========  =================
``u_result`` from ``res_ready``        4          3         -24.0
``u_filter`` from ``u_filter``         7          4         -11.3
``u_comparator`` from ``u_filter``     4          2         -10.7
``u_regs`` from ``res_ready``          46         8         -4.6
``u_filter`` from ``u_filter_gather``  7          0         +4.5
``u_filter_gather`` from ``u_filter``  6          0         +16.1
``u_ingress`` from ``s_axis_tvalid``   1          0         +17.0
``u_comparator`` internal              3          0         +17.7
=====================================  =========  ========  =================

The groups that the plan named as risks are far from it. The bank arbiter's
registers have +110.6 ps, the payload banks' address and data pins +120.8 ps,
the compare gather +80.2 ps, the other macros' pins +145.8 ps or more, and
every output port +126 ps or more.

``res_ready`` is the one input that the reference register's 440 ps leaves
short. It feeds the in-flight and taken counts of ``u_result`` through an
OA21, an INVx6 of fanout 53 and a chain of four full adders (338 ps from
the pin to ``taken[4]``), and the delivered-result counters of
``u_regs.u_core`` through the same fanout. Its capture flops were clocked at
196 ps, 29 ps ahead of the reference register at 225 ps, so the port path
also lost that skew. The filter's ``packet_length`` to ``age`` and the
checksum to the comparator's pass queue are internal paths that had about
44 ps of slack at 888.9 ps and lost all 55.6 ps of the shorter period.

So no RTL change is called for. The plan for the grade was synthesis at the
grade's clock, so that the counters and the filter's compare get restructured
against the real input delay, and a layout built afresh at 833.3 ps, so that
placement and repair see the period from the start. The clock tree keeps its
rule of one target for every leaf. Pulling ``u_result`` later by a useful
skew would help ``res_ready`` but would need a written reason per register
group and stays within the 30 ps that sign-off allows at port registers, so
it was held back until the first layout showed whether it was needed. It was
not (run g02).
