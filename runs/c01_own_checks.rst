==========================================
c01: the project's own checks on bad input
==========================================

Each check that the project writes was run once on a doctored input, in a
scratch folder, to see it fail. The doctored inputs are not kept.

==========================  ==============================================  ===========================================
Check                       Doctored input                                  Outcome
==========================  ==============================================  ===========================================
floorplan and scan targets  candidate pin moved to the east edge            FAIL (pin side)
floorplan and scan targets  payload bank 1 left unmirrored                  FAIL (macro orientation)
floorplan and scan targets  one scan input disconnected                     FAIL (chain break, flops missing)
floorplan and scan targets  settings with an aspect of 1.5                  FAIL (aspect)
free M7 tracks              VDD strap moved onto a reserved track           FAIL
scan shift simulation       one scan-in link cut in chain 3                 FAIL (X from that flop on)
scan shift simulation       two flops of chain 2 swapped in the chain file  FAIL (14 wrong flop values)
scan shift simulation       lockup latch of chain 7 bypassed                FAIL (chain seen one flop short)
four-state reset            reset of the result queue's fill flags removed  FAIL (res_valid and cand_ready unknown)
SLVT share                  every third logic cell made SLVT (33.3%)        FAIL
IR map at 1.25 x peak       synthetic voltages with a 21.8 mV hot spot      FAIL (limit 21.0 mV)
equivalence                 netlist with one gate swapped                   NOT-EQUIVALENT, exit 1
scan shift, hand-off        flops 500 and 501 of chain 3 swapped in the     FAIL (4 wrong flop values)
netlist                     chain file
scan shift, hand-off        lockup latch of chain 0 listed one place late   FAIL (3 wrong values at position 116)
netlist
timing models against the   top's lines without the reset bounds            FAIL (rst_n, reg_rst_n untimed)
block
timing models against the   model with the tree's latency in the reset      FAIL (10 pins, 88 to 188 ps optimistic)
block                       and scan input arcs
timing models against the   integration notes without the top's lines       FAIL (line not quoted)
block
GDS view                    file cut off at 30 MB                           FAIL (broken record)
GDS view                    every label of scan_out[3] renamed              FAIL (pin without label)
SPEF view                   one loaded net's parasitics removed             FAIL (unannotated driver with loads)
SDC view                    input delays of s_axis_tdata[5] removed         FAIL (inputs without delay differ)
SDC view                    reg_clk lines removed                           FAIL (the SDC can't be read)
macro views without power   a Liberty file with no power groups             FAIL (no power tables), no copy written
IR map view                 VSS voltages with a text where x should be      FAIL (line not understood), no view written
IR map view                 a run folder without IR results                 FAIL (no IR report)
drop by layer               power table of a run that does not exist        FAIL (table not found)
drop by layer               power table with an instance the DEF lacks      FAIL (instance not in the DEF)
IR map view read-back       a bin of the VSS table with a text for y        FAIL (line not understood)
IR map view read-back       picture replaced by the start of a table        FAIL (not a PNG picture)
==========================  ==============================================  ===========================================

Every check also fails when an input file is missing or a line cannot be
read. On the files of r01 and r02 the floorplan, M7, scan shift, four-state
reset and SLVT checks passed; the IR map failed on the drop of s01.
