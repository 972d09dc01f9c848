t11: where the current of the worst Via4 arrays comes from
==========================================================

s26's own supply EM check failed at three Via4 arrays over the westmost SRAMs (``runs/s26_signoff.rst``):
1.353 mA (VSS, at (388.5, 1357.6) um, over ``u_core.u_mem_poh.u_macro``) and 0.809 mA (VDD, at
(415.0, 1581.6) um, over ``u_core.u_mem_wctx.u_macro``) at 1.25 times the workload, 104% and 62% of
their limit. The 5 um straps had doubled the cuts of every array, and the estimate had been 47%.

Method: the resistor network of s26's sign-off IR analysis was written from a copy of its scripts
(``write_pg_spice``, which stopped with ``map::at`` after the resistors), the current sinks were added
from the per-instance powers of the same scripts, and the network was solved with ngspice. It matched
the solver's own voltages to 0.5 uV at every instance terminal and gave the failing currents again
(1.354 mA, and 1.976 mA on the TopVia1 array beside it). Grid variants were tried by editing that
network, without pdngen, routing or the sign-off solver. Scratch scripts, not kept.

Findings:

- The solver gives each macro supply terminal one node at the macro's centre, joined by 1 mOhm links
  to one node on each of the macro's Metal4 pins, inside the Via4 array of the strap row through the
  centre. In the model the macro is a near-zero-resistance bus about 660 um long across its pins.
- The worst array is mostly current of the core that crosses the macro on that bus. Over
  ``u_mem_poh`` the 200 VSS Via4 arrays carry 9.91 mA out of the pins and 5.42 mA into them, a net of
  4.50 mA, which is the macro's own current. With only that macro's current loaded, the worst array
  carries 0.174 mA (13.4%). By superposition about 1.18 mA of its 1.354 mA passes through.
- The west supply pads draw it. Core current enters the Metal5 straps at the TopMetal1 columns over
  the macro's east part, crosses the macro, and leaves at the column over its west edge (TopVia1 at
  x = 381.6 um carries 1.976 mA) toward the TopMetal2 straps, the ring and ``u_pad_vss_w0``. VDD is the
  same in reverse, toward ``u_pad_vdd_w0``.
- The through current is limited mainly by the Via4 arrays themselves, so doubling their cuts
  doubled it (0.607 to 1.353 mA), and their use stayed high (93% to 104%). The plan's estimate had
  counted the macro's own current alone.

Variants on the network (estimates, worst SRAM Via4 array):

=========================================================  =========  =========
variant                                                    VSS        VDD
=========================================================  =========  =========
as built (s26)                                             104.2%     62.3%
no TopVia1 at each macro's first and last column           75.2%      44.9%
TopVia1 at the 3 columns nearest each macro's centre        40.9%      80.3%
TopVia1 at the 4 columns nearest each macro's centre        37.8%      51.2%
TopVia1 at the 5 columns nearest each macro's centre        57.7%      52.2%
TopMetal2 conductance doubled                              76.5%      45.5%
=========================================================  =========  =========

With TopVia1 at the 4 central columns of each net, the static drop at 1.25 times peak is 0.990%
(VDD) and 0.933% (VSS), the rail via stacks stay near 59.5%, and the worst TopVia1 array falls to
about 19%. The macro's own current then concentrates more: ``u_mem_wctx``'s alone puts 35.9% on one
array at the workload, about 57% at the grid's allowance of 11.6 mA a macro.

Not determined: how the SRAM joins its pins inside (the LEF does not say), so the real through
current is unknown, while the check judges the solver's model; the variant's figures after a real
pdngen, routing and sign-off run; a per-macro choice of columns. ``add_pdn_connect`` cannot place vias
at chosen columns, so the variant would need a step after pdngen that removes the other TopVia1 cuts
over each macro.
