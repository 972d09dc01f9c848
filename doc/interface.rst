Gambrel-TPP interface specification
===================================

This is what the chip shows at its pins and in its registers, written so that the top-level testbench
can be checked against it. The function behind the ports is specified in the design plan.


Ports
-----

Every signal goes through one kit pad cell instantiated in ``gambrel_tpp`` (``u_pad_<port>`` or
``u_pad_<port>_<bit>``). Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``. Every output
drives a 10 pF board load, and every input is driven as by ``sg13g2_buf_4``. Input and output delays
are given at the pin, against the named clock at its own pin.

.. list-table::
   :header-rows: 1
   :widths: 13 5 6 13 22 25 16

   * - Port
     - Dir
     - Side
     - Pad cell
     - Timing
     - Function
     - Shift mode
   * - ``clk``
     - in
     - south
     - IOPadIn
     - 116.64 MHz, 8.573 ns
     - core clock
     - shift clock of chains 1 to 7, 20 MHz
   * - ``rst_n``
     - in
     - south
     - IOPadIn
     - asynchronous, low for the minimum length of the design plan, section Resets and
       initialization, with both clocks running
     - chip reset, active low
     - held high, resets directly (synchronizers bypassed)
   * - ``rx_clk``
     - in
     - west
     - IOPadIn
     - 38.88 MHz, timed at 25.717 ns (+100 ppm)
     - receive bus clock
     - shift clock of chain 0, 20 MHz
   * - ``rx_data[15:8]``
     - in
     - west
     - IOPadIn
     - input delay 0 to 11.6 ns after ``rx_clk`` rises
     - lane 0, the earlier byte
     - not used
   * - ``rx_data[7:0]``
     - in
     - west
     - IOPadIn
     - as ``rx_data[15:8]``
     - lane 1
     - scan input of chain i on bit i
   * - ``rx_pl[1:0]``
     - in
     - west
     - IOPadIn
     - as ``rx_data``
     - payload marker, bit 1 for lane 0
     - not used
   * - ``rx_c1j1[1:0]``
     - in
     - west
     - IOPadIn
     - as ``rx_data``
     - J1 marker where payload, C1/J0 marker where not, bit 1 for lane 0
     - not used
   * - ``rx_par``
     - in
     - west
     - IOPadIn
     - as ``rx_data``
     - odd parity over the 20 data and marker bits
     - not used
   * - ``tx_clk``
     - out
     - east
     - IOPadOut16mA
     - ``clk`` / 3, high for one ``clk`` cycle in three, 25.72 ns
     - forwarded transmit clock
     - runs at ``clk`` / 3
   * - ``tx_data[15:8]``
     - out
     - east
     - IOPadOut16mA
     - changes on ``tx_clk`` falling, output delay 0 to 12.9 ns before the next ``tx_clk`` rising
       edge
     - lane 0
     - functional value
   * - ``tx_data[7:0]``
     - out
     - east
     - IOPadOut16mA
     - as ``tx_data[15:8]``
     - lane 1
     - scan output of chain i on bit i
   * - ``tx_pl[1:0]``, ``tx_c1j1[1:0]``, ``tx_par``
     - out
     - east
     - IOPadOut16mA
     - as ``tx_data``
     - markers and odd parity, as on the receive bus
     - functional value
   * - ``tx_fs``
     - in
     - south
     - IOPadIn
     - asynchronous, 8 kHz, high and low for at least 20 ns
     - rising edge marks the first word of a transmit frame
     - not used
   * - ``spi_sck``
     - in
     - south
     - IOPadIn
     - asynchronous, at most 10 MHz (see SPI)
     - SPI clock, sampled in ``clk``
     - not used
   * - ``spi_csn``
     - in
     - south
     - IOPadIn
     - asynchronous
     - SPI select, active low
     - not used
   * - ``spi_mosi``
     - in
     - south
     - IOPadIn
     - asynchronous
     - SPI data in
     - not used
   * - ``spi_miso``
     - out
     - south
     - IOPadOut16mA
     - see SPI
     - SPI data out, driven 0 while ``spi_csn`` is high
     - not used
   * - ``irq_n``
     - out
     - south
     - IOPadOut16mA
     - see Interrupt
     - interrupt, active low, level
     - not used
   * - ``test_mode``
     - in
     - south
     - IOPadIn
     - static
     - 0 in functional and BIST mode
     - 1, selects scan pads and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - south
     - IOPadIn
     - static in functional mode
     - 0 in functional and BIST mode
     - 1 to shift, 0 to capture

In shift mode every input has an input delay of 0 to 10 ns and every output an output delay of 0 to
10 ns against its shift clock at the pin, on a 50 ns period.

Supply pads
~~~~~~~~~~~

============  ======================  =====  =====  =====  =====
Supply        Cell                    West   East   South  North
============  ======================  =====  =====  =====  =====
VDD (core)    ``sg13g2_IOPadVdd``     1      1      2      2
VSS (core)    ``sg13g2_IOPadVss``     1      1      2      2
IOVDD         ``sg13g2_IOPadIOVdd``   1      2      3      4
IOVSS         ``sg13g2_IOPadIOVss``   1      2      3      4
============  ======================  =====  =====  =====  =====

Supply pads are named ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>`` and
``u_pad_iovss_<side><n>`` with side w, e, s or n.

Receive bus
~~~~~~~~~~~

- Words are captured on the rising edge of ``rx_clk``. Every word is taken, payload or not.
- A word with bad parity raises ``PARITY`` (the internal pulse comes in the cycle after the word is
  popped). The word is still used for its data, but its C1/J0, J1 and H4 marks are not trusted.
- The fourth bad word within 16 consecutive popped words is a parity burst. It is a break, and every
  VC hunts (design plan, section Hunt).
- A word that finds the FIFO full is dropped, raises ``OVERFLOW`` and is a break. At up to 100 ppm
  above 38.88 MHz the FIFO never fills (design plan, section Pipelines).
- ``PARITY`` and ``OVERFLOW`` are raised only once the flush after a reset or ``RX_RESET`` has
  finished. Words are then popped and dropped while ``RUN`` is 0 or before ``INIT_DONE``, so their
  parity is still checked and ``RUN`` = 0 never raises ``OVERFLOW``.

Transmit bus
~~~~~~~~~~~~

- Data, markers and parity change on the falling edge of ``tx_clk`` and are captured by the receiver
  on its rising edge, two ``clk`` cycles (17.15 ns) later.
- Every ``tx_clk`` period is exactly three ``clk`` cycles, through ``tx_fs`` dither and realign.
- After an alignment the first word of the frame is launched (``tx_clk`` falling) at a ``clk`` edge
  0 to 2 cycles before the first ``clk`` edge that samples the aligning ``tx_fs`` edge high. Later
  edges are on time from one cycle earlier to one cycle later than that edge, so the launch lies
  from 1 cycle after to 3 cycles before the sampling edge.
- This follows from the pipeline. The frame counter leads the pins by 14 cycles (5 request stages,
  6 store stages, the word register and the output register). An edge sampled at ``clk`` edge e
  reaches the counter at e + 1. An alignment puts it in word 5, counter cycles 15 to 17 of the frame,
  so e lies 14 to 16 cycles after the counter's word 0, which reaches the pins at cycle 14. Edges in
  counter cycles 14 to 18 are on time.
- The dither and move rules are those of the design plan, section Transmit frame sync.
- After reset the bus holds zero data and markers with ``tx_par`` = 1, and ``tx_clk`` is low, until
  the transmit pipeline has filled. It then carries a free-running frame from its word 0, C1/J0
  marker included, until the first alignment to ``tx_fs`` cuts that frame short. The ``clk`` edges
  are given in the design plan, section Ports in reset.


Registers
---------

SPI frame
~~~~~~~~~

SPI is mode 0 (``spi_sck`` idle low, MOSI sampled on the rising edge, MISO changed after the falling
edge). A frame starts when ``spi_csn`` falls and ends when it rises.

1. Byte 0 is ``{W, addr[14:8]}``, with W = 1 for a write. Byte 1 is ``addr[7:0]``.
2. Write: 32-bit words follow, MSB first. A word is committed when its 32nd bit is sampled, and the
   address increments after each word and wraps from 0x7FFF to 0x0000.
3. Read: 8 dummy bits follow, during which MISO is 0. Then 32-bit words are sent, MSB first, and the
   address increments after each word and wraps from 0x7FFF to 0x0000. The first bit of a word is
   on MISO after the falling edge that ends the previous bit period.
4. A partial word when ``spi_csn`` rises is discarded.

The port fetches the first word when the address LSB is sampled, and each later word at bit 24 of
the word before. A fetch therefore has 8 bit periods, about 97 ``clk`` cycles at 10 MHz, and every
unit acknowledges within 64 cycles. From the fetch to the read buffer a register read takes 4 cycles
(decode, word select within each alarm kind, then the join of the kinds and the control value), a
COUNT read about 8 and a MEM read about 6. A fetch of a word that the
host never clocks out has no side effect.

After the last ``spi_sck`` fall of a word, MISO shows the MSB of the next prefetched word. MISO is 0
during the command and dummy bits and from the third ``clk`` edge after ``spi_csn`` rises.

SPI timing
~~~~~~~~~~

SPI is sampled in ``clk`` through two-flop synchronizers, so every figure derives from the 8.573 ns
period.

==========================================  ===============  ==========================================
Parameter                                   Value            Derivation
==========================================  ===============  ==========================================
``spi_sck`` frequency                       <= 10 MHz
``spi_sck`` high, low                       >= 40 ns         at least 4 ``clk`` cycles seen each
``spi_csn`` fall to first ``spi_sck`` rise  >= 50 ns         synchronizer and frame start
last ``spi_sck`` fall to ``spi_csn`` rise   >= 50 ns         synchronizer and last word commit
``spi_csn`` high between frames             >= 100 ns
``spi_mosi`` setup to ``spi_sck`` rise      >= 10 ns         one ``clk`` cycle of synchronizer skew
``spi_mosi`` hold after ``spi_sck`` rise    >= 20 ns         one ``clk`` cycle of synchronizer
                                                             uncertainty and up to one period of
                                                             pad-path difference that the
                                                             constraints allow
``spi_miso`` valid after ``spi_sck`` fall   <= 25.7 ns       third ``clk`` edge after the fall
                                            plus pads        plus the ``spi_sck`` input path and
                                                             the ``spi_miso`` output path, each
                                                             bounded to 8.573 ns by the constraints
``spi_miso`` hold after ``spi_sck`` fall    >= 17.1 ns       never before 2 ``clk`` cycles
==========================================  ===============  ==========================================

- MISO changes on the third ``clk`` edge after the fall of ``spi_sck``, 17.1 to 25.7 ns after it. The
  ``spi_sck`` input path and the ``spi_miso`` output path add to both figures.
- MOSI is taken at the ``clk`` edge that first samples ``spi_sck`` high, up to one period after the
  rise reaches its flop. The constraints bound the ``spi_sck`` and ``spi_mosi`` pad paths to
  8.573 ns each but not against each other, which the hold figure covers. A mode-0 host changes
  MOSI on the falling edge, 40 ns or more after the rise.
- At 10 MHz the host samples MISO 50 ns after the falling edge, which leaves 50 - 25.7 = 24.3 ns for
  both pads and the host's setup.
- A written word is committed at about the fourth ``clk`` edge after its 32nd ``spi_sck`` rise.

Register map
~~~~~~~~~~~~

Addresses are 15-bit word addresses. An address that the map does not name reads 0 and ignores
writes, without an error. Writes to read-only registers are ignored. An alarm word of a kind
k >= ``ALARM_BITS`` reads 0 and ignores writes, and events of those kinds are dropped.

.. list-table::
   :header-rows: 1
   :widths: 16 15 8 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4754_5050
     - chip identity
   * - 0x001
     - CTRL
     - RW
     - 0x0000_0000
     - [0] RUN, [1] RX_RESET, [2] BIST_EN, [3] BIST_START, [4] SENSOR_START, [5] SENSOR_SEL
   * - 0x002
     - STATUS
     - RO
     - 0x0000_FFF0
     - [0] INIT_DONE, [1] BIST_DONE, [2] BIST_FAIL (any macro), [3] SENSOR_BUSY, [15:4] hunt of
       group 0 to 11, [27:16] SENSOR_RESULT
   * - 0x003
     - GLOBAL_ALARM
     - W1C
     - 0
     - [0] PARITY, [1] OVERFLOW, [2] TXFS_MOVED, [3] ACCESS_ERR, [4] BIST_FAIL
   * - 0x004
     - GLOBAL_ENABLE
     - RW
     - 0
     - [4:0] interrupt enable per GLOBAL_ALARM bit
   * - 0x005
     - ALARM_ENABLE
     - RW
     - 0
     - [ALARM_BITS-1:0] interrupt enable per tributary alarm kind
   * - 0x006
     - IRQ_SUMMARY
     - RO
     - 0
     - [0] any GLOBAL_ALARM bit set, [k+1] any ALARM bit of kind k set, enables not applied
   * - 0x007
     - LABEL
     - RW
     - 0x0000_0002
     - [2:0] expected V5 signal label
   * - 0x008
     - BIST_RESULT
     - RO
     - 0
     - [12:0] fail per macro: 0 to 7 bank0 to bank7, 8 wctx, 9 rctx, 10 ptr, 11 poh, 12 cnt
   * - 0x010
     - AU_MODE
     - RW
     - 0
     - [3:0] AU3 per AU (0 AU-4, 1 three AU-3)
   * - 0x011
     - TU3_MODE
     - RW
     - 0
     - [11:0] TU3 per group (1 one TU-3, 0 seven TUG-2), AU-4 only
   * - 0x020 + g
     - TU11_MODE[g]
     - RW
     - 0
     - [6:0] TU11 per TUG-2 of group g = 0 to 11 (0 three TU-12, 1 four TU-11)
   * - 0x100 + 16k + g
     - ALARM[k][g]
     - W1C
     - 0
     - bit 4 x tug2 + tu (0 to 27) of group g for alarm kind k: 0 LOP, 1 AIS, 2 RDI, 3 label
       mismatch, 4 NDF accepted. A TU-3 uses bit 0
   * - 0x200 + t
     - COUNT[t]
     - RO
     - 0
     - counters of tributary t = 0 to 511: [7:0] BIP-2 errors, [15:8] REI, [23:16] increments,
       [31:24] decrements
   * - 0x1000 + 512m + a
     - MEM[m][a]
     - RW
     - 0 (bank: undefined)
     - raw word a of memory m: 0 to 7 bank0 to bank7, 8 wctx, 9 rctx, 10 ptr, 11 poh, 12 cnt

Field notes:

- RUN starts and stops the datapath. The internal ``run`` falls one cycle after the commit of a CTRL
  write with RUN = 0. The quiet period starts there and ends when ``run`` has been 0 for 16 cycles.
  After a write with RUN = 1, ``run`` rises only after the quiet period and with no raw access
  outstanding. BIST_EN = 1 holds ``run`` at 0.
- RX_RESET holds the ``rx_clk`` domain in reset while it is 1 (design plan, section RX_RESET).
- BIST_START written as 1 together with BIST_EN = 1 is kept pending until BIST mode is entered, and
  reads 1 until then. Written with BIST_EN = 0 it is dropped. BIST_DONE and BIST_RESULT hold until
  the next BIST_START or reset.
- SENSOR_START starts a conversion and reads 0. A start while SENSOR_BUSY is 1 is ignored.
  SENSOR_SEL is a level that selects temperature (0) or the process monitor (1). SENSOR_RESULT is 0
  after reset and takes the new result where SENSOR_BUSY falls.
- The sensor model used in simulation is busy for exactly 1,000 ``clk`` cycles and returns 0x2A5 for
  temperature and 0x5C3 for the process monitor.
- An alarm bit is sticky. It is set by its event and cleared by writing 1 to it. Writing 0 has no
  effect. Bits 28 to 31 of an alarm word are always 0, because events of a group above 11 or a
  ``tug2`` of 7 are dropped.
- IRQ_SUMMARY reports whether any bit is set, without the enables.
- The mode registers are normally written with RUN = 0. A change of AU_MODE while running makes
  that AU hunt at once, and a change of TU3_MODE or TU11_MODE takes effect at the VC's next J1
  (design plan, section Hunt). The tributaries of every TUG-2 whose type changes are sent as TU-AIS
  from the write until they start in the new type, and those of a change written back before the J1
  restart in their old one. The other tributaries of the VC carry on until that J1, where the VC
  hunts because its structure has changed, and they then restart.
- The counters wrap at 256 and are never cleared by a read.
- MEM writes write the whole word. Reads and writes are taken only while raw access is allowed (see
  Requests that meet).

Counter read latency
~~~~~~~~~~~~~~~~~~~~

``cnt`` runs its own free-running 3-cycle sequence (drain read, drain write, SPI read) in ``clk``.

- While ``run`` is 1 a COUNT read uses the SPI slot of that sequence. The pointer interpreter
  acknowledges in the sixth cycle after the request, and the read takes about 8 ``clk`` cycles in
  the register port. This holds with any receive traffic, during overhead words, with the line down
  and with ``rx_clk`` stopped. One request is outstanding at a time.
- With RUN = 0 a COUNT read goes through the raw access path as a read of ``cnt`` (memory 12), about
  6 cycles.
- Before INIT_DONE a COUNT read is refused.

Interrupt
~~~~~~~~~

``irq_n`` is 0 while any GLOBAL_ALARM bit with its GLOBAL_ENABLE bit set, or any ALARM bit of a kind
k with ALARM_ENABLE[k] set, is 1.

- Events are registered at the input of the register port. An alarm event in cycle c, tributary or
  global, pulls ``irq_n`` low from cycle c + 4, plus the output pad delay.
- ``irq_n`` rises 3 cycles after the commit of a write that clears the last enabled bit or clears
  its GLOBAL_ENABLE bit, and 2 cycles after the commit of an ALARM_ENABLE write that disables it.
- A tributary alarm event leaves the pointer interpreter in receive stage R5 (design plan, section
  Pipelines).


Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SPI memory access (MEM, and COUNT with RUN = 0) against the datapath
     - Taken only while raw access is allowed, which needs INIT_DONE = 1, RUN = 0, no BIST request
       and the end of the quiet period. Otherwise a write is ignored, a read returns 0, and
       ACCESS_ERR is set (for a read when the host clocks the word's first bit, at its first
       ``spi_sck`` rise, and for a write at its commit). An SPI
       frame cannot present a memory address sooner than 16 bit periods after the CTRL write, so the
       quiet period is never seen from the pins.
   * - SPI memory or COUNT access during the initialization sweep
     - Refused as above. Register accesses are taken.
   * - SPI frame near the release of ``rst_n``
     - Ignored until its end if ``spi_csn`` fell before ``rst_n`` rose. A frame whose ``spi_csn``
       falls within 4 ``clk`` cycles after ``rst_n`` rises may be taken or ignored, and a later one
       is taken. The next frame after ``spi_csn`` has been high is taken.
   * - Alarm event and write-1-to-clear of the same bit
     - The event wins, and the bit stays 1, when the event is in the cycle before the clear's commit
       cycle. An earlier event is cleared by the write, and a later one sets the bit again.
   * - COUNT read against the drain
     - Fixed slot. A read returns the counter as the last drain write before its slot left it, and a
       drain update written later is seen by the next read. A counter word is never seen half updated.
   * - Start queue against the scanner on ``rctx`` in slot cycle 2
     - The start queue's masked write goes first. The scanner's write waits for the next slot cycle 2
       without a queue write, and the scanner skips its ``rctx`` read of an address that the queue
       writes in the same cycle. They write different fields, so neither is lost.
   * - TU-3 start queue against the TU-12 and TU-11 queue
     - The TU-3 flags are served first, lowest group first, one address per transmit slot. A TU-12 or
       TU-11 entry waits while any TU-3 flag is set.
   * - BIST_EN set or cleared against traffic
     - BIST_EN = 1 holds ``run`` at 0 whatever RUN holds. ``bist_en`` rises once INIT_DONE is set,
       the quiet period has ended and no raw access is outstanding, and ``bist_start`` follows
       2 cycles later. Clearing BIST_EN during a run takes effect when the run ends. Units start no
       macro access with ``run`` = 0 and finish any access in flight within 15 cycles, so every macro
       is idle in the cycles before and after its BIST enable changes.
   * - BIST_START against BIST_EN = 0
     - Dropped.
   * - SENSOR_START against SENSOR_BUSY = 1
     - Ignored.
   * - RX_RESET against RUN = 1
     - A break. Words in the FIFO are dropped and every VC hunts.
   * - ``tx_fs`` edge on time (word 5 and one cycle either side)
     - Ignored. No alarm and no change of the frame (design plan, section Transmit frame sync).
   * - Two CTRL writes in one frame
     - Each word is committed in turn, so the last one holds.

Memory ownership by mode:

======================  ===================  ===================  =====================
State                   Datapath             Raw access (SPI)     BIST controller
======================  ===================  ===================  =====================
reset and sweep         sweep only           refused              none
RUN = 1                 every port           refused              none
RUN = 0, BIST_EN = 0    none                 every port           none
BIST_EN = 1             none                 refused              every port
======================  ===================  ===================  =====================
