Bucket store model check
========================

The bucket store is where the hit stream turns into frames. Slot allocation writes each hit into a
bucket through the bank queues, a step of now closes the oldest bucket, and the drain reads the closed
bucket through the same bank ports while allocation goes on into the others. Its ordering rules decide
whether a hit can be read before its write lands, land in a bucket that the drain owns, or be lost at a
restart. We checked them in two small Murphi models before the RTL of ``eoc_slot_alloc`` was written.
``make model`` runs both (``model/protocol/run.sh``, Rumur 2025.02.02 from Debian, its C compiled with
``-O2 -mcx16``, four threads). The script fails on any error, on a missing tool and on a run that
exceeds six minutes.

Rules under check
-----------------

The models hold the rules of the specification's sections on the bucket store, the drain overrun and
the time restart, with these choices made while writing them:

- Closures are times, and the drain takes them strictly in time order. The closure queue is four
  16-bit pointers: the last closed time, the next time to offer, the oldest taken time not yet released,
  and the last time that passed the start guard. Between two restarts the frame times run without a gap.
- A restart closes every time of the window, also a bucket that is still busy from an earlier closure.
  That bucket gets an empty closure for its current time, and its earlier closure is kept. Only a step
  can discard a closure.
- After the restart hold the window reopens with depth 0 and grows by one time per step. The first
  closure after a reopen is of the reopen time, 64 steps later, so the times that passed in the hold get
  no frame and their hits are late.
- A take and a closure of the same bucket in one cycle: the take wins, and nothing is discarded. A
  release in the cycle of a new closure of the same bucket leaves the bucket busy.
- The start guard is an interlock on counts, not a latency bound (next section).

Start guard
~~~~~~~~~~~

The latency bound of a queued write depends on the drain's read pattern over twelve banks, which the
models cannot hold at two banks (there two reads a cycle can hold both banks for a whole frame). We use
counts instead. When a closure is made and no barrier is running, a barrier starts. It takes, for every
bank, the writes ahead of it: the entries in the queue (4 less ``bank_free``), those in the broadcast
register and those in C4. In each later cycle it subtracts the entries that the bank wrote in the cycle
before, which slot allocation infers from ``bank_free`` now, ``bank_free`` a cycle earlier and the
writes it broadcast then. The queues are first in, first out, so when every count reaches zero every
write allocated before the barrier has reached its SRAM, and the closures up to the barrier's time are
offered one cycle later. A write that the bank makes after its count reached zero was queued behind the
barrier, so the count holds at zero.

One barrier runs at a time, and a closure made while it runs waits for the next one. The guard can
therefore hold a closure for up to about two barrier lengths after its step. That delays a frame only
while the drain is idle.

Message model
-------------

``bucket_messages.m`` has the lanes and the group select (C1), the allocator, two bank ports with their
queues and SRAM words, the drain and the closure queue. Every rule is one event or one message, taken in
any order. A sorted hit may wait any time between C1 and the allocator, so the allocator's second check
meets every interleaving with steps, closures and releases. A write, a read request and a release are
messages. A write to a slot that holds an unread hit, read data of another closure or of an empty slot,
and a release of a bucket that is not closed are errors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - buckets, window
     - 3 buckets, a window of 3 times, time modulo 6
   * - slots
     - 1 a bucket (a second hit overflows)
   * - banks
     - 2, each with a queue of 1 entry
   * - lanes
     - 2; lane 0 sends hits of the current time and early hits, lane 1 of the current time
   * - closures waiting
     - at most 4 (the environment holds back steps beyond that)
   * - restarts
     - to the same time and two times back

Cycle model
-----------

``bucket_cycle.m`` is slot allocation as the RTL built it with one take a cycle, one rule firing per
core cycle: C2 with its
classification, C3 with the second check, the fill counters, ranks and the overrun rule, C4 with its
fit check, the broadcast register, two bank ports, the drain, the pointers and the barrier with counts
inferred one cycle late. ``closure_valid`` follows the guard one cycle late, and a barrier starts only in
a cycle that begins without one, as in the RTL. Each cycle chooses a time event (none, a step, or a
restart two times back), a hit for each of two groups, and whether the drain reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - buckets, window
     - 3 buckets, a window of 3 times, time modulo 6
   * - slots
     - 2 a bucket, bank (slot + bucket) mod 2
   * - banks
     - 2, each with a queue of 2 entries, so the two writes of one cycle can meet in one bank
   * - hits a cycle
     - 2; group 0 sends hits of age 0 or 2 (the oldest in the window), group 1 of age 0
   * - drain
     - takes a closure when offered and the framer has room, then reads two slots or none a cycle
   * - closures waiting
     - at most 4

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - kind
     - property
   * - ownership
     - A write never lands on a slot that holds an unread hit. Allocation never goes to a bucket that has
       a closure waiting or being read. The busy bits equal "some closure of the bucket is not
       released", outside the hold.
   * - data
     - Every drain read finds the hit written for that closure, never an empty or older slot. A release
       leaves no unread hit of its closure and no write of it in flight. A closure is never started with
       a write of its time in flight. An overrun never discards a started closure.
   * - order
     - The drain takes closures in time order with no gap or repeat between restarts, and only closed
       buckets. A lane's hits take increasing slots in a bucket (recorded for one group in the cycle
       model). Frames after a reopen start at the reopen time.
   * - deadlock
     - While any closure, read or write is pending, some action other than a hit or a time event is
       enabled, and those actions alone are finite (message model). A waiting closure is offered or
       under a running barrier, and a barrier only counts writes that exist, so it ends once the drain
       stops reading (cycle model).

Rumur's own liveness check (from every state a state with nothing pending is reachable) finished its
search but had not proved its constraints after several minutes at this size, so deadlock is checked by
the invariants above.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 12 22

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 16,286,891
     - 106,943,517
     - 58 s
     - no error
   * - cycle model
     - 3,494,907
     - 70,478,064
     - 235 s
     - no error
   * - cycle model, wider inputs
     - 8,725,939
     - 260,335,168
     - 890 s
     - no error

The first two rows are ``make model`` on this machine with four threads. The third is a single run of
the cycle model before the last cut, with early hits on group 0 and a restart allowed during the hold
as well, and without the final check that an overrun never discards a started closure. An earlier run
that also let the drain read one slot a cycle, with the offer one cycle earlier and both groups'
lane order recorded, was stopped after 8.6 million states and 17 minutes with no error.

Each model was seen to fail on a broken rule. ``run.sh`` exits non-zero in each case.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - rule broken
     - model
     - first error
   * - restart without the hold
     - message
     - a restart closure discarded, 187 states
   * - drain starts without the guard
     - message
     - slot read before its write, 2,958 states
   * - allocator without the busy check
     - message
     - fill in a closed bucket, 11,684 states
   * - drain starts without the guard
     - cycle
     - closure started with a write in flight, 1,231 states
   * - C3 without the window check
     - cycle
     - allocation to a bucket the drain owns, 2,187 states
   * - release ignores a newer closure
     - cycle
     - busy bits differ from the closures, 149,761 states
   * - barrier without the writes in C4
     - cycle
     - closure started with a write in flight, 1,733,121 states
   * - discard wins over a take in the same cycle
     - cycle
     - overrun discards a started closure, 176,059 states

Removing "a read wins over a queued write" breaks no property in the message model. It is a rule of the
port, and only the write latency depends on it.

What the models leave out
-------------------------

The models describe the pipeline with one take and one release a cycle and the window judged at the
allocator. They were not run again after the drain came to take two closures a cycle and the group
select's window test came to travel with each hit, so the results above hold for that pipeline only. The
RTL's current pipeline differs from them in:

- two takes and two releases in one cycle, the offer of the head closure together with the one after
  it, and the registered flags that mark an offered closure empty. The unit tests ``tests/slot_alloc``
  and ``tests/drain_rate`` cover them at full size.
- the window test that the group select makes against its copy of now and that travels with the hit
  through the skid and C2, so that a hit ahead of the window at its choice stays early. Both models judge
  a hit at the allocator against the allocator's own now. The carried test can only turn a hit that the
  models might store into an early one, so it adds no write that they did not check.
  ``tests/window_entry`` covers it.

They also leave out:

- Full sizes: 64 buckets, 48 slots, 12 banks, four hits a cycle and 16-bit times. Ranks among three or
  four hits of one bucket, the slot to bank and word mapping, saturation at 48 and the 10-bit overflow
  counts are left to the unit test ``tests/slot_alloc``.
- The skid buffer and ``group_ready``. The cycle model offers a beat only when C2 can take it.
- The group select and its registered copies of now and the busy bits in the cycle model. The message
  model has C1 with current values and any delay after it.
- Overflow counts in the message model, and the event counts in both.
- More than one taken closure not yet released. The drain of both models releases a closure before it
  takes the next, or in the same cycle.
- In the cycle model: early hits, hits of age 1 at arrival (they arise from waiting), a drain that reads
  one slot a cycle, and a second restart during the hold. A step or restart is limited to keep at most
  four closures waiting, so a bucket is discarded at most once before it is read.
- The read path after the SRAM, the framer and the links.

What the check found
--------------------

- Without the hold, a restart's closures are discarded by the new window's first closures of the same
  buckets (message model: restart at time 0, three steps, and the step that closes bucket 0 again
  discards the restart's closure of it). The hold stays.
- With the window reopened at its full width, buckets of times in the hold would close after the reopen
  and send frames for those times. The window therefore grows from the reopen time.
- An overrun discards a closure whose writes can still be queued. Those writes land after the discard,
  so the bucket stays busy until the discarded closure and the newer one are both taken and released,
  and the stale words are never read (cycle model, found as a gap in its first reference state).
- A barrier count must hold at zero. Banks go on writing entries queued behind the barrier, and a count
  that follows them goes below zero (cycle model, found against the first form of the rule).
- A take and a closure of the same bucket in one cycle must not discard the taken closure, or its hits
  are sent and counted as discarded. This breaks no data property, so the cycle model checks it
  directly.

Tests that follow
-----------------

``tests/slot_alloc`` covers four hits to one bucket in one cycle, a full bucket with its overflow count,
a hit of age 63 in C3 at a step, a hit held in C2 across a step by a full bank queue, a restart with the
hold and the reopen, an overrun, and a started closure kept across its bucket's next closure. The top
testbench must add the cases of the findings above at full size: a restart with stored hits and a slow
drain (no ``OVERRUN``, no frame for times of the hold), a hit allocated just before its bucket closes
while its bank queue is held, an overrun of a bucket with writes still queued followed by new traffic
to it, and a take that meets the next closure of the same bucket.
