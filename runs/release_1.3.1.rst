Release 1.3.1
=============

Release 1.3.1 is the layout that commit 0b9fc66 builds, with the RTL frozen at commit bd1e912 and the
testbench and reference model as in release 1.3. Its sign-off run s20 ran once, uninterrupted, in a
clean clone of 0b9fc66 with an empty build folder and an empty HOME (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 23:05:06 to 01:45:51), and gave SIGNOFF PASS with 28 checks passed and every
project check passing. After it had exited, the release bars (``signoff run signoff/gambrel_tpp.toml
--release -j 8``) passed on the same build (01:46:30 to 02:16:12, 30 checks passed with the lock and the record; ``runs/s20/release.txt``; its DRC left out the kit's extra rules, as the command does for a release of over 10,000 cells, while s20's DRC ran them). Run s21 built a
second layout of the same commit (``ROUTE_SEED=1``, 6 threads), which differs from s20's from the
route stage on. **It did not close**: the ECO's trunk step kept four pieces narrow for spacing and
the flow stopped there. Continued by hand past the stop, it passed every check of the sign-off
command but ``record`` and every own check but the clock trunk. This stays open. The figures are in
``runs/signoff.csv``, and ``runs/s20_signoff.rst`` is the record of both runs.

Commits after 0b9fc66 change only the test target ``test-trunk-notch`` and its runner
(``flow/test_trunk_notch.tcl``, which no stage reads), ``runs/``, ``README.md`` and ``doc/``. The RTL,
testbench, reference model, constraints and sign-off configuration are those of release 1.3.

Changes from release 1.3:

- The clock-tree stage hangs the SRAMs' clock pins on their leaf nets taking the macros in the order of
  their names. It took them in the order of their instance handles, which follows memory addresses, so
  a rebuild of release 1.3 on another machine hung four pins of banks 6 and 7 on other leaf nets and
  parted from s14 from there on (``runs/t09_machine_parting.rst``). Release 1.3.1's clock tree is the
  one that the other machine built.
- Every stage writes a digest of its database into its log and ``build/flow/reports/``, and ``make
  digests`` lists them, so that two builds can be compared stage by stage.
- The ECO's trunk step closes a notch between widened pieces of one clock net with a fill of the net's
  own metal, at least the rule's width each way and at the rule's spacing from other nets (the rebuild
  of release 1.3 kept four Metal2 jogs of a gated clock narrow for such notches; in s20, the same
  layout up to that step, two fills close them). The metal that a piece adds is measured past the net's
  shapes that stay as routed, so a notch beside a region that two widened pieces cover is found too.. If the step still keeps a piece narrow, the ECO stops right after it.
  ``make test-trunk-notch`` adds that staircase to a routed build and checks that nothing is kept.
- ``ROUTE_SEED`` shuffles the global router's net order with a seed, to build a second layout of one
  commit. Unset, it changes nothing that the flow builds.

Figures of s20 against s14 (release 1.3): setup +0.060 ns (+0.072), hold at fast +0.029 ns
(+0.030), at slow +0.182 ns (+0.205), at typical +0.095 ns (+0.100); power 113.0 mW (113.1); IR drop at
1.25 times peak 0.985% / 0.761% (0.988% / 0.767%); clock insertion 2.798 to 3.179 ns, skew 0.380 ns
(2.788 to 3.160, 0.372); 41,324 placed cells, 755,161 um2 (41,384, 755,696); the clock trunk 0 narrow
and 0 close of 4,021 segments and 2,018 patches (of 4,170 and 1,997).

Rebuild with ``make signoff`` from a clean checkout of commit 0b9fc66 or later (same flow), and ``make
views`` for the hand-off views. The routed database is that build's ``build/flow/final.odb``, and ``make
digests`` gives the stage digests to compare with those in ``runs/s20_signoff.rst``.
