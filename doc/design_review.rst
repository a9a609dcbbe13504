Galliwasp-SSIC design review
============================

The plan of Galliwasp-SSIC was reviewed against its requirements before design
work began, by working concrete cases through it.
Each row below is a fault shown that way, with its severity, the fix now in the
specification or the reason for none, and the run or check that covers it.
Bench runs are named by their plusargs and sign-off checks by their names.
Rows 11 to 14 come from a second review of the plan, rows 15 to 18 from
a review of the frozen design, and rows 19 to 23 from a review of the release
1.1 change to the framing rule (specification, section Framing sets on
receive) before its RTL was written.
Rows 24 to 30 come from a review of the five repairs of release 1.2
(specification, section RTL freeze), which ran after their RTL and bench
steps were written and while the layout was built.
Rows 24, 26 and 27 hold faults found by working the cases through the
specification and the RTL.
Rows 31 to 35 come from a review of the release 1.3 repair of row 24,
which worked cases through the RTL by reasoning and in a scratch loopback
bench of one block whose transmit lanes drive its own receive lanes.
Rows 36 to 40 come from a review of the first form of the release 1.4
repair of row 31, by reasoning and in a scratch bench of two blocks
connected lane to lane, in which a burst is received only if it starts and
stays at the receiver's gear.
Checks that need a signal inside the block cannot be bench checks, because
the same bench runs on the netlists, so those were run once with internal
probes outside the bench and are named as such.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A transmit payload buffer was freed at its header's LGOOD.
       In one-way back-to-back 1,024-byte traffic the LGOOD returns after
       about 23 of the 132 sets.
       upstream_tx refills the buffer at 4 bytes per ns while the lanes drain
       it at 2.33, overtakes link_tx within the payload, and the tail of the
       next payload goes out under the old header with a valid CRC-32.
     - high
     - A buffer is freed only when its header is acknowledged and link_tx has
       read its last payload word.
     - transmit queue model (``make model``), +test=review with every payload
       byte compared
   * - 2
     - Region enables came from a one-cycle-old copy of the status.
       An upstream valid on the sixteenth idle cycle met a stale ready and was
       lost as the BUF gate closed.
       An LGOOD or LCRD arriving while TX was off, or a keep-alive request in
       idle U0, was gone before TX's first clocked edge, so headers stayed
       unacknowledged and credits were lost.
     - high
     - Enables are computed in the same cycle from registered sources.
       Events between regions are held levels or counter pairs, and pending
       events, registered valids and busy flags are part of the enable.
       A region closes in two steps, and an arriving event cancels the
       closing.
     - +test=review (a valid on the last idle cycle, LGOOD and LCRD while TX
       is off), +test=power (keep-alive from idle U0), an assertion that no
       event between regions is dropped
   * - 3
     - Credits were returned when a header entered the receive header queue.
       With ``up_rxh_ready`` held low the partner never ran short of credits,
       and the 65th header arrived under a granted credit with no free entry.
     - high
     - An LCRD is returned only while the queue has more free entries than
       the credits outstanding, and for a data packet header only after its
       payload buffer has been emptied upstream.
     - link protocol model (``make model``), +test=credits with
       ``up_rxh_ready`` low for more than 64 headers and then released
   * - 4
     - A lone tx reset in mid-traffic returned the transmit FIFO read pointer
       from 11 (Gray 1110) to 0, a three-bit step into the core's
       synchronizer.
       The core then counted 13 entries in an 8-entry FIFO and resent stale
       sets.
       A lone lane reset did the same to an elastic buffer.
     - high
     - A reset of one domain flushes both sides of every two-clock FIFO that
       it touches through a handshake, and sends the link to Recovery.
       The specification tabulates the outcome of each lone reset.
     - +test=resets (core, tx and one lane, each alone in mid-traffic, with
       an access in the first cycle after it ends), crossings
   * - 5
     - The macro rows did not fit their bands.
       Three back-to-back pairs (50.2 um) with four 8 um channels need
       82.2 um against 67.7 um, the 33.6 um macro exceeded a 33.0 um band,
       and the squeezed channels could not hold the pin registers.
     - high
     - Rows derived from the LEF sizes, at 50 to 95% of the width and 31% of
       the height, with four 6 um channels (74.2 um).
       ``wmask_in`` is tied high, so only the read registers and the input
       hold cells are placed in the channels.
     - the floorplan check in CI (macro legality, orientation, channel
       widths), macros, placement
   * - 6
     - With EB_DEPTH at 12, 20 or 24, a reflected Gray pointer over
       2 x EB_DEPTH states changes three bits at the wrap (23 to 0 for a
       depth of 12), so the core can capture a torn pointer and read stale
       words.
     - medium
     - Pointers count in a cyclic Gray code of 2 x EB_DEPTH states in which
       every step, the wrap included, changes one bit.
     - an assertion of one changed bit per pointer step in every run, over
       many wraps in +test=workload, crossings
   * - 7
     - The 20-bit elastic buffer word had no room for the burst-start tag
       that lane_rx makes from MK0, so the deskew could not align the lanes
       at any burst start.
     - medium
     - The tag takes bit 20 of the elastic buffer word.
     - +test=power (burst start after stall and after hibernate) and
       +test=gear, with the largest lane skew of the specification
   * - 8
     - The 550 ps register port outputs were computed from the core_clk pin,
       with 300 ps of insertion, and missed by up to 110 ps.
     - none
     - Not a fault.
       The upstream and register port budgets count from the mean clock
       arrival at their registers, which the specification now states.
     - sdc, slack (func at the slow and fast corners)
   * - 9
     - The enable budget took 80 ps for the gate's clock and 40 ps for its
       setup.
       The kit gives about 40 ps behind the root buffer and 57 to 73 ps of
       setup for ICGx1 to ICGx5, and more for the DC types.
     - low
     - The budget is about 620 ps, and the DC types are not used.
     - the clock plan report's enable slacks, slack (gating)
   * - 10
     - The plan had no via arrays.
       A single-cut stack from M5 to M8 is about 28 ohm, and three such stacks
       carrying one 128x64 macro's current drop about 30 mV against the
       18.9 mV allowed.
     - medium
     - Multi-cut via arrays at every strap crossing from M5 to M9, and at
       least four M5 straps across each macro's supply strips.
     - ir, with the specification's macro powers
   * - 11
     - A data payload cut short by Recovery is never completed.
       If its header was already acknowledged, the transmit buffer waits for
       a last word that link_tx never reads, and at the receiver the payload
       buffer and the credit for its header are never freed.
       After four such cuts no data packet can be sent or received.
     - high
     - Leaving U0 sets the read-done flag of a cut transmit payload, so its
       buffer is released once its header is acknowledged, by an LGOOD or by
       the advertisement.
       An unacknowledged header is resent with its full payload.
       link_rx ends a cut receive payload with ``up_rxd_tlast`` and
       ``up_rxd_tuser``, which frees its buffer and its credit.
     - +test=cases, and the keep-cut-buffer fault of the transmit queue model
       (``make -C model faults``)
   * - 12
     - The lane gates on tx_wclk are closed while their lanes stall or
       hibernate, and a tx reset did not open them, so the framers behind
       them were never reset.
       A framer could then leave the reset driving a false burst or
       hibernate request to the PHY.
     - high
     - The four lane gates are forced open while tx reset is asserted.
     - +test=cases
   * - 13
     - A symbol error in one symbol of a filler word keeps lane_rx from
       recognising the word, so it enters the elastic buffer as data.
       That lane then runs one word behind the others until the next burst
       start, which in U0 can be far off, and every set after it is garbled.
     - high
     - lane_rx takes a word as filler when one symbol is FLR and the other is
       FLR or carries a decode error, and treats a marker word the same way.
       It also counts every word of a burst and stores the low three bits of
       the count with each word, which grows the elastic buffer word to 24
       bits.
       The deskew compares the four counts at each lockstep read and realigns
       at once when one lane has an extra or a missing word.
       The set read then is flagged as an error, so a damaged header costs
       one retry.
     - +test=cases
   * - 14
     - The framer sent MK0 after a fixed count of filler words, but it cannot
       know when a transmit PHY has finished prepare and sync.
       A PHY that needs longer drops the MK0 word, so the partner's deskew
       finds no tag on that lane and cannot align the burst.
     - high
     - One ready input per lane (``rmmi_tx_ready0`` to ``rmmi_tx_ready3``).
       The framers send filler until all four registered ready inputs are
       high, and then MK0 on all four lanes in the same tx_wclk cycle.
     - every bench run that starts bursts, with PHY models of different
       prepare lengths, +test=cases, +test=power and +test=gear
   * - 15
     - The four lane gates on tx_wclk share one enable, while the
       requirements gate each transmit lane while its own lane stalls or
       hibernates.
     - none
     - Not a fault.
       The framers take one lane command, one registered set of ready inputs
       and one FIFO read pointer, so the four lanes are never in different
       states, and the specification (section Lane clocks) now says so.
     - a check at every tx_wclk edge of every run that all lanes show the
       same burst, hibernate, MK0 and filler state, and a closing check that
       some bursts of the run had PHYs ready on different edges
   * - 16
     - A link command that finds the four-entry receive command queue full is
       dropped.
     - none
     - Not a fault.
       Commands arrive at most one every two core cycles and link_flow takes
       one every two cycles after a start of at most five, so at most three
       entries are held (specification, section Receive side to transmit
       side).
     - +test=credits (a link command in every set for 37 sets from the
       advertisement on), and in every run the link error or missing credit
       that a lost LGOOD or LCRD causes; an assertion in link_rx stops every
       RTL simulation in which a command finds the queue full (commit
       c0e8ec1); in a scratch copy whose link_flow never took a command it
       stopped every bench run
   * - 17
     - The specification gave no bound on when a regional gate closes, so a
       mutant that stops the idle count and keeps TX open survived.
     - low
     - The specification (section Regional gating) now gives the rule: an
       enable is low exactly when none of its sources was active in the 18
       cycles before.
       The idle count changes nothing at the ports, so the mutant still
       survives the bench.
     - mutants; a probe of the TX enable outside the bench saw every closing
       after exactly 18 quiet cycles in all twelve runs
   * - 18
     - A partner burst that starts in the first rx_wclk cycle after a lane
       reset, or during it, loses its MK0 tag on that lane, because the
       elastic buffer write side is still in its flush handshake.
       A partner that is already in Recovery starts no further burst, so the
       deskew never aligns and the link stays in Recovery (139 us until the
       watchdog).
       A burst that starts one or more cycles later trains normally.
     - high
     - The U0 recovery timer also runs in the training phases of Recovery,
       and when it expires both sides start Recovery again with a new burst,
       whose MK0 realigns the lane (commit 9f21fd5).
     - +test=resets, last step: with a 4 us period the link is back in U0
       4.3 us after the reset, through a second Recovery
   * - 19
     - The deskew flagged every symbol of the set read at a realignment, and
       the new rule counts a flagged symbol as out of place.
       A filler word on one lane that arrives as data just before a header is
       dropped by the deskew, so the header's SHP beat is read whole but with
       four flags, is no set, and the next header starts Recovery, where
       release 1.0 took the header.
     - high
     - Only the two symbols of the repaired lane are flagged (RTL patch,
       deskew), so a framing set in the realignment set keeps three symbols
       in place.
       LANE_ERRORS counts two a realignment instead of eight.
     - +test=cases, framing steps: a gained word before a header and before
       an LGOOD
   * - 20
     - The specification argued that a set moved across a beat boundary is no
       set, but striping moves one lane's symbols by a whole set, so that case
       cannot arise, and the argument missed what does.
       It also left open what happens to a command word beat that holds a K
       symbol, which a damaged neighbour can put there.
     - medium
     - Section Framing sets on receive now describes the single-lane slip,
       which the deskew repairs before the set is read, and states the
       release 1.0 behaviour that a command word beat with a K symbol is no
       command and is counted in LCMD_CRC_ERRORS.
       A slip of one symbol inside a lane's words is outside what the block
       repairs, as before.
     - +test=cases, framing steps: a command word beat with a K symbol
   * - 21
     - The outcome tables restated rules of sections Sequence and retry and
       Payload errors without their conditions: a header after an LBAD was
       shown as answered, a lost command as having no effect, and a bad
       CRC-32 as rejected.
     - medium
     - The specification's table gives only the framing decision, and the
       interface table gives the outcomes in U0 outside the wait for LRTY,
       with a lost command's consequences and the delivery with
       ``up_rxd_tuser``.
     - +test=cases, framing steps, and +test=crc_errors for the wait for LRTY
   * - 22
     - After a payload framing error the documents did not say where the
       receiver looks for the next frame, or what an SDP, END or EDB between
       frames does, so the bytes delivered for an SDP with two wrong symbols
       could not be predicted.
     - medium
     - Section Framing sets on receive states the release 1.0 behaviour: the
       payload closes at the failing beat, the search for a frame start
       begins at that beat, and a stray SDP, END or EDB is ignored without a
       count.
     - +test=cases, framing steps: an SDP with two wrong symbols followed by
       an LGOOD, and an END one beat late followed by a header
   * - 23
     - The same received stream gives different counts in release 1.0 and
       1.1, but the ID register read the same value.
     - low
     - ID reads 0x55C1_0002 from release 1.1 on (RTL patch, register_port).
     - +test=registers reads ID after reset
   * - 24
     - Both sides agree a gear change from 3 to 2, and a lone lane or tx
       reset arrives in the gear change before ``rmmi_tx_gear`` changes.
       This side goes to Recovery at gear 3 while the partner completes the
       change at gear 2, so neither receives the other's training sets and
       both restart Recovery every U0 recovery period until a core reset.
     - high
     - Mended in release 1.3. A lone reset no longer ends the gear change
       states, a tx reset in hibernate starts the hibernate time again,
       the lane side takes a new gear only while the lanes hibernate, and
       the change ends only once the lanes report the new gear
       (specification, section Gear change).
     - +test=gear, steps "lane reset at the burst end of a gear change to
       HS-G2", "tx reset at the burst end of a gear change to HS-G1" and
       "tx reset in hibernate before the gear change to HS-G2", which
       failed on release 1.2's RTL
   * - 25
     - The lane reset row said that the MK0 of the partner's new burst
       realigns the lane, but a lane that leaves reset after that MK0 (its
       clock restarted by a burst under way, a reset during Recovery, or a
       long reset) realigns only when Recovery starts again.
     - medium
     - The row now states the one U0 recovery period that this costs.
     - +test=power, lane reset in U2 with the lane clocks stopped, bounds
       the return to U0 by one U0 recovery period
   * - 26
     - At EB_DEPTH 24 with one lane early by 13.7 ns, a gained word on lane 0
       followed by the next set 21 words later leaves two heads waiting when
       the wait limit expires, which is neither a gained nor a lost word, so
       ``deskew_error`` starts Recovery.
     - medium
     - At the wait limit the deskew drops the one waiting head whose count
       is behind every other waiting head, where those others agree, and a
       lost word needs three agreeing heads (section Deskew).
     - +test=review, a gained word on lane 0 with the largest skew and the
       next set 10 to 19 words later, which failed at 11 words (EB_DEPTH
       20) and 16 words (EB_DEPTH 24) before the change
   * - 27
     - A lost word on lane 0 that carried a byte of DW1 and of DW2 is filled
       with 0x00, and for one pair of line bytes in 65,025 the damaged
       header still passes its CRC-16 and is delivered.
     - medium
     - No change in release 1.2: the rule keeps the CRC-16 as the judge of
       DW0 to DW2 (specification, section Framing sets on receive), so that
       a realignment's flagged but intact bytes do not cost a retry, and the
       miss rate is that of the CRC-16 for a two-byte error.
     - None
   * - 28
     - A lane reset was said to send the link to Recovery in every link
       state, while a disabled link stalls its lanes.
     - low
     - The row now says every link state but disabled.
     - None (document)
   * - 29
     - The distance bound of the word counts needs the wait limit rounded
       down (24 cycles, not 24.5, at EB_DEPTH 12).
     - low
     - Section Deskew now says so.
     - None (document)
   * - 30
     - Release 1.2 gives different outcomes from release 1.1 on the same
       received stream, but ID still reads 0x55C1_0002.
     - low
     - Open. The repairs change no register, so ID was left as it is.
     - +test=registers reads ID after reset
   * - 31
     - The partner ends its TS2 exchange with a new gear agreed while this
       side still sends TS2 (about one link latency later), and a lone
       reset on this side arrives in that window.
       This side starts Recovery at the old gear and the partner changes
       gear, so both restart Recovery every U0 recovery period until a core
       reset.
       The same split follows a link disable in that window, and a lone
       reset on the partner side as it would end its exchange after this
       side has ended its own.
     - medium
     - Mended in release 1.4. No rule at one side's end of the exchange can
       tell whether the other side has ended its own, so training at a gear
       other than 3 that stalls for a U0 recovery period returns to gear 3,
       which is left only by a change that both sides agree, and the change
       is then made again (specification, section Gear change).
     - +test=gear, steps "lane reset after the partner ended the exchange
       from HS-G2 to HS-G1", "tx reset after the partner ended the exchange
       from HS-G1 to HS-G2", "link disabled after the partner ended the
       exchange from HS-G2 to HS-G1" and "partner reset after this side
       ended the exchange from HS-G3 to HS-G1", each of which failed on
       release 1.3's RTL
   * - 32
     - In the first version of the release 1.3 repair, the gear sent to
       the lanes followed the gear that they reported.
       A ``core_rst_n`` pulse shorter than a tx_wclk period at gear 1 could
       pass unseen on tx_wclk, so ``rmmi_tx_gear`` stayed at 1 and STATUS
       did not read 0x31 after the reset.
     - medium
     - Mended before release 1.3: from a core reset to the end of the
       transmit FIFO flush the lanes are sent 0, which they take as gear 3
       at once (specification, section Resets).
     - A scratch loopback bench outside the testbench (1 to 20 ns pulses
       at gear 1, all ending at gear 3); no bench step
   * - 33
     - In the same version, CONTROL[0] cleared a few ns into GEAR_HOLD sent
       the old gear to the lanes after the new one, and the lanes took
       both while hibernating, so this side ended at the old gear while
       the partner changed.
     - medium
     - Mended before release 1.3: an agreed gear change ends before the
       link is disabled (specification, section Gear change).
     - The scratch loopback bench (CONTROL[0] cleared 0 to 20 ns into each
       gear state); no bench step
   * - 34
     - A ``tx_rst_n`` pulse of about 1 ns as the lanes drain at the end of
       a burst ends before the stall command reaches tx_wclk, so the
       framers leave reset on the old burst command and start a burst of
       filler before the scrambler is reseeded.
       Seen in GEAR_STALL and, in release 1.2 already, in U0.
     - low
     - Open. Outside the gear change repair.
       The filler burst carries no data and the runs that showed it ended
       in U0 with nothing lost.
     - The scratch loopback bench
   * - 35
     - The tx reset is asserted asynchronously and used as a synchronous
       reset, so if it falls within the setup and hold window of the
       tx_wclk edge that takes a new gear, ``rmmi_tx_gear`` can change on
       the same edge on which ``rmmi_tx_hibern8`` falls.
     - low
     - Open. Found by reasoning and not simulated. A fix would put the
       framers' reset behind one more tx_wclk flop.
     - None
   * - 36
     - In the first form of the row 31 repair, a side returned to its gear
       from before the change when it heard no burst after the change.
       With CONTROL[0] cleared on one side as it entered GEAR_STALL and set
       again 60 us later, that side heard the other's burst while disabled
       and kept the new gear, and the other returned, so the two sides
       stayed split (the RTL before the repair reached U0 0.6 us after the
       enable).
       A 30 us tx reset as one side left GEAR_HOLD did the same.
     - high
     - Mended before release 1.4: hearing the partner does not show that
       the partner hears this side, so the return no longer depends on
       what was heard, and every side whose training stalls at a gear other
       than 3 returns to gear 3.
     - The scratch two-block bench (disable and long tx reset cases)
   * - 37
     - In the same form, hibernate times that differed by about the U0
       recovery period, or a tx reset of about one U0 recovery period in
       GEAR_HOLD, let one side leave hibernate while the other's burst at
       the new gear was still arriving, so it never armed its return, and
       the sides stayed split or returned and changed again without end.
     - medium
     - Mended before release 1.4 as row 36.
       The hibernate time of each side must be well below the U0 recovery
       period of the other (specification, section Gear change, and the
       HIBERNATE_TICKS row of the interface specification).
     - The scratch two-block bench (hibernate time sweep, tx reset in
       GEAR_HOLD)
   * - 38
     - In the same form, U0 recovery periods of 40 us and 10 us with a tx
       reset as one side entered GEAR_STALL left one side hearing the other
       but not heard, and the sides stayed split.
     - medium
     - Mended before release 1.4 as row 36.
     - The scratch two-block bench (unequal U0 recovery periods)
   * - 39
     - A gear command taken in the cycle in which the training ends with a
       gear agreed changes the training sets' gear as this side enters
       GEAR_STALL, so this side changes to the newly commanded gear while
       the partner changes to the agreed one.
     - low
     - Not changed. Both sides then stall at gears other than 3 and return
       to gear 3, and the newly commanded gear is agreed or refused from
       there. Found by reasoning and not simulated.
     - None
   * - 40
     - A core reset of one side while the link runs at a gear other than 3
       takes that side to gear 3 and leaves the other at its gear.
     - low
     - Mended by the row 31 repair: the other side's training stalls and
       returns to gear 3. Found by reasoning and not simulated.
     - None
