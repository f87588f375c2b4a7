Vienne-JET verification
=======================

The top-level testbench ``vjet_tb`` (``tb/vjet_tb.sv``) places ``vjet_top``
once as ``dut`` and judges it only at its pins and registers. Stimulus and
expected results come from case files written by the reference model's case
generator. The reset and AHB-Lite tests are directed tests built in the
bench. The bench overrides no parameter, reaches nothing inside the design,
uses no DPI and writes no files. The scan inputs are tied to zero, the scan
outputs are left open, and ``scan_en`` and ``test_mode`` are held low.

Structure
---------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns). ``hclk`` runs at
4.0 ns with a phase offset of 1.37 ns, so that its edges fall between those of
``clk``. The plusargs ``+hclk_ns`` and ``+hclk_phase_ns`` change both. Both
resets are low at time zero. ``hresetn`` is released
after four ``hclk`` cycles, just after a rising edge. ``rst_n`` is released
after 24 ``clk`` cycles, at a falling edge. The bench then reads ID until the
slave answers OKAY, which shows that the core has left its reset, and waits 20
idle cycles. The next cycle is stimulus cycle 0.

=================  ==========================================================
part               function
=================  ==========================================================
player             Drives stimulus line ``i`` on the falling ``clk`` edge
                   inside stimulus cycle ``i``, so the design samples it at
                   the rising edge that ends the cycle. Holds ``rst_n`` low for
                   the case's core reset.
output monitor     Samples the outputs at the falling ``clk`` edge. Compares
                   every vertex-time word and every jet word with its
                   ``jet_last`` flag, in order, with the expected words.
                   Checks the event-number pairing and measures latencies.
bus model          AHB-Lite master and interconnect on ``hclk``. Runs the
                   case's operations and the directed transfers, checks
                   every response, and asserts either reset at a chosen
                   phase of a transfer.
drain              After the last stimulus line, waits for every expected
                   word, then watches for unexpected output and reads the
                   counters.
watchdog           Ends the run as failed after the stimulus length plus
                   60000 cycles, or when a transfer waits 100 ``hclk`` cycles.
=================  ==========================================================

Output checks
-------------

A run fails on any of the following, and reports each one it finds:

* a vertex-time or jet word that differs from the expected one in any bit,
  unless the case marks it free,
* an output word when none is expected, such as a word of an event cut by a
  core reset, or of a frame that the quiet rule makes the design ignore,
* an unknown value on ``vtx_valid`` or ``jet_valid`` after reset, or on
  ``ahb_hreadyout`` or ``ahb_hresp`` while ``hresetn`` is high,
* a vertex-time word or jet frame whose event number is not its position
  modulo 16, counted from the last core reset (this check uses no expected
  file),
* expected words still missing after 3000 cycles without output,
* a counter that differs from the case's value after the drain, unless the
  case leaves it free,
* a latency above its bound in a case that keeps the aligned input contract.

The vertex-time latency of an event is the ``vtx_valid`` cycle minus the
cycle of its last track word. The jet latency is the ``jet_last`` cycle minus
the cycle of its last candidate word. The bounds are 120 and 300 cycles. The
vertex-time latency is also held to 90 cycles, because ``vtx_`` leaves as the
vertex time reaches the tiles and the write-buffer depth assumes that figure.

Outputs are ignored while ``rst_n`` is low. With the case's own core reset,
every output before ``rst_n`` rises is ignored, because the expected files
describe only what follows that reset.

AHB-Lite checks
~~~~~~~~~~~~~~~

The bus model places the next address phase during a waiting data phase, as
a pipelined master does. It drives ``ahb_hready`` from ``ahb_hreadyout`` only
while a data phase of the slave is open, and high otherwise, like an
interconnect whose default slave answers at once. Each response is checked:

* IDLE and BUSY transfers end in a zero-wait OKAY,
* OKAY follows 4 to 12 wait cycles, with ``ahb_hresp`` low throughout,
* ERROR has its first cycle (``ahb_hresp`` high, ``ahb_hreadyout`` low)
  followed by one cycle with both high. A transfer rejected by decoding has
  exactly this one wait cycle.

Runs
----

Each run is selected by ``+test=NAME``. The traffic case defaults to the run's
name and can be changed with ``+case=NAME``, which then plays alone.

======================================  ==============  ===================================================
plusargs                                traffic         what the run adds to the output checks
======================================  ==============  ===================================================
``+test=workload``                      workload        32 full events every 150 cycles, the figures
``+test=latency``                       latency         worst-case frames, latency figures and bounds
``+test=misaligned``                    misaligned      streams skewed by up to 8 cycles, no latency bound
``+test=burst``                         burst           frames of 32 to 128 words
``+test=overload``                      overload        DROP_SECTOR and DROP_STORE losses, full jet queues
``+test=untimed``                       untimed         untimed candidates, events without timed tracks,
                                                        the peak in every histogram bin
``+test=sector_edges``                  sector_edges    sector edges, halo copies, phi wrap, cone edges
                                                        and seed order
``+test=config_traffic``                config_traffic  configuration writes and reads between events,
                                                        large refinement steps
``+test=core_reset``                    core_reset      core reset in a frame, then directed core resets
``+test=skew_start``                    skew_start      streams that start at different frames after a reset
``+test=fabric_reset``                  burst           fabric resets in traffic, then directed fabric resets
``+test=ahb_errors +hclk_ns=4.013``     smoke           register map and AHB-Lite responses
======================================  ==============  ===================================================

Two runs also play cases outside the input contract (section Cases outside
the contract). The ``misaligned`` run plays ``five_frames`` and ``long_burst``
before its own case, and the ``overload`` run plays ``flood`` and ``recovery``
after its own case. Between two cases the bench holds ``rst_n`` low for four
``clk`` cycles, reads ID until the slave answers OKAY and waits 20 idle cycles,
as after the first reset, so every case starts with the registers at their
reset values.

The ``ahb_errors`` run uses an ``hclk`` period of 4.013 ns, so that the phase
of ``hclk`` against ``clk`` sweeps through a whole cycle while the handshake
runs.

Targeted events
~~~~~~~~~~~~~~~~

Four cases end with events aimed at one unit each. Their results still come
from the reference model.

* ``overload`` ends with three sequences in which tile 0 takes 64 candidates
  at the end of two 128-word frames, and the second of these events has no
  timed track. The first read then holds back the second event's writes while
  its vertex time arrives early, so the merger waits on tile 0. Meanwhile two
  other tiles hold two jets of that event and build six jets of the next one,
  which fills their jet queues before the end marker is due.
* ``untimed`` ends with 64 events of 16 words whose tracks place the
  histogram peak in every bin, once for each of the two alternating
  histograms.
* ``sector_edges`` adds events whose members lie 75 to 90 away from the seed
  in eta or in phi, with both signs at every arrival number, first with R2 at
  8100 and then at 6400. Then come events of 32 separated candidates in every
  other tile, whose pt order runs through the seed tree's groups of eight, so
  that the winner and the runner-up of each search are in different groups
  and one apart. Two more pairs of events hold equal pt values and ties among
  three values.
* ``config_traffic`` ends with events at a WINDOW of 511 whose first
  refinement gives every first quotient digit that this window allows, from
  -5 to 5 (the digit is the quotient divided by 64, rounded down).

Cases outside the contract
~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside the input contract the specification (section Storage and loss)
fixes less: every event still gives one ``vtx_`` word and one jet frame, in
event order, but the values of events that start before the stated idle time
are free. The reference model takes an event out of the guarantee when its
frames start less than 150 cycles from those of the event before or after it,
or are skewed beyond 8 cycles. It keeps every later event out until one starts
after an idle stretch of the length that the specification gives for the
number of events since the last guaranteed one. The case generator marks the
words of these events free. The bench accepts a free vertex-time word whatever
its value, and takes a free jet line for a whole frame, whatever its words, up
to the next ``jet_last``. The event-number pairing check still applies to
both.

A counter that such an event can move is left free and not compared: JETS
and DROP_OVERFLOW always, DROP_SECTOR if the event brings a tile more than 64
candidates and DROP_STORE if more than 32. EVENTS is always compared. These
cases keep no latency bound.

* ``five_frames`` starts one-word frames on all three streams in cycles 0, 3,
  6, 9 and 12 (stimulus cycles 40 to 52), each with one untimed candidate of
  pt 500 on ``cand0``. After 1,500 idle cycles follow six one-word events 150
  cycles apart, each with one timed track and one untimed candidate at phi 90.
  The six must come out exact as events 5 to 10, each with its vertex time and
  a one-member jet from tile 4.
* ``flood`` plays seven bursts. Each is followed by exactly the idle time that
  the specification requires after it and by four events inside the contract,
  of 40 to 100 words, or of 128 words with 64 candidates in the sector of the
  tile that the burst loaded. The bursts are four events of 40 to 64 words
  with 20 to 60 idle cycles between them, eight 16-word frames that load tile
  0 with one to eight idle cycles between them, four events 150 cycles apart
  whose candidate frames start 14 and 31 cycles after the tracks and load
  tiles 4 and 5, and four floods of 6 to 12 frames of 1 to 10 words with 2 to
  5 idle cycles between them. The floods load tile 0, tile 4, tile 0 through
  halo copies from sectors 7 and 1, and tile 0 again with the track frames 12
  cycles late. No tile gets more than 32 candidates of a burst event, so
  DROP_SECTOR and DROP_STORE are compared.
* ``long_burst`` starts 1,064 one-word frames on all three streams, one in
  every other cycle, each with one timed track and one untimed candidate of
  sector 6 on each candidate stream. This holds back far more events than a
  tile has event slots or queued vertex times. The 11,640 idle cycles that
  follow are exactly the time that the specification requires. Then come
  twelve one-word events 150 cycles apart, each with one timed track and one
  timed candidate at phi 90. They must come out exact as events 1,064 to
  1,075, each with its vertex time and a one-member jet from tile 4.
* ``recovery`` starts 400 one-word frames on every cycle, whose two candidates
  step through the sectors. Of the burst shapes that were measured, frames on
  every cycle need the longest idle time for their number of events. After
  exactly the idle time that the specification requires (5,000 cycles) follow
  three events 150 cycles apart, each with one untimed candidate at place 135
  of every sector. They must come out exact as events 400 to 402, each with a
  one-member jet from every tile.

No guaranteed event of these cases holds a candidate with pt equal to the
reset SEED_THRESHOLD of 20, so their expected files also hold for the seed
rule of the release 1.3 ECO.

Core reset tests
~~~~~~~~~~~~~~~~

After the case, the ``core_reset`` run asserts ``rst_n`` for four ``clk``
cycles against a write and against a read of WINDOW, which holds a non-reset
value. Data-phase cycle 0 is the first ``hclk`` cycle after the address phase
was accepted. As soon as ``rst_n`` rises, twelve back-to-back writes of new
values to LIMIT_1 to LIMIT_12 follow. Each must be answered ERROR or OKAY, and
ERROR only within 20 ``clk`` plus 3 ``hclk`` cycles of the release. A write
answered ERROR must leave its register at the reset value, so a write that the
core performs while the slave still reports its reset is found. The transfer
under test is then checked, and WINDOW must read its reset value (128).

===========================================  ================================
reset placed                                 expected response
===========================================  ================================
in the address phase                         ERROR
in data-phase cycle 0, 1 or 3                ERROR, or OKAY with the old data
low while the transfer starts                ERROR
released in the cycle before the address     ERROR
phase
===========================================  ================================

With the last placement, a one-word frame is also driven on all three streams
in the first ``clk`` cycle after ``rst_n`` rises. After the first of these
resets, every register except the written LIMIT registers must read its reset
value.

The run ends with traffic of directed events, whose results the bench
computes itself. A core reset cuts the frame of the third of three events.
The frame goes on after the reset, so an input word arrives in the first
``clk`` cycle after ``rst_n`` rises, and a SEED_THRESHOLD write starts in the
first ``hclk`` cycle (ERROR, no effect). One-word frames then follow on every
cycle for 60 cycles, so the quiet rule is never met and none of them may
start an event. Two later events must carry event numbers 0 and 1 and use the
reset configuration.

Fabric reset tests
~~~~~~~~~~~~~~~~~~

In the middle of the ``burst`` traffic, with no case operation pending, the
``fabric_reset`` run holds ``hresetn`` low for three ``hclk`` cycles, and then
for two cycles from the second data-phase cycle of a read. Each release falls
where an input word follows in the next ``clk`` cycle, and a read of ID starts
in the first ``hclk`` cycle after it and must return OKAY with the ID value.
The traffic must come out exact, and the counters must match the case.

After the drain, a write in the first cycle after a fabric reset must be
performed, every register must keep its value across a fabric reset, and
writes of R2 cut in data-phase cycles 0 to 3 must leave either the old or the
new value, read the same twice.

AHB-Lite error tests
~~~~~~~~~~~~~~~~~~~~

The ``ahb_errors`` run reads every register at its reset value before any
traffic, runs the ``smoke`` case, and restores the reset configuration. Two
directed events then make the counters move. The following must end in ERROR
with no effect on any register:

* byte, halfword and doubleword transfers,
* unaligned addresses,
* unmapped addresses, including 0x040 and offsets above 0x0FF,
* writes to ID and to the five counters.

Every configuration register is then written with all ones and with a
distinct value and read back, R2 saturation at 8100 is checked, and a
sequence of 15 pipelined transfers mixes writes, reads of the value just
written, ERROR transfers, IDLE, BUSY and SEQ transfers and an unselected
write.

Case files
----------

A case is a folder ``tests/cases/NAME/`` of hexadecimal files read with
``$readmemh``, one value a line.

===============  =========  ==========================================================
file             digits     contents of a line
===============  =========  ==========================================================
``stim.hex``     51         one stimulus cycle: track, cand0 and cand1 fields of 68 bits
                            each, ``{0, valid, first, last, data[63:0]}``
``ahb.hex``      24         one operation: start cycle [95:64], kind [63:56] (1 write,
                            2 read and compare, 3 read), expected response [55:48],
                            address [47:32], data [31:0]
``jets.hex``     17         one jet word, ``{0, free, jet_last, jet_data}``, with
                            ``free`` at bit 65
``vtx.hex``      5          one vertex-time word, ``{0, free, vtx_none, vtx_time,
                            vtx_event}``, with ``free`` at bit 17
``events.hex``   16         cycle of the last track word [63:32] and of the last
                            candidate word [31:0] of one event
``meta.hex``     8          twelve words, listed below
===============  =========  ==========================================================

=====  ==============================================================
word   meaning
=====  ==============================================================
0      stimulus cycles
1-3    jet words, vertex-time words, AHB operations
4-8    EVENTS, JETS, DROP_SECTOR, DROP_STORE, DROP_OVERFLOW
9      stimulus cycle of a core reset of four cycles (0 for none)
10     bit 0: 1 when the latency bounds apply; bits 8:4: counters left
       free, bit 4 for EVENTS to bit 8 for DROP_OVERFLOW
11     lines in ``events.hex``
=====  ==============================================================

A free jet line has ``jet_last`` set and the event number in its word, and
its other bits are zero.

AHB operations run in file order, each from the later of its start cycle and
the end of the previous one. The bench holds at most 16384 stimulus lines,
4096 jet words, 2048 vertex-time words, 256 operations and 2048 events.

Figures
-------

=======================  ================================================================
figure                   definition
=======================  ================================================================
vtx_latency_cycles       worst vertex-time latency of the run
jet_latency_cycles       worst jet latency of the run
event_interval_cycles    least-squares slope of the ``jet_last`` cycles against the event
                         number, rounded to the nearest cycle, from the event a quarter
                         into the run to the last one
cycles                   ``clk`` cycles simulated in the run
=======================  ================================================================

The ``workload`` run prints all four, the ``latency`` run the two latencies and
``cycles``, and every other run ``cycles`` alone. The workload's frames start
exactly 150 cycles apart, and the latency of single events varies by about 70
cycles with their contents. The mean of the spacings depends only on the first
and last event of the window, so it moves by a cycle with their latency, while
the slope weighs every event. The ``workload`` run also prints the mean and the
unrounded slope.

The ``+verbose`` plusarg prints the latency of each event.
