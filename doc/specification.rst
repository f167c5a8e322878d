=========================
Lirone-TOPO specification
=========================

Lirone-TOPO finds topological clusters of calorimeter trigger cells and flags
the ones that look like taus. Eight identical sector partitions
(``topo_sector``, instances ``u_sector0`` to ``u_sector7``) each take one
45-degree sector of the endcap, a grid of 32 rows by 64 cells, label it once
per event and measure its clusters. The top (``topo_top``) merges the sectors'
candidates into one sorted stream, keeps the 16 most energetic and sends them
east as one frame per event. We build it in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C). It holds 120 SRAM macros. A sector now synthesizes to about
126,000 cells, the corrected planned size (the first plan said 26,000), and
the top to about 19,700, about 1.03 million in all (see Size).

The label tables were first planned in the two-clock 128x64 masked macro
(fakeregfile_128x64), which the current memory release withdraws. The label
tables now live in the 64x64 two-clock macro, split into two banks, at the
original latency. The mapping is in the memory plan. Ports, words and
registers are in the interface specification, and the review findings with
their tests are in the design review.

Function
========

Each link word carries eight 10-bit cell energies of one row (the word is
given in the interface specification). Each cell has an 8-bit code, with the
seed code ``s`` in bits 3:0 and the neighbor code ``n`` in bits 7:4. The codes
come from the code table when ``CONTROL.CODE_ENABLE`` is set and are 0
otherwise. A cell is a member when its energy is not zero and reaches
``NBR_THR[n]``, and a member is a seed when its energy also reaches
``SEED_THR[s]``.

A cluster is an 8-connected component of member cells (cells touch when their
rows and columns each differ by at most one) that contains at least one seed.
Components without a seed are dropped. For each cluster we keep the sums
below. E, N and CORE saturate at the all-ones value of their fields, and the
four moments wrap, which can only happen once N is above 128 and OVF is set.

=====  ====  ===========================  =================================  ===========  =========
Field  Bits  Definition                   Worst case at 128 cells            Field limit  Fails at
=====  ====  ===========================  =================================  ===========  =========
E      17    sum of the energies          128 x 1023 = 130,944               131,071      129 cells
N      8     number of cells              128                                255          saturates
SX     23    sum of energy x column       128 x 1023 x 63 = 8,249,472        8,388,607    131 cells
SY     22    sum of energy x row          128 x 1023 x 31 = 4,059,264        4,194,303    133 cells
SXX    29    sum of energy x column^2     128 x 1023 x 63^2 = 519,716,736    536,870,911  133 cells
SYY    27    sum of energy x row^2        128 x 1023 x 31^2 = 125,837,184    134,217,727  137 cells
SEED   10    largest cell energy          1023                               1023         never
CORE   17    sum of the seed energies     128 x 1023 = 130,944               131,071      129 cells
box    22    row min and max (5 + 5),     31 and 63                          31 and 63    never
             column min and max (6 + 6)
OVF    1     N > 128
=====  ====  ===========================  =================================  ===========  =========

Note that CORE is not zero exactly when the component holds a seed. The
resolver uses this to tell a cluster from a seedless component.

The resolver turns the sums into a candidate with one reciprocal per cluster.
E is at least 1 for every cluster. All divisions round down, and the results
are bit exact::

    R  = ceil(2^32 / E) = (2^32 + E - 1) / E              33 bits, 2^32 for E = 1
    mx = SX * R / 2^20                                    column mean in 1/4096 cell, 18 bits
    my = SY * R / 2^20                                    row mean in 1/4096 cell, 17 bits
    cx = min(1023, mx >> 8)                               column centroid x16
    cy = min(511,  my >> 8)                               row centroid x16
    wx = clamp(SXX * R / 2^29 - mx * mx / 2^21, 0, 127)   column variance x8
    wy = clamp(SYY * R / 2^29 - my * my / 2^21, 0, 127)   row variance x8
    cf = min(255, CORE * R / 2^24)                        core fraction x256

The first formulas truncated the reciprocal, R = (2^32 - 1) / E, and took the
widths from the centroids at 1/16 cell. A width is the small difference of two
large terms, and the rounding of the centroid, squared at full scale, made it
depend on the cluster's column. A lone cell at column 63 read wx = 62 instead
of 0, and a 16 x 8 block read 101 for a true 42, so the tau test depended on
where a cluster sat. With the reciprocal rounded up and the means kept at
1/4096 cell, a lone cell reads wx = wy = 0 wherever it sits, because E x R
exceeds 2^32 by less than E and that excess never reaches the kept bits.

As an example, take the 16 x 8 block of 1023 in rows 16 to 31 and columns 56
to 63, one of the hand-worked cases of the sector bench. It has E = 128 x 1023
= 130,944, so R = ceil(32,800.03) = 32,801.

* SX = 16,368 x (56 + ... + 63) = 7,791,168 gives mx = floor(243,719.20) =
  243,719, which is 59.5 cells, and cx = 243,719 >> 8 = 952.
* SXX = 16,368 x (56^2 + ... + 63^2) = 464,261,952 gives SXX x R / 2^29 =
  28,364, and mx x mx / 2^21 = floor(28,323.63) = 28,323.
* wx = 28,364 - 28,323 = 41. Eight times the true variance of eight columns
  is 8 x (8^2 - 1) / 12 = 42. The old formulas gave 28,363 - 951^2 / 32 =
  101.

The reference model, both benches and the resolver use these formulas.

A cluster is a tau when it has not overflowed, ``E >= TAU_EMIN``,
``SEED >= TAU_SEED_MIN``, ``cf >= TAU_CORE_MIN``, both widths are at most
``TAU_WIDTH_MAX`` and both box sides (max - min + 1) are at most
``TAU_BOX_MAX``. All clusters are candidates, tau or not.

A cluster's position is the raster index (row x 64 + column) of its first cell
in raster order. A sector sends its 16 largest clusters by E, ties going to
the earlier position, in that order. Across the die the order is E descending,
then sector number ascending, then the sector's own order, and the frame
carries the first 16 candidates of that order. Centroids stay weighted sums
until the resolver divides them once, as in the light-spot position paper on
component labeling and centre of gravity (Section IV, Fig. 9).

Sector pipeline
===============

Data flows from the link edge to the spine edge. The link receiver registers
each word on ``link_clk`` and writes the words that carry event data or a
packet into a 64-word FIFO of two 64x64 macros, read on ``core_clk``. The
header unpack checks the word sequence and takes out the packet. The
classifier marks members and seeds with codes from a 256x64 single-port table.
The run labeler takes ``CELLS_PER_CYCLE`` cells a cycle and keeps partial
records of run chains. The merge unit (four 64x64 macros) and the feature
accumulators (eight 64x64 macros) hold the labels' records, and the resolver
turns each cluster into a candidate word for the candidate port.

Labels and banks
----------------

A label is 7 bits. Bit 6 selects the bank and bits 5:0 the address. The
allocation count ``a`` of an event gives the label ``{a[0], a[6:1]}``, which
makes consecutive labels alternate between the banks and spreads table traffic
over both. For example, allocations 4 and 5 become labels 0x02 and 0x42, at
address 2 of bank 0 and of bank 1. Labels are allocated in raster order of
each cluster's first cell, which is the order of positions above. The 129th
label of an event is not allocated and the runs that need it are dropped.

Each event uses six tables (one merge word and two feature words per label in
each bank), a table set. An event takes a free set when it opens, the one of
its event parity ``EVENT_ID[0]`` first, and the set's slot keeps the EVENT_ID.
The labeler fills one set while the resolver reads the other, as the
light-spot position paper alternates its tables between frames (Fig. 9).

A truncated event never holds a set. Its tables are never read, so the abort
drops its records in the label line and the flush window and its queued
unions and folds, and only the union loop, a fold already started and the
bank operations already taken finish (the links of that loop queue no fold).
The event gives up its set in the cycle after the abort, and its status and
end word wait in a pending queue of two entries. The next event can open in
that set at once. While the stale work runs, at most 7 cycles, the set's
``written`` and ``linked`` flags are held clear, and the new event's own
first flush or union comes only a row later, so the stale writes are never
read. Pending words are sent right after the end word of the complete event
that held the other set when they were queued, or at once when there was
none, so results still leave in the order in which the sector started the
events. A pending status belongs to no set, and the set that the sender last
named may already be labeled by a newer event, so pending words read no
list. When a status finds the queue full, it replaces the newer entry, whose
event then sends nothing. Of a run of events cut short one after the other
while the port is busy, a sector thus sends the oldest queued status and the
newest (see Top for their frames). Throughput gives the pace of such a run.

Two flop vectors per set, ``written`` and ``linked`` (128 bits each), are
cleared when an event opens in that set, and the tables themselves are never
cleared. A label's first write stores whole sums, and a stored parent counts
only while ``linked`` is set. Otherwise the label is its own root. Words left
from two events earlier are therefore never read as data.

Runs, chains and the record line
--------------------------------

The labeler codes each row as runs, at most 32 a row, and compares them with
the runs of the row above. This is the run-based labeling of *A Low-Power
Vision System With Adaptive Background Subtraction and Image Segmentation for
Unusual Event Detection* (Section III.B). A run that continues one run of the
row above takes over its label and its partial record (sums, count, seed
maximum, core, box). Runs that join add their records in flops, and a split
starts the extra runs with empty records. The tables are written only when a
chain ends (a flush into the label's root) and at a union. A straight cluster
or a stripe therefore costs one flush for all its rows.

A partial record is 175 bits. It has the record's fields without the parents
and OVF, at the widths of the table. E, N and CORE saturate in the record as
they do in the table, and the moments wrap in the same way. A saturating sum
of values that are never negative may saturate at every step and still give
the same result, so the tables receive the same words as from records wide
enough for a whole grid. For example, a chain of the 16 x 16 block of 1023
reaches 131,071 after nine of its rows and stays there, and the table holds
131,071 either way.

The engine keeps the records in a line of 32 slots, one for each pair of
columns, that shifts with the row, so the slot of the row above is always at
the head of the line when the labeler reaches its columns. The previous row
itself is kept as a member bitmap and one label per column pair with its
table set, and a union rewrites only labels of its own set. A slot holds
no label of its own. Wherever a slot holds a record, the label line holds that
record's label at the same place, because both are written in the same step
and both take every union rewrite. A record whose chain ends moves into a
flush window of 16 slots (four chunks of eight cells) behind the head, with
its label and table set from the label line. In the window its label takes every
later union rewrite as the line's labels do, so a chain that ends while its
union is in flight is flushed into the winner. The two bank pipelines flush
the record from there one row later.

The labeler may stall for 3 cycles a row, counted from one row's first chunk
to the next. A row's first chunk stalls while any flush still waits in the
window or the union queue has fewer than four free entries, and any chunk
stalls while a record waits in the oldest chunk of the window, so that the
stall goes where a flush would otherwise be dropped (see Overload). After the
last row of an event the labeler takes 8 empty steps to flush it, because
inside an event an extra step would put the lines out of step with the rows.
The next event's first word waits for them, within the same 3 stall cycles.
It is held from the moment word 255 is accepted, because the count of empty
steps is loaded only when the last chunk is taken. A first word taken in
between would leave the last row to be pushed out by the next event's own
chunks, and a pause in its link would then hold back the event before.

The window first held 12 slots, and 32 one-cell stripes followed at once by
the next event overran it and dropped flushes. With 20 slots and the stall on
the first chunk alone they ran clean, at a cost of about 9,000 cells. A window
of 16 slots with that stall ran the stripes clean but dropped runs in the top
bench's shapes run. With the stall spent where a record waits last, the
16-slot window runs both benches clean.

The plan had a pool of about 34 record slots that the run buffers pointed to.
Every read and every write of a record would then have gone through a 34-way
multiplexer as wide as a record. The shifting line keeps each record where the
next row needs it, so it needs no wide read or write multiplexers. Each of its
slots holds a record and its flags, 180 bits. Slots 28 to 31 are always empty
when the line shifts, so the line keeps 28 records in about 5,000 flops.

Merge unit
----------

The merge word holds the label's parent, the parent of the label at the same
address in the other bank (OTHER_PARENT), SEED, CORE, the box and OVF. With
the second parent field, one cycle can read the parents of any two labels, one
from each macro, even when both labels are in one bank.

The union loop takes exactly 3 cycles. In cycle 1 both words are read, and each
label's parent is selected by parity, bank and field (PARENT or OTHER_PARENT),
so each root has eight 7-bit sources. The ``linked`` bit then picks the stored
parent or the label itself, and the two roots are compared into a flop. In
cycle 2 the older root wins, which keeps each parent older than its child. In
cycle 3 the loser's parent is written into both banks at its address with the
bit mask, and ``linked`` is set. When the roots are already equal, nothing is
written. Only a link writes the two parent fields. Flushes and folds mask both,
a label's first write included, because a first write of label 0x02 must not
erase the parent of label 0x42 that bank 0 keeps at address 2.

Unions in flight are forwarded to younger unions and to the record line, whose
labels are rewritten to the winner. Each union also queues a fold of the
loser's stored record into the winner's. Folds run in the order of their
unions, and each root holds its whole cluster when the event closes. Unions
wait in a queue of 16 entries and issue one a cycle, and each bank takes one
read-modify-write a cycle. A union holds back only the bank operations of its
own table set, so the flushes and folds of the two table sets (an event
closing while the next one opens) go on past it. A union is not issued while a
flush of its set is offered to a bank or waits in the drop zone, the oldest
chunk of the flush window. A flush can take its bank only in a cycle in which
no union of its set reads or links, so unions back to back would otherwise
keep it from its bank until the next step drops it.

Feature accumulators and resolver
---------------------------------

Feature word A holds E, SX and SY, and word B holds SXX, SYY and N. The
read-modify-write paths (flush and fold) forward the writes still in flight. Back-to-back updates of one
label are thus exact without stalls. An update that takes N above 128 sets
OVF, which folds carry to the root.

When the event closes, the last chains are flushed and the fold queue drains.
The resolver then walks the roots (``written`` and not ``linked``) in
allocation order, one a cycle. It reads feature word A of each root and
starts the reciprocal of E. Sixteen cycles later, as the reciprocal nears its
end, it reads the root's merge word and word B, makes the shape flag from E,
SEED, the box and OVF, and drops the root if it has no seed (CORE of zero).
Only the label and SX and SY wait for the reciprocal, in a delay line of 53
bits (a valid bit, the label, SX and SY), and E rides with the reciprocal. The
first read uses only the word A macros and the second only the merge and word
B macros, and nothing else reads a closed event's tables during the walk, so
the two reads never meet on a macro and the walk keeps its rate whatever the
banks of the roots.

The resolver keeps E and the label of the 16 largest candidates in a list of
flops sorted by E. The rest of a candidate word (tau, OVF, the centroids, the
widths and the core fraction) is written into word A of its root as the root
leaves the pipeline, over its E, SX and SY, because the walk has read that
word for the last time and the closed event's tables have no other writer.
Roots without a seed are not written back. Word A then holds a result, not an
accumulator, until the next event in that set writes the label afresh. After the walk the resolver
sends the status word, then the candidates in the sector's order, reading each
word back from the tables one cycle before the port takes it, and the end
word. The next event in the same set overwrites these words at its first
writes, as it does every word of the set. An overflowed cluster keeps its
saturated E for sorting, has its tau flag cleared and is counted in the
status word.

The reciprocal R = ceil(2^32 / E) is a restoring division of 16 stages. The
first stage makes 3 quotient bits, while the remainder is still narrow, and
each later stage makes 2, with one subtraction a stage. Each product is summed
from 8 x 8 tiles of the moment and of R over three stages, and the squares of
the means are split the same way. A root takes 25 cycles from its table read
to the best-16 list, and the resolver takes a new root every cycle. The first
resolver took 17 cycles, with three quotient bits a stage, and its reciprocal
and products missed the 1.111 ns period. The deeper pipeline costs about
11,000 cells.

Top
===

Column c (0 to 3) holds sector c in the north row and sector c + 4 in the
south row. Stage c merges these two sectors' streams with the stream from
stage c - 1, and stage 3 feeds the sorter and the formatter at the east end.
Each stage has one output register and passes one word a cycle. Responses go
first, then status words of any event. A sector's end words are taken at the
stage and go no further. A candidate goes only when every input shows a
candidate of the event or has ended it, and then the one with the largest
key goes. The stream that reaches the sorter is thus in the die order, and a frame
cut at its deadline holds a prefix of that order (see Latency). The sorter does
not need to tell the sectors its lowest key, because any candidate after its
16th is known to be lower. It is taken and discarded. The full stage rule is in
the interface specification.

The sorter has 16 entries and takes one candidate a cycle with the key
``{E, ~sector}``. A new entry goes after entries with an equal key. The sorter
works in two cycles. In the compare cycle the candidate is compared with all
16 entries and with the candidate still waiting, and the results are
registered as land and move bits for each entry. In the insert cycle the
entries shift from those flops. A candidate still reaches the list two edges
after it is taken, as it did with the single-cycle sorter, so ``FRAME_DELAY``
stays at 568. A frame reads its first slot from the head of the list, and at
the end of that cycle the other 15 entries move into a frame buffer, from
which the remaining slots are read, and the list is cleared. The next
event's candidates can therefore enter the list two cycles after a frame
starts. The formatter sends one frame for each event that it holds (a header
and 16 slot words), unless no sector sent the event's status, and sends
configuration responses between frames.

Each sector has registered ``event_start`` and ``event_id`` outputs.
``event_start`` pulses when word 0 of an event leaves the sector's FIFO, and
``event_id`` carries that event's number. Each sector's start keeps a field
of its own on the spine, so starts that meet in a segment never merge, and
the formatter sees every start with its sector and EVENT_ID. The formatter
holds up to eight events in slots, each with its EVENT_ID, the cycle of its
first ``event_start`` as a deadline count, its start mask and the status
word flags of each sector. It frames them one at a time in the order in
which they opened, except for events that every sector cut short (below).
The frame of the next one starts when its merged end word reaches the
sorter, when the sorter holds 16 of its candidates while every sector in its
mask has sent its status word, or ``FRAME_DELAY`` cycles after its first
``event_start``, whichever is first. The merged stream is in descending key
order, so once 16 candidates are in, every later one is lower and the frame
is final, and its remaining words are dropped as words of an event no longer
held. A frame started at the deadline sets LATE. ``FRAME_DELAY`` is bounded
under Latency.

The formatter names the next event to the column stages by its EVENT_ID, and
the event after it as the following event, and the stages merge the named
event's candidates. Once a stage has sent the named event's merged end word,
it goes on with the following event's candidates at once, so they come right
behind that word without waiting for the name to travel west. Status words of every event
pass at once, and a sector's end words are taken at its column's stage, so a
sector's port waits only while it shows a candidate of an event that is not
yet named. Status and end words carry the EVENT_ID. Each stage input keeps
the EVENT_ID of the last status word it took, which a candidate after it
belongs to, and every word on the stream between the stages carries its
EVENT_ID in 10 bits of its own, since status words of other events come
between the candidates. A sector sends its events in the order in which it
started them, so a sector's input whose last status or end word is of a
later event, or that shows a word of a later event, has sent all of the
next one. The west input has ended the event once it has passed that
event's merged end word. Candidates of an earlier event are dropped, which
also takes care of the late words of a frame started at its deadline. Once
every input has ended the event, the stage sends one merged end word. When
the merged end word reaches the formatter and no sector has sent a status
word, every sector that started the event cut it short and had its status
replaced, and the event is dropped without a frame.

A slow whole event must not hold back the frames behind it. In the
arrangement below, link x sends X1 whole with 100 single-cell clusters,
whose frame ends about 546 cycles after its first word, while the seven
other links cut X1, X2 and X3 after one word each and send X4 whole. X4
started 4 cycles after X1, and framed after X1, X2 and X3 its frame ended
593 cycles after its first word on the RTL of 6ec9d33, and 612 with one more
cut event. The
formatter therefore frames an event that every sector in its mask cut short
as soon as it knows it: once the mask window has closed and each of those
sectors has sent the event's status word with FIFO_OVF, or with
RESET_DISCARD and no candidates (the first status word after a core reset
has RESET_DISCARD even for a whole event), or a status word of an event that
opened after it in its place (its own was replaced). Such a frame has LATE
clear and 16 empty slots, and it does not touch the sorter, which may
already hold the next event's candidates. X2 and X3 are thus framed while X1
waits for sector x.
X4's candidates follow X1's merged end word through the stages as the
following event's, enter the sorter two cycles after X1's frame starts while
X1's frame is read from the frame buffer, and X4's frame follows X1's once 16
of them are in. The top bench's cut_latency run frames X4 566 to 576 cycles
after its first link word, without LATE.

=====  ===============================  ===============================
Event  Link x                           The seven other links
=====  ===============================  ===============================
X1     whole, 100 roots                 word 0 only
X2     none                             word 0 only, the next link cycle
X3     none                             word 0 only, the next link cycle
X4     none                             whole, at once
=====  ===============================  ===============================

Two whole events that open a few cycles apart share the output, and a frame
takes 17 cycles, or 18 with a response turn. If the older one were framed
at its own deadline, the younger would end its frame 17 cycles late. Each
held event therefore brings the deadline of those ahead of it forward: the
next frame starts at its deadline once any held event has at most 18
cycles left for each event ahead of it. An early frame of an event cut
everywhere starts only while it would push no held event past that. Every
held event thus starts its frame by its own deadline.

With the links in step, a run of cut events fills the slots, and a new start
then needs a slot that the top may give up. The top may give up an event
only when every sector that started it has cut it short, so that no sector
can have sent it whole. A sector shows this by starting another event within
350 cycles, while a whole event holds its link for 256 link cycles, 360
cycles. A new start replaces the newest such event that is at least 4 cycles
old, because starts of one event from column 0 reach the formatter up to 3
cycles after those from column 3. The oldest such event is kept, so the top
keeps the oldest and the newest status of a run, as the sectors do (see
Labels and banks). A start that finds no slot waits, one for each sector, and
its wait is taken off its deadline count. A newer start from the same sector
replaces a waiting one, whose event that sector has then cut short.

Links that disagree on their cuts are the reason for the slots. In the
arrangement below, link 0 cuts events C, D and E after their first word while
links 1 to 7 send C whole and cut D and E 256 link cycles later. The formatter
holds A, B, C, D and E at once, C is framed with the candidates of sectors 1
to 7 and sector 0's FIFO_OVF (or NO_STATUS, where sector 0 replaced C's
status), and the starts of D and E from sectors 1 to 7
come after the mask window, so those sectors have NO_STATUS in the frames of
D and E:

======  =========================  ==============================
Event   Link 0                     Links 1 to 7
======  =========================  ==============================
A       whole                      whole
B       first word only            first word only
C       first word only            whole
D, E    first word only            first word only, 256 later
F       whole                      whole
======  =========================  ==============================

A sector whose link is dead or idle never starts the event, and it must not
hold back the other seven sectors' candidates until the deadline. For each
event it holds, the top therefore keeps a mask of the sectors whose
``event_start`` came within 64 cycles of the event's first one. The window is
counted at the formatter, and starts from column 0 take 3 cycles longer to
get there than those from column 3. Seen from the sector pins the window is
thus 64 cycles give or take 3. In the column stages an input counts as ended
when none of the sectors it carries is in the mask of the next event. A
sector in the mask sends its status word, candidates and end word (an aborted
event too, unless its status was replaced), so the merge waits only for
started sectors. Words of the event from a sector outside the mask are taken
and dropped, and that sector gets NO_STATUS in the header. MISSING without
LATE is then the normal header of an event with a silent sector.

Each sector forwards the packets of its link word headers on its ``cfg_up``
port, straight to the configuration router and apart from the candidate
streams. The router takes one packet at a time, round robin over the eight
ports, and serves it from the top registers or sends it down on one or all
``cfg_dn`` ports. It takes the next packet only after all responses of the
current one have reached the formatter's response queue. Responses travel on
the candidate path, which never waits for the router. Requests and responses
therefore cannot block each other. One packet in flight limits the die to
about one access per round trip of about 20 cycles.

The beam-gap detector puts the top in idle after ``GAP_CYCLES`` cycles of
``beam_sync`` low, with all sectors idle and the top's own pipeline empty (see
the interface specification). Its wake logic is on the ungated branch.

Throughput
==========

The link delivers one word per ``link_clk`` cycle (1.5625 ns, 1.406 core
cycles). A row of eight words therefore arrives every 11.25 core cycles, and
an event of 256 words takes 400 ns, which is 360 core cycles or 16 bunch
crossings of 25 ns. The labeler takes ``ceil(64 / CELLS_PER_CYCLE)`` cycles a
row plus at most 3 stall cycles a row. At the end of an event it takes as many
empty steps as a row has chunks, to flush the last row, before the next
event's first chunk, which is the last step of that flush.

=========  ========  =====  ===========  ====================  ======
Cells a    Row       Stall  Labeling,    Event period          Margin
cycle      cycles    bound  cycles       (crossings, cycles)   cycles
=========  ========  =====  ===========  ====================  ======
8          8         3      360          16, 360               0
7          10        3      426          19, 427.5             1.5
6          11        3      459          21, 472.5             13.5
=========  ========  =====  ===========  ====================  ======

At 8 the labeler needs at most 11 cycles a row against the link's 11.25, and
8 more at the event boundary, which the 32 rows win back, so it keeps pace and
the FIFO holds only a few words. The next event's first word waits from the
acceptance of word 255 for the last chunk, the empty steps and the last
row's stalls, at most 12 cycles, and that wait lies inside the labeling
budget of 256 + 8 + 32 x 3 = 360 cycles. At 7 and 6 the labeler is slower
than the link within an event. When the last word of an event arrives,
360 x 8 / 13 = 222 words have been labeled at 7 and 360 x 8 / 14 = 206 at 6.
The FIFO then holds 35 and 51 words, plus about 3 words of read-pointer
synchronizer lag seen from the write side, within its 64. The link must leave
the longer period between events.

The specification's limit on ``event_cycles`` is 360 cycles, and only the
setting of 8 meets it. ``CELLS_PER_CYCLE`` therefore stays at 8. The first
synthesis showed that 6 would save 6.7% of the sector, but it takes 459 cycles
an event. The other rows show what a fallback to 7 or 6 would cost. In the
sustained runs a sector labels an event in 259 to 262 cycles (see
Verification). EVENT_CYCLES counts from the event's first chunk, so the empty
steps ahead of it are not in that figure. The engine's unit test, which feeds
cells at the full rate of 8 a cycle, reads 283 to 289 (seeds 1 to 5), within the 352 cycles
of 32 rows and their stalls.

The resolver of event n holds its table set until its list has left, at most
about 200 cycles after the event closes. An event takes the other set, which
at link rate is free again 720 cycles after event n opens at 8 (900 at 6). A
truncated event n + 1 lets event n + 2 open as soon as about 361 cycles after
event n. Event n + 2 takes the set of event n + 1 in the cycle after the
abort, and the status of event n + 1 waits in the pending queue until event
n's list has gone.

A run of cut events costs the engine one cycle a word and one cycle for
each abort, which comes as an entry of its own ahead of the next event's
first word. The link brings a word every 1.406 cycles, so a run of N events
cut after one word each leaves 0.30 N words more in the FIFO than it found
(N x (1 - 1.406 / 2)), a run of events cut after two words 0.13 N, and events
cut after three or more words let the engine catch up. From a FIFO that holds
the 12 words that come during a drain wait and the synchronizer's lag, a run
of about 170 one-word events fits before it fills, and a run of longer
events fits whatever its length. The engine gains on the link only in rows
with fewer than 3 stall cycles, so a backlog left by one run can still be
there at the next. No other wait builds up over a run: a truncated event
frees its set at once, and its status waits in the pending queue whatever
the candidate port does. After a repeated parity both sets can hold complete
events, and the next event then waits until the older one's list has left,
and a result that the candidate port holds back can hold that list. The
engine asserts that a first word waits for a set only in these two cases.

A backlog delays the ``event_start`` of every event behind it by about 1.4
cycles a word, and the frame deadline counts from ``event_start``, so
Latency's 5 spare cycles cover a backlog of 3 words. A frame that starts at
its deadline behind a larger backlog ends later than 600 cycles after the
event's first link word, and a sector whose start comes more than 64 cycles
after the other sectors' falls outside the start mask (about 45 words of
backlog). Frames that start on their merged end word or a full sorter keep over 100
cycles of room (workload latency 477).

Latency
=======

Latency counts core cycles from the event's first link word at the top's pins
to the last word of its frame, and the specification's limit is 600.

=============================================================  =====  =====  =====
Step (cumulative cycle at the end of the step)                 at 8   at 7   at 6
=============================================================  =====  =====  =====
``event_start`` at the sector pin (sector gated)               9      9      9
rest of the event (link-paced at 8, labeler-paced at 7 and 6)  367    424    456
last row, final flushes (up to 32, two a cycle), fold drain    397    454    486
reciprocal pipeline and best list (about 25)                   422    479    511
sector pin flop, top input register, 4 column stages, sorter   429    486    518
frame deadline, 9 + ``FRAME_DELAY``                            577    577    577
room for the root walk and the merged candidates               148    91     59
=============================================================  =====  =====  =====

The front end's unit test measured 7 core cycles from the first link word at
the pin to ``event_start``, and 9 when the sector's clock is gated, which is
the figure the table uses. We budget 14 for it to cover the synchronizer's
phase. ``FRAME_DELAY`` counts from the ``event_start`` pulse at the sector
pin. The pulse reaches the formatter from column 0 in 6 cycles (pin, column
register, three more columns, open flag), and the formatter counts the
remaining 562. Pulses from the other columns arrive sooner and only make the
deadline earlier. A frame is 17 words and can start one cycle late when a
waiting response takes its turn. It therefore ends at most 18 cycles after its
deadline, and ``FRAME_DELAY`` must be at most 600 - 14 - 18 = 568. The RTL
uses 568, which ends the frame by cycle 595 on the gated path and by 600 at
the budget. The room does not depend on the FIFO path, because the deadline
and the sector's work both start when word 0 leaves the FIFO. The measured
latency comes from the top bench's workload run, which reads 477 cycles on
the current RTL, where most frames start as soon as the sorter holds 16
candidates. It read 539 when frames waited for the merged end word, and 533
before the resolver was deepened.

The frame is exact when the sorter holds the first 16 candidates of the die
order at the deadline. After the walks start that takes about R + 25 cycles,
where R is the largest root count of any sector (one status word per sector
ahead of 16 candidates, and one cycle to read back the first candidate). The
frame is exact for up to 123 roots at 8, 66 at 7 and 34 at 6, and for 18
roots fewer for each whole event held behind it (its deadline comes 18
cycles sooner, see Top), which only links that disagree on their cuts can
bring. It starts
early, without LATE, when the whole merged stream (8 status words, every
candidate and the end word) fits as well. A LATE frame with 16 filled slots is
still exact. In the worst case of the final flushes, 32 chains left in one
bank take 16 cycles more, which leaves 107 roots at 8.

Before the resolver was deepened the room at 8 was 163 cycles, enough for
the 128 roots a sector can hold, and it is now 5 roots short of that. A sector
with more than 123 roots can make the frame start at the deadline with LATE.
A LATE frame holds the candidates that reached the sorter before the deadline.
Because the merged stream arrives in die order, they are a prefix of that
order, and the prefix is empty while a started sector has sent nothing, as
when it is still in its walk or its link pauses inside the event. The top
bench's roots100 run, with 100 roots in every sector, stays within the room.

Field widths
============

Each field in the table under Function is exact for a cluster of at most 128
cells, with any energies and anywhere in the sector. E and CORE set the bound,
because 129 cells of 1023 overflow 17 bits while 128 do not, and the moments
have a few cells of headroom. A cluster of more than 128 cells sets OVF, which
clears its tau flag. All clusters that the tau test can accept are therefore
exact. The 16 x 16 block of 1023 in the review (256 cells) is such an
overflowed cluster, with E saturated at 131,071.

The merge word (PARENT 7, OTHER_PARENT 7, SEED 10, CORE 17, box 22, OVF 1)
fills 64 bits. The feature record is 128 bits in two words, with E, SX and SY
in word A (62 bits and 2 spare) and SXX, SYY and N in word B (64 bits). A
partial record in the labeler holds the same fields at the same widths
without the parents and OVF, 175 bits (see Runs, chains and the record line).
The widest product in the resolver is SXX x R, 29 by 33 bits. For an
exact cluster mx is at most 63 x 4096 = 258,048 (18 bits) and my at most
31 x 4096 = 126,976 (17 bits), so cx is at most 1008 and cy at most 496, and
the clamps only guard rounding.

Overload
========

The link has no back-pressure. Each overload is therefore bounded and flagged,
never stalled past the budget. Each case sets a bit in the status word (see
the interface specification), and the frame header carries the flags of all
sectors.

*FIFO.* A word that finds the FIFO full is dropped. When the read side sees
the broken index sequence it discards the event with FIFO_OVF.

*Labels.* The 129th label is not allocated and its runs are dropped with
LABEL_OVF.

*Flushes and unions.* The labeler stalls for at most 3 cycles a row. Chain
ends wait in the 16-slot flush window for the two bank pipelines, and unions
wait in the union queue of 16 entries, which issues one a cycle. Work that the
window or the queue cannot take within the stall is dropped, counted in
RUNS_DROPPED and flagged with RUN_DROP.

The loads below count what the labeler asks. A chain end is a record that
leaves the record line unjoined: every run with no member cell in the row
below, and also a run whose cells below all lie in chunks before the chunk of
its own last cell. A chain that ends in row r enters the window one chunk
after its own while row r + 2 is labeled, and is dropped unless a bank takes
it within four steps. A run asks for one union for each pair of columns in
which the row above holds a label other than the first one the run meets, so
a run that meets a three-pair run of another label asks for three. A union
queues a fold when its losing label, the later one in raster order, already
holds a stored record.

Nothing is dropped, in any arrangement, while rows 0 to 29 of an event stay
within one of the loads below. Chains that end in rows 30 and 31 leave in the
flush after the event. With the link idle after the event, the flush waits
until every one of them has left. When the next event follows at once, as in
sustained running, the flush gets no more than a row's 3 stall cycles, and
nothing is dropped while rows 30 and 31 together end at most 9 chains whose
labels go to the same bank. Chunks are counted across row ends, so the last
chunk of a row and the first chunk of the next are consecutive.

====  ====================  ===============================================
Load  Unions a row          Chain ends
====  ====================  ===============================================
A     none                  at most n + 3 in any n consecutive chunks
B     at most 7, no fold    at most one a row
C     at most 1             at most one in any 8 consecutive chunks
====  ====================  ===============================================

Load A takes, for example, any two chain ends a row. A record stays 4 steps in
the window, which gives it 4 cycles and the stall cycles of those steps, and
each bank takes one flush a cycle, oldest first. Without unions, n + 3 chain
ends in n chunks therefore find their cycles even when all go to one bank. A
union takes both banks of its table set in its read cycle and the next, so
union issue waits while a flush of its set is offered to a bank (see Merge
unit). The flush then loses at most the link cycle of the last union and, with
folds, two of the next three cycles to the read and the add of a fold, which
go first. The 3 stall cycles of the row cover this when no other record
reaches the drop zone within the same row's stalls (load C). Without folds a
flush needs at most two of them, and a second record in the row is taken in
its step's own cycle, because the held union unit does not link then (load B).
Without folds the hold costs the union queue at most two issue cycles for each
flush of its set, the cycle in which the flush is first offered and, when the
link of an earlier union delays it, the next one. At one union a row every
fold ends within its row, so the fold queue never holds union issue.

The engine's load testbench checks the table with its case arrangements
(``make -f tools/unit_engine.mk unit-engine-load-arrangements``). It builds
grids whose rows make chosen numbers of unions and chain ends at chosen
chunks, packed at a row boundary or drawn at random, with chain ends of one
label or of many, with and without folds, and it counts the loads from the
engine's own signals. The search leaves the link idle after each event. On
the RTL of 5fbed75, in 12,283 events over seeds 1 to 4, 3,019 of them within
the table, no event within the table dropped a run. With each event followed
at once instead, the search of seed 1 (3,068 events, 762 within the table)
dropped within the table only in 8 events whose rows 30 and 31 ended 16 or 24
chains of one bank. Beyond the table the following was measured on the RTL of
aa918dc, also with the link idle after each event, before union issue also
waited for a flush offered to a bank, and the smallest dropping loads all met
at a row boundary, with chain ends in the last chunk of one row and the first
chunk of the next.

========================  ==============================  ====================
Unions a row              Chain ends a row absorbed       First drop
========================  ==============================  ====================
none                      up to 5                         6
1, no fold                up to 2                         3
1, with folds             up to 1                         2
2 to 10, no fold          up to 1                         2
2 to 10, with folds       one in any 8 chunks             1 a row
11 or more                none                            queue full
========================  ==============================  ====================

With at most one chain end in any 8 chunks no flush was dropped at any count
up to 16 unions a row, and the union queue overflowed from 11 unions a row
when two rows met at a boundary. Spread evenly over a row, loads go much
further. For two such patterns, and for random cells in the table's run
(seed 1), drops begin as follows:

======================================  ============================================  ======================
Pattern                                 Absorbed                                      Dropped
======================================  ============================================  ======================
chain ends in one row, evenly spread    up to 32, all a row holds                     none seen
unions in one row, evenly spread        up to 23, with the link idle after the event  from 24, in every event
random single cells, seed 1             up to 25%, the last step                      none seen
======================================  ============================================  ======================

These figures come from the engine's load testbench in ``tests/unit/engine``,
and ``make -f tools/unit_engine.mk unit-engine-load-table`` measures them
again and writes one line per step to ``build/engine_load/overload_table.txt``
(the record Overload of the cluster engine). The bench feeds 8 cells a cycle
and opens an event every 360 cycles. An event takes 256 to 285 cycles, so the
link is idle for at least 75 cycles after each one. Each event is checked
against the reference model. Chain ends are 1 to 32 single-cell stripes that
end in row 15. Unions are 1 to 31 joins spread evenly over row 15 of 32
full-height stripes. Both run 20 events a step, and random cells run 1,000
events a step. Every event without RUN_DROP or LABEL_OVF matched the
reference exactly, every event with a drop had RUNS_DROPPED above zero, and no
row stalled for more than 3 cycles. With the link idle after each event, 24
unions drop one run in every event. When the next event follows at once, the
same pattern drops runs in every event at 3, 5, 7, 8, 11, 14, 15, 16, 21 and
23 joins and from 24 on, and it runs clean at the other counts. Below 24 these
are the counts at which more than 18 of the 32 chains that end in row 31 go to
one bank, the limit for such chain ends spread evenly (see below). A joined
stripe keeps the oldest label of its group and labels alternate between the
banks, so at 23 joins 31 of the 32 go to one bank. The rows for chain ends and
random cells hold also with each event followed at once (random cells at 200
events a step). The table's rows were measured on the RTL of 5fbed75. The
random row measures seed 1 and is no bound, because random drops are rare and
depend on the seed. On the RTL of aa918dc seed 1 first dropped at 21%, and
seeds 2 to 4 at 15%, 18% and 11%, always in 1 event of 1,000. From 8% occupancy
on, random events start to need more than 128 labels and set LABEL_OVF, and
from 13% on all of them do, so those events are compared only for their flags.
Measured with an earlier bench that was not kept, the 20-slot window of
release 1.0 absorbed up to 30 chain ends in a row and dropped random cells
from 10% occupancy.

The patterns of finding R2 in the design review (32 one-cell stripes, twelve
2-cell bars) run without drops, also when the next event follows at once with
the stripes again, and the sector bench's dense run checks them. Stripes that
end in the last row, followed at once by an event whose first row ends 32
chains of its own, also run clean, because the second event's chain ends
reach the window after the first event's have left it. The window does not
absorb every pattern. When 32 chains of one label end together, all their
flushes go to one bank, and the load testbench's case C4b drops 15 of the 32,
which RUNS_DROPPED counts and RUN_DROP flags.

At the end of an event the bound for one bank is lower when the next event
follows at once. It was measured with teeth of one label that hang from a bar
of 64 cells in row 28 or 29 and end in row 30, in row 31 or in either, so that
rows 0 to 29 end no chain and make no union. Spread evenly over the row, 18
teeth run clean and every further tooth drops one run, so 32 teeth drop 14 in
every event. Packed at the right end of the row, 14 teeth run clean, and packed
into the first three chunks only 9 do. As many stripes with labels of their
own, which alternate between the banks, run clean up to 32. In 12,836 random
arrangements of such teeth under one or two labels, no event with at most 9
chain ends for each bank dropped, and every event with 19 or more for one bank
did. With the link idle after each event, none of these patterns drops.

The figures for events followed at once hold for the sector RTL of 5fbed75,
which the current design keeps. They were taken with a copy of the engine's load testbench
whose send task starts each event at once after the one before, eight events
a step with the link idle after the last, at 8 cells a cycle. At link rate, at
eight phases of the link clock, evenly spread and right-packed teeth and the
union pattern drop at the same counts, and 1,404 random arrangements at four
phases show the same bound of 9. The repository's load testbench does not run
these patterns.

*Spine.* Words of an event that reach the top after its frame started are
discarded. The frame still carries the 16 best candidates when they arrived in
time (see Latency). Words from a sector outside the event's start mask are
discarded as well (see Top).

*Configuration.* Packets beyond one per round trip wait in the 4-entry up
queue of their sector and are dropped when it is full (CFG_DROP). A code table
access waits for a cycle without a classifier read. The classifier leaves at
least 3 such cycles a row, and an access completes within one row time (about
12 cycles) during an event and at once between events.

Size
====

The plan sized a sector at about 26,000 cells. That estimate did not hold:
with ``CELLS_PER_CYCLE`` at 8, the top of its range and the only setting
that meets the event period of 360 cycles (see Throughput), a sector
synthesizes to about 126,000 cells (125,982 logic cells in sign-off run R3,
26,032 of them registers), 4.8 times the plan. The corrected planned size of a
sector is therefore about 126,000 cells, and the specification's ceiling is
twice that, 252,000 cells. The top comes to about 19,700 cells (19,657
logic cells in the release run R6), within its ceiling of 22,000. The die holds about 1.03 million cells over both levels.

Release 1.1 takes the sector back toward the plan with the same function,
clocks, throughput and latency (the area recovery record). Synthesis turns
register enables into clock gates (see Clocks, resets and scan), and the RTL
changes of the sections above save the rest: saturating partial records,
slots without labels, a 16-slot flush window, and a resolver that carries
less through its delay line and its list. The sector now synthesizes to
94,414 cells, 22,446 of them registers. Its cells sit as follows (``make
census``):

=============================  ===========  ===========
Group                          Release 1.0  Release 1.1
=============================  ===========  ===========
labeler record line            22,027       13,047
labeler flush window           14,402       6,382
labeler chunk stages           24,587       16,611
resolver products and moments  21,071       21,192
resolver delay line, list      8,107        3,219
feature banks and tables       9,816        9,124
everything else                26,966       24,839
total                          126,976      94,414
=============================  ===========  ===========

About 16,000 inverters still sit directly on register outputs, because the
kit's scan flops give only an inverted output. Synthesis could store the
complement in 10,000 registers and save about 14,000 cells, but sign-off's
register check then fails on most of the sector (the area recovery record).
Nothing has been padded or cut to reach a size.

The first synthesis record gives the cell counts of the sector at each legal
setting of ``CELLS_PER_CYCLE``:

==================  ==========  ==========  ==========
Cells               8 a cycle   7 a cycle   6 a cycle
==================  ==========  ==========  ==========
sector              96,741      102,695     90,223
labeler             47,427      52,621      41,870
resolver            21,405      21,378      21,531
rest of the engine  17,618      18,603      16,547
front end           10,291      10,093      10,275
==================  ==========  ==========  ==========

Since then the sector has grown by about 28,000 cells, as listed above. The
setting moves the size by less than a tenth, so ``CELLS_PER_CYCLE`` stays at 8.

The outlines are fixed at RTL freeze: a sector's die is at most 44,800 um2
and the top's at most 435,000 um2.

Floorplan
=========

Sector floorplan
----------------

The sector is sized from its synthesized netlist at 52% utilization and an
aspect ratio of 1.6:1. The synthesized netlist of sign-off run R9 (94,698
cells, 22,515 of them registers) gives these areas:

================================  =======  ==========
Item                              Count    Area (um2)
================================  =======  ==========
fakeregfile_64x64 (8.36 x 28 um)  14       3,277
fakeram_256x64 (16.72 x 42 um)    1        702
standard cells                             14,019
total                                      17,999
================================  =======  ==========

At 52% the core needs 17,999 / 0.52 = 34,613 um2. At 1.6:1 its height is
sqrt(34,613 / 1.6) = 147.1 um, which rounds down to 544 rows of 0.27 um
(146.88 um), and its width is 34,613 / 147.1 = 235.3 um, which rounds down to
4,357 sites of 0.054 um (235.28 um). The core is thus 235.28 x 146.88 um
(34,558 um2, 52.08% at the start). With margins of about 2.2 um the die is
239.65 x 151.40 um (36,283 um2), with the long side on the link edge. The
flow sizes the core from the same two figures (52% and an aspect ratio of
0.625), and in R9 its floorplan gave exactly this rectangle, from
(2.160, 2.160) to (237.438, 149.040) um.

The rectangle also holds what follows synthesis. Scan flops raise the cell
area to 19,654 um2 (56.9%) at the floorplan, and after the tree, repair and
routing R9 holds 119,583 cells of 17,785 um2, the taps and the macros,
63.4% of the core. The 15 macros with their 2 um halos take 6,490 um2, 18.8%
of the core.

The FIFO pair sits back to back at the middle of the link edge with the code
table below it. The twelve label macros stand in two groups of six, bank 0 at
the west corner and bank 1 at the east, each as two columns of three hanging
from the link edge (merge, then feature A, then feature B), with parity 0 at
the core edge and parity 1 inside. A channel of 19 um between the columns
holds the logic of the outer column, and the pins of the label macros face the
labeler. A column takes 84.16 um of the 146.88 um core height, which leaves
62.7 um below it for the labeler, and a group is 35.7 um wide, so the two
groups and the FIFO pair take 88 um of the 235 um link edge. The link pins
are on the north edge and the spine pins on the south edge, with ``core_clk``
near its middle beside the root clock gate. Each macro has a 2 um halo, and
no row sliver narrower than 14 um is left beside a macro. The sector places
at a density of 0.70, the best of the densities tried in the sector density
record.

Top floorplan
-------------

Sectors 0 to 3 form the north row (west to east) and 4 to 7 the south row,
mirrored about the x axis. All link edges face the die edge, and all spine
edges face the spine. The die follows from the routed sector's abstract
(239.65 x 151.40 um in R9) and from what the channels, the spine and the
edge strips must hold. ``scripts/top_outline_figures.py`` measures these from
a routed top, and the figures below come from R8, whose sector was 0.14 um
narrower and 0.09 um lower.

*Channels.* A sector has pins only on its link and spine edges, so no pin
faces a channel, and a channel's rows are under 14 um and removed. In the
layouts of R8 and its trials no channel was crossed by more than two nets,
the clock trunks between columns 1 and 2. A channel is therefore the two
sectors' row halos of 1.08 um, 2.16 um wide, which still leaves 45 M5 tracks
and 33 M7 tracks for the trunks.

*Edge strips.* Each strip holds the hold buffers of its four sectors' link
inputs, which stand next to the pins because the sectors' link registers are
clocked late by their own tree, and the ``link_clk`` leaf buffers. In R8
these are 2,236 cells of 206 um2 in the south strip and 2,234 cells of
208 um2 in the north. Four rows (1.08 um) along the 964 um core give
1,042 um2 of rows a strip, 20% used. With a sector's row halo the strip is
2.16 um. One M6 strap of each supply net falls in each strip's rows.

*Spine.* The spine holds the top's own logic, 4,318 um2 of cells in R8
(3,513 of logic and registers, 745 of hold and repair buffers and 60 of
clock buffers), most of it in the east half, where the stages of columns 2
and 3, the router, the sorter and the formatter sit. At the placer's density
of 0.80 these cells need 5,400 um2 of rows, only 5.6 um of spine. The wires
size the spine. Each sector's candidate and configuration buses drop into it
from about 160 pins, and everything that moves east runs along it on M2, M4
and M6. At the worst vertical cut (x = 750 um) 666 nets run along the spine,
175 on M2, 304 on M4 and 187 on M6. Global routing fills at most 75% of a
layer's tracks, which gives 16.7 nets a micron on M2, 15.6 on M4 and 10.0 on
M6 after its straps (0.77 um of every 5.4 um), 42 nets a micron in all, so
666 nets need 15.8 um of rows at full use. Trials with 21.6 um of spine ended
global routing 26 tracks over in the sorter's area, and with 27.0 um 3 tracks
over in the stage of column 2. At 32.4 um, six strap pitches with 30.2 um of
rows between the halos, the worst cut uses about half of the tracks. Global
routing then ends one track over on M2 in the stage of column 2, and detailed
routing routes it without a violation.

Four sectors, three channels and two margins make
4 x 239.65 + 3 x 2.16 + 2 x 2.16 = 969.40 um. Two rows, the spine, two strips
and two margins make 2 x 151.40 + 32.4 + 2 x 2.16 + 2 x 2.16 = 343.84 um. The
die is thus 969.40 x 343.84 um (0.333 mm2, 2.82:1). Release 1.0 had a larger
sector, channels of 10.8 um, a spine of 43.2 um and strips of 5.4 um
(1102.0 x 394.5 um, 0.435 mm2), and the top's cells used 8.5% of its rows,
against 15.7% now.

The sorter, router and formatter are pulled to the east end of the spine,
next to the output pins on the east edge, by a region that is removed after
global placement. Each top link pin stands on the M5 track of its sector's
pin. The top places at a density of 0.80 (the top floorplan record). Tree
nets that end on a sector's clock pin keep the default routing rule. With the
tree's double spacing such a net needs three tracks where it enters the pin,
and the sector's abstract leaves one, so global routing counted two tracks
over at each of these pins.

Sectors route M1 to M6 with their supply pins on M6. The top routes signals up
to M7 and carries its power grid on M7 to M9, with M7 straps over the whole
die that join each sector's M6 supply pins.

Clocks, resets and scan
=======================

``core_clk`` runs at 900 MHz and ``link_clk`` at 640 MHz, asynchronous to each
other. All eight links share one ``link_clk``. Both clocks enter the top in
the channel between columns 1 and 2, ``core_clk`` from the north edge and
``link_clk`` from the south, so their trees start at equal distance from every
sector. The ``core_clk`` tree is balanced to the sectors' insertion delay.

Each sector has one root gate on ``core_clk`` next to its clock pin. Its
enable comes from a flop and is set while the FIFO holds words, an event or
its resolution is in flight, a candidate-port word or a ``cfg_up`` packet is
waiting, or a configuration access is pending. A short ungated branch ahead of the gate
carries the flops that must see the clock while the sector sleeps. These are
the enable flop, the reset synchronizer, the FIFO write-pointer synchronizer
with the occupancy compare, and the ``cfg_dn`` pin flops with
``cfg_dn_ready``. The plan also put gates below the root gate for units that
idle inside an event, such as the resolver. The RTL has none: the idle
target rests on the root gate alone. The ``link_valid`` flop is ungated and
only the link data register is gated by it.

Each gate enable of the RTL is forced on while either domain's synchronized
reset or the FIFO reset request is asserted and for 4 cycles after, to make a
reset reach the flops behind a closed gate. ``scan_en`` opens all gates through
its test enable. These enables come from flops and close at 900 MHz without
SLVT cells. The top gates its column stages, sorter, router and formatter in
idle under the same rules. Clock gates, synchronizers and SRAMs sit behind the
wrappers ``topo_clock_gate``, ``topo_sync`` and ``topo_sram_*``.

Below these gates, synthesis turns register enables of the sector into clock
gates. Every set of 16 or more register bits that loads under one enable gets
an integrated clock gate (ICGx1) in place of a hold gate in front of each
flop, about 1,000 gates over 15,000 bits. The link receiver is left out,
because a gate there would delay the clock of the link registers, from which
the die edge's input timing counts. The top has no such gates: its own 600
gated sets added 680 hold endpoints, and the hold repair ran out of buffers.
The enable of such a gate is the registers' whole
load condition, their synchronous reset included, so a reset still reaches
every flop behind it. Layout connects the test enable of each of these gates
to ``scan_en``, which synthesis leaves tied low, so scan shift reaches every
flop. Their enables come from logic, not from flops, and sign-off times them
against the gate's setup and hold in every mode and corner.

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted at any
time. Each is synchronized in its own domain by two plain flops on the ungated
branch, and the synchronized level is used as a synchronous reset. No flop has
an asynchronous set or reset. A reset passes the two synchronizer flops and a
reset register before it reaches the port registers, so the ports close by
the fifth rising edge of their clock after the reset input falls. A reset of
either domain alone also resets the FIFO from both sides through a
synchronized request. What each reset does at the ports is in the interface
specification.

The design has full scan with eight chains, and no chain mixes clocks. In a
sector chain 0 holds the ``link_clk`` flops and chains 1 to 7 the ``core_clk``
flops. At the top, chain k threads chain k of sectors 0, 1, 2, 3, 7, 6, 5 and
4, which starts and ends it on the west edge. The top's own flops join chains
1 to 7 only. Shift runs both clocks at 100 MHz.

Power grid and IR drop
======================

The specification allows 2.5% static drop per rail, and the drops of the two
levels add. The top carries the current of the whole die, and we give it 2.0%
and each sector 0.5%.

The density is set by the sectors. The plan counted 2 mW for each 64x64 macro
and 3 mW for the 256x64, 31 mW a sector, and 25 mW of logic for 26,000 cells
in 0.0141 mm2, about 4 W/mm2, and the feed grid below is derived from that
figure. In sign-off run R8 the power check gave the area sector 139.8 mW at
TT on the sustained workload, 101.1 mW of it in its 15 macros, which is
3.9 W/mm2 over the 0.0362 mm2 die (release 1.0: 148.9 mW over 0.0448 mm2,
3.3 W/mm2). Each macro counts 5.5 to 6.9 mW there. That
is the power of its own view on the workload (2.5 mW for the code table,
4.3 mW for a FIFO macro and 4.9 mW for a label macro) plus the planned 2 mW,
or 3 mW for the 256x64, which the sector's sign-off limits add to every macro.

The one measured case on this kit, in the sign-off command's notes on
closing (section asap7, at 20,000 cells and more), read 1.3% at 1.6 W/mm2,
with feed points on the straps under 16 um pads at a bump pitch of 50 um.
Static drop scales about with power density times the square of the pitch. At 4 W/mm2 and 50 um the
drop would be 1.3 x 4 / 1.6 = 3.25%. For 2.0% the pitch must be at most 50 x
sqrt(2.0 / 3.25) = 39 um. We place the feed points of each supply net on a 38
um grid, which gives 3.25 x (38 / 50)^2 = 1.88%.

The scaling holds only if the top's upper straps keep the metal share of the
measured case, which keeps the grid's sheet resistance, and each bump lands on
a strap crossing. The derivation asked for M8 and M9 straps at 19 um, half the
bump pitch. The grid as placed has M7, M8 and M9 straps at a 10.8 um pitch.
Each bump feeds every M9 strap under its pad where the strap runs, which gives
999 feed points on VDD and 925 on VSS on the die of release 1.1, with the VSS
bumps half a pitch off those of VDD.

R9 measured the drops below. The sector's figures come from sign-off, with
the sector fed at its 55 M6 supply pins on each net. At the top, sign-off's
drop check puts each sector's whole current on the line through its centre and
reads 4.13% on VDD and 4.34% on VSS (3.95% and 3.83% on release 1.0's top).
That check stays open as a limitation of the tool, and ``make check-top-ir``
stands in for it. It spreads each sector's current over the crossings of the
top's M7 straps with the sector's M6 pins (9,570 on each net over the die).
The top's share is higher than in release 1.0 (0.754% and 1.251%). The
smaller die has a fifth fewer crossings (11,834 a net in 1.0) and a quarter
fewer feed points for 6% less current (1,611 mA a net against 1,717). The
worst VDD point is the east edge of sectors 3 and 7, whose pins now reach one
more M7 strap there (R8, with a sector 0.14 um narrower, read 1.023%), and
no bump feeds that strap near the sectors.

=====  ==================  ===========================  ==========
Rail   Sector (0.5%)       Top, current spread (2.0%)   Sum (2.5%)
=====  ==================  ===========================  ==========
VDD    0.345% (2.42 mV)    1.779% (12.46 mV)            2.12%
VSS    0.354% (2.48 mV)    1.649% (11.54 mV)            2.00%
=====  ==================  ===========================  ==========

Modes and constraints
=====================

=================  =============  =============  ============  =========
Mode               core_clk       link_clk       ``scan_en``   Checked
=================  =============  =============  ============  =========
``func``           1.111 ns       1.5625 ns      0             setup and hold
``shift``          10 ns          10 ns          1             setup and hold
=================  =============  =============  ============  =========

Setup uncertainty is 33 ps on ``core_clk`` and 50 ps on ``link_clk``, and hold
uncertainty is 8 ps. Cells and wires are derated by 5% either way, and the
macros by 10% because their views are typical-only. The two clocks are
asynchronous. Paths between them exist only through the FIFO's Gray pointers
and reset requests into the first synchronizer stage. Each is bounded by a
maximum delay of 1.1 ns, just under the faster period, which keeps the bits of
a pointer within one capture edge of each other. A raw reset reaches all first
stages within the same 1.1 ns, split as 900 ps in the top and 200 ps behind
the sector pin. The split follows the die. At placement the farthest sector
reset pin was 709 ps from the top's port, while a sector used 71 ps inside.

At the top the link inputs have 700 ps of input delay on ``link_clk`` (SerDes
at the die edge), ``beam_sync`` 500 ps on ``core_clk``, and ``out_valid`` and
``out_data`` 450 ps of output delay. The SerDes are aligned to ``link_clk``
as the link registers see it, and those registers are inside the sectors,
where the mean arrival of the top's own registers cannot count from (the top
has no register on ``link_clk``). Once the tree is built, each link's input
delay therefore counts from its own sector's ``link_clk`` pin, and the
sector's timing view adds the way from the pin to its registers. Counted from
the ideal edge, every link input needed up to 24 hold buffers for the 420 ps
of the top's tree. Each port is driven by a BUFx2 and loaded with 5 fF. The
spine ports of a sector are flops at the pin, and so are the top flops facing
a sector. The sector's constraints give the outside of each spine port 333 ps
(0.3 of the period, for the top flop and about 150 ps of wire) and its link
inputs 800 ps (the top's 700 ps plus its buffer and wire).

The scan ports are timed in both modes, because a flop's scan input is
checked whatever ``scan_en`` holds. In shift, the top's scan ports have 4.0 ns
each way, and a sector's have 5.5 ns outside (4.5 ns for the other sector's
side and 1 ns for the top's wire). In the functional mode a sector's scan
ports have 667 ps outside and the top's have 400 ps, which leaves 267 ps for
the top's wire. Flat timing across the hierarchy checks these budgets.

Layout holds ``scan_en`` at 0 until the clock tree is built and leaves it free
and without a budget after that, while sign-off holds it in each mode. Held
constant to the end, its tree showed the flow's repair no slew, and after the
synthesis clock gates joined it, sign-off read test-enable pins at up to
488 ps against 320 ps. Timed as an input before the tree, it made 24,000 test
enables miss setup in placement. Before the sector's final database a slew
ECO moves the driver of each net within 10% of the slew limit to the SLVT twin
of its cell, which has the same footprint, so no wire changes.

SLVT cells are at most 25% of the cells and LVT is unrestricted. Each timing
exception has a written reason in the constraints.

Verification
============

A SystemVerilog reference model (``topo_model_pkg``) computes what each sector
must send for an event and the frame of the die. A sector bench and a top
bench, written from this specification apart from the RTL, check each output
word against the model. Each bench drives the link words,
the configuration packets and the resets, and prints its figures. Unit tests
of the front end, the cluster engine and the top (``tests/unit/front``,
``tests/unit/engine``, ``tests/unit/top``) run each part against a stand-in
for its neighbors. The engine's load testbench feeds it at full rate, or at
link rate with a chosen phase of the link clock, measures the Overload table
and runs the cases C1, C2 and C4 of the design review, a row that asks for
more than 3 stall cycles, light patterns and random sparse events, each
against the reference model and the status flags.

=============  =============================================================
Bench          Runs
=============  =============================================================
sector         workload, directed, review, dense, idle, config, core_reset,
               link_reset, backpressure, random (seeds 1 and 2)
top            workload, idle, hot7, roots100, config, core_reset,
               link_reset, random (seeds 1 to 3), shapes, sequence
=============  =============================================================

The sector bench cases and the top-level testbench runs list what each run
sends, and the design review names the run that covers each finding. All 11
sector runs and all 12 top runs pass on the current RTL.

=======================  ================================================  =====  ======================================
Figure                   Meaning                                           Bound  Measured
=======================  ================================================  =====  ======================================
``event_cycles``         largest EVENT_CYCLES of the sustained run         360    262, sector bench, workload run
``latency_cycles``       largest time from an event's first link word at   600    477, top bench, workload run
                         the top's pins to the last word of its frame
=======================  ================================================  =====  ======================================

EVENT_CYCLES travels only in the sector status words, which end inside the
top. At the end of its workload run the top bench therefore reads
MAX_EVENT_CYCLES (sector register 0x0F) from every sector and prints the
largest value as ``event_cycles``. The eight sectors read 259 to 260 in that
run, and the sector bench's workload run reads 262. The sector bench checks
the register against the largest EVENT_CYCLES of its own status words.

The RTL asserts that the union loop takes exactly 3 cycles, that the labeler
stalls for at most 3 cycles between the first chunks of two rows, the waits of
the next event's first word for the last row's flush included, that this word
waits at most 12 cycles for the last chunk and that flush, that a table set
held by a complete event makes the labeler wait only after a repeated parity
or while the port holds a result back, that an aborted event's stale work ends
within 7 cycles and before the next event in its set makes a flush or union
of its own, that any other
wait for a cell word lasts at most 3 cycles, that the unions and folds that an
abort discards stand behind every one that it keeps, and, at the top, that
the formatter holds each EVENT_ID in one slot at most and names one next
event at most. These assertions are active in all runs.

Cases at the event boundary and at light loads have checks of their own. In
the second half of its sequence run the top bench sends events whose word 0
comes in the link cycle after the last word of the event before, most of
them at four or eight chosen phases of the link clock against the core clock
(the top-level testbench runs list them):

* One link pauses for 200 link cycles after the next event's word 0, or sends
  only its first 3 words and stays quiet until the event after. The event
  before must be exact and not LATE, with all eight status words.
* Three events cut after 1 or 3 words follow one another between a whole
  event and two more. Every whole event must be framed exactly and within
  600 cycles of its first word, and a frame of a cut event must be exact and
  in order.
* Events cut after 1, 3 and 40 words, each followed at once by whole events,
  and an event cut after 40 words followed by three whole events. The cut
  event's frame must hold every sector's status with FIFO_OVF.
* Links that disagree on their cuts, and the late words of a deadline frame
  (split_cuts, staggered_cuts, late_words).
* A whole event, six events cut after 1 to 4 words back to back on every
  link, and a whole event after them, which must be exact with no FIFO_OVF
  (cut_run, also with one link sending the second event whole).
* One link sends an event whole with 100 roots while the other seven cut it
  and the next two or three events after one word and send the following
  event whole at once, which must be framed exactly and without LATE within
  600 cycles (cut_latency).
* Link k cuts events 1 to k one word every 1 or 5 link cycles and sends
  event k + 1 whole, so that ten events are held at once, and each whole
  event must carry its sector's words (cut_stairs), and link 0 sends an
  event whole while the others cut five and send the sixth whole
  (lone_whole), which must not trip the engine's set-wait assertion.

The top's unit test sends runs of 3 to 20 cut events between complete ones,
with stand-in sectors that send every cut status or only the oldest and the
newest, also while the list of the complete event ahead leaves during the
run, and requires the complete events after the run framed exactly and in
time. The shapes run and the load testbench's case light send two light
patterns (rows 22 to 29 and rows 3 to 11) eight times at varied link phase,
and require no drop. The load testbench's case sparse sends random events of
about 169 and 254 cells with at most 3 unions and 8 chain ends a row, half at
full rate and half at link rate, and requires each to match the reference
model without a drop.

The sign-off command checks the benches on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at all three corners
(SS, TT and FF), electrical rules, the power grid, static IR drop, DRC and LVS.
The project's own scripts measure the rest:

* idle standard-cell power against sustained power (at most 15%)
* the SLVT share (at most 25% of cells)
* utilization, keep-outs, pin sides, macro orientation, chains and routing layers
* flat timing across the hierarchy
* clock skew per clock and corner (at most 5% of the period or 30 ps, the larger)
* the top's static drop with each sector's current spread over its supply pins
* the hand-off views, read back, and the resolved constraints against the source
* a scan shift simulation through every chain
* a short four-state simulation in which no control output is unknown after reset
* that no netlist holds fakeregfile_128x64
* that every path under a crossing bound is a crossing or a raw reset

The mutation check puts single faults into the RTL and runs each bench
against them. Both benches reach the pass mark, and line and branch coverage
is above 96% at both levels (the coverage record); the design review gives
the survivors.

Both levels are routed to GDS (the first pass record). In the release run
R6 (9e15dbb), ``make signoff`` from an empty build, both levels went through
the sign-off command in full (the sign-off record), with R3's figures. The
sector signs off. The top is open only on the drop check, which puts each
sector's current on the line through its centre, and the project's own
network check stands in for it. Figures that rest on the macros'
typical-only models are estimates. On the RTL of 6ec9d33, run R11 took both
levels through the sign-off command in full: the sector signs off, and the
top is open only on the same drop check. Run R12 did the same on the RTL of
b736559 (the sign-off record).

RTL freeze
==========

The RTL is frozen at b736559: the sector's RTL is that of 97ce9c3, whose
truncated events give up their table set at once, and the top passes status
words through the column stages at once, frames events that every sector cut
short as soon as it knows them, merges the following event behind the named
one and reads frames from a buffer. Both levels are laid out from it in run
R12, the top with the tree's skew aim of 30 ps and the clock ECO of its
final stage (32496fe), and both routed levels went through the sign-off
command in full (the sign-off record, Run R12). A later RTL change needs a
reason from a report, a review or a failing test, and is laid out either as
an ECO on the routed databases, with its patch and its own sign-off
configuration, or as a new run of both levels.
