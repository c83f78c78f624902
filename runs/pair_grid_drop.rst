Pair: grid drop with the blocks' current on their pins
======================================================

The sign-off's IR check on the routed pair gives 1.20 % on VDD and 2.55 % on
VSS, against the pair's share of 1.0 %::

    Worstcase IR drop: 8.39e-03 V
    Percentage drop  : 1.20 %
    Worstcase IR drop: 1.79e-02 V
    Percentage drop  : 2.55 %

Cause. The check treats each block as one load. Its current files show each
instance's whole 137.6 mA entering the grid at one node on the block's centre
row (y = 104.895 um), which all 32 M7 pins of the net reach, and its voltage
files report that node::

    u_pke1,VDD,M1,528.9000,104.8950,0.691607
    u_pke1,VSS,M1,528.2280,104.8950,0.017858

Every M7 segment that carries block current therefore runs from the centre
row to the nearest M8 strap of its net. That is 2.0 um down to the VDD strap
at 102.88 um, but 8.8 um up to the VSS strap at 113.68 um, which is why VSS
shows twice the drop of VDD on a grid of the same shape. The figure measures
where the centre row falls between the straps, not how the block's current
reaches the grid.

We wrote a check of our own for the pair's grid (``make
check-pair-grid-drop``), which spreads the current over the pins. A second
mode lumps it as the sign-off does, which validates the network against the
sign-off's figures.

Model
-----

* The network holds the blocks' M7 supply pins, read from the block's
  abstract and placed at both instances, the strips' M7 straps, and the
  M8 and M9 straps, all read from the routed DEF.
* M8-M7 and M8-M9 vias are modelled cut by cut, 70 and 196 cuts a crossing.
* Resistances are those that the sign-off applies: 0.401 ohm a square on M7,
  M8 and M9, 8.2 ohm a V7 cut and 6.3 ohm a V8 cut.
* The M9 straps are ideal sources over their full length.
* Each block draws 96.3 mW at 0.7 V, or 137.6 mA a net. In the distributed
  case this current is spread evenly along the block's 32 pins of each net
  (4.30 mA a pin, 25.2 uA/um), with a node every micron. In the lumped case
  a block's pins are joined at its centre row and the whole current is drawn
  there.
* The strips' own cells (about 1.4 mW) and every layer below M7 are left
  out.

The solve is a conjugate gradient in NumPy on about 28,000 nodes a net, to
a residual of 1e-10. It takes under 4 s for both nets.

Results
-------

All figures are from the DEF that the sign-off run above read (M8 straps
every 21.6 um per net, VDD from 16.48 um and VSS from 5.68 um).

.. list-table::
   :header-rows: 1

   * - net and block
     - sign-off, block node
     - lumped model, block node
     - distributed model, worst pin node
   * - VDD, u_pke0
     - 7.03 mV
     - 6.83 mV
     - 4.10 mV
   * - VDD, u_pke1 (worst)
     - 8.39 mV (1.20 %)
     - 8.15 mV (1.164 %)
     - 4.17 mV (0.595 %)
   * - VSS, u_pke0
     - 17.35 mV
     - 17.36 mV
     - 2.00 mV
   * - VSS, u_pke1 (worst)
     - 17.86 mV (2.55 %)
     - 17.88 mV (2.554 %)
     - 2.05 mV (0.293 %)

The lumped model lands within 0.02 mV of the sign-off on VSS and 0.24 mV
(3 %) below it on VDD. The sign-off's top M7 node in the via array at
102.88 um sits at 103.507 um, one cut pitch below our top cut row, so its M7
run to the centre row is 0.114 um longer. At about 4 mA a pin that alone
comes to 0.3 mV, the size of the VDD difference.

With the current spread over the pins, both nets pass the 1.0 % share::

    VDD: 28382 nodes, 138710 resistors, 990 via placements, 650 iterations, residual 9.3e-11
      worst 4.17 mV (0.595 %) at M7 (588.300, 19.431) um, u_pke1 pin
    VSS: 28448 nodes, 139124 resistors, 990 via placements, 699 iterations, residual 8.1e-11
      worst 2.05 mV (0.293 %) at M7 (468.828, 190.359) um, u_pke1 pin
    PAIR GRID DROP PASS

The worst node's drop is split over the layers in the table below. Each
resistor's share is its current times its voltage when 1 A alone is drawn
at that node, so the shares add up to the drop.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD, distributed
     - VSS, distributed
     - VDD, lumped
     - VSS, lumped
   * - M9-M8 vias
     - 0.05 mV
     - 0.04 mV
     - 0.24 mV
     - 0.16 mV
   * - M8
     - 0.96 mV
     - 0.75 mV
     - 2.44 mV
     - 1.51 mV
   * - M8-M7 vias
     - 0.11 mV
     - 0.08 mV
     - 0.65 mV
     - 0.42 mV
   * - M7
     - 3.05 mV
     - 1.18 mV
     - 4.81 mV
     - 15.79 mV

Both worst nodes sit at a pin end beyond the last M8 strap of their net. The
pins run from 19.431 um to 190.359 um. The VDD strap at 16.48 um lies below
them, so each VDD pin ends in a 17.9 um stub south of the strap at 38.08 um.
On VSS the longest stub is 11.1 um, north of the strap at 178.48 um.

Figures for the grid's derivation
---------------------------------

These are the distributed case's figures. Drops by hand use the pin current
per length j = 25.2 uA/um and the pin's resistance per length r =
0.737 ohm/um. The drop midway between two straps is j r s² / 8 for a span s
fed at both ends, and the drop at a stub's end is j r L² / 2.

.. list-table::
   :header-rows: 1

   * - element
     - current
     - resistance
     - drop by hand
     - drop solved
   * - M9 strap (33 a net)
     - 8.34 mA mean, 8.60 mA most
     - ideal source here, 5.41 ohm per 21.6 um
     - none
     - none
   * - M9-M8 crossing (196 cuts)
     - 0.83 mA mean, 1.46 mA most (VDD), 1.14 mA (VSS)
     - 0.032 ohm
     - 0.05 mV, 0.04 mV
     - 0.05 mV, 0.04 mV
   * - M8 strap segment
     - 0.94 mA most (VDD), 0.77 mA (VSS)
     - 5.41 ohm per 21.6 um, 2.71 ohm per 10.8 um
     - 0.95 mV (VDD), 0.75 mV (VSS)
     - 0.96 mV, 0.75 mV
   * - M8-M7 crossing on a pin (70 cuts)
     - 0.54 mA mean, 0.74 mA most (VDD), 0.57 mA (VSS)
     - 0.117 ohm
     - 0.09 mV, 0.07 mV
     - 0.11 mV, 0.08 mV
   * - M7 pin between straps (s = 20.1 um)
     - 0.25 mA at each end
     - 15.9 ohm per 21.6 um
     - 0.94 mV
     - below the stubs
   * - M7 stub, VDD south (L = 17.9 um)
     - 0.45 mA
     - 13.2 ohm
     - 2.97 mV
     - 3.05 mV
   * - M7 stub, VSS north (L = 11.1 um)
     - 0.28 mA
     - 8.2 ohm
     - 1.15 mV
     - 1.18 mV

A crossing that draws I from an M8 strap between two M9 straps of its net,
a and b away, drops I r8 a b / (a + b) in M8, with r8 = 0.251 ohm/um. The
block is no multiple of 21.6 um wide, so the pins of the two instances sit
differently against the M9 straps. The worst VDD pin (x = 588.3 um) lies
13.2 um and 8.4 um from its M9 straps, and the worst VSS pin (x = 468.828 um)
12.5 um and 9.1 um from its own.

Must-fail input
---------------

A copy of the same DEF has the M8 straps over u_pke1 cut out, all but the
lowest of each net (14 straps). The check fails::

      336 M7-M8 and M8-M9 via placements land on no wire and are left out, ...
      worst 251.68 mV (35.955 %) at M7 (512.028, 190.359) um, u_pke1 pin
    worst 35.955 % against 1.000 %
    PAIR GRID DROP FAIL

A DEF in which a block's pins reach no M8 at all fails with ``VDD: 137.6 mA
of block current reaches no source``, and a missing file or section fails
too.

Not checked
-----------

* The strips' cells and their rails on M1 to M7. The sign-off covers them
  and our check does not.
* The block's own grid below its M7 pins, which the block's sign-off covers.
* An even spread of current along the pins is assumed. The block's real
  current follows its SRAM macros and lanes.
* The M9 straps are ideal, so any drop above M9 is the chip's.
* The make targets were not run here. The script and the must-fail transform
  were run directly with the same arguments.

Grid aligned with the block's feed points
-----------------------------------------

The figures above came from a grid whose M8 straps started with VSS, so the
nets crossed the blocks at each other's feed points. With each strap pair
starting with VDD (VDD centred 10.8 um above the blocks' south edge, VSS at
21.6 um), M2 rails 0.090 um wide in the strips and M3 straps feeding the side
strips' pin band, the same check on the rebuilt pair gives:

.. list-table::
   :header-rows: 1

   * - net
     - sign-off (lumped at the centre row)
     - own check, lumped
     - own check, spread over the pins
   * - VDD
     - 2.6371 % (18.5 mV at u_pke1, 528.9, 104.895)
     - 2.638 % (18.47 mV, of which 16.19 mV on M7)
     - 0.267 % (1.87 mV)
   * - VSS
     - passes (worst at a strip cell, 0.61 %)
     - 0.786 % (5.50 mV)
     - 0.636 % (4.45 mV, 3.32 mV of it on the 19 um M7 stub below the first
       VSS strap)

With the straps aligned, VDD is now the net whose nearest strap lies 9.6 um
from the centre row, and 16.2 of its 18.5 mV in the lumped model sit on that
M7 run, which the block's spread current does not take. The sign-off's
VDD item stays on a 'tool:' row, with this check standing in for the pair's
share. Sign-off runs: lead_pair5 (strip drop 1.51 % before the wider M2
rails), lead_ir5 (0.61 % with them), lead_pair9 (the pair rebuilt with its
taps balanced).
