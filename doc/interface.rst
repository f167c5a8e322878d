=====================
Lirone-TOPO interface
=====================

This document gives what is seen at the ports of ``topo_sector`` and
``topo_top`` and in their registers. The clustering function and the
resolver's arithmetic, which define the contents of a candidate word, are in
the section Function of the specification.

All spine ports run on ``core_clk``. A word moves on a rising edge at which
its valid and ready are both 1. Once a sender asserts valid it holds the word
and valid until the word moves. The spine outputs of a sector are driven
straight from flops, and its spine inputs are registered before use. A ready
input may only advance an output register, as in a standard valid and ready
output stage.

Ports
=====

topo_sector
-----------

================  ===  =====  ==========  ==========================================================
Port              Dir  Width  Clock       Meaning
================  ===  =====  ==========  ==========================================================
``link_clk``      in   1                  link clock, 640 MHz
``link_rst_n``    in   1      async       link-domain reset, active low
``link_valid``    in   1      link_clk    a link word is present this cycle
``link_data``     in   128    link_clk    link word
``core_clk``      in   1                  core clock, 900 MHz
``core_rst_n``    in   1      async       core-domain reset, active low
``sector_id``     in   3      static      sector number, tied at the top
``cand_valid``    out  1      core_clk    candidate-port word valid
``cand_ready``    in   1      core_clk    the top takes the word
``cand_data``     out  67     core_clk    [66:65] kind, [64] event parity, [63:0] payload
``cfg_up_valid``  out  1      core_clk    forwarded configuration request valid
``cfg_up_ready``  in   1      core_clk    the configuration router takes the request
``cfg_up_data``   out  31     core_clk    forwarded request
``cfg_dn_valid``  in   1      core_clk    configuration access for this sector
``cfg_dn_ready``  out  1      core_clk    the sector takes the access
``cfg_dn_data``   in   27     core_clk    access
``event_start``   out  1      core_clk    one-cycle pulse when word 0 of an event leaves the FIFO
``event_id``      out  10     core_clk    EVENT_ID of that event, valid with ``event_start`` and held
``sector_idle``   out  1      core_clk    1 when nothing is in flight (see Idle)
``scan_en``       in   1                  scan shift enable
``scan_in``       in   8                  chain 0 on link_clk, chains 1 to 7 on core_clk
``scan_out``      out  8                  tied low in the RTL and stitched in layout
================  ===  =====  ==========  ==========================================================

topo_top
--------

=====================  ===  ========  =========  ===============================================
Port                   Dir  Width     Clock      Meaning
=====================  ===  ========  =========  ===============================================
``link_clk``           in   1                    link clock of all eight links
``link_rst_n``         in   1         async      link-domain reset of all sectors
``linkN_valid``        in   1         link_clk   to ``u_sectorN.link_valid`` (N = 0 to 7)
``linkN_data``         in   128       link_clk   to ``u_sectorN.link_data`` (N = 0 to 7)
``core_clk``           in   1                    core clock
``core_rst_n``         in   1         async      core-domain reset of the top and all sectors
``beam_sync``          in   1         core_clk   high while bunch crossings are filled
``out_valid``          out  1         core_clk   output word valid
``out_data``           out  66        core_clk   [65:64] kind, [63:0] payload
``scan_en``            in   1                    scan shift enable
``scan_in``            in   8                    chain inputs
``scan_out``           out  8                    chain outputs
=====================  ===  ========  =========  ===============================================

The output port has no ready. Chain k enters ``u_sector0.scan_in[k]``, runs
through sectors 1, 2, 3, 7, 6 and 5, and leaves ``u_sector4.scan_out[k]``.
Chain 0 goes from there to ``scan_out[0]``. Chains 1 to 7 then pass the
top's own flops, which join them in layout, before they leave at
``scan_out[k]``.

Link word
=========

A link word moves on each ``link_clk`` edge with ``link_valid`` = 1. Words
with ``link_valid`` = 0 are ignored.

=========  ==========  =========================================================
Bits       Field       Meaning
=========  ==========  =========================================================
[79:0]     ENERGY      eight 10-bit energies, cell k at [10k+9:10k], column 8 x GROUP + k
[80]       DATA        1 for an event data word, 0 for a word without event data
[88:81]    INDEX       word index 0 to 255 in the event, ROW = INDEX[7:3], GROUP = INDEX[2:0]
[98:89]    EVENT_ID    event number, one more (mod 1024) for every event
[99]       PKT_VALID   a configuration packet rides in this word
[100]      PKT_WRITE   1 write, 0 read
[104:101]  PKT_DEST    0 to 7 one sector, 8 the top, 15 all sectors (writes only)
[111:105]  PKT_ADDR    register address
[127:112]  PKT_DATA    write data, ignored for reads
=========  ==========  =========================================================

A word with DATA = 0 and PKT_VALID = 0 is an idle word and is not written into
the FIFO. A packet may ride in a data word or in a word with DATA = 0.

An event is 256 data words with INDEX 0 to 255 in order and one EVENT_ID. In
sustained running the link sends them back to back (256 link cycles, 360 core
cycles) and the next event follows at once, its word 0 in the link cycle after
word 255. Data words of two events never interleave, and idle or packet-only
words, or cycles with ``link_valid`` = 0, may come between any two words.

A data word whose INDEX is not the expected one (0 with no event open,
otherwise the previous plus one), or whose EVENT_ID differs from the open
event's, aborts the open event, which is discarded with FIFO_OVF. A data word
with INDEX 0 then opens a new event, and any other INDEX is dropped until the
next INDEX 0. An INDEX 0 word with the open event's own EVENT_ID thus aborts
that event (FIFO_OVF) and opens it again. The event's frame then shows the
flags of the sector's first status word, and the top drops the words of the
reopened copy. Any number of events may be cut short in a row, and each
complete event after them is labeled and framed as usual, while a sector
need not send the status of every cut event (see Table sets under Where
requests meet). Only a run of more than about 170 events cut after one word
each can fill the FIFO (the specification, Throughput). The links need not
cut the same events: the top keeps events apart by EVENT_ID, so an event
that one link cuts and another sends whole is framed with the whole link's
candidates (see Frame start).

Configuration
=============

Requests
--------

A sector forwards the packet of each word that leaves its FIFO, unchanged and
in link order, on ``cfg_up`` through a 4-entry up queue. A packet that finds
the queue full is dropped, counted in ``CFG_DROPS`` and flagged with CFG_DROP
in the next status word. A packet is forwarded whatever happens to the event
data in its word. Packets in words that never enter the FIFO (FIFO full, or a
reset) are lost without a count.

=======  ======  ======================================
Bits     Field   Meaning
=======  ======  ======================================
[30]     WRITE   PKT_WRITE
[29:26]  DEST    PKT_DEST
[25:19]  ADDR    PKT_ADDR
[18:3]   DATA    PKT_DATA
[2:0]    ORIGIN  ``sector_id`` of the forwarding sector
=======  ======  ======================================

The configuration router decodes DEST. The top serves DEST 8 itself. DEST 0 to
7 goes down on that sector's ``cfg_dn``, and a write with DEST 15 goes down on
all eight. A read with DEST 15, and any DEST from 9 to 14, is answered by the
router with RESPONDER 15 and ERROR set.

``cfg_dn_data`` carries one access:

=======  ======  ======================================
Bits     Field   Meaning
=======  ======  ======================================
[26]     WRITE   1 write, 0 read
[25:19]  ADDR    register address
[18:3]   DATA    write data
[2:0]    ORIGIN  sector whose link carried the request
=======  ======  ======================================

A sector takes one access at a time. ``cfg_dn_ready`` is 0 while an access or
its response is pending and while the core domain is in reset. The sector
performs the access and sends one response on its candidate port. The response
stays pending until the top takes it (``cand_valid`` and ``cand_ready``), and
``cfg_dn_ready`` is 1 again on the second rising edge after that take, because
``cand_ready`` is registered before it is used.

Responses
---------

Each request gets one response, except a broadcast write, which gets one from
each sector. The response payload is the same on the candidate port and on the
output port.

=======  =========  ===============================================================
Bits     Field      Meaning
=======  =========  ===============================================================
[63:60]  RESPONDER  0 to 7 a sector, 8 the top, 15 the router (bad destination)
[59]     WRITE      copy of the request
[58]     ERROR      unmapped address, write to a read-only register, broadcast read or
                    bad destination
[57:55]  ORIGIN     sector whose link carried the request
[54:48]  ADDR       copy of the request
[47:32]  DATA       read value, or for a write the register value after the write
[31:0]   0
=======  =========  ===============================================================

DATA is 0 for an unmapped address and for a response of the router. A write to
a read-only register changes nothing and returns the current value. A
``CODE_DATA`` write returns the data written.

Candidate port
==============

``cand_data[66:65]`` gives the kind, and ``cand_data[64]`` is EVENT_ID[0] of
the word's event (0 for responses). For each event a sector sends one status
word, then CANDIDATES candidate words (0 to 16) in the sector's order, then
one end word. Events follow in the order in which the sector started them,
with the one exception given under Status word.
Responses may come between any two of these words.

====  ==================
Kind  Word
====  ==================
0     candidate
1     status
2     configuration response
3     end of list
====  ==================

Candidate word
--------------

=======  ======  ==============================================
Bits     Field   Meaning
=======  ======  ==============================================
[63:47]  E       energy sum (17 bits, saturating at 131,071)
[46]     TAU     tau flag
[45]     OVF     more than 128 cells
[44:42]  SECTOR  sector number
[41:32]  CX      column centroid x16
[31:23]  CY      row centroid x16
[22:16]  WX      column variance x8
[15:9]   WY      row variance x8
[8:1]    CF      core fraction x256
[0]      0
=======  ======  ==============================================

CX and CY are the means of the cluster at 1/16 cell. WX and WY are eight times
its variances in cells squared, taken from the means at 1/4096 cell and a
reciprocal rounded up, so a lone cell reads 0 anywhere in the sector. The
formulas are in the specification. For an OVF cluster CX, CY, WX, WY and CF
are unspecified, and benches ignore them.

Status word
-----------

=======  ==============  ==================================================================
Bits     Field           Meaning
=======  ==============  ==================================================================
[63:54]  EVENT_ID        event number
[53]     CFG_DROP        a packet was dropped (up queue full) since the previous status word
[52]     RESET_DISCARD   first status word after a core-domain reset, or an event
                         discarded by a link-domain reset (see below)
[51]     CLUSTER_OVF     at least one cluster has more than 128 cells
[50]     RUN_DROP        flushes or unions were dropped at a row boundary
[49]     LABEL_OVF       the event needed more than 128 labels
[48]     FIFO_OVF        words were lost to a full FIFO or a broken index sequence, and
                         the event was discarded
[47:40]  CLUSTERS        clusters in the event (0 to 128)
[39:35]  CANDIDATES      candidate words that follow (0 to 16)
[34:25]  EVENT_CYCLES    cycles in which the labeler took cells or stalled at a row
                         boundary, saturating at 1023
[24:17]  RUNS_DROPPED    dropped flushes and unions, saturating at 255
[16:9]   OVF_CLUSTERS    clusters with OVF, saturating at 255
[8:0]    0
=======  ==============  ==================================================================

A discarded event (FIFO_OVF, abort, or a link-domain reset) still sends a
status word with its flags and CLUSTERS = CANDIDATES = 0, and then its end
word, so the top never waits for it. The exception is a discarded event whose
status is replaced in the sector's pending queue by that of a later discarded
event (see Table sets under Where requests meet). It sends nothing, neither a
status word nor an end word. RUNS_DROPPED of a discarded event counts the
flushes and unions dropped up to the abort, but not the records, queued
unions and folds that the abort itself discards. After a link-domain reset
the event's only flag is RESET_DISCARD, and EVENT_CYCLES and RUNS_DROPPED
are 0. An event lost to a core-domain reset sends nothing. The first status
word after every core-domain reset, power-up included, has RESET_DISCARD set,
whether or not an event was lost.

End word
--------

The end word's payload is EVENT_ID in [63:54] and 0 elsewhere.

Output port
===========

====  ============================  ================================
Kind  Word                          Payload
====  ============================  ================================
0     frame header                  below
1     candidate slot                candidate word payload
2     empty slot                    0
3     configuration response        response payload
====  ============================  ================================

A frame is 17 words on consecutive cycles with ``out_valid`` = 1: the header,
then the sorter's entries in order as candidate slots, then empty slots up to
16. Responses leave only between frames.

Frame header
------------

==========  ==========  ==============================================================
Bits        Field       Meaning
==========  ==========  ==============================================================
[63:54]     EVENT_ID    from the first ``event_start`` of the event
[53:50]     0
[49]        MISSING     at least one sector's status word had not arrived at the start
[48]        LATE        started at the deadline before the merged end word arrived
[6k+5:6k]   sector k    six flags of sector k (k = 0 to 7)
==========  ==========  ==============================================================

The six flags of sector k are, from bit 6k up: FIFO_OVF, LABEL_OVF, RUN_DROP,
CLUSTER_OVF, RESET_DISCARD, and NO_STATUS (its status word had not arrived at
the frame start, whether the sector started the event or not). A sector that
never started the event has NO_STATUS alone, and the header has MISSING set
and LATE clear unless the frame also reached its deadline.

Frame start
-----------

Each sector's ``event_start`` reaches the formatter on its own, with that
sector's ``event_id``. The first start of an EVENT_ID that the top does not
hold opens that event and starts its deadline count, and the top holds up to
eight events at once. Events are framed one at a time, in the order in which
they opened, which is EVENT_ID order while the links send in step. The one
exception is an event that every sector cut short, which is framed as soon
as the top knows it (below). The column stages merge the candidates of the
event whose frame is next, which the formatter names by its EVENT_ID, and
pass the status words of every event at once.

The frame of the next event starts when its merged end word reaches the
sorter, when the sorter holds 16 of its candidates while every sector in its
mask has sent its status word, or at its deadline, whichever is first. The
candidates arrive in descending key order, so a frame started on a full
sorter is exact, and the event's later candidates and end words are taken
and dropped. The deadline is
``FRAME_DELAY`` (568) cycles after the first ``event_start`` pulse of the event
at a sector pin when that pulse comes from column 0. Pulses from the columns
further east reach the formatter sooner and give a deadline a few cycles
earlier. The specification derives the bound. Because a frame takes 17
cycles, or 18 with a response turn, each held event also brings the
deadline of those ahead of it forward: the next frame starts at its deadline
once any held event has at most 18 cycles left per event ahead of it, so
that every held event can still start its frame by its own deadline. A frame
that starts at a deadline before the merged end word sets LATE and
increments ``LATE_FRAMES``, and the words of that event still in flight are
taken and discarded. A late start of one of the last eight events framed or
dropped opens nothing.

Status and end words count for an event only when they carry its EVENT_ID, and
a candidate belongs to the status word before it from the same sector. The
formatter keeps the first status word of each sector for every event it
holds, and words of an event that it does not hold are dropped. A sector
whose event is aborted and opened again under the same EVENT_ID sends a
second status word, which the formatter ignores, and the column stage drops
the candidates that follow it. A sector sends its words
in the order in which it started the events, so once it has sent a word of a
later event, it has sent all it will send of the next one. The merged end
word then goes as soon as every started sector has moved on, and each sector
whose status word did not come has NO_STATUS, so the header has MISSING with
LATE clear. An event whose merged end word comes with no status word at all
gets no frame: every sector that started it cut it short and had its status
replaced (see Status word).

An event that every sector in its start mask cut short needs no merge. The
formatter knows it once the mask window has closed and each of those sectors
has sent either the event's status word with FIFO_OVF, or with RESET_DISCARD
and CANDIDATES = 0, or a status word of an event that opened after it in its
place. (The first status word after a core reset has RESET_DISCARD even for a
whole event.) Such an event is framed at once, even ahead of older events
that are still merging, with LATE clear and 16 empty slots. It waits while a
frame goes out, and while it would push any held event past its deadline as
brought forward above. When none of those sectors sent its status, the event
gets no frame. A run of events cut on every link therefore costs the output
only their 17-cycle frames, sent while older events still wait for their
sectors' results.

When all eight places are taken, the start of a new event replaces a held
event that was cut short on every sector that started it. The top sees that a
sector has cut an event short when the sector starts another event within 350
cycles, because a whole event holds the link for 256 link cycles (360
cycles). Of such events the newest that is at least 4 cycles old is replaced,
but never the oldest one, so the top keeps the oldest and the newest of a run
of cut events, as the sectors keep their statuses. The replaced event gets no
frame. A start that finds no place waits, one for each sector, and the wait
counts into its deadline. A newer start from the same sector takes the place
of the waiting one, whose event that sector has then cut short. An event that
a sector started within the mask window and sent whole is therefore never
replaced, and its frame carries that sector's words.

Registers
=========

Registers are 16 bits. An unlisted address is an error, and a write to a
read-only register is an error that changes nothing. Register values are
sampled when an event opens, so a write takes effect for the first event that
opens after its response is sent. A code table write takes effect for the next
cell word that reads that table word.

Sector registers
----------------

==========  ==================  ======  =====  ====================================================
Address     Name                Access  Reset  Bits
==========  ==================  ======  =====  ====================================================
0x00        ID                  RO             [2:0] ``sector_id``, [3] 0, [7:4] CELLS_PER_CYCLE,
                                               [15:8] 0x01
0x01        CONTROL             RW      0      [0] CODE_ENABLE
0x02        TAU_EMIN            RW      64     [15:0]
0x03        TAU_SEED_MIN        RW      16     [9:0]
0x04        TAU_CORE_MIN        RW      128    [7:0]
0x05        TAU_WIDTH_MAX       RW      16     [6:0]
0x06        TAU_BOX_MAX         RW      8      [6:0]
0x07        CODE_ADDR           RW      0      [9:2] table word, [1:0] quarter
0x08        CODE_DATA           RW             code table access through CODE_ADDR
0x09        EVENTS              RO      0      events labeled, completed or discarded, wraps
0x0A        FIFO_OVFS           RO      0      events discarded with FIFO_OVF, saturating
0x0B        LABEL_OVFS          RO      0      events with LABEL_OVF, saturating
0x0C        RUN_DROPS           RO      0      dropped flushes and unions, saturating
0x0D        CFG_DROPS           RO      0      dropped packets, saturating
0x0E        RESET_DISCARDS      RO      0      events discarded by a link-domain reset, saturating
0x0F        MAX_EVENT_CYCLES    RO      0      [9:0] largest EVENT_CYCLES of any status word
                                               since the core reset, aborted events included
0x10-0x1F   SEED_THR[0..15]     RW      16     [9:0]
0x20-0x2F   NBR_THR[0..15]      RW      4      [9:0]
==========  ==================  ======  =====  ====================================================

Bits above a field read as 0. The counters and MAX_EVENT_CYCLES follow the
status words that pass the candidate port, so an event whose status was
replaced (see Status word) is counted in none of them, EVENTS included, and a
run of events cut short in a row can add less than its length to EVENTS and
FIFO_OVFS. Status words never leave the top, so MAX_EVENT_CYCLES is how a
system, and the top-level testbench, reads the labeling time of the sustained
run.

The code table holds one 64-bit word per link-word position (word = INDEX),
with the code of cell k in byte k. It has no write mask, so writes are staged
in four 16-bit quarters. A ``CODE_DATA`` write stores the data in stage q,
where q = ``CODE_ADDR[1:0]``. When q is 3, the four stages are written to the
table word ``CODE_ADDR[9:2]`` as ``{stage3, stage2, stage1, stage0}``. A
``CODE_DATA`` read returns bits [16q+15:16q] of the table word. After each
``CODE_DATA`` access ``CODE_ADDR`` increments by one and wraps from 1023 to 0.
Loading the whole table therefore takes one ``CODE_ADDR`` write of 0 and 1024
``CODE_DATA`` writes. Neither the stages nor the table contents are reset, so
quarters 0 to 2 of a word must be written before its quarter 3.

Top registers
-------------

=======  ===========  ======  =====  ============================================================
Address  Name         Access  Reset  Bits
=======  ===========  ======  =====  ============================================================
0x00     ID           RO             [15:8] 0x01, [7:0] 0x80
0x01     GAP_CYCLES   RW      64     cycles of ``beam_sync`` low, with everything empty, before idle
0x02     FRAMES       RO      0      frames sent, wraps
0x03     LATE_FRAMES  RO      0      frames started at the deadline before the merged end word,
                                     saturating
=======  ===========  ======  =====  ============================================================

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource.

*Code table port.* The classifier reads one table word per cell word. A
configuration access takes the port only for the read of a ``CODE_DATA`` read
or for the write at quarter 3, and it waits for a cycle with no classifier
read. An access and a classifier read never share a cycle. A read of a word
whose write has completed returns the new word. Because a write can land
between two rows of an event, an event can be classified partly with the old
codes and partly with the new. Codes meant for whole events must be written
between events, or with CODE_ENABLE at 0.

*Code staging.* ``CODE_ADDR`` and the four stages belong to the sector, not to
an origin. Accesses are applied in the order the sector receives them, so two
links that load the table at once interleave their quarters and corrupt each
other's words. The table must be loaded from one link at a time.

*Configuration router.* The router serves the ``cfg_up`` ports round robin,
sector 0 first after reset, and holds one packet in flight. It takes the next
packet only after all responses of the current one (1, or 8 for a broadcast)
have reached the formatter's response queue. The order between packets of
different links is the router's acceptance order and is otherwise free.
Packets of one link keep their link order. The eight responses of a broadcast
write may arrive at the output in any order.

*Register write and event.* A write changes the register when the sector
performs it, but the labeler and resolver use the values sampled when the
event opened. A write whose response is sent before an event opens applies to
that event.

*Unions in flight.* A union links the younger root under the older. Unions in
the 3-cycle loop are forwarded to younger unions and to the record line, whose
labels are rewritten to the winner, so the result equals performing the unions
one at a time in the order the unions were made. A union of two labels that
already share a root writes nothing. Only a link writes the parent fields, and
flushes and folds mask them, a label's first write included.

*Flushes and folds of one label.* The read-modify-write paths forward the
writes in flight, so back-to-back flushes or folds into one label are exact,
without stalls. Folds run in the order the unions were made.

*Column stages.* Each stage merges the candidates of event e, the one whose
frame is next, and tells words apart by EVENT_ID. The formatter also names
the event after e, and a stage that has sent e's merged end word takes that
event as its e at once, without waiting for the formatter. A candidate from a sector
takes the EVENT_ID of the status word before it, and every word on the
stream between stages carries its EVENT_ID. A stage applies these rules in
order:

#. A response goes first, as soon as any input shows one, round robin among
   the inputs, and never waits.
#. A status word of any event goes next, as soon as any input shows one, in
   the order north, south, west. In a run of status words, a candidate or
   merged end word that is ready takes every second cycle.
#. A sector's end word of any event is taken as soon as its input shows it,
   and goes no further.
#. A candidate of e goes only when every input shows a candidate of e or has
   ended e. The candidate with the largest key (E, then lower sector) goes.
#. When every input has ended e, one merged end word of e goes on.

A sector's input has ended e when the last status or end word taken from it
is the end word of e or a word of a later event, or when it shows a word of a
later event or its own end word of e, and it stays ended until the
formatter names another event. The west input has ended e when the last
merged end word taken from it is that of e or of a later event, or when it
shows a candidate or merged end word of a later event. Candidates of earlier
events are taken and dropped, and candidates of later events wait. A
candidate after a second status word of the same event from one sector (an
event opened again under its EVENT_ID) is dropped. Once the merged end word of e
has gone on, a candidate of any other event waits until the formatter names
the next event. When the formatter frames e at its deadline, it names the
next event, and the candidates of e still in the stages are taken and
discarded. A sector's port therefore waits only while it shows a candidate
of an event that is not yet named.

A sector that never starts event e does not hold back the merge. The top
keeps, for each event that it holds, a mask of the sectors whose
``event_start`` came within 64 cycles of the event's first ``event_start``.
The window is counted at the formatter, where the starts meet at the east
end, so seen from the sector pins it is 64 cycles give or take 3. An input
has also ended e when none of the sectors it carries is in the mask (for the
west stream of stage c, none of its 2c sectors). A sector in the mask sends its status word, candidates and
end word, an aborted event included unless its status was replaced (see Status
word), so the merge waits only for started sectors. Candidates of event e
from a sector outside the mask are taken and dropped, its status word is not
shown, and the sector gets NO_STATUS in the header. When a link delivers nothing for an event, the frame therefore
carries the other sectors' candidates, and its header has MISSING without
LATE.

*Equal keys.* Two candidates with equal E go in sector order at the stages.
Within one sector the stage keeps the sector's own order. The sorter puts a
new entry after the entries with an equal key, so the frame lists equal
energies by sector and then by position.

*Sorter overflow.* Once the sorter holds 16 entries, any later candidate of
the event is lower, and it is taken and discarded.

*Output port.* Responses leave only between frames, and a frame never stops
for a response. Responses from the spine and from the router wait in one
8-entry response queue. When a frame ends and a response is waiting, the
response gets the next cycle, and a frame due in that cycle starts one cycle
later. A response at the head of the queue therefore waits at most one frame
(17 cycles). Before it reaches the queue, a sector's response waits until the
candidate port's output register is free. A candidate that the column stages
hold there for the merge can keep it waiting until that event is named and
merged, for up to about ``FRAME_DELAY`` (568) cycles, and the router takes no
other packet meanwhile.

*FIFO.* A link word that finds the FIFO full is dropped, and the event is
discarded with FIFO_OVF when the read side sees the index break.

*Table sets.* An event takes a free table set when it opens, the set of its
own parity first, so the labeler and the resolver never meet on a macro. A
truncated event gives up its set in the cycle after the abort, and the next
event can open there at once. Its status and end word wait in a pending
queue of two entries. They read no table, and they leave right after the end
word of the complete event that held the other set when they were queued, or
at once when no such event was held, so the words still leave in the order
in which the sector started the events. When the queue is full, the new
status replaces the newer entry, whose event then sends nothing. Of a run of
events cut short one after the other while the port is busy, a sector thus
sends the oldest queued status and the newest. The abort drops the event's
records, queued unions and folds, and while its last union, fold or bank
write still runs (at most 7 cycles), the set's written and linked flags are
held clear. The next event's own first flush or union comes a row later, and
this is asserted. The labeler waits for a set only when both hold complete
events, after a repeated parity or while the candidate port holds a result
back, and this is asserted.

*Event boundary.* The next event's first word is held from the acceptance of
word 255 of the event before until that event's last row has been flushed
(its last chunk, 8 empty steps and at most the 3 stall cycles of that row,
12 cycles at most). Its words are therefore never needed to finish the event
before, and a link pause in them holds back nothing of that event.

Resets
======

Each reset is active low, may be asserted at any time, and is synchronized in
its own domain. No port accepts a transfer while the logic behind it is in
reset. Because the reset passes two synchronizer flops and a reset register
before it reaches the port registers, the ports close by the fifth rising edge
of their clock after the reset input falls. A transfer that completes in the
first four edges is a normal transfer. In reset ``cand_valid``,
``cfg_up_valid``, ``cfg_dn_ready``, ``event_start`` and ``out_valid`` are 0,
and link words are dropped.
``sector_idle`` is 0 while either domain's synchronized reset or the FIFO
reset request is asserted, and for 4 cycles after.

*core_rst_n alone, at a sector.* All core-domain logic returns to its reset
values, registers and counters included. The code table keeps its contents.
The FIFO read side is reset, and a synchronized request resets the write side.
Link words are dropped until both sides are out of reset. The event in flight
is lost without a status word, and packets in the up queue are lost. The next
status word has RESET_DISCARD, as after every core reset, and
``RESET_DISCARDS`` does not count it.

*link_rst_n alone, at a sector.* The link receiver and the FIFO write side are
reset, and a synchronized request resets the read side. Words and packets in
the FIFO are lost. The open event, whose first word has left the FIFO but
whose last word has not, is discarded. The sector sends its status word with
RESET_DISCARD (CLUSTERS = CANDIDATES = 0) and its end word, and increments
``RESET_DISCARDS``, unless a later discarded event replaces that status (see
Status word). An event whose words have all been read completes
normally, even while it is still being labeled or resolved. Core registers
keep their values. Link words are dropped until both sides are out of reset.

*core_rst_n at the top.* It resets the top's logic and the core domain of all
eight sectors. Frames, responses and the router's packet in flight are lost,
and ``GAP_CYCLES``, ``FRAMES`` and ``LATE_FRAMES`` return to their reset
values. The first frame after the reset belongs to the first event whose
``event_start`` the top sees after it, and it has RESET_DISCARD for every
sector whose status word it carries.

*link_rst_n at the top.* It resets the link side of all eight sectors. Each
sector discards its open event, if it has one, and completes an event whose
words have all been read, as above. In the frame of a discarded event, each
sector that discarded it has RESET_DISCARD and no candidates.

*After a reset.* A ``cfg_dn`` access in the first cycle after the synchronized
reset is released is accepted normally. A link word is accepted when it
arrives on the fourth or a later ``link_clk`` edge after ``link_rst_n`` rises,
or on the sixth or a later ``link_clk`` edge after ``core_rst_n`` rises, at
every phase of the two clocks. Earlier words may be dropped, and an event
whose word 0 is dropped does not start at that sector. After ``link_rst_n``
rises, the link reset and the write side's FIFO reset request end at the third
``link_clk`` edge (two synchronizer flops and the reset register), so the
receiver registers words from the fourth. After ``core_rst_n`` rises, the read
side's request ends at the third ``core_clk`` edge, at most 3.33 ns later and
so after at most three ``link_clk`` edges. The write side opens on the third
``link_clk`` edge after that ``core_clk`` edge (two synchronizer flops and a
follow flop), which is at most the sixth, and takes the word that arrives on
it. These figures hold when ``link_rst_n`` was held low for at least 6
``link_clk`` cycles and ``core_rst_n`` for at least 11 ``core_clk`` cycles. A
shorter reset keeps the write side closed until the FIFO reset handshake that
it started has finished, and a synchronizer flop that resolves late adds at
most one edge. Each clock gate is forced open during a reset and for 4 cycles
after, so a reset reaches flops behind a closed gate.

Idle
====

``sector_idle`` is 1 when the FIFO is empty, no event is being labeled or
resolved, and no candidate-port word, ``cfg_up`` packet or configuration
access is pending.

The top goes idle when ``beam_sync`` has been low for ``GAP_CYCLES`` cycles,
all eight ``sector_idle`` are 1, and the column stages, sorter, router,
formatter and response queue are empty. A falling ``sector_idle``, a rising
``beam_sync`` or a ``cfg_up_valid`` wakes it, and its gates open in the next
cycle. Idle changes no word at any port.
