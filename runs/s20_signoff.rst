s20 and s21: release 1.3.1 and a second layout of the same commit
=================================================================

Run s20 built the chip in a clean clone of commit 0b9fc66 with an empty build folder and an empty HOME,
with one invocation of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` that was not stopped (23:05:06
to 01:45:51 on the machine's clock, the first and last lines of its log; exit 0). No stage was seeded
from another build. This is the run that counts for release 1.3.1.

.. code-block:: text

   SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS scan_shift
   PASS reset_x
   PASS clock_figures
   PASS ir_em
   PASS clock_trunk
   PASS mbist

``lock`` is not applicable in s20 because the clone had no copy of the locked limits beside it; the
release run on the same build compared them (see Release bars).

Run s21 built a second layout of the same commit in a clean clone of its own, side by side with s20:
``make signoff THREADS=6 ROUTE_SEED=1`` (from 23:05:07), which shuffles the global router's net order.
Its layout is s20's up to the clock tree and differs from the route stage on. **It stopped at the
ECO's trunk step** (23:47:30), which kept four pieces narrow for spacing (below), as the flow now does
when the step keeps anything. To see whether everything else closes on this layout, the run was then
continued by hand, which is not a clean run: the ECO's rounds from the trunk step's database with a copy
of ``flow/eco.sh`` outside the repository that leaves out the trunk step and its stop (00:08 to
00:26), then ``make signoff THREADS=6 ROUTE_SEED=1`` in the same clone (00:47:27 to 02:08:30), which took the
ECO's result as built and ran the final stage, the GDS, the sign-off command and the own checks:

.. code-block:: text

   SIGNOFF FAIL gambrel_tpp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS clock_figures
   PASS ir_em
   FAIL clock_trunk: 3 of 3995 routed segments and 1 of 1996 patches under double width
   PASS mbist

``record`` failed only on ``excepted_endpoints`` (7,682 against the 7,698 recorded in s14), a figure
of the layout. ``clock_trunk`` failed on the four pieces that the trunk step kept. Every other check
of the sign-off command and every other own check passed on s21's layout.

Stage digests
-------------

The MD5 of the DEF that ``flow/digest.tcl`` writes from each stage's database on one thread
(``make digests``; ``runs/s20/digests.txt`` and ``runs/s21/digests.txt`` give them in full). The two
layouts share every stage through the clock tree and part at routing:

=================================  ====================================  ====================================
stage                              s20 (8 threads)                       s21 (6 threads, ``ROUTE_SEED=1``)
=================================  ====================================  ====================================
``1_synth.v``                      f3c1a1a0f9317785296658853773d6b0      same
2_floorplan                        83fa510bc7918a3fe4b7fa8b4613eafa      same
3_macros                           76e13f8c29b9d032a37273b918e1d172      same
4_scan                             8018f4da6d7c4b349f039cc51c6292c9      same
5_pdn                              0ac7af6157f8e77bb65ba97dd36118d4      same
6_1_global_place                   f6fa371c932a2257a634c2fe632326bd      same
6_place                            b0389c0e3e641aa9257d54cae2ece478      same
7_1_cts_setup                      fdb1576919b703e0f2bdd319d699a908      same
7_2_cts_hold_fast                  4672f8005ec83afd4d65e76c77abd982      same
7_3_cts_hold_slow                  5be5264da55e93832147932b423a6ec6      same
7_4_cts_shift_fast                 3a1923307e650b80008140cacb46ac6f      same
7_cts                              9be410b3bdce2c7b2a68e626d26f53fd      same
9_route                            13f271e60524841078ea8611199e796d      f79020aa0ce74cf95c5dc7e02f1abf2b
10_0_trunk                         04847177a9292de0edc999685ee844f0      448d2fe49cbb4075045916aed050b6d6
10_eco                             bbe9d0a134b227cafcc2fdf327b4f066      a54508a794fdc36809631bc18a1447ba
final                              bbe9d0a134b227cafcc2fdf327b4f066      a54508a794fdc36809631bc18a1447ba
=================================  ====================================  ====================================

The digests through ``7_cts`` are those that the other machine gave for its rebuild of release 1.3,
and s20's routing is that rebuild's as well: 1,920 cells legalized around the trunk cells, setup
-0.191 ns after detailed routing, a clearance that moved 2,132 cells and routed 5,165 nets again, 727
narrow trunk pieces, and -0.266 ns before the ECO's first round, all as the other machine reported.
The earlier runs of this session compare as follows (``runs/t09_machine_parting.rst``):

- s15 (6e248fb, 8 threads) and s16 (6e248fb, 6 threads): the same digests through ``9_route``
  (s15 also ``10_0_trunk`` fc958a866c921cf19dc0ea7e0a370068); s20 has them through ``9_route``.
  The trunk step changed in 46cf350, so s20's ``10_0_trunk`` differs from theirs.
- s17 (6e248fb, 8 threads, a 100,000-character environment variable, nice 19, ``make eco``) and s18
  (36bf703, 8 threads, the same flow through the ECO): the same digests at every stage through
  ``10_eco`` (92ce24ebcc8aed3269f950a75b231337), each of the ten ECO rounds included.
- ``final`` has the digest of ``10_eco`` in every run, since the final stage adds nothing that the
  DEF holds.

Figures that differ
-------------------

=============================================  ==============================  ==============================
figure                                         s20                             s21
=============================================  ==============================  ==============================
global route setup WNS, before its repair      -1.609 ns                       -1.527 ns
setup WNS after detailed route, extracted      -0.191 ns                       +0.054 ns
trunk clearance: cells moved, nets routed      2,132, 5,165                    1,858, 4,590
trunk step: narrow pieces, widened, kept       727, 727, 0                     744, 741, 3 (spacing)
trunk step: narrow patches, widened, kept      2,016, 2,016, 0                 1,993, 1,992, 1 (spacing)
trunk step: fills                              2 fills on 2 pieces             3 fills on 2 pieces
ECO round 1: setup before, after its repair    -0.266, +0.051 ns               +0.055, +0.055 ns
ECO rounds                                     8 and a routing session         7 and a routing session
setup, slow (sign-off)                         +0.0598 ns                      +0.0566 ns
hold, slow / typical / fast (sign-off)         +0.182 / +0.095 / +0.0291 ns    +0.186 / +0.100 / +0.0514 ns
shift hold, fast (sign-off)                    +0.0291 ns                      +0.0515 ns
timed / excepted endpoints                     54,184 / 7,700                  54,175 / 7,682
cell area (sign-off)                           755,160 um2                     755,100 um2
wire length (sign-off)                         4,215,900 um                    4,215,100 um
power at the workload                          113.0 mW                        113.1 mW
IR drop VDD / VSS (sign-off)                   0.788% / 0.609%                 0.789% / 0.609%
IR drop VDD / VSS at 1.25 x peak (own)         0.985% / 0.761%                 0.986% / 0.761%
worst current density (own)                    25.6%, Metal1 VDD rail          25.4%, Metal1 VDD rail
clock insertion / skew, slow (own)             2.798 to 3.179 / 0.380 ns       2.783 to 3.172 / 0.389 ns
clock-pin slew at typical (sign-off)           63.9 ps                         71.2 ps
trunk segments, narrow / close (own)           0 / 0 of 4,021                  3 / 0 of 3,995
trunk patches, narrow / close (own)            0 / 0 of 2,018                  1 / 0 of 1,996
=============================================  ==============================  ==============================

Sign-off figures are from each run's ``build/signoff/full/report.json`` (s20's is ``runs/s20/report.json``)
and own-check figures from each run's ``build/own``.

The trunk step on s20
---------------------

.. code-block:: text

   ROUTE trunk cells: 1319, 372 moved clear of the grid's vias, 1 kept beside them, 1920 other cells legalized around them
   TRUNK_CLEAR 1323 trunk cells padded, 2132 cells moved, 5165 of their nets routed again
   TRUNK 0 patches grown on one side, 2 patches joined across a notch, 2 fills closing the notches of 2 pieces
   TRUNK 422 nets, 727 narrow pieces, 727 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 1 landings covered, 2016 narrow patches, 2016 widened, 0 kept (spacing), 0 kept (notch), 0 kept (layer), 422 nets rewritten
   TRUNK_CLEAR 422 trunk nets held, 24 nets within the rule's spacing routed again
   TRUNK_CLEAR 0 markers after detailed route, 33 nets over the antenna ratio, 0 nets within the rule's spacing of the obstructions left

The two fills are on the staircase of Metal2 jogs of
``clknet_0_u_core.u_regs.g_kind[0].g_group[1].u_word.u_gate.gated_clk`` that the other machine's
rebuild of release 1.3 kept narrow: (1247.560 2144.955) to (1247.960 2145.355) and (1247.560 2145.160)
to (1247.960 2145.980) um, each 0.4 um wide, read by running the step alone on s20's routed database
(``flow/test_trunk_notch.tcl`` without a perturbation, on s20's ``9_route.odb``). The own trunk check
judges them as patches and found every segment and patch of the trunk at double width and spacing
(``runs/s20/clock_trunk.txt``), and the sign-off DRC decks and LVS passed on the filled layout.

``make test-trunk-notch`` (the staircase of ``tests/cases/trunk/staircase.tcl`` added to a routed
database, then the step alone):

=====================================================  ===================================  =======
database and step                                      step's result                        test
=====================================================  ===================================  =======
s14's ``9_route.odb``, release 1.3's step (192366c)    4 pieces kept (notch)                FAIL
s14's ``9_route.odb``, this step                       2 fills, nothing kept                PASS
s18's ``9_route.odb`` (= s20's), 36bf703's step        nothing kept, no fill                passes,
                                                                                            wrongly
s18's ``9_route.odb`` (= s20's), this step             2 fills, nothing kept                PASS
=====================================================  ===================================  =======

The third row is why 46cf350 changed the notch test: there the added staircase lay on the layout's own,
and each copy hid the other's added metal, so no notch was found. The rows were run by hand with the
make target (the third by running the step's runner directly); the build folders are on this machine
only.

Where s21 stopped
-----------------

``runs/s21/trunk_kept.txt``:

.. code-block:: text

   net                                      kind    layer   box um                                      gap um reason   nearest net
   clknet_2_2__leaf_tx_clk_core_regs        segment Metal2  (2542.940 995.720) (2543.140 996.340)        0.195 spacing  net11523
   clknet_2_2__leaf_tx_clk_core_regs        patch   Metal2  (2542.940 995.665) (2543.140 995.820)         0.18 spacing  net11523
   clknet_3_2_0_rx_clk_core                 segment Metal2  (1087.580 1713.920) (1087.780 1714.170)       0.39 spacing  clknet_2_1_0_rx_clk_core
   clknet_3_2_0_rx_clk_core                 segment Metal2  (1087.580 1713.970) (1088.740 1714.170)       0.39 spacing  clknet_2_1_0_rx_clk_core

Two places, read from s21's routed database:

- The input of ``_44660__11524``, one of the ``sg13g2_inv_4`` copies of the transmit clock's inverter.
  The router reached its output ``Y`` (``net11523``, the leaf that clocks ``_46401_``) with a Via1 at
  (2543.52, 995.40), one track east of the input's Via1 at (2543.04, 995.82). Widened, the input's
  access would come 0.195 um (segment) and 0.18 um (patch) from that landing. The ``inv_4`` was chosen
  because its output has landings on both sides of the input bar, so one of them keeps the rule's
  spacing; here the router took the near one, and the trunk step does not move another net's Via1.
- The output of ``clkbuf_3_2_0_rx_clk_core`` (``sg13g2_buf_16`` at (1083.84, 1712.34), R0), whose
  driver ``clkbuf_2_1_0_rx_clk_core`` sits in the row above (1083.84, 1716.12), MX, with its output on
  the same column. The lower output's access runs a Metal2 jog 0.05 um above its Via1, and the upper
  net's Via2 stack stands 0.84 um above that; widened, the jog would come 0.39 um from the stack, against
  0.42 um.

Neither is a notch, so the fills do not apply. The fixes would be a rule in the clearance that routes
the output of a clock inverter again on the far side of its pin when the near landing blocks the
trunk, and a rule in the route stage's trunk-cell placement that keeps the trunk pins of two trunk
cells in adjacent rows apart, as it keeps them from the grid's via stacks. Neither was written in this
run; the item is open in README.

Timing through s20
------------------

================================  ==================  ===================
Stage                             setup WNS, slow     hold WNS, fast
================================  ==================  ===================
placement (estimated)             -0.438              -0.335
clock tree, after repair          +0.102              +0.080
detailed route, extracted         -0.191              +0.020
ECO round 1 (after clearance)     -0.266 before,
                                  +0.051 repaired
ECO rounds, final check           +0.060              +0.029 (typical +0.095, slow +0.182)
sign-off                          +0.0598             +0.0291 (shift +0.0291)
================================  ==================  ===================

The worst setup path runs from ``u_core.u_mem_bank1.u_macro/B_DOUT[4]`` to ``_25426_/D`` and the
worst hold endpoint is again ``u_core.u_mem_bank7.u_macro/B_DIN[24]`` (``runs/s20/worst_paths.txt``).
The ECO's closing check on fresh extraction gave the same setup and hold as sign-off to the picosecond.

Own checks on s20
-----------------

Scan shift through all 8 chains, the four-state reset, clock figures (insertion 2.798 to 3.179 ns, skew
0.380 ns, utilization 52.91%), IR and electromigration (drop 0.985% / 0.761% at 1.25 times the peak,
worst 25.6% of the DC limit on a Metal1 VDD rail), the clock trunk (0 narrow and 0 close of 4,021
segments and 2,018 patches, the two fills among them) and the memory BIST on the final netlist (the
clean run passes, and each of the 13 runs with a planted fault flags exactly its own macro's bit) pass.
Excerpts are in ``runs/s20/``, and ``runs/layout.png`` is drawn from s20's ``final.def`` by ``flow/picture.py``. 41,324 cells are placed besides the SRAMs, the sensor, the pad ring and
the fillers, with 755,160 um2 of cell area, 59.05% utilization as defined in ``runs/README.rst``.

Release bars
------------

``make signoff`` exited at 01:45:51. The clone was then brought to commit 8055a5a, which adds to 0b9fc66
the recorded figures (``runs/signoff.csv``, copied from the clone), the test target's
``TRUNK_TEST_SCRIPT``, and run records and README text, none of which a stage of the flow reads.
``signoff/pending`` was already empty. A first release run started at 01:46:10 was stopped after 10
seconds, because the clone had not yet moved to 8055a5a (a local copy of ``runs/signoff.csv`` had
held the merge back). ``signoff run signoff/gambrel_tpp.toml --release -j 8`` then ran on the same
build folder from 01:46:30 to 02:16:12, with the locked limits beside the clone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gambrel_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure agreed with the recorded ones (setup +0.059839 ns, hold +0.029086 ns, as in s20). The
release run's DRC left the kit's extra rules out, by the command's own choice for a release of over
10,000 cells (its note says so); s20's DRC ran them and passed. The whole output is in ``runs/s20/release.txt``.

Stopped runs
------------

- s15 (6e248fb, 8 threads, ``--record``) and s16 (6e248fb, 6 threads) were stopped by hand at 22:07:15,
  in the ECO: s16 had routed exactly as s15, so a second layout needed the seed that 36bf703 added.
- s17 (6e248fb) ran ``make eco`` only, to compare digests under another memory layout, and ended at
  23:20:00.
- s18 (36bf703, 8 threads, ``--record``) was reniced to 19 at 22:58 when its routed database showed the
  notch test's blind spot (fixed in 46cf350), and stopped by hand after its final stage.
- s19 (36bf703, 6 threads, ``ROUTE_SEED=1``) stopped at 22:16:43 in the route stage: the global
  router's capacity perturbation (``-capacities_perturbation_percentage 20``) failed an assertion in
  ``perturbCapacities`` (a vector index out of range), a fault of the tool. 0b9fc66 uses the seed's net
  order only.
