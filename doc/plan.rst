Gambrel-TPP design plan
=======================

Gambrel-TPP is a tributary pointer processor for one STM-4 (622.08 Mb/s). It takes a 16-bit receive
telecom bus at 38.88 MHz whose AU pointers an upstream framer has already processed, finds every TU-3,
TU-12 and TU-11 (VT1.5) in it, interprets their pointers and path overhead, and writes each
tributary's bytes into its own 32-byte elastic store. The transmit side reads the stores against its
own frame, which follows the 8 kHz frame sync ``tx_fs``, generates new TU pointers, justifies on fill
level, and drives a 16-bit transmit bus with a forwarded clock. Up to 336 tributaries are handled at
once, with every one active at full rate.

The chip is built in IHP SG13G2 as one flat level with its pad ring: about 30,000 standard cells,
thirteen 512x32 SRAM macros, a black-box temperature sensor and process monitor, and 86 pads. The core
clock is 116.64 MHz, three core cycles for every bus word. A 10 MHz SPI port holds the configuration,
the sticky alarms with their interrupt, the error counters, raw access to every memory and a memory
BIST controller.

This plan is the specification. What the pins and registers show, with latencies and the outcome of
colliding requests, is in the interface specification. The design review keeps the review findings,
and the integration notes give the board and host view.


Function and data flow
----------------------

One module per file, named as below. Every SRAM, clock gate and synchronizer stands behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Job
   * - receive interface
     - ``tpp_rxif``
     - captures the bus on ``rx_clk``, checks odd parity, and moves each word through an 8-word
       Gray-coded asynchronous FIFO into ``clk``
   * - position decode
     - ``tpp_posdec``
     - frame, AU and VC counters, TUG-3, TUG-2 and TU interleave, H4 multiframe per VC, hunt per VC,
       tributary address and byte type
   * - pointer interpreter
     - ``tpp_ptrint``
     - ITU-T G.783 pointer state machines for TU-3, TU-12 and TU-11, V5 checks, alarm events and the
       error-counter drain
   * - elastic store and pointer generator
     - ``tpp_estore``
     - write side, the eight store banks, start queues, justification scanner, read side and transmit
       pointer generation
   * - transmit assembly
     - ``tpp_txasm``
     - transmit frame timing from ``tx_fs``, overhead and stuff bytes, parity, divide-by-3 and the
       forwarded clock
   * - SPI register port
     - ``tpp_regs``
     - SPI slave, mode table, sticky alarms and interrupt tree, counter and raw memory access, BIST
       and sensor control
   * - memory BIST
     - ``tpp_mbist``
     - March C- on every port of all thirteen macros, at speed
   * - wrappers
     - ``tpp_sram_2p``, ``tpp_sram_1p``, ``tpp_clock_gate``, ``tpp_sync``, ``tpp_reset_sync``
     - one for every macro, clock gate and synchronizer
   * - sensor
     - ``tpp_sensor``
     - black box with our own LEF, Liberty and model, synchronous to ``clk``

The chip top ``gambrel_tpp`` holds the 86 pad cells and ``tpp_core``. The core holds the units, the two
reset synchronizers (``u_core_reset_sync`` for ``clk``, ``u_rx_reset_sync`` for ``rx_clk``), the
initialization sweep and the thirteen memory wrappers.

Data flows in one direction through the core:

- ``tpp_rxif`` hands 20-bit words (data, payload markers, J1 markers) to position decode.
- ``tpp_posdec`` turns each payload byte into a tributary address, a byte kind and an offset
  position, and reads the tributary's ``ptr``, ``poh`` and ``wctx`` words.
- ``tpp_ptrint`` updates pointer and path-overhead state and passes every VC byte of a tributary in
  NORM state to the write side, marked where the VC starts (V5, or J1 of a VC-3).
- The write side of ``tpp_estore`` packs four bytes into a bank word and writes it into the
  tributary's ring.
- ``tpp_txasm`` counts the transmit frame and asks ``tpp_estore`` for every tributary byte, which the
  read side returns from the ring or generates (pointer bytes, stuff, TU-AIS).
- ``tpp_txasm`` adds transport and path overhead, fixed stuff and parity and drives the bus.


SDH conventions
---------------

The same conventions hold for the receive and the transmit bus.

Bus and byte numbering
~~~~~~~~~~~~~~~~~~~~~~

- Lane 0 is ``data[15:8]`` and carries the earlier byte, lane 1 is ``data[7:0]``.
- ``pl[1]`` and ``c1j1[1]`` belong to lane 0, ``pl[0]`` and ``c1j1[0]`` to lane 1.
- ``pl[k]`` marks a payload (VC) byte in lane k. ``c1j1[k]`` marks J1 where ``pl[k]`` is 1 and the
  first byte of the frame (C1/J0) where ``pl[k]`` is 0.
- ``par`` is odd parity over the 16 data and 4 marker bits, so the 21 bits have odd weight.
- An STM-4 frame has 9 rows of 1,080 bytes, 540 words a row and 4,860 words in 125 us.
- Byte n of a row (n = 2 x word + lane) belongs to AU ``au = n mod 4`` and is byte
  ``m = n div 4`` of that STM-1 row. Bytes with m < 9 are transport overhead.
- The group (STS-1 or TUG-3 index, 0 to 11) is ``3 x au + (m mod 3)`` in both AU-4 and AU-3 mapping.

Mappings
~~~~~~~~

The mode table has three levels, set over SPI.

- ``AU3[au]`` is 0 for one AU-4 (one VC-4 with three TUG-3, groups 3au to 3au+2) and 1 for three
  AU-3 (groups 3au+s, each an STS-1 SPE with seven TUG-2).
- ``TU3[g]`` (AU-4 only) is 1 for a TUG-3 that carries one TU-3 and 0 for seven TUG-2.
- ``TU11[g][k]`` is 0 for three TU-12 and 1 for four TU-11 in TUG-2 k of group g.

Receive position decode counts each VC from its own J1, because the VC floats against the bus frame.

- VC-4: 261 columns of 9 rows. Column 0 is path overhead (J1 in row 0, H4 in row 5), columns 1 and
  2 are fixed stuff, and column c >= 3 belongs to ``tug3 = (c - 3) mod 3`` as its column
  ``c3 = (c - 3) div 3`` (0 to 85).
- STS-1 SPE: 87 columns. Column 0 is path overhead, columns 29 and 58 are fixed stuff, and the other
  84 are payload columns p (0 to 83) with ``tug2 = p mod 7`` and ``c2 = p div 7`` (0 to 11).
- TUG-3 carrying a TU-3: column ``c3 = 0`` holds H1, H2, H3 in rows 0 to 2 and fixed stuff in rows
  3 to 8, and columns 1 to 85 are the TU-3 payload area.
- TUG-3 carrying TUG-2: columns 0 and 1 are NPI and fixed stuff, and column ``c3 >= 2`` belongs to
  ``tug2 = (c3 - 2) mod 7`` as its column ``c2 = (c3 - 2) div 7``.
- TUG-2: ``tu = c2 mod 3`` and ``tucol = c2 div 3`` for TU-12, ``tu = c2 mod 4`` and
  ``tucol = c2 div 4`` for TU-11.

Tributary address
~~~~~~~~~~~~~~~~~

Every tributary has the 9-bit address ``{group[3:0], tug2[2:0], tu[1:0]}``, and every memory is
indexed by it directly. A TU-3 uses ``tug2 = 0`` and ``tu = 0`` of its group. 12 x 7 x 4 = 336 of
the 512 words are used, and the others are never written after the initialization sweep.

Multiframe and offset positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- H4 bits [1:0] of VC frame f give the TU multiframe phase of VC frame f+1 (00 holds V1, 01 V2, 10 V3
  and 11 V4). A VC frame runs from J1 to the byte before the next J1.
- A TU-12 has 36 bytes in a VC frame, ``j = 4 x row + tucol``. Byte 0 is the V byte of the phase, and
  byte j > 0 of phase k has the offset position ``((k + 3) mod 4) x 35 + (j - 1)``, 0 to 139.
  Position 0 is the byte after V2, 35 after V3, 70 after V4 and 105 after V1.
- A TU-11 has 27 bytes, ``j = 3 x row + tucol``, and position ``((k + 3) mod 4) x 26 + (j - 1)``,
  0 to 103.
- A TU-3 counts its bytes in transmission order without column 0. Position 0 is the byte after H3
  (row 2, ``c3 = 1``), and positions run through rows 2 to 8 of this VC frame and rows 0 and 1 of the
  next, 0 to 764.

Pointer word
~~~~~~~~~~~~

V1 and V2 (H1 and H2 for a TU-3) form the 16-bit word ``NNNN SS IDIDIDIDID``. The NDF is V1[7:4], SS
is V1[3:2], the 10-bit value is ``{V1[1:0], V2}``, the I bits are value bits 9, 7, 5, 3, 1 and the D
bits are 8, 6, 4, 2, 0 (ITU-T G.707, section 8, pointers).

- NDF enabled is 1001 in at least 3 of 4 bits, normal NDF is 0110 in at least 3 of 4 bits.
- SS is 10 for TU-12 and TU-3 and 11 for TU-11.
- Valid values are 0 to 139 (TU-12), 0 to 103 (TU-11) and 0 to 764 (TU-3).
- V1 = V2 = 0xFF is the AIS indication.


Pointer interpretation
----------------------

Each tributary runs the pointer interpreter of ITU-T G.783, Annex A, once a multiframe at V2. A TU-3
is evaluated once a frame at H2. The states are NORM, AIS and LOP. The initial state after the sweep
is LOP, because the zero word means LOP.

A tributary whose type changes also starts in LOP. The type is taken per group and TUG-2 from the
mode copies of position decode (TU-3, TU-12 or TU-11), and an address that leaves or joins the mapping
counts as a change. When a copy changes, ``tpp_ptrint`` marks the addresses concerned, and the next
receive byte of each takes the zero word in place of its stored ``ptr`` word. A raw write of the
``ptr`` word clears the mark, so a preload written after the mode registers is kept. A tributary that
keeps its type keeps its pointer state.

Each evaluation classifies the pointer word against the active pointer:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Indication
     - Condition
   * - norm_point
     - normal NDF, correct SS, value in range and equal to the active pointer
   * - NDF_enable
     - NDF enabled, correct SS, value in range
   * - AIS_ind
     - V1 = V2 = 0xFF
   * - inc_ind
     - in NORM, normal NDF, correct SS, at least 3 of the 5 I bits inverted and at most 2 of the 5 D
       bits inverted against the active pointer
   * - dec_ind
     - as inc_ind with D and I exchanged
   * - new_point
     - normal NDF, correct SS, value in range and different from the active pointer
   * - inv_point
     - anything else, and also a new_point that is not the third with the same value

Transitions:

- In NORM, NDF_enable is accepted at once as the new active pointer and restarts the tributary.
- In NORM, inc_ind and dec_ind justify. A TU-12 or TU-11 honours every justification.
- Three consecutive new_point with the same value are accepted as the new active pointer with a
  restart. A run of equal new_point values goes on through the entry into LOP that it causes, so the
  third equal value is accepted there.
- Three consecutive AIS_ind enter AIS.
- Eight consecutive inv_point enter LOP, and so do eight consecutive NDF_enable. The count in
  ``ptr[14:12]`` runs over one kind only, so a pointer of the other kind starts a new run. The eighth
  NDF_enable is neither accepted nor reported as an NDF.
- In AIS, three equal valid pointers (new or norm) or one NDF_enable return to NORM with a restart.
- In LOP, three equal valid pointers or one NDF_enable return to NORM with a restart, and three
  AIS_ind enter AIS.

Every entry into LOP or AIS and every accepted NDF raises an alarm event. Increments and decrements
count into the tributary's counters. While a tributary is in AIS or LOP, no byte of it is passed to
the write side, and the transmit side sends it as TU-AIS.

Justification
~~~~~~~~~~~~~

The pointer moves at the opportunity byte itself, so the V5 after it is found at the new value.

- For an increment the byte at position 35 (TU-11: 26, TU-3: 0) of this multiframe is stuff, and the
  active pointer becomes value + 1 modulo the range from that byte on.
- For a decrement V3 (H3) carries a data byte, and the pointer becomes value - 1 from V3 on. If the
  active pointer equals the opportunity position (35, 26 or 0), V5 (J1) is the V3 (H3) byte itself.
- A TU-3 justifies at most every third frame. After a justification in frame k the next one is
  honoured in frame k + 3 at the earliest. An inc_ind or dec_ind inside that guard is classified as an
  ordinary new_point or inv_point. Only justifications set the guard (``ptr[19]``).

TU-3 pointer timing
~~~~~~~~~~~~~~~~~~~

A TU-3 pointer is taken at H2, but the 85 bytes between H2 and H3 still belong to the old frame. An
accepted TU-3 pointer therefore sets the justification field ``ptr[29:28]`` to 11, which blocks J1
detection until H3 clears it.

Restart events
~~~~~~~~~~~~~~

A restart (``vc_restart`` to the write side) is raised by:

- a restart due at the byte's address (section Hunt), at any byte kind and in any state,
- an accepted NDF or a new pointer accepted after three new_point,
- a return to NORM from AIS or LOP.


Path overhead checks
--------------------

V5 is the VC byte at the position equal to the active pointer (ITU-T G.707, section 9, overhead
bytes). The checks run only in NORM and only on TU-12 and TU-11. The VC-3 path overhead of a TU-3 is
not monitored, and its J1 is the byte at the pointer position.

- BIP-2: V5 bit 7 is even parity over bits 7, 5, 3, 1 of the VC bytes since the previous V5, and bit 6
  over bits 6, 4, 2, 0. The accumulated bytes are every payload position, V5 included, and V3 when
  it carries data. The stuff byte of a positive justification, V1, V2, V4 and a V3 without data are
  excluded. At V5 the accumulator is compared with V5[7:6] and then restarts from V5's own parity.
  0 to 2 errors per V5 count into the BIP counter.
- The first V5 after a restart is not checked for BIP-2, because the accumulator does not yet cover a
  whole multiframe. Its REI, RDI and label are taken. ``poh[31]`` marks the accumulator valid. It is set at each V5 and cleared by an epoch
  change or an accepted pointer, so checking starts at the second V5.
- REI (V5 bit 5) counts into the REI counter. RFI (bit 4) is ignored.
- RDI (bit 0) raises the RDI alarm after 5 consecutive V5 bytes with RDI = 1 and clears it after 5
  with RDI = 0.
- The signal label (bits 3 to 1) raises the label mismatch alarm after 5 consecutive V5 bytes with
  the same label different from ``LABEL``, and clears it after 5 consecutive equal to ``LABEL``.

Counter drain
~~~~~~~~~~~~~

Counts go first into free-running 2-bit pending counts in ``poh``, written only by the receive
pipeline. The drain reads them and adds ``(pending - low bits of the counter) mod 4`` to each 8-bit
counter in ``cnt``. It never clears a pending count, so no memory word has two writers. The sum is
exact while fewer than four events of one kind arrive between two visits of the drain.

- The drain reads ``poh`` in a cycle without a receive byte, and never when port B writes that
  address in the same cycle. The counts are captured 2 cycles later.
- It reads ``cnt`` at the next phase 0 of the ``cnt`` sequence and writes it 4 cycles after that read.
- It visits one tributary every 3 cycles when idle and every 3.25 cycles under full traffic. A sweep
  of the 336 tributaries takes 336 x 3.25 x 8.573 ns = 9.4 us, about 50 visits a multiframe against
  at most two events of a kind.
- The SPI counter slot is served whatever the state of ``run``. The register port's use of it is
  specified in the interface specification, section Counter read latency.


Elastic store and transmit pointers
-----------------------------------

Write side
~~~~~~~~~~

Each tributary owns a 32-byte ring spread over the eight banks, bytes 4b to 4b+3 in bank b. The write
side keeps the write offset and up to three bytes of the current word in ``wctx`` and writes the
bank word when its fourth byte arrives. The committed write offset is the offset of the last written
word's end. ``wctx`` is read in R2, its data is held to R5, and ``wctx`` and the bank are written in
R6.

Start path
~~~~~~~~~~

A restart brings the read side back to a known distance behind the write side. It is triggered by the
restart events of the pointer interpreter (section Restart events) and by ``vc_ais``,
which also sets the restart and offer flags, so every recovery from AIS or LOP restarts the ring.

1. At the restart the write side sets its restart flag in ``wctx``.
2. At the next VC start (V5, or J1 for a TU-3) it writes that byte at offset 0 and sets its start
   offer flag.
3. When the committed offset first reaches 16, the write side offers the address to a start queue,
   and offers again at each following byte while the queue is full. The offer flag clears and the
   start sequence bit ``wctx[31]`` flips when a queue takes the address.
4. The queues are emptied one address per transmit slot by a masked write of the start request into
   ``rctx`` in slot cycle 2. The TU-3 queue (12 pending flags, one per group, lowest group first) is
   always served before the 8-entry queue for TU-12 and TU-11. A start is pending while
   ``rctx[23]`` differs from ``rctx[22]``.
5. At the tributary's next transmit byte the read side starts at offset 0 with ring index 0, so that
   byte goes out as V5 or J1. The first complete V1/V2 pair after the start carries the pointer with
   NDF enabled, and later ones with normal NDF.

A TU-3 writes 16 bytes in about 2.5 us and wraps its ring in 5.2 us, so it starts near half fill.

From the restart until the start the tributary is sent as TU-AIS. While ``wctx`` shows a restart or
an offer pending, the scanner reports the tributary as AIS in ``rctx``, so the read side leaves the
old ring within one sweep of the restart. A TU-3 ring can be offered again before one sweep, so a
TU-3 restart also steps its group's break epoch, which stops the read side at once.

The break epoch is a 2-bit count per TUG-2 (all seven of a group for a TU-3) of the rising edges of
the group's hunt bit, of its TU-3 restarts and of the ends of the TUG-2's mode hold. A mode change
reaches the transmit frame at once and the receive side only at the VC's next J1, so each side's
type is followed from its own bytes, the transmit requests and the decode (R2), a TU-3 per group and
TU-11 per TUG-2. A TUG-2 is held while its group hunts and while the two types differ. A started
tributary goes idle and is sent as TU-AIS when its stored break epoch differs or its TUG-2 is held. A
start request carries the break epoch at the decode of the byte that completed its 16 bytes, and it
is dropped if that epoch is stale or the TUG-2 is held. When a hold ends, a restart becomes due for
every tributary of the TUG-2 (section Hunt), because the hold has idled them, whether the receive side
took the new type or the register was changed back before the J1.

An ``AU3`` change raises the hunt within two cycles of the write, before the transmit frame's first
request under the new mapping reaches the read side.

The hold is needed because an address outside the mapping is never read. Its stored epoch can come
round to the TUG-2's again after a multiple of four steps, and only the hold keeps its old ring from
going out when the address returns. Within the mapping the read side visits every tributary at least
once a row, and four steps without a visit come only across a hunt or a hold (``RUN`` = 0 is a hunt),
whose level idles the tributary at its first visit. The transmit epoch is covered the same way.

Justification scanner
~~~~~~~~~~~~~~~~~~~~~

The scanner visits the 336 tributary addresses in turn, one per transmit slot when the receive
pipeline leaves it room. It reads the committed write offset from ``wctx`` and the state from ``ptr``
in port-A cycles without a receive byte, and the read offset from ``rctx`` in port-A cycle 2 of the
transmit slot.

- It visits one tributary every one or two transmit slots, as the receive pipeline leaves port A
  free, so a sweep takes 8.6 us, and up to twice that under full receive traffic.
- The fill is ``committed words x 4 - read offset``, with a target of 16. The read side never passes
  the committed offset, so the value modulo 32 is exact.
- Fill >= 20 requests a negative justification for the next multiframe (one extra data byte in V3),
  fill 9 to 12 a positive one (stuff at position 35, 26 or 0).
- Fill <= 8 reports the ring as low (request 11) once no payload byte has arrived for 1024 cycles
  (8.8 us). A low ring stops a TU-12 or TU-11 (section Read side) and counts as a positive request for
  a TU-3. It is not reported while a start is pending in ``rctx``, because the read offset then still
  belongs to the old ring. A burst of receive justifications, which the transmit side follows at one
  per four pointer frames, therefore never stops a tributary.
- The read side takes a request at V1. After an NDF or a justification, at least three pointer frames
  pass without a justification (ITU-T G.707, section 8, pointer generation). The pointer frame is the
  125 us frame for a TU-3 and the 500 us multiframe for a TU-12 or TU-11. The read side counts the
  pointer frames since the last NDF or justification in ``rctx[31:30]``, up to three, so the next
  justification comes in the fourth pointer frame at the earliest.
- A TU-3 also justifies only in frames of multiframe phase 0.
- The scanner copies the AIS and LOP state from ``ptr`` into ``rctx`` and sets the same bit while
  ``wctx`` shows a restart or offer pending, so the read side sends TU-AIS within one sweep of the
  change.
- It writes its result in slot cycle 2 when no start queue writes there, and waits for the next free
  slot cycle 2 otherwise.

Read side
~~~~~~~~~

For every tributary byte of the transmit frame the read side reads ``rctx`` and, for a data byte, one
bank. It returns the byte six cycles after the request (T6, section Pipelines).

- V1 and V2: the generated pointer, with the I bits inverted for a positive justification and the D
  bits for a negative one.
- V3: 0x00, or a ring byte in a negative justification.
- V4: 0x00.
- Position 35 (TU-11: 26, TU-3: 0): stuff 0x00 in a positive justification.
- Any other byte: the ring byte at the read offset, and the offset advances modulo 32.
- TU-AIS: 0xFF for every byte of the TU, V1 to V4 included.

The transmit pointer is not stored. At V1 and V2 it is computed as ``txr_pos - index`` modulo the
range, where index is the ring index of the next byte in the VC frame (0 at V5 or J1). Justifications
and starts keep the two consistent.

The read side never reads a word that the write side has not committed. When the ring runs empty
(the receive line stops, or ``rx_clk`` pauses), the tributary goes to realign and is sent as TU-AIS.

- A TU-3 ring wraps in 5.2 us, faster than a scanner sweep of 8.6 us, so the read side follows the
  next word to be written of each group's TU-3 itself, from the bank writes. It stops when its read
  offset reaches that word.
- A TU-12 reads 2.5 bytes in a sweep and a TU-11 1.9 bytes, so a TU-12 or TU-11 stops on the scanner's
  low report (fill <= 8) with more than two sweeps of committed bytes left. A low report written
  before the last start is ignored.
- As a second guard, a bank read that meets the write of the same word is suppressed and the byte is
  sent as 0xFF.

A transmit realign (section Transmit frame sync) is handled by the read side alone. A tributary whose
stored transmit epoch differs from the current one sends TU-AIS but keeps reading its ring while the
fill is 13 or more. At its next ring byte with index 0 (the next V5 or J1) it restarts, and the next
V1/V2 pair carries NDF. The write side takes no part. A ring that has run empty restarts the same way
once the write side has brought the fill back to 13.


Transmit framing and overhead
-----------------------------

The transmit frame counters run free at 4,860 words (14,580 clk cycles), row after row, with the same
byte numbering as the receive bus. The AU pointers are fixed at 522, so J1 of every VC-4 and STS-1 is
row 0, m = 9, and the VC frame equals the transmit frame.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bytes
     - Value sent
   * - transport overhead (m < 9)
     - 0x00, ``pl`` = 0, ``c1j1`` = 1 on the first byte of the frame
   * - J1
     - 0x00, ``pl`` = 1, ``c1j1`` = 1
   * - B3
     - BIP-8 over all bytes of the previous transmitted VC frame of that VC-4 or STS-1
   * - C2
     - 0x02
   * - G1, F2, F3, K3, N1
     - 0x00
   * - H4
     - ``{6'b0, phase of the next frame}``, the phase counting 00, 01, 10, 11 a frame
   * - fixed stuff
     - 0x00
   * - NPI of a TUG-3 with TUG-2
     - H1 = 0x93, H2 = 0xE0, the rest 0x00
   * - H1, H2, H3 of a TU-3
     - the generated TU-3 pointer, H3 as negative opportunity
   * - TU bytes
     - from the read side

``tx_pl`` is 1 for every byte with m >= 9. While ``run`` is 0 every tributary is sent as TU-AIS and
the rings stand still.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Memory
     - Macro
     - Contents
   * - bank0 to bank7
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - elastic store, bank b word t holds bytes 4b to 4b+3 of tributary t's ring, byte 4b in [31:24]
   * - wctx
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - write-side context
   * - rctx
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - read-side context, start requests and scanner results
   * - ptr
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - pointer state
   * - poh
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - path-overhead state and pending counts
   * - cnt
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - error counters

Word formats
~~~~~~~~~~~~

Every field has exactly one writer. ``tpp_ptrint`` writes ``ptr`` with a full mask on every receive
byte in R5, and ``poh`` with a full mask at V2, at V5 or J1 and at a restart. The other
memories are written field by field with the bit mask.

``ptr`` (written by ``tpp_ptrint``):

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[9:0]      active pointer
[11:10]    state (00 LOP, 01 NORM, 10 AIS)
[14:12]    invalid or NDF run count, 0 to 7
[16:15]    new-pointer count
[18:17]    AIS count
[19]       TU-3 justification guard
[27:20]    stored V1 (H1)
[29:28]    justification in this multiframe or frame (00 none, 01 inc, 10 dec), or 11 after an
           accepted TU-3 pointer until H3
[31:30]    BIP-2 accumulator over the VC bytes since the last V5
=========  ===========================================================================

A locked preload is state 01 with the pointer value and every other field 0. Outside a run in
progress the values of [14:12], [16:15] and [18:17] are free, and a preload writes them 0.

``poh`` (written by ``tpp_ptrint``):

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[9:0]      candidate pointer
[12:10]    RDI persistency count
[13]       RDI state
[16:14]    label persistency count
[17]       label mismatch state
[20:18]    last label
[22:21]    pending BIP errors (free-running)
[24:23]    pending REI
[26:25]    pending increments
[28:27]    pending decrements
[30:29]    unused, written 0
[31]       BIP-2 accumulator valid
=========  ===========================================================================

``wctx`` (written by the write side of ``tpp_estore``):

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[4:0]      write offset of the next byte
[28:5]     bytes 0 to 2 of the current word, the byte at offset 4w in [28:21]
[29]       restart pending, set at a restart and cleared at the next VC start
[30]       start offer pending, cleared when a start queue takes the address
[31]       start sequence, flips when a start queue takes the address
=========  ===========================================================================

``rctx`` (three writers, each with its own fields):

=========  ===================  ===========================================================
Bits       Writer               Field
=========  ===================  ===========================================================
[4:0]      read side            read offset
[14:5]     read side            index of the next ring byte in the VC frame (0 = V5 or J1)
[17:15]    read side            mode: 0 idle, 1 realign, 2 new, 3 NDF, 4 normal, 5 inc, 6 dec
[19:18]    read side            transmit epoch at the start
[21:20]    read side            break epoch at the start
[22]       read side            start acknowledge
[23]       start queue          start request sequence
[25:24]    start queue          break epoch of the request
[27:26]    scanner              justification request (01 positive, 10 negative, 11 low)
[28]       scanner              AIS or LOP
[29]       scanner              start generation that the AIS bit belongs to
[31:30]    read side            pointer frames since the last NDF or justification, up to 3
=========  ===================  ===========================================================

``cnt`` (written by the drain): [7:0] BIP-2 errors, [15:8] REI, [23:16] increments, [31:24]
decrements, each an 8-bit counter that wraps.

Port schedule
~~~~~~~~~~~~~

A receive word with a payload byte in either lane takes a 3-cycle slot, lane 0 in cycle 0 and lane 1
in cycle 1. A word with no payload byte takes one cycle and no memory access. The transmit side
always uses 3-cycle slots.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Memory
     - Port A
     - Port B
   * - ptr
     - 2 receive reads, 1 scanner read
     - 2 receive writes, 1 free
   * - poh
     - 2 receive reads, 1 drain read
     - 2 receive writes, 1 free
   * - wctx
     - 2 receive reads, 1 scanner read
     - 2 receive writes, 1 free
   * - rctx
     - 2 transmit reads, 1 scanner read
     - 2 transmit writes (slot cycles 0 and 1), 1 start-queue or scanner masked write (cycle 2)
   * - bank0 to bank7
     - receive writes, one per 4 bytes of a tributary
     - transmit reads, one per byte
   * - cnt
     - free-running 3-cycle sequence: drain read, drain write, SPI read
     -

The scanner and the drain take only the port-A cycles that the receive pipeline leaves free, so
they run at full rate on overhead words and while the line is down. A tributary recurs no sooner
than 12 bytes (a TU-3, 18 cycles), and a read-modify-write closes in 3 cycles, so no bypass is needed.

Collision rule
~~~~~~~~~~~~~~

The macros have no collision handling. No agent reads or writes a word in a cycle in which the other
port writes the same word. The agents that share a memory guard it as follows:

- The scanner skips a cycle in which ``wctx`` port B (R6) or ``ptr`` port B (R5) writes its address.
- The scanner skips its ``rctx`` read when a start queue writes the same address in that cycle.
- The drain never reads the ``poh`` word that port B writes in the same cycle.
- A bank read of the word being written is suppressed (section Read side).

An assertion in the two-port wrapper checks the rule in simulation.

DOUT registering
~~~~~~~~~~~~~~~~

Every wrapper registers DOUT before any logic, so a read driven in cycle c is valid at the wrapper
output during c+2. A write driven in cycle c is done at the end of c. ``A_DLY`` and ``B_DLY`` are tied
to 1. With ``run`` = 0 the raw access path of the register port owns the functional ports, and with
``bist_en`` = 1 the BIST controller owns every port.


Pipelines
---------

Receive
~~~~~~~

=======  ==============================================================================
Stage    Work
=======  ==============================================================================
R0       FIFO pop
R1       position counters and index decode (mode lookup, tu select) into registers
R2       ``dec_valid``, ``dec_addr``, ``dec_kind``, ``dec_tu_type`` and ``dec_data`` from
         registers, ``dec_pos`` (one adder) combinational, address to ``ptr``, ``poh`` and ``wctx``
R3       memory access, restart-due and type-change flags looked up
R4       DOUT valid, pointer interpreter and V5 checks
R5       registered results, ``ptr`` and ``poh`` write-back, alarm events, write side computes
R6       ``wctx`` write-back and bank write
=======  ==============================================================================

From the receive capture edge to ``dec_valid`` the latency is about 51 to 77 ns, depending on the
phase of the two clocks (68.7 ns in simulation).

Throughput. At +100 ppm a row of 540 words arrives in 540 x 25.717 / 8.573 = 1,619.8 clk cycles. Its
522 payload words and 18 overhead words take 522 x 3 + 18 = 1,584 cycles. A negative AU
justification adds up to six payload words in row 3, 528 x 3 + 12 = 1,596 cycles, still within. The
8-word FIFO therefore never fills. In simulation its occupancy peaked at 2 words, at +100 ppm and at
+156 ppm.

Hunt
~~~~

While a VC hunts, its bytes get no byte type and its tributaries' state is left untouched. The hunt
is kept per VC, which is the AU's counter set in AU-4 mode and the group in AU-3 mode. The ``hunt``
bits in ``STATUS`` show it per group.

Global breaks put every VC into the hunt:

- ``run``, ``init_done`` or ``rx_ready`` low (``RUN`` = 0, the initialization sweep, a receive reset
  and its flush),
- a FIFO overflow,
- a parity burst, which is the fourth bad word within 16 consecutive popped words (a sliding
  window),
- a C1/J0 misplaced or missing while locked. C1/J0 is looked for in lane 0 only.

After a global break every VC waits for J1, and a J1 is taken only after a new C1/J0. A misplaced
C1/J0 that causes the break counts as that new C1/J0.

A VC alone enters the hunt on these events:

- A J1 where none is expected realigns the VC's counters at once and puts the VC into the hunt.
- An expected J1 that does not arrive puts the VC into the hunt to wait for a new J1.
- Two consecutive VC frames whose H4 both break the multiframe sequence put the VC into the hunt. A
  single bad H4 is ignored and the phase keeps counting.
- A change of ``AU3[au]`` puts that AU's groups into the hunt at once, and they wait for the next
  C1/J0 without a global break.
- ``TU3`` and ``TU11`` are copied per group at every accepted J1 of the VC, and in every cycle while
  the VC waits for J1. If the copy at a J1 changes the VC's structure, the VC hunts from that J1, and
  an H4 acquisition under way starts again. It stays aligned and leaves by the rule below.

A word with a parity error is still used for its data but is not trusted for its C1/J0, J1 or H4 marks.
The counters carry on as if those marks were where expected.

Leaving the hunt:

- A VC that carries only TU-3s leaves at its J1 (after a J1 jump, at the next J1 that is where
  expected). Its TU-3s resume at H1.
- A VC that carries TU-12 or TU-11 needs an H4 in one frame and a consistent H4 in the next. It then
  leaves at the J1 of the next frame whose multiframe phase is 0, so its tributaries resume at V1.
  During this acquisition any break in the H4 sequence restarts the check.
- On leaving, a restart becomes due for every tributary of the VC's group or groups. The pointer
  interpreter keeps one flag per address, which the tributary's next byte clears, and that byte
  raises the restart, so the tributary starts again at its next V5 or J1 through the start path. Any
  number of hunts without a byte of the address leaves one restart due.
- The flags are cleared while the initialization sweep runs. A pointer preload after BIST therefore
  restarts at the first hunt exit.
- From the start of the hunt until that start, the tributaries of the VC are sent as TU-AIS
  (section Start path). The elastic store holds the group for the whole hunt, so no start request
  is taken before the hunt ends.

``rx_break`` is a 1-cycle pulse in the first cycle in which ``hunt`` shows newly set bits. The
elastic store does not use it and works from the edges of ``hunt``.

Transmit
~~~~~~~~

=======  ==============================================================================
Stage    Work
=======  ==============================================================================
T0       request from ``tpp_txasm``, ``rctx`` read address
T1       ``rctx`` access
T2       ``rctx`` data, read-side decision
T3       ``rctx`` write-back (slot cycle 0 or 1), bank read address
T4       bank access
T5       bank data, eight-bank read multiplexer and byte select
T6       ``txb_data``, byte assembly (overhead, H4, B3, stuff) and parity
=======  ==============================================================================

The frame counters run ahead of the bus by the pipeline latency. Two bytes are packed into the word
register, and the output register loads it on the falling edge of ``tx_clk``.


Clocks
------

- ``clk`` (116.64 MHz, 8.573 ns) enters on the south pad and clocks everything except the receive
  capture. Its tree has under 3.5 ns insertion from the pad and under 0.6 ns skew at the slow corner.
- ``rx_clk`` (38.88 MHz) clocks only the capture registers and the FIFO write side (scan chain 0).
  It is timed at 25.717 ns for a line running 100 ppm fast.
- ``tx_clk`` comes from a divide-by-3 register on ``clk``, is high for one ``clk`` cycle in three and
  is defined on ``u_core.u_txasm.u_txclk_gate`` after the register. The clock on the output port is
  ``tx_clk_forwarded``. The same net drives the ``tx_clk`` pad and the transmit output registers,
  which launch on its falling edge. The receiver's rising edge comes two ``clk`` cycles (17.15 ns)
  later, so static timing sees the relation without an exception.
- ``spi_sck``, ``spi_csn``, ``spi_mosi`` and ``tx_fs`` pass through two-flop synchronizers into
  ``clk``. SPI is sampled, never used as a clock.
- The clock trunks from each pad to the leaf-buffer level are routed on a non-default rule of double
  width and double spacing. At 0.4 um on Metal2 to Metal5 the DC limit is 0.8 mA, and 60% of it,
  0.48 mA, allows 0.48 mA / (1.32 V x 116.64 MHz) = 3.1 pF on every ``clk`` trunk net (9.4 pF at
  38.88 MHz). With a fanout of at most 8 a trunk net stays well below.
- The trunk is routed on Metal3 to Metal5, with via stacks down to the buffers' Metal1 pins. The
  detailed router tapers a rule's wire to the minimum width of 0.2 um next to a pin (its auto-taper,
  which this OpenROAD cannot switch off for a net), so the Metal2 piece between a pin's via and the via
  up to Metal3 comes out narrow. It also draws its minimum-area patches at that width.
- Before the tree is built, every inverter on the clock network is made an ``sg13g2_inv_4``: the
  transmit side's falling-edge registers get their inverted clock from it, and an ``sg13g2_inv_1`` has
  its output pin 0.23 um beside its input, so the trunk's access to the input could not keep 0.42 um
  from the output's landing. The ``inv_4``'s input is a 1.52 um bar with output landings on both sides.
- Before global routing (``flow/route.tcl``), each trunk cell whose trunk pins come within 0.72 um (the
  rule's spacing and a widened landing) of a via stack of the power grid, over the cell's height, is
  moved along its row by the fewest sites that clear it. The trunk cells are then locked and get a site
  of padding on either side while the other cells are legalized around them. A clock pad's ``p2c`` pin
  is 0.29 um wide on Metal2 inside the pad's obstruction, so Metal2 is obstructed outside the pad
  beside it during routing and the router reaches the pin on Metal3.
- At the start of the ECO (``flow/trunk_clear.tcl``) we therefore widen the trunk and move its
  neighbours. Every cell on the trunk gets a site of padding on either side and the trunk's Metal2 a
  placement blockage, so that no other cell keeps a pin where its access would come within 0.42 um of
  the trunk. ``flow/trunk.tcl`` then rewrites each trunk net's wire so that its narrow pieces and
  patches carry the rule's 0.4 um, wherever the wider shape keeps 0.42 um from the metal that stays
  (supply, pins, other trunk nets, other nets' Via1 landings) and leaves no notch against its own net.
  A patch grown about its centre that comes too near another net is grown on its far side instead, and
  a patch that would leave a notch against its own net is grown over the gap, so that the two form
  one shape. The notch test judges only the metal that widening adds.
  The trunk is held as special wiring with a routing obstruction 0.21 um wide around each segment and
  patch, and every other net within 0.42 um of it is routed again. Every ECO round holds the trunk the
  same way, so the router never moves it. The shapes left narrow are listed in ``trunk_kept.txt``
  among the ECO's reports.
- The check of the trunk judges every wire segment and every patch at double width and spacing, a
  patch on its narrower side. It counts two kinds of shape without judging them: a via with its
  landings, whose size the via definition fixes, and a cell's own pin shapes from the library.
- Clock gates (``sg13g2_slgcp_1`` behind ``tpp_clock_gate``, test enable on ``scan_en``) sit on
  register groups with a common enable, such as alarm words, the mode table and idle pipeline stages.
- Leaf clusters hold at most 8 sinks within 60 um (the kit's fanout limit binds clocks too). The tree
  builder hangs a few sinks straight on upper-level buffers; a clock net that reaches more than
  200 um from its driver to a clock pin gets a ``sg13g2_buf_16`` at the centre of its loads, since a
  clock pin's slew is held to 150 ps at the typical corner (run r08 had 9 pins over, up to 0.27 ns).

Transmit frame sync
~~~~~~~~~~~~~~~~~~~

- After reset the transmit frame runs free from word 0 (section Ports in reset) until the first
  ``tx_fs`` rising edge. The synchronizer starts from 0, so a ``tx_fs`` that is already high at the
  first ``clk`` edge after the release counts as a rising edge. This first alignment finishes the
  word in progress and then loads word 6, so the first aligned frame goes out without words 0 to 5,
  its C1/J0 marker among them. It raises no ``TXFS_MOVED``. As at a realign, the multiframe phase
  steps at this load only if the cut frame's H4 has gone out.
- The free-running frame before the first alignment is cut short where word 6 is loaded. An edge
  that happens to come in word 5 of that frame is on time, and the load then continues the count.
  Any other first alignment steps the transmit epoch at the load, as a realign does, so tributaries
  that started in the free-running frame restart through their read side.
- The synchronized edge is expected while the frame counter (stage D0, ahead of the bus by the
  transmit pipeline) is in word 5 of the frame. An alignment can leave the edge on any of that word's
  three ``clk`` cycles, so an edge counts as on time from the last cycle of word 4 to the first cycle
  of word 6. A dither of one cycle either way from the aligned edge is thus allowed.
- An edge in any other word is a move. Three consecutive moves that each land within one word of the
  one before realign the frame. An on-time edge restarts the count, so a one-cycle dither never
  realigns.
- A realign takes effect one frame after the confirming edge. When the old count reaches the word
  before the new word 0, the counters load word 0, so the edge's word becomes word 5 and the new
  frame goes out whole with its C1/J0 and overhead. Only the last old frame is cut short or
  lengthened. The load never changes the slot phase, so every ``tx_clk`` period stays exactly three
  ``clk`` cycles. The multiframe phase steps at the load only if that frame's H4 has already gone
  out, which we take as the counter having reached word 2718 (row 5, m = 9), the first H4 word. A
  cut among the H4 words 2718 to 2723 therefore steps the phase for every VC, and a VC whose H4 was
  not sent sees one skip in its H4 sequence while its tributaries restart.
- Each H4 byte carries the phase that the counter had when the byte was mapped, so a phase step
  while H4 bytes are in the pipeline does not change them.
- The confirming edge raises ``TXFS_MOVED``, and the 2-bit transmit epoch increments at the load.
  Each tributary restarts through its read side (section Read side). Realigns are at least three
  frames apart, so the epoch cannot wrap between two V5 bytes.


Resets and initialization
-------------------------

``rst_n``
~~~~~~~~~

``rst_n`` resets both clock domains. It is asserted asynchronously and released through one
``tpp_reset_sync`` per domain. Its output rises at the second rising edge of the domain's clock after
the pin, so the domain's registers first change state at the third edge, 2 to 3 cycles after the pin
rises. With ``test_mode`` = 1 (shift and capture) the synchronizers are bypassed.

Minimum length. Both clocks must run while ``rst_n`` is low, so that each reset synchronizer, each
clock-gate latch (which has no reset) and the first register after each synchronizer are clocked in
the reset state. That takes 3 ``rx_clk`` cycles (77 ns) and 3 ``clk`` cycles (26 ns), 103 ns in
total. We specify 200 ns, about twice that, to leave room for the reset pad and tree.

After the release of the ``clk`` domain the core runs the initialization sweep. For 512 cycles
(4.4 us) it writes the zero word to every address of ``ptr``, ``poh``, ``wctx``, ``rctx`` and ``cnt``,
each through its owner's write port. The banks are not swept, because the read side never reads a
ring before its start. ``INIT_DONE`` is set when the sweep ends. The sweep runs again when BIST mode
is left (section BIST).

``RX_RESET``
~~~~~~~~~~~~

``RX_RESET`` (``CTRL`` bit 1) resets the ``rx_clk`` domain alone for as long as it is 1. The receive
reset synchronizer ``u_rx_reset_sync`` is fed with ``rst_n & ~(RX_RESET & ~test_mode)``, so
``RX_RESET`` has no effect in shift or capture mode.

- The capture registers and the FIFO write side are held in reset. ``tpp_rxif`` holds its read
  pointer at 0 while ``rx_ready`` is low.
- ``RX_RESET`` clears ``rx_ready`` and the flush handshake in the ``clk`` domain at once.
- After the release the receive side sets a flag ``rx_up`` once its synchronized read pointer reads
  zero. The flag crosses to ``clk`` through ``tpp_sync``. The ``clk`` side sets ``rx_ready`` after it
  has seen ``rx_up`` low together with the write pointer at zero in one cycle, and then ``rx_up``
  high. In simulation ``rx_ready`` returned 8 to 13 ``clk`` cycles after ``RX_RESET`` fell.
- Position decode hunts until ``rx_ready`` is set (a global break, section Hunt).
- Registers, alarms, counters and per-tributary state are not changed by the reset itself.
- If ``rx_clk`` stops during ``RX_RESET``, ``rx_ready`` stays low until the domain has been released
  by a running ``rx_clk``.

Minimum length. The reset must last 3 ``rx_clk`` cycles (77 ns), so that the synchronizer and the
capture registers are clocked in reset. The flush handshake runs after the release and needs no
length of its own. In simulation it completed after 1-cycle resets as well. An ``RX_RESET`` made
over SPI lasts at least one 48-bit frame, 4.8 us at 10 MHz.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset or in its initialization sweep.

- Receive bus: no word is written into the FIFO while the ``rx_clk`` domain is in reset, and the FIFO
  delivers no word until ``rx_ready`` is set. Position decode pops and drops words before
  ``INIT_DONE`` and while ``RUN`` is 0.
- SPI: a frame whose ``spi_csn`` fell before ``rst_n`` rose is ignored until its end, because a frame
  starts only on a falling edge of ``spi_csn`` seen after ``spi_csn`` was high after reset. A frame
  whose ``spi_csn`` falls within 4 ``clk`` cycles after ``rst_n`` rises may be taken or ignored, and a
  later one is taken. During the sweep register accesses are taken, and memory and counter accesses are refused.
- ``tx_fs``: ignored while the ``clk`` domain is in reset.
- Transmit bus: while the ``clk`` domain is in reset it holds the reset word, zero data and markers
  with ``tx_par`` = 1 (odd parity), and ``tx_clk`` is low. After the release the reset word stays
  until the transmit pipeline has filled, and the bus then carries the free-running frame from its
  word 0.

The transmit bus after reset is given below in rising edges of ``clk``, numbered from the rise of
``rst_n`` with the first edge after it as edge 1. The figures hold for every ``clk`` phase and every
position of ``tx_fs`` at the release, and with ``RX_RESET`` set or not. A rise of ``rst_n`` in the
setup and hold window of a ``clk`` edge may be taken at that edge or the next, which moves every edge
by one.

=======  =================================================================================
Edge     Transmit bus
=======  =================================================================================
1 to 14  Reset word, ``tx_clk`` low. The ``clk`` domain leaves reset at edge 2, and the frame
         counters leave word 0 at edge 3.
15       First rise of ``tx_clk``, still with the reset word.
16       ``tx_clk`` falls and launches word 0 of the free-running frame, with the C1/J0 marker
         on lane 0 (``tx_c1j1`` = 10), ``tx_par`` = 0 and all other bits 0.
=======  =================================================================================

From edge 16 a word is launched every three cycles. The wait is the latency of the transmit
pipeline, so no word of the frame is lost to it. The first frame after reset thus starts
with its C1/J0 marker and runs free until the first alignment to ``tx_fs``, which cuts it short
(section Transmit frame sync). That frame is not sent in full, unless the first ``tx_fs`` edge
happens to come in its word 5.


Modes and test structures
-------------------------

=======  =====================================  ==============================================
Mode     Setting                                Use
=======  =====================================  ==============================================
func     ``test_mode`` = 0, ``scan_en`` = 0     normal operation, ``BIST_EN`` = 0
shift    ``test_mode`` = 1, ``scan_en`` = 1     scan shift at 20 MHz on ``clk`` and ``rx_clk``
capture  ``test_mode`` = 1, ``scan_en`` = 0     scan capture by pulses of ``clk`` or ``rx_clk``
bist     ``test_mode`` = 0, ``BIST_EN`` = 1     at-speed March C- on every macro port
=======  =====================================  ==============================================

Scan
~~~~

Scan is inserted by the flow after synthesis. The RTL declares no scan ports.

- Eight chains. ``rx_data[7:0]`` are the scan inputs and ``tx_data[7:0]`` the scan outputs, both on
  their functional pads. The flow adds an AND gate with ``test_mode`` on each scan input and the
  scan-out multiplexers and buffers on ``tx_data[7:0]``.
- Chain 0 holds the 209 ``rx_clk`` flops and is shifted by ``rx_clk``. Chains 1 to 7 hold 837 or 838
  ``clk`` flops each (run s03).
- The 21 flops on the divided clock (the falling-edge transmit output registers and others) stay
  out of the chains.
- ``test_mode`` selects the pad functions and bypasses the reset synchronizers. ``scan_en`` drives the
  scan enable of every flop and the test enable of every clock gate.
- In capture, as in shift, the receive reset follows ``rst_n`` alone. ``tpp_core`` gates
  ``RX_RESET`` with ``~test_mode``, so a 1 captured into ``RX_RESET`` has no effect on the
  ``rx_clk`` domain.
- The scan shift simulation pulses ``clk`` and ``rx_clk`` in separate runs.
- The tester drives the scan inputs with no hold time after the clock edge at the pads, while the
  clock tree delays the edge at the first flop of each chain by about 3 ns at the slow corner. The
  flow's shift-mode hold sessions put one to four delay cells between each scan input's gate and its
  chain (a scratch session on the r08 tree).

BIST
~~~~

Setting ``BIST_EN`` hands every macro port to ``tpp_mbist``. ``BIST_START`` then runs March C- (up w0,
up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on every macro in parallel, at speed, in four
passes: the solid backgrounds (patterns 00 and 01) on port A, then on port B, then the checkerboard
(patterns 10 and 11) on port A, then on port B. That is 20,480 commands, 20,480 x 8.573 ns = 176 us.

- The controller broadcasts one command (operation, port, address, pattern), and each wrapper
  generates its data and compares its own registered DOUT, so a pin channel carries a few BIST nets.
- ``bist_clear`` comes one cycle before the first command and clears the wrappers' fail bits.
- ``BIST_DONE`` and one fail bit per macro report the result. ``GLOBAL_ALARM.BIST_FAIL`` is set when
  ``bist_done`` rises with any fail bit set.
- The register port keeps the datapath idle around every change of ``bist_en`` (the interface
  specification, section Requests that meet).
- Two cycles after ``bist_en`` falls the core runs the 512-cycle initialization sweep again (section
  ``rst_n``), and ``INIT_DONE`` reads 0 until it ends. ``wctx``, ``rctx``, ``ptr``, ``poh`` and
  ``cnt`` then read 0, so pointers loaded over SPI before BIST must be loaded again. The eight store
  banks keep the checkerboard of the last pass, which needs no clearing because the read side never
  reads a ring before its start.

Our BIST netlist simulation covers one complete run, about 180 us.


Floorplan
---------

Core and die
~~~~~~~~~~~~

Utilization is the area of the synthesized standard cells and the thirteen SRAMs over the core area
outside the sensor keep-out, measured at the floorplan. It starts at 53%.

The plan sized the core from kit areas before synthesis:

- Cells: 5,600 scan flops with reset at 63.5 um2 (``sg13g2_sdfrbpq_1``) are 0.36 mm2, and about
  25,400 other cells at about 10 um2 are 0.25 mm2, 0.61 mm2 in all.
- SRAMs: 12 x 150,650 um2 + 79,720 um2 = 1.89 mm2.
- Core outside the keep-out: (0.61 + 1.89) / 0.53 = 4.71 mm2. With the keep-out (one sixteenth) the
  core is 4.71 x 16 / 15 = 5.03 mm2, a square of 2.242 mm.

The floorplan stage computes the core in the same way from the synthesized cell area and rounds it to
whole rows of 3.78 um. With the synthesis of the trial placement (run r02) it gave a core of
2,162.4 um square at 52.9% utilization, smaller than the estimate because the design has fewer cells
than planned (section Size). The frozen RTL gives 2,184.96 um at 52.9% (run s03). The figures
below were worked out for the 2,162.4 um core; the die stays at 2,950 um, set by the east pad row.

The die is the larger of two sizes:

- the core with 40 um of core ring, 180 um of pad cells, 70 um of bond pads and 70 um of seal ring
  offset on each side, 2,162.4 + 2 x 360 = 2,882 um,
- the fullest pad row with the pad cells, bond pads and seal ring offset at its two ends. The east
  row has 28 pads of 80 um and seven 10 um gaps beside its six supply pads, 2,240 + 70 = 2,310 um,
  which gives 2,310 + 2 x (180 + 70 + 70) = 2,950 um.

The east pad row sets the die at 2,950 um. Each supply pad is kept 10 um from its neighbours, because
the kit's supply pads break a latch-up spacing rule where they abut.

Pad rows
~~~~~~~~

================  ===========================================================================
Side              Pads
================  ===========================================================================
west (26)         ``rx_clk``, ``rx_data[15:0]``, ``rx_par``, ``rx_pl[1:0]``, ``rx_c1j1[1:0]``,
                  1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
east (28)         ``tx_clk``, ``tx_data[15:0]``, ``tx_par``, ``tx_pl[1:0]``, ``tx_c1j1[1:0]``,
                  1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS, the supplies at the north end next to the sensor
south (20)        ``clk``, ``rst_n``, ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``spi_miso``,
                  ``irq_n``, ``test_mode``, ``scan_en``, ``tx_fs``, 2 VDD, 2 VSS, 3 IOVDD, 3 IOVSS
north (12)        2 VDD, 2 VSS, 4 IOVDD, 4 IOVSS
================  ===========================================================================

``rx_clk`` sits at the middle of the west row and ``clk`` at the middle of the south row.

Macro stacks
~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and have all 376 signal pins on one long edge. The two-port macro is
685.49 x 219.77 um and the single-port macro 416.64 x 191.34 um. They are stacked along the west and
east core edges as face-to-face pairs that share a 100 um pin channel. The lower macro of a pair is
placed MX and the upper one R0, so both pin edges face the channel. A single macro is placed R0 with
a channel of its own below it. Pairs stand back to back.

- West stack, receive side, from the south: bank0 and bank1, ptr and poh, wctx and cnt, bank2 and
  bank3. It needs 3 x (2 x 219.77 + 100) + (219.77 + 191.34 + 100) = 2,129.7 um of the 2,162.4 um
  core height, and the floorplan spreads the remainder between the pairs. The ``ptr``, ``poh`` and
  ``wctx`` channels are in the middle of the stack, nearest the receive pipeline.
- East stack, transmit side, from the south: rctx with its channel below it, bank4 and bank5, bank6
  and bank7. It ends at 100 + 219.77 + 2 x 539.54 = 1,398.9 um, below the sensor box.
- Each stack is 685.5 um wide with a 10 um halo, so the centre column is
  2,162.4 - 2 x 695.5 = 771 um wide. It holds the logic. Receive logic sits west, transmit logic
  east, and the register port, BIST controller and clock root sit south near their pads. Vertical
  routing is free there.
- The middle of each pin channel takes only repair cells, so the DOUT registers sit beside the pins
  and the channel keeps room for its wires. DOUT registers hang on the macro's own leaf buffer.
- The receive bus crosses the west stack on Metal5 over the macros or through the channels.
- Global routing counts capacity in square cells of 7.2 um (15 Metal2 pitches) from the die origin.
  A cell cut by a macro edge keeps only the part outside the macro, and every pin on that edge falls
  into it. Each pin edge, the west stack's east edge and the east stack's west edge therefore cut
  their cells 0.6 um deep. The west stack's pairs move by up to half a cell from the even spread, and
  the stacks stand up to one cell off the core edge. Run r07 cut two pin edges 5 um deep and
  overflowed at their channel mouths; r08, aligned, routed with no overflow.

Sensor keep-out and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sensor box ``tpp_sensor`` is placed in the northeast corner of the core and obstructs Metal1 to
  Metal5. Its LEF is one quarter of the core side rounded up to the 3.36 um pin grid: 547.68 x
  547.68 um for the 2,181.12 um core of runs r07 and r08, so the box covers 547.68^2 / 2,181.12^2 =
  1/15.9 of the core, while utilization counts one sixteenth. ``views/generate_sensor_views.py``
  writes the LEF and the Liberty views for a given core side.
- Sensor pins lie on 3.36 um multiples: ``clk``, ``rst_n``, ``start``, ``select`` and ``busy`` on
  Metal3 at the west edge, ``result[11:0]`` on Metal2 at the south edge. VSS is a Metal5 band at
  y = 10 to 20 um and VDD 10 um below the top edge (y = 527.68 to 537.68 um in the 547.68 um box). Its
  Liberty timing is an estimate.
- The power straps cross the box on TopMetal1 and TopMetal2.
- Signals and clocks route on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only power.
- Macro orientation, pin sides, keep-outs and routing layers are set by a script that finds objects
  by query, and CI holds the placed design to them.


Power grid
----------

Peak estimate
~~~~~~~~~~~~~

The peak workload is one multiframe in which every TU-12 or TU-11 justifies, with random payload,
from locked state. Every receive and transmit slot then accesses its memories.

- SRAM energy from the typical Liberty view is 36.0 pJ a read and 42.3 pJ a write. Per 3-cycle slot
  (25.72 ns) ``ptr``, ``poh`` and ``wctx`` take 3 reads and 2 writes (192.6 pJ each), ``rctx`` 3 reads
  and 3 writes (234.9 pJ), the banks 2 reads and half a write (93.2 pJ) and ``cnt`` a read and a write
  (78.3 pJ). That is 984 pJ a slot, 38 mW.
- Logic and clock tree, about 31,000 cells at about 8 fJ a cell and cycle, are about 30 mW (the
  estimate before synthesis; sign-off measures the power of the routed layout).
- The peak is therefore about 70 mW, about 60 mA on VDD at 1.2 V, and 75 mA at 1.25 times. Sign-off
  measured 89.1 mW on the core supply at the workload (run s03), 74.3 mA, or 15.5 mA a pad at 1.25
  times when six pads share it evenly.
- Six VDD pads share it, 10 mA each. We allow 20% for uneven sharing, 12 mA a pad, 15 mA at 1.25
  times.
- The largest macro current in the workload is ``rctx``, 9.1 mW or 7.6 mA, 9.5 mA at 1.25 times.

The figures are estimates until the power analysis of the routed design with the workload's activity
replaces them.

DC limits
~~~~~~~~~

Every strap, via, ring segment and pad connection carries under 60% of its technology LEF DC limit at
1.25 times the peak. We read the cut-layer values as mA per um2 of cut area, which is the stricter
reading. The limit of a via array is then the number of its cuts times the area of one cut times the
LEF value, and a metal shape's limit is its width times the LEF value.

============  ================  =============  ==========================================================
Layer         LEF limit         60%            Capacity
============  ================  =============  ==========================================================
Via1 to Via3  0.4 mA/um2        0.24 mA/um2    0.121 mA for the 14 cuts of a rail's via stack
Metal5        2 mA/um           1.2 mA/um      6.0 mA for a 5 um SRAM strap
Via4          0.4 mA/um2        0.24 mA/um2    8.7 uA for a 0.19 um cut, 0.78 mA for 90 cuts over an SRAM pin
TopVia1       1.4 mA/um2        0.84 mA/um2    0.148 mA for a 0.42 um cut, 4.4 mA for 30 cuts over an SRAM
TopMetal1     15 mA/um          9 mA/um        54 mA for a 6 um strap, 45 mA for the 5 um ring
TopVia2       10 mA/um2         6 mA/um2       4.86 mA for a 0.9 um cut
TopMetal2     16 mA/um          9.6 mA/um      57.6 mA for a 6 um strap, 48 mA for the 5 um ring
============  ================  =============  ==========================================================

The electromigration check of the routed design reads the limits in the same way. It takes each via
array's cut area from the via definition that the layout uses and prints the reading with its table.

The via arrays over the SRAMs and the rails' via stacks carry the largest share of their limits. The
IR solver joins a macro's supply pins at its centre, so current that enters the Metal5 straps over a
macro at one TopMetal1 column could cross the macro on its pins and leave at another, and the Via4
arrays beside the outer columns would carry it as well as the macro's own current. The Metal5 straps
therefore meet TopMetal1 only at the four columns of each net nearest the macro's centre (section Grid).
A rail's via stack carries the current of the cells along the rail on either side of its TopMetal1
strap, up to half the 75.6 um pitch each way, so a dense cluster of busy cells loads the stacks beside
it. At 1.25 times the workload the worst SRAM Via4 array is under 60% and the worst TopVia1 array at
21.6%, while three VSS rail stacks beside the wctx address drivers carry 0.163 mA, 80.6% of their
limit (run s32). The rail stacks miss the 60% bar, and the item stays open.

Grid
~~~~

- Core ring: one VDD and one VSS ring, 5 um each, TopMetal1 on the east and west sides and TopMetal2
  on the north and south. One side may carry half the load between two pads, 75 / 2 = 37.5 mA,
  against 45 mA.
- Pad entries: every supply pad connects to the ring on TopMetal1 and TopMetal2.
- Core straps: TopMetal1 vertical and TopMetal2 horizontal, 6 um wide at 75.6 um pitch. Nearly all of
  the logic current is drawn in the centre column, so a strap there carries its pitch's share,
  75 x 75.6 / 771 = 7.4 mA, against 54 mA. The width is held at 6 um for the static drop, not for
  the current.
- Rows: Metal1 follow-pin rails of 0.44 um, tapped at every TopMetal1 strap by a via stack. The rails
  end at the core's edge and are not joined to the ring. Joined, a rail in a channel between two west
  macros ran in parallel with the straps, so it carried part of the ring's current from the nearest
  pad into the core. In run s05 one VDD rail end carried 62.4% of its DC limit at 1.25 times the
  workload. On the same routed database with the rail ends and their via stacks removed, the worst
  rail fell to 22.9% and the static drop rose from 0.943% to 0.984% (VDD) and from 0.734% to 0.757%
  (VSS). A further VDD strap at the west core edge moved the worst rail by 0.2 points and the VDD
  drop by 0.02 points, so it was not added. The rebuilt layout (run s08) gave 23.1% on the worst rail
  and drops of 0.984% and 0.755%.
- Over each SRAM the grid drops to Metal5 straps, 5 um wide, one per net every 50 um, that cross
  the macro's Metal4 supply pins. VDD only reaches the band next to the pin edge (47 um on the
  two-port macro, 38.8 um on the single-port one), so the first VDD strap lies wholly in that band.
  Each macro is allowed both ports active in every cycle at 47.6 pJ an access,
  1.25 x 2 x 47.6 pJ x 116.64 MHz / 1.2 V = 11.6 mA, more than the workload's 9.5 mA. Three or four
  VDD straps cross a macro and carry at least 3 x 6.0 = 18 mA.
- The Metal5 straps take 2 x 5 / 50 = 20% of the Metal5 area over a macro. The rest is left for the
  receive bus and the other signals that cross the stacks.
- The Metal5 straps connect to the TopMetal1 straps above them only at the four TopMetal1 columns of
  each net nearest the macro's centre, which keeps the core's current off the macro's pins (section DC
  limits). pdngen places TopVia1 at every crossing, and a step after it removes the others. The
  electromigration check of the routed design measures every via against its limit.

IR drop
~~~~~~~

The limit is 2% of 1.2 V per rail at 1.25 times peak. Drop scales with current, so the limit at the
workload's own power is 1.6% (19 mV). Our estimate at 1.25 times peak:

- TopMetal mesh: with 10 um straps at 100 um pitch (0.21 ohm per square vertically and 0.15
  horizontally) the drop is about 1 mV for the distributed load and about 2 mV spreading from each
  pad entry. The mesh resistance scales with pitch over width, and (75.6 / 6) / (100 / 10) = 1.26,
  so the built mesh gives about 1.3 mV and 2.5 mV.
- Metal5 straps and vias over an SRAM: under 0.3 mV.
- Metal1 rails and their via stacks: under 0.1 mV.

That is about 4.2 mV (0.35%). The static IR report of the routed design is the measurement.


Timing budgets at the slow corner
---------------------------------

The corner is 1.08 V and 125 C. ``clk`` is 8.573 ns with 0.26 ns setup uncertainty and 5% OCV
derate. Hold is checked at the slow and fast corners with 50 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - SRAM DOUT to wrapper register
     - 6.86 ns worst clock-to-DOUT x 1.05 + 0.26 + 0.1 setup = 7.56 ns, which leaves 1.0 ns for wire
       and skew
   * - index decode
     - one cycle in R1 from the position counters through the mode lookup into the decode
       registers, then one cycle in R2 from those registers to the context SRAM address, with the
       address pins' negative setup (about -0.2 to -0.7 ns) as the only credit
   * - SRAM input hold
     - DIN and BM need 1.03 ns (slow) and 0.40 ns (fast), ADDR 0.85 and 0.34 ns, on about 1,300 macro
       inputs. Hold buffers are counted apart from the synthesized cells
   * - eight-bank read multiplexer
     - one cycle from eight capture registers up to 2 mm apart
   * - interrupt tree
     - two registered stages, one per 32-bit alarm word and one at the top
   * - register read and alarm clear
     - the 60 alarm words spread over the die (run r08: -3.12 ns on the read and -1.46 ns on the
       clear after routing, -1.11 and -1.07 ns after one ECO round). The read selects the words of
       each alarm kind in one registered stage and joins the kinds in the next. Each word's clear
       match is registered from the SPI port's next address, which is known 32 bit periods before
       the commit, so only the commit crosses the die in the commit cycle
   * - receive input
     - 11.6 ns input delay against ``rx_clk`` at its pin on 25.717 ns, which leaves 13.9 ns for the
       pad, wire and capture. The minimum input delay is 0, so the receive inputs need about the
       ``rx_clk`` insertion delay as hold delay
   * - transmit output
     - launch on the falling edge of ``tx_clk``, capture 17.15 ns later at the receiver:
       17.15 - 12.9 - 0.26 - about 0.5 ns of derate on the unshared pad paths = about 3.5 ns for
       setup. Hold has 8.57 ns
   * - asynchronous inputs and crossings
     - bounded by one ``clk`` period, 8.573 ns

No multicycle or false path inside one clock is planned. One that is added needs a proof or a bench
assertion.


Size
----

The plan's estimate, before synthesis:

===================================  ============  ============
Unit                                 Flops         Cells
===================================  ============  ============
receive interface                    250           800
position decode                      350           3,000
pointer interpreter                  900           5,500
elastic store and pointer generator  800           4,500
transmit assembly                    400           2,500
register port with 4 alarm bits      1,900         11,000
BIST and wrappers                    1,000         3,500
total                                about 5,600   about 31,000
===================================  ============  ============

The plan counted about 2,000 cells for one alarm bit per tributary. ``ALARM_BITS`` (3 to 5) is set
after the first synthesis to come nearest 31,000, and throughput does not depend on it. Hold buffers,
repair buffers and the clock tree add cells after that and are reported apart.

Measured figures are recorded in the run records (``runs/``), per unit where synthesis gives them.
The first synthesis (run r01) gave 24,964 cells at ``ALARM_BITS`` = 4, and the synthesis of the trial
placement (run r02) 26,515 cells at ``ALARM_BITS`` = 5. One alarm bit costs about 1,445 cells and 350
flops. ``ALARM_BITS`` is therefore 5, the value nearest to 31,000 within 3 to 5. The register port came
out smaller than the estimate above (8,300 cells against 11,000 at 4 alarm bits, run r01), so the plan's
figure is corrected. At ``ALARM_BITS`` = 5 the RTL gives 30,413 cells and 6,656 flops (run s26), and
the specification's cell limit of 54,000 is 1.8 times that. No logic is added to reach a size.

Cells added after synthesis are counted apart. On the routed layout of run s03 (40,490 cells without
filler) they were:

======================================  =======
Kind                                     Cells
======================================  =======
synthesis and the 30 scan gates         27,035
tie cells                                4,147
repair buffers (fanout, wire, slew)      6,772
clock tree                               1,336
hold buffers and delay cells               732
antenna diodes                             468
======================================  =======

Hold buffers do not dominate. The tie cells do: every flop has a reset pin, and each flop without a
reset gets a tie cell of its own on that pin. Sharing one tie cell among up to eight pins (the
Liberty fanout limit) would cut them to about 520. Most repair buffers hold nets to the fanout
limit of 8.


Rules from the design review
----------------------------

The second review of this plan changed four rules of the design. Each is specified in its section
above and covered by the run named in the design review.

- Hunt per VC: each VC-4 or STS-1 hunts on its own, and H4 is required only where TU-12 or TU-11 are
  carried (section Hunt).
- Restart after a hunt or a J1 or H4 jump: every affected tributary restarts through the start path,
  with TU-AIS until its start (sections Hunt and Start path).
- TU-3 start queue: TU-3s have their own queue, served first (section Start path).
- 2-bit transmit epoch: two realigns cannot cancel (section Transmit frame sync).


RTL freeze
----------

The RTL (``rtl/``) is frozen at commit bd1e912, whose register-read and alarm-clear pipelining were the
last changes that the routed results called for (run r08). A later RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO on the frozen design's database.
