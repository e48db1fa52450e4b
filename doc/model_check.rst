Protocol model check
====================

The fence, epoch and retirement rules of the slice are checked with two Murphi models before the transaction-table RTL is written. Both are checked with rumur, and both use the smallest size at which requests collide: 2 peers, 2 table entries and a 2-bit epoch. The message model follows every message between the requesters, the slice, the remote peers and the fence sequencer, one message per step. The pipeline model runs the slice cycle by cycle, with its table, shadow copy, doom compare, retire engine, response check and north response arbiter.

Running the models
------------------

You run both models with ``make model``. The target generates each verifier into ``build/model/``, compiles it with ``cc -O2 -mcx16 -lpthread``, runs it under a 300 s limit and prints its state count and run time. It then runs the counterexample variants and requires each of them to fail with its expected message. A run that times out, prints no result or passes where it should fail stops the target with an error. Each log, including the counterexample traces, stays in ``build/model/``.

A removed rule is selected by the constant ``MUTATION`` at the top of each model (0 is the design). ``make model-masked`` runs the variants that the models show to be covered by another rule.

Message model
-------------

``model/plf_messages.m`` contains:

* two requesters, each with at most one outstanding load or atomic, issuing loads, stores and atomics with an optional region refusal
* the slice check and allocation as one step, the table (valid, doomed, poisoned, peer, epoch, tag) and the shadow copy
* the response check, the retire engine and immediate errors
* the fence sequencer with fence, revive and refresh words, and a spine of two update words in order
* a fabric of three messages in which a peer answers a load or atomic, takes a store, or loses any message
* a fabric reset that clears the sequencer, the spine, the table and the shadow copy
* the double-uncorrectable payload case on both the response path and the retire path, which holds the entry as poisoned and sends nothing until software clears it

Pipeline model
--------------

``model/plf_pipeline.m`` contains the stages IN, CHK, ALLOC and OUT, each holding one request, and the table with valid, doomed, peer and epoch. One rule is one clock cycle, in which the environment supplies at most one north request, one update word and one south response. Inside the cycle the model sends OUT, runs the retire engine, checks the south response, answers or allocates in ALLOC, applies the doom compare, checks the peer in CHK, advances the stages and writes the update word into the shadow copy. Three requesters are needed so that ALLOC can stall on a full table. They are alike, so a new request is issued by any idle requester. The stalls are a full table in ALLOC and an immediate error in ALLOC that loses the north port, and the only bypasses are the same-cycle update word in CHK, ALLOC and the response check.

What the models leave out
-------------------------

=========================================== ======================================================================
Left out                                    Reason
=========================================== ======================================================================
RMAP stage in the pipeline model            With RMAP the run takes 367 s (2,078,496 states, no error). RMAP reads no fence state, so the stage only adds one cycle between IN and CHK. Set ``RMAP_STAGE`` to ``true`` to run it.
Atomics in the pipeline model               They take the load path. The message model issues them.
Region refusal in the pipeline model        It takes the dead-peer path in CHK. The message model issues it.
Refresh words in the pipeline model         They rewrite the shadow copy with its own value. The message model checks that every refresh word agrees with the shadow copy.
Spine delay in the pipeline model           The sequencer's word is written into the shadow copy in the cycle it is chosen. The message model keeps the spine as a queue of two words.
Skid buffers, crossbar back-pressure        The south request port and the north response port are always ready. The skid buffer of IN is one register with a combinational ready.
Payload, SEC-DED with one bad word          Both give an ordinary answer. Only the double-uncorrectable case is modeled, in the message model.
Lost messages of a live peer                The pipeline model loses only messages of a dead peer. A lost message of a live peer looks like a slow peer until that peer is fenced, and the message model covers it.
Stale and dropped-store counters            They do not change behaviour.
Quiet time as a count                       See below.
=========================================== ======================================================================

The quiet time is modeled by its purpose. After a death of peer p, the rule that marks the quiet time as passed is enabled only when no message of p is in the fabric. After a fabric reset, the hold-off ends only when no message from before the reset is in the fabric. The quiet-time register resets to its maximum value, so this holds from the first cycle after reset.

Properties
----------

============================================================== =====================================================================
Property                                                       How it is checked
============================================================== =====================================================================
Each load or atomic gets exactly one answer                    An answer to a requester with nothing outstanding fails an assert. The liveness property requires a way to answer all.
No stale response is delivered                                 A passed response must carry the requester and request of its entry, and that request must not be answered or abandoned yet (assert ``stale response delivered``).
No entry leaks                                                 Liveness: from every state, all requests can be answered and the table emptied. A poisoned entry is not valid.
The table drains after a fence                                 Every doomed entry is retired within ``ENTRIES`` cycles (pipeline model, assert).
No deadlock                                                    The same liveness property. Every state can reach an empty table with no request outstanding.
No request leaves OUT after its peer's fence decision          A request in OUT must see its peer alive with its own epoch in the shadow copy, and no fence decision for its peer may have reached the shadow copy since it was in CHK (pipeline model, assert).
A live entry carries its peer's current epoch                  Invariant in both models.
Each outstanding request is held in exactly one place          Invariant in both models.
Unexpected messages                                            A revive of a live peer, a fence of a dead peer, a skipped epoch, a refresh that disagrees with the shadow copy, or a doomed entry that is not valid each fail an assert.
============================================================== =====================================================================

Results
-------

Measured with ``make -f model/model.mk model`` and ``make -f model/model.mk model-masked`` on a 15-thread host shared with other jobs. The time includes the liveness proof, which runs on one thread and takes most of the pipeline run. A failing run stops at its first error, and its state count changes from run to run because the search is parallel.

============== ======== ======================================== =========== ====== =================================================
Model          Variant  Removed rule                             States      Time   Result
============== ======== ======================================== =========== ====== =================================================
messages       0        none                                     1,426,128   39 s   no error
pipeline       0        none                                     915,552     171 s  no error
messages       1        hold-off after fabric reset              3,122       0 s    stale response delivered
messages       2        quiet time before revive                 10,394,057  72 s   stale response delivered
messages       4        doom on a fence decision                 86          0 s    live entry with an old epoch
pipeline       2        re-check in ALLOC                        24,496      0 s    live entry with an old epoch
pipeline       3        CHK bypass and re-check in ALLOC         413         0 s    live entry with an old epoch
pipeline       5        free mask in the doom compare            136,828     3 s    doomed entry not valid
pipeline       7        fence flag in ALLOC                      431,521     11 s   request leaves OUT after its peer was fenced
messages       3        revive waits for the peer to drain       4,694,480   164 s  no error (covered by the quiet time)
pipeline       1        CHK bypass                               1,124,576   232 s  no error (covered by the re-check in ALLOC)
pipeline       4        epoch compare in ALLOC                   875,488     179 s  no error (covered by the fence flag)
pipeline       6        same-cycle fence in the response check   924,640     177 s  no error (covered by the free mask)
============== ======== ======================================== =========== ====== =================================================

Findings
--------

The epoch compare in ALLOC is not enough, so the allocation rule of the specification does not keep its own promise that no request to a peer enters OUT after that peer's fence decision. The compare is taken modulo the epoch width, and a revive is allowed while a request to that peer waits in ALLOC, because only table entries count as undrained. A request held in ALLOC behind a full table across as many fence and revive rounds as the epoch has values (4 in the model, 16 in the RTL) sees its CHK epoch again and is forwarded as live, although it was checked before the first of those fences (case ``alloc_epoch_wrap``). For a store this writes stale data into the revived peer. The pipeline model therefore adds a fence flag in ALLOC. It is cleared when a request enters ALLOC and set by every decision word that fences the peer of the request held there, and ALLOC allocates the entry as doomed, or drops the store, when the flag is set. The flag is one register and one 6-bit compare. Counting requests past CHK as undrained for the revive refusal would also close the hole. The specification must state one of the two.

Four rules are each covered by another rule, and the models find no failure when one of them alone is removed. They are kept as margin and are still tested on the bench:

* The same-cycle bypass in CHK is covered by the re-check in ALLOC. Without it, the request is allocated as doomed and retired with an error one cycle later instead of getting an immediate error. Without both, a load is forwarded after the fence (case ``fence_in_chk``).
* The refusal of a revive while entries of the peer are valid is covered by the quiet time, because the fence decision dooms every entry of the peer before the quiet time can pass.
* The epoch compare in ALLOC is covered by the fence flag.
* The same-cycle fence check on a south response is covered by the free mask in the doom compare. A response that passes in the cycle of the fence frees its entry, and the entry is not doomed, so the load still gets one answer.

The free mask in the doom compare is needed only in one corner. A request that waited in ALLOC over a fence and a revive of its peer is allocated as doomed in the revive cycle, and the next decision fences the peer again in the cycle the retire engine frees that entry (case ``refence_during_retire``).

Decisions
---------

These points are open in the plan and are decided as follows in both models.

* A load or atomic that CHK rejects (dead peer or refused region) carries an error mark into ALLOC, and ALLOC sends the immediate error. A store that CHK rejects is dropped in CHK.
* The north response port serves the retire engine first. A passing south response and the immediate error from ALLOC take turns, and the model lets either win when both are present, which covers any round-robin order. The south response port is not ready while the retire engine sends or while the immediate error has the turn, so a response is checked only in a cycle in which it can use the port. An immediate error that loses the port holds ALLOC and the stages behind it.
* A store in ALLOC is dropped and counted under the same conditions that allocate a load as doomed.
* The retire engine takes the lowest-numbered doomed entry. An entry freed in a cycle can be allocated from the next cycle on.
* CHK applies the same-cycle bypass only to a fence. A request in CHK in the cycle of a revive still sees the peer as dead.
* A poisoned entry stays allocated until software frees it or a fabric reset, but it never matches a response and does not count as an undrained entry of its peer for the revive refusal. Its requester gets no answer and learns of the loss from the interrupt.
* A fabric reset abandons every outstanding transaction without an answer. During the hold-off the request port is not ready and every south response is dropped.
* A revive decision reads the undrained status of the same cycle. A delay in that status only refuses more revives.
* A decision word with ``dead`` = 0 (a revive) clears ``dead[p]`` and keeps the epoch.

Bench cases
-----------

Each case below comes from a counterexample. Stages are named as in the RTL, where RMAP sits between IN and CHK. Every case is also run with the design rule in place, and its expected outcome is stated for that run.

``fence_in_chk``
   1. Send a load to peer p.
   2. Deliver the fence decision for p to the slice input register so that the update word is written in the cycle the load is in CHK.
   3. Expect an immediate error for the load, no request to p on the south pins, and no entry allocated. Repeat with the fence one cycle earlier and one cycle later (the load is then answered by an immediate error or allocated as doomed and retired).

``fence_during_alloc_stall``
   1. Fill the table with loads to peer p whose responses the bench holds back.
   2. Send a load L to peer p (or to q) so that it waits in ALLOC.
   3. Fence the peer of L while L waits.
   4. Release one held response, or let the retire engine free an entry.
   5. Expect L to be allocated as doomed and answered by the retire engine, never forwarded. A store in place of L is dropped and counted.

``alloc_epoch_wrap``
   1. Program the quiet time to its minimum.
   2. Fill the table with loads to peer q whose responses the bench holds back, and send a load or store L to peer p so that it waits in ALLOC.
   3. Fence and revive p 16 times, waiting out the quiet time before each revive, so that its epoch returns to the value L read in CHK.
   4. Release one response to q.
   5. Expect L to get an error (a store is dropped and counted), and nothing to p on the south pins until a new request to p passes CHK.

``refence_during_retire``
   1. Fill the table with loads to peer q, and send a load L to peer p so that it waits in ALLOC.
   2. Fence q, then fence p while L waits.
   3. Revive p after the quiet time, timed so that an entry is free and L is allocated as doomed in the revive cycle.
   4. Fence p again in the cycle the retire engine frees L's entry.
   5. Expect exactly one error response for L, the entry free afterwards, and no error response without a request.

``reset_old_response``
   1. Send a load L1 to peer p and let the peer answer it, holding the response in the crossbar model.
   2. Apply a fabric reset.
   3. Deliver L1's response one cycle inside the quiet time, and in a second run one cycle after it.
   4. Inside the quiet time, expect the response to be dropped and the request port not ready. After it, send a load L2 from the same requester to p (entry 0, epoch 0) and expect L2 never to receive L1's response.

``revive_epoch_wrap``
   1. Send a load L1 to peer p and let the peer answer it, holding the response.
   2. Fence p, so that L1 is retired with an error.
   3. Request a revive of p one cycle before the quiet time has passed since the death, and again one cycle after it.
   4. Expect the first revive to be refused and the second accepted. Deliver L1's response inside the quiet time and expect it to be dropped as stale.
   5. Repeat the fence and revive until the epoch of p returns to L1's epoch, and check that this takes at least 16 quiet times.

``fence_dooms_entry``
   1. Send a load to peer p and let it be allocated and forwarded.
   2. Fence p.
   3. Expect the entry to be doomed in the cycle the decision reaches the shadow copy, retired with one error response, and the late response from p to be dropped as stale.
