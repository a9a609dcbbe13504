Galliwasp-SSIC interface
========================

``galliwasp`` connects to four PHY lanes over RMMI, to the upstream side over
four valid and ready channels, and to software over a request and acknowledge
register port.
Its timing budgets are given in the specification (section Timing targets) and
in the SDC.
No port accepts a transfer while the logic behind it is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_wclk``
     - in
     - 1
     -
     - transmit word clock from the PHY, 291.36 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - tx_wclk domain reset, active low
   * - ``rx_wclk0`` to ``rx_wclk3``
     - in
     - 1 each
     -
     - receive word clock of lane i, stops in hibernate, and runs for at
       least 8 word clocks after ``rmmi_rx_burst`` i falls and may restart
       with ``rmmi_rx_burst`` i already high
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - async
     - lane i receive reset, active low
   * - ``rmmi_rx_data0`` to ``rmmi_rx_data3``
     - in
     - 16 each
     - rx_wclk i
     - received lane word, earlier symbol in [7:0]
   * - ``rmmi_rx_ctrl0`` to ``rmmi_rx_ctrl3``
     - in
     - 2 each
     - rx_wclk i
     - K flag of each symbol
   * - ``rmmi_rx_err0`` to ``rmmi_rx_err3``
     - in
     - 2 each
     - rx_wclk i
     - decode error of each symbol
   * - ``rmmi_rx_burst0`` to ``rmmi_rx_burst3``
     - in
     - 1 each
     - rx_wclk i
     - lane i is in a burst, and words are valid only while it is high
   * - ``rmmi_tx_data0`` to ``rmmi_tx_data3``
     - out
     - 16 each
     - tx_wclk
     - transmitted lane word, earlier symbol in [7:0]
   * - ``rmmi_tx_ctrl0`` to ``rmmi_tx_ctrl3``
     - out
     - 2 each
     - tx_wclk
     - K flag of each symbol
   * - ``rmmi_tx_burst0`` to ``rmmi_tx_burst3``
     - out
     - 1 each
     - tx_wclk
     - burst request of lane i
   * - ``rmmi_tx_hibern80`` to ``rmmi_tx_hibern83``
     - out
     - 1 each
     - tx_wclk
     - hibernate request of lane i
   * - ``rmmi_tx_ready0`` to ``rmmi_tx_ready3``
     - in
     - 1 each
     - tx_wclk
     - the PHY of lane i has finished prepare and sync and takes data, low
       again when the burst ends
   * - ``rmmi_tx_gear``
     - out
     - 2
     - tx_wclk
     - gear (1 to 3, HS-G1 to HS-G3), changed only in hibernate or by a
       core reset
   * - ``up_txh_valid``, ``up_txh_ready``, ``up_txh_data``
     - in, out, in
     - 1, 1, 128
     - core_clk
     - transmit header channel
   * - ``up_txd_tvalid``, ``up_txd_tready``, ``up_txd_tdata``, ``up_txd_tkeep``, ``up_txd_tlast``
     - in, out, in, in, in
     - 1, 1, 32, 4, 1
     - core_clk
     - transmit payload channel
   * - ``up_rxh_valid``, ``up_rxh_ready``, ``up_rxh_data``
     - out, in, out
     - 1, 1, 128
     - core_clk
     - receive header channel
   * - ``up_rxd_tvalid``, ``up_rxd_tready``, ``up_rxd_tdata``, ``up_rxd_tkeep``, ``up_rxd_tlast``, ``up_rxd_tuser``
     - out, in, out, out, out, out
     - 1, 1, 32, 4, 1, 1
     - core_clk
     - receive payload channel
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - core_clk
     - register request
   * - ``reg_rdata``, ``reg_ack``
     - out
     - 32, 1
     - core_clk
     - register response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - each chain's clock
     - scan chains (outputs low until the chains are stitched)

Received framing
----------------

The received stream is framed by sets of four symbols at beat boundaries.
A header start (SHP SHP SHP EPF), payload start (SDP), payload end (END),
payload abort (EDB) or link command start (SLC) is taken when at least three
of its four symbols are in their places with the K flag set, the right code
and the error flag clear, and with two or more symbols wrong the beat is no
set (specification, section Framing).
What follows a set is checked as for an exact set, so the ports show the
outcomes below while the link is in U0 and the receiver is not waiting for
LRTY after an LBAD (specification, section Sequence and retry).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Received
     - Seen at the ports
   * - Header whose SHP set has one wrong symbol, with good CRC-16, CRC-5 and
       sequence number
     - The header appears on the receive header channel and LGOOD_n is sent.
   * - Header whose SHP set has one wrong symbol and a bad CRC-16 or CRC-5
     - LBAD is sent, HEADER_CRC_ERRORS counts one, and nothing is delivered.
   * - Header whose link control word holds a symbol with the error flag,
       whatever its CRC-5
     - LBAD is sent, HEADER_CRC_ERRORS counts one, and nothing is delivered.
       LBAD follows the LGOODs of the headers accepted before it.
   * - Header whose SHP set has two or more wrong symbols
     - Nothing is delivered or sent for it, and its payload is ignored.
       A header that follows it arrives with an unexpected sequence number,
       which counts in SEQUENCE_ERRORS and starts Recovery.
   * - Payload whose SDP and END sets each have at most one wrong symbol,
       with a good CRC-32
     - The payload is delivered without ``up_rxd_tuser``.
   * - Payload with a bad CRC-32, ended by an EDB set with at most one wrong
       symbol, or whose END, with one wrong symbol, is not where the header's
       length puts it
     - The payload is delivered with ``up_rxd_tuser`` and PAYLOAD_CRC_ERRORS
       counts one.
   * - Payload whose SDP set has two or more wrong symbols
     - The payload is delivered at once as one beat with ``up_rxd_tkeep``
       0000 and ``up_rxd_tuser``, PAYLOAD_CRC_ERRORS counts one, and its
       payload beats and END are ignored.
   * - Link command whose SLC set has one wrong symbol
     - The command acts as usual. With both word copies bad, or a K symbol in
       the word beat, it is ignored and LCMD_CRC_ERRORS counts one.
   * - Link command word copy that holds a symbol with the error flag,
       whatever its CRC-5
     - That copy is not taken, and the other copy acts if it is good.
   * - Link command whose SLC set has two or more wrong symbols
     - The command is lost without a count. After a lost LGOOD_n the next
       LGOOD is unexpected (SEQUENCE_ERRORS, Recovery), and after a lost LCRD
       the next one is out of letter order (Recovery).

A realignment of the lanes flags the two symbols of the repaired lane, which
count in LANE_ERRORS like every symbol with a decode error.

Upstream channels
-----------------

All four channels use valid and ready, and a transfer happens on a rising
``core_clk`` edge with both high.
A valid, once raised, stays high with its data stable until the transfer.

The header channels carry 128-bit headers laid out as below.
On transmit, bits [127:96] are ignored, because the block computes the CRC-16
and the link control word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Transmit header channel
     - Receive header channel
   * - [31:0]
     - DW0
     - DW0
   * - [63:32]
     - DW1
     - DW1
   * - [95:64]
     - DW2
     - DW2
   * - [111:96]
     - ignored
     - CRC-16
   * - [127:112]
     - ignored
     - link control word

The transmit payload channel carries the payload of each data packet header
(DW0[4:0] = 01000) in the order of the headers, as 32-bit beats with the
earlier byte in [7:0].
``up_txd_tkeep`` is 1111 on every beat but the last, whose bytes are
contiguous from bit 0 (0001, 0011, 0111 or 1111), and ``up_txd_tlast`` marks
the last beat.
The length in DW1[31:16] must equal the bytes in the payload.
The block counts the bytes from that length and does not read
``up_txd_tkeep``.
A payload of zero length is one beat with ``up_txd_tkeep`` 0000 and
``up_txd_tlast`` set.
A data packet header is accepted only once its whole payload has been
accepted into a free transmit payload buffer.
The block accepts up to 64 headers, and ``up_txh_ready`` stays low while the
transmit header queue is full.

The receive header channel gives each received header in order.
The receive payload channel gives each data packet's payload in the order of
the headers, with ``up_rxd_tkeep`` and ``up_rxd_tlast`` as on the transmit
side, once the payload has ended.
``up_rxd_tuser`` is high on the last beat of a payload whose CRC-32 failed,
or that was ended by EDB, broken by a framing error or cut by Recovery.
A payload that ended early carries the bytes that arrived, up to its length,
and one of which no byte arrived is a single beat with ``up_rxd_tkeep``
0000.

Register port
-------------

A request is a level on ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` held stable.
The port answers each request with ``reg_ack`` high for one cycle, driven
high by the second core_clk edge after the edge that first samples
``reg_req`` high.
On a read, ``reg_rdata`` is valid in that cycle and held until the next ack.
A request held high after its ack is the next request.
``reg_ack`` stays low while the core is in reset.
Addresses are byte addresses of 32-bit registers, and bits [1:0] are
ignored.
Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x55C1_0002
     - block identifier
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_000F
     - [0] link enable, [1] accept the partner's LGO_Ux, [3:2] target gear.
       With the link disabled the lanes stall and STATUS shows 0, and queued
       headers wait until the link is enabled again.
       A gear change under way ends before the link is disabled.
       A disable in the TS2 exchange of a gear change that the partner has
       ended costs the time of a split once the link is enabled again
       (specification, section Gear change).
   * - 0x08
     - COMMAND
     - WO, reads 0
     - 0
     - [0] power request to the U-state in [2:1] (1 to 3), [3] wake from
       U1, U2 or U3, [4] gear change to the target gear, [5] force Recovery
   * - 0x0C
     - STATUS
     - RO
     - 0x31
     - [3:0] link state, [5:4] gear, [9:6] receive lanes in burst, [12:10]
       transmit credits held, [15:13] receive credits outstanding, [16]
       deskew aligned, [17] replay in progress
   * - 0x10
     - KEEPALIVE_TICKS
     - RW
     - 10,000
     - keep-alive period in core cycles
   * - 0x14
     - U0_RECOVERY_TICKS
     - RW
     - 1,000,000
     - U0 recovery period in core cycles
   * - 0x18
     - PENDING_HP_TICKS
     - RW
     - 3,000
     - pending-header period in core cycles
   * - 0x1C
     - CREDIT_TICKS
     - RW
     - 5,000
     - credit period in core cycles
   * - 0x20
     - HIBERNATE_TICKS
     - RW
     - 1,000
     - time held in hibernate for a gear change, in core cycles, which must
       cover the time by which the partner enters hibernate later than this
       side.
       With less, the gear change can cost one U0 recovery period.
       It must be well below the partner's U0 recovery period, or the
       partner returns to gear 3 before this side trains at the new gear
       (specification, section Gear change).
       Hibernate also lasts until the lanes report the new gear, about four
       tx_wclk cycles of the old gear after it is set.
   * - 0x40
     - HEADER_CRC_ERRORS
     - RO, write clears
     - 0
     - headers with a bad CRC-16 or CRC-5, with a flagged symbol in the link
       control word, or broken by a K symbol
   * - 0x44
     - PAYLOAD_CRC_ERRORS
     - RO, write clears
     - 0
     - payloads with a bad CRC-32, ended by EDB or broken by a framing
       error, but not those cut by Recovery
   * - 0x48
     - LCMD_CRC_ERRORS
     - RO, write clears
     - 0
     - link commands with both copies bad
   * - 0x4C
     - LBAD_SENT
     - RO, write clears
     - 0
     - LBAD commands sent, counted when link_tx starts the command, so one
       flushed by a tx reset is still counted
   * - 0x50
     - LRTY_SENT
     - RO, write clears
     - 0
     - LRTY commands sent, counted when link_tx starts the command, so one
       flushed by a tx reset is still counted
   * - 0x54
     - RECOVERY_COUNT
     - RO, write clears
     - 0
     - entries into Recovery, except the first training after core reset
   * - 0x58
     - LANE_ERRORS
     - RO, write clears
     - 0
     - received symbols with a decode error or flagged at a lane
       realignment (two a realignment), not counting words dropped as
       markers or filler
   * - 0x5C
     - SEQUENCE_ERRORS
     - RO, write clears
     - 0
     - headers with an unexpected sequence number and unexpected LGOODs

CONTROL[31:4] read 0 and ignore writes.
The tick registers are 32 bits.
A tick register write is used from the next start or restart of its timer, so
a running period ends on the old value.

STATUS[3:0] gives the link state.

.. list-table::
   :header-rows: 1

   * - Code
     - Link state
   * - 0
     - disabled
   * - 1
     - Recovery
   * - 2
     - U0
   * - 3
     - U1
   * - 4
     - U2
   * - 5
     - U3
   * - 6
     - gear change
   * - 7
     - power handshake in progress

Counters are 16 bits and saturate.
Enabling the link again, each of the two trainings of a gear change, a forced
Recovery, a wake from U1 to U3 and every link error count as entries into
Recovery.
LANE_ERRORS can rise by up to four in one cycle.
A clear and events in the same cycle leave the counter at the number of those
events (1 for every counter but LANE_ERRORS).
A COMMAND write in the same cycle as a link event is taken after the event.
COMMAND[5] has no effect while the link is in Recovery, and a power request
outside U0 or a wake outside U1, U2 and U3 has none either, the power
handshake included.
A power request, wake or forced Recovery written in the cycle in which a link
event takes U0 into Recovery is dropped without a count, and STATUS and
RECOVERY_COUNT show the Recovery that the event caused.
A link error while the link is already in Recovery is not a new entry and is
not counted.
STATUS[5:0] reads 0x31 after a core reset, because the link trains at gear 3 as
soon as the reset ends.
