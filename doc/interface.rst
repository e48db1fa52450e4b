Nasturtium-PLF interface specification
=======================================

Nasturtium-PLF is the peer-loss fence unit of the fabric switch. It serves a
domain of 64 peers (GPUs) through 16 switch ports in four port groups. This
document gives what you see at the pins and in the registers, fully enough to
build a testbench from. The floorplan, clocking and budgets are in the
implementation plan.

Every number here holds for the base revision at 1.0 GHz and for the ECO
revision at 1.04 GHz. The only difference between the revisions is the clock
period, and a tick is still one microsecond in both (it comes from
``ref_clk``).

Clocks and resets
-----------------

=============  =========  ===================================================
Port           Domain     Description
=============  =========  ===================================================
``clk``        fabric     Fabric clock, 1.0 GHz (1.04 GHz in the ECO revision)
``rst_n``      fabric     Fabric reset, active low, asynchronous assertion
``ref_clk``    reference  Reference clock, 100 MHz, asynchronous to ``clk``
``ref_rst_n``  reference  Reference reset, active low, asynchronous assertion
=============  =========  ===================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Internal logic sees a synchronous reset that
ends two clock edges after the reset pin rises. Every port that takes a
transfer holds its ``ready`` (``ahb_hreadyout`` for AHB-Lite) low while its
domain is in reset, so no transfer is accepted then. ``ahb_hreadyout`` falls
in the cycle in which ``rst_n`` falls. The partitions receive a registered
copy of the reset, so ``pg<g>_req_ready``, ``pg<g>_rsp_valid``,
``xb<g>_req_valid``, ``xb<g>_rsp_ready``, ``lk<g>_req_ready``,
``lk<g>_rsp_valid``, ``red<g>_arr_ready`` and ``red_cls_valid`` are low from
the second rising edge of ``clk`` after ``rst_n`` falls. Hold ``rst_n`` low
for at least four cycles of ``clk``.

Note that ``ahb_hreadyout`` is low during a fabric reset. The AHB-Lite
convention keeps it high in reset, so the management fabric must not select
the unit while ``rst_n`` is asserted.

The reference domain contains only the timebase. It divides ``ref_clk`` by 100
and sends one tick per microsecond to the fabric domain as a square wave
through a two-flop synchronizer. The fabric domain counts each rising edge as
a tick, so a reference reset never makes an extra tick, and the first tick
comes one microsecond after the reference reset ends. All timeouts and quiet
times count ticks.

A fabric reset alone:

* clears the dead vector, every epoch (back to 0), every pending decision,
  every table entry, every open reduction, every counter and status bit and
  every register to its reset value;
* clears the region maps and group banks to zero, one word per cycle (256
  cycles in a slice, 128 in the pruner), while the request, lookup and
  arrival ports stay closed (``xb<g>_rsp_ready`` is high, and responses are
  dropped and counted as stale, as in the hold-off). An AHB-Lite access to a
  partition waits in its data phase until the clear ends;
* starts the quiet-time hold-off described below;
* leaves the timebase running. The first tick after the reset is never
  early, because the tick edge detector starts from the synchronized level.

A reference reset alone stops the ticks. Nothing in the fabric domain is
cleared, but no liveness counter advances, so no peer can time out, the
hold-off cannot end and no revive can pass its quiet-time test until ticks
return.

Quiet time and hold-off
~~~~~~~~~~~~~~~~~~~~~~~

``QUIET`` is the longest life of a response in the fabric, in ticks. Its reset
value is the maximum, 65535 ticks, because a response issued before a fabric
reset can still arrive with epoch 0 after it. Software writes the real value
once the unit is configured.

After a fabric reset the slices are held off until at least ``QUIET + 1`` tick
edges have been seen since the reset ended. The count is compared against the
current value of ``QUIET``, so a lower value written during the hold-off ends
it sooner. While held off, a slice keeps ``pg<g>_req_ready`` low and drops
every response that arrives on ``xb<g>_rsp`` (``xb<g>_rsp_ready`` is high and
each dropped response is counted as stale). Lookups and reduction arrivals are
not held off.

Modes
~~~~~

==========  =============  ==============
Mode        ``scan_en``    ``scan_mode``
==========  =============  ==============
functional  0              0
scan shift  1              1
==========  =============  ==============

``scan_mode`` also enables every clock gate. There are nine scan chains:
``scan_in[7:0]`` and ``scan_out[7:0]`` run through the top and all five
partitions on ``clk``, and ``scan_in[8]`` and ``scan_out[8]`` carry the
reference domain on ``ref_clk``. Scan shifts at 100 MHz.

Ports
-----

``g`` is the port group, 0 to 3. Slice ``g`` serves port group ``g``. All
ports are synchronous to ``clk`` unless listed otherwise.

=====================================  ====  ======  ==========================================
Port                                   Dir   Width   Description
=====================================  ====  ======  ==========================================
``pg<g>_req_valid``                    in    1       Request header valid
``pg<g>_req_ready``                    out   1       Slice accepts the header
``pg<g>_req_hdr``                      in    128     Request header
``pg<g>_rsp_valid``                    out   1       Response header valid
``pg<g>_rsp_ready``                    in    1       Port group accepts the response
``pg<g>_rsp_hdr``                      out   96      Response header
``link_up[4g+3:4g]``                   in    4       Link status of the group's four switch ports
``hb<g>_valid``                        in    1       Heartbeat event valid
``hb<g>_peer``                         in    6       Peer that sent the heartbeat
``xb<g>_req_valid``                    out   1       Forwarded request valid
``xb<g>_req_ready``                    in    1       Crossbar accepts the request
``xb<g>_req_hdr``                      out   128     Forwarded request header
``xb<g>_rsp_valid``                    in    1       Response from the crossbar valid
``xb<g>_rsp_ready``                    out   1       Slice accepts the response
``xb<g>_rsp_hdr``                      in    96      Response header from the crossbar
``lk<g>_req_valid``                    in    1       Lookup valid
``lk<g>_req_ready``                    out   1       Lookup accepted (registered credit)
``lk<g>_req_group``                    in    10      Group number
``lk<g>_req_open``                     in    1       Open a reduction with this lookup
``lk<g>_req_reduction``                in    6       Reduction to open
``lk<g>_req_gen``                      in    2       Generation of the reduction to open
``lk<g>_rsp_valid``                    out   1       Lookup result valid
``lk<g>_rsp_mask``                     out   64      Member mask with dead peers removed
``lk<g>_rsp_count``                    out   7       Number of bits set in the mask
``red<g>_arr_valid``                   in    1       Reduction arrival valid
``red<g>_arr_ready``                   out   1       Arrival accepted (registered credit)
``red<g>_arr_reduction``               in    6       Reduction
``red<g>_arr_peer``                    in    6       Peer whose contribution arrived
``red<g>_arr_gen``                     in    2       Generation of the reduction
``red_cls_valid``                      out   1       Reduction closed
``red_cls_reduction``                  out   6       Reduction that closed
``red_cls_status``                     out   1       0 complete, 1 aborted
``red_cls_gen``                        out   2       Generation of the closed reduction
``ahb_hsel``                           in    1       AHB-Lite select
``ahb_haddr``                          in    32      AHB-Lite address (bits 15:0 decoded)
``ahb_htrans``                         in    2       AHB-Lite transfer type
``ahb_hwrite``                         in    1       AHB-Lite write
``ahb_hsize``                          in    3       AHB-Lite size (only 2, a word, is legal)
``ahb_hburst``                         in    3       AHB-Lite burst (not used, every beat is decoded alone)
``ahb_hprot``                          in    4       AHB-Lite protection (not used)
``ahb_hwdata``                         in    32      AHB-Lite write data
``ahb_hready``                         in    1       AHB-Lite ready from the bus
``ahb_hrdata``                         out   32      AHB-Lite read data
``ahb_hreadyout``                      out   1       AHB-Lite ready from this slave
``ahb_hresp``                          out   1       AHB-Lite response (1 error)
``mgmt_irq``                           out   1       Interrupt, active high, level
``scan_en``                            in    1       Scan shift enable
``scan_mode``                          in    1       Scan mode (test enable of clock gates)
``scan_in``                            in    9       Scan chain inputs
``scan_out``                           out   9       Scan chain outputs
=====================================  ====  ======  ==========================================

``ahb_hburst`` and ``ahb_hprot`` are AHB-Lite inputs that the unit does not
need. They are kept so that the port list is the standard one, and they have
no load.

Every valid/ready pair transfers in a cycle in which both are high. A source
must hold a valid transfer unchanged until it is accepted. The lookup
response and the reduction close have no ready: the receiver takes one in
every cycle.

Request header
~~~~~~~~~~~~~~

===========  =========  ==========================================================
Bits         Field      Description
===========  =========  ==========================================================
1:0          op         0 load, 1 store, 2 atomic, 3 reserved
3:2          \-         Passed through unchanged
15:4         tag        Requester's tag
31:16        ret        Return route of the requester
37:32        peer       Target peer, written by the slice
41:38        epoch      Epoch of the target peer, written by the slice
48:42        index      Table entry, written by the slice
63:49        attr       Attributes, passed through unchanged
111:64       addr       Address, 48 bits; bits 47:40 (header bits 111:104) are the region
127:112      size       Size and format, passed through unchanged
===========  =========  ==========================================================

The slice overwrites ``peer``, ``epoch`` and ``index`` on the way south. On
the north pins their values are ignored. A store is forwarded with the peer
and epoch and an index of 0. A local request is forwarded with 0 in all three
fields.

Response header (north, ``pg<g>_rsp_hdr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =======  ============================================================
Bits     Field    Description
=======  =======  ============================================================
3:0      status   Outcome, see below
15:4     tag      Requester's tag
31:16    ret      Return route
95:32    data     Remote data, or for a slice-made error ``{16'b0, addr}``
=======  =======  ============================================================

=======  ===================================================================
Status   Meaning
=======  ===================================================================
0 to 7   Response from the remote peer, ``xb<g>_rsp_hdr[2:0]`` passed through
8        Fenced: the target peer was dead when the request was checked
9        Retired: the entry was doomed by a fence and retired
10       Refused: the region map refused the request, or op is 3
11       Payload error: one payload word was uncorrectable (data may be partial)
=======  ===================================================================

Response header (south, ``xb<g>_rsp_hdr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =======  ============================================================
Bits     Field    Description
=======  =======  ============================================================
3:0      status   Remote status; bit 3 is ignored
10:4     index    Table entry from the forwarded request
15:11    \-       Ignored
21:16    peer     Peer from the forwarded request
25:22    epoch    Epoch from the forwarded request
31:26    \-       Ignored
95:32    data     Remote data
=======  =======  ============================================================

Region map word
~~~~~~~~~~~~~~~

=======  ========  ===========================================================
Bits     Field     Description
=======  ========  ===========================================================
0        enable    Region is mapped
1        read      Loads allowed
2        write     Stores allowed
3        atomic    Atomics allowed
4        remote    1: the region belongs to a remote peer; 0: local memory
10:5     peer      Peer that owns a remote region
31:11    \-        Stored and read back, not used
=======  ========  ===========================================================

Request path
------------

A slice takes one request header per cycle and forwards it to the crossbar
exactly five cycles later when nothing stalls: a header accepted on the north
pins in cycle ``n`` is driven on ``xb<g>_req`` in cycle ``n + 5``. The region
map read is one of the five stages.

The region word selected by the header's region field decides the request:

=========================================  ================================================
Case                                       Outcome
=========================================  ================================================
region not enabled, op not allowed, op 3   Load or atomic: immediate response, status 10.
                                           Store: dropped and counted.
local region                               Forwarded, no entry, not fenced. Its response
                                           does not pass through this unit.
remote store, peer live                    Forwarded, no entry.
remote load or atomic, peer live           Entry allocated, forwarded with peer, epoch
                                           and index.
remote load or atomic, peer dead           Immediate response, status 8. Not forwarded.
remote store, peer dead                    Dropped and counted. Not forwarded.
=========================================  ================================================

A dropped store sets ``STATUS.store_dropped`` in its slice and raises the
interrupt if enabled, because it has no response in which to report the error.

The peer's dead bit and epoch are read together in the check stage from the
slice's shadow copy. An update word that is written into the shadow copy in
the same cycle and fences that peer counts as already written. The epoch read
in the check stage is the one written into the entry and the forwarded header.

Allocation waits while the table is full, and the request path stalls behind
it. When a load or atomic is allocated, the entry is allocated as doomed, and
the request is not forwarded, if its peer is dead now, if the update word of
that cycle fences it, if the peer's epoch has changed since the check stage,
or if any fence decision for its peer has reached the shadow copy while it
waited in the allocation stage. The doomed entry is then retired with status
9. A store is dropped and counted under the same conditions. The last rule
needs its own flag, because a request that waits behind a full table across
16 fences and revives of its peer sees its old epoch again. No request to a
peer enters the output stage after that peer's fence decision has reached the
slice's shadow copy.

Responses
---------

A response from the crossbar is returned north only if its entry is valid and
not doomed, its peer and epoch match the entry, its epoch equals the peer's
current epoch in the shadow copy, and no update word of the same cycle fences
that peer. The entry is freed in the cycle the response passes. Any other
response is stale: it is dropped and counted in ``STALE_COUNT``. A response
whose index is beyond the table is stale. A response accepted before its
request has been driven on ``xb<g>_req`` may pass or be stale.

A response is checked in the cycle it leaves the check stage and takes the
payload read port. That is two cycles after it is accepted on ``xb<g>_rsp`` at
the earliest, and later when it waits behind an earlier response, behind
retire errors (which take the read port first) or behind a stalled north
port. A fence of its peer that reaches the slice while it waits makes it
stale, and its entry, doomed by the same fence, is retired with status 9.

Each load or atomic therefore gets exactly one answer: its response, an
immediate error, or a retire error.

Fences and retirement
~~~~~~~~~~~~~~~~~~~~~

When a decision word with ``dead`` = 1 reaches a slice, every valid entry of
that peer is marked doomed in the same cycle, including an entry being
allocated in that cycle, but not the entry being freed. The retire engine
sends one error response (status 9, or 11 when a payload word is
uncorrectable) per cycle for the doomed entries and frees them. It has
priority on the north response port, so a full table of 128 entries drains
in 128 cycles plus the pipeline latency when ``pg<g>_rsp_ready`` stays high.

North response order
~~~~~~~~~~~~~~~~~~~~

Passed responses, immediate errors and retire errors share one north port.
Retire errors go first. Between passed responses and immediate errors the
order is round-robin, and you must not rely on any order between responses to
different requests.

Payload and SEC-DED
~~~~~~~~~~~~~~~~~~~

Each entry has two 64-bit payload words, each 57 data bits under a 7-bit
extended Hamming code (single error correct, double error detect). Both words
hold the tag and the return route. Word 0 also holds the op and address bits
24:0, word 1 the address bits 47:25.

==========================================  ======================================================
Payload read                                Outcome
==========================================  ======================================================
no error                                    Sent, not counted
a single-bit error in one or both words     Corrected and sent, counted once in
                                            ``ECC_SINGLE_COUNT``
one word uncorrectable                      Response sent with status 11, tag and route from the
                                            good word, counted in ``ECC_DOUBLE_COUNT``, and also
                                            in ``ECC_SINGLE_COUNT`` if the other word had a
                                            single-bit error
both words uncorrectable                    No response, counted in ``ECC_DOUBLE_COUNT``. The
                                            entry is held as poisoned, ``STATUS.poisoned`` is
                                            set and the interrupt raised
==========================================  ======================================================

A poisoned entry stays allocated until software frees it through ``POISON``
or a fabric reset. It is never doomed or retired, it never matches a response,
and it does not hold off a revive of its peer, because its requester has
already lost its answer. For a passed response with status 11 the data field
is the remote data. For a retire error it is the address, with the bits held
in the bad word read as zero.

You can inject errors with ``ECC_INJECT``: the next payload write flips the
chosen bits of either word, and the register then clears itself.

Liveness and fence sequencer
----------------------------

Each peer ``p`` has a timeout counter of ticks, a dead bit and a 4-bit epoch.
Monitoring of ``p`` is enabled by ``MONITOR[p]``.

* A heartbeat (``hb<g>_valid`` with ``hb<g>_peer`` = ``p``) clears the counter
  of a live peer. Up to four heartbeats arrive per cycle. Heartbeats of a dead
  peer are ignored.
* The counter of a live, monitored peer advances by one at each tick and
  saturates. While it is at or above ``TIMEOUT``, the peer becomes pending
  death. A heartbeat that reaches the monitor before the tick that brings the
  counter to ``TIMEOUT`` wins, and the peer stays alive. When the heartbeat
  arrives on the pins within three cycles of that tick, either outcome is
  allowed.
* The counter of a live peer that is not monitored is cleared at each tick,
  so it starts from 0 when monitoring is enabled a tick or more after it was
  disabled.
* A live, monitored peer whose home port (``HOME[p]``, a port number from 0 to
  15) has ``link_up`` low becomes pending death. This is a level, not an edge.
* A write of ``COMMAND`` with fence = 1 makes ``p`` pending death whether it is
  monitored or not. A fence of a dead peer has no effect, except that it
  refuses a waiting revive of that peer.
* A write of ``COMMAND`` with revive = 1 requests a revive of ``p``. One revive
  request is held at a time, and a newer one replaces it. A revive is decided
  no sooner than 15 cycles after the write, so that the refusal tests see the
  slices' drain reports for the latest death. With ``QUIET`` at its reset value
  a revive never passes.

The sequencer takes one decision per cycle, in round-robin order over the 64
pending deaths and the revive request.

* Death of ``p``: ``dead[p]`` is set and ``epoch[p]`` incremented (modulo 16).
  The counter of ``p`` is cleared and from then on counts ticks since the death.
* Revive of ``p``: refused if ``p`` is live, if a death of ``p`` is pending, if
  any slice reports a valid entry of ``p``, if fewer than ``QUIET + 1`` ticks
  have been counted since the death, or if a fence of ``p`` was written after
  the revive request. A refused revive is dropped, sets
  ``IRQ_STATUS.revive_refused`` and sends no update word. A passed revive
  clears ``dead[p]`` and the counter. The epoch is not changed.

Every decision leaves the sequencer as one update word (``decision`` = 1).
In cycles without a decision the sequencer sends the current state of one peer
in turn (``decision`` = 0), so every copy of the dead vector and epochs is
rewritten every 64 cycles. A decision reaches the shadow copies of all five
partitions in the same cycle, 4 cycles after the sequencer's decision cycle.
From then on the slices fence requests and responses and the pruner removes
the peer from its results.

Group pruner
------------

The pruner holds 1,024 groups, each a 64-bit member mask, in eight banks. The
low three bits of the group number choose the bank.

A lookup port takes a lookup when ``lk<g>_req_ready`` is high. Ready is a
registered credit and never depends on another port's valid. Each port's
lookups are answered in order on ``lk<g>_rsp``. One central arbiter grants at
most one lookup per bank per cycle, round-robin between ports, so four
lookups to four different banks are served in the same cycle. The result is
the member mask with every dead peer removed, and the number of bits in it.
A peer fenced by the update word of the same cycle counts as dead.

A lookup is answered 8 cycles after its grant, which is 10 cycles after it is
accepted when no other port contends for its bank. The answer in cycle ``R``
is pruned with every update word that reached the pruner's pins up to cycle
``R - 5``, and with a fence on the pins in cycle ``R - 4``.

Reductions
~~~~~~~~~~

A lookup with ``open`` = 1 also opens reduction ``r`` = ``reduction`` with
generation ``gen``: its expected mask is the pruned member mask, its arrived
mask is cleared and its open flag set. At most one open is granted per cycle.
An open of a reduction that is already open is served as a plain lookup,
leaves the reduction as it was, and sets ``STATUS.open_refused``.

An arrival (``red<g>_arr``) sets the peer's bit in the arrived mask of the
reduction, if the reduction is open, its generation matches and the peer is in
the expected mask. Any other arrival is dropped and counted in
``DROP_COUNT``. Arrivals from the four ports are taken one per cycle,
round-robin. When an open and an arrival need the arrived mask in the same
cycle, the open goes first, and the arrival is applied after it if its
generation matches the new one.

A reduction closes exactly once, on ``red_cls`` with its number and
generation:

* aborted (status 1) if its expected mask is empty when it is opened;
* complete (status 0) when the arrived mask covers the expected mask;
* aborted (status 1) when a peer that it expects and that has not arrived is
  dead.

Each decision word with ``dead`` = 1 starts a sweep that applies these rules to
all 64 reductions, one per cycle. A decision that arrives during a sweep runs
one more sweep after it. An open passes once through the close rules with the
current dead vector, so a reduction opened with no live member closes at
once. The client may reuse a reduction number after its close, with a new
generation, and late arrivals of the old generation are dropped.

No arrival is taken while a sweep runs. A sweep takes 64 cycles, plus one for
each open granted during it, so arrivals wait until the last sweep ends, which
is at most one sweep after the last decision with ``dead`` = 1 reaches the
pruner. Each port holds four arrivals, and ``red<g>_arr_ready`` falls when a
port has four waiting.

An arrival counts for its reduction when it is taken, not when it is
accepted on ``red<g>_arr``. If the peer of a waiting arrival is fenced before
the arrival is taken, the sweep finds that member dead and missing and closes
the reduction as aborted, and the arrival is then dropped as one for a closed
reduction.

Configuration
-------------

The registers are 32 bits wide and reached over AHB-Lite. Only aligned word
accesses (``ahb_hsize`` = 2) to mapped addresses are legal. Any other access
gets the two-cycle ERROR response and has no effect. Every access takes one
wait state at the top, because the address phase is registered at the pins.
A read of a top register returns its value in the first cycle of the data
phase. Accesses to a partition wait in the data phase (``ahb_hreadyout``
low) until the partition answers. A read or write of a region map takes one
request slot of its slice. The slice holds ``pg<g>_req_ready`` low for one
cycle, and the access uses the region map in the next cycle. A request reads
the region map in the cycle it leaves the input stage, and no request leaves
it while the access uses the map, so after a write the requests waiting there
(at most two) use the new word. A write to a group bank takes one grant slot
of that bank. A request or lookup accepted after the write's data phase ends
uses the new word.

Address map
~~~~~~~~~~~

=====================  ====================================================
Address (bits 15:0)    Contents
=====================  ====================================================
0x0000 to 0x0074       Top registers
0x4000 + 0x1000 g      Region map of slice ``g``, word ``r`` at ``+ 4r``
0x4400 + 0x1000 g      Registers of slice ``g``, 0x00 to 0x1C
0x8000 to 0x9FFF       Group words, group ``k`` at ``0x8000 + 8k`` (low half) and ``+ 4`` (high half)
0xA000 to 0xA010       Registers of the pruner
=====================  ====================================================

Only the registers listed below, the region map words and the group words are
mapped, so the words between them (0x0078 to 0x3FFC, 0x4420 + 0x1000 g to
0x4FFC + 0x1000 g, and 0xA014 to 0xFFFC) get the ERROR response.

A group word is written in two steps: a write of the low half is held in a
staging register, and a write of the high half writes both halves to the bank.
A fabric reset clears the staging register. Reads return either half of the
bank word.

Top registers
~~~~~~~~~~~~~

=======  ==============  ======  ==========  ========================================================================
Offset   Name            Access  Reset       Description
=======  ==============  ======  ==========  ========================================================================
0x00     ID              RO      0x504C4601  Identification
0x04     PARAMS          RO      \-          [7:0] entries per slice, [15:8] peers (64), [23:16] slices (4)
0x08     TIMEOUT         RW      1000        [15:0] heartbeat timeout in ticks
0x0C     QUIET           RW      65535       [15:0] quiet time in ticks
0x10     MONITOR_LO      RW      0           Monitoring enable, peers 31 to 0
0x14     MONITOR_HI      RW      0           Monitoring enable, peers 63 to 32
0x18     DEAD_LO         RO      0           Dead vector, peers 31 to 0
0x1C     DEAD_HI         RO      0           Dead vector, peers 63 to 32
0x20     EPOCH0 to 7     RO      0           Word k: epochs of peers 8k to 8k+7, 4 bits each, peer 8k in bits 3:0
0x40     HOME0 to 7      RW      0           Word k: home ports of peers 8k to 8k+7, 4 bits each
0x60     COMMAND         WO      \-          [5:0] peer, [8] fence, [9] revive (a write with both set does nothing).
                                             Reads 0
0x64     CMD_STATUS      RO      0           [0] revive pending, [13:8] peer of the last refused revive
0x68     IRQ_STATUS      mixed   0           [0] death decided (W1C), [1] revive refused (W1C),
                                             [5:2] slice 3 to 0 interrupt (RO), [6] pruner interrupt (RO)
0x6C     IRQ_ENABLE      RW      0           [6:0] enables of the IRQ_STATUS bits
0x70     HOLDOFF         RO      1           [0] slices held off
0x74     TICKS           RO      0           [15:0] ticks since the fabric reset, wrapping
=======  ==============  ======  ==========  ========================================================================

``mgmt_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Slice registers
~~~~~~~~~~~~~~~

Offsets are from ``0x4400 + 0x1000 g``. Counters are 16 bits, saturate, and
clear on any write.

=======  =================  ======  ======  ==================================================
Offset   Name               Access  Reset   Description
=======  =================  ======  ======  ==================================================
0x00     STATUS             W1C     0       [0] store dropped, [1] single error corrected,
                                            [2] one payload word uncorrectable (not set when
                                            both are), [3] entry poisoned
0x04     STALE_COUNT        RO/C    0       Stale responses dropped
0x08     DROP_COUNT         RO/C    0       Stores dropped
0x0C     ECC_SINGLE_COUNT   RO/C    0       Payload reads with a corrected error
0x10     ECC_DOUBLE_COUNT   RO/C    0       Payload reads with an uncorrectable word
0x14     POISON             RW      0       Read: [7] any poisoned, [6:0] lowest poisoned entry.
                                            Write [8] = 1: free entry [6:0] if poisoned
0x18     IN_USE             RO      0       [7:0] valid entries, [15:8] doomed entries
0x1C     ECC_INJECT         RW      0       [5:0] bit a, [13:8] bit b, [16] flip a in word 0,
                                            [17] flip b in word 0, [18] flip a in word 1,
                                            [19] flip b in word 1. Applies to the next payload
                                            write, then clears. If a and b name the same bit
                                            of one word, the flips cancel
=======  =================  ======  ======  ==================================================

The slice interrupt is ``STATUS[0] | STATUS[2] | STATUS[3]``.

A ``POISON`` write whose entry number names no entry of the table (96 to 127
when ``ENTRIES`` is 96) changes nothing.

``IN_USE[7:0]`` counts an entry from its allocation until its payload is read
for its answer, which can be some cycles before the answer leaves on
``pg<g>_rsp``. A poisoned entry is counted again from the cycle it is found
poisoned until it is freed, so it is missing from the count only for the three
cycles of its payload read. ``IN_USE[15:8]`` shows the doomed entries as they
were two cycles before the state that ``IN_USE[7:0]`` shows. A poisoned entry
is never doomed, so it is not counted there.

Pruner registers
~~~~~~~~~~~~~~~~

Offsets are from ``0xA000``. Counters are 16 bits, saturate, and clear on
any write.

=======  =================  ======  ======  ==================================================
Offset   Name               Access  Reset   Description
=======  =================  ======  ======  ==================================================
0x00     STATUS             W1C     0       [0] arrival dropped, [1] open refused
0x04     DROP_COUNT         RO/C    0       Arrivals dropped
0x08     OPEN_LO            RO      0       Open flags of reductions 31 to 0
0x0C     OPEN_HI            RO      0       Open flags of reductions 63 to 32
0x10     SWEEP_COUNT        RO/C    0       Sweeps started
=======  =================  ======  ======  ==================================================

The pruner interrupt is ``STATUS[1]``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Heartbeat and the tick that would time its peer out
     - The heartbeat wins if it reaches the monitor first. Within three cycles of each other on the pins, either outcome. The tick counts in the last cycle in which ``TICKS`` shows the old count
   * - Two heartbeats for one peer in one cycle
     - Same as one
   * - Fence command for a peer that is already dead
     - No epoch change
   * - Fence command for a peer whose revive waits
     - The revive is refused, and the peer stays dead
   * - Revive request while a death of the peer is pending
     - Refused
   * - Two revive writes before a decision
     - The later one replaces the earlier
   * - Response and a fence of its peer that reaches the slice before or in the cycle the response is checked
     - The response is stale and the entry is retired
   * - Two responses for one entry
     - The first that passes frees it, the other is stale
   * - Region map write and requests
     - A request that left the input stage before the write uses the old word. The requests waiting in the input stage while the write uses the map (at most two) and every later request use the new word. When the request path does not stall, these are exactly the requests accepted after the cycle in which ``pg<g>_req_ready`` is held low for the write
   * - Group bank write and lookups
     - Lookups accepted after the write's data phase use the new mask
   * - Two lookups to one bank in one cycle
     - Served one per cycle, round-robin between ports, each port in its own order
   * - Two opens in one cycle
     - Granted one per cycle, the other waits
   * - Open and arrival for one reduction in one cycle
     - The open goes first, the arrival follows if its generation matches
   * - Arrival and sweep close one reduction in one cycle
     - Exactly one close
   * - Responses to different requests on one north port
     - Order is free, retire errors have priority

Partition interfaces
--------------------

Each partition has its own copy of the following signals. They are internal
to the top but fixed, because each partition is hardened alone.

=========================  ====  ======  ==================================================
Signal                     Dir   Width   Description
=========================  ====  ======  ==================================================
``clk``                    in    1       Fabric clock
``rst_n``                  in    1       Registered copy of the fabric reset, synchronous, active low
``scan_en``                in    1       Scan shift enable
``scan_mode``              in    1       Scan mode
``scan_in``                in    8       Scan chain inputs
``scan_out``               out   8       Scan chain outputs
``upd_valid``              in    1       Update word valid
``upd_decision``           in    1       Decision (1) or refresh (0)
``upd_peer``               in    6       Peer
``upd_epoch``              in    4       Epoch of the peer
``upd_dead``               in    1       Dead bit of the peer
``cfg_valid``              in    1       Configuration access, one cycle
``cfg_write``              in    1       Write (1) or read (0)
``cfg_addr``               in    12      Word address within the partition
``cfg_wdata``              in    32      Write data
``cfg_done``               out   1       Access finished, one cycle
``cfg_rdata``              out   32      Read data, valid with ``cfg_done``
``irq``                    out   1       Partition interrupt
=========================  ====  ======  ==================================================

The top keeps one configuration access outstanding at a time. The update word
passes two register stages in the top and the input register of each
partition, so every partition applies a word to its shadow copy in the same
cycle. A word on ``upd_*`` in cycle ``P`` is in the input register in
``P + 1``, where a fence already counts, and in the shadow copy from
``P + 2``.

A slice also has ``pg_*`` and ``xb_*`` ports named as at the top without the
group number, and these:

=========================  ====  ======  ==================================================
Signal                     Dir   Width   Description
=========================  ====  ======  ==================================================
``holdoff``                in    1       Quiet-time hold-off after a fabric reset
``drain_peer``             out   6       Peer of the update word received two cycles earlier
``drain_busy``             out   1       Some live or doomed entry belongs to ``drain_peer``
=========================  ====  ======  ==================================================

The slice's configuration word addresses are 0x000 to 0x0FF for the region
map and 0x100 to 0x107 for its registers. The pruner's are 0x000 to 0x7FF for
the group words (``2k`` low half, ``2k + 1`` high half) and 0x800 to 0x804 for
its registers. The pruner has the ``lk<g>_*``, ``red<g>_arr_*`` and
``red_cls_*`` ports of the top under the same names.
