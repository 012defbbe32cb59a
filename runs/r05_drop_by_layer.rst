============================
r05: IR drop by layer
============================

The grid's layers were given in the specification without a derivation, so
we measured how much of the worst drop each metal and via layer takes.
``make ir-layers IR_RUN=build/signoff-pw`` on commit 7ed3df3 solved both
rails of the s04 layout with the power of r07 (39.68 mW) and the kit's
resistances, 35 times for each rail. The base case matches the sign-off ir
check of r07 to the microvolt (7.559 mV on VDD, 7.349 mV on VSS). Each
share below is R dV/dR at the rail's worst pin, from a central difference
with the layer's resistance 20% above and below, and the shares add up to
100.7% of the drop.

=====  ===================  ================  ================
Layer  Resistance (ohm/sq,  VDD at peak       VSS at peak
       ohm a cut)
=====  ===================  ================  ================
M9     0.401                1.528 mV (20.2%)  1.015 mV (13.8%)
V8     6.3                  0.040 mV (0.5%)   0.042 mV (0.6%)
M8     0.401                1.692 mV (22.4%)  1.628 mV (22.1%)
V7     8.2                  0.072 mV (1.0%)   0.065 mV (0.9%)
M7     0.401                0.368 mV (4.9%)   0.407 mV (5.5%)
V6     8.2                  0.202 mV (2.7%)   0.232 mV (3.2%)
M6     0.380                0.300 mV (4.0%)   0.283 mV (3.8%)
V5     11.8                 0.057 mV (0.8%)   0.083 mV (1.1%)
M5     0.463                0.115 mV (1.5%)   0.215 mV (2.9%)
V4     11.8                 0.385 mV (5.1%)   0.380 mV (5.2%)
M4     0.487                0.017 mV (0.2%)   0.018 mV (0.2%)
V3     17.2                 0.533 mV (7.0%)   0.535 mV (7.3%)
M3     0.654                0.000 mV          0.000 mV
V2     17.2                 0.358 mV (4.7%)   0.355 mV (4.8%)
M2     0.832                1.157 mV (15.3%)  1.268 mV (17.2%)
V1     17.2                 0.045 mV (0.6%)   0.045 mV (0.6%)
M1     1.268                0.745 mV (9.9%)   0.830 mV (11.3%)
sum                         7.615 mV          7.400 mV
=====  ===================  ================  ================

The worst pins are a clock buffer and fill cells near the north edge, at
(97.8, 181.2) um for VDD and (42.7, 181.4) um for VSS. The mesh takes 43%
of the VDD drop there, the rails 26% and the stacks from M2 to M5 17%. The
specification's grid sizing turns these figures into a share of the budget
for each group of layers and the least size that each share allows. Every
group stays within its share with room to spare, and the rails come
closest (64%). The grid was not changed, because a leaner M6 or M7 would
only return tracks that routing does not need.

The grid script's comment on the queue macro was corrected at the same
time (commit 7a4136a). The flow rebuilt from the grid stage gave a
byte-identical final DEF, and the reserved M7 tracks were free.

Unchecked: the kit gives M8 and M9 no resistance, and the analysis, like
the sign-off check, takes M7's sheet resistance for both. The shares hold
for the worst pins only. No early IR run on the grid database was made,
since no leaner grid was tried.
