Vienne-JET specification
========================

Vienne-JET builds pileup-rejected jets for one event every 150 core cycles in
a Level-1 trigger correlator. The top level (``vjet_top``) receives tracks and
calorimeter and particle-flow candidates, estimates the vertex time from the
tracks, and writes every candidate into the bank of its phi sector. Eight sector
tiles (``vjet_tile``, one hardened block placed eight times) drop candidates
that are out of time with the vertex and build up to six seeded-cone jets each.
A merger at the top sends the jets out on one stream, beside the vertex time.

The core runs at 1.0 GHz on ``clk``. Only the AHB-Lite slave runs on the
250 MHz fabric clock ``hclk``, which is asynchronous to ``clk``. Ports and
registers are listed in the interface description (Vienne-JET interface).

Word formats
------------

Tracks and candidates use one 64-bit word format.

======  ==========  ===========================================================
bits    field       encoding
======  ==========  ===========================================================
15:0    pt          unsigned, 0.25 GeV per LSB. Zero marks a null word.
27:16   eta         signed, pi/720 per LSB
38:28   phi         signed, pi/720 per LSB, -720 to 719. One turn is 1440.
50:39   time        signed, 12 bits
54:51   code        resolution code. Zero means untimed.
63:55   reserved    ignored
======  ==========  ===========================================================

A jet word has the same position fields.

======  ==========  ===========================================================
bits    field       encoding
======  ==========  ===========================================================
15:0    pt          sum of the members' pt, saturated at 65535
27:16   eta         seed eta
38:28   phi         seed phi
44:39   members     number of members, the seed included (1 to 32)
47:45   tile        sector number of the tile that built the jet
50:48   rank        order of the jet within its tile (0 to 5)
54:51   event       event number, modulo 16
63:55   zero
======  ==========  ===========================================================

A null jet word has every field zero except ``event``.

Input contract
--------------

Each of the three input streams (``trk_``, ``cand0_``, ``cand1_``) carries one
frame per event. A frame holds 1 to 128 words on consecutive cycles with
``*_valid`` high, ``*_first`` on its first word and ``*_last`` on its last. A
frame of one word has both flags. Null words (pt zero) pad a frame and are never
stored, counted or used. Between frames ``*_valid`` is low.

The three frames of one event start in the same cycle and end in the same
cycle. An event's last track and last candidate are the words with ``*_last``,
and both latency bounds count from that cycle to the cycle in which the output
word is at the pins.

Inputs may break the alignment by a skew of at most 8 cycles between the
streams' frame starts and between their frame ends. Jets and vertex times then
stay exact, but the latency bounds are not guaranteed. The frame starts of each
stream are at least 150 cycles apart, skew included. Frames are paired by
count: the k-th frame of each stream after the start belongs to event k.

After a core reset, each stream ignores its input until all three ``*_valid``
inputs have been low together for 9 consecutive cycles (longer than the largest
skew), counted from the 19th ``clk`` cycle after ``rst_n`` rises. Each stream
then starts at its own next ``*_first``, and event numbers count from zero at
that start. A frame can therefore start in the 28th cycle after ``rst_n`` rises
at the earliest. One that starts earlier is ignored and adds to no counter.

Function
--------

Sectors and halo
~~~~~~~~~~~~~~~~

A candidate's sector is ``s = (phi + 720) div 180`` (0 to 7), and its place in
the sector is ``p = (phi + 720) mod 180``. The halo width is 90. A candidate
with ``p < 90`` is also a halo candidate of sector ``(s - 1) mod 8``, and one
with ``p >= 90`` is a halo candidate of sector ``(s + 1) mod 8``. Every non-null
candidate therefore goes to exactly two tiles: its own, where it may seed, and
one neighbour, where it may join jets but never seed.

Vertex-time estimator
~~~~~~~~~~~~~~~~~~~~~

Only timed tracks count (pt not zero, code not zero). A timed track with code
``c`` has the fixed weight ``w(c) = 16 - c`` (15 for code 1, 1 for code 15).

1. The coarse histogram has 32 bins of 128 time LSB. A track with time ``t``
   adds ``w`` to bin ``(t + 2048) div 128``. If every bin is zero, the event has
   no timed track, and its vertex time is absent.
2. The peak is the bin ``b`` with the largest sum, the lowest bin on a tie. The
   first estimate is that bin's centre, ``e = 128 b - 1984``.
3. A refinement sums over the timed tracks with ``|t - e| <= W``, where ``W`` is
   the WINDOW register: ``S0`` is the sum of ``w`` and ``S1`` the sum of
   ``w (t - e)``. If ``S0`` is zero, the estimator stops and keeps ``e``.
   Otherwise ``q = floor((2 S1 + S0) / (2 S0))``, which rounds ``S1 / S0`` to
   nearest with ties toward plus infinity, and the new estimate is ``e + q``.
4. The estimator stops after four refinements, or after a refinement with
   ``q = 0``.

Because ``|t - e| <= W`` for every term, ``|q| <= W``, and ``e + q`` rounds a
weighted mean of times that lie in the 12-bit range, so it never overflows.

Time filter
~~~~~~~~~~~

A stored candidate with code ``c`` and time ``t`` is kept if it is untimed
(``c = 0``), if the event's vertex time is absent, or if
``|t - vt| <= LIMIT_c``. The difference is taken in 13 bits without wrap.

Storage and loss
~~~~~~~~~~~~~~~~

A tile receives its own and its halo candidates in arrival order: by cycle,
and within a cycle ``cand0`` before ``cand1``. It stores the first 64 of each
event. Every later candidate of that tile and event is dropped and counted in
DROP_SECTOR. The stored candidates pass the time filter in arrival order, and
the first 32 survivors are kept. Every later survivor is dropped and counted in
DROP_STORE. A candidate that is its own sector's and a halo copy elsewhere
counts once in each tile.

No other loss occurs for inputs that keep the input contract. Outside it (frame
starts closer than 150 cycles, or skew beyond 8 cycles), a candidate that finds
the write buffer full or its event slot still unread is dropped and counted in
DROP_OVERFLOW. The vertex times and jets are then not guaranteed until an event
starts after the inputs have been idle for 1,000 cycles plus 10 cycles for each
event that started since the last guaranteed one. Every event still gives one
``vtx_`` word and one jet frame, in event order.

Jet building
~~~~~~~~~~~~

Each tile builds up to six jets from its survivors, numbered 0 to 31 in
arrival order. Every survivor starts available.

1. The seed is the available non-halo survivor with the highest pt, the lowest
   number on a tie, provided its pt is above SEED_THRESHOLD (strictly greater).
   With no such survivor the tile is done with the event.
2. Every available survivor ``j``, halo or not and the seed included, joins the
   jet if ``deta^2 + dphi^2 <= R2``, where ``deta = eta_j - eta_seed`` and
   ``dphi = phi_j - phi_seed`` brought into -720 to 719 by adding or
   subtracting 1440. R2 holds at most the halo width squared (Vienne-JET
   interface, section Registers), so no cone reaches past the halo.
3. The jet's pt is the members' pt sum saturated at 65535, its position is the
   seed's, and ``members`` counts the members. Members stop being available.
4. The loop repeats until six jets are built or no seed is found.

Output
~~~~~~

For each event the block sends one vertex-time word on ``vtx_`` and one jet
frame on ``jet_``. The frame holds every tile's jets in rank order, and in tile
order within a rank: rank 0 of tiles 0 to 7, then rank 1, and so on, skipping
jets that were not built. ``jet_last`` marks the frame's last word. An event
without jets gives one null jet word with ``jet_last``. Frames leave in event
order, and words of one frame may have gaps. ``vtx_`` leaves in the cycle in
which the vertex time reaches the tiles. Both streams carry the event number.

Configuration during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event uses one set of configuration values throughout: WINDOW in the
estimator, LIMIT in every tile's filter, and SEED_THRESHOLD and R2 in every
tile's jet loop. An event whose first input word arrives after an AHB write has
completed (its last data-phase cycle) uses the new value. An event that started
before the write's address phase uses the old value. For an event that starts
in between, either value may be used, but the same one in every unit, as long
as the frames are aligned.

Units and pipeline
------------------

Top level
~~~~~~~~~

**Input registers.** Every input is registered at the pin, and a frame tracker
for each stream applies the reset rule above and counts the stream's frames.

**Track packer and banks.** The time tag of a track is its time and code (16
bits). The packer writes four tags into one 64-bit word, in frame order, and
rotates over the four fakeram7_128x64 banks, so word ``k`` of an event goes to
bank ``k mod 4``. A bank holds 32 words for each of four event slots (event
number mod 4), of which eight are used. A refinement pass reads one word from
every bank per cycle, 16 tags a cycle, 8 cycles for a full event. Refinement
reads have priority over tag writes, which wait in a two-word queue per bank.

**Histogram.** The 32 bins are filled as the tracks arrive, from the input
registers. Each bin is 11 bits (128 tracks of weight 15 at most). Two
histograms alternate between events so that one event fills while the previous
one's peak is taken.

**Refinement datapath.** For each tag the datapath forms ``d = t - e``,
compares ``|d|`` with ``W``, multiplies ``d`` by the weight, and adds the 16
products and weights of a cycle in an adder tree into ``S1`` (22 bits signed)
and ``S0`` (11 bits). The divider computes the rounded quotient of
``2 S1 + S0`` by ``2 S0`` and retires at least three quotient bits a cycle.
The estimator takes the next event only when the current one has finished.

**Feeders and candidate bus.** The two candidate feeders compute each word's
sector and halo neighbour and drive the candidate bus (``cbus_``), which
reaches all eight tiles through the same number of pipeline stages. The bus
carries both candidates of a cycle, each frame's first and last flags, and the
event slot of each candidate.

**Vertex-time and configuration broadcast.** The vertex time goes to every
tile on ``vt_`` through the same number of stages for every tile, and leaves on
``vtx_`` in the cycle in which it reaches the tiles. Configuration registers
live at the hub in the core domain. Each write is also sent on ``cfg_`` to a
copy in every tile, through the same stages as the candidate bus, so a write and
the frame starts stay in the order in which they passed the hub. A write that would
leave the hub in the same cycle as a frame's first word is held for one cycle,
so no tile sees a write and a frame start together.

**Jet merger.** The merger pops the tiles' jet queues in the output order, and
marks the last word once every tile has ended the event. It sits where the
spine crosses the middle channel.

**AHB-Lite slave.** The slave runs on ``hclk``. It reaches the core-domain
registers and counters through a four-phase request and acknowledge handshake
with two-stage synchronizers each way. Address, write data and read data are
held stable while the request or acknowledge is high, so they cross as
qualified data.

**Status counters.** The tiles send drop pulses on ``stat_``. The hub adds
them into the drop counters, and counts events and non-null jet words at the
outputs.

Tile
~~~~

**Write buffer.** A tile takes its own and halo candidates from the bus, up to
two a cycle, and assigns each its bank address when it arrives: slot times 64
plus its arrival number in the event. Candidates beyond 64 are dropped there.
The buffer has two write ports and holds up to ``D`` candidates with their
addresses. Its depth ``D`` (82) is derived below.

**Bank and reader.** The fakeram_256x64 bank takes one access a cycle and
holds four event slots of 64 words. A slot read has priority over buffered
writes and reads the slot's stored words at one a cycle. The reader starts on
the latest of four events: the event's vertex time has arrived, the slot is
complete (both candidate frames have ended and its writes have drained), the
previous slot read has finished, and a half of the survivor store is free. Vertex times wait in a four-entry queue.
The read words pass the time filter into the survivor store.

**Survivor store.** Two halves of 32 entries alternate, so one event loads
while the previous one is clustered. An entry holds pt, eta, phi, the halo flag
and the available flag.

**Jet loop.** A pipelined compare tree over the 32 entries selects the seed.
``L`` cone-test lanes (8, chosen from the trial synthesis) each form ``deta`` and the wrapped
``dphi``, square them and compare the sum with R2, so one seed takes ``32 / L``
passes. A difference of more than 90 in either coordinate can never pass, so
the lanes square only 7-bit magnitudes. Members are marked used before the next
seed is chosen. Jets wait in an eight-entry queue, with an end marker after each
event's last jet, until the merger pops them.

**Configuration copies.** Each tile keeps the live copy written by ``cfg_`` and
a snapshot for each event slot, taken when the slot's first frame starts on the
bus. The filter and the jet loop read the snapshot of the event they work on.

Write-buffer depth
~~~~~~~~~~~~~~~~~~

A candidate waits in the write buffer while the bank is busy. The bank serves
one access a cycle, and it is never idle while an access is pending: a read
that cannot start waits only for its own slot's writes or for the previous
read, and both keep the bank busy. The buffer fills most when the slot read of
one event holds back the writes of the next, and a burst of the event after
that arrives before they have drained.

The figures use these delays, in cycles:

=============================================================  ============
delay                                                          cycles
=============================================================  ============
last track at the pin to the vertex time at the tile           ``V``
candidate at the pin to the tile's write buffer                4
last slot word read to the start of the jet loop               6
jet loop, six jets (budget, 52 at ``L = 8``)                   60
end of the jet loop to the last jet word at the pin            11
=============================================================  ============

A candidate occupies the buffer from the cycle in which it arrives, and it can
be written from the next cycle on. Event ``i`` has its candidate frames start
in cycle ``s_i`` and end in cycle ``e_i``, so ``s_{i+1} >= s_i + 150`` and
``e_i <= s_i + 127``.

**End of a slot read.** Take the last idle bank cycle before the read of event
``i`` ends. Every access after it became pending after it. If the earliest
read in that busy run is the one of event ``i - k``, the run holds at most
``2k + 1`` blocks of 64 accesses (the reads of events ``i - k`` to ``i`` and the
writes of events ``i - k + 1`` to ``i``) and starts no later than the vertex
time of event ``i - k``. The read of event ``i`` therefore ends by

    ``e_{i-k} + V + 64 (2k + 1) <= s_i + V + 191 - 22 k``

which is largest for ``k = 0``. The reader also waits for a free half of the
survivor store. The jet loop of event ``i - 2`` ends by ``s_i + V - 35``, before
the vertex time of event ``i`` unless that comes early (an event with few timed
tracks), so such a wait counts as a later vertex time that is still no later
than ``e_i + V``. A run that starts with the writes of event
``i - k`` instead ends earlier. Those writes arrive at two a cycle at most and
are done by ``e_{i-k} + 37``, so the run ends by ``s_i + 228 - 22 k``. With a skew
of up to 8 cycles the last track can come 135 cycles after the earlier
candidate frame starts, and the bound becomes ``s_i + V + 199``.

**Occupancy.** Event ``i + 2`` reaches the tile at ``s_i + 304`` at the earliest,
after the read of event ``i`` has ended (for ``V`` below 105). While that read
runs, the writes of event ``i`` are done and the buffer holds candidates of
event ``i + 1`` only, at most 64. After the read ends in cycle ``X - 1``, the
buffer loses one candidate a cycle, and event ``i + 2`` adds up to two a cycle
from ``s_{i+2} + 4``. At the end of cycle ``t`` the buffer holds at most

    ``64 - (t - X + 1) + min(64, 2 (t - s_{i+2} - 3))``

which is largest after a 32-cycle burst at the start of the frame, at
``92 + X - s_{i+2}``. With ``X <= s_{i+2} + V - 109`` the occupancy is at most
``max(64, V - 17)`` for aligned frames and ``max(64, V - 9)`` with a skew of up
to 8 cycles.

The bound is reached by three events of 128 words that each load one tile with
64 candidates: the first two in their last 32 cycles and the third in its first
32 cycles. The first read holds back every candidate of the second event, and
these drain while the third event arrives. For the skewed bound, every track
frame starts and ends 8 cycles after the candidate frames. Below ``V = 81`` the
bound is the 64 candidates of one event that a read can hold back.

``model/buffer_bound.py`` simulates one tile cycle by cycle with these rules.
It sweeps three-event sequences at 150-cycle spacing over every length of the
first two frames (1 to 128 words) with bursts at the start, at the end or
spread, for aligned frames and for start and end skews of 0 or 8 cycles on
each stream. It then searches sequences of 3 to 6 events (frame lengths 1 to
128, spacing of 150 cycles or more, skews within 8 cycles, vertex delays from
13 cycles to ``V`` and eight arrival patterns) by random restarts and hill
climbing from fixed seeds. No sequence exceeds the bound.

========  =========  ===========  ==============  ==================
``V``     frames     bound        search result   worst jet latency
========  =========  ===========  ==============  ==================
80        aligned    64           64              273
80        skewed     71           71              281
90        aligned    73           73              283
90        skewed     81           81              291
========  =========  ===========  ==============  ==================

Latency figures for skewed frames are given for information only, because the
latency bounds do not apply to them.

The bound gives ``D = 81``, and the buffer has 82 entries because its entries
pair up on the two write words, which needs an even depth. It keeps every
candidate within the contract, skewed frames included, as long as the vertex
time reaches the tiles within 90 cycles of the last track. A slower vertex-time
path needs ``D = V - 9``.

**Jet latency.** The same busy-run argument bounds the jet path. The last read
of event ``i`` ends at most 320 accesses after the vertex time of event
``i - 2``, when the read of event ``i - 2`` holds back the writes of event
``i - 1``, these delay the writes of event ``i``, and the read of event
``i - 1`` holds back the rest. The latency is largest for a 32-word frame after
two 128-word frames, each loading one tile with 64 candidates in its last 32
cycles, and it is ``V + 193`` cycles. Every other start of the busy run gives
at most ``V + 171`` or 252 cycles, whichever is larger. The jet bound of 300
cycles therefore holds for ``V`` up to 107.

==========================================================  ======  ======
step                                                        cycles  total
==========================================================  ======  ======
input register and frame tracker                            2       2
last tag written, histogram peak                            5       7
four refinements (8 reads, 1 bank, 5 pipeline, 3 divide)    64      71
update and output register of the estimator                 1       72
broadcast to the tiles and ``vtx_`` output register         3       75
==========================================================  ======  ======

The vertex-time bound is 120 cycles. A short frame that waits behind a full
one while the estimator refines can take up to 12 cycles more, and the
vertex time then reaches the tiles at most 90 cycles after the last track. The
tile's write buffer depends on that figure (Write-buffer depth), so 90 cycles
is the estimator's internal bound, not 120. The jet path is bounded at
``V + 193`` cycles, 283 for ``V = 90``, against the bound of 300.

No stage is busy for more than 150 cycles per event: the bank takes at most
128 accesses, the estimator at most 70 cycles, the jet loop 60 and the merger
48 words.

Clocks, resets and test
-----------------------

Every register runs on ``clk`` except the AHB-Lite slave and the fabric side
of the handshake, which run on ``hclk``. Flip-flops use synchronous resets,
because no ASAP7 scan flop has an asynchronous one.

**Core reset.** ``rst_n`` is asynchronous and must be low for at least three
``clk`` cycles. It passes a two-stage synchronizer at the hub, and the hub's
reset ends at the 19th ``clk`` edge after ``rst_n`` rises. The reset reaches
the tiles through a pipeline of the candidate bus's length. A core reset alone
clears the whole core: the events in flight, the configuration registers (to
their reset values), the counters and the event numbers. Outputs can still
change at the first four ``clk`` edges after ``rst_n`` falls, and then stay
idle until the first event after the reset. The slave sees the hub's reset
through a two-stage synchronizer on ``hclk``. While it sees the core reset, it
answers every AHB access with ERROR and performs nothing (Vienne-JET interface,
section Requests that meet). The core side serves only a request that rises
after its own reset has ended. Each synchronizer can take one cycle more when
its input changes close to its clock edge.

**Fabric reset.** ``hresetn`` must be released synchronously to ``hclk``, as
AHB requires, and the slave's bus-facing registers use it directly as a
synchronous reset. A transfer whose address phase comes in the first cycle
after ``hresetn`` rises is therefore accepted. A fabric reset alone clears the
slave and its side of the handshake. The core keeps running and keeps its
registers. A transfer cut by a fabric reset may or may not have been
performed.

**Clock gating.** The kit's ICG cell, behind a wrapper, stands in front of
every register group that holds its value most cycles: the write-buffer
entries, the survivor store halves, the configuration copies, the jet queue and
the histogram. Its test enable is ``scan_en``.

**Scan.** Scan chains stay inside one partition and one clock, with at most
500 flops. Each level's chain count is its flop count divided by 450, rounded
up, fixed from the first synthesis: 25 chains of 444 flops in each tile, and
10 in the hub, of which the last holds the flops of the ``hclk`` domain. In
``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. The tester changes ``scan_en`` and ``test_mode`` at most once per
shift cycle of 10 ns, so their fan-out trees are given ten core cycles during
implementation. Sign-off holds both at their functional value by case analysis
in ``func`` and times them at 10 ns in ``shift``, with the input budget of the
other shift ports on ``clk`` (3 ns), and for ``scan_en`` also on ``hclk``,
whose chain it switches too.
The scan ports carry shift data only: in ``func`` no flop takes its scan input,
since ``scan_en`` is low, and nothing reads ``scan_out``. Their setup is
therefore timed in ``shift`` alone, with the shift budget of 3 ns each way,
and ``func`` keeps only their hold checks. The top's flow constraints do the
same, so that repair does not buffer the chains' port wires for a 1 GHz budget
that they never see; the tile's flow constraints still give its scan ports the
functional budget, which the tile meets.

Modes
~~~~~

=======  ==========================================================
mode     clocks
=======  ==========================================================
func     ``clk`` 1.0 GHz, ``hclk`` 250 MHz, asynchronous
shift    ``clk`` and ``hclk`` 100 MHz, ``scan_en`` and ``test_mode`` high
=======  ==========================================================

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered on both sides of the boundary, so a path that
crosses it runs from a register in one level to a register in the other. The
1,000 ps cycle is split evenly. Inside the tile, an input may take 500 ps from
the mean clock arrival at the tile's registers to its first register, and an
output must leave its register within 500 ps of the outputs of the tile. The
top level then has the other 500 ps, less the 30 ps of setup uncertainty, for
its own register, the wire across the die (at most about 450 um from the hub
to the farthest tile, on the middle channel and the spine) and its repeaters.
In ``shift`` mode each side has 3,000 ps of the 10 ns cycle. The budgets are
held in the tile's sign-off configuration with a BUFx4 driver and a 10 fF load.

Memories
--------

=================  =====  ==============  =========================================
macro              count  where           contents
=================  =====  ==============  =========================================
fakeram_256x64     8      one per tile    four event slots of 64 candidates
fakeram7_128x64    4      hub             time tags, four a word, slot = event mod 4
=================  =====  ==============  =========================================

Both macros have one read-write port with a read latency of one cycle. Each
sits behind a wrapper (``vjet_bank``, ``vjet_tag_bank``).
