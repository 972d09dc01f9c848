Release 1.3
===========

Release 1.3 is the layout that commit f1b625a builds, with the RTL frozen at commit bd1e912. Its
sign-off run s14 ran once, uninterrupted, in a clean clone of f1b625a with an empty build folder
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``), and gave SIGNOFF PASS with 28 checks passed
and every project check passing. The release bars (``signoff run signoff/gambrel_tpp.toml --release``)
then passed on the same build (``runs/s14/release.txt``; its DRC left out the kit's extra rules,
as the command does for a release of over 10,000 cells, while s14's DRC ran them). The figures are in ``runs/signoff.csv``, and ``runs/s14_signoff.rst``
is the run's record. Commits after f1b625a change only ``runs/``, ``README.md``, ``doc/`` and
``signoff/pending``, none of which a stage of the flow reads.

Changes from release 1.2:

- Every inverter on the clock network is an ``sg13g2_inv_4`` before the clock tree is built (one in
  this netlist, on the transmit clock; the tree builder copies it onto the transmit leaves). The
  ``inv_1`` that synthesis chose had its output pin 0.23 um from its input, so the trunk's access to
  the input could not keep double spacing from the output; the ``inv_4``'s input is a 1.52 um bar with
  the output's landings on both sides, and it is the stronger driver for its load.
- Before global routing, each clock-tree cell whose trunk pins come within 0.72 um of a via stack of
  the power grid over the cell's height is moved along its row by the fewest sites that clear it. The
  tree's cells are then locked and padded by a site while the other cells are legalized around them
  (s14: 372 of 1,319 moved, one kept with no clear place within 60 sites).
- Metal2 is obstructed for 2 um outside each clock pad beside its narrow ``p2c`` pin while the route
  stage runs, so the router reaches the pin on Metal3 at the trunk's width.
- The trunk step's notch test judges only the metal that widening adds, and a gap that the net's own
  shapes cover together. A patch that cannot be grown about its centre is grown on one side, and a
  patch beside its own net across a notch is grown over the gap into one shape.
- The trunk clearance at the start of the ECO moves 2,083 cells and routes 5,115 nets again, against
  3,547 and 8,258 in release 1.2.

The clock trunk now has every routed segment and every router patch at double width and double
spacing (own check ``clock_trunk``, s14), so ``signoff/pending`` is empty.

Rebuild with ``make signoff`` from a clean checkout of commit f1b625a or later (same flow), and ``make
views`` for the hand-off views. The routed database is that build's ``build/flow/final.odb``.
