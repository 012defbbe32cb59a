===========================================
m03: spares left after stepping A1's change
===========================================

``make GRADE=1200 STEPPING=A1 spare-report`` reads the final DEF of
stepping A1 and counts the spare cells that are still free, by kind and by
region. A spare is in use once any of its pins is on a net other than its
group's tie net. The regions are the pin channels of the south and north
macro strips and the core between them, cut in thirds from west to east::

  spare cells 952 in 78 groups, 16 outside groups
  spare area 98.5 um2, 1.50% of the other standard cells (6579.3 um2, 40282 cells)
  distance from a standard cell to the nearest group: median 7.3 um, 95% 12.8 um, largest 17.3 um

============  ======  =====  ===  ====  ===  =====  ====  =====  ====
Region        Groups  AOI22  BUF  Flop  INV  NAND2  NOR2  OAI22  Used
============  ======  =====  ===  ====  ===  =====  ====  =====  ====
south strip   18      18     18   18    36   36     36    18     0
core west     12      12     12   12    24   24     24    12     0
core centre   18      18     18   18    36   36     36    18     0
core east     12      12     12   12    23   24     23    12     2
north strip   18      18     18   18    36   36     36    18     0
============  ======  =====  ===  ====  ===  =====  ====  =====  ====

Every group also keeps its two tie cells, which serve its own inputs. The
change used one NOR2 and one inverter of group 23 in the east third of the
core, beside the register port's read logic. Group 23 keeps a NOR2, an
inverter, both NAND2s, its AOI22, OAI22, buffer and flop, and its
neighbours 30 and 24 are untouched. The change list uses none of the 16
revision ties of the other value, which stand outside the groups and which
the report does not count. Stepping A0's report gives the
same table with 24 inverters and 24 NOR2s in the east third and no cell
in use.
