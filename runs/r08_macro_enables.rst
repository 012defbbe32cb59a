=======================================
r08: macro enables and the bench faults
=======================================

After s04 three mutants survived. Two of them, the chip enable of payload
bank 2 and the read enable of the queue macro held high, add a read in
every idle cycle. Nothing captures the data, so no port shows them, but
the power and IR sign-off counts every enabled cycle. The specification
now states which accesses assert each enable (section "Macro enables"),
and the testbench checks every enable of the 14 macros in every run.

The macro models record their pins at each clock edge in a package of
their own, and the bench reads that package. We tried a bound checker and
a hierarchical reference first, and the design check refused both::

  fail bench/inside: 2 places where the bench reaches inside the design:
       tb/tb_kalemie_sce.sv:92 bind fakeram7_256x34, tb/tb_kalemie_sce.sv:100
       bind fakeregfile_32x46

The bench derives what each macro must do from its stimulus and the
reference model. It checks beat writes by row and data, window words and
content rows against the candidates in flight, descriptor reads in
candidate order, queue pushes, bypasses and pops, register accesses, the
March C- sequence and quiet enables during a core reset. Run on commit
9340274, with ``--only design,bench,coverage,mutants`` (158 s)::

  PASS  mutants      2 of 2 items passed, 157 s
        pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
        pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
        note: survivor 101 (control): rtl/comparator.sv:498: '!finish_valid' stuck
              at 1 in '!finish_valid || finish_go', in the logic of u_comparator.finish_free

======================  ===========================  ===========================
Figure                  s04                          r08
======================  ===========================  ===========================
mutants, all            28 of 30                     30 of 30
mutants, control        19 of 20                     19 of 20
survivors               13 (bank 2 ``ce``), 20       101 (``finish_free``)
                        (queue ``ren``), 101
coverage, lines         99.736%                      99.736%
coverage, branches      99.459%                      99.459%
11 bench runs           3.6 s                        6.7 s
======================  ===========================  ===========================

Mutants 13 and 20 now fail the latency run at their first extra read
("payload bank 2 read at row 0, a word that no candidate in flight still
needs", and the queue macro read during the power-on reset). Mutant 101
cannot be caught. A pass mask is in its FIFO two cycles after its
candidate's filter window is done, and the finish stage holds that
candidate from the same cycle at the earliest, so ``finish_free`` is
always true. The design review keeps the reasoning (rows D2 and D3).

Three faults of the design's own hazards are listed for sign-off. Each
failed the affected simulator runs in a scratch copy first, while the
unpatched bench passed. ``--only faults`` took 106 s on commit b51cfcd.

=============================  =================================================
Fault                          Outcome
=============================  =================================================
``overwrite_checks_off``       caught by ``backpressure`` and ``directed`` (an
                               overwritten window gave "dropped by the checksum"
                               where "window not in the buffer" is required)
``bank_address_late``          caught by every run (beat written to the wrong
                               row at the first beat)
``reset_sync_plain_stages``    caught by every run (ready signals high before
                               the reset release allows)
=============================  =================================================

With only one of the two overwrite checks disabled, all eleven runs pass,
because each check covers for the other. That stays a known weakness
(row D4). The reset synchronizer fault is caught only through its early
release. An assertion at an arbitrary phase does not show in a zero-delay
simulation and needs a check of the reset crossings on the netlist (row
D5).

The bench finds each model instance by its path, and synthesis keeps
these paths (for example ``u_payload_bank[2].u_wrap.u_macro``) in the
netlists. On a netlist synthesized from commit ed3aa44, ``--only gatesim``
passed all eleven runs from three random starts and from all ones (129 s),
with the same macro access counts as the RTL. Its final-netlist item
could not run, since no layout was built here. The four-state reset check
passed with the changed models. Not run: the macros check, which also
reads the models, and the rest of the sign-off.
