Design review
=============

Before the RTL, the plan was worked through with concrete cases for
ordinary operation, limits and mode changes, and budgets. Each finding below was checked against the
plan and the kit's views, and the design plan was changed as stated. A second round worked four more
cases through the changed plan.

Bench runs are named by their test. Every run checks the transmit bus against the reference model,
including V5 and J1 placement, ``tx_clk`` periods and the rule that the transmit bus changes only
where ``tx_clk`` falls. The two-port wrapper asserts the collision rule of the design plan in
simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - ``test=workload``
     - every TU-12 and TU-11 justifies in one multiframe with random payload, from locked pointers
       loaded over SPI, with ``rx_clk`` at 25.716 ns. It reports the throughput figures and checks
       counters and alarms against the model
   * - ``test=paths``
     - mapping mix of TU-3, TU-12 and TU-11 over AU-4 and AU-3, acquisition after reset, pointer
       events on tributaries of each type (NDF, new pointer, increments and decrements, AIS, LOP),
       V5 checks (BIP-2, REI, signal label, RDI), alarm set against write-1-to-clear, IRQ_SUMMARY and
       ``irq_n``, and alarm kind 4 (NDF accepted) with its own enable and clear. Runs of eight receive
       decrements on a TU-12 and eight increments on a TU-11 must give transmit justifications in
       both directions. The interrupt timing is checked to the cycle: clearing the last set word of
       each alarm kind must release ``irq_n`` exactly one ``clk`` cycle after an ALARM_ENABLE write
       started at the same phase would
   * - ``test=spi``
     - register reset values and read-back, the sensor read-out (busy time, both results), raw
       access to all thirteen memories, ACCESS_ERR with RUN = 1 and its timing for a refused read
       (set only once the first bit of the word is clocked out), counter reads during traffic and
       overhead words and with ``rx_clk`` stopped
   * - ``test=bist``
     - a BIST run after traffic, BIST_RESULT and BIST_FAIL, the checkerboard left in the eight store
       banks, traffic again after a chip reset
   * - ``test=bistret``
     - with ``+cnt_fault`` (the bench's cnt model shorts each cell of an unused word to its row
       neighbours): traffic, BIST entry with RUN held, the BIST result flagging exactly cnt with
       ``irq_n`` low, BIST exit and the initialization sweep, then traffic again without a reset,
       with counters swept to zero, alarms kept and every transmit byte checked against the model
   * - ``test=rxerr``
     - a single parity error, a J1 move on one STS-1, H4 hunts (two H4 bytes out of sequence on an
       AU-4 and on an STS-1, a single bad H4 ignored), a C1/J0 left out while locked, then back to
       back a parity burst, a FIFO overflow, RUN = 0 and RX_RESET, with H4 held at zero on a
       TU-3-only AU-4. Counters, alarms and pointer state are checked against the model
   * - ``test=txfs``
     - ``tx_fs`` dithering by one cycle, then steps of 7 and -5 words that give two realigns three
       frames apart, TXFS_MOVED, and H4 on every frame through both realigns. The first alignment
       cuts the fourth free-running frame in row 5 after its H4, while about 270 tributaries run in
       it, which must restart with an NDF; the aligned edge is put on the first and on
       the last ``clk`` cycle of word 5 and dithered one cycle outward three times (no realign), and a
       move of 2,719 words cuts a frame right after its first H4 word. A monitor at the pins checks
       that every H4 of VC 0 is one more than the last
   * - ``test=resets``
     - an SPI frame begun in reset, ``rst_n`` at its minimum length in each ``clk`` cycle of a receive
       word transfer, ``RX_RESET`` by the shortest SPI pulse in each cycle, both resets together, and
       the first access after each reset
   * - ``test=startq``
     - one TU-3 in AU-4 number 3, lane 1 (group 9), among 308 TU-11 with equal pointers, all
       restarting after a receive break (RX_RESET) so that the TU-3 offer meets a full start queue.
       The run fails unless the TU-3 starts exactly once, on its first J1 after the break, with
       matching content
   * - ``test=pointer``
     - twelve TU-3: three hunts, BIST, a locked preload and RUN = 1, after which every TU-3 must start;
       then group 0 changed from a TU-3 to seven TUG-2 of TU-12, whose TU-12 at the old address must be
       acquired from LOP; then eight alternating new pointers on one TU-3 and one new pointer and seven
       invalid words on another, which must each enter LOP at the eighth frame with ``irq_n`` low;
       then, with RUN = 1, TU3_MODE cleared for one TU-3 and written back 27.8 us later, after which it
       must start again within two frames, and set for a group of TU-12 and cleared again, after which
       every TU-12 of the group must restart once
   * - ``test=epoch``
     - four AU-4 of TU-12 at one pointer and phase; groups 0, 3, 6 and 9 carry a TU-3 with 0 to 3
       NDFs and then TU-12 again, which must send TU-AIS until their new start (one group's break
       count is then a multiple of four); then an NDF to every TU-12 in one multiframe and
       ``RX_RESET`` committed on the ``clk`` edge that loads a word holding fresh 16th ring bytes, after
       which no tributary may start before the hunt ends; then RUN = 0 committed 1.5 us after each of
       three hunt exits of AU 0, after which every tributary must start after the fourth exit
   * - ``test=fill``
     - 10 TU-3, 21 TU-12 and 28 TU-11 with one 120 us stop of ``rx_clk``: every ring must run empty
       once, send TU-AIS, restart with an NDF and carry correct bytes after. The model fails any byte
       sent before it was received, and in every run any justification within three pointer frames of
       the last NDF or justification. Then, with RUN = 1, one TUG-2 goes from TU-12 to TU-11 and
       another from TU-11 to TU-12, which must send only TU-AIS until each new tributary starts with
       an NDF

Sign-off checks are named by their group (timing, layout, decks), and flow reports by their stage.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - A TU-3 takes a new pointer. Its restart reached the read side only through the scanner sweep
       (about 9 us), but the ring wraps in 5.2 us, so about half of all TU-3 restarts began on an
       overwritten J1. The restart flag in ``wctx`` had no writer to clear it, so restarts repeated or
       were lost.
     - high
     - Start queue. The write side owns its start flags and offers the address once its committed
       offset reaches 16. The queue writes a start request into ``rctx`` within a few slots, and the
       read side starts at offset 0 and sends NDF once.
     - ``test=paths`` (NDF and new pointers on a TU-3, a TU-12 and a TU-11 in mid-traffic, the NDF
       alarm, and acquisition after reset) and ``test=startq``
   * - DR2
     - The drain cleared the pending counts in ``poh`` one slot after reading them. A receive
       read-modify-write of the same tributary restored them (double count), and a lane-1 read met
       the clear in the same cycle (undefined read, whole word corrupted). The scanner's ``rctx``
       write had the same gap.
     - high
     - One writer per field, and no read of a word that the other port writes in that cycle. Pending
       counts run free, and the drain adds the difference modulo 4 and never clears.
     - ``test=workload`` (counters equal to the model's at the peak workload) and the collision
       assertion
   * - DR3
     - A tributary enters TU-AIS or LOP. The state lived only in ``ptr``, which the transmit side
       never reads, so stale ring bytes went out under a valid pointer.
     - medium
     - The scanner copies the AIS and LOP state from ``ptr`` into ``rctx``, and the read side sends
       TU-AIS within one sweep.
     - ``test=paths`` (AIS and LOP on one tributary of each type, all-ones TUs on the transmit bus and
       their return after recovery)
   * - DR4
     - Static timing launched the transmit outputs from every ``clk`` edge, so setup against
       ``tx_clk`` was 8.573 - 12.9 - 0.26 - 0.53 = -5.1 ns on all 21 outputs, and falling data beat
       the clock by about 0.2 ns for hold.
     - high
     - The output registers launch on the falling edge of the divided clock, which also drives the
       ``tx_clk`` pad. No exception is needed.
     - timing (output budgets in func at slow and fast) and the bench check, in every run, that the
       transmit bus changes only where ``tx_clk`` falls
   * - DR5
     - ``tx_fs`` near a ``clk`` edge lands a cycle early or late from frame to frame. Re-phasing on
       each pulse gave 2-cycle ``tx_clk`` periods, and a larger move shifted every fill by laps of
       the ring that 5-bit offsets hide.
     - high
     - The frame runs free. Dither within the expected word is ignored. A move held for three frames
       realigns in whole words and restarts every tributary through the transmit epoch.
     - ``test=txfs`` (one-cycle dither without TXFS_MOVED, then two steps, ``tx_clk`` periods,
       payload and H4 against the model)
   * - DR6
     - ``RX_RESET`` in mid-traffic dropped about 100 words while position decode kept its counters,
       so bytes went to the wrong tributaries until the next C1, with false alarms, counts and
       accepted NDF pointers. ``RUN`` = 0 and a FIFO overflow did the same.
     - medium
     - Any break in the receive stream starts a hunt that leaves per-tributary state untouched until
       C1/J0, J1 and, where needed, H4 are found again.
     - ``test=rxerr`` (no alarm, count or pointer change beyond the model's) and ``test=resets``
   * - DR7
     - SPI counter reads used one cycle per receive payload slot, so with the line down (no payload,
       or ``rx_clk`` stopped) a read never completed, and about 3% of reads waited through the
       overhead words.
     - medium
     - ``cnt`` runs its own free-running 3-cycle sequence with a fixed SPI slot. The interface
       specification, section Counter read latency, states the latency.
     - ``test=spi``
   * - DR8
     - The plan allowed 0.55 mm2 of cells, but kit areas (63.5 um2 a scan flop, about 10 um2 a logic
       cell) give about 0.61 mm2, and the sign-off utilization also counts the sensor box.
     - medium
     - Utilization is defined as cells plus SRAMs over the core outside the keep-out, measured at the
       floorplan. The design plan, section Core and die, gives the core and die.
     - floorplan stage utilization report (run r02), held by the CI floorplan check
   * - DR9
     - The pad table listed 28 pads on the west and 10 on the north against 26 and 12, and a
       2.888 mm die left no room for the I/O fillers beside the supply pads.
     - low
     - Table corrected (west 26, east 28, south 20, north 12), and the die is sized from the fullest
       row with its fillers.
     - floorplan stage pad placement (run r02) and decks (DRC of the pad ring)
   * - DR10
     - The hold budget used the address figures (0.85 and 0.34 ns), but DIN and BM, most of the 1,300
       macro inputs, need 1.03 ns at slow and 0.40 ns at fast.
     - low
     - Budget corrected. Hold buffers are counted apart from the synthesized cells.
     - timing (hold at slow and fast)
   * - DR11
     - With BIST data, mask and port-B DOUT wired bit for bit to a central controller, the ``ptr`` and
       ``poh`` pin channel carried about 390 nets against 476 tracks with Metal5 straps in it.
     - medium
     - Each wrapper generates and compares its BIST data from a broadcast command. DOUT registers hang
       on the macro's own leaf buffer.
     - global route congestion report of the pin channels, ``test=bist`` and the BIST netlist
       simulation


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - After a hunt the write offsets had stood still while the transmit side kept reading, and
       processing resumed with no restart, so V5 went out at the wrong place for good and without an
       alarm. Old ring bytes went out as live traffic during the hunt. An upstream protection switch
       that moves J1 but keeps the TU pointers did the same without a hunt.
     - high
     - A restart becomes due for every tributary of a group when the group leaves the hunt, one flag
       per address, and a J1 or H4 phase jump starts a hunt. The tributary restarts through the start
       path at its next V5 or J1, and is sent as TU-AIS from the break until that start.
     - ``test=rxerr`` (J1 move on one STS-1, H4 out of sequence, a missing C1/J0, global breaks),
       ``test=startq``, ``test=spi`` (line stopped) and ``test=epoch`` (three halts right after hunt
       exits)
   * - R2-2
     - Leaving the hunt needed H4 and V1, which TU-3 traffic does not give, and one hunt for the whole
       decoder blocked or mis-phased the other VCs.
     - medium
     - One hunt per VC-4 or STS-1. TU-3s resume at their next H1 after C1/J0 and J1. Two consistent
       H4 values are needed only where a VC carries TU-12 or TU-11.
     - ``test=rxerr`` (TU-3-only AU-4 with H4 held at zero, H4 hunts on one AU-4 and one STS-1, J1
       move on one STS-1 alone)
   * - R2-3
     - A full start queue could hold a TU-3 back until its ring had overwritten J1.
     - medium
     - TU-3s have their own 12-entry queue, one entry per group, served before the 8-entry queue for
       TU-12 and TU-11.
     - ``test=startq`` (a TU-3 offer against 308 TU-11 offers after RX_RESET, one start on its first
       J1 after the break)
   * - R2-4
     - Two transmit realigns within one multiframe cancelled in a one-bit epoch, so the tributaries
       did not restart.
     - medium
     - The transmit epoch is a 2-bit count, globally and per tributary in ``rctx``. Realigns are at
       least three frames apart, so it cannot wrap between two V5 bytes.
     - ``test=txfs``
