Nasturtium-PLF design review
============================

The implementation plan was reviewed before any design work by reviewers who
had no part in writing it and who were given only the requirements and the
plan. They worked concrete cases through it step by step, recomputed its
area, pin, timing and power budgets, and reported only faults that they could
show with a failing case. The plan was then changed as each row states.

A second review of the plan, made in the same way, found six more cases
(DR-14 to DR-19). Each of them held for the plan as written, and each is now
fixed in the interface specification, which holds over the plan on these
points.

Bench runs are runs of the self-checking top-level testbench. A model variant
is one of the protocol model check, with one rule of the design removed.
Layout runs are those of the table of runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-1
     - serious
     - Port 0 sends a lookup to a far bank and, a cycle later, one to a near
       bank. The far path has one more register stage, so the second result
       comes back first or together with the first, and ``lk0_rsp`` has no tag
       to tell them apart. Port 0's ready also depended on port 3's valid,
       about 400 um away, with 170 ps left once both port budgets were taken.
     - A credit-based queue per port in front of one central arbiter, a
       registered ready with no path from any other port, and the same number
       of register stages on every port-to-bank and bank-to-port path, so
       results return in order at a fixed latency.
     - Bench run pruner_lookups (each port alternating far and near banks,
       and all four ports on one bank). The timing report of the pruner with
       no path from one port's valid to another port's ready is not run.
   * - DR-2
     - serious
     - A load to peer 9 is in CHK in the cycle that the fence of peer 9 is
       written into the shadow copy. It reads the old dead bit, is allocated
       as live and is forwarded, and the doom compare of that cycle has
       already passed its entry. An open in the pruner in the same cycle keeps
       peer 9 in its expected mask for the same reason.
     - CHK and the pruner's prune stage take an update word that fences the
       peer in the same cycle as already written.
     - Bench run fence_races (a fence at eight phases around back-to-back
       loads to one peer, ``fence_in_chk``). Pipeline model variant 3 (no
       bypass in CHK and no re-check in ALLOC) gives a counterexample. The
       pruner's prune stage in the cycle of the fence is not run.
   * - DR-3
     - serious
     - With peers 3 and 35 dead, their refresh words carry ``dead`` = 1 and
       restart the pruner's sweep every 32 cycles. A sweep needs 64, so it
       never reaches reduction 50, which is waiting for newly fenced peer 9,
       and that reduction is never aborted.
     - The update word has a ``decision`` bit, and only decisions doom entries
       or start sweeps. A decision during a sweep runs one more sweep after
       it.
     - Bench run reductions (the case above, abort within 64 cycles plus the
       latency, and one sweep for each fence).
   * - DR-4
     - serious
     - All four ports open reductions 10 to 13 in the same cycle. The
       expected-mask macro takes one write per cycle, so three reductions keep
       an old or empty mask and later close with the wrong status.
     - At most one open is granted per cycle, and an open's clear goes ahead
       of an arrival on the arrived-mask write port. Peak rate is four plain
       lookups, or one open and three plain lookups, per cycle.
     - Bench run reductions (four opens in one cycle while arrivals stream,
       every close compared with the model).
   * - DR-5
     - serious
     - Link 5 drops and peers 9 and 10 die. The response for entry 17 (peer
       10) passes its check in cycle ``w`` and waits behind the retire engine
       for the north port, and in ``w + 1`` the fence dooms entry 17. The
       load is answered twice, once with data and once with an error.
     - The entry is freed, and its doomed bit cleared, in the cycle its
       response passes. The doom compare skips the entry being freed, and a
       response is stale if its entry is doomed or an update word of the same
       cycle fences its peer.
     - Bench runs fence_races (back-to-back responses with the fence of their
       peer at ten phases, one answer required for every load,
       ``fence_dooms_entry``) and responses (stale and duplicate responses).
       Pipeline model variant 5 (no free mask in the doom compare) gives a
       counterexample.
   * - DR-6
     - serious
     - Reduction 5 expects peers 1, 2 and 3. Peer 2 is fenced, and peer 3
       arrives before the sweep reaches reduction 5. The rule "every live
       member has arrived" closes it as complete, and the sweep then closes it
       again as aborted.
     - Complete only when the arrived mask covers the expected mask, aborted
       when an expected member that has not arrived is dead. One stage decides
       both, testing and clearing an open flag kept in flops, with the last
       write to each macro forwarded.
     - Bench run reductions (a fence of a missing member at every offset from
       3 cycles before to 70 after the last arrival, one close each).
   * - DR-7
     - serious
     - Entry 17 holds tag 0x2C and is retired with bits 2 and 3 of its payload
       flipped. The error response goes out with tag 0x20, which fails an
       unrelated transaction, and tag 0x2C is never answered.
     - The tag and return route are kept in both payload words, each under
       its own SEC-DED, and the good copy is used. With both words
       uncorrectable the entry is held as poisoned, nothing is sent and the
       interrupt is raised.
     - Bench run retire_ecc (double errors injected into each word and into
       both, on the response path and on the retire path). The message model
       runs both words uncorrectable on both paths, with no error.
   * - DR-8
     - serious
     - After a fabric reset alone, a new load to peer 9 takes entry 0 with
       epoch 0, and the late response to a load from before the reset, also
       entry 0 and epoch 0, matches it. A peer fenced and revived 16 times
       within a few hundred cycles likewise brings back an epoch while an old
       response is in flight.
     - A programmed quiet time. After a fabric reset, south responses are
       dropped and loads and atomics held off for it, and a revive is refused
       until it has passed since the peer's death.
     - Bench runs resets_fabric (old responses inside the hold-off, a new
       entry after it, ``reset_old_response``) and liveness (revives around
       the quiet time, epochs wrapped by sixteen fences,
       ``revive_epoch_wrap``). Message model variants 1 (no hold-off after a
       fabric reset) and 2 (no quiet time before a revive) give
       counterexamples.
   * - DR-9
     - serious
     - The slice's three macros in one column need 42.0 + 33.6 + 33.6 =
       109.2 um of height, and the outline was 90 um tall.
     - The macros stand upright side by side in R0 or MY, each pin edge
       facing at least 5 um of cells. The slice core is at least 50 um tall
       and the outline about 580 x 95 um, which the plan has since
       re-derived from the mean cell area of the first synthesis.
     - Layout runs plf_slice-place-1 to plf_slice-route-3, the last with
       SIGNOFF PASS. CI runs ``signoff run --early`` and the floorplan check
       ``scripts/check_floorplan.tcl`` (keep-outs, macro orientation) on the
       placed slice.
   * - DR-10
     - serious
     - Cores sized at synthesis for 54% and 48% end at 62 to 69% in the slice
       once scan flops (``SDFHx1`` is 25% larger than ``DFFHQNx1``) and the
       growth through clock tree and repair are added.
     - Each core is sized from the scan netlist plus the growth measured on
       the first routed run, and the outline is re-derived at RTL freeze.
     - Utilization check of ``scripts/check_floorplan.tcl`` on the routed
       partitions. It fails on the final databases, with 51.4% in the slice
       (run plf_slice-route-3) and 31.1% in the pruner (run
       plf_pruner-route-2) against 54% and 48%.
   * - DR-11
     - serious
     - The SRAMs alone draw 66 mW. With the top fed at single points on M9,
       its drop comes to about 3.9%, over its share of 2.0% and over the
       whole 3% budget.
     - The budget is split as 0.5% within each partition and 2.5% for the
       top, and the top is fed along its M9 straps under each bump pad.
     - Sign-off ``ir`` check at each level, with 3 mW for each SRAM. It
       passes in the slice (run plf_slice-eco-4) and the pruner (run
       plf_pruner-route-2). At the top (run plf-eco-5) it is open, because
       its analysis puts the current of each supply pin shape of a hardened
       partition on one node, and the project's spread-drop check (``make
       check-ir-plf``) stands in for it.
   * - DR-12
     - serious
     - A Vt swap gains about 15% of a cell delay, so a path at zero slack
       needs 8 to 11 swaps to find 38.5 ps. The 4% allowance of a slice (760
       instances) covers 69 to 95 such paths, and a base repaired only to
       zero slack can leave hundreds.
     - The base repairs setup with a 40 ps margin (a flow setting, not in the
       SDC), keeps SLVT at or below 24%, and is timed at 0.9615 ns before
       freeze.
     - Trial timing of the routed base at 0.9615 ns, with the failing
       endpoints of each level counted, runs trial-0.9615-1 to
       trial-0.9615-9.
   * - DR-13
     - minor
     - A region-map write takes the single-port SRAM in the cycle that a
       request needs it, and that request reaches the south pins after 6
       cycles instead of 5.
     - The slice holds ``pg<g>_req_ready`` low one cycle ahead of the write.
       DR-18 showed this to be incomplete, and its fix replaces this one. A
       request that meets the write now waits one cycle in IN, which the
       interface specification counts as a stall.
     - Bench run config_ahb (a region-map write during back-to-back stores
       takes one request slot, and requests before and after it see the old
       and the new word).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix in the interface specification
     - Covering test or run
   * - DR-14
     - serious
     - A store to a dead peer, or to a region that the map refuses, is
       forwarded, because the plan gives the error rule only for loads and
       atomics. Stores to a lost link fill the crossbar's queues towards it,
       and a refused store writes memory that the map protects.
     - Such a store is dropped and counted, sets ``STATUS.store_dropped``,
       and raises the interrupt.
     - Bench runs responses (stores to a dead peer and to refused regions,
       with the drop count and interrupt) and random (refused requests in the
       mix).
   * - DR-15
     - serious
     - Reduction 7 is aborted and then opened again under the same number. A
       late arrival meant for the aborted one is counted in the new one,
       which can then close as complete without that member's contribution.
     - Open, arrival and close carry a 2-bit generation, and an arrival whose
       generation does not match the open reduction is dropped and counted.
     - Bench run reductions (an arrival of the old generation after the
       number is reused with a new one).
   * - DR-16
     - serious
     - A load to peer 9 waits in ALLOC while its table is full, and peer 9 is
       fenced and then revived. The load, checked before the fence, is
       stamped with the current epoch and forwarded, and after the revive its
       response can match the entry of a newer load to peer 9 and deliver the
       wrong data.
     - CHK reads the epoch together with the dead bit and carries it to
       ALLOC. ALLOC allocates the entry as doomed and does not forward the
       request when the peer is dead, is fenced in that cycle, or has changed
       its epoch since CHK.
     - Bench runs fence_races (a load held in ALLOC by a full table across a
       fence and a revive of its peer, ``fence_during_alloc_stall`` and
       ``refence_during_retire``) and liveness (``alloc_epoch_wrap``).
       Pipeline model variants 2 (no re-check in ALLOC) and 7 (no fence flag
       in ALLOC) give counterexamples.
   * - DR-17
     - serious
     - A fabric reset sets the quiet-time register to 0, so the hold-off
       after the reset ends at once, and a response from before the reset
       can match a new entry with epoch 0.
     - ``QUIET`` resets to its maximum of 65535 ticks, and the hold-off
       compares the tick count with the current value of ``QUIET``.
     - Bench run resets_fabric (a late response just inside the hold-off, and
       a lower ``QUIET`` written during the hold-off).
   * - DR-18
     - serious
     - Holding ready low stops only new requests. A request that was already
       accepted into the skid buffer can need the region map in the cycle
       that a configuration write takes its single port.
     - The port is arbitrated. In the cycle of a configuration access, a
       request that needs the region map waits in IN.
     - Bench run config_ahb (a region-map write during back-to-back stores,
       so that an accepted request needs the region map in the write's
       cycle, and a write while a stalled crossbar holds loads and stores in
       the input stage, each of which gets exactly one outcome, judged
       against the old word and then, from the requests that waited in the
       input stage on, the new one).
   * - DR-19
     - serious
     - A reduction opened while none of its members is live never closes,
       because the close rules run only on arrivals and sweeps, and neither
       comes.
     - Every open passes once through the close stage, and an empty expected
       mask closes as aborted at once.
     - Bench run reductions (opens of an empty group and of a group whose
       members are all dead).

Found sound
-----------

The first review also recomputed these and found no fault: the five-stage
request path, the four-cycle spine, one allocation per cycle including an
entry freed and reused in one cycle, the full-table drain through the payload
read port, the 57 + 7 bit SEC-DED split, the 6 and 10 um channels against the
12 um cap, the pin counts per edge, about 640 horizontal tracks in the channel
against about 200 east-west nets, the port budgets against the wire from pin
to register at both clocks, and the availability in ASAP7 of the reset, scan,
clock-gate and latch cells.
