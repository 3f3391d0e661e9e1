Solapur-EOC interface
=====================

Solapur-EOC takes hits from sixteen column-group lanes, sorts them by coarse time into 64 buckets and
sends every bucket as one frame on four 16-bit links. This note gives what is seen at the ports and
through the register port, fully enough to verify the block from outside. Internal structure is in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 52

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 155 MHz
   * - ``clk_lane0`` .. ``clk_lane15``
     - in
     -
     - forwarded lane clocks, 77.5 MHz, any phase
   * - ``lane<i>_data[11:0]``, ``lane<i>_valid``
     - in
     - ``clk_lane<i>``
     - lane words, double data rate, edge-aligned
   * - ``clk_bunch``
     - in
     -
     - bunch clock, 40 MHz
   * - ``ts_gray[15:0]``
     - out
     - ``clk_bunch``
     - timestamp, Gray code, to the matrix
   * - ``link<k>_data[15:0]``, ``link<k>_frame``
     - out
     - ``clk_core``
     - serializer links 0 to 3 and their frame strobes
   * - ``clk_reg``
     - in
     -
     - register port clock, 10 MHz
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - ``clk_reg``
     - register request
   * - ``reg_ack``, ``reg_rdata[15:0]``
     - out
     - ``clk_reg``
     - register acknowledge and read data
   * - ``rst_core_n``, ``rst_bunch_n``, ``rst_reg_n``
     - in
     - async
     - resets, active low
   * - ``clk_scan``
     - in
     -
     - scan clock, 25 MHz, shift mode only
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_scan``
     - scan chains

Every input is held to be driven by an sg13g2_buf_4, and every output drives 10 fF. Port timing is in
the constraints of each mode and derived in the specification.

Hits
----

A hit is 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:32
     - pixel address: column in 15:8, row in 7:0; column bits 15:12 equal the lane number
   * - 31:16
     - coarse arrival time, in bunch periods
   * - 15:10
     - fine time
   * - 9:0
     - time over threshold

Lanes
-----

A lane carries a hit as four 12-bit words: bits 47:36 on a rising edge of ``clk_lane<i>``, then 35:24 on
the falling edge, 23:12 on the next rising edge and 11:0 on the next falling edge. ``lane<i>_valid`` is
high for all four words. A new hit may follow at once, so a lane carries at most one hit per two lane
cycles. Data and valid change within 1.2 ns of either clock edge at the pins.

After ``rst_core_n`` ends, or after the lane's enable bit is set, the receiver ignores every word until
``lane<i>_valid`` has been low for a whole lane cycle (both words of one cycle). It then takes the first
rising-edge word with valid high as the start of a hit. The column group must leave such a gap after
enabling a lane.

A hit is rejected as an alignment error, and not stored, when its column bits 15:12 differ from the lane
number (checked on its first word, so the error is found in the hit's first lane cycle), when valid falls
before its fourth word, or when a falling-edge word with valid high comes without a rising-edge start.
The receiver then waits for a whole lane cycle of valid low again, not counting the cycle in which the
error was found. Each error adds one to the lane's ``LANE_ALIGN`` counter.

Each lane has an elastic buffer of 24 hits plus a head register, 25 hits in all. A hit that arrives
while it is full is lost and counted in ``LANE_DROP``. A disabled lane (enable bit 0) stores nothing and
counts nothing, and its counters keep their values. When a lane is disabled,
a hit that it is receiving is discarded, and hits still in its buffer are discarded without being
counted. Hits that have left the buffer are processed normally.

Bucket store
------------

The core keeps the current time ``now``, taken from the timestamp generator. The age of a hit is
``now`` minus its coarse time, modulo 2\ :sup:`16`, in the core cycle in which it is sorted, which is
the cycle in which the core takes it from its lane buffer.

The ``now`` that sorts hits takes a new time at a core edge 6 to 8 core cycles after ``ts_gray``
changes, and ``NOW`` shows each time two core cycles before it. A hit that nothing holds is sorted in the
core cycle that begins at an edge 7 to 9 core cycles after its last word reaches the pins, and up to
three cycles later when other lanes of its group offer hits in the same cycles. A hit that is ahead of
the window when it is sorted is counted in ``EARLY``, also when ``now`` reaches its time before it would
be stored.

.. list-table::
   :header-rows: 1

   * - age
     - outcome
   * - 0 to 63
     - in the window: stored in bucket (coarse time mod 64)
   * - 64 to 32767
     - late: dropped, counted in ``LATE``
   * - 32768 to 65535
     - early: dropped, counted in ``EARLY``

A bucket holds at most 48 hits. A hit beyond that is dropped and counted in ``OVERFLOW`` and in the
bucket's own overflow count, which goes out in its frame header (10 bits, saturating at 1023).

When ``now`` steps from T to T+1, the bucket of time T-63 closes and its frame is queued. The bucket is
busy until its hits have been read out. A hit whose age is in the window but whose bucket is busy waits
in its lane buffer, and so does every hit behind it on that lane. A hit in the window whose time leaves
the window after it has been sorted and before it is stored is dropped and counted as late. A hit is
stored three core cycles after it is sorted, against a now that is one cycle ahead of the copy that
sorted it, so a hit of the oldest time that is sorted in the last four core cycles before that copy
steps past its time is late.

If a bucket must close again before its previous closure has started to be sent, that earlier closure's
hits are discarded and counted in ``OVERRUN``, and its frame is sent with a hit count of 0 (the overflow
count is kept). A frame that has started is always completed.

Any change of ``now`` other than a step of one, and the end of a bunch reset, is a time restart, counted
in ``RESTART``. Two bunch resets less than four core cycles (26 ns) apart may count as one restart. At a
restart, hits that have been sorted but not yet stored are dropped and counted as late, and every time of
the window closes in ring order (oldest time first). A bucket that still waits to send an earlier closure
keeps it and also sends an empty frame for its current time, so frame times between two restarts are
consecutive.

No hit is stored until every closed bucket has been read out. Meanwhile heads in the window wait in their
lane buffers, and every other hit that is sorted is dropped and counted as late, early ones too. A restart
during this wait closes nothing more, but it is counted. The window then opens at the current ``now`` with
every bucket empty and grows by one time a step: until it has grown to 64 times, hits older than the
reopen time are late. Times that pass during the wait get no frame, and the first frame after it is for
the reopen time.

After ``rst_core_n`` the core's time is 0 until it takes the first time from the timestamp generator,
and the window holds time 0 meanwhile. That is one restart, also when it is the end of a bunch reset: it
sends the frame for time 0, with any hits of time 0 stored meanwhile, and opens the window at the current
``now`` once that frame has been read out.

Frames
------

Every closed bucket is sent as one frame, also when it is empty. Frames leave in closure order. A
bucket's frame starts at most 38 core cycles after the later of two moments, the change of ``ts_gray``
that shows the time that closes it and the end of the frame before it, provided every earlier frame with
hits has ended before that change.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - bucket time (the coarse time of its hits)
   * - 1
     - hit count in bits 15:10 (0 to 48), overflow count in bits 9:0
   * - 2 + 3n
     - hit n, bits 47:32 (address)
   * - 3 + 3n
     - hit n, bits 31:16 (coarse time)
   * - 4 + 3n
     - hit n, bits 15:0 (fine time and time over threshold)
   * - 2 + 3N
     - CRC-16 over words 0 to 1 + 3N

The CRC has the polynomial 0x1021 and the initial value 0xFFFF. Words enter it most significant bit
first, with no reflection and no final inversion (the CCITT-FALSE form).

Hits within a frame are in the order in which they were stored. Hits of one lane keep their lane order.
The order of hits of different lanes within a frame is free.

Words occupy the link positions in the order (cycle c, link 0), (c, link 1), (c, link 2), (c, link 3),
(c+1, link 0) and so on. A frame occupies consecutive positions with no gap, and its word 0 may fall on
any link. ``link<k>_frame`` is high in the cycle in which link k carries word 0 of a frame. Two frames
can start in one cycle, the first of them empty, so two strobes can be high at once. A position
that carries no frame word holds 0 with the strobe low; such idle positions come only between frames.
The links are never stalled. A hit reaches the link pins at most seven core cycles after it is read from
its bank.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. Inputs are sampled on rising edges of
``clk_reg`` and outputs change on them.

1. The user sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They must stay stable
   until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The user lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised in the cycle after ``reg_ack`` is seen
   low.

``reg_ack`` rises at the fourth ``clk_reg`` edge after the edge that first samples ``reg_req`` high (at
the seventh at most for a request first sampled in the first edges after a reset ends), and falls at the
edge after the one that first samples ``reg_req`` low. While ``rst_core_n`` or its synchronized copy is
asserted, no access is performed and ``reg_ack`` is low. A request that is pending at that time, or
raised during it, is performed once after the reset ends, and ``reg_ack`` rises at the sixth ``clk_reg``
edge after ``rst_core_n`` rises. If ``reg_ack`` had risen before ``rst_core_n`` was asserted, the access
was performed before the reset (which then undoes a write), and ``reg_ack`` rises again at the third edge
after the reset while ``reg_req`` is still high, without a second access. Edges after a reset count from
the first ``clk_reg`` edge after its pin rises, and a pin that rises too close to that edge can move them
one edge later.

After ``rst_reg_n`` the port waits until the core has finished any access that was in progress before it
takes the next request. An access interrupted by ``rst_reg_n`` may or may not have been performed. A
``reg_req`` that is still high when ``rst_reg_n`` ends is taken as a new request, acknowledged at the
eighth ``clk_reg`` edge after ``rst_reg_n`` rises, so an access interrupted by that reset can be performed
twice.

Registers
---------

All registers are 16 bits. Reads of unlisted addresses return 0, and writes to them, to ``ID`` and to
``NOW`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - r
     - 0xE0C5
     - block identifier
   * - 0x01
     - ``LANE_ENABLE``
     - rw
     - 0x0000
     - bit i enables lane i
   * - 0x02
     - ``NOW``
     - r
     - 0
     - the core's current time
   * - 0x03
     - ``SCRATCH``
     - rw
     - 0x0000
     - no function
   * - 0x10 + i
     - ``LANE_DROP[i]``
     - r, clear
     - 0
     - hits lost at lane i's full buffer
   * - 0x20 + i
     - ``LANE_ALIGN[i]``
     - r, clear
     - 0
     - alignment errors of lane i
   * - 0x30
     - ``LATE``
     - r, clear
     - 0
     - late hits dropped
   * - 0x31
     - ``EARLY``
     - r, clear
     - 0
     - early hits dropped
   * - 0x32
     - ``OVERFLOW``
     - r, clear
     - 0
     - hits dropped at a full bucket
   * - 0x33
     - ``OVERRUN``
     - r, clear
     - 0
     - hits discarded by a drain overrun
   * - 0x34
     - ``RESTART``
     - r, clear
     - 0
     - time restarts, including the first time taken after ``rst_core_n``
   * - 0x35
     - ``HITS``
     - r, clear
     - 0
     - hits stored, modulo 2\ :sup:`16`
   * - 0x36
     - ``FRAMES``
     - r, clear
     - 0
     - frames started on the links, modulo 2\ :sup:`16`

Counters from 0x10 to 0x34 saturate at 0xFFFF. A write of any value to a counter clears it. Events that
reach the counter in the core cycle in which the write takes effect are counted after the clear, so no
event is lost or counted twice. A read returns the value of one core cycle. Lane counters reach the core
about four core cycles after their events. ``LATE``, ``EARLY``, ``OVERFLOW`` and ``HITS`` count a hit
four core cycles after the cycle in which slot allocation decides its outcome, ``OVERRUN`` counts a
discarded bucket three cycles after its discard, ``RESTART`` counts a restart four cycles after the
time synchronizer detects it, and ``FRAMES`` counts a frame one cycle after its strobe rises at the
pins. A read can therefore miss the events of the last four core cycles (26 ns).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - several hits for one bucket in one core cycle (up to four)
     - all are stored, in consecutive slots, until the bucket is full; their order in the frame is free
   * - a hit whose time leaves the window (its bucket closes) in the cycle in which it would be stored
     - dropped and counted as late
   * - a hit whose time enters the window after it has been sorted
     - dropped and counted as early
   * - two frames that start in one core cycle
     - two strobes are high, and ``FRAMES`` counts both
   * - a bank write and a bank read in one cycle
     - not visible outside: the read goes first and the write lands later, before the drain can read it
   * - a register write to a counter that events reach in the same cycle
     - the counter holds those events after the clear
   * - a read of a counter that events reach in the same cycle
     - returns the value before those events
   * - a lane disabled while it receives a hit
     - the hit is discarded and not counted
   * - a write to ``LANE_ENABLE`` that enables a lane in mid-burst
     - words are ignored until valid has been low for a whole lane cycle
   * - a request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` or ``rst_core_n`` ends
     - performed once, after any access in progress has finished
   * - a request pending while ``rst_core_n`` is asserted
     - performed once after the reset ends

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 4 ``clk_reg`` periods (400 ns)
     - the core, every lane (both sides of each buffer), the configuration and all counters. The links
       send idle words, and lanes ignore their words. The register port does not acknowledge.
   * - ``rst_bunch_n``
     - 4 ``clk_bunch`` periods (100 ns)
     - the timestamp generator, which restarts at 0. ``ts_gray`` is 0 during the reset and becomes 1 at
       the third rising edge of ``clk_bunch`` after ``rst_bunch_n`` rises. The core holds ``now`` during
       the reset and sees its end as a time restart.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` periods (400 ns)
     - the register port handshake only. The configuration and counters are kept.

Each reset is asserted asynchronously and released synchronously in every clock domain that it reaches.
The clocks of the domains it clears must run during the reset. A reset of one domain alone never changes
another domain's state, except as stated above.

Test mode
---------

In shift mode (``test_mode`` and ``scan_en`` high) every clock root is driven by ``clk_scan``, every flop
is on one of the sixteen chains from ``scan_in[i]`` to ``scan_out[i]``, and every internal reset follows
its pin. Chains shift on the rising edge of ``clk_scan``. In functional mode ``scan_out`` carries no
information.
