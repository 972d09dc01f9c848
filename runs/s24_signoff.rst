s24 and s25: release 1.3.2 and a second layout of the same commit
=================================================================

Run s24 built the chip in a clean clone of commit a8a43f6 with an empty build folder and an empty HOME,
with one invocation of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` that was not stopped (04:07:32
to 07:40:03 on the machine's clock, the first and last lines of its log; exit 0). No stage was
seeded from another build. This is the run that counts for release 1.3.2.

Run s25 built a second layout of the same commit in a clean clone of its own, side by side with s24:
``make signoff THREADS=6 ROUTE_SEED=1 SIGNOFF_FLAGS=--record`` (04:07:34 to 07:39:13, exit 0),
which shuffles the global router's net order. Its layout is s24's up to the clock tree and differs from
the route stage on. It was not stopped or continued by hand. Its ``--record`` wrote its figures into its
own clone only; the recorded figures of the release (``runs/signoff.csv``) are s24's.

.. code-block:: text

   s24: SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   s25: SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   both: PASS scan_shift, PASS reset_x, PASS clock_figures, PASS ir_em, PASS clock_trunk, PASS mbist

``lock`` is not applicable in the two runs because the clones had no copy of the locked limits beside
them, and ``record`` because each run wrote the record that it would compare. The release run on s24's
build compared both (see Release bars). s25's figures differ from s24's recorded ones (below), so its
``record`` check would fail against ``runs/signoff.csv``, as the design's README says a rebuild that
gives another layout does.

What changed since release 1.3.1
--------------------------------

Release 1.3.1's second layout (s21, ``runs/s20_signoff.rst``) stopped at the ECO's trunk step at two
places. Three changes of the flow, each at one cause:

- 93511a0, trunk step (``flow/trunk.tcl``, MOVABLE LANDINGS): another net's Via1 landing within the
  rule's spacing of a widened piece no longer stops it where the landing's pin has room for it farther
  away, at the rule's spacing from every Metal2 shape of the trunk; the net is then routed again with the
  clearance's other neighbours, and the trunk's obstructions keep the router off the old place. Trial on
  s21's routed database (``flow/trunk_clear.tcl`` alone, 02:38 to 02:47): ``net11523`` routed again, its
  Via1 now at (2542.08, 997.08) um on the far finger of the ``sg13g2_inv_4``'s output, the input access
  widened, 0 markers after the clearance's routing.
- 93511a0, route stage (``place_trunk_cells`` in ``flow/trunk_wire.tcl``): two trunk cells in adjacent
  rows whose pins on different trunk nets come within the access margin (0.72 um) of each other in x are
  kept apart as a cell is kept from the grid's via stacks, the first by name moving along its row, and
  the search goes up to 120 sites either way (60 before). Trial on the clock-tree database of s20 and s21
  (the placement alone): with 60 sites, 428 cells moved and five kept, and two cells of the transmit
  clock's root (``clkbuf_0_tx_clk_core`` and ``clkbuf_1_0_0_tx_clk_core_regs``, a column of three
  ``sg13g2_buf_16`` beside the core's edge) found no place; with 120 sites for the rows only, two cells
  beside via stacks were kept instead (one of them ``clkbuf_leaf_16_clk_core``, which release 1.3.1 kept
  too); with 120 for both, 431 moved (373 for vias, 58 for rows), none
  kept, and no such pair left.
- a8a43f6, trunk step (SPACING AGAIN): a segment kept for spacing is measured again once patches have
  been grown on one side. The spacing test takes every other piece at its widened size, a patch grown
  about its centre; in s23 (below) two access pieces of ``clk_core`` were kept 0.33 um from a patch of
  ``clock_gate_delay_net11543`` as grown about its centre, while that patch was then grown upward alone
  and stood 0.44 um from them.

The tests that show each change (``make test-trunk-landing``, ``make test-trunk-cells``; 3dfea43), run
by hand on this machine's builds:

=========================================================  ===================================  =======
database and version                                       result                               test
=========================================================  ===================================  =======
``test-trunk-landing``, s20's ``9_route.odb``, release     1 piece kept, 0.195 um from          FAIL
1.3.1's step (0630d3d)                                     ``net11523``
``test-trunk-landing``, s20's ``9_route.odb``, 93511a0's   nothing kept, ``net11523`` routed    PASS
step                                                       again
``test-trunk-cells``, s21's ``7_cts.odb`` (= s20's),       100 pairs and 1 cell beside a via    FAIL
release 1.3.1's placement                                  stack left
``test-trunk-cells``, the same, 93511a0's placement        0 and 0 left                         PASS
``test-trunk-notch``, s20's ``9_route.odb``, 3dfea43's     2 fills, nothing kept                PASS
recipe
=========================================================  ===================================  =======

The third change has no test input of its own: a perturbation that added s23's four shapes to s22's
routed database was tried and did not isolate the case, since s22's own access of ``clk_core`` at the
same cells lies 0.08 um from the added shapes (both versions of the step kept five pieces); it was not
committed. The evidence is the step alone on s23's routed database, which keeps the two pieces with
93511a0's step (run s23) and nothing with a8a43f6's, and then run s25, which builds that database
again (same digest) and closes.

Stage digests
-------------

The MD5 of the DEF that ``flow/digest.tcl`` writes from each stage's database on one thread (``make
digests``; ``runs/s24/digests.txt`` and ``runs/s25/digests.txt`` give them in full). The two layouts
share every stage through the clock tree, which is release 1.3.1's, and part at routing:

=================================  ====================================  ====================================
stage                              s24 (8 threads)                       s25 (6 threads, ``ROUTE_SEED=1``)
=================================  ====================================  ====================================
``1_synth.v``                      f3c1a1a0f9317785296658853773d6b0      same
2_floorplan                        83fa510bc7918a3fe4b7fa8b4613eafa      same
6_place                            b0389c0e3e641aa9257d54cae2ece478      same
7_cts                              9be410b3bdce2c7b2a68e626d26f53fd      same
9_route                            b30801e67af51fdc98207271a6244c8f      f7c3840b54b15c23ad45910b1ec01667
10_0_trunk                         a627e1752f32b892026728e1c8d63701      de36830b113c1fa11a5e7b3f64e8b1ef
10_eco                             4da8443124e7f37d3673faf36b8d53f2      6e3971aaeff29119f397b0651cb42ce3
final                              4da8443124e7f37d3673faf36b8d53f2      6e3971aaeff29119f397b0651cb42ce3
=================================  ====================================  ====================================

Every stage from 3_macros to 7_4_cts_shift_fast has s20's digest in both runs (``runs/s20/digests.txt``).
s24's ``9_route`` is s22's and s25's is s23's (the route stage did not change after 93511a0), and s24's
``10_0_trunk`` is s22's too: on that layout the re-measure of a8a43f6 has nothing to do.

Figures that differ
-------------------

=============================================  ==============================  ==============================
figure                                         s24                             s25
=============================================  ==============================  ==============================
trunk cells moved before routing (vias, rows)  431 (373, 58), none kept        same
cells legalized around them                    2,007                           same
global route setup WNS, before its repair      -0.877 ns                       -1.243 ns
setup WNS after detailed route, extracted      +0.014 ns                       -0.353 ns
trunk clearance: cells moved, nets routed      2,086, 5,114                    1,916, 4,702
trunk step: narrow pieces, widened, kept       721, 721, 0                     718, 718, 0
trunk step: narrow patches, widened, kept      1,976, 1,976, 0                 1,994, 1,994, 0
trunk step: one-sided patches, fills           1, 1 fill                       1, no fill
trunk step: pieces widened on re-measure       0                               2
ECO round 1: setup before, after its repair    +0.021, +0.081 ns               -0.041, +0.093 ns
setup, slow (sign-off)                         +0.1048 ns                      +0.0775 ns
hold, slow / typical / fast (sign-off)         +0.162 / +0.090 / +0.0205 ns    +0.142 / +0.066 / +0.0263 ns
hold at fast in the ECO's closing check        +0.021 ns                       +0.003 ns
recovery in shift mode, slow (sign-off)        +3.028 ns                       +1.765 ns
timed / excepted endpoints                     54,177 / 7,686                  54,202 / 7,736
placed cells, cell area (sign-off)             41,456, 756,329 um2             41,338, 755,113 um2
wire length (sign-off)                         4,223,913 um                    4,210,429 um
power at the workload                          113.2 mW                        113.1 mW
IR drop VDD (sign-off)                         0.789%                          0.787%
IR drop VDD / VSS at 1.25 x peak (own)         0.987% / 0.763%                 0.984% / 0.758%
worst current density (own)                    25.2%, Metal1 VDD rail          24.2%, Metal1 VDD rail
clock insertion / skew, slow (own)             2.795 to 3.181 / 0.386 ns       2.888 to 3.293 / 0.406 ns
clock-pin slew at typical (sign-off)           67.4 ps                         67.0 ps
trunk segments, narrow / close (own)           0 / 0 of 3,944                  0 / 0 of 3,923
trunk patches, narrow / close (own)            0 / 0 of 1,977                  0 / 0 of 1,994
trunk charging current, worst net (own)        5.9% of the limit               5.7% of the limit
=============================================  ==============================  ==============================

Sign-off figures are from each run's ``build/signoff/full/report.json`` (s24's is
``runs/s24/report.json``), own-check figures from each run's ``build/own``, the others from the stage
logs. In s25 the ECO's closing check at fast gave hold +0.003 ns and the sign-off +0.0263 ns; in s20
and s24 the two agreed. The closing check does not name its endpoint, and the difference was not
looked into; the sign-off figure is the one that counts, and both are positive.

The worst setup path of s24 runs from ``u_core.u_mem_bank4.u_macro/A_DOUT[29]`` to ``_26172_/D``,
and the worst hold endpoint is again an SRAM data input, ``u_core.u_mem_bank7.u_macro/B_DIN[23]``
(``runs/s24/worst_paths.txt``). s25's are ``u_core.u_mem_bank5.u_macro/A_DOUT[29]`` to ``_26423_/D``
and ``u_core.u_mem_rctx.u_macro/B_DIN[21]`` (``runs/s25/worst_paths.txt``).

Timing through s24
------------------

================================  ==================  ===================
Stage                             setup WNS, slow     hold WNS, fast
================================  ==================  ===================
placement (estimated)             -0.438              -0.335
clock tree, after repair          +0.102              +0.080
detailed route, extracted         +0.014              +0.033
ECO round 1 (after clearance)     +0.021 before,
                                  +0.081 repaired
ECO rounds, final check           +0.105              +0.021 (typical +0.090, slow +0.162)
sign-off                          +0.1048             +0.0205 (shift +0.0206)
================================  ==================  ===================

Own checks
----------

In both runs: scan shift through all 8 chains, the four-state reset, clock figures (utilization 52.91%),
IR and electromigration, the clock trunk (every segment and patch at double width and double spacing,
the fill and the re-measured pieces among them) and the memory BIST on the final netlist (the clean run
passes, and each of the 13 runs with a planted fault flags exactly its own macro's bit). Excerpts are
in ``runs/s24/`` and ``runs/s25/``, and ``runs/layout.png`` is drawn from s24's ``final.def`` by
``flow/picture.py``. Cell area and utilization as defined in ``runs/README.rst``: s24 756,329 um2,
59.07% (s25 755,113 um2, 59.05%).

Release bars
------------

``make signoff`` exited at 07:40:03. The clone was then brought to commit 10ac88b, which adds to a8a43f6
the recorded figures (``runs/signoff.csv``, copied from the clone), ``runs/worst_paths.py`` and README
text, none of which a stage of the flow reads. ``signoff/pending`` was already empty. ``signoff run
signoff/gambrel_tpp.toml --release -j 8`` then ran on the same build folder from 07:43:11 to 08:10:53,
with the locked limits beside the clone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gambrel_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure agreed with s24's. The release run's DRC left the kit's extra rules out, by the
command's own choice for a release of over 10,000 cells (its note says so); s24's DRC ran them and
passed. The whole output is in ``runs/s24/release.txt``. The release bars were not run on s25's build:
its figures are not the recorded ones.

Stopped runs
------------

- s22 (93511a0, 8 threads, ``--record``) routed exactly as s24 (``9_route`` b30801e6...) and passed the
  trunk step with nothing kept; it was stopped by hand at 04:08, in the ECO's rounds, once a8a43f6 had
  changed the flow.
- s23 (93511a0, 6 threads, ``ROUTE_SEED=1``) routed exactly as s25 (``9_route`` f7c3840b...) and stopped
  at the ECO's trunk step at 04:02:06, with two segments of ``clk_core`` kept for spacing (below); that
  stop led to a8a43f6.

``trunk_kept.txt`` of s23:

.. code-block:: text

   net                                      kind    layer   box um                                      gap um reason   nearest net
   clk_core                                 segment Metal2  (1575.260 1845.800) (1576.420 1846.000)       0.33 spacing  clock_gate_delay_net11543
   clk_core                                 segment Metal2  (1576.220 1844.960) (1576.420 1846.000)       0.33 spacing  clock_gate_delay_net11543

The two pieces are the access of ``clk_core`` to the input of ``clock_gate_delay_011543``
(``sg13g2_buf_4`` at (1572.48, 1844.64) um, MX); ``clock_gate_delay_111544`` stands in the row above at
(1576.32, 1848.42) um, and its output net ``clock_gate_delay_net11543`` (on the trunk) comes down to a
Via2 at (1576.80, 1846.74) um with a narrow patch below it. The two cells' trunk pins are 1.0 um apart in
x, outside the new rule of 93511a0, so it was the access wiring, not the placement, that came close, and
the step's own order that kept the pieces.
