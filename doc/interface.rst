Laburnum-XRU interface
======================

This is what the block shows at its ports and registers. A testbench can be
written from it alone, together with the reference model in ``model/xru_ref.py``
which implements the same rules.

The block receives four Fibre Channel capture lanes, rebuilds exchanges from
their frames and sends one record per frame, with the frame's header and
payload, on a 256-bit AXI4-Stream. Records leave in the order of their offset
stamps. Configuration writes and reads arrive as commands on a 64-bit
AXI4-Stream, and read responses leave on the output stream between records.

Ports
-----

Every port is synchronous to the clock named in the table. Each lane port
group repeats for N = 0 to 3.

============================  =====  ===========  ==========================================
Port                          Dir    Clock        Meaning
============================  =====  ===========  ==========================================
``rx_clkN``                   in                  recovered clock of lane N, 425 MHz
``rx_rst_nN``                 in     async        lane N reset, active low
``rxN_data[127:0]``           in     rx_clkN      four transmission words
``rxN_ctrl[3:0]``             in     rx_clkN      ``rxN_ctrl[i]`` marks word i as an ordered set
``rxN_valid``                 in     rx_clkN      the words are present in this cycle
``core_clk``                  in                  core clock, 1.1 GHz
``core_rst_n``                in     async        core reset, active low
``cfg_tdata[63:0]``           in     core_clk     configuration command
``cfg_tkeep[7:0]``            in     core_clk     must be all ones
``cfg_tlast``                 in     core_clk     packet end, not interpreted
``cfg_tvalid``                in     core_clk     AXI4-Stream valid
``cfg_tready``                out    core_clk     AXI4-Stream ready
``out_tdata[255:0]``          out    core_clk     record or response data
``out_tkeep[31:0]``           out    core_clk     byte enables
``out_tuser[3:0]``            out    core_clk     beat kind, see below
``out_tlast``                 out    core_clk     last beat of a record or response
``out_tvalid``                out    core_clk     AXI4-Stream valid
``out_tready``                in     core_clk     AXI4-Stream ready
``scan_en``                   in     test_clk     scan shift enable, 0 in functional mode
``scan_in[15:0]``             in     test_clk     scan chain inputs
``scan_out[15:0]``            out    test_clk     scan chain outputs
============================  =====  ===========  ==========================================

Byte order
----------

Byte k of any bus is bits ``[8k+7:8k]``, and lower byte numbers come first in
time. On a lane, word i is ``rxN_data[32i+31:32i]`` and is flagged by
``rxN_ctrl[i]``, so word 0 is received before word 3. Inside a transmission
word, byte 0 is the first byte on the link. A Fibre Channel header field is
stored with its most significant byte first, as on the link. For example the
D_ID of a frame whose header starts at byte 0 of a word is bytes 1, 2 and 3,
and its value is ``{byte1, byte2, byte3}``.

Lane input
----------

A word with its ``rxN_ctrl`` bit set is an ordered set. Its byte 0 must be
K28.5 (0xBC) and its bytes 2 and 3 must be equal, otherwise it is discarded
as a fill word.

==========  ========  ===============================  ========
Kind        byte 1    bytes 2 and 3                    code
==========  ========  ===============================  ========
SOFf        0xB5      0x58                             0
SOFi2       0xB5      0x55                             1
SOFn2       0xB5      0x35                             2
SOFi3       0xB5      0x56                             3
SOFn3       0xB5      0x36                             4
SOFc1       0xB5      0x17                             5
SOFi1       0xB5      0x57                             6
SOFn1       0xB5      0x37                             7
EOFn        0x95/B5   0xD5                             end 0
EOFt        0x95/B5   0x75                             end 1
EOFni       0x8A/AA   0xD5                             end 2
EOFa        0x95/B5   0xF5                             end 3
==========  ========  ===============================  ========

Every other ordered set (IDLE, ARB, R_RDY and the rest) is a fill word and is
removed. A data word (control bit clear) outside a frame is discarded.

A frame is every data word from the word after an SOF up to the word before
the next EOF. Its last data word is the CRC. The CRC is the CRC-32 of IEEE
802.3 over the header and payload bytes in link order, sent as four bytes with
the least significant byte first, so the CRC-32 of the whole frame including
its CRC word is the residue 0x2144DF1C. The receiver compares against that
residue. An EOF and the next SOF must have at least one fill word between
them, and they may share one 128-bit beat. The stamp and rate figures below
assume the six fill words that Fibre Channel transmitters send.

A frame ends early, as truncated (end code 4), when

* an SOF arrives while it is open (the new frame starts normally),
* a 536th data word arrives before its EOF (24 header, 2,112 payload and 4 CRC bytes make 535), in which case its 535 words are kept and the words up to its EOF are discarded,
* 64 core cycles pass after the core has read its latest data word without another,
* its lane is reset.

The 64 cycles count from the core's read of the frame's first data word. A
data word is written into the lane buffer three lane cycles after it is
registered at the lane input (four in its frame's SOF beat), and later only
while the lane still writes earlier entries. The core reads it once the write
pointer has crossed. A frame without a data word is therefore not cut by
the time-out and ends at its next SOF or EOF.

A truncated frame keeps every data word received (535 at the most), and its
CRC is not judged. An SOF followed directly by an EOF gives a record of length
0 with a CRC error, and an SOF followed by another SOF a truncated record of
length 0. A frame is stamped at a fixed latency when its first four data
words follow its SOF with no fill word or missing beat between them. Such
gaps can delay its stamp. The lane writes one entry a lane cycle, so a frame
cut by an SOF, or a frame without data words, can leave entries waiting in
front of the frames close behind it. Their stamps are then up to two lane
cycles late.

Frames that end in an EOF after at least one data word, with one fill word or
more before the next SOF, are never lost in the lane, and neither is one frame
cut by an SOF or without data words among them at a time. A run of such frames
closer together, for example four SOFs a beat, can exceed what the lane
writes (one entry of four words a lane cycle). A frame that then finds no room
is dropped whole and counted in its lane's drop counter. Every frame that the
lane takes keeps all its words while the core clock runs.

A lane whose clock stops keeps the words of its last three lane cycles (input
register, decode register and write queue, four lane cycles for the words of
an SOF beat), the one to three words of its unfinished entry, and any entries
still waiting in its write queue, until the clock runs again. A frame cut by the time-out in the meantime lacks those
words.

Stamps and order
----------------

The core keeps a free-running 32-bit cycle count. A frame's stamp is the core
cycle in which the lane reader takes the frame's first entry out of the lane
buffer: its first 16 bytes, or fewer words when a fill word or missing beat
delays its fourth data word. That happens a fixed number of lane and core cycles after the SOF
beat, whatever the SOF's position in its beat, so frames that enter the four
lanes together are stamped within 4 core cycles of one another while their
lane clocks differ by up to 200 ppm.

A frame's offset stamp is its stamp plus its lane's offset register (0 to 63
core cycles, 0 to 57 ns). Offset stamps are compared modulo 2^32, so a frame
must be released within 2^31 core cycles (1.95 s) of the frames it is
compared with. Records leave in increasing offset stamp. Frames of
one lane always leave in arrival order. Two frames with equal offset stamps
leave in lane order, lane 0 first. A frame is released when it is complete
and no lane can still deliver a frame with a smaller offset stamp: a lane with
an open frame holds the release at that frame's offset stamp, and a lane with
no frame cannot deliver anything earlier than the current cycle plus its
offset. A stopped or idle lane never holds the release.

Page reservation and drops
--------------------------

The payload buffer holds 512 pages of 128 bytes. At a frame's first entry the
lane reserves 17 pages, enough for the largest frame. If fewer than 17 pages
are free (free pages minus pages reserved by open frames), the frame is
dropped whole: it gets no record, its lane's drop counter counts it, and the
lane discards its words up to the next SOF. At the frame's end the unused
part of the reservation is returned. A record of L bytes holds
ceil((16 + L) / 128) pages, which are freed once its last beat has been
accepted on the output stream. With the output stream stalled,
records wait in the buffer and new frames are dropped once it is full; no
record is lost or corrupted, and every page returns once the stream drains.

Header fields
-------------

The header is the first 24 bytes of the frame, in the standard Fibre Channel
layout. The fields used are:

===============  ============  ==========================================
Field            Bytes         Use
===============  ============  ==========================================
R_CTL            0             information unit (whole byte)
D_ID             1 to 3        key
S_ID             5 to 7        key
TYPE             8             protocol
F_CTL            9 to 11       bit 23 Exchange Context, bit 19 End_Sequence, bits 1:0 fill bytes
SEQ_ID           12            tracker key
SEQ_CNT          14 to 15      sequence checks
OX_ID            16 to 17      key
PARAMETER        20 to 23      relative offset of a data frame
===============  ============  ==========================================

The protocol is FCP for TYPE 0x08 and FC-NVMe for TYPE 0x28, and other for
any other TYPE. For FCP and FC-NVMe the information unit follows from R_CTL:

=========  ==========================  ====
R_CTL      Information unit            code
=========  ==========================  ====
0x06       command (FCP_CMND, CMND)    1
0x05       transfer ready              2
0x01       data                        3
0x07       response (FCP_RSP, ERSP)    4
other      other                       0
=========  ==========================  ====

Bytes at or past the frame's length read as zero for every field, so a frame
shorter than 9 bytes is of protocol other. A frame of protocol other is of
kind 0. The payload length is the frame
length less 24 header bytes and less the F_CTL fill byte count. A frame whose
length is under 24 bytes has kind 0 and does not update anything.

Command fields, from the command's payload (payload byte 0 follows header
byte 23):

==========  ===============================================  =============================================
Protocol    Command tag (16 bits)                            Direction (bit 0 write, bit 1 read)
==========  ===============================================  =============================================
FCP         ``{byte 12, byte 8}``, CDB byte 0 and CRN        payload byte 11, bits 0 and 1
FC-NVMe     ``{byte 27, byte 26}``, the command identifier   payload byte 7 (flags), bits 0 (WRDATA) and
                                                             1 (RDDATA)
==========  ===============================================  =============================================

Exchanges and contexts
----------------------

An exchange is keyed by its originator, responder and OX_ID. The originator is
the S_ID when the Exchange Context bit of F_CTL is 0 and the D_ID when it is 1,
so both directions of one exchange reach the same context. The 64-bit key is
``{originator, responder, OX_ID}``. Its hash h is the CRC-32 with polynomial
0x04C11DB7, shifted most significant bit first with no reflection and no final
inversion, of the 64 key bits (bit 63 first), with the register preset to the
hash seed. The context bank is ``h[2:0]``, the row ``h[10:3]`` and the tag
``h[31:11]``.

Each of the 2,048 contexts has a state (EMPTY, OPEN or CLOSED), a 4-bit epoch,
the tag, the expected SEQ_CNT, the current SEQ_ID, the relative offset (the
data bytes expected next), the command tag, a frame count, the direction and
the time of its last frame. That time is bits 31:16 of the frame's stamp, so
it counts in units of 65,536 core cycles (about 59.6 us).
A context matches a frame when it is not EMPTY, its epoch is the current one
and its tag is the frame's.

Only a good frame updates a context or the tracker. A frame is good when its
CRC is correct, it ended with EOFn or EOFt, its header is complete and its
protocol passes the filter. For a good frame:

* A command with no matching context takes the row if the row is EMPTY, CLOSED or of another epoch. The context becomes OPEN with relative offset 0, expected SEQ_CNT one past the frame's, the frame's SEQ_ID, command tag and direction, and a frame count of 1. The record is flagged *new*.
* A command whose row holds another exchange that is OPEN in the current epoch takes the row as above when that context has been idle for the idle limit, that is when the idle limit is not 0 and the command's stamp bits 31:16 less the context's last-frame time, modulo 65,536, is at least the idle limit and is not 65,535. A difference of 65,535 means that the command's stamp lies one unit behind the last frame's, which the lane offsets can cause near a unit boundary. The record is flagged *new* and the idle takeover counter counts it.
* Otherwise such a command does not take the row. The record is flagged *collision* and the collision counter counts it.
* A command matching its own context restarts it as above, flagged *new*.
* Any other frame with a matching context is flagged *hit*. The frame count rises by one (it stops at 255), the SEQ_ID becomes the frame's and the expected SEQ_CNT becomes one past the frame's. A data frame whose PARAMETER differs from the context's relative offset is flagged *offset error*, and the relative offset becomes PARAMETER plus the payload length. A response closes the context.
* Any other frame without a match is flagged *no context*.

Every frame flagged *new* or *hit* writes its stamp bits 31:16 as the
context's last-frame time. The idle limit lets a row whose exchange lost its
response, or was aborted, serve a new exchange. It must be longer than any gap
between two frames of a live exchange, because a live exchange idle for that
long loses its row to the next command that hashes there. Its reset value,
0x4000, is about 0.98 s. The time wraps after about 3.9 s, so a row idle for
longer can read as recently used again until it comes round.

A frame that is not good leaves contexts and tracker as they are and its record
is flagged *no update*. A frame whose protocol is disabled in the filter gets
no record at all, and the filtered counter counts it.

Contexts update in record order. A frame sees every update made by the frames
released before it, whatever their distance.

Open-sequence tracker
---------------------

The tracker follows up to ``TRACKER_ENTRIES`` sequences at once (a parameter
from 8 to 64, fixed at synthesis), keyed by the Exchange Context bit of F_CTL,
the exchange's bank, row and tag, and SEQ_ID. The Exchange Context bit is in
the key because the originator and the responder choose their SEQ_IDs each on
its own, and both often start at 0. Each entry holds the expected SEQ_CNT and a
received bitmap of the 64 counts below it, indexed by SEQ_CNT modulo 64. For a
good frame with SEQ_CNT s on a matching entry:

* If s is at or past the expected count (16-bit counts, s minus expected under 32,768), the frame is out of order when s is past it. The bitmap slots from the expected count to s minus 1 are cleared, slot s is set and the expected count becomes s plus 1.
* If s is within the 64 counts below the expected count, the frame is retransmitted when its slot is already set, and otherwise out of order (late), and its slot is set.
* If s is further below, the frame is flagged retransmitted.

A first frame of a sequence is one that starts with SOFi1, SOFi2, SOFi3 or
SOFc1. Each entry records whether the first frame of its sequence has arrived.
A first frame that matches an entry whose first frame has already arrived
starts a new sequence with the same SEQ_ID: the entry restarts as a new entry
would, and the frame is not flagged. This is the usual case when a sender
reuses a SEQ_ID, for example a target that begins every data sequence with
SEQ_ID 0. A first frame that arrives twice therefore reads as a new sequence
and is not flagged retransmitted. A first frame on an entry that was opened by
a later frame of its sequence is checked against the window as below.

A frame with End_Sequence marks its entry ended. An ended entry is kept, so a
late or repeated frame of that sequence is still flagged. A frame that matches
an ended entry with s outside the 64 counts below its expected count starts a
new sequence with the same SEQ_ID and restarts the entry. When nothing matches, the lowest free entry is
taken, else the lowest ended entry, else the frame is flagged *untracked* and
counted. A new entry expects s plus 1 and has only slot s set, records whether its
frame is a first frame, and its first frame is not flagged. Every 1,024 core cycles each entry ages by one, a
matching frame clears its age, and an entry of age 15 is freed.

Records
-------

Each frame record is a 16-byte metadata word followed by the frame's header
and payload (its length in bytes, CRC excluded), packed into 32-byte beats
with byte 0 of the record at ``out_tdata[7:0]``. A record of L frame bytes
takes ceil((16 + L) / 32) beats. Every beat but the last has ``out_tkeep``
all ones; the last keeps the bytes that remain, from byte 0 up.

==========  ================================================================
Bits        Metadata field
==========  ================================================================
31:0        stamp
43:32       frame length L in bytes
45:44       lane
48:46       end code (0 EOFn, 1 EOFt, 2 EOFni, 3 EOFa, 4 truncated)
51:49       SOF code
54:52       information unit kind
56:55       protocol (0 FCP, 1 FC-NVMe, 2 other)
57          CRC error (an EOF was seen and the residue was wrong)
58          no update
59          hit
60          new
61          collision
62          no context
63          offset error
64          out of order
65          retransmitted
66          untracked
69:67       context bank
77:70       context row
79:78       context state after the frame (0 EMPTY, 1 OPEN, 2 CLOSED)
95:80       context expected SEQ_CNT after the frame
127:96      context relative offset after the frame
==========  ================================================================

Bits 78 to 127 are zero unless the record is flagged hit or new.

``out_tuser`` is held for every beat of a record. Bit 0 is set on a
configuration read response (``out_tuser`` 1) and clear on a frame record. On
a frame record bit 1 is set when the frame is truncated, ended with EOFa or
EOFni, or has a CRC error, and bits 3:2 carry the lane.

Configuration
-------------

Each configuration beat is one command:

==========  =================================
Bits        Field
==========  =================================
63:56       opcode: 0x01 write, 0x02 read
55:48       zero
47:32       register address
31:0        write data
==========  =================================

A beat whose ``cfg_tkeep`` is not 0xFF, whose opcode is neither, or whose
bits 55:48 are not zero is ignored and counted as a bad command. A write to an address that has no writable
register is ignored. A read returns one beat on the output stream with
``out_tuser`` 1, ``out_tlast`` 1, ``out_tkeep`` 0x000000FF and
``out_tdata[63:0]`` = ``{8'h82, 8'h00, address, data}``; an unknown address
reads as zero. Commands are carried out in the order accepted, so a read
returns the effect of every earlier command, a refused seed write's count
included. Responses leave in command order. A record that has started is never
interrupted. The oldest response waiting when a record's last beat is first
presented goes out before the next record, and further ones only while no
record is ready. A response counts as waiting 6 core cycles after its read is
accepted.
``cfg_tready`` falls while the configuration block holds four reads that the
record builder has not taken, so at most seven reads are accepted and not yet
answered at any time (four in the configuration block, three in the record
builder).

==============  ====  ===========  ==============================================
Address         Kind  Reset        Register
==============  ====  ===========  ==============================================
0x0000          RO    0x58525531   identity
0x0001          RW    0            hash seed; a write starts a new epoch
0x0002          RW    0x7          filter, 3 bits: bit 0 FCP, bit 1 FC-NVMe, bit 2 other
0x0003          RO                 status: bit 0 contexts ready, bit 1 scrub running, bits 7:4 lanes in service, other bits 0
0x0004          RO    512          free pages (not reserved and not in use)
0x0005          RO    0            epoch
0x0006          RW    0x4000       idle limit, 16 bits, in units of 65,536 core cycles; 0 never takes over a row
0x0007          RO    1            revision: 1 with change 1, in release 1.2 and the layouts built since (releases 1.0 and 1.1 read 0 here, as at any unknown address)
0x0010 + N      RW    0            lane N offset, 6 bits, in core cycles
0x0020 + N      RO    0            lane N frames received: every frame that got pages, truncated and filtered ones included
0x0024 + N      RO    0            lane N frames dropped whole, for lack of pages or of lane write queue room
0x0028 + N      RO    0            lane N frames received with a CRC error
0x002C + N      RO    0            lane N frames received truncated
0x0030          RO    0            collisions
0x0031          RO    0            untracked frames
0x0032          RO    0            filtered frames
0x0033          RO    0            bad commands: malformed beats, and with change 1 refused seed writes
0x0034          RO    0            idle contexts taken over
==============  ====  ===========  ==============================================

Counters are 32 bits, wrap, and clear only at core reset. A frame dropped
whole counts only in 0x0024 + N.

A seed write takes effect for frames released from the third core cycle after
the write's beat is accepted. Frames already released finish under the old
seed and epoch, so their contexts belong to the old epoch. The epoch counts
modulo 16. After each accepted seed write a scrub pass rewrites every row of an
older epoch as EMPTY, using bank cycles that no header needs, and clears status
bit 1 when it has covered all 2,048 rows. It takes one row every second cycle,
so with no frames arriving a pass ends within 4,200 core cycles of the write.
Status bit 1 reads 1 from the cycle in which an accepted seed write changes the
seed until the pass that follows it has ended. An offset write takes effect from
the next cycle, and the order of a frame released in the same cycle as the write
is free. A filter or idle-limit write applies to every frame released from the
third core cycle after its beat is accepted and to none released 8 or more
cycles before that beat; in between either value may apply.

A seed write must not land while a pass runs, because after 16 writes within
one pass an old context could match again. Change 1 (release 1.2 and the
layouts built since) refuses such a write.
The refusal is decided in the cycle after the beat is accepted, on the status
bit 1 that a read accepted in the same cycle would return, so a second write
one cycle behind the first is refused too. A refused write leaves the seed, the
epoch and the pass as they are, never restarts or extends the pass, and adds 1
to bad commands (0x0033). A beat whose ``cfg_tkeep`` or bits 55:48 are wrong is
a malformed beat and never a seed write, so each beat adds at most 1 to bad
commands. Releases 1.0 and 1.1 take every seed write and restart the pass, so
there software must wait for status bit 1 to read 0 before writing the seed
again. In every release software can confirm a seed write by reading the epoch
(0x0005) before and after it, since the epoch rises by one only when the write
is taken.

After a core reset, the first seed write during the context initialisation
finds status bit 1 at 0 and takes effect as usual. Its scrub pass starts once
the initialisation has finished, and status bit 1 reads 1 while the pass waits
and while it runs. With change 1 a second seed write before that pass ends is
therefore refused and counted. A core reset ends any pass and clears status
bit 1.

Resets
------

=================  ==============================================  =============================================
Reset              Clears                                          Minimum length
=================  ==============================================  =============================================
``rx_rst_nN``      lane N receiver and both sides of its buffer;   8 cycles of ``rx_clkN`` and 8 core cycles
                   its open frame is closed as truncated and its
                   reserved pages are returned
``core_rst_n``     the whole core domain, configuration and        8 core cycles and 8 cycles of every running
                   counters; every lane buffer through the lane    ``rx_clkN``
                   handshake
=================  ==============================================  =============================================

A lane's buffer is cleared through a request and acknowledge pair between the
core and the lane clock. A lane reset or a core reset raises the request; the
read side starts only after the write side has acknowledged that it is clear.
A lane whose clock is stopped during a reset therefore stays out of service
(status bits 7:4) and never replays old entries. With its clock running, a lane returns to
service within 21 core cycles of the release of ``rx_rst_nN``, or after a core
reset within 21 core cycles of the end of the context initialisation. A lane
whose clock stopped while the handshake waited for it needs the whole
handshake once the clock runs again, and returns within 32 core cycles of the
clock's first edge or of the reset's release, whichever is later. The
specification derives both bounds (*Laburnum-XRU specification*, "Lane
handshake").

After a core reset the 2,048 contexts are written EMPTY in 256 core cycles.
Lanes come into service after that, and status bit 0 rises. ``cfg_tready`` is
low while the core is in reset and rises within 4 core cycles of its release.
``out_tvalid`` is low during a core reset. Words that reach a lane while it is
out of service are discarded.

Rates
-----

All four lanes at 425 MHz deliver at most 1.55 beats of 16 bytes a core
cycle. The worst case for the output stream is a 28-byte payload at six fill
words between frames. Each lane then delivers a frame every 22 words (5.5 lane
cycles), and each 68-byte record needs 3 beats, which is 0.84 beats a core
cycle for four lanes.
The block keeps up with every frame size at line rate, with six fill words
between frames, with no drops while ``out_tready`` stays high. With fewer fill
words the output stream can fall behind for the smallest frames, and frames
are then dropped once the payload buffer is full.
