Laburnum-XRU specification
==========================

Laburnum-XRU is the exchange reconstruction unit of a storage network
analyzer. The analyzer taps two 64GFC links in both directions, so each copy
of the block receives four capture lanes, and the chip carries four copies.
The block finds every Fibre Channel frame on its lanes, stamps it with its
time of arrival, follows the exchange and the sequence it belongs to, and
sends one record per frame in time order on a 256-bit AXI4-Stream. A record
carries the frame's header and payload together with what the block learned
about it, such as a new or closed exchange, a wrong relative offset, or a
frame that arrived late or twice.

The block is one flat ASAP7 level, ``xru``, of about 107,000 cells and 38
SRAMs. Each lane runs on its own recovered clock (``rx_clk0`` to ``rx_clk3``,
425 MHz) up to the write side of its lane buffer. Everything after that runs
on ``core_clk`` at 1.1 GHz. What the block shows at its ports and registers
is specified in *Laburnum-XRU interface*, and this document does not repeat
it. Here we explain how the block works inside and derive its main sizes and
margins.


Design
------

Units
~~~~~

The requirements divide the block into six units: the lane receivers, merge
and deskew, the header parser, the exchange context engine, the open-sequence
tracker and the record builder. Two further modules serve them. The payload
buffer holds every frame between its lane and its record, and the
configuration block holds the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Unit
     - Instance
     - Clock
     - Memories
   * - Lane receiver, write side
     - ``u_lane0`` to ``u_lane3``
     - ``rx_clkN``
     - three two-clock 32x46 register files a lane, written here
   * - Lane receiver, reader
     - ``u_lane0`` to ``u_lane3``
     - ``core_clk``
     - the same register files, read here
   * - Payload buffer
     - ``u_payload``
     - ``core_clk``
     - sixteen 256x128 payload banks, two 256x64 descriptor banks
   * - Merge and deskew
     - ``u_merge``
     - ``core_clk``
     - flops
   * - Header parser
     - ``u_parser``
     - ``core_clk``
     - none
   * - Exchange context engine
     - ``u_context``
     - ``core_clk``
     - eight 256x128 context banks
   * - Open-sequence tracker
     - ``u_tracker``
     - ``core_clk``
     - flops
   * - Record builder
     - ``u_record``
     - ``core_clk``
     - none
   * - Configuration
     - ``u_config``
     - ``core_clk``
     - flops

That gives 12 register files, 24 macros of 256x128 and 2 of 256x64, the 38
SRAMs of the block. SRAMs, clock gates and synchronisers sit behind the
wrappers ``xru_sram_32x46``, ``xru_sram_256x128``, ``xru_sram_256x64``,
``xru_clock_gate`` and ``xru_sync``. The 256x128 and 256x64 macros have one
port and no write mask.

From lane to record
~~~~~~~~~~~~~~~~~~~

It is easiest to follow one frame. The PCS of lane 2 delivers four 32-bit
transmission words a cycle on ``rx2_data``. The lane receiver drops the fill
words, finds the SOF, and writes the frame into its lane buffer 16 bytes an
entry, with frame word 0 at the bottom of the first entry. It checks the CRC
as the words pass, and marks the last entry with the end code and the CRC
result. The write pointer crosses into the core domain in Gray code.

The lane reader reads each entry in the core cycle after its pointer arrives,
and the cycle in which it reads the first entry is the frame's stamp. It
hands every entry to the payload buffer, which reserves 17 pages at the first
entry and writes the frame into a chain of 128-byte pages, leaving word 0 of
the first page for the record metadata. When the last entry arrives, the
frame joins lane 2's queue of complete frames, and the payload buffer loads
the first 64 bytes of its first page for the merge.

The merge adds lane 2's offset to the stamp and releases the frame once no
lane can still deliver an earlier one. On release it hashes the exchange key
into a context bank and row. The header then passes nine stages (the merge
register, two parser stages and six context stages) to write-back. On the way
the context engine reads the exchange's context, updates it and writes it
back, and the tracker checks the sequence count beside it. At write-back the
context engine writes the record metadata into word 0 of the frame's first
page. The record builder streams the page chain onto the output stream and
frees the pages once the last beat has been accepted.


Unit operation
--------------

Lane receiver
~~~~~~~~~~~~~

The lane inputs are registered on ``rx_clkN`` at the north edge. An ordered
set is decoded from its K28.5 byte and its bytes 1 to 3 as in
*Laburnum-XRU interface*, section "Lane input". SOF and EOF delimit the
frame, every other ordered set is a fill word and is removed, and data words
outside a frame are discarded.

The realigner places frame word 0 at bits [31:0] of the first entry. The
frame starts in the word after the SOF, so its first four words come from the
SOF beat and the beat after it:

=============  ===========================  ===========================
SOF in word    frame words from SOF beat    frame words from next beat
=============  ===========================  ===========================
0              0, 1, 2                      3
1              0, 1                         2, 3
2              0                            1, 2, 3
3              none                         0, 1, 2, 3
=============  ===========================  ===========================

An entry is queued in the lane cycle in which its fourth word arrives. In
every case above the first entry is complete with the beat after the SOF
beat, so we write it a fixed number of lane cycles after the SOF beat whatever
the SOF's position. This fixed latency is what keeps frames that enter the
lanes together within the alignment bound derived under "Lane reader and
stamp". The realigner holds at most three words of the previous beat and
rotates the new beat by the word position latched at the SOF.

A full entry is marked as its frame's last when the frame ends later in the
same beat or with the first event of the next beat, which the realigner sees
in the input register. Otherwise the entry goes as an open entry, and if the
frame then ends with no further word, an entry of no words carries its end
code and CRC result.

The words of an unfinished entry (one to three) are written as an open entry
in any lane cycle in which the write queue runs empty and the beat makes no
entry. The frame's SOF beat is left out, so the first entry's latency stays
fixed. When the entry grows, it is written again and goes to the same chain
word in the payload buffer. Every word received therefore reaches the lane
buffer soon after it arrives, and a frame that the core's time-out cuts keeps
it. For example, a frame with 13 data words followed by a long run of fill
words writes three full entries and then its 13th word alone, and the
time-out gives a record of 52 bytes.

The ten status bits of an entry are ``crc_ok``, the end code, the word count
less one, the SOF code and ``first``, from bit 137 down. The end code and the
word count field tell the kinds of entry apart:

========  =================  ============================================================
End code  Word count field   Entry
========  =================  ============================================================
0 to 4    words less one     last entry, ended by EOFn, EOFt, EOFni, EOFa or truncated
5         0                  last entry of no words, truncated
6         EOF code           last entry of no words after the first, ended by that EOF
6         0, ``first`` set   marker of a frame dropped whole
7         3                  full entry that is not the last
7         0 to 2             unfinished entry, written again when it grows
========  =================  ============================================================

An SOF followed directly by an EOF gives a first entry of one word with the
EOF's code and ``crc_ok`` clear, whose record has length 0.

The CRC-32 is computed on the entries as they are written, 128 bits a cycle,
with the entry's word count (1 to 4) selecting one of four update functions.
An unfinished entry leaves the register as it was, and the entry that
completes it takes all its words, so every word enters the CRC once. At the
last entry the register is compared with the residue given in
*Laburnum-XRU interface*, section "Lane input", and the result is stored in
the entry as ``crc_ok``. An entry of no words compares the register as the
frame's previous entry left it. A frame is closed as truncated at an SOF
while it is open and when a 536th data word arrives, and then its CRC is not
judged.

Write queue
'''''''''''

The lane buffer takes one entry a lane cycle, and the write queue in front of
it holds four. A beat makes at most four entries, one for each SOF, each EOF
of an open frame and each data word that completes an entry or passes the
length limit. The depth follows from three facts:

* A frame of n data words (n at least 1) that ends in an EOF makes
  ceil(n / 4) entries and spans at least n + 3 words (its SOF, its EOF and the
  fill word before the next SOF), so no more than one entry a beat. Any run of
  k beats then makes at most k + 1 entries, one of them for the frame that the
  run starts in, and at most two entries wait.
* A frame with no data word, or one cut by an SOF, spans fewer words than
  that. An empty frame makes one entry from as little as one word, and a cut
  frame of n words makes ceil(n / 4) entries from n + 1 words. Each such frame
  can leave one more entry waiting until a beat without entries.
* A first entry that does not end its frame is taken only with a second place
  free, because its frame can make two entries in its last beat.

Two places for the first case, one for a cut or empty frame and one kept for a
frame's last entry make four. Frames that end in an EOF, with one cut or empty
frame among them at a time, therefore never lose an entry in the queue.

A run that makes more entries than that, such as four SOFs a beat, is handled
frame by frame. A frame whose first entry finds no room is dropped whole, its
later entries are discarded, and a marker entry counts it in the lane's drop
counter. The realigner writes a marker in a lane cycle with nothing else to
write, after any unfinished entry, and keeps up to 65,535 dropped frames
waiting for their markers. Drops beyond that are not counted. A frame that
was taken never loses an entry to the queue while the lane buffer has room.
Only a stopped core clock fills the lane buffer, and an entry that then finds
the queue full ends its frame at the newest entry still queued, marked as
truncated.

Lane buffer and Gray pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane buffer holds 32 entries of 138 bits, 128 of data and 10 of status.
The three 32x46 register files (``g_buf[0..2].u_buf``) hold slice k of an
entry in bits [46k+45:46k]. They are written on ``rx_clkN`` and read on
``core_clk``, so the data itself crosses inside the macros and only the
pointers cross in logic.

Both pointers have 6 bits, 5 of address and a wrap bit. The write pointer is
kept in binary and registered in Gray code in ``wr_gray_q``, which is caught
in the core domain by ``u_wr_gray_sync``. The reader's pointer returns the
same way, from ``rd_gray_q`` through ``u_rd_gray_sync``. The Gray register
is updated on the same edge as the entry's write, and the core sees it at
least two core cycles later, when the entry has long been written.

The buffer cannot fill, so the write side has no stall. The longest time for
which the writer can count an entry as in use is the pointer round trip:

=================================================================  ==========
Step                                                               Bound (ns)
=================================================================  ==========
write pointer to the core synchroniser (Gray bus)                  0.80
capture and two flops, one cycle more if metastable (3 x 0.909)    2.73
read in the next core cycle                                        0.91
read pointer to the lane synchroniser (Gray bus)                   0.80
capture and two flops on the lane clock (3 x 2.353)                7.06
round trip                                                         12.30
=================================================================  ==========

That is 12.30 / 2.353 = 5.2 lane cycles, so with one entry a lane cycle (the
write queue's rate, whatever the beat makes) the writer counts at most 6 of
the 32 entries in use.

The Gray bus budget is a data path of at most 800 ps and a bit-to-bit arrival
spread of at most 150 ps. The read pointer can change in every core cycle, so
two successive values are 909 ps apart at the source. With the spread at 150
ps, two successive changes never overlap at the synchronisers, so a sample
taken during a change sees one bit in motion and resolves to either the old
or the new pointer. The 800 ps bound keeps each change well inside one core
cycle, and it also bounds the part of the stamp latency that depends on
routing (see "Lane reader and stamp"). The write pointer changes at most every 2,353 ps, so the same budget
holds it with more room. The Gray bus report measures every bus on the routed
layout.

Lane reader and stamp
~~~~~~~~~~~~~~~~~~~~~

The reader compares the synchronised write pointer with its own read pointer
and reads one entry in every cycle in which they differ. It never stalls, and
the payload buffer accepts every entry. The core reads at 1.1 GHz and the
lane writes at most at 425 MHz, so the reader is idle again long before the
next entry arrives, and each entry is read in the cycle after its pointer
becomes visible. The core keeps a free-running 32-bit cycle count (``now``,
kept by the merge), and the stamp of a frame is ``now`` in the cycle in
which its first entry is read. Nothing adds lane-dependent latency ahead of
that read. The reader presents a first entry to the payload buffer at most 2
cycles after its read.

When 64 core cycles pass after the read of an open frame's latest entry
without another, the reader closes the frame as truncated with a ``close``
entry. This keeps a lane whose clock stopped in mid-frame from holding the
merge. The count starts at the frame's first entry, which the lane writes
once the frame has a data word, so a frame without a data word is not timed
and ends at its next SOF or EOF. A marker is passed on as an entry with both
``first`` and ``close`` set, which the payload buffer counts as a drop, and it
does not count as an entry of the open frame. The reader starts only after the
context banks are initialised and the lane's reset handshake is complete (see
"Resets").

Frames that enter the four lanes together must be stamped within 4 core
cycles of one another. Two lanes capture the same SOF beat on their own clock
edges, which can be up to one lane period (2,352 ps) apart. Both then pass
the same number of their own cycles to the write of the first entry, and
their pointers reach the core synchronisers with a further difference D, the
largest lane-to-lane difference in ``rx_clkN`` insertion, Gray bus delay and
``core_clk`` latency at the synchronisers. Two events that far apart are
caught by core edges at most ceil((2,352 + D) / 909) cycles apart, and either
synchroniser may take one cycle more to resolve. The bound is therefore
ceil((2,352 + D) / 909) + 1 cycles.

==========  ========================  =====================
D (ps)      (2,352 + D) / 909         stamp spread (cycles)
==========  ========================  =====================
0           2.59                      4
300         2.92                      4
375         3.00                      4
400         3.03                      5
==========  ========================  =====================

Four cycles hold while D stays at or under 375 ps. We budget D at 300 ps, and
the Gray bus report gives it lane to lane on the routed layout. The 200 ppm
between lane clocks moves the edges by about 0.5 ps a lane cycle, a few
picoseconds over this path, which the room between 300 and 375 ps covers.

Payload buffer, pages and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload buffer holds 64 KB in 512 pages of 128 bytes, eight words of 16
bytes a page. Each page has a 64-bit descriptor in the two 256x64 macros,
which chains the pages of a frame and links complete frames into their lane's
queue. A free list holds the pages in use by no frame, and a counter holds
the pages reserved by open frames.

At a frame's first entry the lane's writer reserves the pages of the largest
frame, or drops the frame whole when fewer are free. Word 0 of the first page
is left for the record metadata and frame entry k goes to chain word k+1, so
the first page holds entries 0 to 6 and every further page holds 8. The
largest frame is 24 header, 2,112 payload and 4 CRC bytes, which is 535 data
words and ceil(535 / 4) = 134 entries:

* in bytes, 16 + 24 + 2,112 + 4 = 2,156 bytes, and 2,156 / 128 = 16.8, so 17 pages,
* in entries, 7 + 8 x 16 = 135 entries fit in 17 pages and 7 + 8 x 15 = 127 do not fit in 16.

Pages are taken from the free list as the frame grows and chained through
their descriptors. An unfinished entry from the lane (see "Lane receiver") is
written to its chain word like any other, and the entry that completes it
writes the same word again, so a frame closed in between keeps its words.
The record leaves out the CRC word, so when an unfinished entry of only that
word began a page (16 + L a multiple of 128), the frame ends on the page
before and the writer gives the page back. The allocator queues such pages
and returns them to the spare pages and the count one a cycle, lowest lane
first, within three cycles. At the last entry the writer stores the frame's
length, CRC result and end code in the first page's descriptor, returns the
unused part of the reservation, and queues the frame on its lane. Every frame,
a header-only frame too, owns at least one page, so the number of frames that
can wait is bounded by the 512 pages and not by flops. A record's pages
return to the free list when its last beat has been accepted. A lane reset
closes the lane's open frame as truncated, which still gets its record, and
returns its reservation.

For the merge, the buffer loads words 1 to 4 of the oldest complete frame's
first page (frame bytes 0 to 63), which cover the header and the command
fields of every protocol. While a lane has a frame in progress or complete
but not yet loaded, it shows that frame's stamp to the merge instead.

Page offers
'''''''''''

The class of page p is p[2:1], and word w of a page of class c lies in bank
group (c + w) mod 4 (see "Bank mapping" below). Lane L owns group slot + L in
a cycle, so it can start a frame only in a page of class slot + L - 1, whose
word 1 falls in its group, and cross into a new page only of class slot + L.
It meets every class once in four cycles.

In every cycle each class offers pages from registers: its lowest spare page
to the first entry that fits it and its highest spare page to the crossing
that fits it. A writer reports its take one cycle later, so an offered page
stays out of the spare pages for two cycles and then goes back unless it was
taken. A crossing in a class without a spare page gets one of these pages
that was not taken, and as a last resort the page on offer in the same cycle,
an offer that is void if the page turns out taken. A first entry gets a page
when two are spare, or when one is spare and the crossing has an older page.
A page is therefore never given twice, and a class offers a crossing page in
every cycle in which it holds a free page that was not taken. The
reservation counts every free page
(*Laburnum-XRU interface*, "Page reservation and drops"), and at all times
the free pages are at least the reserved pages not yet taken. A frame that
holds a reservation always finds pages that it can take.

A crossing goes without a page in a cycle only when the class it meets has no
free page, or is down to the two pages on offer in the cycle before and the
one offered to it was taken then, at the crossing of lane L + 1 or by a first
entry. We bound the wait of one crossing like this:

* It cannot meet four empty classes in a row. The other lanes would have to take every page that was free four cycles before, and lane L's own reserved page keeps at least one more page free than their reservations cover. A frame granted in those cycles needs 17 pages free beyond the reservations, 18 in all, and three lanes take at most 12 pages in four cycles.
* When the classes around it are empty and the class it meets holds at most two free pages, the other lanes hold at most one reserved page between them, so a page is taken away in front of it at most once. A page freed meanwhile lies in a class that the lane meets within four cycles.

A crossing therefore meets at most three empty classes, one class whose page
was just taken and three more empty classes, and takes a page within seven
cycles of waiting. A first entry is never refused by a take, because a first
page is always a spare page. A class that has no first page to give holds at
most four free pages, and the frame's own 17 reserved pages keep at least 17
pages free beyond the other lanes' reservations, so a first entry meets at
most three such classes in a row and waits at most three cycles.

The writer's entry queue holds four entries. Entries arrive at most one a
lane cycle, 2.353 ns or 2.59 core cycles, and the reader never stalls. A word
inside a page waits at most three cycles for its group, so the entry before a
crossing that arrives in cycle a has arrived by cycle a - 2 and is written by
cycle a + 2. The crossing is then written by cycle a + 3 + 7 = a + 10. The
fourth entry behind it arrives 4 x 2.353 = 9.41 ns or 10.35 cycles after it,
in cycle a + 10 at the earliest, which is the cycle in which the crossing
leaves the queue, so four places are enough. A first entry is written by
cycle a + 8, also when it follows a crossing, because its grant in cycle a
finds at least 18 pages free and the crossing then waits at most three more
cycles. If an entry still found the queue full, the writer would not store it.
It would end the frame as truncated with what the frame has written and drop
the rest of the frame, so no entry is overwritten.

Example: page use behind a maximum frame
''''''''''''''''''''''''''''''''''''''''

A maximum frame on lane 0 with minimum frames on lanes 1 to 3, all offsets
zero, is the case that makes most frames wait. Lane 0's frame holds the
release from its SOF to its EOF, and the minimum frames of lanes 1 to 3 pile
up behind it.

* Lane 0: 537 words with SOF and EOF, 134 lane cycles from the SOF beat to the last data word, 134 x 2.353 = 315 ns or 347 core cycles.
* Lanes 1 to 3: a minimum frame is SOF, six header words, the CRC word and EOF, with six fill words, 15 words or 3.75 lane cycles, 8.82 ns or 9.7 core cycles. Three lanes complete 3 / 9.7 = 0.31 frames a core cycle.
* Lane 0's record starts about 12 cycles after its EOF (our estimate for the header load, the release and the nine stages) and takes ceil((16 + 2,136) / 32) = 68 beats, so its pages return about 347 + 12 + 68 = 427 cycles after its SOF.
* By then 0.31 x 427 = about 131 one-page frames of lanes 1 to 3 wait.

At that point about 131 + 17 + 3 = 151 pages are in use, counting one page for
each open frame on lanes 1 to 3. Counting the full reservations of those three
open frames, 131 + 17 + 3 x 17 = 199 pages are committed. That is well under
512, so no frame is dropped. After that the waiting records of two beats
drain at half a record a cycle against 0.31 arriving. The lane offsets
(at most 63 cycles) add at most 63 x 0.31 = 20 frames to this figure.

Bank mapping
''''''''''''

Page p, word w lives in bank ({p[0], w} + p[4:1]) mod 16, at row p[8:1]. A
row of the sixteen banks therefore holds the pair of pages p and p+1 (p
even), whose 16 words fill all 16 banks once. The rotation by p[4:1] moves
each pair one bank further than the pair below it:

=====  =====  ======================================
Page   Row    Banks of words 0 to 7
=====  =====  ======================================
0      0      0, 1, 2, 3, 4, 5, 6, 7
1      0      8, 9, 10, 11, 12, 13, 14, 15
2      1      1, 2, 3, 4, 5, 6, 7, 8
3      1      9, 10, 11, 12, 13, 14, 15, 0
=====  =====  ======================================

Word 1 of a first page holds frame bytes 0 to 15, which every frame writes
and the merge reads. Without the rotation it would always fall in bank 1 or
bank 9. With it, word 1 of page p is in bank (8 p[0] + 1 + p[4:1]) mod 16,
which takes all 16 values over any 32 consecutive pages, so the header
traffic spreads over every bank. The two words of an output beat are words
2j and 2j+1 of one page and always sit in two different banks.

The banks have one port, so every access of a cycle must find its bank free.
Lane writes come first, and each lane has a short write queue that absorbs a
conflict by waiting a cycle. The record builder's reads wait for a grant.
The table gives the accesses a cycle at four lanes of line rate with six fill
words, with the header load counted at four words a frame.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Access a core cycle
     - minimum frames
     - 28-byte payload
     - maximum frames
   * - frames a cycle
     - 0.412
     - 0.281
     - 0.011
   * - lane writes (entries)
     - 0.82
     - 1.12
     - 1.53
   * - metadata writes
     - 0.41
     - 0.28
     - 0.01
   * - header loads for the merge
     - 1.65
     - 1.12
     - 0.05
   * - record builder reads (two a beat)
     - 1.65
     - 1.69
     - 1.55
   * - total, of 16 bank cycles
     - 4.53 (28%)
     - 4.21 (26%)
     - 3.13 (20%)

Each bank is busy in under a third of the cycles on average, so a lane
write rarely waits, and then for one cycle. The descriptor banks see a few
accesses a frame and are not a limit.

Merge and deskew
~~~~~~~~~~~~~~~~

The merge releases frames in the order of their offset stamps, the stamp plus
the lane's offset register. The offsets make up for the tap cables. For
example, if lane 0's tap cable is 8 m longer than the others (40 ns at 5 ns a
metre), its frames arrive 44 core cycles late, so lanes 1 to 3 get an offset
of 44 and lane 0 an offset of 0.

In each cycle the merge computes a bound for every lane, the earliest offset
stamp that lane can still deliver:

* the stamp of its head frame (the oldest complete and loaded frame), if it has one,
* else the stamp of its oldest frame still in progress or not yet loaded,
* else ``now`` - 4, because a frame that the merge cannot see yet was read at most 3 cycles ago,

each plus the lane's offset. The merge releases the head with the smallest
offset stamp when that stamp is no larger than the bound of every other lane.
Ties go to the lower lane, and a lane's own bound does not hold its head.
Stamps are compared modulo 2^32, where a < b when a - b is negative as a
signed 32-bit number. A lane out of service, idle or stopped, has no frame,
so its bound runs with ``now`` and never holds the release.

A release also needs a free slot in the record builder's queue of 16 records,
counting the headers already in the pipeline, and it must pass the bank rule
of the context engine (see "Context pipeline"). On release the merge hashes
the exchange key of the head's words with the hash seed into the context
bank, row and tag as in *Laburnum-XRU interface*, section "Exchanges and
contexts", and registers the header as stage 1. In a cycle with no release,
the merge can instead insert a scrub pseudo-header for the context engine.

Header parser
~~~~~~~~~~~~~

The parser is stages 2 and 3, each ending in a register. It extracts the
fields listed in *Laburnum-XRU interface*, section "Header fields", decides
the protocol from TYPE and the information unit from R_CTL, and for a command
takes the command tag and direction from the payload. It also computes:

* ``keep``, a real header whose protocol passes the filter,
* ``good``, a kept frame with a correct CRC, an EOFn or EOFt end and at least 24 bytes,
* ``crc_error``, an EOF end with a wrong residue,
* the payload length, the frame length less 24 and less the F_CTL fill bytes, or 0 if negative.

Only ``good`` frames update a context or the tracker. A frame with an error
still passes the whole pipeline and gets its record with its flags, but takes
no bank write.

Context pipeline
~~~~~~~~~~~~~~~~

The context engine keeps 2,048 contexts of 128 bits in eight banks of 256
rows. A context holds these fields, and the remaining bits are zero:

===================  ======
Field                bits
===================  ======
epoch                4
state                2
protocol             2
tag                  21
expected SEQ_CNT     16
SEQ_ID               8
relative offset      32
command tag          16
frame count          8
direction            2
last-frame time      16
===================  ======

Its update rules are those of *Laburnum-XRU interface*, section "Exchanges
and contexts". The pipeline takes one header a cycle, and a header that has
entered stage 1 never waits.

=======  ==============================================================
Stage    Work
=======  ==============================================================
1        merged header registered with its bank and row
2, 3     parse, filters, exchange and sequence keys
4        bank and row compared with every header in stages 5 to 8
         that will write back, tracker key compare
5        read address to the bank
6        read data through the 8-to-1 bank mux, registered, with the
         one-hot bank select from stage 5
7        newest copy chosen from stage 9, the write-back of one or two
         cycles before, or the bank data
8        update of state, expected SEQ_CNT, relative offset and tag
9        write-back, metadata to the payload buffer, and forward to
         stage 8
=======  ==============================================================

A header's bank read at stage 5 misses the writes of the headers up to four
cycles ahead of it, and stages 7 and 8 make up for it. For a header D and an
earlier header A of the same bank and row, d cycles ahead:

=====  =================================  ======================================
d      where A is when D needs it         source of D's context
=====  =================================  ======================================
1      stage 9 while D is in stage 8      forward from stage 9 into the update
2      stage 9 while D is in stage 7      stage 9
3      wrote back one cycle before        first write-back register
4      wrote back two cycles before       second write-back register
5+     wrote back before D's read         bank data
=====  =================================  ======================================

When several earlier headers match, the nearest one wins, and a header that
writes nothing (a frame that is not good, a collision, a frame with no
context, a scrub of a current row) is never a source. The selects come from
the stage-4 compare and travel with the header. Stage 5 reads the bank for
every header, also when a nearer copy will replace the data. A header 5 to 7
cycles ahead has written before that read, so no source is needed for it.

The one-cycle loop runs from the stage-9 register through the 2-to-1 forward
mux and the update logic back to stage 9. The bank mux and the tracker
compare stay out of it. The loop has 909 x 0.95 - 30 = 834 ps, and our
estimate of its logic is about 365 ps. The bank read path is the macro's
clock to output, 218 ps in its typical-only view and 240 ps with the 10%
margin we keep on macro arcs, plus the registered 8-to-1 mux. Figures that
rest on the macro views are estimates.

The bank rule. A bank has one port, and the write-back of a header at stage 9
takes the bank on the same edge as the read of the header four cycles
behind it. The merge therefore holds a header for one cycle when the header
released exactly 4 cycles earlier will write back to the same bank and a
different row. With the same row, no read is needed (d = 4 above). Only
headers that write back count, and the merge may count a frame that will not
be good as writing, which only costs a hold. A write-back never waits, and
there is no write queue. For example, if H0 goes to bank 3 row 17 and H4 to
bank 3 row 90, H4 is held one cycle, reads one cycle after H0's write, and
reaches write-back 9 cycles after its release.

A hold can repeat. The rule looks at the header released 4 cycles earlier in
each cycle, and while a header waits, the headers released in the four cycles
before it come up in turn. Four headers to bank 0 row 1 released in
successive cycles, followed at once by a header to bank 0 row 0, hold that
header in each of the next four cycles, so it enters stage 1 four cycles
late. After four held cycles the header 4 cycles back is no header at all,
so a header is held at most 4 cycles in a row. During a scrub pass the merge
may insert a pseudo-header while a header is held, and the pseudo-header can
hold it once more, so the bound is then 5 cycles. The pipeline model found
both cases. The hold comes before stage 1, so the 8 cycles from stage 1 to
write-back do not change.

The capacity of the engine follows from the rule. With hashed exchanges the
header four cycles back has the same bank in about 1 case in 8, so a header
is held 1/8 of the time and the engine sustains 1 / (1 + 1/8) = 0.89 headers
a cycle. The most headers arrive with minimum frames (six header words and
the CRC, with SOF, EOF and six fill words, 15 words), 425 MHz x 4 / 15 =
113 M frames a second a lane, or 4 x 113 / 1,100 = 0.41 headers a core cycle
for four lanes. The engine runs at under half of its capacity.

After a core reset the engine writes every row of the eight banks EMPTY with
epoch 0, all banks together, in 256 cycles, and only then raises ``ready``.
The merge releases nothing and the lane readers do not start before it.

A hash-seed write starts a new epoch (modulo 16), and a context of another
epoch reads as EMPTY, so the seed changes without stalling headers. A scrub
pass then walks all 2,048 rows. The merge inserts one scrub pseudo-header in
a cycle with no release, subject to the same bank rule, and the pseudo-header
takes the same pipeline, with forwarding. It rewrites its row EMPTY with the
current epoch when the row holds another epoch, and never changes a row of
the current epoch. An accepted seed write restarts the pass at row 0. The scrub
starts only after ``ready``, because the initialisation writes the banks
directly. A seed written during initialisation still takes effect, since rows
of epoch 0 read as EMPTY under any other epoch. With change 1 the
configuration block refuses a seed write while status bit 1 reads 1, that is
while a pass waits or runs and in the cycle of an accepted write, so a pass is
only ever restarted by the first write after the previous pass has ended
(*Laburnum-XRU interface*, section "Configuration").

An assertion in the context engine checks that every header in stage 1
reaches write-back 8 cycles later, which is the limit of 9 cycles from merged
header to write-back.

Tracker pipeline
~~~~~~~~~~~~~~~~

The tracker runs beside the context engine on the same parsed header. Each
of its ``TRACKER_ENTRIES`` entries, held in flops, has a 41-bit key (Exchange Context bit,
bank, row, tag and SEQ_ID), the expected SEQ_CNT, a 64-bit received bitmap indexed
by SEQ_CNT modulo 64, an ended bit, a 4-bit age, a valid bit and
a first-frame bit, 128 flops in all. Its rules are those of *Laburnum-XRU interface*, section
"Open-sequence tracker".

=======  ==============================================================
Stage    Work
=======  ==============================================================
4        key compared with every entry, match vector registered
5        key, chosen entry, allocation and free compared with the
         headers in stages 6 and 7
6        matched entry read through an AND-OR mux, flags, entry written
=======  ==============================================================

An entry is written at the end of stage 6, and the match vector is taken at
the end of stage 4, so a header misses the writes of the two headers ahead of
it. For a header B and an earlier header A, d cycles ahead:

=====  =========================================  ===========================
d      A writes its entry at the end of B's       B sees it through
=====  =========================================  ===========================
1      stage 5                                    stage-5 compare with stage 6
2      stage 4, with B's match vector             stage-5 compare with stage 7
3+     stage 3                                    the match vector
=====  =========================================  ===========================

The bypass makes B use the entry that A allocated for the same key instead of
allocating a second one, and keeps B off an entry that A has just taken over
for another key. B reads the entry itself at stage 6, after A's write. Ages
advance every 1,024 cycles and a matching frame clears its entry's age. An
entry is freed on the tick that brings its age to 15. The entry that stage 6
writes in that cycle is not aged out, and a header in stage 5 treats an
entry that ages out in that cycle as free, so an entry is never freed under
a header that is about to write it. The verdict is registered at the end of tracker stage 6 and meets
the header in context stage 7, in time for the record.

With fewer entries, fewer sequences are followed at once. The others pass
unflagged and are counted as untracked, and the throughput does not change.

Record builder
~~~~~~~~~~~~~~

At write-back the context engine hands the record (first page, length and
128-bit metadata) to the payload buffer, which writes the metadata into word
0 of the first page and queues the record for the builder. A header whose
frame is filtered out has no record, and its pages are freed at once. The
builder keeps a queue of 16 records and streams each record's page chain, two
words a beat, as in *Laburnum-XRU interface*, section "Records". It inserts a
waiting configuration response before the next record, and frees the pages
of a record when its last beat has been accepted. ``out_tready`` must reach
only the output stage's registers, because its input budget leaves
909 - 500 - 30 = 379 ps.

A record is the 16 bytes of metadata, the 24 header bytes and the payload, so
ceil((40 + P) / 32) beats for P payload bytes. The worst case for the stream
is a 28-byte payload at six fill words between frames:

===========  =====
Item         words
===========  =====
SOF          1
header       6
payload      7
CRC          1
EOF          1
fill         6
total        22
===========  =====

A lane of four words at 425 MHz carries 1.7 G words a second, or 1.7 G / 22 =
77.3 M frames a second. Each record is ceil((40 + 28) / 32) = 3 beats, so four
lanes need 4 x 77.3 M x 3 = 927 M beats a second, or 927 / 1,100 = 0.84 beats
a core cycle. A 28-byte payload is the worst case because it is the smallest
payload that needs a third beat. The next peaks are 0.82 at no payload and
at 60 bytes. Configuration read responses use the rest of the stream.

Configuration
~~~~~~~~~~~~~

Configuration commands arrive one a beat on the configuration stream. The
configuration block decodes them, writes or reads the registers of
*Laburnum-XRU interface*, section "Configuration", and queues read responses
for the record builder. ``cfg_tready`` falls while four responses wait. The
configuration block also holds the event counters, which count the pulses of the lane, payload,
context and tracker units, and it hands the seed, epoch, filter and lane
offsets to the units that use them.

Change 1 changes only this block. It refuses a seed write while status bit 1
reads 1 and counts it as a bad command, and it answers 1 at the revision
register 0x0007. Release 1.2 made it as a metal-only change on spare cells of
the release 1.1 layout (see the integration notes, "Metal-only change 1"), and
the RTL holds it since.

Protocol models
~~~~~~~~~~~~~~~

The exchange and sequence rules and the context and tracker pipeline are
model-checked in Murphi before the engine and tracker RTL are written. One
model holds the messages, the frames of the exchanges and sequences, where a
frame that a context or entry state does not expect is an error. The other
follows the pipeline cycle by cycle, with its banks, the bank rule, the
forward sources and the tracker bypass, and no stall or bypass that this
document does not state. Both are written at the smallest size at which
requests collide, two banks of two rows, two exchanges sharing a row and two tracker
entries, and check ownership of a row, the context data, record order and
deadlock. ``make model`` runs them outside CI, in under three minutes each,
and *Protocol models* gives their sizes, states, times and what they leave
out.

The models changed three rules of the first version of this document. With a
tracker key without the Exchange Context bit, the transfer ready of a write
matched the command's entry and was flagged retransmitted, since both sides
start at SEQ_ID 0. With only the window to restart an ended entry, a sender
that reused a SEQ_ID for its next sequence was flagged too. And a row whose
response was lost stayed OPEN for good, refusing every later exchange that
hashed there. The key now holds the Exchange Context bit, a new first frame
restarts its entry, and a command may take over a row that has been idle for
the configured limit (*Laburnum-XRU interface*, sections "Exchanges and
contexts" and "Open-sequence tracker"). The pipeline model also found the
bank rule's holds of 4 and 5 cycles described above. Each counterexample is a
trace in tests/cases that the testbench replays in its ``models`` run, and the
tracker and exchanges runs hold directed cases for the new rules.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 18 10

   * - Clock
     - Source and port
     - Period
     - Uncertainty, setup and hold
     - Mode
   * - ``core_clk``
     - chip clock generator, ``core_clk`` at the SW corner
     - 909 ps (1.1 GHz)
     - 30 ps, 8 ps
     - func
   * - ``rx_clk0`` to ``rx_clk3``
     - each lane's CDR through its PCS, ``rx_clkN`` on the north edge with its lane
     - 2,352 ps (425 MHz at +100 ppm)
     - 60 ps, 8 ps
     - func
   * - ``test_clk``
     - tester, on all five clock ports
     - 10 ns
     - 60 ps, 8 ps
     - shift

The lane clocks are asynchronous to the core clock and to one another. Timing
uses SS at 0.63 V and 100 C for setup and hold, and FF for hold, with 5% OCV
in both modes and 10% on the macros, whose views are typical-only.

Crossings
~~~~~~~~~

Only these signals cross between clocks, each through a two-flop
synchroniser (``xru_sync``):

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Signal
     - From
     - To
     - Synchroniser
   * - write pointer, 6-bit Gray
     - ``wr_gray_q`` on ``rx_clkN``
     - ``core_clk``
     - ``u_wr_gray_sync``
   * - read pointer, 6-bit Gray
     - ``rd_gray_q`` on ``core_clk``
     - ``rx_clkN``
     - ``u_rd_gray_sync``
   * - reset request
     - ``rst_req_q`` on ``core_clk``
     - ``rx_clkN``
     - ``u_rst_req_sync``
   * - reset acknowledge
     - ``rst_ack_q`` on ``rx_clkN``
     - ``core_clk``
     - ``u_rst_ack_sync``
   * - lane reset
     - ``rx_rst_nN`` pin
     - ``rx_clkN`` and ``core_clk``
     - ``u_rx_rst_sync``, ``u_rx_rst_core_sync``
   * - core reset
     - ``core_rst_n`` pin
     - ``core_clk``
     - ``u_core_rst_sync``

Every lane has its own set, which makes eight Gray buses. Each crossing and
each raw reset is bounded by ``set_max_delay 800 -ignore_clock_latency`` with
``set_false_path -hold``, because a one-bit change caught by a two-flop
synchroniser needs a bound on its own delay and not a relation between the
clocks. Frame data crosses only inside the two-clock register files. Each
lane's writer, Gray registers, synchronisers and reader sit together under
the lane's pins, so the buses are short.

Scan
~~~~

Every flop is a mux-scan flop. The flops are swapped for their scan twins and
stitched into 16 chains in the layout flow, after the floorplan, so the RTL
ties ``scan_out`` to zero. A chain stays within one clock domain, because each
domain has its own tree from its own port and a chain that crossed trees would
need hold margin between them.

=========  ==================
Chains     Domain
=========  ==================
0 to 3     ``rx_clk0`` to ``rx_clk3``
4 to 15    ``core_clk``
=========  ==================

Clock gates stay in place in scan mode. Each gate's test enable is tied to
``scan_en``, so every gate is open during shift. In shift the chip's clock
generator and each PCS pass the tester clock to all five clock ports, so the
shift constraints create ``test_clk`` on every port. The block contains no
clock mux. In the functional mode ``scan_en`` is held at 0 by case analysis.
The SRAMs are not in the chains.


Resets
------

Both resets are active low and asynchronous at the pins. Each raw reset is
synchronised into every domain that it clears, and inside a domain reset is
asserted and released synchronously, because ASAP7 has no scan flop with an
asynchronous reset. Control flops are reset, and wide data registers behind a
valid bit are not. The block must work from a random power-up state of every
flop and SRAM after reset.

==================  ===========================================================
Reset               Clears
==================  ===========================================================
``rx_rst_nN``       lane N's receiver and both sides of its lane buffer, through
                    ``u_rx_rst_sync`` on ``rx_clkN`` and ``u_rx_rst_core_sync``
                    on ``core_clk``
``core_rst_n``      the whole core domain with the configuration and counters,
                    and every lane's write side through the handshake
==================  ===========================================================

The minimum lengths are in *Laburnum-XRU interface*, section "Resets": 8
cycles of every clock that the reset clears. The synchroniser passes the
assertion within 3 cycles of its clock, and the release as late, so the
domain is held in reset for at least 7 of its own cycles. Every control flop
is cleared on the first of them. The lane clock term of the core reset is
conservative, since the request below is held until it is acknowledged.

Lane handshake
~~~~~~~~~~~~~~

A lane's buffer is cleared by a four-phase request and acknowledge pair
between the core and the lane clock. A core reset and a lane reset both use
it, so a lane whose clock has stopped stays out of service instead of
replaying old entries.

#. The core side raises ``rst_req_q`` (its reset value is 1) while the core reset or the lane's reset (seen through ``u_rx_rst_core_sync``) is asserted. From then on the lane is out of service, its read pointer is held at 0, and the payload buffer closes its open frame as truncated and returns its reservation.
#. The write side sees the request through ``u_rst_req_sync``, clears the receiver, the realigner, the CRC and its write pointer, and raises ``rst_ack_q``. It stays in reset while the request is high.
#. The core side sees the acknowledge through ``u_rst_ack_sync``. Once both resets are released, it lowers the request.
#. The write side sees the request fall, leaves reset and lowers the acknowledge. The core side sees the acknowledge fall and puts the lane in service, if the contexts are ready.

The cleared pointers and the handshake bits cross through separate
synchronisers and can arrive in either order within a step. The core side
therefore compares pointers only after the acknowledge has fallen, and it
holds its read pointer at 0 from the first step, so that each side has seen
the other's cleared pointer a whole handshake step before it uses it.

With the lane clock running, a lane returns to service after a lane reset's
release once the release has crossed into the core (3 core cycles), the
request has fallen (1) and crossed to the lane (0.8 ns of wire and 3 lane
cycles), the acknowledge has fallen (1 lane cycle) and crossed back (0.8 ns
and 3 core cycles), and the lane has been put in service (1 core cycle). That
is 8 x 0.909 + 4 x 2.353 + 2 x 0.8 = 18.3 ns, within 21 core cycles. After a
core reset the count starts at the end of the context initialisation and
leaves out the first crossing, so 21 cycles hold there too. We count three
cycles for each two-flop synchroniser, as for the Gray pointers.

A lane whose clock stops while the request is up waits at step 2. Once the
clock runs again it needs the whole handshake: the request seen and the
acknowledge raised (4 lane cycles), the acknowledge seen and the request
lowered (0.8 ns and 4 core cycles), the request seen and the acknowledge
lowered (0.8 ns and 4 lane cycles), and the acknowledge seen and the lane put
in service (0.8 ns and 4 core cycles). That is 8 x 2.353 + 8 x 0.909 + 3 x 0.8
= 28.5 ns, within 32 core cycles of the clock's first edge, or of the reset's
release if that comes later.

After a core reset, ``cfg_tready`` rises within 4 core cycles of the release,
and the contexts are written EMPTY in 256 cycles before any lane comes into
service. Words that reach a lane while it is out of service are discarded,
and a lane starts at its next SOF.

One domain alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Event
     - Lane N
     - Rest of the block
   * - ``rx_rst_nN`` alone
     - Out of service. Its open frame is closed as truncated and still gets its record, its reservation returns, and it comes back through the handshake after the release.
     - Runs on. The merge is no longer held by lane N, whose bound runs with ``now``.
   * - ``core_rst_n`` alone
     - Every lane's write side is reset through the handshake. Lanes stay out of service until the contexts are written.
     - Cleared, with the configuration at its defaults, counters at zero and every context EMPTY.
   * - ``rx_clkN`` stops, no reset
     - Its open frame is closed as truncated after 64 core cycles.
     - Runs on, and is not held by lane N.
   * - ``rx_clkN`` stopped during ``core_rst_n``
     - Stays out of service until its clock runs, then resets through the handshake and comes back.
     - Runs on with the other lanes once the contexts are written.


Floorplan and clocking
----------------------

The block is laid out as a rectangle 1.6 wide to 1 tall, planned at 62%
starting utilization of cells and macros over the core (64.5% since the lane
and page repairs, below). Signals route on M1 to M7,
and M8 and M9 carry power. The 256x128 and 256x64 macros are 16.72 um wide
with their pins on the west edge on M4, and they obstruct M1 to M4 only, so
M5 to M7 route over them. The 32x46 register files are 6.08 by 16.8 um.

Placement follows the data flow (see "Connectivity" below). The 24 macros of
256x128 stand in two rows of six pair-columns. In each pair-column the two
macros are mirrored so that their pin edges face a shared channel, and
neighbouring pair-columns stand back to back. The two west pair-columns are
the eight context banks and the four east pair-columns are the sixteen
payload banks. Between them a standard-cell channel, the write channel,
runs from the south edge to the lane band. It holds the payload write path
(the lanes' writers and queues and the logic in front of the banks' write
registers), which then meets the lanes above it and the payload banks beside
it without crossing the context banks. The two descriptor macros stand
stacked in the east strip, mirrored so that their pins face east, with the
record builder's output stage between them and the east pins. The west
region, which includes the SW corner, holds configuration, merge, parser,
context engine and tracker next to the context banks. The lane band along
the north edge holds each lane's three register files in a row under its
pins, lane 0 west, with its receiver, reader and synchronisers beside them.
No register file stands over the write channel's mouth, where the lanes'
data turns south into it.

Stack-ups
~~~~~~~~~

Height, south to north:

=======================================  ==========
Item                                     um
=======================================  ==========
halo south of the south macro row        2
south macro row                          84
middle channel                           at least 14
north macro row                          84
halo north of the north macro row        2
lane band                                at least 30
total                                    at least 216
=======================================  ==========

Width, west to east, as release 1.1 lays it out:

===================================================  ==============
Item                                                 um
===================================================  ==============
west region                                          at least 24
two context pair-columns, 2 x (2 x 16.72 + 10)       86.88
gap of 1 um between their backs                      1
write channel                                        39.23
four payload pair-columns, 4 x (2 x 16.72 + 12)      181.76
three gaps of 1 um between backs                     3
east strip                                           at least 30
total                                                at least 365.87
===================================================  ==============

The write channel is the write path's cell area at the placement density
over the channel's height. The write path has 5,036 um2 of cells at the
floorplan (the writers' and queues' registers and the fan-in of their and
the banks' write registers' D pins), and 5,036 / (0.66 x 194.49) = 39.23 um.
The payload pin channels are 12 um wide, since each carries 128 bits of
write data and 128 of read data for each of its four banks, and at 10 um
their mouths overflowed in global routing. The core's 365.85 um leaves the
pin channels 0.02 um short of these widths in all (9.998 and 11.996 um). The
pin channels are sized from the global route's congestion map (run record
"Floorplans"). The 2 um halos apply on the north and south edges of the
macro rows. Between the backs of two pair-columns there are no pins, and
the 1 um gap is kept free of cells instead of a halo.

Release 1.0 had no write channel, a west region of 70 um and 10 um pin
channels throughout. Its stack-up, with 7 um pin channels, needed at least
348 um, which the derivation below uses.

The macros take 36,340 um2:

=================  ===============================  ===========
Macros             each (um2)                       total (um2)
=================  ===============================  ===========
24 x 256x128       16.72 x 84 = 1,404.48            33,707.52
2 x 256x64         16.72 x 42 = 702.24              1,404.48
12 x 32x46         6.08 x 16.8 = 102.14             1,225.73
total                                               36,337.73
=================  ===============================  ===========

The core is (36,340 + C) / 0.62 for a cell area C, with height sqrt(core /
1.6) and width 1.6 times that. With our estimate of C = 13,000 um2, about
0.15 um2 a cell for 85,000 cells, the core is 49,340 / 0.62 = 79,580 um2,
223 um tall and 357 um wide. That clears both stack-ups, by 7 um in height
and 9 um in width, and leaves pin channels of (357 - 70 - 30 - 5 - 6 x
33.44) / 6 = 8.5 um. If the congestion map asks for 10 um channels, the
width goes to 366 um and the core to 366 x 229 = 83,800 um2, which is 59%
utilization. Below C = 0.62 x 348 x 217.5 - 36,340 = 10,590 um2 the width
stack-up sets the outline and the utilization falls under 62%.

The first synthesis fixes the outline from its cell area.

The first synthesis gave 101,590 cells and 15,531 um2 of cells at 48 tracker
entries, so the core was set to 365.85 by 228.69 um (run record "First
placement of the full RTL"). The outline stays fixed since, inside the die
area's goal. The repaired lane and page logic brought the cells to 16,704 um2
and the starting utilization to 64.5% as the floorplan stage reports it, so
the floorplan check now holds it to 64.5% within 2 points (run record
"Repairs of the lane entries and page offers").

Connectivity
~~~~~~~~~~~~

The tables below count the signal bits that pass between groups of logic,
the macros and the ports in the synthesized netlist of the release 1.0
layout (run 2026-12-25-release, netlist SHA-256 8544ab20...). They are
generated by ``scripts/connectivity.py`` from that netlist and are not
edited by hand. ``make connectivity`` writes them again from
``build/flow/synth/xru.v`` to ``build/flow/connectivity.rst``, with the
counts by direction (driver group to load group) in ``connectivity.csv``.
The run takes about 26 s on one core.

Registers and macros keep their hierarchical names in the flat netlist, so
they are grouped by name:

===================  ===========================================================
Group                Instances
===================  ===========================================================
lanes                ``u_lane0`` to ``u_lane3`` without their register files
record builder       ``u_record``, and the payload buffer's read side: the read
                     registers ``bank_out``, their selects ``read_hot_q`` and the
                     builder's grant and next-page registers (``rd_grant``,
                     ``next_grant``, ``next_flight``, ``next_bank``,
                     ``next_bank_q``)
payload write        the rest of ``u_payload``: lane writers and queues
                     (``g_lane``), allocator, lane input, metadata, descriptor
                     and bank input registers
merge and parser     ``u_merge``, ``u_parser``
context and tracker  ``u_context``, ``u_tracker``
configuration        ``u_config``
core reset           the core reset synchroniser ``u_core_rst_sync``
lane register files  the twelve 32x46 register files
context banks        the eight 256x128 macros of ``u_context``
payload banks        the sixteen 256x128 macros of ``u_payload``
descriptors          the two 256x64 macros of ``u_payload``
ports                by interface (``rxN_``, ``cfg_``, ``out_``, ``scan_``) and
                     the reset inputs; the clock inputs carry no signal
===================  ===========================================================

Note that the bank input registers also carry the read addresses of the
builder and of the header loads, so the write side cannot be told apart
from the read side there. They are counted with the write side.

The 80,718 cells with generated names are grouped by their neighbours.
Starting from the named registers, each cell takes the group that most of
its grouped neighbours (its drivers and loads) belong to, one layer of
cells at a time, and a tie goes to the group listed first. Then every cell
in turn moves to the group most of its neighbours hold, until no cell moves
(six passes here). Macro pins and ports have no vote, so a cell between a
register and a macro belongs with the register. A net counts once between
the group of its driver and each other group among its loads. Clock nets
(13) and the 18 nets tied to a constant are left out. The four lanes are
taken together. Split with ``--per-lane``, every lane came out the same:
288 bits to its own three register files, 133 from its ``rxN_`` ports, 175
to the payload write side and 31 or 32 to the merge.

.. Generated by scripts/connectivity.py from the synthesized netlist of run
   2026-12-25-release. Do not edit by hand.

===================  =====  =========  =========
Group                Kind   Instances  Generated
                            or bits    cells
===================  =====  =========  =========
lanes                logic       4064      17665
record builder       logic       5882      12319
payload write        logic      11526      38186
merge and parser     logic       1242       4054
context and tracker  logic       2785       4306
configuration        logic       1003       4168
core reset           logic          2          2
lane register files  macro         12
context banks        macro          8
payload banks        macro         16
descriptors          macro          2
rx ports             port         532
cfg ports            port          75
out ports            port         295
scan ports           port          33
reset ports          port           5
===================  =====  =========  =========

===================  =====  =======  =======  =========  ===========  =============  =====
Logic group          lanes  record   payload  merge and  context      configuration  core
                            builder  write    parser     and tracker                 reset
===================  =====  =======  =======  =========  ===========  =============  =====
lanes                             1      700         55            3             14      0
record builder           1               940          9           30             53      1
payload write          700      940                1607          153            160      1
merge and parser        55        9     1607                     564            153      0
context and tracker      3       30      153        564                          83      0
configuration           14       53      160        153           83                     1
core reset               0        1        1          0            0              1
===================  =====  =======  =======  =========  ===========  =============  =====

===================  =============  =======  =======  ===========  =====  =====  =====  =====  =====
Logic group          lane register  context  payload  descriptors  rx     cfg    out    scan   reset
                     files          banks    banks                 ports  ports  ports  ports  ports
===================  =============  =======  =======  ===========  =====  =====  =====  =====  =====
lanes                         1152        0        0            0    532      0      0      0      4
record builder                   0        0     2048           18      0      0    294      0      0
payload write                    0       48     2208          264      0      0      0      0      0
merge and parser                 0        0        0            0      0      0      0      0      0
context and tracker              0      983        0            0      0      0      0      1      0
configuration                    0        0        0            0      0     74      0      0      0
core reset                       0        0        0            0      0      0      1      0      1
total                         1152     1031     4256          282    532     74    295      1      5
===================  =============  =======  =======  ===========  =====  =====  =====  =====  =====

The payload banks have the most wires, 4,256 bits. The write side drives
2,208 of them (128 bits of write data, 8 of address and two enables a bank),
and the record builder group takes the 2,048 bits of read data. Both ends
are registers that the payload buffer keeps for each bank (``bank_wdata_q``
and ``bank_out``), so they are placed in the pin channel of their bank,
whichever group counts them. Of the record builder group's 5,882 named
instances, 2,246 are these read-side registers of ``u_payload``, and they
do not belong with the output stage in the east strip.

Beside the banks, the payload write side exchanges 1,607 bits with merge
and parser, 940 with the record builder group, 700 with the lanes and 264
with the descriptors. The 1,607 are mostly the queues' head words and held
frame fields going into the merge's hash, compare and merged registers. The
940 are mostly the header-load half of the read mux (about 380 bits into
the queues' head words) and the builder's read pages into the bank address
registers (about 130). A lane hands over 175 bits (its 173-bit entry, the
valid and the reset). So the bank input registers go in the pin channels,
and the lane queues sit at the west end of the payload columns, towards the
merge, rather than under the lane band. A lane's 175 bits are about a tenth
of what the queues send to the merge.

Context and tracker exchange 1,031 bits with the context banks: 824 of read
data (103 used bits of each bank) and 207 of write data, addresses and
enables. Of the 207, 48 are driven by cells counted with the payload write
side, because the same write-back bits also fill the metadata slots. With
564 bits to merge and parser and 153 of record metadata to the payload
write side, the context engine and tracker stay in the west region between
the context columns and the merge. The lanes have 1,152 bits to their
register files and 532 from their ports, and little else, so they stay in
the lane band. The record builder drives 294 of the 295 ``out_`` bits and
takes 18 bits of next page straight from the descriptors. Configuration
takes 74 of the 75 ``cfg_`` bits and reaches every unit with 14 to 160 bits
of settings and event counts. The scan chains are stitched in placement, so
at synthesis the scan inputs are open, the scan outputs are tied, and only
``scan_en`` reaches the tracker's eight clock gates.

The counts between groups joined by registers on both sides (the bank and
register file pins, the lane entries and the ports) are exact. Where wide
mux trees join two groups, the count depends on where the rule cuts the
tree. With the first labelling alone, before the moves, payload write to
merge and parser was 2,120 and payload write to the record builder group
1,167, so such counts can move by a few hundred bits with the rule. The rule
also puts some cells of a unit in its neighbour's group. The lane select and
part of the hash of the merge (about 2,900 cells whose next register is in
the merge) count with the payload write side, because most of their inputs
are head words, and the tracker's key comparators
count with the parser (338 bits from context and tracker to merge and
parser). Buffers and repairs added after synthesis are not in the netlist.

The script stops with exit status 1 and a message when the netlist cannot
be read or parsed, when an instance or port belongs to no group, or when a
group has no instance. ``tests/cases/connectivity_bad/xru.v`` is a small
netlist in which the payload bank is named ``g_ram``, and ``python3
scripts/connectivity.py tests/cases/connectivity_bad/xru.v`` must exit 1
with the two lines of ``expect.txt`` beside it.

Core clock
~~~~~~~~~~

The core clock enters at the SW corner, while most of its loads (the lane
readers, the synchronisers and the payload banks) sit north and east behind
the macros. Its trunk runs on M6 and M7 under a double-width, double-spacing
rule, with large buffers about every 100 um, from the corner along the
middle channel and over the macro columns to ribs in the pin channels and the
lane band. A leaf tree adds at most a clock gate and one buffer level. The
SRAM clock pins hang on the register tree. The budget at SS is:

==================================================  ========
Part                                                ps
==================================================  ========
trunk, corner pin to the farthest rib               220
root, clock gate and leaf level                     120
farthest sink (lane 3 reader, NE payload banks)     340
limit                                               380
==================================================  ========

This leaves 40 ps at the farthest sink. Skew is held to 60 ps, so the core
sinks lie between 280 and 340 ps.

The output stream's registers stay on the register tree. Sign-off counts the
port budgets from the mean clock arrival at the registers on port paths, and
it holds those registers within 5% of the period or 30 ps of that mean, so
the 500 ps output budget leaves 909 - 500 - 30 = 379 ps for the clock to
output, the path to the pin and the pin load, whatever the insertion. The
first plan gave these registers an early branch and a budget of 280 ps of
insertion, counting the output budget from the ideal clock edge. That budget
is withdrawn (design review R11): an early branch buys nothing when the
budget counts from the mean arrival, and it would pull the port registers
away from that mean and break the sign-off rule above. What stands for the
port paths is their setup and hold slack at SS and FF, with the registers on
the register tree. The insertion limit of 380 ps and the skew limit of 60 ps
hold for every clock, measured from its pin. The clock report lists the port
registers, the mean and the farthest sinks.

Lane clocks
~~~~~~~~~~~

Each lane clock has a local tree under its own pins, which serves the lane's
input register, writer, register files and Gray registers. The same limits
hold as for the core clock (380 ps of insertion and 60 ps of skew), and the
trees are small.


Power
-----

Power enters on M9 at the bump positions, which sign-off takes as sources,
and the grid runs down through M8 to the straps and rails. IR analysis takes
the macros at their stated power and the logic at the power of the sustained
workload's activity, and holds each rail within 3% drop.

=================  ===================  =========
Macros             each (mW)            total (mW)
=================  ===================  =========
24 x 256x128       3.5                  84.0
2 x 256x64         2.0                  4.0
12 x 32x46         0.8                  9.6
total                                   97.6
=================  ===================  =========

The logic's power is computed from the activity of the ``workload`` bench run
and given in the run records. Cells are LVT, with SLVT on critical paths up to
28% of cells and RVT where slack allows. Flops and clock buffers are LVT.


Size
----

The tracker moves the cell count most. The planned size is 48 entries, and
``TRACKER_ENTRIES`` may be set from 8 to 64 to bring the cell count nearest
85,000. The plan's estimate of 480 cells an entry was high: synthesis of the
tracker alone gives about 265 cells an entry and 1,540 fixed. The whole block
synthesized to 103,649 cells at 48 entries and to 89,341 at 8 (run record
"First placement of the full RTL"), so ``TRACKER_ENTRIES`` is 8. The payload
buffer's registers, not the tracker, carry the excess over the plan. Eight
entries follow eight sequences at once; further sequences pass flagged
untracked and are counted, and throughput does not change.

The requirements' 85,000 cells is an estimate. The design synthesizes to
about 115,000 cells at 8 entries, the bottom of the accepted range. The
difference lies mostly in the per-lane payload write queues, the four-entry
lane write queues and the payload and record pipelining that the bank case
of the design review called for, not in the tracker. The netlist has 115,484
cells and 16,704 um2 of cell area beside the macros' 36,338 um2, and the
floorplan stage, with its tie cells and sizing, starts at 64.5% of the fixed
83,666 um2 core (run record "Repairs of the lane entries and page offers").

Known limits
------------

* Stamps are compared modulo 2^32. A frame that waits more than 2^31 core cycles (1.95 s), which can only happen while ``out_tready`` stays low that long, compares as later than the bound of an idle lane, and the release then stalls until ``now`` has moved on by as much again.
* The output stream is sized for six fill words between frames. Frames may come as close as two words, and a run of minimum frames at two fill words needs 1.12 beats a cycle (four lanes of 11-word frames, two beats each). The payload buffer absorbs such a run for several microseconds and then drops frames until it drains.
