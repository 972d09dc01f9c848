Release 1.5
===========

Release 1.5 is the layout that commit 6fac7fe builds. Its RTL mends four defects of release 1.4 that
change what the chip does at its pins, its grid keeps the TopVia1 arrays over each SRAM only at the four
TopMetal1 columns nearest the macro's centre, and its flow fits the larger core inside the pad ring's
die, repairs the ECO's last electrical misses, buffers long clock nets from their registers' centre and
fills the gaps between the Activ fill tiles. Its sign-off run s32 ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of 6fac7fe
with the stage results of run s30 (a clean build of 2cbf856) copied in, rebuilt the GDS, the only stage
whose inputs differ, and gave SIGNOFF PASS with 28 checks passed. Every project check passed but the
supply EM check, which fails at three via stacks of the Metal1 rails (80.6% of the DC limit against 60%)
and stands in ``signoff/pending``. ``runs/s32_signoff.rst``
is the record of the runs and of the mends, and ``runs/signoff.csv`` holds s32's figures.

Changes at the pins:

- A first ``tx_fs`` alignment that cuts the free-running frame restarts every tributary that has started
  in it, with TU-AIS until its next V5 or J1 and an NDF pointer after, as a realign does. An edge in word
  5 of that frame continues the count.
- A ``TU3_MODE`` or ``TU11_MODE`` change while running sends the tributaries of each TUG-2 whose type
  changes as TU-AIS from the write until they start in the new type, and a change written back before
  the VC's J1 restarts them in their old one.
- Every tributary restarts after each hunt of its VC, however many hunts pass without one of its bytes
  (``RUN`` written 0 right after hunt exits no longer leaves tributaries at TU-AIS).

Changes in the documents alone: the pointer interpreter's plan says that a run of equal new pointers goes
on through the LOP entry that it causes, so the third equal value is accepted there.

Figures of s32 against s26 (release 1.4): setup +0.064 ns (+0.061), hold at fast +0.051 ns (+0.048),
at slow +0.147 ns (+0.248), at typical +0.090 ns (+0.156); 33,898 synthesized cells (30,413) and 7,167
registers (6,656); 49,826 placed cells, 895,321 um2 (45,850, 832,862); power 126.6 mW (120.4); static
IR drop at 1.25 times peak 1.019% / 0.903% (0.919% / 0.872%); clock insertion 2.781 to 3.167 ns, skew
0.386 ns (2.944 to 3.282, 0.339); the clock trunk 0 narrow and 0 close of 4,425 segments and 2,393
patches; mutants 29 of 30 and 20 of 20 (30 of 30); the worst SRAM Via4 array under 60% (104.1%), the
worst rail via stack 80.6% (59.7%).

Open: supply electromigration (``signoff/pending``, the design's README); the release bars were not run.

Rebuild with ``make signoff`` from a clean checkout of commit 6fac7fe or later, and ``make views`` for
the hand-off views. ``make digests`` gives the stage digests to compare with ``runs/s32/digests.txt``.
