s26 and s27: release 1.4, nine RTL mends and the stricter via reading in a new layout
=====================================================================================

Nine defects of release 1.3.2, each found at the pins with a legal input, were mended in the RTL, and
the own supply EM check was brought to the design plan's reading of the cut layers, which needed a
change of the SRAM straps. The RTL change is beyond a metal ECO, so the chip was built again from
synthesis. Run s26 built it in a clean clone of commit 35fa9b8 with an empty build folder and an empty
HOME, with one invocation of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` that was not stopped
(21:28:54 to 00:48:21 on the machine's clock, the first and last lines of its log). Run s27 built a
second layout of the same commit beside it (``make signoff THREADS=6 ROUTE_SEED=1
SIGNOFF_FLAGS=--record``, 21:28:56 to 00:39:30). Neither was stopped or continued by hand. Both ran on
a machine that had built nothing of this design before, and both exited with an error for one own
check alone.

.. code-block:: text

   s26: SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   s27: SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   both: PASS scan_shift, PASS reset_x, PASS clock_figures, PASS clock_trunk, PASS mbist
   both: FAIL ir_em: 3 shapes over 60% of their DC limit, worst Via4 VSS at 104%
   both: make: *** [Makefile:44: signoff] Error 1

``lock`` is not applicable because the clones had no copy of the locked limits beside them, and
``record`` because each run wrote the record that it would compare.

The RTL mends
-------------

Each mend came with a test in the bench that fails on the RTL before it and passes after it. The
"before" lines were printed by the bench with the mend's files taken back to their earlier version.

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - defect and mend
     - before the mend (bench)
     - test
   * - Eight new or invalid pointer frames never entered LOP. A new_point that is not the third equal one counts into the invalid run (65a26cf).
     - ``pointer: irq_n high after LOP``; ``ALARM[0][3] reads 00000000, model 00000001``
     - pointer
   * - Preloaded tributaries never started after BIST once the group's receive epoch had wrapped. The epochs are held at 0 during the sweep (25e8704).
     - ``pointer preload after BIST: 12 tributaries in all not running on the transmit side``
     - pointer
   * - A retyped tributary kept its old pointer state. An address whose type changes starts in LOP (cc15121).
     - ``trib 0x000 (g0 k0 t0): tx start at pointer 129 does not carry a frame head of the received VC``
     - pointer
   * - An address that left the mapping and came back sent its old ring. A group is held while it hunts or while its type disagrees between the two sides (41a9604).
     - ``trib 0x064 (g3 k1 t0): tx byte 20 (kind 2) while the VC hunts`` (284 errors)
     - epoch
   * - ``RX_RESET`` at a ring's 16th byte started that ring after the break. The offer's break epoch is taken at its byte's decode (41a9604).
     - ``epoch: trib 0x0c0 (g6 k0 t0) started 1 times since RX_RESET``; ``tx VC byte 156 is 8d, expected 0a``
     - epoch
   * - The read side overtook the write side when ``rx_clk`` paused. TU-3 write progress is followed per group, and a low ring after a receive stall sends TU-AIS and restarts (bb42007).
     - ``trib 0x140 (g10 k0 t0): tx VC byte 18804 is a0, expected 11``; ``trib 0x000 (g0 k0 t0): tx VC byte 19276 sent before it was received`` (128 errors)
     - fill
   * - Justifications came within three pointer frames of an NDF or justification. The read side counts pointer frames (bb42007).
     - ``tx justification 3 frames after the last NDF or justification``, in all ten runs of that time (1 to 230 errors a run)
     - every run
   * - A cut in row 5 after H4 repeated the multiframe phase. The phase steps once the first H4 word has been mapped, and H4 takes the phase that travelled with it (89e46c2).
     - ``H4 of VC 0 at the pins is 01 after 01``; with the phase rule alone, ``H4 of VC 0 at the pins is 03 after 01``
     - txfs
   * - A one-cycle ``tx_fs`` dither realigned. The on-time window reaches one cycle into words 4 and 6 (89e46c2).
     - ``no TXFS_MOVED: register 0x003 reads 00000004``; ``tx frame start at word 4859 of the frame``
     - txfs

The ``RX_RESET`` test first missed the race on the earlier RTL, because the commit was placed to the
receive word but not to the clock cycle. Only the last byte decoded before the break can race, so the
bench now places the commit on the ``clk`` edge that loads a chosen receive word (97a749a), and it
failed as above at clock periods of 8.570, 8.573 and 8.578 ns.

With the three new runs, the one initial block that called every test compiled into a coroutine of
104,000 lines, and the bench took over 7 minutes to build. Each test now runs in an initial block of
its own (35fa9b8), and the bench builds in about a minute again.

Function checks on commit 3ef56b3 (the tests as released), ``signoff run --only
lock,design,bench,coverage,mutants``: every check passed, lines 99.80%, branches 99.76%, mutants 30 of
30 and 20 of 20. The justification code 11 that survived as a mutant in release 1.3.2 is now the
scanner's low-ring request, and its mutant is caught. The bench's runs took 53 s in all.

The via reading and the SRAM straps
-----------------------------------

The own check gave every via cut the whole LEF value. Read as the plan reads the cut layers (mA per
um2 of cut area), s24's worst Via4 arrays over the SRAM straps, 45 cuts each, were at 93% (VSS,
0.607 mA) and 81% (VDD, 0.529 mA) of the limit at 1.25 times peak. The check now takes an array's limit
as its cuts times the cut area of the via that the layout uses times the LEF value (3e77ade), and a new
bad input (``tests/cases/ir_em_cuts``, 0.15 mA on a 14-cut Via1 array) fails it at 74% where the old
reading gave 2.7%.

The SRAM straps are 5 um wide instead of 2.5 um, and the grid's offsets put the first VDD strap wholly
in the ``VDD!`` band of both macro types (5714612). Counted on the grid database, every Via4 array over
a 4.42 um pin went from 45 to 90 cuts, over a 2.81 um pin from 30 to 60, and TopVia1 over the SRAMs
from 12 to 30. A scratch global route on the placement showed 0 overflow before and after, with 0.6%
less Metal5 capacity.

In s26 the arrays did not follow the estimate. The worst Via4 array now carries 1.353 mA (VSS, at
(388.5, 1357.6) um, over the westmost SRAM beside the west supply pads), 104.1% of its 90 cuts' limit,
and a VDD array 0.809 mA (62.3%). They lie 7 um from the TopVia1 array (1.976 mA) that feeds the strap
from the westmost TopMetal1 strap, and the macro's VSS pin carries 1.086 mA along its length there.
The wider straps drew more current through that array instead of halving its use. Every other class
is under 60%: the rail via stacks reach 59.7% (VSS), TopVia1 26.7%, TopVia2 13.9%. s27 gave the same
figures to 0.1%. The own check fails, ``make signoff`` exits with an error for that reason alone, and
the item stands in ``signoff/pending``.

.. code-block:: text

   class     net   items  over              size       mA  limit mA    use  worst at
   Via4      VSS    6510     2   90 x 0.0361 um2    1.353     1.300 104.1%  Metal4-Metal5 (388.5, 1357.6)
   Via4      VDD    6250     1   90 x 0.0361 um2    0.809     1.300  62.3%  Metal4-Metal5 (415.0, 1581.6)
   Via1      VSS    4206     0   14 x 0.0361 um2    0.121     0.202  59.7%  Metal1-Metal2 (1137.8, 2177.1)
   TopVia1   VSS    4723     0   30 x 0.1764 um2    1.976     7.409  26.7%  Metal5-TopMetal1 (381.6, 1357.6)
   FAIL ir_em: 3 shapes over 60% of their DC limit, worst Via4 VSS at 104%

Results
-------

Sign-off figures of s26 and s27 against s24 (release 1.3.2):

=========================================  ================  ================  ================
figure                                     s24               s26               s27
=========================================  ================  ================  ================
synthesized cells / registers              27,044 / 6,091    30,413 / 6,656    30,413 / 6,656
placed cells                               41,456            45,850            45,641
cell area (um2)                            756,329           832,862           830,024
setup, func, slow (ns)                     +0.105            +0.061            +0.063
hold, func, slow (ns)                      +0.162            +0.248            +0.201
hold, func, typical (ns)                   +0.090            +0.156            +0.099
hold, func, fast (ns)                      +0.021            +0.048            +0.051
setup, shift, slow (ns)                    +3.028            +1.196            +0.360
clock insertion, slow (ns)                 2.795 to 3.181    2.944 to 3.282    2.942 to 3.283
clock skew, slow (ns)                      0.386             0.339             0.340
power at the workload (mW)                 113.2             120.4             120.3
IR drop at 1.25 x peak, VDD                0.987%            0.919%            0.919%
IR drop at 1.25 x peak, VSS                0.763%            0.872%            0.873%
worst Via4 array, per um2 of cut area      93% (45 cuts)     104.1% (90)       104.1% (90)
trunk segments narrow or close             0 of 3,944        0 of 3,988        0 of 3,999
trunk patches narrow or close              0 of 1,977        0 of 2,318        0 of 2,313
excepted endpoints                         7,686             8,788             8,834
=========================================  ================  ================  ================

Setup at shift fell because the ``rst_n`` pad path to the flops' reset pins, bounded to one core
period in every mode, now reaches 570 more flops: in s27 it arrives at 7.88 ns against 8.24 ns.

The ECO's closing check agreed with sign-off: s26 +0.061 ns setup and +0.048 ns hold at fast (a removal
check of a transmit-clock register), s27 +0.063 and +0.051 ns (an SRAM input of ``ptr``). The trunk
step kept nothing on either layout (s26: 709 pieces and 2,318 patches widened; s27: 703 and 2,309), and
the route stage moved 461 trunk cells clear of via stacks and of other trunk pins (67 for the rows),
keeping none. Stage digests are equal through the clock tree (``7_cts`` 78dbbd52) and differ from the
route stage on (``runs/s26/digests.txt``, ``runs/s27/digests.txt``).

Found and not mended
--------------------

Reading the txfs run with its first ``tx_fs`` edge placed later showed a defect outside this release's
mends: a first alignment after tributaries have started cuts the frame without stepping the transmit
epoch, so their pointers change at the pins without an NDF (first edge at cycle 52,741: ``tx pointer
changed from 654 to 185 without NDF``, 257 errors). A mend that steps the epoch at that load unless the
edge came on time passed every bench run with the late edge added, but it came after this layout had
started, so it is not in release 1.4. The integration notes ask for ``tx_fs`` before ``RUN`` = 1.

Not checked
-----------

- The release bars (``signoff run --release``) were not run on s26.
- The bench test of the ``RX_RESET`` race (97a749a) came after s26 had started, so s26's own bench and
  gate-level runs used the test's earlier placement of the commit. The bench, gate-level simulation
  (synthesized and final netlists), coverage and mutant checks of commit 05f7c64, whose bench and model
  are the released ones, were run on s26's build afterwards (``signoff run --only
  design,bench,gatesim,coverage,mutants``, 23:44 to 00:11) and passed: bench 16 of 16, gatesim 24 of
  24, lines 99.80% and branches 99.76%, mutants 30 of 30 and 20 of 20.
- The own trunk tests (``make test-trunk-*``) were not run on these builds.
- How the pads' current and the macro's own divide at the worst Via4 array was not analysed in the
  run. Trial t11 did so afterwards on s26's IR network (``runs/t11_via4_pass_through.rst``).
