Solapur-EOC specification
=========================

Solapur-EOC is the time-sorting readout periphery of the hybrid pixel chip. It receives hits from the
sixteen column groups of the 256 x 256 pixel matrix, sorts them by coarse arrival time into a bucket
store of twelve SRAMs, and sends every bucket as one frame on four 16-bit serializer links. It is one
flat level, ``solapur_eoc``, in IHP SG13G2. We harden no partition, because about 105,000 cells and twelve
macros fit one sign-off run, and the sixteen lane capture clusters are kept identical by placing them by
script.

What is seen at the ports and through the registers (words, frames, register map, reset behaviour at the
pins) is specified in the interface note and is not repeated here.

Data flow
---------

A column group sends a 48-bit hit as four 12-bit words on both edges of its forwarded 77.5 MHz clock,
one hit every two lane cycles. Each lane slice captures the words, aligns them into hits, checks the
column bits against the lane number and writes the hits into its elastic buffer. Four lanes form a
group, and each group selector offers at most one hit a core cycle, so the core takes up to four hits a
cycle. Slot allocation sorts them into 64 buckets of 48 slots, indexed by coarse time, and the bank
ports write them into the SRAMs. Once the current time has moved past a bucket, the bucket closes and
the drain reads it out, two slots a cycle at most, into the framer, which sends it on the links.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - unit
     - copies
     - clock
     - contents
   * - ``eoc_lane``, ``eoc_lane_rx``, ``eoc_lane_delay``
     - 16
     - lane
     - capture flops on both edges behind the delay line, word alignment, lane check, hit assembly,
       enable sequence
   * - ``eoc_lane_fifo``
     - 16
     - lane, core
     - ``LANE_FIFO_DEPTH`` hits (24, set by the first synthesis), Gray pointers, drop and alignment counts, C0 head register
   * - ``eoc_group_select``
     - 4
     - core
     - C1, round robin over the eligible heads of four lanes
   * - ``eoc_slot_alloc``
     - 1
     - core
     - C2 to C4, window check, fill and overflow counters, busy bits, closure queue, restart hold,
       drain start guard
   * - ``eoc_bank_port``, ``eoc_sram_256x48``
     - 12
     - core
     - write queue of ``BANK_QUEUE_DEPTH`` (4) entries, port arbitration, read register, SRAM
   * - ``eoc_drain``
     - 1
     - core
     - closure intake, read sequence of up to two slots a cycle, two 12 to 1 read muxes, transfer
       register
   * - ``eoc_framer``
     - 1
     - core
     - header, hit words, CRC-16, striping onto the four links, link output registers
   * - ``eoc_timestamp``
     - 1
     - bunch
     - 16-bit counter, Gray output register
   * - ``eoc_time_sync``
     - 1
     - core
     - Gray synchronizer, agreement of two samples, step and restart detection
   * - ``eoc_reg_port``, ``eoc_regs``
     - 1 each
     - register, core
     - four-phase handshake, configuration and counters

Every kit cell that the RTL names stands in a wrapper: ``eoc_sram_256x48``
(RM_IHPSG13_1P_256x48_c2_bm_bist, BIST inputs off, A_BM all ones, A_DLY tied high), ``eoc_clock_gate``
(sg13g2_slgcp_1), ``eoc_clock_mux`` (sg13g2_mux2_2), ``eoc_sync``, ``eoc_reset_sync`` and
``eoc_lane_delay``.

Lanes and groups
~~~~~~~~~~~~~~~~

A lane delivers at most one hit every two lane cycles, which is 38.75 Mhit/s or one hit every four core
cycles. A group selector takes one hit a core cycle from its four lanes, so a group at full lane rate has
no spare cycles and the lane buffers absorb every wait (a busy bucket or a full bank queue). After its
reset or enable ends, a receiver ignores words until valid has been low for a whole lane cycle, and then
aligns on the first rising-edge word with valid high.

The selector skips a head that is in the window (age 0 to 63) while its bucket is busy. Late and early
heads stay eligible, so that they are dropped and never block the in-window hits behind them. Among the
eligible heads the choice is round robin.

This choice is where a hit is sorted. The selector judges each head against registered copies of slot
allocation's now and busy flags, and the two copies describe the same time: now of the cycle before,
with the bucket that its step closed already busy. The window test of the chosen hit travels with it to
slot allocation. A hit that was ahead of the window when it was chosen is counted as early even if its
time enters the window before it reaches C3, because its bucket then still holds the closure of 64
times before and the pipeline cannot hold it back.

Core pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - C0
     - FIFO head register in each lane slice
   * - C1
     - group select, skipping in-window heads whose bucket is busy, and the window test of the chosen
       hit
   * - C2
     - age, window check (early if the hit was ahead of the window at C1), bucket one-hot, rank of each
       hit among the same-bucket hits of the cycle, increment per bucket
   * - C3
     - window and busy check again against the current time, fill counters read and written in one
       cycle, slot = fill + rank, full check, overflow count
   * - C4
     - fit check of up to four writes against the free entries of their bank queues, then the
       broadcast register that sends them (bank, word, hit) to the bank ports

C3 is the only loop. C2 computes everything that does not depend on the fill counts, and the bucket
one-hot and the per-bucket increments are registered between C2 and C3, so the loop holds a 6-bit add
and a saturation per counter.

Slot allocation registers the time synchronizer's ``now``, step and restart in a time stage of its own
before C2 and C3 use them, because the synchronizer sits across the die. Every check in slot allocation
therefore sees the time one core cycle after the synchronizer takes it, and the group selects' copies
see it one cycle later still. A hit is sorted against the group select's copy (Time and hit latency
below).

C2 and C3 check the window again because now can step while a hit waits in the C1 register, the skid or
C2 (held by a stall) or moves on, and a hit whose time has left the window in the meantime is dropped and
counted as late. No hit is allocated to a bucket in the cycle in which it closes. The busy test in C3
drops no hit outside a restart. A hit that is in the window there was in the window with its bucket free
when it was chosen, and that bucket closes again only as the hit's own time leaves the window, which the
age test sees. The test stays because it keeps slot allocation out of a bucket that the drain owns
whatever the group selects send, which the Bucket store model check assumes, and an assertion in
simulation checks that it never drops a hit.

The outcome of each hit in C3 (late, early, stored, overflow) is registered as one flag a hit and
counted in the next cycle, and the register block registers the counts once more before it adds them,
so the event adders and the long wire to the register block stay off the C3 paths. A counter shows a
hit four core cycles after C3 decides its outcome (``Register map`` in the interface note).

The stages hand on with valid and ready. C4 presents only writes that fit the free entries of their
bank queues (each bank reports its free entries at the start of the cycle, less the writes that C4
presented in the cycle before). When they do not fit, C4 waits, and the wait travels back through C3, C2
and C1, with skid registers where the path crosses the die.

Bucket store
~~~~~~~~~~~~

- Bucket b is the coarse time modulo 64. Slot s of bucket b is stored in bank (s + b) mod 12 at word
  4b + s div 12. Hits of one bucket in one cycle take consecutive slots, so they never share a bank, and
  the rotation by b spreads the drain's reads over the banks.
- The age of a hit is now minus its coarse time, modulo 2\ :sup:`16`. Ages 0 to 63 are in the window,
  ages 64 to 32767 are late and ages 32768 and above are early. Late and early hits are dropped and
  counted.
- A slot of 48 or more is dropped and counted in the bucket's overflow count (10 bits, saturating) and in
  ``OVERFLOW``.
- When now steps from T to T+1 with the window at its full 64 times, bucket (T+1) mod 64, which
  holds time T-63, closes. Its time, fill and overflow count go to the closure queue, its counters
  clear, and it stays busy until the drain has issued every read of it and released it.
- A bank port takes up to four writes a cycle into its queue and writes one a cycle into its SRAM in
  every cycle in which the drain does not read that bank. A drain read always wins.
- The drain starts a closed bucket only when every write allocated to it has reached its SRAM (the start
  guard below), so it never reads a slot before its write.
- The lane buffer pointers use the middle 2 x depth codes of the next power-of-two reflected Gray code,
  so that every even depth from 4 to 24 changes one bit at the wrap.

Drain and framer
~~~~~~~~~~~~~~~~

The drain takes closures in closure order. For each it sends the header (time, hit count, overflow
count) and then reads the hits in slot order, up to two consecutive slots a cycle, which always lie in
different banks. The read path is fixed, because a drain read never waits for a bank. Slot allocation
offers the head closure and the one after it, so that the drain can start two in one cycle.

The drain starts the second closure only behind an empty head, and each take clears its bucket's
counters, so a zero test of the head's count behind the 64 to 1 count mux would close a loop from the
head pointer through the drain's decision into every counter. Slot allocation therefore registers, a
cycle ahead, whether each of the four buckets from the head is empty, and the cycle's take picks the two
flags that the next offer carries. An offered closure's count never grows, so a set flag is exact. An
overrun can empty an offered closure after its flag was registered, and the drain then starts that
closure alone.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - D0
     - the SRAM samples the read address
   * - D1
     - the read register at the macro pins captures A_DOUT
   * - D2
     - two 12 to 1 muxes into the drain registers; the headers' CRCs from the D1 header registers
   * - D3
     - transfer register beside the framer, with the transfer's part of the frame CRC
   * - D4
     - running CRC advanced over the transfer's hits and joined with its part, and word formation in
       the framer
   * - D5
     - link output register, which drives the pins

The framer fills the link positions (cycle, link 0 to 3) in order. A frame occupies consecutive
positions, and idle words come only between frames. The drain paces its transfers by the framer's
position count, four cycles ahead. A header costs three words (time, counts and the CRC at the frame's
end) and a hit three. The drain gains four words a cycle, keeps at most eight in hand and spends them in
the order of the positions, so each header or hit that it issues takes the first positions left free by
the ones before it. It issues the read of a hit in the cycle that brings the hit into the transfer
register just as the framer reaches the hit's first word, and a header likewise reaches the framer's
buffer in the cycle of its first position or the one before it. The framer therefore starts a frame at
the first free position once its header is buffered, and the pacing brings each hit and each CRC by the
position that it takes. While closures wait, every position is filled, except after an overrun has
emptied an offered closure whose flag was clear.

Eight words hold two items, so a transfer has one of these shapes:

- the header of a closure with none or one of its hits,
- one or two hits of the closure being read,
- the last hit of the closure being read and the header of the next closure,
- the header of an empty closure and the header of the next closure.

A header and two hits would need nine words. A header that follows the transfer's hits (header 1 of the
transfer) starts its frame without hits, and the reads of its closure begin in the next cycle. So up to
two frames start in one cycle, and the drain takes and releases up to two closures. Since a hit takes
three positions and a cycle has four, at most two hits start in one cycle, which is the drain's limit of
two reads.

The CRC (0x1021 from 0xFFFF, most significant bit first) is linear, so what a transfer's hits add to it
does not depend on the state before them. The drain therefore registers each transfer's part of the
CRC at D3: with a header ahead of the hits, the CRC of that header and the transfer's hits, and without
one, the CRC of the hits from a zero state. Header 1 comes with its own CRC. The framer takes the part as
its running CRC when a header comes ahead of the hits, and otherwise advances its running CRC over one
or two hits of zeros and adds the part. It then takes header 1's CRC as the running CRC of the new frame.
Each bit of the part and of the advance is an XOR under a mask computed at elaboration, which keeps the
D3 and D4 paths shallow.

Rates and latency
-----------------

Link bandwidth
~~~~~~~~~~~~~~

A frame of N hits has 3N + 3 words (time, counts, three words a hit, CRC) and takes (3N + 3)/4 cycles of
the links. The bunch period of 25 ns is 3.875 core cycles, so the links have 15.5 positions for each
bucket. Every bucket sends a frame, so the links keep up with the bunch clock while the mean hit count
per bucket stays at or below (15.5 - 3)/3 = 4.17, which is 166.7 Mhit/s. At the specified 155 Mhit/s a
bucket holds 3.875 hits on average and its frame fills 14.625 of the 15.5 positions (94.4%).

With the drain backlogged, a bucket of N hits leaves at 4N/(3N + 3) hits a cycle, for every N from 0
to 48. The drain spends six words in every cycle in which it has six or more (two hits, a header and a
hit, the last hit and the next header, or two headers), so it holds at most two words after a cycle and
the allowance of eight never cuts a word off. Four empty frames therefore take three cycles, with two
frame starts in one of them.

.. list-table::
   :header-rows: 1

   * - hits a bucket N
     - frame words
     - link cycles
     - hits a cycle
     - Mhit/s at 155 MHz
   * - 0
     - 3
     - 0.75
     - 0
     - 0
   * - 1
     - 6
     - 1.50
     - 0.667
     - 103.3
   * - 2
     - 9
     - 2.25
     - 0.889
     - 137.8
   * - 3
     - 12
     - 3.00
     - 1.000
     - 155.0
   * - 3.875
     - 14.625
     - 3.66
     - 1.060
     - 164.3
   * - 12
     - 39
     - 9.75
     - 1.231
     - 190.8
   * - 48
     - 147
     - 36.75
     - 1.306
     - 202.4

So the backlogged drain gives at least 155 Mhit/s for buckets of three hits or more. The throughput
workload of the testbench (``+test=workload``) must therefore keep the drain backlogged with buckets of
more than three hits, and it prints ``FIGURE throughput_mhits`` from the hits leaving the links in that
time. The drain never needs more than 4/3 reads a cycle on average inside a frame, against its limit of
two.

Drain to pin
~~~~~~~~~~~~

The requirements bound the time from a hit's drain read to the link pins at seven core cycles while the
links are free. The fixed part is five cycles (D0 to D5 above). With the drain paced four cycles ahead
of the framer, a hit's first word is formed at D4 and leaves at D5, five cycles after D0. Its third word
can fall into the next link cycle, so its last word leaves at most six cycles after D0. That holds for
every hit of every bucket size, one cycle within the bound. A hit is held in the framer for at most two
cycles (the cycle of its arrival and the next one), so the framer's buffer holds at most three hits.

The drain also holds hit and header credits, spends one for each hit read or header sent and gets it
back as the framer frees its buffer. The credits must never slow a frame down, or the framer runs out of
words inside a frame. The framer frees a hit's entry with the link register edge that takes the hit's
last word, and the drain can spend the returned credit in the next cycle. A hit credit is therefore
held for six cycles from the read (seven when the hit's words straddle two link cycles), and at 4/3
hits a cycle up to nine are held at once, which a schedule of back-to-back frames of every size
confirms. So ``FRAMER_HIT_CREDITS`` must be at least 9. An RTL assertion in the framer checks the
seven-cycle bound for every hit.

A header credit must not delay a start either, or the positions that the drain had in hand are lost.
The framer frees a header's entry with the link register edge that takes the frame's CRC, and the drain
can spend the credit in the next cycle. An empty frame that the drain starts in cycle t takes its
positions in cycle t + 6 or t + 7, so its CRC leaves at the latest with the edge that ends cycle t + 7,
and the credit is held for eight cycles. Back-to-back empty frames start at 4/3 a cycle, so up to
8 x 4/3 = 10.7 credits are held, and their schedule holds ten while the next frame starts. So
``FRAMER_HEADER_CREDITS`` must be at least 11, and the framer's header queue has that many entries.
With ten that start waits a cycle, which the next cycle makes up, and with nine back-to-back empty
frames lose positions.

Time and hit latency
~~~~~~~~~~~~~~~~~~~~

Whether a hit near a window edge is stored depends on two latencies, which the interface note gives. We
count core edges from a change of ``ts_gray`` at the pins. The first stage of the Gray synchronizer takes
the change at the first edge, which comes within a core cycle, or at the second when the change falls
too close to the first. The third stage shows it two edges later, the agreeing sample one edge after
that, the synchronizer's now (which ``NOW`` reads) the next edge, slot allocation's time stage the edge
after and the group selects' copies one edge later still. Slot allocation therefore takes a new time 5
to 7 core cycles after ``ts_gray`` changes, and the copies that sort hits 6 to 8.

A hit's last word is on the falling lane edge, and a lane cycle is two core cycles. The delayed falling
capture set takes the word, the next rising lane edge (one core cycle later) pairs it with the third
word, the receiver assembles the hit at the rising edge after (three core cycles), and the buffer stores
it and steps its write pointer at the one after that (five core cycles). The pointer crosses in two core
edges, the first of them within a core cycle of the lane edge or one edge later. The head register loads
at the third edge, 7 to 9 core cycles after the last word reaches the pins. The group select sorts the
hit in the cycle that this edge begins, against its copy of now in that cycle, provided that the head
register was free and the round robin chooses the hit at once. The round robin can hold it for up to
three more cycles when the other three lanes of its group offer hits in the same cycles. The hit then
enters C1 at the next edge, C2 one edge later and C3 the edge after, which only check that its time has
not left the window since.

Bank queues and the start guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank port has a queue of four entries, so that the four writes of one cycle (hits of four
different buckets from the four groups) can all go to one bank without a stall. The queue writes one
entry into its SRAM in every cycle in which the drain does not read that bank, and C4 presents a write
only when its bank has a free entry for it, so a bank port never refuses a write.

How long a write waits depends on the drain's reads of its bank. Consecutive slots of a frame lie in
consecutive banks, so inside a frame a bank is read once every 12 slots (9 cycles). At a frame boundary
the last slot of one frame and the first slot of the next can lie in the same bank, 1.5 cycles apart. A
simulation of back-to-back frames of every size and of random sizes under the pacing rule found at most
2 reads of one bank in any 3 cycles, 3 in any 6, 4 in any 8 and 5 in any 13 (an estimate, which the model
check does not cover). So a write with three writes ahead of it in its queue reaches its SRAM within 8
cycles of entering the queue, and a write that also waits in C4 behind three more for the same bank
within 13 cycles.

The start guard uses counts rather than that bound, because the bound rests on the drain's read pattern,
which the model check cannot cover at its size. When a closure happens and no count is running, slot
allocation starts a barrier that covers every closure so far. It records for each bank the writes ahead
of it: the occupied queue entries (4 minus the bank's free count), the writes in the broadcast register
and those in C4. Each cycle it subtracts the bank's writes of the cycle before, which it infers from the
change of the bank's free count and the writes it broadcast. A count holds at zero once it gets there,
because a bank goes on writing entries queued behind the barrier. When every count is zero, the covered
closures are safe, and the drain is offered the next of them one cycle later. The queues are first in,
first out, so every write of those buckets has then reached its SRAM.

Only one barrier runs at a time, and a closure during a running barrier waits for the next one. While
the drain reads nothing, every bank writes an entry in every cycle in which its queue holds one. A
barrier then counts at most eight writes for a bank: four in its queue and the broadcast register
together (the fit check allows no more), and four in C4. Those four fit only into an empty queue and
reach it two cycles after they leave C4, so the queue stands empty for two cycles, and the last count
reaches zero at most 11 cycles after the cycle that starts the barrier. The next barrier starts in the
cycle after.

The interface note bounds the start of a frame: a bucket's frame starts at most 38 core cycles after the
later of two moments, the change of ``ts_gray`` that shows the time that closes it and the end of the
frame before it, provided every earlier frame with hits has ended before that change. Frames leave in
closure order, so closures that wait ahead of it hold a frame back even when they are empty, since empty
frames also take link positions. Counting core cycles from the change of ``ts_gray`` that closes the
bucket, when the drain is free by the time the closure is offered:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - event
     - cycles
     - total
   * - slot allocation's time stage takes the step, and the closure is made in the next cycle
     - 7
     - 7
   * - a barrier already running, which started a cycle earlier at the latest, ends
     - 10
     - 17
   * - the next barrier starts and ends
     - 12
     - 29
   * - the safe time moves, and the closure is offered and taken a cycle later
     - 2
     - 31
   * - issue register, D0 to D5, the link output register shows word 0
     - 7
     - 38

When the drain is still sending the frame before as the closure is offered, it takes the closure beside
that frame's last read, and word 0 follows on the next link position after that frame's end. Without a
running barrier the closure starts its own at once, and the frame starts within 27 cycles. So the guard
holds a closure for at most 24 cycles from the step to the offer. That delays a frame only while the
drain is idle, because a busy drain hides it. Reads of earlier frames take bank cycles from the writes
and lengthen a barrier, so the bound holds only without them. The Bucket store model check shows the
guard exact at its size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - clock (port and SDC name)
     - frequency
     - period (ns)
     - what it clocks
   * - ``clk_core``
     - 155 MHz
     - 6.451
     - all core logic and the SRAMs
   * - ``clk_lane0`` to ``clk_lane15``
     - 77.5 MHz
     - 12.903
     - each lane's capture flops (behind its delay line), receiver and buffer write side
   * - ``clk_bunch``
     - 40 MHz
     - 25
     - timestamp generator
   * - ``clk_reg``
     - 10 MHz
     - 100
     - register side of the register port
   * - ``clk_scan``
     - 25 MHz
     - 40
     - every flop, in the shift mode only

The lane, bunch and register clocks are asynchronous to the core and to each other. The lane clocks come
from the same PLL as the core clock, but their phase after the matrix is unknown, so we treat them as
asynchronous too. Every clock root has an ``eoc_clock_mux`` that selects ``clk_scan`` while ``test_mode``
is high. A generated clock keeps its master's name as a prefix (``clk_lane3_capture``).

There are two modes:

- ``func``: ``test_mode`` and ``scan_en`` are held at 0 by case analysis, and every functional clock is
  defined.
- ``shift``: ``test_mode`` and ``scan_en`` are held at 1, and the SDC defines ``clk_scan`` alone, which
  reaches every flop through the clock muxes.

Setup uncertainty is 3% of each period (0.194 ns for the core, 0.388 ns for the lanes), hold uncertainty
is 50 ps, and on-chip variation is a 5% derate, early and late, on cells and nets. Timing is signed off
at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C) in both modes.

Floorplan
---------

Outline
~~~~~~~

The outline is a strip under the matrix with a notch in its lower right corner for the bias DAC and
bandgap. The block outline is the L shape. The layout database has the bounding box with the notch as a
placement and routing blockage on every layer, and the abstract's outline leaves the notch out.
Utilization counts the cells and macros over the L-shaped core, which the project's own floorplan check
measures (sign-off's figure counts the bounding box and reads lower).

The height is set by the bands below (1.44 mm), the L-shaped area by the 62% starting utilization, and
the width follows. The notch is a sixth of the bounding box, so the L shape is five sixths of it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - quantity
     - formula
     - plan's estimate
     - first synthesis
   * - standard-cell area A\ :sub:`c`
     - synthesized area, every flop counted as sg13g2_sdfrbpq_1
     - 2.10 mm\ :sup:`2` (estimate)
     - **not yet run** (enter the run's figure here)
   * - macro area A\ :sub:`m`
     - 12 x 596.48 x 118.78 um
     - 0.850 mm\ :sup:`2`
     - 0.850 mm\ :sup:`2`
   * - L-shaped core A\ :sub:`L`
     - (A\ :sub:`c` + A\ :sub:`m`) / 0.62
     - 4.76 mm\ :sup:`2` (estimate)
     - follows A\ :sub:`c`
   * - height H
     - sum of the band heights
     - 1.44 mm
     - 1.44 mm
   * - bounding box B
     - 1.2 A\ :sub:`L`
     - 5.71 mm\ :sup:`2` (estimate)
     - follows A\ :sub:`c`
   * - width W
     - B / H
     - 3.97 mm (estimate)
     - follows A\ :sub:`c`
   * - notch
     - B / 6, as tall as the lower band (0.43 mm)
     - 0.95 mm\ :sup:`2`, 2.21 x 0.43 mm (estimate)
     - follows A\ :sub:`c`

The width-to-height ratio is then 2.75. Two rows of six macros need 6 x 596.48 um plus five gaps of
about 70 um and the edge clearance, 3.95 mm in all. If the first synthesis gives a width below that, the
macros go to three rows of four, with the router band between the upper two rows. The outline is fixed
at RTL freeze and joins the locked limits as ``die_area_um2``.

Bands
~~~~~

The bands follow the data flow from the top edge down.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - band
     - height
     - contents
   * - lane band
     - 0.45 mm
     - 16 slices of W/16, lane 0 at the west end, each with its pins, capture cluster, buffer and head
       register, and the four group selectors along the band's lower edge under their lanes. The
       timestamp generator stands between lanes 7 and 8.
   * - SRAM row U
     - 0.13 mm
     - six banks, orientation R0, pins facing down
   * - router band
     - 0.30 mm
     - bank ports under row U and over row L, slot allocation and fill counters in the middle, drain
       muxes, core clock root
   * - SRAM row L
     - 0.13 mm
     - six banks, orientation MX, pins facing up
   * - lower band, west of the notch
     - 0.43 mm
     - drain transfer register, framer and link registers at the bottom pins, register block at the left
       edge, time synchronizer

The macros block Metal1 to Metal4, and Metal5 carries the power straps over them, so no vertical signal
crosses a row. The group buses (four of about 56 bits) go down through the gaps of row U, and the drain
output goes down through the gaps of row L to the framer. The lower band holds few cells (about
0.1 mm\ :sup:`2`), because the notch sets its height, and it takes the core clock trunk, repeaters and
hold buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - edge
     - pins, in order
   * - top
     - ``clk_lane<i>``, ``lane<i>_data[11:0]``, ``lane<i>_valid`` for lanes 0 to 15 from west to east,
       each lane's pins over its own slice, and ``ts_gray[15:0]`` in the centre between lanes 7 and 8
   * - bottom, west of the notch
     - ``link0`` to ``link3`` (``link<k>_data[15:0]``, ``link<k>_frame``) from west to east, then
       ``clk_core`` and ``clk_bunch`` at the notch's west corner
   * - left
     - register port (``clk_reg``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``,
       ``reg_ack``, ``reg_rdata[15:0]``), resets (``rst_core_n``, ``rst_bunch_n``, ``rst_reg_n``), scan
       (``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``)
   * - right and notch edges
     - none

Timing
------

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - ports
     - clock
     - budget (``func``)
     - counted from
   * - ``lane<i>_data``, ``lane<i>_valid``
     - ``clk_lane<i>``, both edges
     - input -1.2 to +1.2 ns
     - the clock pin
   * - ``ts_gray``
     - ``clk_bunch``
     - output 10 ns (max), 0 (min)
     - mean clock arrival at the registers
   * - ``link<k>_data``, ``link<k>_frame``
     - ``clk_core``
     - output 2.9 ns (max), 0 (min)
     - mean clock arrival at the registers
   * - ``reg_*``
     - ``clk_reg``
     - input and output 50 ns
     - mean clock arrival at the registers
   * - every port in ``shift``
     - ``clk_scan``
     - input and output 16 ns (40% of the period)
     - mean clock arrival at the registers

Every input is driven by an sg13g2_buf_4 and every output drives 10 fF. Apart from the lanes, a budget
counts from the mean clock arrival at the block's registers, which the SDC sets by ``at_mean_arrival``
(a reference pin at the register nearest the mean arrival, once the tree is built). The block's insertion
delay then cancels, and the chip must balance it (see the integration notes). Sign-off holds every
register on a port path within 300 ps of that mean (500 ps with macros in the block). We place the link
registers on leaves near the mean so that they stay within 300 ps.

For the links at the slow corner, the path from the link register's clock pin to the port has
6.451 - 2.9 - 0.194 = 3.357 ns, less the register's offset from the mean arrival. A scan flop's
clock-to-output into a port buffer and about 50 um of wire take about 0.8 ns with derating, so we expect
about 2 ns of slack even at the full 500 ps offset. The minimum output delay of 0 asks for the data to
change no earlier than the mean arrival plus 50 ps, which the register's clock-to-output covers when the
register's offset stays small.

Lane capture
~~~~~~~~~~~~

The lane data are edge-aligned. At the pins every data and valid bit changes within 1.2 ns of either
lane clock edge, which leaves an eye of 12.903/2 - 2.4 = 4.05 ns per half-cycle. Each lane's capture
clock is therefore delayed by ``eoc_lane_delay``, a line of sg13g2_dlygate4sd3_1 cells from the lane's
clock mux to the 26 capture flops (13 on each edge, the falling set behind clock inverters). The rest of
the lane domain is clocked from the same mux without the delay.

Let c be the capture clock's arrival at a flop after its edge at the pin, and t the data's delay from the
pin to the flop's D input. A capture set samples the word launched on its own edge, and must be clear of
the word of the next half-cycle, which may change 6.451 - 1.2 = 5.251 ns after that edge. With d = c - t:

- setup: d must be at least 1.2 + 0.388 (uncertainty) + t\ :sub:`setup`, with the clock early and the
  data late by the derate
- hold: d must be at most 5.251 - 0.05 (uncertainty) - t\ :sub:`hold`, with the clock late and the data
  early by the derate

The flop (sg13g2_sdfrbpq_1) has t\ :sub:`setup` of 0.129 ns at the fast corner and 0.330 ns at the slow
one, and a negative hold time, -0.091 ns fast and -0.220 ns slow, at the slews of this path. So d must be
at least 1.717 ns at the fast corner and at most 5.421 ns at the slow corner. A delay cell takes about
0.25 ns at the fast corner and 0.61 ns (rising) or 0.64 ns (falling) at the slow corner, so the line's
delay grows by about 2.6 times from the fast corner to the slow one, derates included. That ratio has to
fit within 5.421/1.717 = 3.16, which leaves room for a margin of about 0.25 ns on each side and fixes the
line at seven or eight cells.

Setup binds at the fast corner and hold at the slow corner. The falling edge travels the line as a
falling transition, which is slower in this cell, and passes the inverter, so the falling set needs a
shorter tail than the rising set. The line is:

- the clock mux, then seven shared sg13g2_dlygate4sd3_1
- rising set: one more sg13g2_dlygate4sd3_1, then two sg13g2_buf_2 (7 and 6 flops)
- falling set: one sg13g2_dlygate4sd2_1 and one sg13g2_buf_1, then two sg13g2_inv_2 (7 and 6 flops)

We computed its margins with the kit's Liberty tables in OpenSTA, on a netlist of one lane's capture
path with the clock mux, a sg13g2_buf_2 input buffer on each data pin, sg13g2_buf_4 drivers, 2 fF between
delay cells, 4 fF on each capture clock branch, 7 fF from each data buffer to its two flops, 5% derates
and the lane uncertainties. These are estimates before layout. The table from extracted parasitics,
which is a hand-off view, replaces them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 12 12 16 18

   * - check
     - corner
     - set
     - c (ns)
     - t (ns)
     - d (ns)
     - bound on d (ns)
     - margin (ns)
   * - setup
     - fast
     - rising
     - 2.023
     - 0.056
     - 1.967
     - at least 1.717
     - 0.250
   * - setup
     - fast
     - falling
     - 1.993
     - 0.056
     - 1.937
     - at least 1.717
     - 0.220
   * - hold
     - slow
     - rising
     - 5.221
     - 0.114
     - 5.107
     - at most 5.421
     - 0.314
   * - hold
     - slow
     - falling
     - 5.293
     - 0.114
     - 5.179
     - at most 5.421
     - 0.243
   * - setup
     - slow
     - rising
     - 4.701
     - 0.129
     - 4.572
     - at least 1.918
     - 2.654
   * - setup
     - slow
     - falling
     - 4.753
     - 0.129
     - 4.624
     - at least 1.919
     - 2.705
   * - hold
     - fast
     - rising
     - 2.252
     - 0.049
     - 2.203
     - at most 5.292
     - 3.089
   * - hold
     - fast
     - falling
     - 2.223
     - 0.049
     - 2.174
     - at most 5.292
     - 3.119

One cell more or less moves the slow-corner hold margin by about 0.6 ns and the fast-corner setup margin
by about 0.24 ns. With eight shared cells and no split tail, the same model leaves the falling set with
0.001 ns of slow-corner hold, and with seven cells the fast-corner setup margins fall to 0.04 and
0.07 ns. The cell count and the tails are confirmed from the extracted margins, and the delay cells and
capture flops of every lane are placed by script at the same offsets, within 40 um of the lane's pins.
The clock spread among each lane's capture flops is then a few tens of picoseconds, far under the
specification's 0.4 ns.

Capture line after layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout changed the line in three ways. A clock tree in front of the line spread the capture
clocks of the lanes by up to 0.6 ns, so each line now has a clock mux of its own (``u_capture_mux``) and
no tree stands ahead of it. The line in the RTL is a run of ``CELLS`` sg13g2_dlygate4sd3_1, one
sg13g2_dlygate4sd2_1 trim cell, then two sg13g2_buf_2 for the rising set and two sg13g2_inv_2 for the
falling set. With eight cells and no buffer at the data pins, the extracted margins were the same in
every lane within 0.03 ns: fast setup +0.40 ns, slow hold -0.12 ns (rising set) and -0.40 ns (falling
set). Every port then got a buffer (sg13g2_buf_4) beside its pin, because the sign-off wants one at
each switching port, and that buffer delays each word by about as much as the hold margin lacked. On
the sign-off's parasitics of layout G2 the table reads slow hold +0.30 to +0.34 ns (rising) and +0.09
to +0.13 ns (falling) and fast setup +0.19 ns or more, so the line keeps eight cells.

The falling set keeps about 0.22 ns less hold than the rising set at the slow corner. Its edge
travels the line as a falling transition, which is slower in these cells, and passes an inverter. A
shorter tail for the falling set would move that set's window alone, but it would need an RTL change
and the margins are positive as they are.

Lane constraints
~~~~~~~~~~~~~~~~

Each input gets ``set_input_delay`` -max 1.2 and -min -1.2 on both edges of its lane clock, counted from
the clock pin. Left alone, the timer would check each word against the capture edge one period later,
which any delay passes. The same-edge paths therefore take ``set_multicycle_path 0 -setup``, from the
rising edge to the rising set and from the falling edge to the falling set, and no other path does.

Moving the setup check back by a period also moves the default hold check to the capture edge one
period before the launch. For the same-edge path that check is against a word a whole period away and is
always met. The hold check that matters is the word of the next half-cycle, launched on the opposite
edge. On that path the default hold check already falls on the capture edge at or before its launch,
which is exactly the relation we want. The matching hold adjustment is therefore to leave the hold
multiplier at its default. The usual companion, ``-hold -1`` on the same paths, would put the hold
check on the launch edge itself (a word against its own capture) and fails by about 3.4 ns in the model
above, and a setup multicycle of 0 on the opposite-edge paths would check a word against an edge half a
cycle before its launch and fail by about 6.2 ns. The opposite-edge paths keep their default setup check
(a word against the capture edge half a cycle later), which passes by more than 6 ns and needs no
exception.

SRAM read path
~~~~~~~~~~~~~~

The read path from A_CLK to the read register is the tightest core path. From the SRAM's slow-corner
Liberty (estimate):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - A_CLK to A_DOUT, 0.15 ns clock slew, 7 fF load (rising, the slower)
     - 5.328
   * - with the 5% late derate
     - 5.594
   * - read register setup (sg13g2_sdfrbpq_1, 0.08 ns data slew)
     - 0.318
   * - setup uncertainty
     - 0.194
   * - period
     - 6.451
   * - slack with equal clock arrivals
     - 0.345

The 7 fF are the register's D pin (2.6 fF) and about 25 um of wire. The margin leaves no room for a
load-enable mux (0.40 ns at the first placement), so the read register loads every cycle and the drain
samples it only in the second cycle after its read. The read register sits at its
macro's pins, on the macro's clock leaf, and the macro's clock may arrive at most about 0.34 ns after the
register's (after derating of the branches they do not share). An earlier macro clock only helps this
path.

The SRAM's inputs need long hold times. The same Liberty at 0.15 ns clock slew gives A_ADDR 0.89 ns and
A_DIN 1.04 ns at the slow corner, 0.38 and 0.37 ns at the fast corner, and A_WEN and A_MEN 0.42 and 0.21
ns (estimates). Their setup times are small or negative (A_ADDR -0.78 ns slow), so the bank port may
clock its macro up to about 0.5 ns ahead of its own registers, and hold buffers cover the rest.

Core paths
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - budget at the slow corner (plan's estimates)
   * - fill counter loop (C3)
     - 6-bit add and saturation, about 2 ns
   * - C3 slot output
     - 64 to 1 mux of the fill count and the add of the rank, about 3.5 ns
   * - C4 broadcast to the farthest bank
     - about 1.8 mm, one cycle with repeaters
   * - group register to C2
     - through a gap of row U, one cycle
   * - link output register to pin
     - 2.9 ns output delay, so the link registers sit at the bottom pins

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - from
     - to
     - scheme
   * - lane buffer write pointer (Gray)
     - core
     - synchronizer per bit
   * - lane buffer words
     - core
     - read only when the synchronized write pointer shows them
   * - core read pointer (Gray)
     - lane
     - synchronizer per bit
   * - lane drop and alignment counts (4-bit Gray)
     - core
     - synchronizer per bit, accumulated in the core
   * - timestamp (16-bit Gray)
     - core
     - three-stage synchronizer per bit, taken when two samples agree
   * - register request and acknowledge levels
     - core and back
     - two-stage synchronizers, four-phase handshake
   * - register address, write data, read data
     - core and back
     - held stable while the handshake level that qualifies them is seen
   * - resets
     - each domain
     - asynchronous assertion, release through ``eoc_reset_sync``
   * - core reset pin
     - register port handshake
     - two-stage synchronizer, used at ``clk_reg`` edges only

Each crossing gets ``set_max_delay -ignore_clock_latency`` of at most the faster clock's period, with
``set_false_path -hold``. There are no clock groups.

Clock tree
----------

The core clock enters at the notch's west corner, passes its clock mux, and runs up through a gap of row
L to a root in the router band, from which a balanced tree covers the die. The specification's limits
are an insertion delay of at most 3.0 ns and a skew of at most 0.8 ns at the slow corner, SRAM clock pins
included. We measure insertion as the latest arrival at a core register or SRAM clock pin from the
``clk_core`` pin, and skew as the latest minus the earliest arrival, both from the extracted layout at the
slow corner without derates.

About 23,000 sinks under the kit's fanout limit of 8 take three H-tree levels of four branches below
the root, then region, cluster and leaf buffers of fanout 8 (64 x 8 x 8 x 8 = 32,768 sinks). The budget
per level comes from the kit's slow Liberty at the loads stated:

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 14 14

   * - level
     - path
     - cells
     - Liberty estimate (ns)
     - budget (ns)
   * - 0
     - ``clk_core`` pin to the clock mux output (20 fF)
     - sg13g2_mux2_2
     - 0.36
     - 0.40
   * - 1
     - trunk from the notch corner to the root, about 0.9 mm on Metal5 with a double-width rule
     - 2 x sg13g2_buf_16
     - 0.42
     - 0.50
   * - 2
     - root and three H-tree levels over the die, segments of 1 mm at most
     - 4 x sg13g2_buf_16
     - 0.92
     - 1.05
   * - 3
     - region and cluster buffers, fanout 8
     - 2 x sg13g2_buf_8
     - 0.42
     - 0.50
   * - 4
     - leaf buffer to at most 8 sinks (about 35 fF)
     - sg13g2_buf_4 or _8
     - 0.24
     - 0.30
   * - gate
     - a core clock gate at the root of its subtree, in place of a region buffer
     - sg13g2_slgcp_1
     - +0.10
     - +0.15
   * - total
     -
     -
     - 2.46
     - 2.90

That leaves 0.10 ns to the limit. A core clock gate sits only at the root of its own subtree, never below
the leaf buffers, because a gate at the leaves adds about 0.15 ns at the deepest point. The trunk and the
H-tree run on Metal5 and Metal4 with a double-width, double-spacing rule, which keeps the wire delay of a
1 mm segment under 20 ps.

The skew budget of 0.8 ns is shared out as 0.25 ns between tree branches, 0.15 ns between gated and free
subtrees, 0.10 ns for the SRAM clock pins, 0.10 ns within the leaf level, and 0.20 ns in reserve. Each
SRAM and its read register share a leaf, so their offset stays well inside the 0.34 ns of the read path.

Clock gates
~~~~~~~~~~~

Core registers that hold in most cycles take their clock through a gate, ``eoc_clock_gate``
(sg13g2_slgcp_1, a latch on the enable and an AND, with ``scan_en`` as test enable forcing the clock
on). The gates stop about 7,400 of the core's 11,000 flops in most cycles, which is what brings the
workload power from 109 mW to the figure in the README. Each gate has 8 flops or more behind it in the
RTL. Its
enable is either the exact load condition, in which case the flops behind it load on every gated edge
and have no hold mux, or a superset that is a flop output or a shallow function of flop outputs, in
which case the exact condition stays in the D mux. The gate's clock pin sits ahead of its flops by the
subtree below it, so an enable has that much less time than a data path, which is why the enables come
from registers.

An empty stage holds its data fields instead of reloading them: a field whose valid bit is clear keeps
the value of the last hit that passed. Nothing downstream reads a field without its valid bit, so no
port or link word changes. This includes the drain's transfer fields at the framer's input.

Asynchronous resets act on the flops behind a gate as before. Gates whose flops have an asynchronous
reset also open while the reset is asserted, so that the flops see a clock edge during reset as the
ungated ones do. In ``shift`` every gate is open and the gated flops shift in their chains. In ``func``
``scan_en`` is low and each gate follows its enable.

Each core gate stands at the root of its own subtree, driven from the upper levels of the core tree in
place of a region or cluster buffer, with its cluster and leaf buffers below it. It is never driven by a
leaf buffer. The gated subtrees are balanced against the free ones, and the insertion and skew limits
count the sinks behind the gates.

A gate whose registers lie far apart would need a long tree of its own, and the balanced tree would
wait for it. Slot allocation's per-hit registers spread up to 2.8 mm behind one gate each, and their
trees of 1.2 to 1.7 ns took the core insertion to 3.3 ns. The tree stage therefore copies such a gate
before it builds the trees. The registers behind a core gate are halved across the longer side of
their spread until each group spans 250 um or less (width plus height) or would drop below four
registers, and each further group gets a copy of the gate amid it, with the same clock, enable and test
enable. The copies exist only in the layout. The RTL, the synthesized netlist and the held-closed tests
keep one gate for each enable, and the equivalence proof and the sign-off judge the routed netlist with
its copies. Each copy drives at least four registers.

The tree stage bounds the skew at 0.15 ns on estimated wires. Routed, the branches can come out up to
0.4 ns apart. The flow therefore delays, on the routed layout, the leaf of a register that misses setup
or meets it by less than 0.1 ns, by one or two buffers (about 0.12 ns each at the slow corner) towards
0.12 ns of slack, where the paths that the leaf's registers launch keep 0.05 ns, their hold 0.15 ns
and the leaf's clock 0.05 ns under the insertion limit. It puts a delay cell ahead of the scan input of
each such register whose previous register in the chain hangs on another leaf.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 34 12

   * - gate (under ``solapur_eoc``)
     - gates
     - flops each
     - enable
     - kind
   * - ``u_slot_alloc.g_bucket[b].u_gate``
     - 64
     - 16
     - fill and overflow of bucket b: registered flag ``bucket_flag[b]`` (next head, the bucket after
       it, or closing bucket) or a nonzero C3 increment of b
     - superset
   * - ``u_slot_alloc.g_skid[h].u_gate``
     - 4
     - 48
     - skid hit h: group h valid and ready while C2, C3 and C4 all hold hits
     - superset
   * - ``u_slot_alloc.g_c2[h].u_gate``
     - 4
     - 48
     - C2 hit h: valid bit of the beat that C2 would take (skid or group)
     - superset
   * - ``u_slot_alloc.g_c3[h].u_gate``
     - 4
     - 60
     - C3 hit, bucket, bucket modulo 12 and rank of hit h: ``c2_valid[h]``
     - superset
   * - ``u_slot_alloc.g_onehot[h].u_gate``
     - 4
     - 64
     - C3 bucket one-hot of hit h: ``c2_valid[h]`` or ``c3_valid[h]`` (it clears when C3 empties)
     - superset
   * - ``u_slot_alloc.u_gate_increment``
     - 1
     - 192
     - C3 increments: any C2 or C3 valid
     - superset
   * - ``u_slot_alloc.g_c4[h].u_gate``
     - 4
     - 60
     - C4 bank, word and hit of hit h: ``c3_valid[h]``
     - superset
   * - ``u_slot_alloc.g_write[h].u_gate``
     - 4
     - 60
     - broadcast bank, word and hit of hit h: ``c4_valid[h]``
     - superset
   * - ``u_slot_alloc.u_gate_barrier_time``, ``u_gate_closed_time``, ``u_gate_release_time``,
       ``u_gate_safe_time``
     - 4
     - 16
     - barrier not active; time step, restart or hold; bucket release or hold; barrier active or hold
     - superset
   * - ``g_group[g].u_select.u_gate_group_hit``
     - 4
     - 48
     - a valid head that was not taken in the cycle before
     - superset
   * - ``g_bank[b].u_port.u_gate_queue``
     - 12
     - 224
     - queue entries of bank b: a broadcast write to bank b
     - superset
   * - ``g_lane[l].u_lane.u_fifo.u_gate_head``
     - 16
     - 48
     - head refill of lane l's buffer, or reset
     - exact
   * - ``g_lane[l].u_lane.u_fifo.u_gate_pointer``
     - 16
     - 17
     - read index, address and Gray code of lane l: head refill, read clear, or reset
     - exact
   * - ``u_regs.u_gate_lane_enable``, ``u_regs.u_gate_scratch``
     - 2
     - 16
     - write strobe of ``LANE_ENABLE`` or ``SCRATCH``, or reset
     - exact
   * - ``u_drain.g_read_word[b].u_gate``
     - 12
     - 8
     - read word of bank b: registered flag that the next slot lies in bank b or b-1, or a closure
       offered to an idle drain
     - superset
   * - ``u_drain.g_header_issue[k].u_gate``
     - 2
     - 32
     - header 0: a closure offered to an idle drain; header 1: a closure offered while one read is left,
       or a second closure offered to an idle drain
     - superset
   * - ``u_drain.g_stage[s].u_gate_bank``, ``g_header[k].u_gate``; ``g_drain_hit[h].u_gate``,
       ``g_drain_header[k].u_gate``; ``g_xfer_hit[h].u_gate``, ``g_xfer_header[k].u_gate``
     - 14
     - 8 to 48
     - D1 to D3 fields: the feeding stage's valid or header bit
     - exact
   * - ``u_framer.g_hit_entry[e].u_gate``
     - 10
     - 48
     - hit store entry e: a transfer hit written to e (one-hot write pointer)
     - exact
   * - ``u_framer.g_header_entry[e].u_gate``
     - 11
     - 32
     - header time and count word of entry e: a header written to e (one-hot write pointer)
     - exact
   * - ``u_framer.g_header_crc[e].u_gate``
     - 11
     - 16
     - header CRC of entry e: a header written to e, or e not yet complete
     - superset
   * - ``u_framer.u_gate_receive_crc``
     - 1
     - 16
     - running CRC: a header or hit 0 in the transfer
     - superset

Never gated: the SRAM read registers, which take the macro's data two edges after the request; the
framer's link registers, which drive the idle pattern in every cycle without a word; the register
block's counters; synchronizers, time copies, valid bits and the other control registers that load in
most cycles.

The lane, bunch and register clocks have small trees of their own. Each lane tree starts at its pin on
the top edge and serves only its slice, and the capture clusters are clocked through the delay line
alone.

Power grid
----------

The grid has Metal1 rails in every row (0.44 um, the kit's row pitch of 3.78 um, so a rail of each net
every 7.56 um), TopMetal1 vertical straps 2.2 um wide with a strap of each net every 50.4 um, and Metal5
horizontal straps over every SRAM (2.0 um, three of each net across the macro's height) that reach its
VDD!, VDDARRAY! and VSS! pins on Metal4. Every crossing of a Metal1 rail with a TopMetal1 strap of its net
gets a via stack. Signals use Metal1 to Metal5, and TopMetal2 stays with the chip.

The chip feeds the block from its own TopMetal2 rails where they cross our TopMetal1 straps. The
specification assumes horizontal TopMetal2 rails of the chip, VDD and VSS alternating 100 um apart, so
that each net is fed every 200 um along each of its TopMetal1 straps, over the whole L shape. The static
drop analysis uses exactly these crossings as its feed points (sign-off's ``power.sources``), not the
whole straps.

The current comes from a power estimate of about 150 mW at 1.2 V (estimate, from the kit's Liberty
clock-pin energies of the plan's 23,000 flops, of which about 12,000 run at the lane rate, plus the
tree, logic and SRAM accesses), which is 125 mA a rail, or 26 mA/mm\ :sup:`2` over the L shape. For the
drop we take twice that density in the busiest band, J = 53 mA/mm\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - segment
     - derivation
     - drop (mV)
   * - Metal1 rail between straps 50.4 um apart
     - J x 7.56 um x (0.135/0.44 ohm/um) x 50.4\ :sup:`2`/8
     - 0.04
   * - via stack Metal1 to TopMetal1, single cuts
     - 30 uA through about 8.4 ohm
     - 0.25
   * - TopMetal1 strap between feeds 200 um apart
     - J x 50.4 um x (0.021/2.2 ohm/um) x 200\ :sup:`2`/8
     - 0.13
   * - TopVia2 array at a feed point (four cuts or more)
     - 0.8 mA through 0.055 ohm
     - 0.04
   * - Metal5 straps to an SRAM's pins
     - about 0.3 mA a strap over 40 um of 2 um Metal5
     - 0.6
   * - worst path in the block
     -
     - under 1.2

The block's own drop is then about 0.1% of the rail. The specification's limit is 3% per rail, and the
drops of the levels add, so we give the block 1% (12 mV), counted from the TopMetal2 feed points, and
leave 2% to the chip's TopMetal2 grid and pads. A feed pitch of 400 um would keep the block at about
0.15%, and a block fed only at its top and bottom edges would read about 6 mV.

The sign-off's static analysis feeds each net over its whole TopMetal1 straps, not at the assumed
TopMetal2 crossings, at the power of its workload run (108.3 mW at the typical corner). On layout G2 it
read 0.114% (1.37 mV) on VDD and 0.108% on VSS, worst in the router band at the notch corner under
bank 5. The crossings every 200 um were not modelled.

Scan
----

Scan covers every flop in 16 chains, from ``scan_in[i]`` to ``scan_out[i]`` on the left edge. The flops
are swapped for scan flops after the floorplan and stitched by location after a first global placement,
and the chains are balanced to within 1% of their mean length, 1,985 or 1,986 flops each (the input
stage included) in the routed layout. A load of the chains takes about 1,986 x 40 ns = 79 us.

- A lockup latch (sg13g2_dllrq_1, RESET_B tied high) sits wherever a chain passes from one clock tree to
  another (core, bunch, register, each lane's tree, and each lane's capture sets, which hang on a
  clock mux of their own).
- Chain i starts with an input stage: a scan flop (sg13g2_sdfrbpq_1, functional input and reset tied
  high) on lane i's rising capture clock, on the branch with six flops, placed beside the capture sets.
  ``scan_in[i]`` on the left edge is up to 4.6 mm from lane i, and the falling capture set would take
  its bit half a period after the tester's edge, which leaves the long path 20 ns less the port budget.
  The input stage takes it on the rising edge, so the pin's path gets a whole period, and the half-period
  step to the falling set stays inside the lane.
- Inside a lane the chain runs from the input stage to the falling capture set, to the rising set and
  then, through a lockup latch, to the rest of the lane. In the shift mode the capture sets are clocked a delay-line delay late and the falling set
  half a period after the rising one. Each step of that order is therefore taken up half a period
  after its launch, so every flop holds a bit of its own. The opposite order (rising set first) would
  pass a bit through two flops in one period.
- A synchronizer's stages follow each other in the chain, so that a first stage feeds only its own next
  stage.
- No chain ends on a synchronizer's first stage.
- ``scan_en`` gets a buffer tree of its own.
- The scan clock reaches each tree through that tree's clock mux. Before the shift-mode hold repair,
  delay cells on each mux's scan input bring the mean arrival of every tree to within 0.3 ns of the
  latest one, which is a lane's capture set behind its delay line (about 11.5 ns at the slow corner).
  Port budgets in shift count from the mean arrival, and the sign-off holds every port register to
  within 1.2 ns of it. The functional clocks do not pass these cells.

In ``test_mode`` every internal reset comes straight from its pin through the mux in
``eoc_reset_sync``, the lane-enable term is masked out of the lane resets, and the lockup latches have no
reset, so that scan data in the reset synchronizers and enable bits never reset anything during shift.
A reset pin low during shift would clear the chains, so the tester holds all three high while it shifts
and changes them only with ``scan_en`` low and the scan clock stopped. The shift constraints hold the pins
at 1 by case analysis for that reason.
The project's scan shift simulation flushes patterns with zeros in those flops through every chain.

Spare cells
-----------

Release 1.3's layout holds spare cells, so that a later logic or timing fix can be made in the metal
and via layers alone. They were put into the filler space of the release 1.2 layout without moving a
cell or a clock wire, so the design's paths, trees and chains are those of release 1.2. Release 1.4 is
laid out anew by the flow and holds none yet: the spare cell stage below starts from release 1.2's
routed layout.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - kind
     - cells
     - place
   * - grid group
     - 2 sg13g2_inv_2, 2 sg13g2_nand2_2, 2 sg13g2_nor2_2, sg13g2_a21oi_2, sg13g2_o21ai_1, sg13g2_mux2_2,
       sg13g2_xor2_1, sg13g2_buf_4 and sg13g2_dlygate4sd3_1, with three sg13g2_tielo
     - one group for each tile of about 200 x 200 um that is at least half standard-cell rows (126
       groups), in the filler space nearest the tile's centre
   * - timing single
     - sg13g2_buf_8, sg13g2_inv_4, sg13g2_nand2_2, sg13g2_nor2_2 or sg13g2_dlygate4sd3_1, each with
       its own sg13g2_tielo
     - within 15 um of a driver on a path that release 1.2's sign-off left under +0.15 ns of setup at the
       slow corner or +0.05 ns of hold at the fast corner (216 placed)

A spare swapped in for a logic cell pays only close to it, because a spare 100 um away adds about 19 fF of
wire to every net that it joins; the grid groups therefore serve logic fixes and the singles timing
fixes. Of the 362 drivers chosen for a single, 146 had no filler space within 15 um and are listed by the
spare stage (``singles_missed.tsv``).

- Names begin with ``spare_`` (``spare_group_NNN_...`` and ``spare_single_NNN_...``), and the cells and
  their tie nets are dont_touch.
- Every input is tied low by a tie cell beside it, at most eight inputs to a tie cell (Liberty's fanout
  limit), and every output is open.
- Spares stay clear of the SRAMs and their halo, the notch, the CRC stage's region and each lane's
  capture cluster (capture flops, delay line and capture clock mux, with 5 um of margin).
- Each spare stands where every one of its signal pins has a free Metal2 track over it, so that the
  router can reach the pin with all other wires held.
- There are no spare flops. A flop needs a clock, and a flop with a tied clock is an unclocked register
  for the constraints, while a clock from a leaf would add a sink to the tree, which a metal-only change
  cannot do. A fix that needs a new register is therefore not a metal-only change.

The floorplan and scan check counts the spares apart from the design's cells and chains, and fails on a
spare flop, a half-connected spare or a tie net that reaches a design pin or ties more than eight inputs.

Resets
------

Every reset is asserted asynchronously and released through an ``eoc_reset_sync`` (two stages) in each
clock domain that it reaches. The register port's handshake is the exception, as it takes the core
reset through a synchronizer of the pin at ``clk_reg`` edges. No port accepts a transfer while the
logic behind it is in reset. Lane words are ignored, the register port does not acknowledge, and the
links stay idle.

In the functional mode the two lane resets of each slice (receiver and buffer, and the lane counters)
are requested by core flops rather than by the pin: the enable sequence's run flop and the core's own
synchronized reset. The core reset clears both flops at once without a clock, so the assertion stays
asynchronous, and the release is a core-clocked path inside one lane slice. The pin itself would have
to reach the far lane, 4.6 mm from the left edge, within one core period (1.06 ns short at the first
placement). In ``test_mode`` both requests take the pin.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect when asserted alone
   * - ``rst_core_n``
     - Clears the core, every lane (both sides of each buffer, its counts and its receiver), the
       configuration and all counters. Every lane stays in reset afterwards until its enable bit is
       set. ``reg_ack`` falls at once, and the rest of the register side drops its internal request
       at the third or fourth ``clk_reg`` edge after the pin falls (see Register port across
       one-sided resets). The timestamp generator runs on. After the reset now is 0 and the window
       holds that time alone. The first time the core accepts is one time restart, counted in
       ``RESTART``, also when it is the end of a bunch reset. It closes the one open bucket, whose frame
       for time 0 carries any hits of time 0 stored meanwhile, and the window reopens at the current now
       once that frame has been read out.
   * - ``rst_bunch_n``
     - Clears the timestamp generator, which restarts at 0, so ``ts_gray`` is 0 during the reset. The
       core holds now while its copy of the reset is asserted and takes the end of the reset as a time
       restart. Nothing else is cleared.
   * - ``rst_reg_n``
     - Clears the register side of the register port only. The configuration and counters are kept. An
       access in progress may or may not be performed, and the port takes the next request once the
       core side has seen the request low.

Minimum lengths
~~~~~~~~~~~~~~~

The interface note gives 400 ns for ``rst_core_n`` and ``rst_reg_n`` and 100 ns for ``rst_bunch_n``.
The following shows that they suffice. Every flop on a reset clears at the assertion, within the reset
tree's delay and the flop's minimum reset pulse (0.18 to 0.85 ns at the slow corner, depending on the
slew). Slot allocation's time stage has no reset: it copies the time synchronizer's cleared values at
the first core edge of the reset, and the core reset synchronizer releases the core only two edges after
the pin, so the stage holds them before the core leaves reset. What a reset must also clear is any state
that another domain holds about it, through a synchronizer that this reset does not clear.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - reset
     - state that must settle, and how long it takes
     - needed
     - given
   * - ``rst_core_n``
     - The register side drops its request at the third ``clk_reg`` edge after the pin falls, or the
       fourth if the synchronizer's first stage resolves late, so within four ``clk_reg`` periods. The
       core side must see that low before it can take a request, and it first samples the request more
       than two core periods after the pin rises (its own release and one more edge). The register
       side's acknowledge synchronizer, which only ``rst_reg_n`` clears, must show the core's cleared
       acknowledge before a new request starts, which takes two ``clk_reg`` edges after the assertion.
       The register side raises the request again no earlier than three ``clk_reg`` edges after the pin
       rises. The lane counters release two lane edges after the core's own release, and the rest of
       each lane only once its enable is set.
     - 387 ns
     - 400 ns
   * - ``rst_bunch_n``
     - The core's copy asserts at once and reaches the hold two core edges later. The cleared Gray code
       needs three synchronizer stages and one agreeing sample (four core edges), so the hold is in
       place first for any pulse length. The timestamp releases two bunch edges after the pin.
     - 13 ns
     - 100 ns
   * - ``rst_reg_n``
     - The core side must see the request low and lower its acknowledge (two synchronizer edges and one
       more core edge, 19 ns) before the register side samples the acknowledge again, which it does
       only after its own release two ``clk_reg`` edges after the pin.
     - 19 ns
     - 400 ns

Each domain's clock must run for its reset to be released, and the given lengths assume that every
clock runs during the reset. They are the lengths at which the testbench applies each reset, alone and
together (``+test=resets``, ``+test=reset_sweep``).

Register port across one-sided resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake of two levels, the request (register side) and the acknowledge (core
side), each synchronized into the other domain. The rules:

- The register side starts a new request only after it has seen the acknowledge low. Its view of the
  acknowledge counts as not yet low until the synchronizer has refilled after ``rst_reg_n``, so a
  register side that has been reset waits for a real low of the acknowledge. The core side acknowledges
  a request level that it sees high and lowers the acknowledge when it sees the level low. Its request
  synchronizer clears to low, and the core reset is long enough (Minimum lengths) that the register
  side has dropped its request before the core side samples it again.
- ``reg_ack`` is cleared at once by a copy of the core reset (``eoc_reset_sync`` on ``clk_reg``) and
  stays low until that copy releases. It is the only register-side flop that this copy clears, because
  it feeds nothing but its pin.
- The rest of the register side takes ``rst_core_n`` through a two-stage synchronizer and acts on it
  only at ``clk_reg`` edges, so the request, ``done`` and ``reg_rdata`` never see the reset between
  edges. While the synchronizer shows the reset, the request is held low and no access starts or
  completes.
- If the synchronizer first shows the reset after edge n, the pin was high at edge n-2 and low at
  edge n-1, so ``reg_ack`` reached the pin before the reset only if ``done`` was set at edge n-2 or
  earlier. At edge n+1 the register side keeps ``done`` in that case, and the access is not performed
  again. ``reg_ack`` then rises again after the release while ``reg_req`` is still high. Otherwise
  ``done`` is cleared and the request starts again after the release, so a request that was pending
  when the core reset came, or raised during it, is performed once after the reset and ``reg_rdata`` is
  loaded afresh.
- A pin that falls at the very edge at which ``done`` is set may give either outcome. ``reg_ack`` then
  rises at most for the time that its clear takes to arrive after that edge.
- The address, write data and read data are held registers that no reset clears, so a reset of either
  side never changes a value that the other side is about to read.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

A lane is held in reset while its bit in ``LANE_ENABLE`` is 0. When the bit falls, the core stops seeing
the lane's head first, because ``head_valid`` is low from the next core cycle on, synchronously. Only two
core cycles later is the lane-domain reset asserted, through the lane's own reset synchronizer, and the
core-side read pointer is cleared synchronously while the lane side is held. The enable never clears a
core flop asynchronously, so the group selector, which samples the head in every cycle, never sees a head
change outside a clock edge.

When the bit rises, the lane side is released first, and the head can appear only after the cleared
write pointer has crossed its synchronizer. The receiver then waits for a whole lane cycle of valid low
before it aligns.

Special cases of the bucket store
---------------------------------

Drain overrun
~~~~~~~~~~~~~

If a bucket must close again at a step while the drain has not taken its previous closure, that
closure's hits are discarded and counted in ``OVERRUN``, and its frame goes out with a hit count of 0
(the overflow count is kept). The newer closure goes out with a hit count and an overflow count of 0,
because the bucket was busy for the whole window. A closure that the drain takes in the same cycle is not
discarded, and a closure that the drain has started always completes, with the new closure waiting
behind it.

The discarded closure's writes may still be in the bank queues and land after the discard. The bucket
therefore stays busy until both closures have been taken and released, so those words are never read
and are overwritten only by a later closure's hits. A bucket that the drain releases in the same cycle
in which it closes again also stays busy.

Time restart and the restart hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of now other than a step of one, and the end of a bunch reset, is a time restart. The first
time taken after a core reset is one too. At a restart:

- hits in the group selects' C1 registers and in slot allocation (skid registers, C2 and C3) are
  dropped and counted as late
- every time of the window closes, in time order from the oldest. A bucket still waiting to send an
  earlier closure keeps it and also sends an empty frame for its current time, so the frame times
  between two restarts are consecutive. A restart never discards a closure.
- the hold starts: every bucket reads busy to the group selectors, nothing is allocated and steps close
  nothing, while now keeps following the timestamp. A hit that reaches C3 during the hold is late.
- the hold ends in the cycle after the drain has taken and released every closure, and the window
  reopens at the current now with every bucket empty. It holds only that time at first and grows by one
  time with each step up to 64, so the first frame after the hold is for the reopen time, 64 steps later.
- hits older than the reopen time are late, and times that passed during the hold get no frame

The hold is what keeps a restart from discarding stored hits. Without it, at 155 Mhit/s with now at 1000
and a restart to 0, the 64 closures take the drain about 64 x 3.66 = 234 cycles, about 60 bunch periods,
while now steps on from 0. Each step would close bucket 1, 2 and so on again before the drain reached its
first closure, and the overrun rule would discard about 150 valid hits. During the hold the in-window
heads wait in their lane buffers, and at the reopening all but those of the reopen time are late. Hits
that arrive meanwhile can also be lost at a full buffer and counted in ``LANE_DROP``. The Bucket store
model check found this case as a counterexample when the hold was left out.

Targets and how they are measured
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - target
     - specification's limit
     - measured by
   * - lane capture margins, each lane, both edges, both corners
     - positive
     - the project's lane margin script on the extracted layout (hand-off table)
   * - clock spread among each lane's capture flops
     - 0.4 ns
     - the project's lane clock script
   * - core insertion delay and skew, slow corner
     - 3.0 ns and 0.8 ns
     - the project's clock script after clock tree synthesis and on the final layout
   * - starting utilization over the L shape
     - 62%
     - the project's floorplan check in CI
   * - static drop per rail from the TopMetal2 feed points
     - 3% (block share 1%)
     - sign-off's ir check, with the feed points as sources
   * - throughput with the drain backlogged
     - 155 Mhit/s
     - ``+test=workload`` (``FIGURE throughput_mhits``)
   * - drain read to link pins
     - 7 core cycles
     - assertion in ``eoc_framer``, every bench run

RTL freeze
----------

The RTL is frozen at the layout that the first whole sign-off judged. The outline it fixes is a die of
4624.32 x 1557.36 um, a core of 4604.16 x 1534.68 um (10.08 um and 11.34 um margins) and the notch of
2584.80 x 468.72 um in the lower right corner, east of x = 2039.52 um and below y = 468.72 um. An RTL
change after the freeze names its reason (a report, a review finding or a failing test) in its commit.
The first one due is the delay line's length (capture line after layout).

