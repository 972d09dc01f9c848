s28 to s32: release 1.5, four RTL mends, the SRAM TopVia1 columns and four flow repairs
=======================================================================================

Four defects of release 1.4, each found at the pins with a legal input, were mended in the RTL, and the
grid over the SRAMs was changed for the supply EM item. The RTL change is beyond a metal ECO, so the chip
was built again from synthesis. The first full build (s28) showed four things that the flow had not met
before, each mended in the flow, and the release layout is s32:

- s28 and s29, started at 8a632d5, were stopped at the route stage: the larger design made a 2,952 um
  die, beyond the specification's 8,702,500 um2. Both started again under the same names at 731491e.
- s28 (731491e, clean clone, empty build folder and HOME, ``make signoff THREADS=6
  SIGNOFF_FLAGS=--record``, 03:38:49 to 07:35:33, make exit 2): SIGNOFF FAIL, 24 passed, failed electrical,
  clocks, coverage and drc; own ir_em FAIL (rail via stacks at 75.6%). s29 (same commit,
  ``ROUTE_SEED=1``) was stopped in the ECO once s28's ECO had shown the electrical misses.
- s30 (2cbf856, clean clone, empty build folder and HOME, ``make signoff THREADS=10
  SIGNOFF_FLAGS=--record``, from 06:28:25): every stage built; its sign-off passed every check it reached
  (electrical 28 of 28, clocks 27 of 27, coverage, gatesim, mutants, equivalence, power, IR, LVS was
  running) and its density deck showed the same AFil.g2 window as s28, 24.661%. It was stopped there.
- s32 (6fac7fe, clean clone, empty HOME, ``make signoff THREADS=10 SIGNOFF_FLAGS=--record``, 08:27:58 to
  about 09:30): s30's ``build/flow`` was copied into the clone before the run. Commits 2cbf856 to
  6fac7fe change only ``flow/gds.py`` among the stages' inputs, so the stamps of every stage up to the
  final one matched their inputs, and the run rebuilt the GDS and ran the whole sign-off and the own
  checks on it. Its stage digests through ``final`` are s30's (``runs/s32/digests.txt``).

.. code-block:: text

   s32: SIGNOFF PASS gambrel_tpp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   s32: PASS scan_shift, PASS reset_x, PASS clock_figures, PASS clock_trunk, PASS mbist
   s32: FAIL ir_em: 12 shapes over 60% of their DC limit, worst Via4 VSS at 81%

``lock`` is not applicable because the clone had no copy of the locked limits beside it, and ``record``
because the run wrote the record that it would compare.

The RTL mends
-------------

Each mend came with a test in the bench that fails on the RTL of release 1.4 (ee3cf4c) and passes after
it. The "before" lines were printed by the bench on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - defect and mend
     - before the mend (bench)
     - test
   * - A first ``tx_fs`` alignment after tributaries had started cut the frame without a restart, so their pointers moved without NDF. The transmit epoch steps at that load unless the edge fell in word 5 (723f8c8).
     - ``trib 0x060 (g3 k0 t0): tx start after TU-AIS without NDF`` (257 errors, first edge at cycle 52,741)
     - txfs
   * - A ``TU11_MODE`` change while running sent TU-12 rings as TU-11 VCs (and the reverse) until the J1. A TUG-2 is held while the mode registers and the decode's copies disagree on its type, and its break epoch, now one per TUG-2, steps when the hold ends (723f8c8, f5eb746).
     - ``trib 0x02c (g1 k3 t0): tx byte 88 (kind 0, pos 72) while the line carries another type, where TU-AIS is due``
     - fill
   * - A ``TU3_MODE`` change written back before the J1 left the TU-3 at TU-AIS for good. The end of a mode hold makes a restart due for every tributary of the TUG-2 (723f8c8).
     - ``live TU3_MODE: trib 0x080 (g4 k0 t0) not running 270 us after the write back (state 1)``; on a group of TU-12, ``trib 0x004 (g0 k1 t0): tx normal pointer after TU-AIS without NDF``
     - pointer
   * - Four hunt exits, each with ``RUN`` written 0 before a tributary's next byte, brought the 2-bit receive epoch round, and 42 of AU 0's 63 TU-12 stayed at TU-AIS. One restart-due flag per address replaces the epochs, set at the VC's hunt exit and cleared by the tributary's next byte (723f8c8, f5eb746).
     - ``halts: 42 of the 63 tributaries of AU 0 not running 1 ms after the exit that follows 3 halts`` (the same for AU 1 to 3); with two halts the run passes
     - epoch

The first version of the mode hold followed each side's type from its own bytes and looked the
per-TUG-2 state up through 84-way priority chains, and synthesis gave 35,516 cells. Comparing the mode
registers, which the transmit frame uses, with the decode's copies, and indexing the per-TUG-2 state by
address bits [8:2], brought it to 33,860 (f5eb746). The restart flags are 336 registers; the design
synthesizes to 33,898 cells at sign-off, against 30,413 in release 1.4, with ALARM_BITS = 5 as before.

Flow repairs
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - seen
     - repair
     - result
   * - s28 and s29 at 8a632d5: core 2,230.08 um at 53% utilization, die 2,952 um
     - a core that outgrows the pad row's die by under 1% takes the rows that fit (731491e)
     - 589 rows, 2,226.24 x 2,226.42 um, 53.14% utilization, die 2,950 um
   * - s28: 15 electrical misses after eight ECO rounds, at o21ai_1 outputs driving the wctx port B
       address 280 um (up to 3.30 ns against 2.51 ns), each round adding a load buffer behind the same
       wire; an inv_1 with fanout 9; a hold buffer's 305.8 fF in shift mode at slow
     - a buffer beside a cell output over the slew limit, the loads beyond the seven nearest to a
       driver over the fanout limit moved to a buffer at their centre, a design round in shift mode at
       slow (6f781ae)
     - s30's ECO closing check: 0 electrical misses at every corner and in shift mode at slow; sign-off
       electrical 28 of 28
   * - s28: clock-pin slew 154.48 ps at typical at ``_31413_/CLK``, against 150 ps, behind the buffer
       of the long-net split, which had been centred on the net's leaf buffers and two registers
     - the split's buffer drives only the register and macro clock pins, from their centre (2cbf856)
     - 12 long clock nets split; sign-off clocks 27 of 27
   * - s28 and s30: AFil.g2 at 24.661% Activ in the 800 um window from (2150, 1600) to (2950, 2400) um,
       over the east SRAMs and pads (2,170 um2 short)
     - squares of Activ alone, 2, 1.4 and 1 um, fill the free area that the fill tiles leave (6fac7fe)
     - 68,783 um2 added, 0.79% of the die; s32's density deck has no marker

The coverage failure of s28 was an exclusion in ``signoff/gambrel_tpp.toml`` that named the decode's
``dec_epoch`` guard, which the mends removed; the same guard now sits in the elastic store's break-epoch
lookup, and the exclusion names it (48b9072).

Supply EM
---------

The grid keeps the TopVia1 arrays over each SRAM only at the four TopMetal1 columns of each net nearest
the macro's centre (4e985d1, ``flow/pdn_sram_vias.tcl``), so that the core's current no longer crosses a
macro on its pins in the IR solver's model. The SRAM Via4 arrays, at 104.1% in s26, are now under 60%:
no SRAM array is among the classes over the bar, and the worst TopVia1 array carries 21.6%. The own check
still fails, now at the rails' via stacks: three 14-cut stacks at (901.9, 1489.1) um carry 0.163 mA,
80.6% of their limit (VSS), next to the cluster of wctx address drivers and their ECO buffers; VDD's
worst stack is at 59.3%. s28 had 75.6% at the same place. The item stays in ``signoff/pending``, and
``make signoff`` exits with an error for it alone.

.. code-block:: text

   class     net   items  over              size       mA  limit mA    use  worst at
   Via4      VSS    6800     3   14 x 0.0361 um2    0.163     0.202  80.6%  Metal4-Metal5 (901.9, 1489.2)
   Via1      VDD    4513     0   14 x 0.0361 um2    0.120     0.202  59.3%  Metal1-Metal2 (864.1, 1485.3)
   TopVia1   VDD    4704     0   30 x 0.1764 um2    1.600     7.409  21.6%  Metal5-TopMetal1 (561.5, 1012.8)
   FAIL ir_em: 12 shapes over 60% of their DC limit, worst Via4 VSS at 81%

Results
-------

Sign-off figures of s32 against s26 (release 1.4) and s28:

=========================================  ================  ================  ================
figure                                     s26               s28               s32
=========================================  ================  ================  ================
synthesized cells / registers              30,413 / 6,656    33,898 / 7,167    33,898 / 7,167
placed cells                               45,850            49,733            49,826
cell area (um2)                            832,862           894,782           895,321
setup, func, slow (ns)                     +0.061            +0.100            +0.064
hold, func, slow (ns)                      +0.248            +0.174            +0.147
hold, func, typical (ns)                   +0.156            +0.108            +0.090
hold, func, fast (ns)                      +0.048            +0.052            +0.051
setup, shift, slow (ns)                    +1.196            +3.286            +1.986
clock insertion, slow (ns)                 2.944 to 3.282    2.787 to 3.203    2.781 to 3.167
clock skew, slow (ns)                      0.339             0.416             0.386
power at the workload (mW)                 120.4             126.7             126.6
IR drop at 1.25 x peak, VDD / VSS          0.919% / 0.872%   1.019% / 0.900%   1.019% / 0.903%
worst SRAM Via4 array                      104.1%            under 60%         under 60%
worst rail via stack                       59.7%             75.6%             80.6%
trunk segments narrow or close             0 of 3,988        0 of 4,243        0 of 4,425
trunk patches narrow or close              0 of 2,318        0 of 2,320        0 of 2,393
excepted endpoints                         8,788             9,794             9,912
=========================================  ================  ================  ================

s28 failed the sign-off command for the four reasons above; its figures are those of its report and own
checks.

The ECO's closing check agreed with sign-off: setup +0.064 ns, hold +0.147 ns (slow), +0.090 ns
(typical) and +0.051 ns (fast), shift setup +1.986 ns, no electrical miss. The trunk step kept nothing
(845 pieces and 2,388 patches widened, 5 notches filled), and the route stage moved 495 trunk cells clear
of via stacks and of other trunk pins (56 for the rows), keeping none.

Function checks in s32's sign-off (the released bench and model): bench 16 of 16 (the runs took 63 s in
all), gate-level simulation 24 of 24, lines 99.90% and branches 99.76%, mutants 29 of 30 and 20 of 20.
The survivor is ``u_core.u_estore.hunt_q[10]`` inverted in the break epoch's rising-edge term; the
design's README says why no test at the pins tells it apart.

Not checked
-----------

- s32 is one layout; no second layout of the release commit was built (s29 was stopped).
- The release bars (``signoff run --release``) were not run.
- The own trunk tests (``make test-trunk-*``) were not run on these builds.
- The AU_MODE timing that the design plan gives (the hunt rises before the transmit frame's first
  request under the new mapping reaches the read side) is read from the RTL's pipeline, not simulated.
