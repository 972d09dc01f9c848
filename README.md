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

**Status: not signed off.** The chip is built at full size from RTL to GDS by `make signoff` from a clean
checkout, and the testbench passes every run. The latest full sign-off run (s03) passed 23 checks, among them
LVS, gate-level simulation, equivalence, crossings, power and IR drop, and failed on setup by 0.607 ns on 8
endpoints, one scan input's hold, electrical limits, one antenna net and DRC (fill shape rules and one NWell
spacing between SRAMs). Each open item stands in `signoff/pending` with its figure. RTL freeze is declared at
commit bd1e912.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Figures of s03 come from the
layout that commit c9c295e builds (RTL of commit bd1e912); later commits change only documents and
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| cells (synthesized, ALARM_BITS = 5) | about 31,000 | 27,005 (6,092 flops); 40,490 placed with tree, hold and repair cells | s03 |
| utilization at the floorplan | 53% | 52.91% | s03 (own check) |
| throughput, core cycles per received word | at most 3.0 | 2.9993, no word lost | s03 |
| setup at slow 1.08 V 125 C, routed, sign-off parasitics | >= 0 | -0.607 ns (8 endpoints, TNS -1.097 ns) | s03 |
| hold at slow and fast, routed | >= 0 | func +0.180 (slow), +0.028 (fast); shift -0.171 ns on one scan input (fast) | s03 |
| clock insertion from the pad / skew, slow | < 3.5 ns / < 0.6 ns | 2.737 to 3.073 ns / 0.336 ns | s03 (own check) |
| clock-pin slew at typical | at most 150 ps | 79 ps | s03 |
| static IR drop at 1.25 x peak | < 2% per rail | VDD 0.955%, VSS 0.742% (0.76% at the workload's 112.8 mW) | s03 |
| supply current density at 1.25 x peak | < 60% of the LEF DC limit | worst 52.9% (a Metal1 rail) | s03 (own check) |
| clock trunk at double width and spacing | every trunk net | Metal3 to Metal5 at 0.4 um; Metal2 pin-access segments at 0.2 um on 410 of 420 nets | s03 (own check) |
| clock trunk charging current | < 60% of the DC limit at its width | at most 9.3% | s03 (own check) |
| scan shift through all 8 chains, final netlist | pass | pass | s03 (own check) |
| memory BIST on the final netlist, planted fault seen | pass | pass | s03 (own check) |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% (20 of 20) | s03 |
| line and branch coverage | 90% | 99.7% and 99.6% | s03 |
| sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed | s03 |

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow from synthesis
through placement with its own floorplan and scan checks, and `signoff run --early` on the placed
database.
`make signoff` rebuilds the chip from a clean checkout to GDS, runs the whole sign-off in every mode and
then the project's own checks (`make own-checks`): scan shift through every chain on the final netlist,
a four-state reset simulation, clock insertion, skew and utilization, IR drop and current density at
1.25 times peak, the clock-trunk table and the memory BIST on the final netlist. `make
own-checks-selftest` shows each of those checks failing on a bad input kept in `tests/cases/`.
`THREADS` (default 8) pins the thread count of every OpenROAD run.

Tools needed: the machine's `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, the IHP SG13G2
kit with its SRAM and I/O libraries under `$PDK_ROOT`, and OpenROAD-flow-scripts' IHP platform files
under `$FLOW_HOME`, used where they lie.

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
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | bad inputs for the own checks' self-test |

## Open items

Closed in s03: function (bench, coverage, mutants, gate-level simulation, equivalence with the RTL), LVS,
crossings, constraints and exceptions, power grid connectivity, IR drop and current density, clock
insertion, skew and clock-pin slew, scan shift, reset, memory BIST, utilization and throughput, and the
fill density of every 800 um window.

Open, with figures in `signoff/pending`:

- setup at slow, -0.607 ns on 8 endpoints after one ECO round at each corner; another slow round is next;
- shift-mode hold on one scan input (-0.171 ns at fast);
- slew and capacitance misses after the ECO (72 and 28 pins at slow), cause not yet found;
- one antenna net at a scan-input gate;
- DRC: the core's metal fill makes shapes with 0.3 um necks (MxFil.a1, MxFil.b), and two back-to-back
  SRAMs of the east stack stand 0.46 um apart since their routing-cell alignment (NW.b1); the fix for the
  second needs a rebuild from the floorplan;
- the clock trunk's Metal2 pin-access segments at single width (own check);
- the routing check's top-layer item, which counts the 54 bond pads on TopMetal2 as signal wiring
  (the limit misstates the requirement for a padded chip's ports);
- the recorded figures (`runs/signoff.csv`).

The cell count stays about 4,000 below the plan's 31,000 with ALARM_BITS at its largest accepted value, and
no function was added to close the gap.

Known weaknesses, found by the bench, the mutant analysis or by reading:

- The bist run resets the chip before traffic resumes, so the return to traffic through the sweep that
  follows BIST is not exercised.
- Four mutants survive: the scanner's guard against reading a ptr word in its write cycle (the kit's
  model returns the old word, and the scanner copies its state again within one sweep), a negative
  justification request code that the scanner never writes, the inverted clock of one alarm word's
  clock gate (half a cycle earlier, not seen without a cycle-exact interrupt timing test) and the cnt
  wrapper's BIST pattern bit (hidden with a fault-free macro model).
- The transmit checker checks content and pointer rules, not a fixed pointer value, since the
  specification leaves start time and justification timing to the implementation within those rules.
- The sensor's views are estimates, and the sensor has no layout of its own.
- A second ECO route of a routed database leaves clock trunk nets open unless they are routed again
  from their guides (runs s02, s03); the ECO does so from its second round on.
