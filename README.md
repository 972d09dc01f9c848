# Gambrel-TPP

Gambrel-TPP is a tributary pointer processor for one STM-4 (622.08 Mb/s) in IHP SG13G2. It takes a
16-bit receive telecom bus at 38.88 MHz, finds every TU-3, TU-12 and TU-11 (VT1.5) in the four AU-4s or
twelve AU-3s, interprets their pointers and path overhead, and realigns each of up to 336 tributaries
through its own 32-byte elastic store to the transmit frame, with new TU pointers, justification on fill
level and a forwarded transmit clock. The chip is one flat level with its pad ring: thirteen 512x32
SRAMs, a black-box temperature sensor and process monitor, 86 pads and a 116.64 MHz core clock. An SPI
port holds the configuration, sticky alarms with an interrupt, error counters, raw memory access and a
memory BIST.

![Routed layout](runs/layout.png)

**Status: release 1.5; the sign-off command passes, one project check is open.** Run s32 gives SIGNOFF
PASS (28 checks passed, none failed) on the layout of commit 6fac7fe, and every project check passes but
the supply electromigration check, which fails at three via stacks of the Metal1 rails (80.6% of the DC
limit read per um2 of cut area, against 60%). That item stands in `signoff/pending`, and `make signoff`
therefore exits with an error. s32 ran `make signoff` in a clean clone of 6fac7fe with an empty HOME and
with the stage results of run s30 (commit 2cbf856, a clean clone with an empty build folder) copied in:
the two commits differ only in the GDS stage's script among the stages' inputs, so s32 rebuilt the GDS
and ran every check. No second layout of the commit was built, and the release bars were not run.

Release 1.5 mends four defects of release 1.4 at the pins (a first `tx_fs` alignment after tributaries
have started, mode changes while running and written back before the J1, and hunt exits with `RUN`
written 0 right after them), each with a bench test that fails before the mend. The grid keeps the
TopVia1 arrays over each SRAM only at the four TopMetal1 columns nearest its centre, which brings the
SRAM Via4 arrays under 60%. The first full build showed four things that the flow had not met, each
mended in the flow: a larger core that outgrew the die, ECO rounds that could not clear a weak driver's
slew, a clock buffer placed away from the registers it was added for, and an Activ density window under
25%. `runs/release_1.5.rst` gives the release notes and `runs/s32_signoff.rst` the record of runs s28
to s32; `runs/release_1.4.rst` to `runs/release_1.0.rst` describe the earlier releases (runs s26, s24,
s20, s14, s11, s08, s05).

Rebuilt elsewhere, the same commit gives the same layout: the flow orders nothing by memory address
(`runs/t09_machine_parting.rst`), and s28 at 6 threads and s30 at 10 threads gave the same digests through
the placement stage.

## Targets and results

Figures are from run s32 unless the row says otherwise; `runs/` describes each run. s32 is the layout of
commit 6fac7fe, signed off with `make signoff THREADS=10 SIGNOFF_FLAGS=--record` (the figures are in
`runs/signoff.csv`; the record is `runs/s32_signoff.rst`); its stages through `final` were built by
s30 from a clean clone of 2cbf856 with an empty build folder, and its GDS by s32.

| target | specification | measured | run |
|---|---|---|---|
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release bars not run | s32 |
| cells (synthesized, ALARM_BITS = 5) | at most 54,000 | 33,898 at sign-off (7,167 registers); 49,826 placed with tree, repair, hold, tie and diode cells | s32 |
| die area | at most 8,702,500 um2 | 8,702,500 um2 (2,950 um square) | s32 |
| utilization at the floorplan | 53% | 53.14% | s32 (own check) |
| throughput, core cycles per received word | at most 3.0 | 2.9993, no word lost | s32 |
| setup at slow 1.08 V 125 C, routed, sign-off parasitics | >= 0 | +0.064 ns (func and bist), shift +1.986 ns | s32 |
| hold at slow, typical and fast, routed | >= 0 | +0.147, +0.090, +0.051 ns (func and bist); shift +0.051 ns (fast) | s32 |
| slew, capacitance, fanout at every corner | within limits | no pin over a limit | s32 |
| clock insertion from the pad / skew, slow | < 3.5 ns / < 0.6 ns | 2.781 to 3.167 ns / 0.386 ns | s32 (own check) |
| clock-pin slew at typical | at most 150 ps | every clock pin within it (sign-off clocks check, 27 of 27) | s32 |
| signal wiring on TopMetal1 / TopMetal2 | 0 um | 0 um / 0 um (Metal2 to Metal5 only) | s32 |
| antenna, DRC, LVS | clean | 0 nets, 0 markers, match | s32 |
| power at the workload | reported | 126.6 mW (core 102.9 mW, pads 23.7 mW) | s32 |
| static IR drop at 1.25 x peak | < 2% per rail | VDD 1.019%, VSS 0.903% | s32 (own check) |
| supply current density at 1.25 x peak | < 60% of the LEF DC limit, cut layers per um2 of cut area | **not met**: 80.6% (VSS) in three via stacks of the Metal1 rails; VDD's worst stack 59.3%, the SRAM Via4 arrays under 60%, TopVia1 21.6%; pending | s32 (own check) |
| clock trunk at double width and spacing | every trunk segment | 0 of 4,425 segments and 0 of 2,393 patches under double width or double spacing | s32 (own check) |
| clock trunk charging current | < 60% of the DC limit at its width | at most 5.8% | s32 (own check) |
| scan shift through all 8 chains, final netlist | pass | pass | s32 (own check) |
| four-state reset simulation | no unknown control output | pass | s32 (own check) |
| memory BIST on the final netlist, a planted fault per macro | each macro flags its own bit | clean run passes; each of the 13 runs flags exactly its own bit | s32 (own check) |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | s32 |
| line and branch coverage | 90% | 99.9% and 99.8% | s32 |

The ECO's closing check gave the same setup, hold and electrical figures as sign-off in s32 (+0.064 ns
setup, +0.051 ns fast hold, no miss), as it did in s06, s08, s11, s14, s20, s24, s26 and s27. In s25 it
gave the same setup and no miss, but fast hold +0.003 ns against sign-off's +0.026 ns, a difference that
was not looked into. The flow's routed timing agreed with sign-off's to 0.1 ps on the 20 worst setup and
hold endpoints of s03 and s05 (`runs/r09_timing_correlation.rst`, `runs/s05/worst_paths.txt`).

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow from synthesis
through placement with its own floorplan and scan checks (and the floorplan check once on a bad input), and
`signoff run --early` on the placed database.

`make signoff` rebuilds the chip from a clean checkout to GDS, runs the whole sign-off in every mode and
then the project's own checks (`make own-checks`): scan shift through every chain on the final netlist,
a four-state reset simulation, clock insertion, skew and utilization, IR drop and current density at
1.25 times peak, the clock-trunk table and the memory BIST on the final netlist. `make
own-checks-selftest` shows each of those checks failing on a bad input kept in `tests/cases/`.
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. `THREADS` (default 8) pins the
thread count of every OpenROAD run, and every stage's stamp holds it, so a stage runs again when it
changes. A stage runs again when the content of its inputs changes, not their dates.

Every stage writes a digest of its database into its log and into `build/flow/reports/digest_STAGE.txt`:
the MD5 of the DEF that OpenROAD writes from it on one thread (`flow/digest.tcl`), and for synthesis the
MD5 of the netlist. `make digests` lists them in stage order, so that two builds can be compared stage by
stage. `ROUTE_SEED=N` perturbs global routing with seed N and so builds another routed layout of the same
commit (a release leaves it unset; the thread count gives the same layout at 6 and 8 threads). Three
tests run a piece of the trunk handling on a build of the whole flow, each with an input from
`tests/cases/trunk/`: `make test-trunk-notch` runs the ECO's trunk step on the routed build with a
staircase of short Metal2 jogs added to one clock net, and `make test-trunk-landing` with a clock
inverter's input access drawn 0.195 um from a Via1 of its own output (run s21); each passes only if no
piece is left narrow, the second also only if the output net is routed again. `make test-trunk-cells`
runs the route stage's trunk-cell placement alone on the clock-tree database and passes only if no
trunk pin is left within the access margin of a supply via or of another trunk net's pin in the row
above or below, as counted by the test itself. `TRUNK_TEST_SCRIPT` and `TRUNK_WIRE_TEST_SCRIPT` name
another version of the step or of the placement, to see a test fail.

Rebuilding on another machine: the flow takes nothing from the machine but the tools and the kit, and
no script orders anything by memory address any more (the clock-tree stage did until release 1.3.1,
`runs/t09_machine_parting.rst`), so a rebuild of a commit with the same tools gives the same digests at
every stage. On this machine, builds with different memory layouts gave the same digests through the
end of the ECO (run s17), and builds at 6 and 8 threads the same through routing (s15, s16); a
processor of another model has not been tried. Should a rebuild still differ, the first differing
digest names the stage, and the sign-off command's `record` check fails for the figures that differ.
Whether the rest then closes depends on the layout. On release 1.5's commit the one layout built passed
every check but the supply EM one (s30 and s32); on release 1.4's both layouts that were
tried passed every check but the supply EM one (s26, and s27 with `ROUTE_SEED=1`); on release 1.3.2's
both closed (s24, s25); on release 1.3.1's, the second layout (s21) stopped at
the ECO's trunk step. Should the trunk step keep a piece narrow on another layout, the ECO stops right
after it and lists the piece in `build/flow/reports/trunk_kept.txt`.

Tools needed: the machine's `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, the IHP SG13G2
kit with its SRAM and I/O libraries under `$PDK_ROOT`, and OpenROAD-flow-scripts' IHP platform files
under `$FLOW_HOME`, used where they lie.

## Hand-off views

`make views` writes, from the final layout, into `build/views/`:

| view | file |
|---|---|
| layout | `gambrel_tpp.gds` |
| abstract | `gambrel_tpp.lef` |
| netlist | `gambrel_tpp.v` |
| timing, slow, typical, fast | `gambrel_tpp_slow_1p08V_125C.lib`, `gambrel_tpp_typ_1p20V_25C.lib`, `gambrel_tpp_fast_1p32V_m40C.lib` |
| parasitics, same corners | `gambrel_tpp_<corner>.spef` |
| constraints by mode | `func.sdc`, `shift.sdc`, `bist.sdc` |

The Liberty views are timed with the SRAMs' views as the kit gives them and with the sensor's own views,
which are estimates. The three SPEF files come from one extraction with the capacitance scaled per corner
(1.12, 1.0, 0.88); resistance is the same in all three. The netlist holds the physical-only cells (fill,
pad fillers, corners, antenna diodes).

`make signoff` also writes the hand-over reports: the IR and electromigration table by class at 1.25 times
the peak workload (`build/own/ir_em/`), the clock-trunk current table (`build/own/clock_trunk.txt`) and
the memory BIST simulation of the final netlist with a fault planted in each macro in turn
(`build/own/mbist/`). Excerpts of s32's are in `runs/s32/`, with its worst setup and hold paths
(`runs/worst_paths.py`) and its stage digests (of s26's and s27's, release 1.4, in `runs/s26/` and
`runs/s27/`; of s24's and
s25's, release 1.3.2, in `runs/s24/` and `runs/s25/`; of s20's,
s14's, s11's, s08's and s05's, releases 1.3.1 to 1.0, in `runs/s20/`, `runs/s14/`, `runs/s11/`,
`runs/s08/` and `runs/s05/`; of s21's in `runs/s21/`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gambrel_tpp` is the chip top, `tpp_core` the core |
| `model/` | reference model package and the sensor's simulation model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | one SDC per mode: `func`, `shift`, `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the GDS finishing script |
| `checks/` | the project's own checks, for what the sign-off command does not measure |
| `views/` | the sensor's LEF and Liberty (estimates) and their generator |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | design plan (the specification), interface specification, design review, integration notes |
| `runs/` | run table, run records, the layout picture and the generator of the worst-path excerpts |
| `tests/cases/` | bad inputs for the own checks' self-test, and the inputs of the trunk tests |

## Open items

Closed in s32 (release 1.5): every check of the sign-off command (function, coverage, mutants,
gate-level simulation, equivalence, crossings, constraints and exceptions, setup and hold in every mode
and corner, electrical limits, clocks, placement, routing, antennas, power grid, power and IR drop, DRC,
LVS, goals), scan shift, reset, memory BIST, clock insertion and skew, utilization, throughput, static IR
drop and the clock trunk at double width and double spacing. The four defects of release 1.4 named in
`runs/s32_signoff.rst` are mended, each with a bench test that fails on the earlier RTL. One layout of
the commit was built; that the flow closes on every layout is not shown, and the trunk step can still
keep a piece narrow on another (see below), where the ECO stops.

Open:

- Supply electromigration, in `signoff/pending`: read per um2 of cut area, as the design plan reads the
  cut layers, three VSS via stacks of the Metal1 rails at (901.9, 1489.1) um, beside the cluster of wctx
  address drivers and the ECO's buffers for them, carry 0.163 mA at 1.25 times the workload, 80.6% of
  their limit, against 60% (s32; s28 75.6% at the same place). Two attempts were made. The first, 5 um
  SRAM straps (s26), raised the worst SRAM Via4 array to 104.1%, since the IR solver joins a macro's
  pins at its centre and the core's current crossed the macro (trial t11,
  `runs/t11_via4_pass_through.rst`). The second keeps TopVia1 over each SRAM only at the four TopMetal1
  columns nearest its centre (s32), and the SRAM arrays are now under 60%, the worst TopVia1 array at
  21.6%. The rail stacks stood at 59.7% in s26 and rose with the denser placement of this release.
- The release bars (`signoff run --release`) were not run on s32.

The synthesized design has 33,898 cells (s32). ALARM_BITS was set to 5 after the first synthesis as the
value nearest 31,000 within 3 to 5. The mends since have added about 3,500 cells, mostly the restart flag
of every tributary and the per-TUG-2 hold state of release 1.5; at 4 the count would come nearer 31,000,
but that would remove the NDF alarm kind from the register map, and no function is cut to reach a size.

Known weaknesses, found by the bench, the mutant analysis or by reading:

- The read side never reads an uncommitted ring word of a TU-3 (each group's next write word is followed
  from the bank writes). For a TU-12 or TU-11 the guard rests on timing: the scanner reports a low ring at
  a fill of 8 or less once no payload byte has arrived for 1,024 cycles, and it visited each tributary
  within 16.9 us in the paths run. A line that stops while a ring's fill is already near 6 leaves a margin
  of about one byte.
- With three pointer frames between justifications, a receive side that justifies in consecutive
  multiframes (the paths run's stimulus) moves faster than the transmit pointer may follow, and the fill
  then settles near 9 to 13 instead of 16.
- Cases the bench does not drive: a LOP from eight new or invalid pointers on a TU-12 or TU-11 (the
  pointer run uses TU-3s, and the interpreter's rule does not depend on the type); a type change through
  `AU_MODE`, while running or not, and a retyped tributary whose old TU-3 pointer was above 139; a realign
  cut between words 2,720 and 3,238 other than the first alignment near word 3,000; a first alignment whose
  edge falls in word 5 of the free-running frame (its branch is the one line of `rtl/tpp_txasm_frame.sv` that
  coverage leaves); a mode change at a J1 while the VC already hunts. The H4 monitor at the pins follows VC
  0, and the model checks the other VCs' H4.
- The live mode-change tests use one placement of each write, away from the VC's J1, so a write that
  meets a J1 is not tested. The restart flags that the end of a mode hold sets are tested through the
  pointer and fill runs, and the hunt-exit flags through the epoch run's three halts; the halts are placed
  from the bench's model of the hunt rule and cannot be seen at the pins within 1.5 us.
- A mode register changed and changed back within a few cycles lets the transmit frame send about five
  cycles of requests under the intermediate mapping after the hold has ended. Those tributaries are idle
  or stale by their break epoch, unless an address outside the mapping has come round to its TUG-2's
  epoch after four steps without a visit, and then send TU-AIS.
- Mutant survivor 9 of the sign-off draw (`u_core.u_estore.hunt_q[10]` inverted in the break epoch's
  rising-edge term) makes group 10's break epoch step in every hunting cycle but the first. The hunt's
  hold drops every start request and idles every started tributary of the group at its first visit, and
  every hunt outlasts a visit, so the difference does not reach the pins, and no bench test could be found
  that tells the two apart.
- Between a hunt exit and the first byte of a retyped address, the scanner still reads that address's
  old `ptr` state. The address is idle then and is sent as TU-AIS.
- The epoch run places its `RX_RESET` commit on the clock edge that loads a chosen receive word, from the
  bench's own timing model of the receive FIFO and decoder. Should that pipeline change, the commit could
  miss the byte and the test would pass whether or not the rule holds. The test checks that the target
  word holds 16th ring bytes, but the commit edge cannot be seen at the pins.
- The model's TU-3 justification spacing counts a cut frame as a frame once its H4 has gone out, as the
  multiframe phase does.
- The bench's twelve runs take about 60 s in all (the sign-off command notes runs over 40 s as slowing
  gate-level simulation and mutants).
- The transmit checker checks content and pointer rules, not a fixed pointer value, since the
  specification leaves start time and justification timing to the implementation within those rules.
- The sensor's views are estimates, and the sensor has no layout of its own.
- The trunk clearance at the start of the ECO still moves 2,042 cells by a site or two and routes 5,349
  nets again (s30; 1,833 and 4,644 in s26, 2,114 and 5,282 in s27), so the ECO's first round starts from
  a database that differs from the routed one: in s30 setup went from -0.187 ns after routing to -0.295
  ns there, in s26 from -0.195 to -0.287 ns, in s27 from +0.028 to +0.067 ns, until that round's repair.
- Hold at fast is +0.051 ns at an input of `u_core.u_mem_bank7.u_macro` (s32; +0.048 ns at a removal
  check of a transmit-clock register in s26, +0.051 ns in s27). An ECO round starts repairing only for a miss
  (negative setup or hold, an electrical miss or an antenna net), and then repairs hold to a 0.05 ns
  margin before routing. In s14 the second round, entered for an antenna net, took hold to +0.052 ns,
  and its routing brought it back to +0.030 ns, which no later round repairs.
- While the trunk is held for routing, its nets are special and their pins are disconnected, since the
  router crashed writing back pin access for a special net's pins (trial t03). Every held wire is
  written back from its decoded form and checked against it. The router keeps an obstruction destroyed
  after its first run in a session (trial t06), so a marker against the trunk's band can only be
  cleared in a later session, which is why the ECO ends with a routing session of its own.
- Inside the logic, fanout chains of `buf_1` and `buf_2` reach 1.5 ns of slew at slow, within Liberty's
  limits; an SRAM input behind one is held to its 0.595 ns limit only by the ECO's load buffer beside it.
- `flow/trunk.tcl` grows a patch about its centre, else on one side, else across a notch into its own
  net, and closes a notch between widened pieces of one net with a fill of the net's own metal, at least
  the rule's width each way (release 1.3.1). A patch grown on one side or across a notch is judged for
  spacing against the neighbours as they stood before the other patches were grown, so two such patches
  side by side could come too close; the own trunk check and the DRC decks judge the result. A segment
  kept for spacing is measured again once patches have been grown on one side (since a8a43f6; run s23
  kept two for a patch that had then moved away); a patch is not measured again.
- The trunk step can still keep a piece narrow: where its widened shape comes within the rule's spacing
  of a shape that stays (another net's Via1 landing on a pin with no room for it farther away, a pin, an
  obstruction, supply metal or another trunk net; a patch is then also tried grown on one side, a
  segment is not); where a notch's fill would
  come within the rule's spacing of another net, or four fills do not close a piece's notches; and on a
  layer without the rule. Every such piece is listed in `build/flow/reports/trunk_kept.txt`, and the
  ECO then stops right after the trunk step (`TRUNK n pieces kept narrow ... stopped`), before its
  rounds. Trunk shapes beside a pin that the clearance's router could not reach at the rule's spacing
  (a free zone) are not stopped on; the own clock-trunk check reports them at sign-off.
  The own trunk check's per-net width and spacing columns are those of the segments; patches have their
  own columns.
- Another net's Via1 landing that a widened trunk piece would come too near is routed again, when its pin
  has room for it farther away (since 93511a0); the router then has to find that access. Where it does
  not, its marker becomes a free zone and the own trunk check reports the trunk there at sign-off.
- The route stage's trunk-cell placement moves a trunk cell up to 120 sites along its row to clear the
  grid's via stacks and, since 93511a0, the pins of other trunk nets in the rows above and below; in s30
  it moved 495 cells (56 of them for the rows) and kept none (461, 67 of them for the rows, in s26 and s27). A cell with no clear place within
  120 sites would stay (listed in `build/flow/reports/trunk_cells.txt`), and its wiring might then not
  meet the rule. The rule keeps pins apart, not the router's accesses: run s23's two pins were 1.0 um
  apart and their accesses still came within the rule's spacing, which the trunk step then closed.
- Metal2 is obstructed beside the two clock pads' narrow `p2c` pins during the route stage only, so an
  ECO that routed those nets again could reach the pins on Metal2 at single width; the ECO holds the
  trunk as special wiring, so in s14, s20, s24 and s25 it did not.
- The clock-tree stage makes every clock inverter an `sg13g2_inv_4` after synthesis, so the routed
  netlist differs from the synthesized one by that cell's size; the sign-off equivalence check compares
  the final netlist with the RTL.
- Until commit 3c42c83 the own trunk check left the grid's via stacks out of a trunk shape's neighbours;
  on s08 that hid two close shapes (31 and 21 with them, 30 and 20 without).
- `flow/trunk.tcl`, the own trunk check and the clock-tree stage's inverter sizing (`flow/cts.tcl`)
  each walk the clock network from the pads with their own copy of the same loop, and
  `flow/trunk_wire.tcl` (twice) and `flow/trunk.tcl` each turn a cell's pin shapes into die
  coordinates with their own copy of one loop. They were left as they are so that the flow stays the
  one that releases 1.3 to 1.3.2 were built and signed off with. Release 1.3.2 added two more of the
  kind: the trunk step's test for room on a pin (`landing_room` in `flow/trunk.tcl`) turns pin shapes
  into die coordinates with another copy of that loop (`duplicates` pairs it with the step's cell shapes
  and with `trunk_pin_boxes`). `flow/test_trunk_cells.tcl` collects the grid's via shapes with its own loop, like
  `supply_via_boxes` in `flow/trunk_wire.tcl`, on purpose, so that the test does not count with the
  code that it tests.
- `duplicates --change --base 5ab8184` pairs release 1.4's additions with existing code in four places,
  all by shape: the pointer run's BIST start and wait loop copies the bist run's (`tb/tpp_tb.sv`), and
  three runs of field assignments and shadow registers in `rtl/tpp_ptrint.sv`, `rtl/tpp_posdec.sv` and
  `rtl/tpp_estore_read.sv`. They were left as they are, since the tests and the RTL are the ones that
  s26 was built and signed off with.
- `duplicates --change --base ee3cf4c` pairs release 1.5's additions with existing code in one place, by
  shape: the mode-hold register in `rtl/tpp_posdec.sv` has the plain reset-and-load form of the AU3 copy
  above it. It was left as it is.
- The hand-off SPEF scales capacitance per corner but not resistance, as sign-off does.
- Until commit 46cf350 the trunk step's notch test measured a piece's added metal past other widened
  pieces too, so a region that two widened pieces covered was tested by neither; `make
  test-trunk-notch` passed on s18's routed database with no fill for that reason. Release 1.3 (s14)
  and the runs before passed the sign-off DRC decks, which judge the union, with that test.
- `make test-trunk-notch` and `make test-trunk-landing` need a routed build and `make test-trunk-cells`
  the clock-tree stage's, so `make test` (CI, which builds to placement) runs none of them. They were run
  by hand on the builds of s14, s18, s20 and s21 (`runs/s20_signoff.rst`, `runs/s24_signoff.rst`).
- `ROUTE_SEED` uses the global router's net order only. Its capacity perturbation
  (`set_global_routing_random -capacities_perturbation_percentage`) stopped on an assertion in this
  OpenROAD (run s19), a fault of the tool.
- The stage digests cover every database from the floorplan to the final stage; the GDS has none,
  since it holds the time it was written.
