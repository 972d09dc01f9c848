Release 1.3.2
=============

Release 1.3.2 is the layout that commit a8a43f6 builds, with the RTL frozen at commit bd1e912 and the
testbench and reference model as in release 1.3. Its sign-off run s24 ran once, uninterrupted, in a
clean clone of a8a43f6 with an empty build folder and an empty HOME (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 04:07:32 to 07:40:03), and gave SIGNOFF PASS with 28 checks passed and every
project check passing. After it had exited, the release bars (``signoff run signoff/gambrel_tpp.toml
--release -j 8``) passed on the same build (07:43:11 to 08:10:53, clone at commit 10ac88b, 30 checks
passed with the lock and the record; ``runs/s24/release.txt``; its DRC left out the kit's extra rules, as
the command does for a release of over 10,000 cells, while s24's DRC ran them). Run s25 built a second layout of the same commit (``ROUTE_SEED=1``, 6
threads, side by side with s24), which differs from s24's from the route stage on, and it too gave
SIGNOFF PASS with 28 checks passed and every project check passing, without a stop or a step by hand.
The figures are in ``runs/signoff.csv`` (s24's), and ``runs/s24_signoff.rst`` is the record of both
runs.

Commits after a8a43f6 change only the recorded figures (``runs/signoff.csv``), the generator of the
worst-path excerpts (``runs/worst_paths.py``), ``runs/``, ``README.md`` and ``doc/``, none of which a
stage of the flow reads. The RTL, testbench, reference model, constraints and sign-off configuration are
those of release 1.3.

Changes from release 1.3.1 (each shown on the layout where release 1.3.1's flow stopped, s21, or on the
one where 93511a0's stopped, s23):

- The ECO's trunk step routes again another net's Via1 landing that would stop a widened trunk piece,
  when the landing's pin has room for it at the rule's spacing farther away (s21: the output Via1 of a
  transmit-clock ``sg13g2_inv_4``, 0.195 um from the trunk access to its input).
- The route stage keeps the trunk pins of two trunk cells in adjacent rows, on different trunk nets, at
  least the access margin (0.72 um) apart in x, as it keeps them from the grid's via stacks, and moves
  a cell up to 120 sites for either (s21: two ``sg13g2_buf_16`` of the receive clock stacked in one
  column). 431 trunk cells move before routing, 58 of them for this rule, and none is kept.
- The trunk step measures a segment kept for spacing again once patches have been grown on one side
  (s23: two ``clk_core`` access pieces kept against a neighbour's patch that had then been grown away
  from them).
- ``make test-trunk-landing`` and ``make test-trunk-cells`` test the first two changes on a build and
  fail with release 1.3.1's versions; ``runs/worst_paths.py`` writes the worst-path excerpts, since
  release 1.3.1's excerpt of s20 had copied each report's first path instead of its worst
  (``runs/s20/worst_paths.txt`` is rewritten from s20's build).

Figures of s24 against s20 (release 1.3.1): setup +0.105 ns (+0.060), hold at fast +0.021 ns
(+0.029), at slow +0.162 ns (+0.182), at typical +0.090 ns (+0.095); power 113.2 mW (113.0); IR drop
at 1.25 times peak 0.987% / 0.763% (0.985% / 0.761%); clock insertion 2.795 to 3.181 ns, skew 0.386 ns
(2.798 to 3.179, 0.380); 41,456 placed cells, 756,329 um2 (41,324, 755,161); the clock trunk 0 narrow
and 0 close of 3,944 segments and 1,977 patches (of 4,021 and 2,018). Hold at fast is 8 ps lower than
in release 1.3.1, at the same kind of endpoint (an SRAM data input of bank 7).

Rebuild with ``make signoff`` from a clean checkout of commit a8a43f6 or later (same flow), and ``make
views`` for the hand-off views. The routed database is that build's ``build/flow/final.odb``, and ``make
digests`` gives the stage digests to compare with ``runs/s24/digests.txt``.
