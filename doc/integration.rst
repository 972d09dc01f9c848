Integration notes
=================

Gambrel-TPP is a complete chip, a tributary pointer processor for one STM-4 in IHP SG13G2 with its own
pad ring, seal ring and fill. It sits between an upstream framer, which delivers the receive telecom bus
with the AU pointers processed, and a downstream device that takes the transmit bus with its forwarded
clock. A host configures and monitors it over SPI. The function is specified in the design plan, and the
pins and registers in the interface specification. These notes give what a board, package and test
engineer needs on top of those two documents.

Measured figures marked (s03) come from the sign-off run s03, on the layout that commit c9c295e builds
(RTL of commit bd1e912). Release 1.3.2 is the layout of run s24 (commit a8a43f6, same RTL), which gave
SIGNOFF PASS with every project check passing passed the release bars; its timing, power and IR
figures are summarised in the design's README and differ from s03's by little except setup, hold and
electrical limits, which s24 meets at every corner. A second layout of the same commit (run s25, built
with ``ROUTE_SEED=1``) passed the same checks. A rebuild of commit a8a43f6 with the same tools gives the
same databases stage by stage (``make digests`` lists each stage's digest, to compare with
``runs/s24/digests.txt``). Pad positions and the pad ring did not change
between the runs. Figures that rest on the sensor's own views are estimates and are marked so. The
chip is signed off; what the repository leaves open is listed at the end.


Pad ring
--------

The die is 2,950 um square and the core 2,184.96 x 2,184.84 um (s03). The east row sets the die size
(design plan, section Core and die). Every pad cell is 80 um wide and 180 um deep. Signal pads abut, and
every supply pad stands 10 um from its neighbours, because the kit's supply pads break a latch-up
spacing rule where they abut. The receive bus is on the west, the transmit bus on the east, and SPI,
test, ``tx_fs``, ``rst_n`` and ``clk`` on the south. The north row carries supplies only.

The tables give each row in order, west and east from south to north, south and north from west to
east. The centre is the pad's coordinate along its edge from the die's southwest corner, as placed in
s03. The bond pad has the same centre. Instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``,
and supply pads as listed.

West row, 26 pads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - No.
     - Pad
     - Cell
     - Centre y (um)
   * - 1 to 8
     - ``rx_data[0]`` to ``rx_data[7]``
     - ``sg13g2_IOPadIn``
     - 370 to 972, 86 um pitch
   * - 9
     - ``rx_par``
     - ``sg13g2_IOPadIn``
     - 1,058
   * - 10, 11
     - ``rx_pl[0]``, ``rx_pl[1]``
     - ``sg13g2_IOPadIn``
     - 1,144, 1,230
   * - 12
     - IOVSS (``u_pad_iovss_w0``)
     - ``sg13g2_IOPadIOVss``
     - 1,326
   * - 13
     - VSS (``u_pad_vss_w0``)
     - ``sg13g2_IOPadVss``
     - 1,422
   * - 14
     - ``rx_clk``
     - ``sg13g2_IOPadIn``
     - 1,518
   * - 15
     - VDD (``u_pad_vdd_w0``)
     - ``sg13g2_IOPadVdd``
     - 1,614
   * - 16
     - IOVDD (``u_pad_iovdd_w0``)
     - ``sg13g2_IOPadIOVdd``
     - 1,710
   * - 17, 18
     - ``rx_c1j1[0]``, ``rx_c1j1[1]``
     - ``sg13g2_IOPadIn``
     - 1,806, 1,892
   * - 19 to 26
     - ``rx_data[8]`` to ``rx_data[15]``
     - ``sg13g2_IOPadIn``
     - 1,978 to 2,580, 86 um pitch

East row, 28 pads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - No.
     - Pad
     - Cell
     - Centre y (um)
   * - 1 to 8
     - ``tx_data[0]`` to ``tx_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 360 to 920, 80 um pitch
   * - 9
     - ``tx_par``
     - ``sg13g2_IOPadOut16mA``
     - 1,000
   * - 10, 11
     - ``tx_pl[0]``, ``tx_pl[1]``
     - ``sg13g2_IOPadOut16mA``
     - 1,080, 1,160
   * - 12
     - ``tx_clk``
     - ``sg13g2_IOPadOut16mA``
     - 1,240
   * - 13, 14
     - ``tx_c1j1[0]``, ``tx_c1j1[1]``
     - ``sg13g2_IOPadOut16mA``
     - 1,320, 1,400
   * - 15 to 22
     - ``tx_data[8]`` to ``tx_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 1,480 to 2,040, 80 um pitch
   * - 23
     - IOVSS (``u_pad_iovss_e0``)
     - ``sg13g2_IOPadIOVss``
     - 2,130
   * - 24
     - IOVDD (``u_pad_iovdd_e0``)
     - ``sg13g2_IOPadIOVdd``
     - 2,220
   * - 25
     - VSS (``u_pad_vss_e0``)
     - ``sg13g2_IOPadVss``
     - 2,310
   * - 26
     - VDD (``u_pad_vdd_e0``)
     - ``sg13g2_IOPadVdd``
     - 2,400
   * - 27
     - IOVSS (``u_pad_iovss_e1``)
     - ``sg13g2_IOPadIOVss``
     - 2,490
   * - 28
     - IOVDD (``u_pad_iovdd_e1``)
     - ``sg13g2_IOPadIOVdd``
     - 2,580

South row, 20 pads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - No.
     - Pad
     - Cell
     - Centre x (um)
   * - 1
     - IOVSS (``u_pad_iovss_s0``)
     - ``sg13g2_IOPadIOVss``
     - 408
   * - 2
     - VDD (``u_pad_vdd_s0``)
     - ``sg13g2_IOPadVdd``
     - 524
   * - 3
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - 640
   * - 4
     - ``spi_csn``
     - ``sg13g2_IOPadIn``
     - 746
   * - 5
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 852
   * - 6
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 958
   * - 7
     - ``irq_n``
     - ``sg13g2_IOPadOut16mA``
     - 1,064
   * - 8
     - IOVDD (``u_pad_iovdd_s0``)
     - ``sg13g2_IOPadIOVdd``
     - 1,180
   * - 9
     - VSS (``u_pad_vss_s0``)
     - ``sg13g2_IOPadVss``
     - 1,296
   * - 10
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 1,412
   * - 11
     - IOVSS (``u_pad_iovss_s1``)
     - ``sg13g2_IOPadIOVss``
     - 1,528
   * - 12
     - IOVDD (``u_pad_iovdd_s1``)
     - ``sg13g2_IOPadIOVdd``
     - 1,644
   * - 13
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 1,760
   * - 14
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 1,866
   * - 15
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1,972
   * - 16
     - ``tx_fs``
     - ``sg13g2_IOPadIn``
     - 2,078
   * - 17
     - VDD (``u_pad_vdd_s1``)
     - ``sg13g2_IOPadVdd``
     - 2,194
   * - 18
     - VSS (``u_pad_vss_s1``)
     - ``sg13g2_IOPadVss``
     - 2,310
   * - 19
     - IOVDD (``u_pad_iovdd_s2``)
     - ``sg13g2_IOPadIOVdd``
     - 2,426
   * - 20
     - IOVSS (``u_pad_iovss_s2``)
     - ``sg13g2_IOPadIOVss``
     - 2,542

North row, 12 pads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - No.
     - Pad
     - Cell
     - Centre x (um)
   * - 1
     - IOVDD (``u_pad_iovdd_n0``)
     - ``sg13g2_IOPadIOVdd``
     - 474
   * - 2
     - IOVSS (``u_pad_iovss_n0``)
     - ``sg13g2_IOPadIOVss``
     - 656
   * - 3
     - VDD (``u_pad_vdd_n0``)
     - ``sg13g2_IOPadVdd``
     - 838
   * - 4
     - VSS (``u_pad_vss_n0``)
     - ``sg13g2_IOPadVss``
     - 1,020
   * - 5
     - IOVDD (``u_pad_iovdd_n1``)
     - ``sg13g2_IOPadIOVdd``
     - 1,202
   * - 6
     - IOVSS (``u_pad_iovss_n1``)
     - ``sg13g2_IOPadIOVss``
     - 1,384
   * - 7
     - IOVDD (``u_pad_iovdd_n2``)
     - ``sg13g2_IOPadIOVdd``
     - 1,566
   * - 8
     - IOVSS (``u_pad_iovss_n2``)
     - ``sg13g2_IOPadIOVss``
     - 1,748
   * - 9
     - VDD (``u_pad_vdd_n1``)
     - ``sg13g2_IOPadVdd``
     - 1,930
   * - 10
     - VSS (``u_pad_vss_n1``)
     - ``sg13g2_IOPadVss``
     - 2,112
   * - 11
     - IOVDD (``u_pad_iovdd_n3``)
     - ``sg13g2_IOPadIOVdd``
     - 2,294
   * - 12
     - IOVSS (``u_pad_iovss_n3``)
     - ``sg13g2_IOPadIOVss``
     - 2,476

That gives six VDD and six VSS core pads (one each on west and east, two each on south and north) and
ten IOVDD and ten IOVSS pads.


Bond and package assumptions
----------------------------

The pad ring assumes the following. Anything not listed here is not specified in the repository.

- Wire bonding in a single in-line row. Every one of the 86 pad cells has its own 70 x 70 um bond pad
  on TopMetal2, centred on the pad cell, with its outer edge 70 um inside the die edge (bond pad centre
  105 um from the edge). The seal ring lies outside the bond pads.
- The tightest bond pad pitch is 80 um, along the east row. The west row is at 86 um, and any pair that
  includes a supply pad is at 90 um or more.
- Every core supply pad is bonded. The IR drop and current density analysis (s03) fed VDD and VSS at all
  six bond pads of each net, as ideal sources, so a missing bond is outside what was analysed.
- The package and bond wires add nothing. Their resistance and inductance are not part of the IR drop
  figures below, and the package type, cavity, bond wire length and lead count are not specified.
- Every output drives a 10 pF board load and every input is driven as by a ``sg13g2_buf_4``. These are
  the loads of the timing analysis, and other loads are not covered.
- The pads are the kit's 3.3 V I/O cells. IOVDD is 3.3 V, timed at 3.0 V (slow) and 3.6 V (fast). The
  core supply is 1.2 V, timed at 1.08 V and 1.32 V.
- The transmit bus and ``tx_clk``, 22 outputs on the east row, switch together on the falling edge of
  ``tx_clk`` into 10 pF each. The east row has two IOVDD and two IOVSS pads, all at its north end. No
  simultaneous switching or ground bounce analysis has been done.
- Die thickness, scribe width and ESD rating beyond that of the kit's pad cells are not specified.


Supplies and power
------------------

Supply ramps, their order between VDD and IOVDD, and the state of the pins while the supplies come up
are not specified.

Power was measured by the sign-off on the routed layout at the typical corner (1.2 V, 25 C), with the
switching activity of the testbench's peak workload (every TU-12 and TU-11 justifying in one multiframe
with random payload, from locked pointers), counted over 520 us. The activity comes from a simulation
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Power (mW)
     - Source
   * - standard cells (clock tree and gates 24.4, registers 22.7, other logic 7.0)
     - 54.1
     - s03
   * - thirteen SRAM macros
     - 35.0
     - s03
   * - sensor box, leakage from its Liberty view only
     - 0.01
     - estimate
   * - core supply VDD, sum of the above
     - 89.1
     - s03
   * - output pads into 10 pF
     - 23.7
     - s03
   * - whole chip
     - 112.8
     - s03
   * - of which leakage
     - 0.02
     - s03

The core draws 74.3 mA from VDD at 1.2 V, 12.4 mA per VDD pad on average (s03). At 1.25 times this
load, the level that the grid is held to, it is 92.8 mA, or 15.5 mA per pad. The design plan's
estimate before layout (about 70 mW and 60 mA) was lower than the measured figure. The split of the
pad power between IOVDD and VDD, and the power at the slow and fast corners, are not reported.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid check
     - Limit
     - Measured
     - Source
   * - static IR drop VDD at the workload
     - 1.6%
     - 0.76% (9.16 mV)
     - s03
   * - static IR drop VSS at the workload
     - 1.6%
     - 0.59% (7.12 mV)
     - s03
   * - static IR drop VDD and VSS at 1.25 times the workload
     - 2%
     - 0.955%, 0.742%
     - s03
   * - worst current on a strap, via, ring or pad connection at 1.25 times
     - 60% of DC limit
     - 52.9% (a Metal1 rail)
     - s03
   * - clock trunk charging current at its routed width
     - 60% of DC limit
     - at most 9.3%
     - s03

The IR analysis covers VDD and VSS only. IOVDD and IOVSS feed no core cell and were not analysed.


Clocks
------

Core clock
~~~~~~~~~~

``clk`` is 116.64 MHz (8.573 ns), enters on the south pad and is needed for every function, SPI
included. From the pad to the registers and macros its tree measures 2.737 to 3.073 ns with 0.336 ns
skew at the slow corner (s03).

Duty cycle. The constraints describe a 50% waveform. Every register and macro on ``clk`` uses its
rising edge, and both edges of ``tx_clk`` come from rising edges of ``clk``. The falling edge only
opens the latches of the clock gates, whose enable is timed to the rising edge. The duty cycle therefore enters only through the
pulse-width checks. In s03 the smallest pulse-width margin on a ``clk`` pin was 3.18 ns against the
4.29 ns half period at the slow corner. The repository sets no duty-cycle limit, and no analysis was
run with any waveform other than 50%.

Jitter. The setup uncertainty of 0.26 ns is the only allowance for the clock source. The constraints
have no separate jitter term or source latency, and the repository does not split the 0.26 ns between
jitter and other margin. Taken whole, it covers a period at the pad as short as 8.313 ns, and on the
transmit outputs the drift of two ``clk`` periods between launch and capture. It does so only where
setup is met. At the slow corner s03 missed setup by 0.607 ns, so no jitter allowance is left there
until that item is closed. The hold uncertainty of 50 ps does not carry source jitter. A hold check
between two ``clk`` registers compares one edge with itself, so jitter does not enter it, and the
transmit outputs, whose hold check spans one period, have more than 8 ns of hold slack (s03).

Frequency. The transmit frame runs free at 14,580 ``clk`` cycles and only checks ``tx_fs`` against its
expected word (design plan, section Transmit frame sync). ``clk`` must therefore be locked in frequency
to the source of ``tx_fs``. An offset of f ppm moves the sync edge by 0.0146 f cycles a frame, so it
leaves its on-time window, which ends at most three cycles from the aligned edge, within about 206 / f frames (26 ms at 1 ppm) and realigns the frame, which
sends every tributary as TU-AIS for up to one multiframe. No frequency tolerance for ``clk`` is
specified beyond that.

Receive clock
~~~~~~~~~~~~~

``rx_clk`` is 38.88 MHz from the upstream framer, asynchronous to ``clk``, and timed at 25.717 ns for a
line running 100 ppm fast. Only its rising edge is used. It clocks the capture registers and the FIFO
write side, 209 flops near the west edge, with 1.39 to 1.60 ns from the pad at the slow corner (s03).
Its duty cycle and jitter are not specified beyond the same 0.26 ns uncertainty.

Transmit clock
~~~~~~~~~~~~~~

``tx_clk`` is ``clk`` divided by three, 25.72 ns, high for one ``clk`` cycle and low for two. It is a
fixed 33% duty cycle. The net that drives the ``tx_clk`` pad also clocks the transmit output registers
on its falling edge. At the pins ``tx_clk`` lags ``clk`` by 8.69 ns at the slow corner, 5.38 ns at
typical and 3.69 ns at fast (s03). The board needs no phase relation between the two, since the
transmit bus is timed against ``tx_clk`` alone.


Board timing
------------

All budgets are at the pins, against the named clock at its own pin, with 10 pF on every output.

Receive bus. Data, markers and parity are captured on the rising edge of ``rx_clk``. At the pins they
must settle within 11.6 ns after one rising edge and hold until the next (minimum input delay 0).

Transmit bus. Data, markers and parity change on the falling edge of ``tx_clk``. The downstream device
captures on the next rising edge, two ``clk`` cycles (17.15 ns) later. Its setup time plus the board's
skew between ``tx_clk`` and the data must stay within 12.9 ns, and its hold time within 0. With the s03
slack the data at the pins is stable from at least 14.8 ns before each rising edge of ``tx_clk`` until
at least 8.29 ns after it.

Asynchronous pins. ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``tx_fs`` and ``rst_n`` go through
synchronizers, and their pad and wire are bounded to one ``clk`` period. ``spi_miso`` and ``irq_n`` are
bounded to one ``clk`` period from their register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Budget
     - Slack, slow / typical / fast (s03)
   * - receive setup
     - 11.6 ns input delay on 25.717 ns
     - 10.86 / 12.13 / 12.80 ns
   * - receive hold
     - 0 ns minimum input delay
     - 0.594 / 0.300 / 0.145 ns
   * - transmit setup
     - 12.9 ns output delay on 17.15 ns
     - 1.95 / 2.76 / 3.18 ns
   * - transmit hold
     - 0 ns minimum output delay
     - 8.48 / 8.31 / 8.29 ns
   * - asynchronous inputs to their first flop
     - 8.573 ns
     - 6.61 / 7.35 / 7.79 ns
   * - ``spi_miso`` from its register
     - 8.573 ns
     - 1.98 / 4.57 / 5.87 ns
   * - ``irq_n`` from its register
     - 8.573 ns
     - 2.56 / 4.95 / 6.10 ns

``tx_fs`` is an 8 kHz pulse, high and low for at least 20 ns, whose rising edge marks the first word of
a transmit frame. After an alignment the first word is launched 0 to 2 ``clk`` cycles before the first
``clk`` edge that samples ``tx_fs`` high (interface specification, section Transmit bus). A dither of
one ``clk`` cycle from that edge is ignored, and a move held for three frames realigns the frame.


SPI
---

SPI is mode 0 at up to 10 MHz, sampled in ``clk`` and never used as a clock. The frame format and
register map are in the interface specification, sections SPI frame and Register map. The host must
meet these figures at the pins:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Parameter
     - Value
   * - ``spi_sck`` frequency
     - at most 10 MHz
   * - ``spi_sck`` high and low
     - at least 40 ns each
   * - ``spi_csn`` fall to first ``spi_sck`` rise
     - at least 50 ns
   * - last ``spi_sck`` fall to ``spi_csn`` rise
     - at least 50 ns
   * - ``spi_csn`` high between frames
     - at least 100 ns
   * - ``spi_mosi`` setup to ``spi_sck`` rise
     - at least 10 ns
   * - ``spi_mosi`` hold after ``spi_sck`` rise
     - at least 20 ns
   * - ``spi_miso`` valid after ``spi_sck`` fall
     - at most 25.7 ns plus the ``spi_sck`` input path and the ``spi_miso`` output path, each
       bounded to 8.573 ns by the constraints, about 33 ns at slow (s26)
   * - ``spi_miso`` hold after ``spi_sck`` fall
     - at least 17.1 ns

- The ``spi_miso`` figure adds s26's pad paths to the third ``clk`` edge after the fall, which the
  interface specification derives. The ``spi_sck`` input path is 1.6 ns and the register to the
  ``spi_miso`` pin 5.8 ns into 10 pF, at the slow corner. At 10 MHz the host samples 50 ns after the
  fall, which leaves about 17 ns for the board and the host's setup.
- ``spi_miso`` is a push-pull output that is driven 0 while ``spi_csn`` is high. It is never high
  impedance, so a MISO line shared with other devices needs an external buffer or multiplexer.
- ``irq_n`` is an active-low level on a push-pull output. It cannot be wired with other interrupt
  outputs.


Reset and start-up
------------------

``rst_n`` resets both clock domains. It is asserted asynchronously and released through one reset
synchronizer per domain. ``RX_RESET`` (``CTRL`` bit 1) resets the ``rx_clk`` domain alone. The minimum
lengths come from the design plan, section Resets and initialization.

.. list-table::
   :header-rows: 1
   :widths: 16 22 28 34

   * - Reset
     - Minimum length
     - Condition
     - After the release
   * - ``rst_n``
     - 200 ns
     - ``clk`` and ``rx_clk`` both running
     - each domain leaves reset 2 to 3 cycles of its own clock after the pin rises, then the 512-cycle
       initialization sweep (4.4 us) runs and sets ``INIT_DONE``
   * - ``RX_RESET``
     - 3 ``rx_clk`` cycles (77 ns)
     - ``rx_clk`` running
     - the FIFO flush sets ``rx_ready`` (8 to 13 ``clk`` cycles in simulation) and the receive side
       hunts. Registers, alarms, counters and tributary state are kept

The start-up sequence:

1. Bring up VDD and IOVDD, then start ``clk`` and ``rx_clk``.
2. Hold ``rst_n`` low for at least 200 ns with both clocks running. The reset synchronizers, the
   clock-gate latches and the first register after each synchronizer need 3 cycles of each clock
   (103 ns), and the rest is margin for the pad and the reset tree.
3. Release ``rst_n`` and wait for ``INIT_DONE`` (Bring-up over SPI below).

While the ``clk`` domain is in reset the transmit bus holds zero data and markers with ``tx_par`` = 1
and ``tx_clk`` low. After the release the bus keeps that word until the 16th ``clk`` edge, when it
launches word 0 of a free-running frame with its C1/J0 marker. That frame is cut short at the first
alignment to ``tx_fs`` (design plan, section Ports in reset). Tributaries that have started in it
restart at that alignment, with TU-AIS until their next V5 or J1 and an NDF pointer after, as at a
realign. Until ``INIT_DONE`` the receive bus is ignored, memory and counter reads over SPI return 0
with ``ACCESS_ERR``, and every tributary is sent as TU-AIS.
Register writes are taken at any time after the release.

An ``RX_RESET`` written over SPI lasts at least one 48-bit frame, 4.8 us at 10 MHz, well above its
minimum. It is the recovery after the upstream framer has restarted or ``rx_clk`` has been lost. Write
``CTRL`` with ``RX_RESET`` = 1 and then with ``RX_RESET`` = 0. The receive side then hunts, and every
tributary is sent as TU-AIS until it starts again. If ``rx_clk`` stops during ``RX_RESET``,
``rx_ready`` stays low until a running ``rx_clk`` has released the domain.

The reset simulation of the final netlist (s03), with ``rst_n`` low for 200 ns, found no unknown
control output in the 2,333 cycles checked after the release.


Bring-up over SPI
-----------------

1. Read ``ID`` and compare it with the value in the interface specification, section Register map,
   to check the SPI connection.
2. Poll ``STATUS`` until ``INIT_DONE`` = 1.
3. With ``RUN`` = 0, write the mapping: ``AU_MODE``, then ``TU3_MODE`` for AU-4 groups that carry a
   TU-3, then ``TU11_MODE[g]`` for TUG-2s that carry TU-11. Write ``LABEL`` if the expected signal
   label differs from its reset value.
4. Optionally preload locked pointer state over ``MEM`` (``ptr`` word: state 01 and the pointer
   value, every other field 0), which skips the acquisition time of each tributary. Raw memory
   access is taken only with ``RUN`` = 0.
5. Clear ``GLOBAL_ALARM`` and every ``ALARM`` word by writing all ones, then set ``GLOBAL_ENABLE`` and
   ``ALARM_ENABLE`` for the alarms that should drive ``irq_n``.
6. Write ``CTRL`` with ``RUN`` = 1. Each VC hunts, and its hunt bit in ``STATUS`` clears when it has
   found C1/J0, J1 and, where needed, H4.
7. Tributaries lock within a few multiframes. From then on the host serves ``irq_n`` by reading
   ``IRQ_SUMMARY`` and the alarm words and clearing what it has handled. Counters can be read at any
   time.

To change the mapping later, write ``RUN`` = 0, change the mode registers and write ``RUN`` = 1 again.
Every tributary then restarts after the hunt. A tributary whose type has changed starts in LOP and is
acquired from its pointers, while one that keeps its type resumes with the pointer it had.
The mode registers can also be written while running. The tributaries of the TUG-2s whose type
changes are then sent as TU-AIS until they start in the new type, and at the VC's next J1 the VC hunts
and its other tributaries restart.


Sensor and process monitor
--------------------------

The temperature sensor and process monitor ``tpp_sensor`` (instance ``u_core.u_sensor``) is a black box.
We wrote its LEF, its Liberty views and its simulation model ourselves. Its layout, timing and power are
estimates, not characterised, and the chip's GDS holds only an empty cell with the pin shapes of the LEF
and a no-fill marker over its outline.

Keep-out:

- The box is 547.68 um square, one quarter of the core side rounded up to a 3.36 um grid. It is placed
  R0 with its northeast corner on the core's northeast corner, at x 2,019.84 to 2,567.52 um and y
  2,018.94 to 2,566.62 um in the die (s03). Utilization counts it as one sixteenth of the core, while the
  box is 1/15.9 of it.
- It obstructs Metal1 to Metal5 except at its pins. A 10 um halo keeps standard cells away from it.
- The TopMetal1 and TopMetal2 power straps cross it, and a macro grid joins its Metal5 supply bands to
  TopMetal1.
- No Activ, GatPoly or metal fill is placed inside its outline.

Pins, in the box's own coordinates from its southwest corner:

.. list-table::
   :header-rows: 1
   :widths: 15 10 12 28 35

   * - Pin
     - Dir
     - Layer
     - Position
     - Connected to
   * - ``clk``
     - in
     - Metal3
     - west edge, y = 6.72
     - ``clk``, on the macros' branch of the clock tree with delay buffers of its own
   * - ``rst_n``
     - in
     - Metal3
     - west edge, y = 13.44
     - the ``clk`` domain's synchronized reset
   * - ``start``
     - in
     - Metal3
     - west edge, y = 16.80
     - ``SENSOR_START``, a one-cycle pulse from the register port
   * - ``select``
     - in
     - Metal3
     - west edge, y = 20.16
     - ``SENSOR_SEL``, 0 temperature, 1 process monitor
   * - ``busy``
     - out
     - Metal3
     - west edge, y = 23.52
     - ``STATUS.SENSOR_BUSY``
   * - ``result[11:0]``
     - out
     - Metal2
     - south edge, x = 13.44 + 3.36 i for bit i
     - ``STATUS.SENSOR_RESULT``
   * - VDD
     - supply
     - Metal5
     - band y = 527.68 to 537.68, full width
     - core VDD
   * - VSS
     - supply
     - Metal5
     - band y = 10 to 20, full width
     - core VSS

Estimated timing and power in the views:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (estimate)
     - Slow
     - Typical
     - Fast
   * - ``start``, ``select`` setup / hold to ``clk`` rise (ns)
     - 0.30 / 0.10
     - 0.18 / 0.06
     - 0.12 / 0.04
   * - ``rst_n`` recovery / removal (ns)
     - 0.40 / 0.15
     - 0.25 / 0.10
     - 0.18 / 0.07
   * - ``clk`` to ``busy`` and ``result`` at 5 fF to 200 fF (ns)
     - 1.10 to 1.90
     - 0.65 to 1.10
     - 0.45 to 0.75
   * - leakage (uW), with no dynamic power
     - 40
     - 10
     - 5

The design assumes a sensor that is synchronous to ``clk``, starts a conversion on a ``start`` pulse
while not busy, takes ``select`` at that start, holds ``busy`` high while it converts and presents the
result when ``busy`` falls. The simulation model is busy for 1,000 ``clk`` cycles (8.6 us) and returns
0x2A5 for temperature and 0x5C3 for the process monitor.

The chip supplies the sensor with core VDD and VSS, ``clk`` and the core reset, nothing else. What the
system must provide:

- From the sensor's supplier: the layout to merge into the empty cell, with LEF and characterised
  Liberty views that match the box, pins and timing above. A macro that differs needs new views and a
  rebuild from the floorplan.
- Also from the sensor's supplier, and not specified here: any supply, reference or bias beyond core
  VDD and VSS, the conversion time, the formulae from code to temperature and to process corner, and
  their accuracy.
- From the host: a conversion is read over SPI. Write ``CTRL`` with ``SENSOR_SEL`` and
  ``SENSOR_START`` = 1, poll ``SENSOR_BUSY`` in ``STATUS`` until it is 0 and read ``SENSOR_RESULT``
  from ``STATUS``. A start while busy is ignored. No sensor signal reaches a pad.

The power, IR drop and timing of the chip include the sensor only as far as these views state.


Test modes
----------

Scan
~~~~

The flow inserts eight scan chains after synthesis on the functional pads. Chain i runs from
``rx_data[i]`` to ``tx_data[i]``. Each scan input passes an AND gate with ``test_mode``, and each scan
output replaces the transmit data on its pad while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Chain
     - Shift clock
     - Flops (s03)
     - Scan input
     - Scan output
   * - 0
     - ``rx_clk``
     - 209
     - ``rx_data[0]``
     - ``tx_data[0]``
   * - 1
     - ``clk``
     - 838
     - ``rx_data[1]``
     - ``tx_data[1]``
   * - 2
     - ``clk``
     - 837
     - ``rx_data[2]``
     - ``tx_data[2]``
   * - 3
     - ``clk``
     - 837
     - ``rx_data[3]``
     - ``tx_data[3]``
   * - 4
     - ``clk``
     - 838
     - ``rx_data[4]``
     - ``tx_data[4]``
   * - 5
     - ``clk``
     - 837
     - ``rx_data[5]``
     - ``tx_data[5]``
   * - 6
     - ``clk``
     - 837
     - ``rx_data[6]``
     - ``tx_data[6]``
   * - 7
     - ``clk``
     - 837
     - ``rx_data[7]``
     - ``tx_data[7]``

The 21 flops on the divided clock (the transmit output registers and others) stay out of the chains and
hold their value while shifting. The divider keeps running at ``clk`` / 3 while shifting.

Shift and capture:

- Shift with ``test_mode`` = 1 and ``scan_en`` = 1, at up to 20 MHz (50 ns) on ``clk`` and ``rx_clk``.
  The shift constraints assume that the tester drives ``rx_clk`` in phase with ``clk``. One load of the
  longest chain takes 838 cycles, 41.9 us at 20 MHz.
- The shift constraints give every input an input delay of 0 to 10 ns and every output an output delay
  of 0 to 10 ns against its shift clock at the pin, on the 50 ns period.
- Capture with ``test_mode`` = 1 and ``scan_en`` = 0 by pulses of ``clk`` or ``rx_clk``.
- The reset synchronizers are bypassed while ``test_mode`` = 1, so ``rst_n`` resets every flop directly.
  It is held high while shifting, and ``spi_sck``, ``spi_csn``, ``spi_mosi`` and ``tx_fs`` are held
  still. A 1 captured into ``RX_RESET`` has no effect in these modes.
- In s03 one scan input misses hold, ``rx_data[6]`` to the first flop of chain 6, by 0.171 ns at fast
  and 0.058 ns at typical. Until that is closed, a tester that holds ``rx_data[6]`` for 0.2 ns after
  the ``clk`` edge at the pins avoids it.

Our scan shift simulation on the final netlist (s03) shifted 1,038 cycles through every chain, with
``clk`` and ``rx_clk`` pulsed in separate runs, and found each chain at its length and holding under the
other clock. No test patterns or fault coverage figures are produced by this repository.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- at speed on both ports of all thirteen macros in parallel, in functional mode
(``test_mode`` = 0) with ``clk`` at its normal rate. It takes 20,480 commands, 176 us.

1. Write ``CTRL`` with ``RUN`` = 0.
2. Write ``CTRL`` with ``BIST_EN`` = 1 and ``BIST_START`` = 1.
3. Poll ``STATUS`` until ``BIST_DONE`` = 1 and read ``BIST_RESULT``, one fail bit per macro.
   ``GLOBAL_ALARM.BIST_FAIL`` is also set on a failure and can drive ``irq_n``.
4. Write ``CTRL`` with ``BIST_EN`` = 0. The core then clears ``wctx``, ``rctx``, ``ptr``, ``poh`` and
   ``cnt`` with the 512-cycle initialization sweep. Wait for ``INIT_DONE`` = 1 and repeat any pointer
   preload (Bring-up over SPI, step 4) before ``RUN`` = 1. The store banks keep the last BIST
   pattern, which does no harm because a ring is never read before its start.

In our BIST simulation of the final netlist over SPI (s03), polling ``STATUS`` every 2 us saw
``BIST_DONE`` 186.8 us after the ``CTRL`` write, with ``BIST_RESULT`` = 0. With a stuck-at-1 bit planted
in ``rctx`` it reported ``BIST_RESULT`` = 0x200. BIST mode shares the functional timing, so the s03 setup miss at slow applies
to it too.


Hand-off views
--------------

``make views`` builds every view from a clean checkout with the installed tools and writes them to
``build/views``. ``make signoff`` does not build them, so no set exists from s03.

=====================  ==========================================================================
View                   Content
=====================  ==========================================================================
GDS                    the whole chip with pad ring, seal ring and fill, and the sensor as an
                       empty cell
LEF                    abstract of the die with its bond pads
Liberty                timing model of the chip, one per corner (slow, typical, fast), written
                       from the ``func`` constraints without the board's driving cell
netlist                final Verilog netlist with pad cells, SRAM macros and the sensor box
SPEF                   parasitics extracted from the routed layout, one per corner
SDC                    the ``func``, ``shift`` and ``bist`` constraints
=====================  ==========================================================================

The sensor's own LEF and Liberty views (estimates) go with them. The SRAM timing at the fast corner
uses the kit's -55 C characterisation, against -40 C for the other cells.


Open items
----------

The sign-off pending list is empty. The clock trunk has every routed segment and patch at double width
and double spacing in s24 (0 of 3,944 segments and 0 of 1,977 patches under either; charging current at
most 5.9% of the DC limit), and in the second layout s25 as well. Two layouts of one commit were tried;
on another, the flow stops at the ECO's trunk step if that step keeps a trunk piece narrow, and the
design's README lists what it can still keep.

Other points that the repository leaves open:

- The sensor's layout and characterised views, and everything listed under Sensor and process monitor
  as not specified.
- Package, bond wires, supply sequencing, simultaneous switching on the transmit bus, ESD rating and
  IOVDD drop, as listed under Bond and package assumptions and Supplies and power.
- The duty-cycle limit and frequency tolerance of ``clk``, and the duty cycle and jitter of ``rx_clk``.
- Scan test patterns and their fault coverage.
