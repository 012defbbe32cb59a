=================================================
d04: second floorplan, the north strip's spare
=================================================

Two faults of the plan (design review, rows D19 and D20) went into the
second floorplan, with everything else as in run d02:

* The descriptor's pins face west, so its back needs only the 0.192 um
  back gap to content 0's back. The 7.556 um that the first plan kept
  there now widen the channel of banks 2 and 3, the tightest place of run
  d02, to 15.14 um. Bank 3 and the descriptor move east, and the content
  pair stays at the east edge.
* The south pins keep out of bank 7's pin channel. They go in the 10.49
  um between that channel and content row 2, at 0.096 um (two M5 tracks),
  the widest pitch of whole track pairs that fits 99 pins.

The stages ran from the floorplan in a scratch folder, with the same
netlist and settings as the build.

==========================  ======  =====  ======  ===================================
Stage                       WNS     TNS    Hold    Other
==========================  ======  =====  ======  ===================================
placement (ideal clocks)    +10.2   0      +31.2
clock tree, after repair    +25.1   0      +7.4    1,075 tree buffers (1,394 in d02)
global route, after repair  +26.0   0      +10.4   1 track of overflow left, tightest
                                                   area 99%
detailed route                                     0 violations
finished and extracted      +34.7   0      +9.6
==========================  ======  =====  ======  ===================================

The first routes overflowed on 3,017 gcell edges (3,918 in d02), and the
global demand fell 3%. The channel of banks 2 and 3 eased from 36.3 to
31.5% at its band end, but the placer filled the wider channel with
logic, so the channel as a whole stayed at 23.6%. The tightest area moved
to the band end of the channel between the queue and bank 4, (13.7 42.2)
to (16.0 44.5) um, at 99%, with one track of overflow on M5 left after
the router's last round.

==========================  ===========  ===========
Band end (10 um) usage      d02          d04
==========================  ===========  ===========
banks 0 and 1               22.9%        21.8%
banks 2 and 3               36.3%        31.5%
bank 3 and descriptor       28.4%        19.0%
content 0 and 1             22.8%        21.4%
queue and bank 4            29.3%        33.6%
banks 5 and 6               27.9%        21.9%
content 2 and 3             20.4%        23.4%
==========================  ===========  ===========

The queue's 152 signal pins lie on 16.8 um of its east edge at the top of
the south strip, beside the band, and share the channel's mouth with bank
4's read pins, so that mouth carries more than any other. Every channel's
band end is where the placer packs the macros' buffers and the logic that
reads them, and where the wires turn into the band.

We routed this layout to compare it, although one track of overflow was
left. It routed without a violation, and finished 1.5 ps better in setup
than d02. The overflow at the channels' band ends is the cause to fix, so
run d05 keeps the first placement out of them.
