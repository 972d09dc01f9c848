r08: SRAM edges aligned to global-routing cells; routed with the pipelined register read
========================================================================================

``make route`` on commit b4c4f15's flow (the RTL of commit 1c11670, 26,682 cells), 8 threads.

Global routing
--------------

r07 stopped at global route with 17 overflowing edges at two pin-channel mouths. Global routing counts
capacity in square cells of 7.2 um (15 Metal2 pitches) from the die origin, and a cell cut by a macro
edge keeps only the part outside the macro. In r07 the ``wctx`` pin edge (y = 1718.63 um) cut its cell
5.0 um deep, so the cell that holds all of that edge's pins kept 2.2 um of its 7.2, and the east
stack's west edge cut a 0.9 um sliver at the ``bank7`` corner. In r05, which routed, the same pin edge
had cut its cell 2.5 um deep.

Fix (``flow/macros.tcl``): every pin edge, the west stack's east edge and the east stack's west edge
cut their cells 0.6 um deep. The west pairs move by at most half a cell from the even spread, the top
pair only down; the stacks stand 3.43 um (west) and 1.51 um (east) off the core edge, inside the halo.

.. code-block:: text

   Metal2          369194         99898           27.06%             0 /  0 /  0
   Metal3          664557        183793           27.66%             0 /  0 /  0
   Metal4          893977        181009           20.25%             0 /  0 /  0
   Metal5         1192612        176786           14.82%             0 /  0 /  0
   Total          3120340        641486           20.56%             0 /  0 /  0
   ROUTE global route setup WNS -0.976 ns, TNS -35.960 ns
   ROUTE after repair setup WNS 0.070 ns

Detailed routing and antennas
-----------------------------

Detailed routing ended with no violation. 48 nets broke the antenna ratio; the new rounds after
detailed routing (diodes, then routing again) left 7, then 2, then none.

Timing on the routed database, extracted, sign-off capacitance scaling, one corner a session:

.. code-block:: text

   TIMING route func  slow  setup WNS -3.124 TNS -168.357  hold WNS  0.013
   TIMING route func  fast  setup WNS  3.070               hold WNS -0.023 (2 endpoints)
   TIMING route shift slow  setup WNS  0.499               hold WNS -1.915 (8 endpoints)
   TIMING route shift fast  setup WNS  5.796               hold WNS -0.970 (10 endpoints)
   CLOCK  route func  slow  clk 5681 sinks, insertion 2.709 to 3.178 ns, skew 0.469 ns

All 26 failing setup endpoints at slow are on the SPI register interface, which reaches across the
die: the alarm read (``register_value_q`` from ``alarm_select_q``, -3.12 ns), the raw memory read
(``mem_rdata`` from ``raw_sel_q``, -1.80 ns), the control-register read (``control_value_q`` from the
access address, -1.64 ns), the alarm-word clear (``alarm_bits`` from the access address, -1.46 ns)
and the sensor start (-1.39 ns). The worst stage is a ``sg13g2_nor3_1`` driving 210 fF (4.0 ns of
slew); global routing had estimated 120 fF for the same net and a slack of +0.29 ns.

The shift-mode hold misses are the scan inputs: the resizer inserted nothing on them (RSZ-0064 with
no buffer). The CTS stage now puts delay cells in front of each chain's first flop (commit ad1ceae);
r08's tree predates it.

Clock slew
----------

Read on the routed database at the typical corner, nine clock pins exceed sign-off's 150 ps, up to
0.27 ns: registers hung straight on level-7 tree buffers 500 um and more away
(``clkbuf_7_118_0_clk_core_regs`` reaches three registers 530 um off). The tree stage now adds a
buffer at the centre of any clock net that reaches over 200 um to a clock pin (commit 559a7b6); on
r08's placement that splits 21 nets and brings the worst clock-pin slew at the tree stage from
0.507 ns to 0.147 ns at the slow corner.

ECO
---

One ECO round at the slow corner on the routed database (the flow's eco stage run by hand in
``build/flow``, 6 threads), then the fast corner's check:

.. code-block:: text

   ECO slow_1p08V_125C setup WNS -3.124 ns, hold WNS 0.013 ns before
   [INFO RSZ-0034] Found 349 slew violations.
   [INFO RSZ-0036] Found 79 capacitance violations.
   [INFO RSZ-0038] Inserted 121 buffers in 358 nets.
   ECO 295 cells changed, 757 nets rerouted
   ECO 0 violations after detailed route, 0 nets over the antenna ratio
   ECO fast_1p32V_m40C setup WNS 3.089 ns, hold WNS 0.002 ns before
   TIMING eco func  slow  setup WNS -1.112 TNS -47.570  hold WNS 0.152
   TIMING eco func  fast  setup WNS  3.089              hold WNS 0.002
   TIMING eco shift slow  setup WNS -0.163              hold WNS -1.459 (7 endpoints, r08 has no scan-input delay cells)

The fast round found no hold miss, so it did not route again, and the second reroute that stopped r06
(DRT-0206) did not arise. The first ECO try stopped at once: ``set_max_transition`` takes no pins
(STA-0100); the SRAM inputs are now held through a 25% slew margin (commit a2097fa).

After the round, 17 endpoints missed setup: one alarm-read bit (-1.112 ns) and the 16 bits of one alarm
word's clear (-1.074 ns from the access address). Both were changed in the RTL (commit bd1e912): the read
selects each alarm kind's words in a registered stage and joins them in the next, and each word's clear
match is registered from the SPI port's next address. In shift mode the reset tree from ``rst_n`` missed
its 8.573 ns bound by 0.163 ns (a chain of ``sg13g2_buf_1``); the tree stage now keeps 2.5 ns of shift
setup margin (commit 1166d5e).
