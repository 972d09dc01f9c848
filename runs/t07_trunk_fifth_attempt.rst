t07 and t08: fifth trunk attempt, trials from the clock tree
============================================================

Run s11 left the clock trunk with 4 narrow segments and 4 narrow patches at six places
(``runs/s11/trunk_kept.txt``). The fifth attempt removes each at its cause. We tried it twice on copies,
in scratch build folders with 8 threads, before the clean runs (s12 and s13, both lost when the machine
was shut down, and s14, the run that counts; ``s14_signoff.rst``).

- t07 ran the stages from the clock tree to the trunk clearance at commit aa01acc, on s11's placed
  database (the stages up to placement have the same inputs). It was stopped in the ECO's first round,
  since s12 ran the same commit in full.
- t08 ran routing and the trunk clearance at commit d0d7a77, on t07's clock-tree database (the clock
  tree stage has the same inputs at both commits). It was stopped after the clearance.

Causes and fixes
----------------

=====================================  ===========================================  =====================================
Place in s11                           Cause                                        Fix
=====================================  ===========================================  =====================================
``clknet_2_3_2``, ``clknet_7_8_0``     the buffers' output pins beside a VSS        before global routing, each trunk
(buffer pins beside a VSS via stack)   Via1/Via2 stack of the grid, where the       cell whose trunk pins come within
                                       router ran the access across the rail        0.72 um of a supply via's Metal2
                                                                                    over the cell's height moves along
                                                                                    its row (``place_trunk_cells``)
``clknet_2_1__leaf_tx_clk_core_regs``  ``sg13g2_inv_1`` with its output 0.23 um     every inverter on the clock network
(inverter on the transmit clock)       from its input                               is an ``sg13g2_inv_4`` before the
                                                                                    tree is built
``clknet_7_38_0``, ``clknet_7_100_0``  the notch test compared shapes in pairs:     the test judges only the metal that
and group 11's gated clock (notches)   the three widened pieces lay inside, or      widening adds, and a gap that the
                                       flush with, wider shapes of their own net    net's shapes cover together
=====================================  ===========================================  =====================================

The clock-tree stage reports ``CTS 1 clock inverters resized to sg13g2_inv_4`` (the synthesized
``_44660_``); the tree builder then copies it onto the transmit leaves as before. Run on s11's routed
database, the new notch test widened the three pieces and kept only the inverter's piece, a real notch of
0.005 um beside a via landing.

With the moves, t07 routed and widened the trunk but kept 2 segments and 2 patches, each for a cause that
s11 did not show:

.. code-block:: text

   net                          kind    layer   box um                                gap um reason   nearest net
   rx_clk_core                  segment Metal2  (319.920 1517.875) (321.220 1518.075)    0.0 spacing
   clknet_5_28_0_clk_core_regs  segment Metal2  (1865.180 1285.520) (1865.380 1287.400) 0.08 notch    clknet_5_28_0_clk_core_regs
   clknet_5_28_0_clk_core_regs  patch   Metal2  (1865.660 1286.730) (1865.860 1287.300) 0.18 notch    clknet_5_28_0_clk_core_regs
   clknet_3_2_0_rx_clk_core     patch   Metal4  (1073.180 1750.405) (1073.380 1750.980) 0.337 spacing VSS

- ``rx_clk_core`` reached the receive clock pad's ``p2c`` pin on Metal2, which is 0.29 um wide and
  ends at the pad's edge inside the pad's Metal2 obstruction. The pin also has a Metal3 shape 1.7 um
  clear of the pad's Metal3 obstruction, so Metal2 is now obstructed for 2 um outside the pad beside
  such a pin while the route stage runs (``pad_pin_obstructions``, both clock pads). t08 reached the pin
  on Metal3 at the rule's width.
- ``clknet_5_28_0``'s patch stood 0.08 um beside the widened segment of its own net, both joined by a
  third shape above them, a real notch. A patch with a notch is now grown over the gap so that the two
  form one shape, if the grown patch keeps 0.42 um from other nets and leaves no notch of its own.
- The Metal4 patch grown about its centre came 0.337 um from a VSS via stack on one side. A patch kept
  for spacing is now grown on one side alone, where that keeps the spacing.

Results
-------

.. code-block:: text

   t08 ROUTE trunk cells: 1319, 372 moved clear of the grid's vias, 1 kept beside them, 1927 other cells legalized around them
   t08 ROUTE Metal2 obstructed beside u_pad_clk/p2c (clk_core)
   t08 ROUTE Metal2 obstructed beside u_pad_rx_clk/p2c (rx_clk_core)
   t08 TRUNK_CLEAR 1321 trunk cells padded, 2083 cells moved, 5115 of their nets routed again
   t08 TRUNK 1 patches grown on one side, 1 patches joined across a notch
   t08 TRUNK 422 nets, 724 narrow pieces, 724 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 1 landings covered, 1997 narrow patches, 1997 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 422 nets rewritten
   t08 TRUNK_CLEAR 0 markers after detailed route, 43 nets over the antenna ratio, 0 nets within the rule's spacing of the obstructions left

The rule moved 372 of the 1,319 trunk cells, by 7 sites on average and 54 at most, and kept one
(``clkbuf_leaf_16_clk_core``, an input pin under a stack, with no clear place within 60 sites). At
the two places of s11 the gap from the pin's reach to the nearest supply via went from 0 to 0.965 um
(``clkbuf_2_3_2_clk_core_regs``, 15 sites) and from 0.245 to 0.725 um (``clkbuf_7_8_0_clk_core_regs``,
one site). ``build/flow/reports/trunk_cells.txt`` lists every moved cell.

Placement disturbance of the clearance
--------------------------------------

The padding on the trunk cells now comes before global routing too, so the cells beside the trunk are
placed there and routed with the rest. The clearance at the start of the ECO keeps its padding and its
Metal2 placement blockage.

=========================================  ==================  ==================
Figure                                     s11                 t07 (and t08)
=========================================  ==================  ==================
cells moved by the clearance               3,547               2,083
nets routed again by the clearance         8,258               5,115
setup WNS after routing, extracted         +0.026 ns           +0.067 ns
setup WNS before the first ECO round       -0.249 ns           -0.248 ns
setup WNS after the first round's repair   +0.059 ns           +0.051 ns
=========================================  ==================  ==================

The clearance moves 41% fewer cells, but the setup before the first round is the same. The cells that
it still moves are those under the trunk's Metal2, which is known only once the router has drawn it, so
the step stays where it is. Not tried: a placement blockage over a trunk pin's likely
access before routing, since the access is not known until the router has drawn it.

Not checked in the trials
-------------------------

The own trunk check ran on t08's clearance database only; neither trial reached the ECO's later rounds,
the final stage or sign-off. Those ran in the clean sign-off runs, whose record is the next run's.
