Galliwasp-SSIC specification
============================

Design overview
---------------

Galliwasp-SSIC is the SuperSpeed Inter-Chip port of the application processor.
It carries USB 3 link-layer traffic to the modem die over four M-PHY lanes at
HS-G3B (5.8272 Gb/s a lane).
The PHYs and their 8b/10b coding are outside the block.
Each lane's RMMI carries one word of two symbols, with their control flags, per
word clock of 291.36 MHz.
The block is one flat level named ``galliwasp`` in ASAP7 at 1.0 GHz, with about
50,000 cells and twelve SRAM macros.
Packet formats, CRC rules and the header-queue handshake follow the link layer
of the reference document "USB3 Link-Layer modules" (sections Command, CRC,
Data, Header, Receiver, Timers and Transmitter).
Ports and registers are given in the interface specification, and every figure
that verification needs is given once, here or there.

Data flows from west to east.
On receive, each lane front end registers its RMMI word on the lane's own
clock, removes markers and filler, and writes an elastic buffer.
The deskew reads the four buffers in lockstep into the core clock, and the
descrambler and ``link_rx`` recover header packets, payloads and link commands.
Headers are written into a 64-entry receive header queue and payloads into four
receive payload buffers, from which ``upstream_rx`` delivers them.
On transmit, ``upstream_tx`` writes headers into a 64-entry transmit header and
retry queue and payloads into four transmit payload buffers.
``link_tx`` frames them and the link commands, the scrambler and striper spread
the stream over the lanes, and the transmit FIFO carries it into ``tx_wclk``,
where four burst framers drive the PHYs.
``link_flow`` keeps the sequence numbers, credits and retry pointers, and
``link_state`` runs the link states, gear changes and clock gates.

The four lanes carry 4 x 5.8272 x 8/10 = 18.65 Gb/s, or 2.33 bytes per ns.
The core datapath moves four symbols per cycle (4 bytes per ns), 1.72 times
the line rate, so it idles at least 44% of the time even at full traffic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Contents
   * - ``core_clk``
     - SoC clock controller
     - 1.000 ns
     - 10 ns
     - the whole core, in four regions (RX, TX, BUF gated, SM ungated)
   * - ``tx_wclk``
     - PHY transmit PLL
     - 3.432 ns (291.36 MHz)
     - 10 ns
     - transmit FIFO read side, four burst framers behind four lane gates
   * - ``rx_wclk0`` to ``rx_wclk3``
     - CDR of lane i
     - 3.431 ns (291.36 MHz + 300 ppm)
     - 10 ns
     - front end and elastic buffer write side of lane i

All six clocks are asynchronous to each other.
A receive lane clock stops in hibernate, so no core logic waits on it.
Lower gears only slow the lane clocks and need no mode of their own.

Resets
~~~~~~

Each clock has its own active-low reset (``core_rst_n``, ``tx_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3``).
Each is asserted asynchronously and released through a two-stage reset
synchronizer (``reset_sync``), whose flops are the only ones with an
asynchronous reset and are kept off the scan chains.
Every other flop has a synchronous reset or none, because ASAP7 has no scan
flop with an asynchronous reset.
While core reset is asserted, all three regional gates are forced open.
While tx reset is asserted, all four lane gates are forced open, so that the
synchronous reset reaches every framer flop.
``test_mode`` forces every clock gate open and bypasses the reset
synchronizers (the raw port drives the synchronized reset).
No port accepts a transfer while the logic behind it is in reset.
At power-up every reset must be held for at least 16 cycles of the slowest
clock (55 ns at gear 3) with all clocks running, so that the synchronizers
between the domains hold settled values when the resets end.
From a core reset to the end of the transmit FIFO flush, link_state sends
gear 0 to the lane side, which takes it as gear 3 at once.
A core reset too short to be seen on tx_wclk therefore still restores gear 3.
Any other gear reaches ``rmmi_tx_gear`` only while the lanes hibernate.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of one domain alone flushes both sides of every two-clock FIFO that it
touches (the elastic buffers and the transmit FIFO).
Each side passes its reset state to the other through a synchronizer.
The reset synchronizer output is asserted asynchronously, so the flush also
works while a lane clock is stopped.
The side that stays out of reset ignores the other side's pointer from the
first synchronized reset indication.
A pointer in reset returns to zero only after the other side has seen that
indication, and the read side shows empty until both sides are out of reset.
A lone tx or lane reset is a link error that sends the link to Recovery, and
the deskew realigns at the next burst start.
This holds in every link state but disabled, so a lone reset in U1, U2 or U3
also wakes the link.
In a gear change, the Recovery that ends the change is the one that the reset
calls for (section Gear change).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * -
     - Core reset
     - Tx reset
     - Lane i reset
   * - In reset
     - Every core_clk flop, with the regional gates forced open.
     - The transmit FIFO read side and the four burst framers, with the lane
       gates forced open.
     - The front end of lane i and the write side of its elastic buffer.
   * - Flushed
     - The elastic buffer read sides and the transmit FIFO write side, and
       through the handshake their other sides.
       Header queues, payload buffers and the retry queue start empty, and
       credits and sequence numbers start afresh.
     - Both sides of the transmit FIFO.
       Entries not yet sent are lost.
     - Both sides of elastic buffer i.
       The deskew discards the other lanes' words until the next burst start.
   * - RMMI transmit
     - ``lane_command`` returns to stall, so every lane ends its burst once the
       FIFO is flushed.
       ``rmmi_tx_gear`` returns to 3 by the fifth ``tx_wclk`` edge after
       ``core_rst_n`` falls.
     - ``rmmi_tx_burst``, ``rmmi_tx_hibern8``, ``rmmi_tx_data`` and
       ``rmmi_tx_ctrl`` are low on every lane.
       ``rmmi_tx_gear`` keeps the gear in use, and a new gear of a gear
       change is set once the lanes hibernate again.
     - Unchanged until the link enters Recovery.
   * - RMMI receive
     - Words are discarded until the first burst start after the reset.
     - Unaffected.
     - Lane i is ignored, and all lanes realign at the next burst start.
   * - Upstream channels
     - ``up_txh_ready``, ``up_txd_tready``, ``up_rxh_valid`` and
       ``up_rxd_tvalid`` are low.
       What was accepted before the reset and not yet delivered is lost in
       both directions.
     - Unaffected.
       Headers are accepted while the transmit queue has room and are sent
       after Recovery.
     - Unaffected.
       A payload cut by Recovery is delivered with ``up_rxd_tuser`` high.
   * - Register port
     - ``reg_ack`` is low, and every register returns to its reset value.
     - Unaffected.
       STATUS shows Recovery, and RECOVERY_COUNT counts the entry.
       In a gear change STATUS shows 6 until the change ends, and the
       Recovery after it is counted once.
     - As for a tx reset.
   * - Link
     - ``link_state`` starts from disabled and enters Recovery, because
       CONTROL enables the link at reset.
       Sequence numbers restart at 0, so the partner's link layer must be
       reset with the core, or the first header after Recovery is a sequence
       error.
     - ``tx_reset_seen`` sends the link to Recovery, in a gear change once
       the change has ended.
       A reset in the TS2 exchange of a gear change that the partner has
       ended costs the time of a split (section Gear change).
       The header sequence advertisement acknowledges what was received,
       every unacknowledged header is resent with its payload, and the
       credit advertisement restores the credits.
     - The rise of ``lane_reset_seen`` sends the link to Recovery in every
       link state but disabled, in a gear change once the change has ended,
       and Recovery ends as after a tx reset, a reset in the TS2 exchange of
       a gear change included.
       No state waits for the lane to leave reset, because its clock can be
       stopped until this side's burst wakes the partner.
       The partner sees TS1 and enters Recovery, and the MK0 of its new burst
       realigns the deskew.
       When lane i leaves reset after that MK0 has passed (its clock
       restarted by a burst already under way, a reset during Recovery, or
       one longer than the burst start), both sides start Recovery again one
       U0 recovery period later, as in the row below, at a gear other than 3
       by way of gear 3 (section Gear change).
   * - First cycle after the reset
     - A valid or request raised then is held off until the core leaves
       reset two core_clk edges later, and is then taken normally.
       ``up_txd_tready`` is driven high by the second core_clk edge after
       ``core_rst_n`` rises, so the first transfer is on the third, and a data packet header is taken after its
       payload.
     - The ready inputs are registered from the third tx_wclk edge after
       ``tx_rst_n`` rises.
       A ready that rises in the first cycle, before any burst was
       requested, holds every lane out of a burst, and ``rmmi_tx_burst``
       rises on the second tx_wclk edge after all four readies are low, on
       all four lanes together.
     - The word is discarded, because the front end of lane i stays in reset
       for two more rx_wclk edges and the write side of its elastic buffer
       then waits for the flush handshake.
       A burst that starts then, or during the reset, loses its MK0 tag on
       lane i.
       A partner already in Recovery starts no further burst, so both sides
       start Recovery again when training has not ended one U0 recovery
       period later, and the MK0 of the new bursts realigns the lane.

After a lone tx or lane reset, no header or payload is lost, repeated or
delivered stale at either partner's upstream ports.
The one exception is a payload cut by Recovery after its header was
acknowledged, which is delivered with ``up_rxd_tuser`` high.
After a core reset, what was in flight is lost, and nothing from before the
reset is delivered after it.
The RTL frozen at 3ec1327 missed the lane outcome of the first cycle, and
the link stayed in Recovery (Galliwasp-SSIC design review, row 18).
The restart of Recovery after a U0 recovery period of training was added at
commit 9f21fd5 for it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Between
     - Scheme
   * - elastic buffer pointers
     - ``rx_wclk`` i and ``core_clk``, both ways
     - Gray pointer into a two-stage synchronizer
   * - elastic buffer words
     - ``rx_wclk`` i to ``core_clk``
     - read only behind the synchronized write pointer
   * - transmit FIFO pointers
     - ``core_clk`` and ``tx_wclk``, both ways
     - Gray pointer into a two-stage synchronizer
   * - transmit FIFO entries
     - ``core_clk`` to ``tx_wclk``
     - read only behind the synchronized write pointer
   * - ``lane_command``, ``tx_gear``
     - ``core_clk`` to ``tx_wclk``
     - level into a two-stage synchronizer
   * - ``lane_status``, ``lane_gear``, ``tx_reset_seen``
     - ``tx_wclk`` to ``core_clk``
     - level into a two-stage synchronizer
   * - ``rx_lane_burst``, ``lane_reset_seen``
     - ``rx_wclk`` i to ``core_clk``
     - level into a two-stage synchronizer
   * - reset state for the flush
     - each domain to the other side of its FIFOs
     - level into a two-stage synchronizer
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - port to its own domain
     - reset synchronizer

Every crossing path is bounded by a maximum delay of 1.0 ns, one core_clk
period.

Modes
~~~~~

Modes are ``func`` (HS-G3B) and ``shift`` (scan shift at 100 MHz on every
clock).
``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``shift``.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock and region
     - Function
   * - ``lane_rx`` (x4)
     - rx_wclk i
     - RMMI input register, MK0 and filler removal, burst-start tag, word
       count, elastic buffer write
   * - ``elastic_buffer`` (x4)
     - rx_wclk i / core RX
     - Gray-pointer FIFO of EB_DEPTH words of WORD_BITS in flops
   * - ``deskew``
     - core RX
     - aligns the lanes on the tag, reads all four in lockstep, realigns on
       the word counts, destripes to beats
   * - ``descrambler``
     - core RX
     - four symbols a cycle, reseeded at the tagged set
   * - ``link_rx``
     - core RX
     - framing, CRC-5, CRC-16, CRC-32, sequence check, receive queue and
       buffer writes, received link commands
   * - ``link_tx``
     - core TX
     - header packet and payload framing, CRC generation, link commands,
       training sets, replay
   * - ``link_flow``
     - core TX
     - sequence numbers, credits both ways, retry pointers, payload buffer
       release
   * - ``scrambler``
     - core TX
     - four symbols a cycle, set completion with logical idle,
       ``tx_beat_ready``, ``tx_fifo_empty``
   * - ``striper``
     - core TX
     - beats into eight-symbol sets for the transmit FIFO
   * - ``tx_fifo``
     - core TX / tx_wclk
     - one FIFO of 80-bit entries, depth 8, storage split by lane, and all
       ungated tx_wclk logic with the four lane clock gates
   * - ``burst_framer`` (x4)
     - tx_wclk, lane gate i
     - burst request, wait for the PHY's ready, MK0, filler, burst end
   * - ``upstream_tx``, ``upstream_rx``
     - core BUF
     - header and payload channels, payload buffer allocation, header queue
       pointers
   * - ``link_state``
     - core SM
     - U0 to U3, Recovery, gear change, region and lane gate enables
   * - ``link_timers``
     - core SM
     - keep-alive, U0 recovery, pending-header and credit timers
   * - ``register_port``
     - core SM
     - register access, control, status, error counters

The two-clock macros, clock gates, synchronizers and reset synchronizers are
instantiated only through wrappers (``sram_128x64``, ``sram_64x64``,
``clock_gate``, ``sync_cell``, ``reset_sync``).

Elastic buffer
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - data
   * - [17:16]
     - K flags
   * - [19:18]
     - error flags
   * - [20]
     - burst-start tag, set on the first word after an MK0 word
   * - [WORD_BITS-1:21]
     - word count, the low COUNT_BITS bits of the lane's count of words
       since the MK0 word

COUNT_BITS is clog2(2 x EB_DEPTH + 1), 5 at EB_DEPTH 12 and 14 and 6 from 16
to 24, and WORD_BITS is COUNT_BITS + 21 (section Deskew).

EB_DEPTH is even, 12 to 24.
Pointers count in a cyclic Gray code of 2 x EB_DEPTH states in which every
step, the wrap included, changes one bit.
The code is the middle 2 x EB_DEPTH entries of the binary-reflected Gray code
of the next power of two.

The largest skew between lanes at the RMMI is 13.7 ns at every gear, and the
deskew holds up to (EB_DEPTH - 6) x 3.43 ns of skew.
The deskew reads a word from every lane only when all four buffers hold one,
so the earliest lane's buffer holds the skew plus what the crossing adds.

.. list-table::
   :header-rows: 1

   * - Term
     - Words
   * - lane skew
     - 4
   * - write pointer into core_clk (write register, phase, two stages, about
       4 ns)
     - 2
   * - read pointer back into rx_wclk (phase and two stages, up to 10.3 ns)
     - 3
   * - word phase and rounding
     - 1
   * - smallest EB_DEPTH
     - 10

The planned depth of 16 holds ten words of skew (34.3 ns), and the smallest
accepted depth of 12 holds six.
The core drains each lane at up to one word every two cycles, 1.7 times the
fastest lane clock, so the 300 ppm offset of a lane clock never accumulates in
its buffer.

Deskew
~~~~~~

At a burst start the deskew waits until every lane shows a tagged word,
drops the untagged words before it, and then reads one word from every lane
in lockstep.
A lane can still gain or lose a word inside a burst, when a symbol error
turns a filler word into data or data into filler.
Without a correction that lane would stay one word out of step until the
next burst start, which in U0 can be far off.

lane_rx therefore counts every word of a burst from its MK0 word on, filler
and marker words included, and stores the low COUNT_BITS bits of the count
with each word that it writes.
Filler and markers are sent on all four lanes at once, so the four words of
one set carry the same count.
The deskew compares the four counts at each lockstep read.

* A lane whose count is behind the others (the difference, modulo
  2^COUNT_BITS, has its top bit set) holds a gained word.
  That word is dropped while the other lanes hold.
* A lane whose count is ahead of the others has lost a word.
  It holds while the other three are read, and the set is completed with
  error symbols (0x00, K clear) in that lane's place.

A set whose counts agree is taken in the cycle in which its last word is
at the head.
A repair is decided once the heads have stood for one cycle and applied on
the next, which keeps the count subtraction off the read path.
Either way the lanes are aligned again at once.
The two symbols of the repaired lane in the set read at the realignment carry
the error flag and are counted in LANE_ERRORS, so a framing set in that set
keeps three symbols in place (section Framing), and a header damaged by the
slip costs one retry rather than a Recovery.
The descrambler stays in step, because a dropped extra word was never part of
the stream and a lost word is replaced by one of the same length.

Once aligned, the heads still waiting when the wait limit expires are judged
by their counts.
The one waiting head whose count is behind every other waiting head, where
those others agree, is a gained word and is dropped, because with the lane
skew the next set can reach some lanes before the limit and others after it.
Three agreeing heads that wait for a fourth have lost their partner.
A second repair before a clean set, counts that fit neither pattern, and a set
whose tags disagree lose the alignment and raise ``deskew_error``.
The counts tell ahead from behind over every distance at which two heads can
be compared.
The last head must arrive within the wait limit, 7 x (EB_DEPTH - 5) / 2 core
cycles rounded down, of the first, and the lane skew adds 13.7 ns, so at the gear 3 word of
3.43 ns two compared words are at most (wait limit + 16.7 ns) / 3.43 ns places
apart, with 3 ns allowed for the crossing.
That is 20 places at EB_DEPTH 20 (a wait limit of 52 cycles), 24 at
EB_DEPTH 24 and 11 at EB_DEPTH 12, and at most EB_DEPTH places at every
accepted depth, so 2 x EB_DEPTH + 1 values suffice.
Lower gears have longer words and so fewer places.

Transmit FIFO
~~~~~~~~~~~~~

The transmit FIFO has one write pointer for all four lanes, so all four
framers read one entry in the same tx_wclk cycle, and filler is always sent on
all lanes at once.
An entry is 80 bits, with lane i in bits [20i+19:20i] as [15:0] data,
[17:16] K flags and [19:18] zero.
The link layer writes the FIFO only with packet and link command symbols, and
with logical idle only to complete a set.
The link layer holds the fill at six entries or fewer.
The framer sends filler whenever the FIFO is empty in a burst.

The fill cap comes from the round trip through the two synchronizers.
A read reaches the core after up to one core cycle of phase and two stages
(3 ns).
The core then needs about four cycles to push a set through ``link_tx``, the
scrambler and the striper into the FIFO.
The new write pointer reaches the read side after up to one tx_wclk cycle of
phase and two stages (10.3 ns).
That round trip of about 17 ns is five to six tx_wclk cycles, so a fill of six
just keeps every lane fed at full rate.
A depth of 8 is the smallest power of two that holds the cap.

Symbols and lanes
-----------------

A symbol is eight bits with a K flag (control symbol) and, on receive, an
error flag from the PHY's decoder.
A lane word is two symbols.
Bits [7:0] and K flag [0] carry the earlier symbol, and bits [15:8] and K flag
[1] the later one.
The four lanes carry a set of eight symbols per word clock.
Symbol k of a set (k = 0 to 7) travels on lane k mod 4 in symbol slot k div 4,
so lane i carries symbols i (low byte) and i+4 (high byte).
The core datapath is a beat of four symbols (32 bits, symbol 0 in bits [7:0]),
so one set is two beats.
Control symbols have the K flag set.

.. list-table::
   :header-rows: 1

   * - Name
     - Code
     - Byte
     - Use
   * - SHP
     - K27.7
     - 0xFB
     - header packet start
   * - SDP
     - K28.2
     - 0x5C
     - data packet payload start
   * - EDB
     - K28.3
     - 0x7C
     - payload abort (received only, ends a payload as bad)
   * - SLC
     - K28.6
     - 0xDC
     - link command start
   * - END
     - K29.7
     - 0xFD
     - payload end
   * - EPF
     - K23.7
     - 0xF7
     - last symbol of every framing ordered set
   * - COM
     - K28.5
     - 0xBC
     - first symbol of a training set, and the burst marker MK0 on a lane
   * - FLR
     - K28.0
     - 0x1C
     - filler on a lane

Markers and filler are lane-level words, sent as whole words on all four lanes
at once.
A marker word is MK0 MK0 and a filler word is FLR FLR.
They never enter the FIFOs, and the receiver removes them per lane.
Logical idle is the data byte 0x00 (scrambled), used only to complete a set.

Scrambling uses the USB 3 polynomial x^16 + x^5 + x^4 + x^3 + 1.
The LFSR shifts left, and bit 15 is fed back into bits 0, 3, 4 and 5 (mask
0x0039).
It is loaded with the seed 0xFFFF at the first symbol after the MK0 word of
every burst, so that symbol takes the key 0xFF.
Every symbol of the stream takes eight shifts, K symbols included.
Key bit i of a symbol is bit 15 before the i-th of its eight shifts, and it is
XORed into data bit i.
K symbols are never XORed.
Within a beat, symbol 0 ([7:0]) takes the first key.
Filler and marker words are not part of the stream.

Framing
-------

Every packet, link command and training set starts on a beat boundary, a
multiple of four symbols from the burst start.
The transmitter completes a set with logical idle after a frame that ends in
the first beat of a set, so every packet also starts on a set boundary.
The header of a data packet is not completed, because its payload follows at
the next beat, so only the END beat of a data packet is completed to a set.
The receiver recognises framing only at a beat boundary.

Framing sets on receive
~~~~~~~~~~~~~~~~~~~~~~~

The receiver takes a beat at a beat boundary as a framing set of a kind when
at least three of its four symbols are that kind's symbols in their own
places.
A symbol is in place when its K flag is set, its error flag is clear and its
byte is the code of its place, which is the kind's code in symbols 0 to 2 and
EPF in symbol 3.
A beat with two or more symbols out of place is no framing set.
The rule holds for the SHP, SDP, END, EDB and SLC sets, and a training set is
recognised from COM and its TS identifier alone.
Any two of the five kinds differ in all of places 0 to 2, so a beat is never
within one symbol of two kinds.
Data symbols have their K flag clear, so a header, payload or command word
beat has no symbol in place unless line errors turn three of its symbols into
valid K codes.

A set cannot straddle a beat boundary.
The stream is striped by symbol over the lanes, so a word gained or lost on
one lane moves only that lane's symbols, by a whole set, and the deskew
repairs it before the set is read (section Deskew).
The repaired lane's symbols of that set carry the error flag, so a framing
set there has one symbol out of place and is still taken.
The PHY delivers whole words, and a slip of one symbol inside a lane's words
is outside what the block repairs.

Everything after the set is checked as for an exact set, by the rules of
sections Sequence and retry and Payload errors: the CRC-16, CRC-5 and sequence
number of a header, the length, CRC-32 and END position of a payload, and the
link command word copies.
A command word copy or a header's link control word that holds a symbol with
the error flag fails whatever its CRC-5, because a CRC-5 passes one damaged
word in 32.
The CRC-16 alone judges a flagged symbol in DW0 to DW2 or the CRC-16 bytes.
A command word beat that holds a K symbol is no command, and is counted in
LCMD_CRC_ERRORS like one with both copies bad.
A K symbol inside a header or payload still breaks it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat received
     - Taken as
   * - SHP, SDP, END, EDB or SLC set with one symbol out of place (a wrong
       code, the K flag clear or the error flag set, in any place, EPF
       included)
     - That kind's set, wherever an exact set of the kind would be taken
   * - A set of the five kinds with two or more symbols out of place
     - No set: a beat of other data, which breaks a header or payload if it
       holds a K symbol
   * - END with one symbol out of place where the header's length puts the
       end
     - The payload end
   * - END with one symbol out of place at another beat of the payload
     - A K symbol inside the payload, so a framing error of the payload

A payload framing error closes the payload at the failing beat, with the
bytes received before it, and the receiver looks for a frame start from that
beat on, so that a header or link command set in it is still taken.
A payload that reaches its length without END is closed there, and the
receiver ignores the following beats until one with a K symbol or a burst
start.
An SDP, END or EDB set that arrives between frames is ignored and not
counted, and so are the payload beats that follow an SDP set there.

A header packet is 20 symbols (five beats).
It is SHP SHP SHP EPF, then DW0, DW1 and DW2 (twelve bytes, least significant
byte first), the CRC-16 over the twelve bytes (two bytes), and the link
control word (two bytes).
The link control word holds the header sequence number in bits [2:0], zeros in
bits [10:3], and the CRC-5 over bits [10:0] in bits [15:11].
A header's type is DW0[4:0].
A data packet header has type 01000, and its payload length in bytes (0 to
1,024) is DW1[31:16].

A data packet header is followed at the next beat by the SDP beat of its data
packet payload.
The payload is framed as SDP SDP SDP EPF, the payload, the CRC-32 over the
payload (four bytes, least significant first), logical idle up to the next beat
boundary (0 to 3 symbols), and END END END EPF.
A 1,024-byte data packet is 264 beats (132 sets), header included.

A link command is one set, SLC SLC SLC EPF followed by the two-byte link
command word twice.
The word holds the subtype in bits [3:0], zeros in [6:4], the type in [8:7],
the class in [10:9], and the CRC-5 over bits [10:0] in [15:11].
The receiver takes the first copy whose CRC-5 is good and whose symbols have
their error flags clear, because the CRC-5 passes one damaged word in 32.
With both copies bad the command is ignored and counted.

.. list-table::
   :header-rows: 1

   * - Command
     - Class
     - Type
     - Subtype
   * - LGOOD_n
     - 00
     - 00
     - n (0 to 7)
   * - LCRD_x
     - 00
     - 01
     - 0 to 3 (A to D)
   * - LRTY
     - 00
     - 10
     - 0
   * - LBAD
     - 00
     - 11
     - 0
   * - LGO_Ux
     - 01
     - 00
     - x (1 to 3)
   * - LAU
     - 01
     - 01
     - 0
   * - LXU
     - 01
     - 10
     - 0
   * - LPMA
     - 01
     - 11
     - 0
   * - LUP
     - 10
     - 00
     - 0
   * - LDN
     - 10
     - 11
     - 0

A training set is one set that starts with COM.
Symbol 1 is the TS identifier (0x4A for TS1, 0x45 for TS2), symbol 2 the
target gear (1 to 3), and symbols 3 to 7 repeat symbol 1 (0x4A or 0x45).
These values are before scrambling.
A training set is scrambled like any other set.
This differs from USB 3 on purpose, because the deskew and descrambler have
no bypass for training sets, and both partners reseed at the burst start.

CRC-5 is x^5 + x^2 + 1, CRC-16 is x^16 + x^12 + x^3 + x + 1 (0x100B), and
CRC-32 is CRC-32/ISO-HDLC, with the Ethernet polynomial 0x04C11DB7.
All three follow the same rules.
Bits enter in the order in which they are sent, bytes in stream order and
each byte least significant bit first.
The register starts at all ones and the result is inverted.
The result is reflected, so its x^(n-1) term is sent first and sits in bit 0
of its field.
CRC-16 and CRC-32 are sent least significant byte first.
CRC-5 takes bits [10:0] of its word, bit 0 first, and its result sits in bits
[15:11] with the x^4 term in bit 11 (LGOOD_0 is 0x1000 and LCRD_A is 0xA080).

CRC-32 covers the payload bytes.
A partial final word is the next one, two or three bytes of the word, starting
at [7:0], as tkeep marks them on the payload channels.
Note that the reference document "USB3 Link-Layer modules" (section CRC)
words these as the last bytes of the word, which in this byte order are the
same bytes.
A zero-length payload carries the CRC-32 0x00000000.
The reference model (``model/ssic_ref.py``) is the executable definition of
these rules, the scrambler and the framing.

Bursts
------

A lane's burst starts when ``rmmi_tx_burst`` rises.
The PHY then prepares and synchronizes for as long as it needs, and raises its
``rmmi_tx_ready`` when it is done and takes data.
The framers send filler words until all four ready inputs, registered, are
high, and then send one MK0 word on all four lanes in the same tx_wclk cycle,
two tx_wclk edges after the last ready input rose.
``rmmi_tx_burst`` rises only while all four registered ready inputs are low,
so a PHY that lowers its ready late is never taken to have finished its sync.
Transmit FIFO entries follow, or filler whenever the FIFO is empty.
The burst ends when the lane command leaves burst and the FIFO is empty, and
``rmmi_tx_burst`` falls after the last entry.
The PHY lowers its ready input when the burst ends.
Hibernate is requested by ``rmmi_tx_hibern8`` only outside a burst.
All four lanes start and end their bursts on the same tx_wclk edge.

On receive, the PHY presents words only while ``rmmi_rx_burst`` is high, and
strips its own prepare and sync sequence.
It keeps ``rx_wclk`` running for at least 8 word clocks after
``rmmi_rx_burst`` falls, so that the last words of a burst pass lane_rx and
reach the elastic buffer before the clock stops.
lane_rx drops every word of a burst before its first MK0 word, every filler
word, and every MK0 word, and tags the first word after an MK0 word.
Before the lane's first MK0 word of the burst, a word in which one symbol is
MK0 and the other carries a decode error is taken as an MK0 word, because a
single bad symbol must not lose a burst start.
After it only an exact MK0 MK0 word is a marker, because COM has the same code
and a training set with one bad symbol must cost no more than that set.
A word in which one symbol is FLR and the other carries a decode error is
taken as filler in every place, so that a bad symbol does not add a word to
one lane.
Decode errors in the words that lane_rx drops are not counted in LANE_ERRORS.

Link protocol
-------------

Sequence and retry
~~~~~~~~~~~~~~~~~~

Sequence numbers are three bits.
The transmitter numbers headers in order, and sends no new header while four
are unacknowledged.
The receiver accepts a good header only with the expected number, stores it,
and sends LGOOD_n.
A header with a bad CRC-16 or CRC-5, with the error flag on a symbol of its
link control word, or broken by a K symbol before its end, is answered with
LBAD and counted.
The LBAD is sent after the LGOODs of the headers accepted before the bad one,
so that the partner resends from the bad header.
Every header after it is ignored until an LRTY arrives, and a bad header among
them is counted but not answered.
A header or link command broken by a new burst is dropped without a count or
an answer.
An LGOOD_n with a number other than the oldest unacknowledged header's, or a
header with an unexpected sequence number, sends the link to Recovery.
Both are counted in SEQUENCE_ERRORS.

On LBAD, a frame whose first beat has already left ``link_tx`` is completed,
and LRTY is sent after it.
A header read from the transmit queue that is still in flight is dropped.
The transmitter then resends every unacknowledged header in order from the
oldest, each data header followed by its payload.
An LBAD that arrives during a resend restarts it from the oldest
unacknowledged header.

Payload errors
~~~~~~~~~~~~~~

A payload with an error is still acknowledged, because its header was good.
It is counted in PAYLOAD_CRC_ERRORS and delivered upstream with
``up_rxd_tuser`` on its last beat.
The errors counted are:

* a bad CRC-32,
* an EDB beat in place of END,
* a framing error inside the payload (a missing END, a K symbol, a beat other
  than SDP after a data header, or a length over 1,024 bytes).

A data packet header with a length over 1,024 is accepted, and its payload is
delivered as one beat with ``up_rxd_tkeep`` 0000 and ``up_rxd_tuser``, counted
in PAYLOAD_CRC_ERRORS.

The receiver cuts a payload at the next burst start, which also ends every
payload open at Recovery, and delivers it in the same way but does not count
it.
Leaving U0 does not cut a payload, so a payload that the partner completes
after this side has left U0 is delivered whole.
A payload that ends early delivers the bytes that arrived, up to its length.
When none arrived, it is delivered as one beat with ``up_rxd_tkeep`` 0000.

Credits and buffers
~~~~~~~~~~~~~~~~~~~

There are four receive header credits, sent as LCRD_A to LCRD_D in cyclic
order.
The letters restart at A on every entry to U0.
An LCRD out of letter order, or one that arrives before the header sequence
advertisement, is a link error.

A header spends a credit the first time it is sent after entry to U0, whether
it is new or resent after Recovery, and it is sent only while the transmitter
holds a credit.
A header resent after LBAD that was already sent since that entry spends
none.
The receiver returns an LCRD only while the receive header queue has more
free entries than the credits outstanding at the partner, and for a data
packet header only once its payload buffer has been emptied to the upstream
channel.
It sends the LGOOD of an accepted header before any LCRD that the acceptance
allows.
Neither the 64-entry queue nor the four receive payload buffers can then
overflow while the upstream side holds ready low.
With ``up_rxh_ready`` held low the block holds up to 65 received headers, 64
in the queue and one in the output register of the receive header channel.

Four credits cover four data packets in flight.
In sustained traffic a data packet leaves every 459.9 ns (section Latency and
throughput), so a credit must return within 4 x 459.9 = 1,839.6 ns to avoid a
stall.
The longest loop is that of a 1,024-byte data packet whose LCRD waits behind
an outgoing packet at the partner.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - data packet on the lanes (132 sets)
     - 453.0
   * - receive path into the partner's link_rx
     - 20.3
   * - payload drained upstream (256 beats)
     - 256.0
   * - LCRD waits for an outgoing data packet to end (132 sets)
     - 453.0
   * - LCRD waits behind a full transmit FIFO and one LGOOD (7 sets)
     - 24.0
   * - LCRD through the partner's link_tx and transmit path
     - 20.2
   * - LCRD set on the lanes
     - 3.4
   * - receive path back into link_flow
     - 20.3
   * - total
     - 1,250.2

The loop takes about 1.25 us of the 1.84 us, and the remaining 0.59 us covers
the PHYs and the channel in both directions, which are not counted above.
A transmit payload buffer is refilled in 256 ns and released at most about
550 ns after its header starts, when the last payload word has been read and
an LGOOD delayed by a partner's outgoing packet has arrived.
Its loop of about 0.81 us is also well inside four packet times.

Transmit queue
~~~~~~~~~~~~~~

``link_flow`` keeps three pointers into the transmit header and retry queue
beside the write pointer of ``upstream_tx``.
All four are 7-bit counters of headers.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Unit
     - Position
   * - write
     - upstream_tx
     - the next free entry
   * - acknowledge
     - link_flow
     - the oldest unacknowledged header
   * - send
     - link_flow
     - the next header that link_tx fetches
   * - first-send
     - link_flow
     - the first header not yet sent since the last entry to U0

A fetch at the first-send pointer needs a credit and advances both pointers.
A fetch below it needs none.
An LBAD returns the send pointer to the acknowledge pointer, and entry to U0
returns both the send and the first-send pointer to it.
link_tx compares the send pointer with the registered write pointer, with no
bypass.
A bypass would let a header read reach the macro on the same edge as the
write of that entry and return the old entry.

A transmit payload buffer is released when its header has been acknowledged,
by an LGOOD or by the advertisement, and its read-done flag is set.
The flag is set when the read request for the last payload word is
registered, or when leaving U0 cuts the frame in its header or payload phase.
It is cleared when the header is latched again for a resend.
A resent data packet header is then followed by its payload again, a refill
never overtakes a payload still being sent, and a payload cut by Recovery
does not keep its buffer once its header is acknowledged.

Recovery
~~~~~~~~

Recovery is entered on any link error: a sequence error, an unexpected
LGOOD, an LCRD out of letter order, before the advertisement or while four
credits are already held, an LBAD before the advertisement, a timer, a lone
tx or lane reset, a lost lane alignment (deskew_error), or a training set
received in U0.
It is also entered when the link is enabled, on a forced Recovery or gear
change command, and on leaving U1, U2 or U3.
It ends the burst on all lanes, starts a new one, and sends TS1 until eight
TS1 or TS2 in a row have been received, then TS2 until eight TS2 have been
received and sixteen sent.
When training has not ended one U0 recovery period after the TS1 phase
began, Recovery starts again from the burst's end, because a lane that lost
its MK0 realigns only at the start of a burst.
The sent TS2 are counted only from the first TS2 received, so a partner that
reaches its TS2 phase late still receives the eight that it needs.
The link is then in U0.
Recovery clears the receiver's wait for LRTY, and withdraws a pending LBAD
request without acknowledgement.

A frame that link_tx is sending when Recovery starts is ended at the next beat
by an all-zero beat flagged ``tx_beat_end``, so that the lanes can drain
before the burst ends.
Received link commands are discarded during Recovery until this side sends
TS2, because commands that the partner sent before its own Recovery can still
arrive.
The partner's advertisement can then be taken while this side still sends
TS2.
A TS2 received on the way into U0 is ignored until the first link command
arrives, because the partner can still be sending its last TS2 when this side
has finished training.

On entry to U0 each side sends LGOOD_n with n equal to its next expected
sequence number minus one (header sequence advertisement).
The receiver then sets the partner's outstanding credits to 0 and sends one
LCRD for every credit not held by a payload buffer (credit advertisement),
still under the queue rule of section Credits and buffers.
The transmitter's credits are 0 until this side sends TS2, and count the
LCRDs received from then on.
It sends no header until the partner's advertisement has arrived.
The partner takes the first LGOOD after Recovery as the advertisement, so
nothing else is framed in U0 before this side's advertisement has been sent.
Headers and the link commands LGOOD, LCRD, LBAD, LRTY and LDN are sent only in
U0, of which the advertisement is the first step.
The advertisement acknowledges every header up to and including header n, and
the transmitter drops these from its retry queue and resends the rest, each
spending a credit.

Power states
~~~~~~~~~~~~

U0 keeps all lanes in burst, with filler when idle.
A register request sends LGO_Ux.
The partner answers LAU (accept) or LXU (reject), the requester answers LAU
with LPMA, and both enter Ux once the transmit FIFO is empty.
U1 stalls all lanes (the burst ends and the clocks run).
U2 and U3 hibernate all lanes (``rmmi_tx_hibern8``), and the receive lane
clocks may stop.
The partner's request for Ux is always accepted unless the register port has
disabled acceptance.

A side that has sent LGO_Ux and receives neither LAU nor LXU, or that has sent
LAU and receives no LPMA, goes to Recovery after the pending-header period
(PENDING_HP_TICKS).
The U0 recovery timer also keeps running while a side waits for the answer.
When both sides send LGO_Ux at once, each ignores the other's request while it
waits for an answer, and both time out into Recovery.

U1, U2 and U3 are left on a register wake, on the partner's burst (a receive
lane entering a burst after all four were seen out of one), or on a received
training set.
A forced Recovery or gear change command and a lone reset also end them.
Headers queued meanwhile do not wake the link.
The link then passes through Recovery to U0.

Gear change
~~~~~~~~~~~

A register request sets a target gear, which is sent in the training sets of a
Recovery.
The training sets carry the target gear latched by the last gear command
(COMMAND[4]).
Writing CONTROL[3:2] alone changes nothing, and a gear that the partner
refused stays in the training sets until the next gear command.
When both sides' training sets carry the same new gear, both enter hibernate,
drive ``rmmi_tx_gear``, wait the programmed hibernate time, leave hibernate and
train again.
A gear change therefore enters Recovery twice.
A gear command to the gear in use, like one with target 0, acts as a forced
Recovery.
The lane side takes the new gear only while the lanes hibernate, and reports
the gear in use back to link_state, which leaves hibernate only once that
report shows the new gear and the hibernate time has passed.

Once the training has ended with the gear agreed, the partner changes its PHY
whatever this side does next.
A lone tx or lane reset from then on therefore does not end the gear change.
The reset flushes its domain as in section Reset of one domain, and the
Recovery that ends the gear change is the one that the reset calls for, so
RECOVERY_COUNT counts it once.
A tx reset takes the lanes out of hibernate, so they enter it again when the
reset ends, and the hibernate time starts again.
A lane that lost its MK0 to the reset realigns one U0 recovery period later,
as after any lane reset, by way of gear 3 as described below, and the link
then ends at the new gear.
For the same reason, CONTROL[0] cleared during a gear change disables the link
only when the change ends.
A lone reset or a link disable while this side still sends TS2 starts
Recovery (or disables the link) at the old gear, even when the partner has
already ended its own exchange and changes gear, since no rule at one side's
end of the exchange can tell whether the other side has ended its own.
Gear 3 is therefore the gear that both sides return to.
Training at a gear other than 3 that has not ended when the U0 recovery
period expires does not start Recovery again at that gear.
The side ends its burst, hibernates and drives gear 3 in ``rmmi_tx_gear`` as
in a gear change, with STATUS showing 6, and trains again at gear 3.
Gear 3 is left only by a change that both sides agree, so two sides at
different gears meet at gear 3, where the training sets still carry the
target gear and the change is made again.
A lane that lost its MK0 to a reset at a gear other than 3 realigns in the
same way, and the link changes back to that gear.
The return ends in Recovery, as does the change made again, and
RECOVERY_COUNT counts each of these entries, while a restart of the training
within Recovery is not counted.
A split costs at most the two sides' U0 recovery periods, three hibernate
times and 2 us beyond a plain gear change.
The hibernate time of each side must be well below the U0 recovery period
of the other, or a side that leaves hibernate first returns to gear 3 before
the other trains, and the change is made again and again.

Timers
~~~~~~

The tick values are in registers, in core cycles.

.. list-table::
   :header-rows: 1

   * - Timer
     - Period
     - Action
   * - keep-alive
     - 10 us
     - LDN is sent when no link command has been sent for the period
   * - U0 recovery
     - 1 ms
     - the link goes to Recovery when no link command has been received for
       the period, and Recovery starts again when its TS1 and TS2 phases
       have lasted the period, at a gear other than 3 after a return to
       gear 3 (section Gear change)
   * - pending header
     - 3 us
     - the link goes to Recovery when headers have been unacknowledged for the
       period and none was acknowledged meanwhile
   * - credit
     - 5 us
     - the link goes to Recovery when a header has waited longer than the
       period for a credit that the partner holds back

LUP or LDN from the partner counts as a received link command.
An LDN that another link command overtakes is not sent, because that command
has already restarted the keep-alive period.
The pending-header timer restarts whenever the acknowledge pointer advances.
The pending-header and credit periods are far above the loops in section
Credits and buffers, so neither fires in sustained traffic.
The credit timer runs only while a header waits and the transmitter holds no
credit, in U0 after the advertisement and with no LRTY pending.
A partner whose upstream side holds its receive ready low for longer than the
credit period therefore causes a Recovery.

Protocol models
~~~~~~~~~~~~~~~

The rules of this section are model-checked in two Murphi models, which
``make model`` runs with rumur outside CI.
Each checks ownership, data, order and deadlock at the smallest size at which
requests collide.

``model/link_protocol.m`` holds the messages between the transmitter of one
partner and the receiver of the other.
Each lane holds two messages each way and may lose or corrupt any of them, and
Recovery can start at any time.
It checks that every header is accepted once, in order and under a credit,
that the receive header queue and payload buffers never overflow, that a
timer never expires on a clean link with the upstream side idle, and that a
header is always accepted again.
It runs with 16 header tags, 8 sequence numbers, 4 credits, a 4-entry receive
queue and 4 payload buffers.

``model/tx_queue.m`` follows the transmit queue pipeline one core_clk edge at
a time, with the header queue and payload buffers behaving as the wrapped
macros.
It holds ``upstream_tx``, the header fetch and payload reads of ``link_tx``,
and the pointers and buffer release of ``link_flow``.
It checks that every header read returns the header asked for, that every
payload word sent belongs to its own packet, that no buffer is refilled
before its payload has been read, that the pointers keep their order, that
every queued buffer belongs to one header, and that a header is always
acknowledged again.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Result
     - Left out
   * - link_protocol
     - No error found. 12470592 states, 66448256 rules fired in 144s.
     - Headers in the other direction, training sets (Recovery is one atomic
       step), timers except on quiet lanes, a receive queue larger than four
       entries, more than two messages per lane each way, payload CRC errors,
       power states and keep-alive.
   * - tx_queue
     - No error found. 253222 states, 3009098 rules fired in 38s.
     - More than 4 header slots, 2 buffers, 3 words a payload and 2 beats a
       header, more than one header read at a time, CRC and END beats,
       credits (a free input of the model), and lost LGOOD or LBAD commands.

``make -C model faults`` puts eight known-wrong rules into copies of the
models, and each must be rejected with the failure listed.
Each counterexample is a case that the testbench must hold.

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 40

   * - Wrong rule
     - Model
     - Failure
     - Bench case
   * - An LCRD is returned when a header enters the receive queue.
     - link_protocol
     - receive header queue overflow
     - ``up_rxh_ready`` held low for more than 64 headers and then released,
       with no header lost or repeated.
   * - The LCRD for a data packet header is returned on acceptance.
     - link_protocol
     - receive payload buffer overflow
     - ``up_rxd_tready`` held low while the partner offers more than four
       data packets.
   * - Eight headers may be unacknowledged.
     - link_protocol
     - header delivered out of order, twice or after a lost one
     - The partner withholds LGOOD while it returns credits, and no fifth
       header is sent.
   * - A header resent after Recovery spends no credit.
     - link_protocol
     - header arrived without a credit
     - Recovery with unacknowledged headers, after which the partner
       advertises fewer credits than there are headers to resend, and one
       header is resent for each LCRD.
   * - A transmit payload buffer is released at its header's LGOOD.
     - tx_queue
     - payload buffer refilled before link_tx has read it
     - One-way back-to-back 1,024-byte data packets with prompt LGOODs, every
       payload byte compared.
   * - link_tx compares with the write pointer through a bypass.
     - tx_queue
     - header read returned another header
     - Headers written one at a time into an empty transmit queue while
       link_tx is idle and holds a credit, each compared on the lanes field
       by field.
   * - A payload cut by leaving U0 keeps its buffer.
     - tx_queue
     - an acknowledged buffer is held only while its payload is read
     - Five Recoveries, each in a transmit payload whose header is already
       acknowledged, after which data packets are still sent.
   * - A resent header leaves its read-done flag set.
     - tx_queue
     - payload buffer refilled before link_tx has read it
     - LBAD after a data packet whose payload has been read, with the LGOOD
       of its resend arriving while the payload is sent again and
       ``upstream_tx`` refills at full rate, every payload byte compared.

Latency and throughput
----------------------

The acknowledgement latency runs from the rx_wclk edge that presents the last
word of a received header packet, on the last lane to present it, to the
tx_wclk edge that presents the first symbol of its LGOOD.
It is at most 50 ns with the lanes in burst and the transmit FIFO empty.

.. list-table::
   :header-rows: 1

   * - Segment
     - Clock
     - Cycles
     - ns
   * - input register, marker removal, elastic buffer write
     - rx_wclk
     - 3
     - 10.3
   * - pointer synchronizer and buffer read (phase included)
     - core_clk
     - 4
     - 4.0
   * - deskew, destripe, descramble
     - core_clk
     - 3
     - 3.0
   * - CRC-16, CRC-5 and sequence check, acknowledge request
     - core_clk
     - 3
     - 3.0
   * - link command, scramble, stripe, FIFO write
     - core_clk
     - 3
     - 3.0
   * - pointer synchronizer into tx_wclk (phase included), read, framer,
       output register
     - tx_wclk
     - 5
     - 17.2
   * - total
     -
     -
     - 40.5

No stage may be added to this path without taking one out.
A TX region that is off when the request arrives is allowed 3 ns to wake,
which gives 43.5 ns.

A 1,024-byte data packet is 132 sets on the lanes.
Each received packet costs one LGOOD and one LCRD, one set each, so sustained
bidirectional traffic needs 134 sets per packet in each direction.
That is 134 x 3.432 = 459.9 ns, or 459.9 core cycles, per packet.
The core moves the payload in 256 cycles and must never leave a set empty
while traffic waits.
The bound of 460 core cycles leaves 0.1 cycle, so one lost set in 30 packets
already misses it.

The testbench prints ``FIGURE packet_cycles N`` in its workload run (core
cycles per 1,024-byte packet on the transmit RMMI, averaged over the sustained
window) and ``FIGURE ack_ns N`` in a separate run that measures the
acknowledgement latency.
The workload run does not print ``ack_ns``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Write side
     - Read side
   * - transmit payload buffers
     - fakeregfile_128x64
     - 4
     - upstream_tx
     - link_tx
   * - receive payload buffers
     - fakeregfile_128x64
     - 4
     - link_rx
     - upstream_rx
   * - transmit header and retry queue, 64 x 128 bits
     - fakeregfile_64x64 pair
     - 2
     - upstream_tx
     - link_tx
   * - receive header queue, 64 x 128 bits
     - fakeregfile_64x64 pair
     - 2
     - link_rx
     - upstream_rx

The macro ports are ``rclk``, ``wclk``, ``ren_in``, ``raddr_in``,
``rdata_out``, ``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in`` (tied
high).
Reads are synchronous to ``rclk`` with ``ren_in``.
Data appears 218 ps after the edge (typical-only view) and is registered
beside the macro, so CRC-32 and striping start one cycle after the read.
Both clock pins take the BUF gated clock.
A payload buffer word is 64 bits, two 32-bit beats (the earlier beat in bits
[31:0]).
A header queue entry is 128 bits, with bits [63:0] in the first macro of the
pair.
The wrappers ``sram_128x64`` and ``sram_64x64`` register every macro input and
the read data, so read data is valid in the third cycle after the cycle in
which ``read_enable`` is high, and it is held until the next read.
They hold 1,720 flops in all (144 for each 128x64 macro and 142 for each
64x64).

Unit boundaries
---------------

Signals between units are active high, except the resets of the lane units
(``lane_rx``, ``elastic_buffer``, ``deskew``, ``descrambler``, ``scrambler``,
``striper``, ``tx_fifo`` and ``burst_framer``).
These take the active-low ``reset_sync`` outputs unchanged, because the
outputs also feed the flush synchronizers and must reach them asynchronously.
All core signals below are on ``core_clk`` (through the named region's gate).
A pulse is one core cycle and is used only into the ungated SM region.
A beat is transferred when valid and ready are both high.

Receive beats
~~~~~~~~~~~~~

From the descrambler to link_rx, in the RX region, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rx_beat_valid``
     - a beat is present
   * - ``rx_beat_data[31:0]``, ``rx_beat_k[3:0]``, ``rx_beat_err[3:0]``
     - four symbols with their K and error flags
   * - ``rx_beat_start``
     - first beat after a burst start

Transmit beats
~~~~~~~~~~~~~~

From link_tx to the scrambler to the striper, in the TX region.
Within a frame, link_tx presents beats without gaps once the first is taken.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``tx_beat_valid``
     - a beat is offered
   * - ``tx_beat_data[31:0]``, ``tx_beat_k[3:0]``
     - four symbols with their K flags
   * - ``tx_beat_end``
     - the frame ends with this beat, and if it is the first beat of a set the
       scrambler completes the set with a beat of logical idle, scrambled with
       the next key
   * - ``tx_beat_ready``
     - the scrambler takes a beat this cycle, low while it inserts an idle
       beat and while the FIFO could pass six entries
   * - ``scrambled_valid``, ``scrambled_data[31:0]``, ``scrambled_k[3:0]``
     - a scrambled beat from the scrambler to the striper
   * - ``scrambled_first``
     - the scrambled beat is the first of a set

While the transmit FIFO flushes, ``tx_beat_ready`` stays high and the
scrambler discards the beats that it takes, so a frame cut by a lone tx reset
is drained and does not hold up Recovery.

Lane control
~~~~~~~~~~~~

From link_state to the lane side, and back.
link_state commands a burst only while the transmit FIFO is empty.
``tx_fifo_empty`` comes from the scrambler, which counts the beats that have
left link_tx and have not yet been read out on the lanes, and it is low while
the FIFO flushes.
A burst normally ends only after link_tx and the FIFO have both been idle for
several cycles in a row, so that no beat is left behind for the next burst.
A lone tx reset stalls the lanes at once instead, because the flush has
already emptied that path and the framers leaving reset must not start a
burst before the scrambler is reseeded.
The lane side takes a ``lane_command`` or ``tx_gear`` value only after two
equal samples, because the two bits cross on separate synchronizers, and
link_state takes ``lane_status`` and ``lane_gear`` the same way.
A ``tx_gear`` value reaches ``rmmi_tx_gear`` only while the lanes hibernate.
link_state holds every ``lane_command`` value for at least two tx_wclk cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``lane_command[1:0]``
     - level, synchronized into tx_wclk by the lane side
     - 0 stall, 1 burst, 2 hibernate, and 3 is ignored
   * - ``lane_status[1:0]``
     - level back, synchronized into core_clk
     - 0 stalled, 1 in burst, 2 hibernating, 3 changing
   * - ``tx_gear[1:0]``
     - level
     - gear for the lanes, or 0 from a core reset to the end of the transmit
       FIFO flush, which the lanes take as gear 3 at once
   * - ``lane_gear[1:0]``
     - level back, synchronized into core_clk
     - the gear on ``rmmi_tx_gear``
   * - ``scrambler_reseed_req``, ``scrambler_reseed_ack``
     - request and acknowledge
     - the next beat is the first of a new burst, acknowledged only at a set
       boundary

Lane events into SM
~~~~~~~~~~~~~~~~~~~

Pulses or synchronized levels.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rx_lane_burst[3:0]``
     - each lane's ``rmmi_rx_burst`` synchronized into core_clk
   * - ``lane_reset_seen[3:0]``, ``tx_reset_seen``
     - high while the synchronized reset of that domain is asserted; a lane's
       counts as a link event when it rises, and the tx reset for as long as
       it lasts
   * - ``deskew_error``
     - alignment lost
   * - ``deskew_aligned``
     - the lanes are aligned

Link layer and SM
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction and kind
     - Meaning
   * - ``rx_ts1``, ``rx_ts2``, ``rx_ts_gear[1:0]``
     - to SM, pulse
     - training set received, with its gear
   * - ``rx_lgo[1:0]`` with ``rx_lgo_valid``
     - to SM, pulse
     - LGO_Ux received
   * - ``rx_lau``, ``rx_lxu``, ``rx_lpma``
     - to SM, pulse
     - LAU, LXU or LPMA received
   * - ``link_error``
     - to SM, pulse
     - from link_rx, a header with an unexpected sequence number, and from
       link_flow, an unexpected LGOOD, an LCRD out of letter order, before
       the advertisement or while four credits are held, or an LBAD before
       the advertisement (the two are ORed at the top)
   * - ``lcmd_sent``
     - to SM, pulse
     - a link command or a training set sent
   * - ``lcmd_received``
     - to SM, pulse
     - a link command received
   * - ``header_pending``
     - to SM, level
     - an unacknowledged header
   * - ``credit_wait``
     - to SM, level
     - a header waits for a credit that the partner holds back
   * - ``tx_idle``
     - to SM, level
     - link_tx has no frame in progress and nothing pending
   * - ``link_u0``, ``link_recovery``
     - from SM, level
     - the link is in U0 or in Recovery
   * - ``ts_send[1:0]`` with ``ts_gear[1:0]``
     - from SM, level
     - 0 none, 1 TS1, 2 TS2, with the gear to send
   * - ``advertise_req``, ``advertise_ack``
     - from SM, request and acknowledge
     - header sequence and credit advertisement on entry to U0
   * - ``send_pm_req``, ``send_pm_ack`` with ``send_pm_command[10:0]``
     - from SM, request and acknowledge
     - send LGO_Ux, LAU, LXU or LPMA
   * - ``keepalive_req``, ``keepalive_ack``
     - from SM, request and acknowledge
     - send LDN

Receive side to transmit side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within the link layer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``rx_lcmd_req``, ``rx_lcmd[10:0]``, ``rx_lcmd_ack``
     - request and acknowledge
     - a received LGOOD, LCRD, LRTY, LBAD, LUP or LDN, from a four-entry queue
       in link_rx
   * - ``rx_seq_accepted[2:0]`` against ``lgood_sent_seq[2:0]``
     - counter pair
     - next expected header sequence number, against the LGOODs sent
   * - ``lbad_req``, ``lbad_ack``
     - request and acknowledge
     - send LBAD
   * - ``lcrd_allow_count[2:0]`` against ``lcrd_sent_count[2:0]``
     - counter pair
     - the receive side owns the credit rule and lets the transmit side send
       LCRDs up to that count

The command queue in link_rx holds four commands.
A link command that finds it full is dropped without a count, so the
arrivals are bounded against the drain.

A link command is one set, and the link layer can start the next command in
the next set (reference document "USB3 Link-Layer modules", section Command),
so the densest sequence from the partner is a link command in every set.
It arises at entry to U0, where the header sequence and credit advertisement
(LGOOD_n and up to four LCRDs) can be followed at once by keep-alives and by
an LGOOD and an LCRD for every header received.
link_rx sees at most one set every two core cycles, which is the read rate of
the deskew, and one set per word clock in a steady burst (3.43 core cycles at
gear 3, more at lower gears).
link_flow takes one command every two cycles.
It takes none while it drops the headers that an advertisement LGOOD
acknowledges (one cycle each, at most four because no more than four headers
are unacknowledged), and its first take waits one cycle for the TX gate when
the region is off.
Counted cycle by cycle with these pipelines, the queue holds at most the
entries below, so no command is dropped.

.. list-table::
   :header-rows: 1

   * - Arrivals, starting with an advertisement LGOOD into a closed TX region
     - Most commands held
   * - one command every two core cycles, from words waiting in the elastic
       buffers
     - 3
   * - one command every word clock, in a steady burst
     - 2

Transmit queue and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

From upstream_tx in the BUF region to link_flow and link_tx in the TX region,
and back.
The pointers are those of section Transmit queue.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``txq_write_pointer[6:0]``
     - counter, to link_flow and link_tx
     - headers written into the transmit header queue
   * - ``txq_ack_pointer[6:0]``
     - counter, to upstream_tx and link_timers
     - the oldest unacknowledged header, below which entries are free
   * - ``txq_seen_pointer[6:0]``
     - counter, to upstream_tx
     - link_flow's registered copy of the write pointer
   * - ``txq_pending``
     - level, to the TX enable
     - the write pointer differs from the seen pointer
   * - ``txq_send_pointer[6:0]``
     - counter, to link_tx
     - the next header that link_tx fetches
   * - ``txb_release_count[2:0]``
     - counter, to upstream_tx
     - transmit payload buffers released, in allocation order, against the
       payloads that upstream_tx has accepted

The write pointer advances one cycle after the write request
(``txq_write_enable``), on the edge at which the macro wrapper registers the
write.
A queue entry holds DW0 to DW2 in bits [95:0] and the number of the payload
buffer of a data packet header in bits [97:96].
Bits [127:98] are zero.
``txq_pending`` wakes TX only until link_flow has seen the new write pointer,
so a header that cannot be sent yet (for want of a credit) does not hold TX
awake.

Receive queue and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

From link_rx in the RX region to upstream_rx in the BUF region, and back.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``rxq_write_pointer[6:0]`` against ``rxq_read_pointer[6:0]``
     - counter pair
     - headers written into the receive header queue, against headers read
       out by upstream_rx
   * - ``rxb_filled_count[2:0]`` against ``rxb_release_count[2:0]``
     - counter pair
     - payloads closed into the receive payload buffers, against buffers
       released once the last beat of their payload has been taken upstream
   * - ``rxb_length[3:0][10:0]``, ``rxb_bad[3:0]``
     - level for each buffer, stable before its fill is counted
     - bytes to deliver, and ``up_rxd_tuser`` for the last beat
   * - ``rx_busy``
     - level, to the RX and BUF enables
     - link_rx has work in flight
   * - ``buf_busy``
     - level, to the BUF enable
     - upstream_rx has work in flight

Counter events
~~~~~~~~~~~~~~

Pulses to the register port, one for each event of the counter named, except
``count_lane_error``, which gives the number of symbols with an error in each
received beat (0 to 4), because beats can carry four errors each and arrive
in successive cycles.
``count_sequence`` comes from link_rx (a header with an unexpected sequence
number) and from link_flow (an unexpected LGOOD), ORed at the top.
STATUS reads its fields from the units directly, among them
``rx_credits_outstanding[2:0]`` from link_rx, which gives STATUS[15:13].

.. list-table::
   :header-rows: 1

   * - Signal
     - Counter
   * - ``count_header_crc``
     - HEADER_CRC_ERRORS
   * - ``count_payload_crc``
     - PAYLOAD_CRC_ERRORS
   * - ``count_lcmd_crc``
     - LCMD_CRC_ERRORS
   * - ``count_lbad_sent``
     - LBAD_SENT
   * - ``count_lrty_sent``
     - LRTY_SENT
   * - ``count_recovery``
     - RECOVERY_COUNT
   * - ``count_lane_error[2:0]``
     - LANE_ERRORS
   * - ``count_sequence``
     - SEQUENCE_ERRORS

Clock plan
----------

The ``core_clk`` pin is on the north edge at about 45% of the width.
The root buffer and the three regional gates are placed within 10 um of the
pin, and the SM region lies directly below them, so each enable travels a few
micrometres.
Each gate drives a trunk on M6 and M7, with double width and double spacing, to
the centre of its region, where the tree builder makes the leaves.
The ungated branch feeds the SM region.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate
     - Contents
     - Planned core_clk flops
   * - RX
     - ICG, gated
     - elastic buffer read sides, deskew, descrambler, link_rx
     - 1,400
   * - TX
     - ICG, gated
     - link_tx, link_flow, scrambler, striper, transmit FIFO storage
     - 2,000
   * - BUF
     - ICG, gated
     - upstream units, macro wrappers, the clock pins of all 12 macros
     - 2,000
   * - SM
     - none
     - link_state, link_timers, register_port, wake logic, core reset
       synchronizer
     - 600 at most

The planned counts put 5,400 of 6,000 core_clk flops behind a gate (90%),
against the 85% required.
The macro wrappers alone hold 1,720 BUF flops, so BUF will probably exceed
its estimate, which only raises the gated share.

Regional gating
~~~~~~~~~~~~~~~

``link_state`` computes each region's enable in one cycle from registered
sources through at most two gate levels, and the launching flops sit in SM
beside the gates.
Every event from one region into another is a level held by its source until
the destination acknowledges it, or a pair of registered counters that differ
while events are pending.
Every such pending event, every registered upstream valid, and every unit's
registered busy flag is part of its region's enable, so the gate opens on the
next edge and nothing is lost while a region is off.
The BUF enable also contains the RX and TX busy flags, because link_rx and
link_tx drive macro wrapper inputs that the BUF clock captures.
A region closes only after 16 idle cycles, in two steps.
A registered closing flag rises first, and on that edge the region lowers
every ready that it drives.
The enable falls on the next edge unless an event or a valid arrived, which
cancels the closing.
With one cycle to register the sources, 16 idle cycles and one cycle of the
closing flag, an enable is low in a cycle exactly when none of its region's
sources was active in any of the 18 cycles before it.
A region therefore never closes while any of its units is busy, and its
enable falls in the 19th cycle after the last cycle in which a source was
active.
Core reset and ``test_mode`` force every enable high.

Enable budget
~~~~~~~~~~~~~

Each enable must meet setup at its gate in the cycle in which it is computed,
against the gate's own clock, which arrives early because the gate sits near
the root.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - core_clk period
     - 1,000
   * - setup uncertainty
     - -30
   * - launching flop's clock (full insertion, about 300) less the gate's
       clock (about 40 behind the root buffer)
     - -260
   * - derate on the launching clock path
     - -15
   * - gate setup (ICGx1 to ICGx5)
     - -75
   * - left for clock-to-output, decode and wire
     - 620

The DC gate types (ICGx2p67DC to ICGx8DC) need about 50 ps more setup and are
not used.
If the tree makes this budget worse, the launching flops move to an early
leaf.

Lane clocks
~~~~~~~~~~~

``tx_wclk`` enters at the middle of the west edge.
Its four lane gates are placed beside the pin and are enabled from ungated
tx_wclk flops (FIFO pointer comparison and the lane state synchronized from
link_state).
All ungated tx_wclk logic is in ``tx_fifo``: the read pointer, the lane
command and gear synchronizers, the ``rmmi_tx_gear`` register, the lane gate
enables and the four lane clock gates.
The same terms leave about 3.0 ns for these enables in a 3,432 ps period.

The four lane gates share one enable, although the requirements gate each
transmit lane while its own lane stalls or hibernates.
One enable is enough because the four lanes are never in different states.
The framers take one lane command from link_state through one pair of
synchronizers, one registered set of PHY ready inputs and one FIFO read
pointer, and they send MK0 only once all four registered ready inputs are
high.
Every framer therefore enters and leaves burst, stall and hibernate on the
same tx_wclk edge, however far apart the PHYs become ready, and the enable,
computed from a copy of the framer state, opens all four gates for every edge
on which a framer can change.
At every tx_wclk edge the four lanes show the same ``rmmi_tx_burst`` and
``rmmi_tx_hibern8``, and MK0 or filler either on all lanes or on none.

Each ``rx_wclk`` has a small local tree inside its lane slice.
The transmit FIFO storage is placed on the east side of each lane slice, next
to the TX region, so the TX tree does not reach the far west edge.

The clock plan report lists the insertion delay and skew of each region and
lane clock and the setup slack of each enable.

Timing targets
--------------

Timing is signed off in both modes at SS (0.63 V, 100 C) with 5% on-chip
variation, and hold also at FF.
The register files have a typical view only, so their arcs carry 10%.
Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup uncertainty
     - 30 ps on core_clk, 100 ps on tx_wclk and each rx_wclk
   * - hold uncertainty
     - 10 ps on every clock
   * - RMMI receive inputs
     - at most 1.40 ns after the rx_wclk pin of the lane
   * - RMMI transmit outputs, ``rmmi_tx_gear``
     - at most 1.55 ns before the next edge at the tx_wclk pin
   * - RMMI transmit ready inputs
     - at most 1.40 ns after the tx_wclk pin
   * - upstream channel inputs and outputs
     - 400 ps and 450 ps outside, from the mean clock arrival at their
       registers
   * - register port inputs and outputs
     - 550 ps outside each way, from the mean clock arrival at their
       registers
   * - clock insertion delay
     - at most 350 ps through any gate, on every clock
   * - clock skew
     - at most 80 ps across the flops of each clock
   * - gated share
     - at least 85% of core_clk flops behind a regional gate
   * - gate enables
     - setup met against the gate's own clock arrival
   * - crossings and asynchronous inputs
     - at most 1.0 ns
   * - SLVT cells
     - at most 32% of cells

The RMMI budgets count from the clock pins, so the receive and ready inputs
need hold buffers.
The upstream and register port budgets count from the mean clock arrival at
their own registers, because the chip's tree is balanced to the block's.
Every input port, the clocks included, is driven by a BUFx4_ASAP7_75t_L.
Every output port drives 4 fF, and the register port outputs drive 6 fF
because their neighbour is far away.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized so that cells and
macros fill 56% of the core.
The first estimate is 7,000 um2 of cells and 3,183 um2 of macros (eight
128x64 macros of 8.36 x 33.6 um and four 64x64 macros of 8.36 x 28.0 um).
The core is then (7,000 + 3,183) / 0.56 = 18,185 um2, or 165 x 110 um.
The outline is corrected after the first synthesis (section Sizing).

Receive is placed in the south half and transmit in the north half.
Each lane slice holds its receive front end and elastic buffer next to its
RMMI receive pins, and the lane's share of the transmit FIFO and its framer
next to its transmit pins.
link_rx and link_tx meet at mid height, so the acknowledgement path stays
short.

.. list-table::
   :header-rows: 1

   * - Area
     - x (share of width)
     - y (share of height)
     - x at 165 um (um)
     - y at 110 um (um)
   * - lane slices, lane i in the i-th quarter from the south
     - 0 to 17%
     - by lane
     - 0 to 28.1
     - 27.5 each
   * - RX region
     - 17 to 40%
     - 0 to 50%
     - 28.1 to 66.0
     - 0 to 55.0
   * - TX region
     - 17 to 40%
     - 50 to 100%
     - 28.1 to 66.0
     - 55.0 to 110.0
   * - SM region, regional gates at its north edge
     - 40 to 50%
     - 55 to 100%
     - 66.0 to 82.5
     - 60.5 to 110.0
   * - transmit macro row, flush with the north edge
     - 50 to 95%
     - 69 to 100%
     - 82.5 to 156.8
     - 75.9 to 110.0
   * - receive macro row, flush with the south edge
     - 50 to 95%
     - 0 to 31%
     - 82.5 to 156.8
     - 0 to 34.1
   * - buffer control between the macro rows
     - 50 to 90%
     - 31 to 69%
     - 82.5 to 148.5
     - 34.1 to 75.9
   * - upstream channels, TX north half and RX south half
     - 90 to 100% between the rows, 95 to 100% beside them
     - 0 to 100%
     - 148.5 to 165.0
     - 0 to 110.0

The area below the SM region (40 to 50% of the width, 0 to 55% of the
height) is not assigned.

Macro rows
~~~~~~~~~~

Each macro row holds one direction's four payload macros and its header queue
pair as three back-to-back pairs, R0 facing its pins west and MY facing them
east.
Four pin channels of 6 um separate them, one on the west, two shared between
pairs, and one on the east.
Six macros of 8.36 um and four channels make 74.2 um, inside the 74.3 um that
45% of a 165 um core gives.
The band height of 31%, 34.1 um, holds the 33.6 um macro.
The rows are fixed in micrometres, so a narrower corrected outline narrows the
channels first.
Below 4 um a channel can no longer hold its read registers.

All signal pins of a fakeregfile are on one vertical edge on M4, at a pitch of
0.144 um.
The read data pins take the lowest 9.2 um of that edge, the write data the
next 9.1 um, and the addresses, masks, enables and clocks the rest.
The supply pins are horizontal M4 strips across the whole macro, VDD and VSS
alternating every 0.384 um.
The macro blocks M1 to M4 only, so M5 straps can cross it.

A shared channel holds the 64-bit read registers of its two macros and the
hold cells on their inputs.
Because ``wmask_in`` is tied high, the write data and address registers can
be placed in the buffer control area.
The 128 read registers, as scan flops, take 47 um2 of the channel's 202 um2.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - RMMI of lane i in the i-th quarter from the south, with ``rx_wclk`` i
       and ``rx_rst_n`` i, and ``rmmi_tx_ready`` i beside the lane's transmit
       pins, and ``tx_wclk``, ``tx_rst_n`` and ``rmmi_tx_gear`` at the middle
     - 180
   * - east
     - transmit header and payload channels in the north half, receive
       channels in the south half
     - 339
   * - north
     - register port, and ``core_clk`` and ``core_rst_n`` at about 45% of the
       width
     - 77
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 28

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5.
The busiest edge, the east, has one pin in every 0.32 um against an M4 pitch
of 0.048 um.

Power grid
----------

The grid has M1 and M2 rails along every row, sparse M5 straps, dense M5
straps over each macro that reach its M4 supply strips, and an M8 and M9 mesh
that carries the supply.
The block supply pins are the M9 straps.
Signals stay on M2 to M7.

The static drop allowed is 3% of 0.63 V, 18.9 mV on each rail, with the
workload's power and 2.0 mW for each 128x64 macro and 1.2 mW for each 64x64
macro added.
The macros draw 20.8 mW (33.0 mA) in all, and one 128x64 macro draws 3.17 mA
through its M4 strips.
A single-cut stack from M5 to M8 is 28.2 ohm (11.8 ohm for V5, 8.2 ohm each
for V6 and V7), so three such stacks would drop 29.8 mV for one macro alone.
Every strap crossing from M5 to M9 therefore has a multi-cut via array, and
each macro's supply strips are crossed by at least four M5 straps.
To hold the via drop of one 128x64 macro to a quarter of the budget (4.7 mV),
the stacks that feed it need at least 19 cuts on each via layer between M5 and
M8.

Scan
----

Chains never cross a clock domain.
Flops are swapped to SDFH scan flops (QN only, so chains invert) and stitched
by location after global placement.
After the clock tree each chain keeps its flops but is put in clock order:
leaf by leaf, in the order the placed chain meets the leaves, and latest
clock arrival first within a leaf, so that no link launches before its
capture flop is clocked.
A link still short of the hold repair margin gets the RVT flop of the same
size as its launch flop where that flop has at least 50 ps of setup slack.
No chain ends on the first stage of a synchronizer.
In ``shift`` every clock runs at 100 MHz, ``test_mode`` forces every gate open
and bypasses the reset synchronizers, and ``scan_en`` selects the scan path.
The chains are flushed by the project's own scan shift simulation.

The table gives the chains as stitched at EB_DEPTH 20 in the release 1.4 build
(record release_1_4, listing scan_chains.txt).
Each lane holds more flops than first planned, because its elastic buffer
stores 20 words of 27 bits in flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Planned flops
     - Stitched flops
     - Longest chain
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - core_clk
     - 6,000
     - 5,278
     - 673
   * - ``scan_in[8]`` to ``scan_out[8]``
     - tx_wclk
     - 200
     - 130
     - 130
   * - ``scan_in[9+i]`` to ``scan_out[9+i]``
     - rx_wclk i
     - 400 each
     - 634 each
     - 634

The longest chain (673 flops) shifts in 6.73 us at 100 MHz.

Sizing
------

The cell count is an estimate of about 50,000.
EB_DEPTH (planned 16, accepted 12 to 24, even) is the sizing parameter, set
after the first synthesis to come nearest 50,000.
Each step of two in EB_DEPTH adds or removes 216 storage flops (two 27-bit
words in four lanes, from EB_DEPTH 16 on) with their read multiplexers.
The synthesized count is the one compared with 50,000.
The placed count, with its hold, tree and repair cells, is reported beside it,
and about 2,600 hold cells are expected on the macro and port inputs.
If the count is still off, the planned size in this specification is
corrected.
Nothing is padded and no function is cut.

The outline is corrected from the first synthesized area with the scan flops
counted.
An SDFHx1 is 0.073 um2 larger than a DFFHQNx1, which adds about 570 um2 for
the 7,800 flops planned.

The first synthesis of the full RTL (slow corner, LVT, RVT and SLVT, 12
macros included, buffers and ties left out) counted the cells below.

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Cells
     - Without buffers and ties
     - Flops
   * - 12
     - 33,559
     - 30,963
     - 6,803
   * - 16
     - 34,956
     - 32,214
     - 7,196
   * - 24
     - 39,058
     - 35,739
     - 8,041

EB_DEPTH was first set to 24, the depth nearest 50,000.
Even there the count is 29% below the estimate, so the planned size of this
specification is corrected to about 36,000 synthesized cells, with about
38,000 placed before the clock tree.
A later synthesis at EB_DEPTH 24, after the lane word counts were added,
counted 38,639 cells (35,453 without buffers and ties).
That placement has a die of 158.80 x 106.59 um with the core filled to 56%,
against the 165 x 110 um estimated above.

EB_DEPTH is now 20, the RTL's default.
The 27-bit lane words of the deskew's word counts fill the frozen core to
57.5% at the floorplan at EB_DEPTH 24 and to 57.0% at 22, beyond the 56% start
by more than the floorplan check allows, and to 55.9% at 20.
At 20 the deskew still holds 48 ns of skew against the 13.7 ns allowed.

RTL freeze
----------

The RTL is frozen at commit 3ec1327, the last change to a file under ``rtl/``.
Its synthesis at EB_DEPTH 24 counts 38,772 cells in the flow's statistics
(35,525 without buffers and ties, 12 of them macros) and 38,760 in the
sign-off's size check (35,513 without buffers and ties), and
CORE_UTILIZATION 56 gives a die of 158.423 x
106.341 um with a core of 156.222 x 103.950 um at 1.08 um from each edge.
The floorplan database is filled to 56.9% with taps, scan flops and clock
gates counted.
From then on the flow's configuration pins this outline (DIE_AREA and
CORE_AREA) rather than a utilization, so that the die stays at
16,847 um2 when the synthesized area moves.
A later change to the RTL needs a reason from a report, a review or a failing
test, and is recorded in the run that made it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9f21fd5
     - The U0 recovery timer also runs in the TS1 and TS2 phases of
       Recovery, and Recovery starts again when it expires.
     - +test=resets failed: a burst that started in the first rx_wclk cycle
       after a lane reset lost its MK0, and the link stayed in Recovery
       (design review, row 18).
   * - c0e8ec1
     - A simulation assertion in link_rx stops the run when a link command
       finds the receive command queue full.
     - Design review, row 16. Synthesis does not read it.
   * - cffbfea
     - Release 1.1's framing change, until then a patch applied to a copy,
       is merged into ``rtl/`` and ``tb/``.
     - Release 1.2 is built from synthesis, so the change must be in the
       RTL itself.
   * - 5f975a7
     - A lane reset counts as it rises; a flagged symbol fails a command
       word copy or link control word; word counts of clog2(2 x EB_DEPTH +
       1) bits; LBAD after due LGOODs; MK0 beside an error is a marker only
       before the lane's first MK0 word.
     - Five failures seen at the ports, each now a bench step that failed
       before the change: the link stayed in Recovery after a lane reset
       with the lane clocks stopped in U2; a damaged command copy that passed
       CRC-5 was taken; a slip followed by 6 to 16 words read in the wrong
       direction; the partner resent accepted headers after an early LBAD;
       a training set with a bad identifier beside COM realigned lane 0.
   * - 5e32126
     - At the wait limit the deskew drops the one waiting head that is
       behind the others; EB_DEPTH 20.
     - A gained word whose next set reached some lanes before the wait
       limit started Recovery (design review, row 26), and the wider lane
       words filled the frozen core past its start at EB_DEPTH 24.
   * - aca3bdc, 3930e03
     - A lone reset no longer ends an agreed gear change, the lane side
       takes a new gear only in hibernate and reports the gear in use, the
       lanes are sent 0 (gear 3) from a core reset to the end of the
       transmit FIFO flush, and a link disable waits for the end of a gear
       change.
     - A lone lane or tx reset in the gear change left the two sides at
       different gears (design review, row 24), now three +test=gear steps
       that failed before the change, and the review of the first version
       found rows 32 and 33.
   * - f92424d, 80e5d70
     - Training at a gear other than 3 that stalls for a U0 recovery period
       returns to gear 3.
     - A lone reset or a link disable on one side as the other ended its
       TS2 exchange left the two sides at different gears (design review,
       row 31), now +test=gear steps that failed before the change, and the
       review of the first version found rows 36 to 38.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - How its database was made
   * - 1.0
     - 60088b1
     - The flow from synthesis of the RTL frozen at 3ec1327 with the two
       changes above, and the ECO stage's metal-free hold pass.
   * - 1.1
     - 6ce8e51
     - The framing rule of section Framing sets on receive and the
       realignment flags of section Deskew, with ID 0x55C1_0002, made as an
       ECO on release 1.0's signed database by ``make eco-framing``: the
       changed registers' cones copied in and routed with every other wire
       held.
   * - 1.2
     - 3a2efd9
     - The flow from synthesis of ``rtl/`` at 5e32126, which holds release
       1.1's change and the repairs of section RTL freeze, with EB_DEPTH 20,
       and the ECO stage's metal-free hold pass.
   * - 1.3 (not signed off)
     - 1d13f0f
     - The flow from synthesis of ``rtl/`` at 3930e03, which adds the gear
       change repair of section RTL freeze to release 1.2's RTL, and the
       ECO stage's metal-free hold pass.
   * - 1.4
     - c72874a
     - The flow from synthesis of ``rtl/`` at 80e5d70, which adds the return
       to gear 3 of section RTL freeze to release 1.3's RTL, and the ECO
       stage's metal-free hold pass.

Releases 1.2 to 1.4 change registers and their flops, so each is built
anew and not made as an ECO.
The scripts, patches and sign-off configuration of release 1.1
(``flow/eco_framing.mk`` and the scripts it names, ``eco/``,
``signoff/galliwasp_framing.toml``) run at commit 6ce8e51 and are outside the
build of later commits.
