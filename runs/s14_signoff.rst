s14: one uninterrupted sign-off run with the fifth trunk attempt
================================================================

Run s14 built the chip in a clean clone of commit f1b625a with an empty build folder and an empty HOME,
8 threads, with one invocation of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` that was not
stopped (14:12:00 to 17:24:12 on the machine's clock, the first and last lines of its log). No stage was seeded from another build. The
flow's inputs at f1b625a are those of 4820f49 (f1b625a adds a run record only). This is the run that
counts for release 1.3.

.. code-block:: text

   SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS scan_shift
   PASS reset_x
   PASS clock_figures
   PASS ir_em
   PASS clock_trunk
   PASS mbist

``lock`` is not applicable in s14 because the clone had no copy of the locked limits beside it; the
release run on the same build compared them (see Release bars). ``make signoff`` exited 0.

Stopped runs
------------

- s12 (clean clone of aa01acc, ``make signoff``) and s13 (clean clone of 4820f49, ``make signoff``) were
  lost when the machine was shut down: s12 in the sign-off command, s13 in the ECO's rounds. Their
  build folders did not survive. s13's ECO log had shown the same first round as s14 (setup -0.445 ns
  before, +0.051 ns after the repair) before it stopped.
- The trials t07 and t08 (``t07_trunk_fifth_attempt.rst``) ran in scratch build folders and decided the
  fixes; they are not sign-off runs.

Clock trunk: the six places of s11
----------------------------------

The own trunk check judges every routed segment and every router patch of the 422 trunk nets, with the
same definitions as in s11, and exempts none.

========================================  ===================  ===================
Own check clock_trunk                     s11                  s14
========================================  ===================  ===================
segments, narrow / under double spacing   4 / 2 of 4,040       0 / 0 of 4,170
patches, narrow / under double spacing    4 / 2 of 1,968       0 / 0 of 1,997
via landings, counted not judged          5,383                5,381
cell pin shapes, counted not judged       6,322                6,316
charging current, worst                   5.3%                 5.7%
========================================  ===================  ===================

Per place, narrow / close, from ``runs/s11/clock_trunk.txt`` and ``runs/s11/trunk_kept.txt`` (s11) and
``build/own/clock_trunk.txt`` (s14, rows in ``runs/s14/clock_trunk.txt``):

=====================================================  ===========  ===========  ===========  ===========  ================================
Net (place in s11)                                     s11          s11          s14          s14          Fix
                                                       segments     patches      segments     patches
=====================================================  ===========  ===========  ===========  ===========  ================================
``clknet_2_3_2_clk_core_regs`` (1829.18, 1529.96)      1 / 1        0 / 0        0 / 0 of 6   0 / 0 of 4   buffer moved 15 sites; gap to
                                                                                                           the VSS stack 0 to 0.965 um
``clknet_7_8_0_clk_core_regs`` (852.86, 1206.09)       0 / 0        1 / 1        0 / 0 of 14  0 / 0 of 9   buffer moved 1 site; gap 0.245
                                                                                                           to 0.725 um
``clknet_2_1__leaf_tx_clk_core_regs`` (2558.30, 957)   2 / 1        1 / 1        0 / 0 of 9   0 / 0 of 8   ``inv_1`` made ``inv_4`` before
                                                                                                           the tree
``clknet_7_38_0_clk_core_regs`` (1244.54, 1829.785)    0 / 0        1 / 0        0 / 0 of 16  0 / 0 of 7   notch test on the added metal
``clknet_7_100_0_clk_core_regs`` (1771.20, 1007.90)    0 / 0        1 / 0        0 / 0 of 9   0 / 0 of 13  notch test on the added metal
group 11 gated clock (1404.38, 1990.28)                1 / 0        0 / 0        0 / 0 of 14  0 / 0 of 3   notch test on the added metal
=====================================================  ===========  ===========  ===========  ===========  ================================

The trunk step kept nothing narrow (``runs/s14/trunk_kept.txt`` is empty), and the three places that t07
had kept (``rx_clk_core`` at the receive clock pad, ``clknet_5_28_0`` and ``clknet_3_2_0_rx_clk_core``)
are clean as well:

.. code-block:: text

   ROUTE trunk cells: 1319, 372 moved clear of the grid's vias, 1 kept beside them, 1927 other cells legalized around them
   ROUTE Metal2 obstructed beside u_pad_clk/p2c (clk_core)
   ROUTE Metal2 obstructed beside u_pad_rx_clk/p2c (rx_clk_core)
   TRUNK_CLEAR 1321 trunk cells padded, 2083 cells moved, 5115 of their nets routed again
   TRUNK 1 patches grown on one side, 1 patches joined across a notch
   TRUNK 422 nets, 724 narrow pieces, 724 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 1 landings covered, 1997 narrow patches, 1997 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 422 nets rewritten
   TRUNK_CLEAR 422 trunk nets held, 17 nets within the rule's spacing routed again
   TRUNK_CLEAR 0 markers after detailed route, 43 nets over the antenna ratio, 0 nets within the rule's spacing of the obstructions left

The rule moved 372 of the 1,319 trunk cells, by 7 sites on average and 54 at most, and kept one,
``clkbuf_leaf_16_clk_core``, with no clear place within 60 sites; its pins were reached at the rule's
width. Every widened shape and patch passed the sign-off DRC deck and the router's checker.

Placement disturbance of the clearance
--------------------------------------

=========================================  ==================  ==================
Figure                                     s11                 s14
=========================================  ==================  ==================
cells moved by the clearance               3,547               2,083
nets routed again by the clearance         8,258               5,115
setup WNS after detailed route, extracted  +0.026 ns           +0.067 ns
setup WNS before the first ECO round       -0.249 ns           -0.445 ns
setup WNS after the first round's repair   +0.059 ns           +0.051 ns
=========================================  ==================  ==================

The padding before routing takes 41% fewer cells off their places in the clearance, but the setup
before the first round is no better: in s14 a single endpoint stood at -0.445 ns, behind one of 45 nets
that the clearance's rerouting had left over the slew limit, and the round's slew repair and three
resizes took it to +0.051 ns. t07, which lacked the pad obstruction and patch growth of d0d7a77, read
-0.248 ns there. The cells that the clearance still moves are those under the trunk's Metal2, which is
known only once the router has drawn it, so the step stays where it is.

Timing through the run
----------------------

================================  ==================  ===================
Stage                             setup WNS, slow     hold WNS, fast
================================  ==================  ===================
placement (estimated)             -0.438              -0.335
clock tree, after repair          +0.102              +0.080
detailed route, extracted         +0.067              +0.035
ECO round 1 (after clearance)     -0.445 before,      +0.025 before round 2
                                  +0.051 repaired
ECO round 2 (fast)                                    +0.052 repaired, +0.030 routed
ECO rounds 3 to 7, final check    +0.072              +0.030 (shift +0.030)
sign-off                          +0.0725             +0.0297 (shift +0.0298)
================================  ==================  ===================

Against s11, setup gained 16 ps (+0.056 to +0.072 ns), and hold at fast lost 10 ps (+0.040 to +0.030
ns) while staying positive in every mode and corner. The worst hold endpoint is
``u_core.u_mem_bank7.u_macro/B_DIN[24]`` (``runs/s14/worst_paths.txt``): the launching register is on a
leaf 0.15 ns earlier than the macro's clock pin, and its data reaches the pin through one ``buf_8``
that the route stage's repair put on the long wire, against the macro's 0.32 ns hold time. The padded
trunk cells and the clearance placed the cells beside the trunk differently from s11, so the wires to
the macros differ. The ECO's fast round, entered for the antenna net that round 1 left, repaired six
endpoints to its 0.05 ns margin (+0.052 ns) before routing; its detailed route took this one to
+0.030 ns, and since a round starts repairing only for a miss, the later rounds left it there.
Hold at slow is +0.205 ns and at typical +0.100 ns. The ECO's closing check on fresh extraction gave the
same setup and hold as sign-off to the picosecond.

Own checks
----------

Scan shift through all 8 chains, the four-state reset, clock figures (insertion 2.788 to 3.160 ns,
skew 0.372 ns, utilization 52.91%), IR and electromigration (drop 0.988% / 0.767%, worst 26.2% of the
DC limit on a Metal1 VDD rail, against 23.7% on a Metal1 VSS rail in s11) and the memory BIST on the
final netlist (the clean run passes, and each of the 13 runs with a planted fault flags exactly its own
macro's bit) pass. Excerpts are in ``runs/s14/``: the worst setup and hold paths, the trunk table, the
trunk step's kept list (empty), IR and EM, the BIST runs and the sign-off report.

Release bars
------------

The release run did not follow ``make signoff`` as an earlier version of this record said; the logs
give this order. The sign-off command inside ``make signoff`` had finished (its ``report.json``
in ``build/signoff/full`` was written at 16:48:20 and nothing in that folder later), and ``make signoff`` was still running the project's
own checks (until 17:24:12), when the clone was brought to commit 06c0244, which adds only the recorded
figures (``runs/signoff.csv``, copied from the clone) and empties ``signoff/pending``, and ``signoff run
signoff/gambrel_tpp.toml --release -j 8`` ran on the same build folder, from 17:03:22 to 17:33:37, with
the locked limits beside the clone. The two overlapped for 21 minutes. The own checks read the flow's
results and ``build/signoff/full`` and write only ``build/own``; the release run wrote only
``build/signoff/release``; and 06c0244 changes only ``runs/signoff.csv`` and ``signoff/pending``,
which the own checks do not read. So neither run changed what the other read, but
the release bars were not applied to a finished ``make signoff``. Release 1.3.1 runs them after its
``make signoff`` has exited (``runs/release_1.3.1.rst``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gambrel_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure agreed with the recorded ones (setup +0.072452 ns, hold +0.029726 ns, as in s14). The
release run's DRC left the kit's extra rules out, by the command's own choice for a release of over
10,000 cells (its note says so); s14's DRC ran them and passed. The whole output is in
``runs/s14/release.txt``.
