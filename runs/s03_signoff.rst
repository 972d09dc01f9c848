s03: make signoff from a clean checkout, with every check and the own checks
============================================================================

``make signoff`` in a fresh clone, 8 threads. Synthesis to detailed routing ran at commit 480626d; the clone
then pulled commit c9c295e, which changed only ``flow/eco.tcl``, and make ran again from the ECO stage, since
every earlier stage's inputs were unchanged. The result is what a clean checkout of c9c295e builds. The
sign-off report is ``runs/s03/report.json`` (written by ``signoff run``).

.. code-block:: text

   synthesis 27,005 cells (6,092 flops); core 2184.96 um, utilization 52.91%
   ROUTE 0 violations after detailed route, 1 net over the antenna ratio
   TIMING route func slow setup WNS -2.257 TNS -18.437
   ECO slow: 199 cells changed, 526 nets rerouted
   ECO fast: 420 clock trunk nets routed again; 24 cells changed, 468 nets rerouted, no violation
   TIMING eco   func slow setup WNS -0.607 TNS -1.097, hold WNS 0.180
   SIGNOFF FAIL gambrel_tpp (not signed off): 23 passed; failed: drc, slack, clocks;
   open: routing, antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, bench, coverage (99.7% lines, 99.6% branches), mutants (26 of 30, 20 of 20 in
control), gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, parasitics,
corners, sdc, constrained, exceptions, power (112.8 mW), ir (0.76% at the workload), lvs, goals.

The ``clocks`` check failed only on a pending row with nothing left under it (clock-pin slew now
passes: worst 79 ps at typical), like the rows for removal and for the fill density rules M1Fil.h to
M5Fil.h and M5Fil.c; those rows are removed.

Failing items (figures in ``signoff/pending``):

- slack: setup -0.607 ns at slow in func and bist on 8 endpoints (the ``wctx`` macro's ``A_MEN`` and
  pipeline registers); shift-mode hold -0.171 ns at fast on one scan input.
- electrical: 72 slew and 28 capacitance misses at slow after the ECO, worst an SRAM ``A_DIN``.
- antenna: one net at a scan-input gate.
- drc: the new core fill has 1,437 narrow-neck markers and 775 fill-spacing markers; 264 NW.b1 markers
  between back-to-back east macros, 0.46 um apart since the routing-cell alignment.
- routing top_layer (the limit counts the bond pads) and record.

Own checks on this layout (``make own-checks``):

.. code-block:: text

   PASS scan_shift      8 chains, 209 and 837 to 838 flops
   PASS reset_x         no unknown control output in 2,333 cycles
   PASS clock_figures   utilization 52.91%; clk insertion 2.737 to 3.073 ns, skew 0.336 ns (slow)
   PASS ir_em           drop VDD 0.955%, VSS 0.742% at 1.25 x; worst use 52.9% (a Metal1 rail)
   FAIL clock_trunk     410 of 420 trunk nets with Metal2 segments at 0.2 um; use at most 9.3%
   PASS mbist           13 macros clean; the planted fault is reported (BIST_RESULT 0x200)

A fill on a fixed grid of separate 1 x 4 um bars and 1 um squares, tried on this GDS after the run,
reached only 21.6% in the emptiest Metal2 800 um window; it was not committed.
