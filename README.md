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

**Status: release 1.4; the sign-off command passes, one project check is open.** Run s26 built the
chip from a clean clone of commit 35fa9b8 with an empty build folder in one uninterrupted `make signoff`:
the sign-off command gives SIGNOFF PASS (28 checks passed, none failed), and every project check passes
but the supply electromigration check, which fails at three Via4 arrays over the westmost SRAM (104% and
62% of the DC limit read per um2 of cut area, against 60%). That item stands in `signoff/pending`, and
`make signoff` therefore exits with an error. Run s27 built a second layout of the same commit
(`ROUTE_SEED=1`) the same way, with the same result. The release bars were not run on s26.

Release 1.4 mends nine defects of release 1.3.2 at the pins (pointer interpretation, the elastic
store's starts and breaks, the read side, justification spacing and transmit frame sync), each with a
bench test that fails before the mend, and reads the via cut layers per um2 of cut area as the design
plan does. Commits after 35fa9b8 change the bench (one test placed to the clock cycle), the documents,
the pending list and the run records, none of which a stage of the flow reads. The bench, gate-level
simulation, coverage and mutant checks of commit 05f7c64, whose bench and model are the released ones,
passed on s26's build. `runs/release_1.4.rst` gives the release notes and `runs/s26_signoff.rst` the
record; `runs/release_1.3.2.rst` to `runs/release_1.0.rst` describe the earlier releases (runs s24,
s20, s14, s11, s08, s05).

Rebuilt elsewhere, the same commit gives the same layout: the flow orders nothing by memory address
(`runs/t09_machine_parting.rst`). s26 and s27 were built on a machine that had not built this design
before, from the committed files alone.

## Targets and results

Figures are from run s26 unless the row says otherwise; `runs/` describes each run. s26 is the layout
of commit 35fa9b8, built from a clean clone with an empty build folder and signed off in the same
invocation with `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (the figures are in `runs/signoff.csv`;
the record is `runs/s26_signoff.rst`). s27 is a second layout of the same commit (`ROUTE_SEED=1`),
built and signed off the same way; its figures are in the record.

| target | specification | measured | run |
|---|---|---|---|
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; the second layout s27 SIGNOFF PASS, 28 checks passed; release bars not run | s26, s27 |
| cells (synthesized, ALARM_BITS = 5) | at most 54,000 | 30,413 at sign-off (6,656 registers); 45,850 placed with tree, repair, hold, tie and diode cells | s26 |
| die area | at most 8,702,500 um2 | 8,702,500 um2 (2,950 um square) | s26 |
| utilization at the floorplan | 53% | 52.96% | s26 (own check) |
| throughput, core cycles per received word | at most 3.0 | 2.9993, no word lost | s26 |
| setup at slow 1.08 V 125 C, routed, sign-off parasitics | >= 0 | +0.061 ns (func and bist), shift +1.196 ns; s27 +0.063 ns | s26, s27 |
| hold at slow, typical and fast, routed | >= 0 | +0.248, +0.156, +0.048 ns (func and bist); shift +0.094 ns (fast); s27 fast +0.051 ns | s26, s27 |
| slew, capacitance, fanout at every corner | within limits | no pin over a limit | s26, s27 |
| clock insertion from the pad / skew, slow | < 3.5 ns / < 0.6 ns | 2.944 to 3.282 ns / 0.339 ns; s27 2.942 to 3.283 ns / 0.340 ns | s26, s27 (own check) |
| clock-pin slew at typical | at most 150 ps | 96 ps | s26 |
| signal wiring on TopMetal1 / TopMetal2 | 0 um | 0 um / 0 um (Metal2 to Metal5 only) | s26 |
| antenna, DRC, LVS | clean | 0 nets, 0 markers, match | s26, s27 |
| power at the workload | reported | 120.4 mW (core 96.7 mW, pads 23.7 mW) | s26 |
| static IR drop at 1.25 x peak | < 2% per rail | VDD 0.919%, VSS 0.872% | s26 (own check) |
| supply current density at 1.25 x peak | < 60% of the LEF DC limit, cut layers per um2 of cut area | **not met**: 104.1% (VSS) and 62.3% (VDD) in three Via4 arrays over the westmost SRAM; every other class under 60% (rail via stacks 59.7%); pending | s26, s27 (own check) |
| clock trunk at double width and spacing | every trunk segment | 0 of 3,988 segments and 0 of 2,318 patches under double width or double spacing; s27 0 of 3,999 and 0 of 2,313 | s26, s27 (own check) |
| clock trunk charging current | < 60% of the DC limit at its width | at most 5.0% | s26 (own check) |
| scan shift through all 8 chains, final netlist | pass | pass | s26, s27 (own check) |
| four-state reset simulation | no unknown control output | pass | s26, s27 (own check) |
| memory BIST on the final netlist, a planted fault per macro | each macro flags its own bit | clean run passes; each of the 13 runs flags exactly its own bit | s26, s27 (own check) |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | s26 |
| line and branch coverage | 90% | 99.8% and 99.8% | s26 |

The flow's routed timing agreed with sign-off's to 0.1 ps on the 20 worst setup and hold endpoints of
s03 and s05 (`runs/r09_timing_correlation.rst`, `runs/s05/worst_paths.txt`), and the ECO's closing check
gave the same setup, hold and electrical misses as sign-off in s06, s08, s11, s14, s20, s24, s26 and s27
(s26: +0.061 ns setup, +0.048 ns fast hold, no miss, in both; s27: +0.063 and +0.051 ns). In s25 it gave
the same setup and no miss, but fast hold +0.003 ns against sign-off's +0.026 ns, a difference that was
not looked into. The clock-tree stage predicted routed setup to 35 ps in
s04 and s05.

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
Whether the rest then closes depends on the layout. On release 1.4's commit both layouts that were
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
(`build/own/mbist/`). Excerpts of s26's are in `runs/s26/`, with its worst setup and hold paths
(`runs/worst_paths.py`) and its stage digests (of the second layout s27's in `runs/s27/`; of s24's and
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

Closed in s26 (release 1.4): every check of the sign-off command (function, coverage, mutants,
gate-level simulation, equivalence, crossings, constraints and exceptions, setup and hold in every mode
and corner, electrical limits, clocks, placement, routing, antennas, power grid, power and IR drop, DRC,
LVS, goals), scan shift, reset, memory BIST, clock insertion and skew, utilization, throughput, static IR
drop and the clock trunk at double width and double spacing, on both layouts tried (s26, and s27 with
`ROUTE_SEED=1`). The nine defects of release 1.3.2 named in `runs/s26_signoff.rst` are mended, each
with a bench test that fails on the earlier RTL. Two layouts of the commit were tried; that the flow
closes on every layout is not shown, and the trunk step can still keep a piece narrow on another (see
below), where the ECO stops.

Open:

- Supply electromigration, in `signoff/pending`: read per um2 of cut area, as the design plan reads
  the cut layers, three Via4 arrays over the westmost SRAM carry 104.1% (VSS) and 62.3% (VDD) of their
  DC limit at 1.25 times the workload, against 60% (s26; s27 the same). Release 1.3.2's layout was at
  93% and 81% under the same reading, which its check did not apply (it gave each cut the whole LEF
  value and reported 25.2%). One attempt was made, 5 um straps with twice the cuts on every array
  over the SRAMs, and it raised the worst array's current from 0.607 mA to 1.353 mA. The rail via
  stacks stand at 59.7%. Trial t11 solved s26's IR network again: the solver joins each macro's pins at
  its centre, and about 1.18 mA of the worst array's 1.354 mA is the core's current crossing the macro
  toward the west supply pads. On that network, keeping the TopVia1 cuts over each macro only at the
  four TopMetal1 columns nearest its centre gave 37.8% (VSS) and 51.2% (VDD); it has not been built
  (`runs/t11_via4_pass_through.rst`).
- The release bars (`signoff run --release`) were not run on s26.
- A first `tx_fs` alignment after tributaries have started (below).

The synthesized design has about 30,400 cells, not the 31,000 first planned: ALARM_BITS is 5, the value
nearest 31,000 within 3 to 5, and no function was added to reach a size.

Known weaknesses, found by the bench, the mutant analysis or by reading:

- A first `tx_fs` alignment that comes after tributaries have started cuts the free-running frame
  without stepping the transmit epoch, so their transmitted pointers change without an NDF. The bench
  shows it with the first edge placed three frames after reset (cycle 52,741 of the txfs run), on this
  release's RTL, and the earlier releases' first-alignment load is the same. The integration notes ask for `tx_fs` before `RUN` = 1, which
  avoids it. A mend (the epoch steps at the first alignment's load unless the edge came on time) passed
  every bench run with that edge added, but it changes the RTL after this release's layout was built, so
  it is not in this release. The bench does not check the first aligned frame, which has no C1/J0.
- The read side never reads an uncommitted ring word of a TU-3 (each group's next write word is followed
  from the bank writes). For a TU-12 or TU-11 the guard rests on timing: the scanner reports a low ring at
  a fill of 8 or less once no payload byte has arrived for 1,024 cycles, and it visited each tributary
  within 16.9 us in the paths run. A line that stops while a ring's fill is already near 6 leaves a margin
  of about one byte.
- With three pointer frames between justifications, a receive side that justifies in consecutive
  multiframes (the paths run's stimulus) moves faster than the transmit pointer may follow, and the fill
  then settles near 9 to 13 instead of 16.
- The receive epochs are held at 0 during the initialization sweep, and a group's tributaries are held
  idle while it hunts, but the 2-bit epochs still count. `RUN` toggled four times, each within about one
  row of a hunt exit so that an address receives no byte in between, could make an epoch alias. No bench
  run drives that.
- Mode registers written while `RUN` = 1: a `TU3_MODE` change holds the group until the next J1, but a
  `TU11_MODE` change is not held before the next J1, an `AU_MODE` change leaves a few cycles before its
  hunt rises, and modes changed and changed back within one frame leave the idled tributaries at TU-AIS
  until their next restart. The integration notes' procedure (`RUN` = 0, the modes, `RUN` = 1) avoids
  all three.
- Cases the bench does not drive: a LOP from eight new or invalid pointers on a TU-12 or TU-11 (the
  pointer run uses TU-3s, and the interpreter's rule does not depend on the type); a type change through
  `TU11_MODE` or `AU_MODE`, and a retyped tributary whose old TU-3 pointer was above 139; a realign cut
  between words 2,720 and 3,238 other than the first alignment near word 2,990. The H4 monitor at the pins
  follows VC 0, and the model checks the other VCs' H4.
- Between a hunt exit and the first byte of a retyped address, the scanner still reads that address's
  old `ptr` state. The address is idle then and is sent as TU-AIS.
- The epoch run places its `RX_RESET` commit on the clock edge that loads a chosen receive word, from the
  bench's own timing model of the receive FIFO and decoder. Should that pipeline change, the commit could
  miss the byte and the test would pass whether or not the rule holds. The test checks that the target
  word holds 16th ring bytes, but the commit edge cannot be seen at the pins.
- The model's TU-3 justification spacing counts a cut frame as a frame once its H4 has gone out, as the
  multiframe phase does.
- The bench's twelve runs take about 50 s in all (the sign-off command notes runs over 40 s as slowing
  gate-level simulation and mutants).
- The transmit checker checks content and pointer rules, not a fixed pointer value, since the
  specification leaves start time and justification timing to the implementation within those rules.
- The sensor's views are estimates, and the sensor has no layout of its own.
- The trunk clearance at the start of the ECO still moves 1,833 cells by a site or two and routes 4,644
  nets again (s26; 2,114 and 5,282 in s27, 2,086 and 5,114 in s24), so the ECO's first round starts from
  a database that differs from the routed one: in s26 setup went from -0.195 ns after routing to -0.287
  ns there, in s27 from +0.028 to +0.067 ns, in s24 from +0.014 to +0.021 ns, until that round's repair.
- Hold at fast is +0.048 ns at a removal check of a transmit-clock register (s26; +0.051 ns in s27,
  +0.021 ns at an SRAM data input in s24). An ECO round starts repairing only for a miss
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
  grid's via stacks and, since 93511a0, the pins of other trunk nets in the rows above and below; in s26
  and s27 it moved 461 cells (67 of them for the rows) and kept none (431 and 58 in s24 and s25). A cell with no clear place within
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
