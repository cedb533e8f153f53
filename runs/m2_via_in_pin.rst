Via-in-pin on M2 against the end-of-line keep-outs
==================================================

Detailed routing took 2 h 57 min at 8 threads in release 1.1, and 7,038 of
the 18,525 markers after its first pass (38.0%) were M2 end-of-line
keep-outs. Every flop is an SDFHx1_ASAP7_75t_L, the only common cell with
signal pins on M2, so we made one attempt at those pins. It did not cut the
class and is not in the flow.

Cause and attempt
-----------------

The technology LEF gives M2 ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031
CORNERONLY``. In practice two line ends on one track must stand 31 nm apart.
The scan flop draws its D and SI pins on one M2 track exactly 31 nm apart
and its SE pin on the track next to the rail. A VIA23 has a 28 x 18 nm M2
pad, so a pad centred less than 14 nm from the end of the D bar breaks the
rule against SI. Placement padding cannot reach that pair, which lies
inside one cell, so the attempt was via-in-pin on M2: pin access gives M2
pins no planar access and keeps a via only where its M2 pad lies inside the
pin. The lines tried, in the route part of ``flow/config.mk``::

    export VIA_IN_PIN_MIN_LAYER = M2
    export VIA_IN_PIN_MAX_LAYER = M2

The option reaches SDFHx1 (D, SI, SE), ICGx1 (CLK), XOR2x1, XNOR2x1 and
NAND3x2, all with bars of at least 123 nm.

Window
------

Release 1.1's global route was cut to the cells inside x 50 to 80 um and
y 30 to 60 um (3,797 cells), and each crop ran as released and with the
change, redoing pin access and global route and then two routing passes,
two runs side by side at 2 threads each. W1 drops every net that leaves the
window, which also disconnects 378 of the 554 SE pins. W2 keeps those nets
up to their pins inside the window, and its first-pass mix (M2 keep-outs
48.6%) is closer to the whole block's (38.0%).

.. list-table::
   :header-rows: 1

   * - Window
     - W1 as released
     - W1 via-in-pin
     - W2 as released
     - W2 via-in-pin
   * - access points, planar and via
     - 36, 3,828
     - 0, 3,824
     - 36, 4,463
     - 0, 4,459
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - markers after pass 0
     - 734
     - 757
     - 1,420
     - 1,380
   * - M2 keep-outs after pass 0
     - 195
     - 189
     - 690
     - 684
   * - M2 shorts after pass 0
     - 261
     - 293
     - 113
     - 109
   * - pass 0 time (2 threads)
     - 6 min 21 s
     - 6 min 36 s
     - 14 min 08 s
     - 13 min 50 s
   * - markers after pass 1
     - 222
     - 231
     - 347
     - 247
   * - M2 keep-outs after pass 1
     - 111
     - 96
     - 174
     - 150

After pass 0 the keep-outs moved by 3% and 1%, which is nothing. After pass
1 they were 14% lower in both windows, but each case ran once, and a rerun
with another router seed gave identical pass-0 results, so the spread from
a changed access pattern could not be measured and the 14% cannot be told
from it.

The pairs that make the keep-outs after pass 1 show why. In W2, 41 of the
48 distinct markers involve no cell shape: they are via pads of two nets on
one M2 track, 26 nm apart (32) or 8 nm apart (8), and 43 of the 46 without a
cell shape include a VIA12 pad on an M1 pin. In W1, where the SE nets are
cut, the leftovers are other nets' VIA23 pads 8 or 26 nm past the end of
an SE bar. The pair that via-in-pin removes, a pin lengthened by its own
net's pad, was 7 of 73 markers after pass 0 in W1. A change that reaches
the main pair would act on where access vias of neighbouring M1 pins land,
for example more access points per pin so that the pattern search can keep
pads 31 nm apart. It was not tried.

Whole block
-----------

The change was also run through global route on the whole block from
release 1.1's tree (4 threads), to see that it is safe at full size.

.. list-table::
   :header-rows: 1

   * - Global route
     - Release 1.1
     - Via-in-pin on M2
   * - access points, planar and via; pins without access
     - 92, 9,207; 0
     - 0, 9,202; 0
   * - overflow, demand
     - 0, 28.48%
     - 0, 28.48%
   * - cells, utilization
     - 53,033, 50.45%
     - 53,033, 50.45%
   * - setup at SS, hold at FF
     - +66.06 ps, +13.26 ps
     - +66.06 ps, +13.26 ps

The route guides are the same byte for byte, no instance moved, and the
90,799 supply shapes are identical, so the IR figures of release 1.1 (0.77%
and 0.61%) stand. Only the access points differ.

Not run
-------

- The whole block's first routing pass with the change. It needs about
  1 h 35 min at 4 threads and more than 16 GB, and the window gave no reason
  to expect fewer markers.
- Later passes, extraction, timing after routing, DRC and sign-off.
- The pairs after pass 0 in W2 (the router's marker check ran out of memory
  on the snapshots), and the keep-outs on M3 and M4.
