Laburnum-XRU design review
==========================

The plan of the block was reviewed before design work by reading it against
the requirements. Concrete cases were worked through it step by step, its
budgets were recomputed, and each finding below is shown by a failing case.
Rows R1 to R13 are the findings that changed the plan. Rows C1 to C6 are
further cases found by reading the plan, each with its outcome in the design.

The last column names where each case is exercised, as a run of the
testbench by its name or as a flow run. None of these runs has been made yet,
and their results go to the run records. A serious finding breaks the
function or a target in the case shown. A minor one holds only within a
stated budget.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Headers A and D of one exchange with two others between them. D reads the bank before A writes back, and by D's stage 7 A has left stage 9, so D updates a stale context (relative offset 0 instead of 2,048) and its write-back erases A's update. Distance 4 fails the same way.
     - serious
     - Stage 7 takes the newest copy from stage 9, the write-backs of one and two cycles before (two registers) or the bank, with selects from the stage-4 compare.
     - ``models``, ``exchanges`` (same-exchange pairs at distances 1 to 6, with and without a bank conflict)
   * - R2
     - A write-back queued behind two reads of its bank takes the bank two cycles late and stalls a later header at stage 5, which then writes back 10 cycles after it was merged.
     - serious
     - The merge computes bank and row and holds a header one cycle when its read would meet a write-back to the same bank and another row. Write-backs never wait, and the write queue is gone.
     - ``models``, ``exchanges`` (same-bank bursts against write-backs), ``workload`` (a monitor fails any header that takes more than 9 cycles)
   * - R3
     - Three headers reach tracker stage 4 in consecutive cycles. The first writes its entry after the third took its match vector, and the third's bypass checks only the second, so it allocates a duplicate entry, or with a full tracker writes into an entry the first has just taken over.
     - serious
     - Stage 5 compares key, chosen entry, allocation and free with the headers in stages 6 and 7.
     - ``models``, ``tracker`` (one sequence at distances 1 to 4 with allocation and free, at 8 and 64 entries, and with the tracker full)
   * - R4
     - A 2,112-byte frame's header wrote back about 56 cycles after its SOF and about 290 before its EOF. A CRC error, a missing EOF or a lane reset in mid-frame had then already moved SEQ_CNT and the relative offset, and a bit error in OX_ID updated another exchange.
     - serious
     - The merge releases only complete frames. Only frames with a good CRC and a proper EOF update contexts and tracker, and the others are recorded with their error flags.
     - ``errors`` (frames with a CRC error, cut short, or cut by a lane reset, each followed by frames of both exchanges)
   * - R5
     - With ``out_tready`` low, 512 one-page frames hold 114,688 bits of headers, more than the block's flops, and 107 to 146 records wait behind a maximum frame on lane 0. Nothing said what happens when the header store fills.
     - serious
     - Every frame owns pages, and its header and metadata live in its first page. A frame reserves 17 pages at its SOF or is dropped whole and counted. Lane queues are linked through the descriptors.
     - ``backpressure`` (``out_tready`` low for 2 us at full load, drop counts and every page returned, and a maximum frame on lane 0 with minimum frames on lanes 1 to 3, with no drops and order kept)
   * - R6
     - 4-byte payloads at six fill words arrive at 425 M frames a second. A two-beat record head and a payload beat need 326 Gb/s against the stream's 281.6 Gb/s.
     - serious
     - A record packs 40 bytes of metadata and header and then the payload into 32-byte beats. The worst case is 0.84 beats a cycle at 28-byte payloads, and read responses use the rest.
     - ``rate_sweep`` (payloads of 0 to 64 bytes on all four lanes), ``workload`` (``bench_lane_rate_pct``)
   * - R7
     - ``rx_clk2`` stops with its write pointer at 13 and ``core_rst_n`` pulses. The write side never resets and the read side replays 13 stale entries. Or lane 2 stops in mid-frame, every later record waits for its EOF, and the payload buffer fills in about 3 us.
     - serious
     - A core reset asks each write side to reset through a request and acknowledge pair, and a read side starts only after the acknowledge. A frame with no new word for 64 core cycles is closed as truncated.
     - ``stop_clock`` (``rx_clk2`` stopped in mid-frame with and without a ``core_rst_n`` pulse, then restarted), ``reset_cdc``
   * - R8
     - The realigner wrote the first entry in the SOF's own cycle for word 0 and one lane cycle later for words 1 to 3, so SOFs entering together at word 0 and word 3 were stamped up to 7 core cycles apart.
     - serious
     - The realigner has the same latency for every SOF position.
     - ``align`` (SOFs at every word position, lane clocks at +100 and -100 ppm with random phase, on the RTL and on the netlist with delays)
   * - R9
     - Stamps stay within 4 cycles only while the lane-to-lane difference D stays under 375 ps. Lane 0 at 120 ps of insertion and 150 ps of Gray delay against lane 3 at 380 ps and 500 ps gives 610 ps, and stamps 5 cycles apart.
     - minor
     - D is budgeted at 300 ps and reported with the Gray bus figures.
     - Gray bus report (lane to lane, on the routed layout), ``align`` on the netlist with delays
   * - R10
     - The drawn floorplan was 370 um wide, but its west region, pair-columns, descriptor column and east channel alone took 90 + 260.6 + 16.7 + 10 = 377 um. It left 2 um in height.
     - serious
     - Width and height stack-ups derived from the macro sizes with minimum widths, descriptors stacked in the east strip with their pins east, M5 to M7 routed over the macros, and pin channels sized from the congestion map.
     - floorplan check (macro legality, keep-outs, utilization, pin sides), ``signoff``
   * - R11
     - The output budget leaves 909 - 500 - 30 = 379 ps. A port register at 320 ps of insertion gives 1.05 x (320 + 55 + 25) = 420 ps and fails by 41 ps, and at 380 ps by 104 ps.
     - serious
     - The output pins sit on the south half of the east edge and the output stream's registers stay on the register tree. Revised after the first layouts: sign-off counts port budgets from the mean clock arrival at the port registers and holds them within 30 ps of that mean, so the case above does not arise and an early branch would break that rule. The first plan's early branch and 280 ps insertion budget are withdrawn.
     - ``signoff`` (setup and hold slack of every ``out_*`` and ``cfg_*`` port path at SS and FF in func, listed in the run records), clock report (port registers against the 380 ps and 60 ps limits of every clock)
   * - R12
     - A 555 um route from the SW pin to the lane 3 reader is about 280 ps of trunk plus about 140 ps of root, gate and leaves, 420 ps against the 380 ps limit.
     - serious
     - Trunk on M6 and M7 with double width and spacing and large buffers about every 100 um, budgeted at 220 ps. Leaves add a gate and one level, for 340 ps at the farthest sink.
     - clock tree insertion script (lane 3 reader, payload clock pins, output registers), ``signoff``
   * - R13
     - The specification's cell ceiling is 170,000, twice the estimate, but sign-off on this machine fits about 110,000. A first synthesis of 130,000 cells is still 110,800 at 8 entries.
     - serious
     - Above that limit the entry count goes below 8 as the requirements allow, and the planned size is corrected. The ceiling stays a ceiling.
     - the first synthesis in the run records, ``signoff`` early run on the synthesized netlist
   * - C1
     - A command goes from originator to responder and its response comes back with S_ID and D_ID swapped. Keyed on S_ID and D_ID as they stand, the two directions hashed to different contexts, so no response closed its exchange.
     - serious
     - Fixed. The originator is taken from the Exchange Context bit of F_CTL, so both directions give one key (*Laburnum-XRU interface*, "Exchanges and contexts").
     - ``exchanges`` (commands, data and responses in both directions), ``models``
   * - C2
     - A lane reset while the lane's recovered clock was stopped never reached the write side, and when the clock ran again the read side replayed old frames.
     - serious
     - Fixed. Lane resets use the same request and acknowledge pair as the core reset.
     - ``resets``, ``reset_cdc``, ``stop_clock``
   * - C3
     - Contexts from before a core reset stayed valid after it, since reset does not clear the banks, and a row left from before, or a random row after power-up, could match a new frame.
     - serious
     - Fixed. After a core reset every row is written EMPTY with epoch 0 before any lane starts.
     - ``resets`` (core reset in mid-traffic and from a random start state, then frames of the old exchanges)
   * - C4
     - With words mapped straight to banks, word 1 of every first page fell into bank 1 or bank 9, so every frame's header write and every header load for the merge queued on two of the sixteen one-port payload banks.
     - serious
     - Fixed. The bank is rotated by the page number, lane writes have priority with short per-lane write queues, and the bank budget is in *Laburnum-XRU specification*, "Payload buffer, pages and chains".
     - ``workload``, ``rate_sweep``
   * - C5
     - Freeing a tracker entry at End_Sequence hid late and repeated frames of that sequence, which found no entry, took a new one and went unflagged.
     - serious
     - Fixed. An ended entry is kept and taken over only when no free entry is left, so late and repeated frames are still flagged.
     - ``tracker``
   * - C6
     - Two open exchanges hashed to one row. Which of them kept the row, and how the other's frames were flagged, was undefined, so a testbench could not check it.
     - serious
     - Fixed. An open exchange keeps its row until it closes. A command for another exchange on that row is flagged collision and counted, and that exchange's later frames find no context.
     - ``exchanges``, ``models``

These cases were also worked through and closed without a change: pin counts
and pitch on every edge, the lane input budget, the Gray buses inside the
lane band, the context forward loop (about 365 ps of 834 ps), the registered
bank mux, the tracker compare and read mux, ``core_rst_n`` to lane 3 within
800 ps, the spread of SOF stamps before path differences, and the bandwidth
of the payload and descriptor banks. These rest on reasoning and estimates,
not on runs.

Metal-only change 1
-------------------

The change of release 1.2 (a seed write refused while status bit 1 reads 1,
and the revision register) and its metal-only procedure were reviewed in the
same way before the RTL patch, against the specification and the change
alone. Rows E1 to E9 are its findings. The tests named in the last column are
in the tests patch of the change (``eco/eco1/tests.patch``), in the
configuration unit test (``tb_config``) or the testbench's ``config`` run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The cycle in which status bit 1 is tested was not stated. Tested at acceptance, a second write one cycle behind the first is still taken and the epoch moves by 2. Tested in the write's own seed_write cycle, every write refuses itself.
     - serious
     - The refusal is decided in the cycle after acceptance, on the bit that a read accepted in the same cycle returns, and bit 1 reads 1 with no gap from the seed_write cycle to the end of the pass.
     - ``tb_config``: second write at 1 to 8 cycles behind the first, each from reset, and a status read in every other cycle to the pass's end
   * - E2
     - A pass waiting for the initialisation after a core reset was not covered by bit 1, so software could read 0, write, and be refused once the pass started.
     - serious
     - Bit 1 reads 1 while the pass waits and while it runs. The first write after the reset is taken, and a second one before the pass ends is refused and counted.
     - ``config``: status poll from a write during the initialisation through the waiting and running pass, a second write refused, a later one taken
   * - E3
     - The specification restarted the pass on every seed write. A refused write that still restarted it would keep bit 1 at 1 for as long as software retried.
     - serious
     - Only an accepted write restarts the pass, and the text says so in both documents.
     - ``config``: refused writes 1,000, 2,000 and 3,000 cycles after an accepted one; bit 1 falls within 4,200 cycles and bad commands rise by 3
   * - E4
     - A refused write and a malformed beat in one cycle, or one beat that is both, could be counted once or twice.
     - serious
     - Both are counted at the same stage from the same beat, a malformed beat is never a seed write, and each beat adds at most 1.
     - ``tb_config``: refused write between two malformed beats (+3), a seed write with ``cfg_tkeep`` 0x7F and one with bits 55:48 set (+1 each), counter wrap from 0xFFFFFFFE
   * - E5
     - Every sign-off check compares the changed layout with the patched RTL's synthesis, so an error in the RTL patch would pass them all.
     - serious
     - The patched bench with the new cases runs on the patched RTL and, as gate simulation, on the changed netlist, and the sign-off's rtl check compares that netlist with the patched RTL itself.
     - ``config`` in the change's sign-off (bench run on the patched copy; gatesim and rtl run in the change's whole sign-off); eight broken copies of patch 6's RTL were each caught by the new cases; patch 8's RTL passed the unit test and the bench, and the broken copies were not made again on it
   * - E6
     - Base layers checked against a rebuild, not the released layout, would pass a rebuild that differs from release 1.1.
     - serious
     - The rebuilt database must have release 1.1's SHA-256 before the change starts from it.
     - run record "Metal-only change 1" (rebuild SHA-256 78d5f9ac..., equal to release 1.1)
   * - E7
     - A spare flop would add a clock sink, an unscanned flop and a shift hold path.
     - serious
     - Patches 1 to 7 used no state and missed setup by 111 to 415 ps, since the refusal waited for the decode of address 1 in its own cycle. Patch 8 registers the address compare a byte at a time as the beat is taken, on two spare flip-flops: their clock pins join the nearest ``core_clk`` leaves and are the only clock tree change that the frozen check admits; their scan pins stay tied, so the 16 chains keep their order and length and the two registers are not scanned; their inputs come from the beat's pins, like ``address_q``, with no reset, and only ``write_q``, which is reset, makes them count.
     - frozen check (12 of 12 items, ``frozen.except`` admits the two clock sinks); sign-off slack, shift hold at FF +5.1 ps into the low-byte register (+2.80 ps before the stage's repeaters); ``make eco`` compares both spares as the new registers (run record "Metal-only change 1", patch 8)
   * - E8
     - 112 clusters of 13 spare cells make 1,456, not the 1,680 stated.
     - minor
     - The 1,680 count includes the two tie cells of each cluster (15 a cluster). The integration notes give both.
     - cell report of both layouts
   * - E9
     - A revision decode on the low address bits would make 0x0027, 0x002F or 0x0107 read 1 in bit 0.
     - minor
     - All 16 address bits are decoded, and every other unknown address still reads 0.
     - ``tb_config`` and ``config``: reads of 0x0007, 0x0017, 0x0107, 0x8007, 0x000F, 0x0027 and 0x002F; the layout's logic check found 0x0047 reading 1 in a first patch, whose support missed address bit 6
