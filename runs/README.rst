====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slacks are in ps at the slow corner (setup) and the worst corner
(hold), from the stage's own report unless the row says sign-off. Area is
the standard-cell area without fill, taps and macros.

====  ========  =====================  =====  ====  =====  ========  =====  ========  ===============================
Run   Commit    Stage reached          WNS    TNS   Hold   Overflow  DRC    Area um2  Record
====  ========  =====================  =====  ====  =====  ========  =====  ========  ===============================
r01   5c20617   placement              +19.0  0     +29.9  n/a       n/a    6,217     `r01 <r01_first_placement.rst>`_
r02   3134ef2   GDS                    +50.7  0     +11.5  0         0      6,568     `r02 <r02_first_route.rst>`_
s01   3134ef2   whole sign-off         +55.9  0     -0.4   0         0      6,568     `s01 <s01_first_signoff.rst>`_
r03   dd4cbe7   GDS                    +41.2  0     +10.8  0         0      6,502     `r03 <r03_ir_and_hold.rst>`_
s02   dd4cbe7   whole sign-off         +43.8  0     +10.5  0         0      6,502     `s02 <s02_second_signoff.rst>`_
s03   9e957e3   whole sign-off         +37.8  0     +9.2   0         0      6,511     `s03 <s03_third_signoff.rst>`_
s04   0780dd1   whole sign-off, PASS   +41.6  0     +9.9   0         0      6,521     `s04 <s04_signoff_pass.rst>`_
s05   e63dd05   make signoff, PASS     +41.6  0     +9.9   0         0      6,521     `s05 <s05_clean_signoff.rst>`_
s06   ed5353a   whole sign-off, PASS   +41.6  0     +9.9   0         0      6,521     `s06 <s06_new_limits.rst>`_
r04   7fb4a32   GDS                    +29.3  0     +7.3   0         0      6,529     `r04 <r04_clock_limits.rst>`_
r04   7fb4a32   sign-off, 8 checks     +31.7  0     +8.3   0         0      6,529     `r04 <r04_clock_limits.rst>`_
r08   9340274   bench and mutants      n/a    n/a   n/a    n/a       n/a    n/a       `r08 <r08_macro_enables.rst>`_
r06   2648eaf   hand-off views         +41.6  0     +9.9   n/a       n/a    6,521     `r06 <r06_views.rst>`_
r07   2cd5c13   sign-off power and ir  n/a    n/a   n/a    n/a       n/a    6,521     `r07 <r07_macro_power.rst>`_
r05   7ed3df3   IR drop by layer       n/a    n/a   n/a    n/a       n/a    6,521     `r05 <r05_drop_by_layer.rst>`_
r09   455d823   whole sign-off, FAIL   +41.6  0     +9.9   0         0      6,521     `r09 <r09_signoff_macro_views.rst>`_
r10   455d823   whole sign-off, PASS   +41.6  0     +9.9   0         0      6,521     `r10 <r09_signoff_macro_views.rst>`_
s07   cd0d1f7   whole sign-off, PASS   +31.7  0     +8.3   0         0      6,529     `s07 <s07_clock_and_views.rst>`_
r11   cd0d1f7   power and ir, trial    n/a    n/a   n/a    n/a       n/a    n/a       `r11 <r11_queue_grid_trial.rst>`_
s08   7e6e45f   make signoff, release  +31.7  0     +8.3   0         0      6,529     `s08 <s08_release.rst>`_
e01   0427042*  ECO, whole sign-off,   n/a    n/a   n/a    0         0      n/a       `e01 <e01_first_eco_signoff.rst>`_
                FAIL
e02   0427042*  ECO, whole sign-off,   n/a    n/a   n/a    0         0      n/a       `e02 <e01_first_eco_signoff.rst>`_
                FAIL
e03   30e9376   ECO, whole sign-off,   +31.6  0     +8.0   0         0      6,630     `e03 <e03_eco_signoff.rst>`_
                PASS
s09   8323577   make signoff, release  +31.6  0     +8.0   0         0      6,630     `s09 <s09_release.rst>`_
                1.1
g01   2c6cbc4*  1.1 layout at 833.3    -24.0  -130  +8.0   n/a       n/a    6,630     `g01 <g01_diagnosis.rst>`_
                ps, sign-off slack
g02   c6e75f5   grade 1.2 GHz, GDS,    +33.3  0     +9.6   0         0      6,678     `g02 <g02_first_layout.rst>`_
                sign-off 9 checks
g03   37973fe   grade 1.2 GHz, whole   +33.3  0     +9.6   0         0      6,678     `g03 <g03_grade_signoff.rst>`_
                sign-off, PASS
s10   7616deb   make signoff, both     +31.6  0     +8.0   0         0      6,630     `s10 <s10_release.rst>`_
                grades, 1.1
s10   7616deb   make signoff, both     +33.3  0     +9.6   0         0      6,678     `s10 <s10_release.rst>`_
                grades, 1.2 GHz
g04   7616deb   grades compared        n/a    n/a   n/a    n/a       n/a    n/a       `g04 <g04_grades_compared.rst>`_
p01   7d3feec   power split of         n/a    n/a   n/a    n/a       n/a    6,630     `p01 <p01_power_diagnosis.rst>`_
                release 1.1
p02   7d3feec*  1.2, clock gates,      +20.4  0     +9.7   0         0      n/a       `p02 <p02_clock_gates.rst>`_
                GDS
p03   7d3feec*  1.2, tree sized by     +52.7  0     +10.2  0         0      n/a       `p03 <p03_clock_tree.rst>`_
                load, GDS
p04   6b4d1ed   1.2, whole sign-off,   +61.7  0     +9.6   0         0      6,239     `p04 <p04_signoff.rst>`_
                FAIL (rtl)
p04   5368674   1.2, whole sign-off,   +69.3  0     +6.7   0         0      6,259     `p04 <p04_signoff.rst>`_
                FAIL (electrical)
p04   000b706   1.2, whole sign-off,   +37.1  0     +8.2   0         0      6,251     `p04 <p04_signoff.rst>`_
                PASS
p05   000b706   releases 1.1 and 1.2   n/a    n/a   n/a    n/a       n/a    n/a       `p05 <p05_releases_compared.rst>`_
                compared
s11   c9b4f5b   make signoff, 1.1,     +31.6  0     +8.0   0         0      6,630     `s11 <s11_release.rst>`_
                grade and 1.2, 1.1
s11   c9b4f5b   make signoff, 1.1,     +33.3  0     +9.6   0         0      6,678     `s11 <s11_release.rst>`_
                grade and 1.2, grade
s11   c9b4f5b   make signoff, 1.1,     +37.1  0     +8.2   0         0      6,251     `s11 <s11_release.rst>`_
                grade and 1.2, 1.2
p06   d9be65a*  1.2 against 1.1,       n/a    n/a   n/a    n/a       n/a    n/a       `p06 <p06_release_rtl_proof.rst>`_
                proof, PASS
p06   d9be65a*  1.2 against 1.1, bad   n/a    n/a   n/a    n/a       n/a    n/a       `p06 <p06_release_rtl_proof.rst>`_
                input, FAIL
m01   d9be65a*  A1 change list         n/a    n/a   n/a    n/a       n/a    n/a       `m01 <m01_change_list.rst>`_
m02   d9be65a*  A1 metal ECO, GDS      +33.5  0     +10.0  0         0      6,678     `m02 <m02_metal_eco.rst>`_
m03   ab8d659   A1 spares left         n/a    n/a   n/a    n/a       n/a    n/a       `m03 <m03_spare_inventory.rst>`_
m04   ab8d659   A1, whole sign-off,    +31.2  0     +9.6   0         0      6,678     `m04 <m04_signoff.rst>`_
                FAIL (record)
m04   ab8d659   A1, whole sign-off,    +31.2  0     +9.6   0         0      6,678     `m04 <m04_signoff.rst>`_
                PASS
m05   ab8d659   steppings A0 and A1    n/a    n/a   n/a    n/a       n/a    n/a       `m05 <m05_steppings_compared.rst>`_
                compared
s12   7503222   make signoff, 1.1,     +31.6  0     +8.0   0         0      6,630     `s12 <s12_release.rst>`_
                A0, A1 and 1.2, 1.1
s12   7503222   make signoff, 1.1,     +33.3  0     +9.6   0         0      6,678     `s12 <s12_release.rst>`_
                A0, A1 and 1.2, A0
s12   7503222   make signoff, 1.1,     +31.2  0     +9.6   0         0      6,678     `s12 <s12_release.rst>`_
                A0, A1 and 1.2, A1
s12   7503222   make signoff, 1.1,     +37.1  0     +8.2   0         0      6,251     `s12 <s12_release.rst>`_
                A0, A1 and 1.2, 1.2
d01   989d80a   2.0 plan, survey of    +461   n/a   n/a    0         n/a    6,251     `d01 <d01_compact_plan.rst>`_
                1.2's layout
d02   40930fe   2.0 first floorplan,   +43.3  0     +9.1   0         0      6,318     `d02 <d02_first_compact_layout.rst>`_
                whole sign-off, PASS
d03   40930fe*  2.0 macro clock        n/a    n/a   n/a    n/a       n/a    n/a       `d03 <d03_macro_clocks.rst>`_
                trials
d04   40930fe*  2.0 second             +34.7  0     +9.6   1         0      6,267     `d04 <d04_second_floorplan.rst>`_
                floorplan, GDS
d05   ad41e4b   2.0 third floorplan,   +29.0  0     +9.9   0         0      6,261     `d05 <d05_third_floorplan.rst>`_
                GDS
d06   ad41e4b   2.0, whole sign-off,   +35.3  0     +9.4   0         0      6,261     `d06 <d06_signoff.rst>`_
                PASS
s13   ad41e4b   make signoff, five     +31.6  0     +8.0   0         0      6,630     `s13 <s13_release.rst>`_
                builds, 1.1
s13   ad41e4b   make signoff, five     +33.3  0     +9.6   0         0      6,678     `s13 <s13_release.rst>`_
                builds, A0
s13   ad41e4b   make signoff, five     +31.2  0     +9.6   0         0      6,678     `s13 <s13_release.rst>`_
                builds, A1
s13   ad41e4b   make signoff, five     +37.1  0     +8.2   0         0      6,251     `s13 <s13_release.rst>`_
                builds, 1.2
s13   ad41e4b   make signoff, five     +35.3  0     +9.4   0         0      6,261     `s13 <s13_release.rst>`_
                builds, 2.0
q01   424c231   3.0 plan, survey of    n/a    n/a   n/a    0         n/a    n/a       `q01 <q01_queue_plan.rst>`_
                2.0's layout
q02   cc4707e   3.0 first floorplan,   +32.1  0     +8.2   0         0      n/a       `q02 <q02_first_queue_floorplan.rst>`_
                GDS, sign-off OPEN
q03   fb7973e   3.0 second floorplan,  +39.8  0     +7.5   0         0      6,236     `q03 <q03_second_queue_floorplan.rst>`_
                whole sign-off, OPEN
q04   fb7973e   3.0 and 2.0 benches,   n/a    n/a   n/a    n/a       n/a    n/a       `q04 <q04_queue_bench.rst>`_
                burst figures
s14   d061ada   make signoff, five     +31.6  0     +8.0   0         0      6,630     `s14 <s14_release.rst>`_
                earlier builds, PASS
s14   4ab8b7c   make signoff-grade,    +39.8  0     +7.5   0         0      6,236     `s14 <s14_release.rst>`_
                3.0, OPEN (tool rows)
q05   b315190*  3.0 own limits, whole  +39.8  0     +7.5   0         0      6,236     `q05 <q05_own_limits_signoff.rst>`_
                sign-off, FAIL
                (record)
q05   b315190*  3.0 own limits, whole  +39.8  0     +7.5   0         0      6,236     `q05 <q05_own_limits_signoff.rst>`_
                sign-off, record
                written, PASS
q05   b315190*  3.0, --release, PASS   +39.8  0     +7.5   0         0      6,236     `q05 <q05_own_limits_signoff.rst>`_
s15   1fa6528   make signoff, six      +31.6  0     +8.0   0         0      6,630     `s15 <s15_release.rst>`_
                builds, 1.1
s15   1fa6528   make signoff, six      +33.3  0     +9.6   0         0      6,678     `s15 <s15_release.rst>`_
                builds, A0
s15   1fa6528   make signoff, six      +31.2  0     +9.6   0         0      6,678     `s15 <s15_release.rst>`_
                builds, A1
s15   1fa6528   make signoff, six      +37.1  0     +8.2   0         0      6,251     `s15 <s15_release.rst>`_
                builds, 1.2
s15   1fa6528   make signoff, six      +35.3  0     +9.4   0         0      6,261     `s15 <s15_release.rst>`_
                builds, 2.0
s15   1fa6528   make signoff, six      +39.8  0     +7.5   0         0      6,236     `s15 <s15_release.rst>`_
                builds, 3.0
t01   e17eb78   3.1 trial synthesis,   n/a    n/a   n/a    n/a       n/a    6,585     `t01 <t01_table_plan.rst>`_
                two fixes
t02   e17eb78*  3.1 layout c, GDS      +38.9  0     +8.1   0         0      n/a       `t02 <t02_table_layouts.rst>`_
t02   e17eb78*  3.1 layout d, stopped  -75.9  -833  n/a    149%      n/a    n/a       `t02 <t02_table_layouts.rst>`_
                at global route
t02   e17eb78   3.1 layout e, GDS      +51.2  0     +8.9   0         0      8,482     `t02 <t02_table_layouts.rst>`_
t03   26e2ca4   3.1 whole sign-off,    +53.5  0     +7.7   0         0      8,482     `t03 <t03_table_signoff.rst>`_
                record written, FAIL
                (die-area goal)
t03   0702895   3.1, --release, PASS   +53.5  0     +7.7   0         0      8,482     `t03 <t03_table_signoff.rst>`_
s16   3cd6f57   make signoff, seven    +31.6  0     +8.0   0         0      6,630     `s16 <s16_release.rst>`_
                builds, 1.1
s16   3cd6f57   make signoff, seven    +33.3  0     +9.6   0         0      6,678     `s16 <s16_release.rst>`_
                builds, A0
s16   3cd6f57   make signoff, seven    +31.2  0     +9.6   0         0      6,678     `s16 <s16_release.rst>`_
                builds, A1
s16   3cd6f57   make signoff, seven    +37.1  0     +8.2   0         0      6,251     `s16 <s16_release.rst>`_
                builds, 1.2
s16   3cd6f57   make signoff, seven    +35.3  0     +9.4   0         0      6,261     `s16 <s16_release.rst>`_
                builds, 2.0
s16   3cd6f57   make signoff, seven    +39.8  0     +7.5   0         0      6,236     `s16 <s16_release.rst>`_
                builds, 3.0
s16   3cd6f57   make signoff, seven    +53.5  0     +7.7   0         0      8,482     `s16 <s16_release.rst>`_
                builds, 3.1
u01   fb84337   resets run before and  n/a    n/a   n/a    n/a       n/a    n/a       `u01 <u01_reg_ack_reset.rst>`_
                after the mend
u02   b647787   1.2, first mended      +39.0  0     +9.6   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                layout, clock tree
                check FAIL
u02   00911b6   mended layouts, GDS,   +29.3  0     +7.4   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                1.1
u02   00911b6   mended layouts, GDS,   +25.2  0     +7.7   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                A0 and A1
u02   00911b6   mended layouts, GDS,   +33.3  0     +8.5   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                1.2
u02   00911b6   mended layouts, GDS,   +36.5  0     +9.4   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                2.0
u02   00911b6   mended layouts, GDS,   +33.9  0     +9.0   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                3.0
u02   00911b6   mended layouts, GDS,   +23.0  0     +9.0   0         0      n/a       `u02 <u02_mended_layouts.rst>`_
                3.1
u03   188826a   make signoff, seven    +32.0  0     +8.0   0         0      6,630     `u03 <u03_mended_signoff.rst>`_
                builds, 1.1
u03   188826a   make signoff, seven    +31.1  0     +8.7   0         0      6,680     `u03 <u03_mended_signoff.rst>`_
                builds, A0
u03   188826a   make signoff, seven    +31.1  0     +8.7   0         0      6,680     `u03 <u03_mended_signoff.rst>`_
                builds, A1
u03   188826a   make signoff, seven    +39.5  0     +9.1   0         0      6,323     `u03 <u03_mended_signoff.rst>`_
                builds, 1.2
u03   188826a   make signoff, seven    +42.7  0     +9.1   0         0      6,285     `u03 <u03_mended_signoff.rst>`_
                builds, 2.0
u03   188826a   make signoff, seven    +44.9  0     +8.6   0         0      6,309     `u03 <u03_mended_signoff.rst>`_
                builds, 3.0
u03   188826a   make signoff, seven    +27.8  0     +8.8   0         0      8,466     `u03 <u03_mended_signoff.rst>`_
                builds, 3.1
u03   188826a   1.1, --release, PASS   +32.0  0     +8.0   0         0      6,630     `u03 <u03_mended_signoff.rst>`_
u03   188826a   3.1, --release, PASS   +27.8  0     +8.8   0         0      8,466     `u03 <u03_mended_signoff.rst>`_
====  ========  =====================  =====  ====  =====  ========  =====  ========  ===============================

Runs e01 to e03 and s09 are release 1.1, the ECO on the finished layout of
release 1.0. Runs g01 to g04 are the 1.2 GHz grade, g01 being release
1.1's layout timed at the grade's period, and s10 signs off both grades
from one clean checkout. Runs p01 to p06 are release 1.2, the power release
of the 1.125 GHz block, and s11 signs off all three builds from one clean
checkout. Runs m01 to m05 are stepping A1 of the grade, a metal-only ECO on
the grade's routed layout, whose m02 slacks are the ECO stage's own, and s12
signs off all four builds from one clean checkout. Runs d01 to d06 are
release 2.0, release 1.2's logic in a smaller outline. Run d01's WNS is the
worst slack of the bank arbiter's paths into the banks, and run d04's
overflow is that of its global route, which was routed in detail to
compare it. The slacks of runs d04 and d05 are the finish stage's own, and
s13 signs off all five builds from one clean checkout. Runs q01 to q05 are
release 3.0, release 2.0 with a 64-entry queue. The slacks of run q02 are
the finish stage's own and those of q03 sign-off's. Run q03's sign-off was
OPEN on the power and ir checks, because the block's locked limits booked
the old queue macro, although ``signoff/pending`` gave them a ``tool:``
reason. Run q05 signs release 3.0 off on its own locked limits, and s15
signs off all six builds from one clean checkout. Runs t01 to t03 are
release 3.1, release 3.0 with a 128-entry packet table, and s16 signs off
all seven builds from one clean checkout. Runs u01 to u03 are the mend of
``reg_ack`` in a register reset in every shipped build: u01 the bench and the
views, u02 the layouts, whose slacks are the finish stage's own (the ECO
stage's for release 1.1), and u03 their sign-off. Run t01's area is
the trial netlist's cell area at the floorplan, run t02's layouts c and e
give the finish stage's slacks, and layout d's overflow is the tightest
area of its global route. The slacks of runs p02
and p03 are the finish stage's own, those of p04
sign-off's. An asterisk marks a run on changes not yet committed on top of
that commit, which its record describes. Runs e01 and e02 were stopped
before their last checks, so their slacks were not kept.

The project's own checks were each seen to fail on a doctored input, as
recorded in `c01 <c01_own_checks.rst>`_, the clock tree check in
`r04 <r04_clock_limits.rst>`_ and the metal-only ECO stage's checks in
`m02 <m02_metal_eco.rst>`_.
