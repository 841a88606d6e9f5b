Alvine-EXP protocol models
==========================

The export sequencer and the burst coalescer carry the block's ownership and ordering
rules. Ring space is lent to primitive setup and comes back as credits, exports are
reported in the order in which they were accepted, and memory exports leave as AXI
bursts that L2 may take in any order that AXI4 allows. We checked these rules with two
small Murphi models before the RTL of either unit was written:

* ``model/murphi/export_messages.m`` follows the messages between the block and its
  partners, one message at a time.
* ``model/murphi/sequencer_pipeline.m`` follows the sequencer one ``clk`` edge at a
  time, with its registers and tables.

Both are run from the repository root by ``make -f model/murphi/model.mk model``, or by
``make model`` where the top Makefile includes ``model/murphi/model.mk``. The target
needs the Debian package rumur and a C compiler, builds under ``build/model``, and
fails when rumur is missing, when a model reports an error, or when a run goes past
five minutes. It is not part of CI.


Message model
-------------

The block is one agent. It holds the sequencer (free count, allocation pointer, done
queue), the ring and its read port, the coalescer with its two open lines, the burst
FIFO, the AW output register, the W holding register, and a FIFO of the done-queue tags
of the bursts between AW and B. Its partners are:

* The shader sequencer offers the first beat of an export, holds it until the block
  takes it, and checks every done against its own list of accepted exports.
* Primitive setup learns of parameter exports from their done, reads their entries in
  pairs, checks the data, and returns credits in allocation order.
* L2 takes AW and W, pairs the W beats of each burst with the oldest AW that has no
  data yet (every ID is 0), checks the pairing, and returns B in AW order.

L2 runs in one of three modes, chosen at power-on. In the first it takes AW and W in
any order. In the second (AW first) it takes a W beat only after the AW of its burst.
In the third (W first) ``axi_awready`` is high only while W data without an address is
offered or held. AXI4 allows a slave to insist on either order, so the block must make
progress against both.

A memory export is followed in 32-byte halves. Each half goes into one of the two open
lines. A half for a third line first closes the lower open line, and the export's last
half closes both, lowest first. A closed line becomes a row of the burst FIFO with its
strobes. The row's AW is offered from the address FIFO, and the row is read into the W
holding register only after its AW has been offered. Its two W beats then leave from
that register, and the row is free again.

``rst_n`` clears the whole core domain except the AXI write side. Primitive setup and
the shader sequencer are reset with it, as the core reset reaches them too, and L2 is
not. The AXI side sees the reset through a two-flop synchronizer, so it may offer more
AW requests before it knows. When it sees the reset it drops the rows whose AW was
never offered, sends the W beats of the others, takes every B, and only then lets the
core leave reset. ``por_n`` is modelled together with ``rst_n``, arriving before the AXI
side has seen the reset, and clears the AXI side and L2 at once.

The shader sequencer issues 4 exports after power-on and 2 after a reset, so every run
of the model ends. The quiet end (every export reported, every credit back, the AXI
side and L2 empty, the reset spent) has a rule of its own that does nothing, and any
other state with no rule enabled is reported as a deadlock. Runs with and without
``rst_n`` start from separate power-on states, so a reset cannot hide a deadlock in
normal traffic.

========================== ================================== ==============================
item                       model                              block
========================== ================================== ==============================
parameter ring             8 entries, granules of 4           2,048 entries
parameter exports          S = 1 and 2 (4 and 8 entries)      S = 1 to 16 (4 to 64 entries)
memory exports             an aligned line, two half lines    any address with
                           (S = 1 from the second half of a   ``addr[1:0]`` = 0
                           line), three lines (S = 2 from
                           the second half)
done queue                 2 entries                          32
burst FIFO                 2 rows                             64
bursts between AW and B    2                                  64
L2                         1 AW and 1 burst of W data held,   not bounded
                           2 B responses queued
credits                    pairs of entries, up to the        0 to 63 entries an edge
                           entries read
exports issued             4 after power-on, 2 after a reset  not bounded
========================== ================================== ==============================

Left out of the message model: the position ring, which follows the same rules with
its own counters, color exports, discarded exports, B error responses and
``done_error``, ``ring_rsp_ready`` (primitive setup takes the data of the bank read),
partial entries, thread masks, ``CTRL.ENABLE`` and the AHB side. A parameter export
writes all its entries in one step. Only one ``rst_n`` is modelled, and ``por_n`` only
together with it, because ``por_n`` alone clears the block and L2 at once and leaves
nothing to check. The coalescer in the model waits for a free burst row before it
closes a line. The block cannot stall a pass after E1, so the rows must be reserved
at E1 (decision 14).


Pipeline model
--------------

The pipeline model has one rule for a ``clk`` edge. Its parameters are the inputs of
that edge: the first pass that E1 offers, whether the export at E1 passes its last
pass on, the credit count, and the completion pulses of the color and memory back
ends. A second rule asserts ``rst_n`` for an edge and clears every register. The
sequencer's registers are the free count, the allocation pointer, the credit register,
the done queue (kind, base, error, wave and complete flag of each entry, with head,
tail and count) and the done port. At each edge:

1. E1 asks for allocation with the first pass of an export. The grant uses registers
   only: the free count against 4*S, and the count of open exports against the queue
   size. Credits sampled at this edge and a queue entry freed at this edge do not count.
2. The head entry leaves on the done port if its complete flag was set before this
   edge, and frees its queue entry.
3. Completion pulses set complete flags. ``ring_done`` comes at the E7 edge of the
   export's last pass, six edges after that pass left E1. ``drop_done`` comes at the
   edge at which the last pass of a discarded export leaves E1. ``col_done`` and
   ``mem_done`` may come at any later edge, in order within each back end, and
   ``mem_done`` with or without an error.
4. The free count takes the allocation off and the credit register on, and the credit
   register takes the count of this edge.

An export has 16 beats, so the last passes of two exports leave E1 at least 16 edges
apart and at most one of them is between E2 and E7. The model lets them leave as
little as 7 edges apart, which keeps that property and lets every other input change
in between. A first pass may be offered on the edge after the previous export's last
pass, so allocation overlaps the previous export's flight.

======================= ================================== ===========================
item                    model                              block
======================= ================================== ===========================
parameter ring          8 entries, granules of 4           2,048 entries
export kinds            parameter (S = 1 and 2), color,    also position
                        memory, discarded
done queue              3 entries                          32
E1 to E7                6 edges                            6 edges
credits an edge         none, one entry, or every entry    0 to 63 entries
                        primitive setup holds
======================= ================================== ===========================

Three entries is the smallest queue at which the done port can fall behind
(counterexample 3). Left out of the pipeline model: the position ring, every pass but
the last one of an export, the skid buffer and ``rf_ready``, back-end readiness at E1
(color and memory passes always issue), the minimum latency of the color and memory
back ends, the status outputs and ``ERR.CREDIT``. ``rst_n`` is one edge, because the sequencer is
held in reset for the whole AXI drain and keeps nothing across it.


Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - property
     - message model
     - pipeline model
   * - ownership
     - An entry is allocated only after its reader has credited it, and a parameter
       export writes only entries it owns. Free count, credits in flight and owned
       entries add up to the ring. A burst row is written only when it is empty.
     - Free count, credit register, entries held by primitive setup and entries
       allocated to open exports add up to the ring. The allocation pointer follows
       the oldest unread entry. Credits never raise the free count above the ring.
   * - data
     - Primitive setup gets, at each bank read, the data of the export that it reads.
       L2 pairs every W beat with the AW of its own burst, beats in order, ``WLAST`` on
       the second. A closed line carries the strobes of exactly the halves that its
       export wrote.
     - ``done_base`` is the next entry in allocation order for parameter exports and
       0 for the others. ``done_error`` is high for discarded exports and for memory
       exports with an error response.
   * - order
     - Done arrives in acceptance order, once for each export.
     - Done arrives in acceptance order (kind and wave). The done port is in step with
       the completion pulses: it leaves on the edge after the oldest open export's
       pulse, or on the edge after the previous done.
   * - deadlock
     - No state other than the quiet end has no rule enabled, in each L2 mode, with
       and without ``rst_n`` and its drain.
     - Allocation waits only for a queue entry or ring space, which the model's grant
       states directly. The done port never idles while the oldest open export is
       complete.
   * - unexpected messages
     - A B response with no burst outstanding or for an export that is not open, a
       read response with no request outstanding or out of order, and a done with no
       export outstanding are errors.
     - ``ring_done`` with no parameter export in flight and a second completion pulse
       for one export are errors.

Both models undefine every field that holds no value (an idle register, an empty queue
entry, a freed ring entry), and reading such a field is an error in rumur.


Results
-------

Both models pass. These are the runs of ``make -f model/murphi/model.mk model`` with
rumur 2025.02.02 from Debian, 4 threads, on the shared 15-core machine:

======================= ============ ============= ========= ========
model                   states       rules fired   time      result
======================= ============ ============= ========= ========
export_messages         16,612,364   91,925,906    78 s      no error
sequencer_pipeline      3,077,352    57,389,784    128 s     no error
======================= ============ ============= ========= ========

The pipeline model was also run once with an age counter for every export and the
corrected latency rule of decision 3 asserted at each done. It passed with 6,974,676
states in 403 s on 3 threads, which is over the five-minute limit, so the make target
does not run it. The model that the target runs checks the done port against the
completion pulses instead, which gives the same latencies with the pulse timing of
decision 4.

Rumur's ``liveness`` properties were tried on an early, smaller cut of the message
model and dropped, because their check had not finished five minutes after the 31
million states of that cut were explored. Deadlock is checked as described above
instead.

Each model was seen to fail on a planted bug, which was then removed:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - model
     - planted bug
     - first failure
   * - message
     - ring space freed when the done leaves instead of when credits arrive
     - invariant "every entry is free, on its way back as a credit, or owned" at the
       first done (4 steps). With that invariant removed, "ring entry allocated before
       its reader credited it" when the next export is accepted (6 steps).
   * - pipeline
     - ``ring_done`` marks the newest queue entry instead of the tag it carries
     - "done port out of step with completions" at edge 8, when a parameter export's
       pulse marks the export behind it
   * - pipeline
     - ring space freed when the done leaves instead of when credits arrive
     - invariant "ring entries are free, returning, read or allocated, exactly once
       each" at edge 8


Decisions
---------

Writing the models forced these choices where *Alvine-EXP interface* or *Alvine-EXP
pipeline and internal buses* is silent or wrong. Each was checked in the models as
stated here.

1. **Credits follow the response.** Primitive setup may return a credit for an entry
   only after it has taken the read response that carries it. The interface says only
   that credits come in allocation order, and a credit for an entry whose request is
   accepted but not yet read lets a new export overwrite it first (counterexample 1).
2. **W does not wait for AW.** The interface says that AW is offered no later than the
   first W beat. ``axi_wvalid`` must also never wait for ``axi_awready``, or a slave
   that waits for W data before it takes the address deadlocks the block
   (counterexample 2).
3. **Done latency.** The rule "within 3 edges after it is done, or later when an older
   export is still not done" cannot hold, because the done port reports one export an
   edge and several exports can become done together (counterexample 3). The rule we
   checked is: an export's done leaves within 3 edges after it is done, or on the edge
   after the done of the export before it, whichever is later.
4. **Completion pulse timing.** ``ring_done`` is high in the cycle that ends with the
   E7 edge, so the done leaves 1 edge after the last entry is written. ``col_done`` and
   ``mem_done`` are registered and come 1 edge after the last word or the last B, so
   the done leaves 2 edges after. ``drop_done`` is high while the last beat of a
   discarded export is in E1 and is sampled at the edge at which it leaves, so the done
   leaves 3 edges after that beat was accepted. A registered ``drop_done`` makes it 4
   (counterexample 4). Up to four pulses (ring, color, memory, discarded) come at one
   edge for different tags, and the sequencer takes them all.
5. **Credit timing.** A credit sampled at edge k is in the free count after edge k+1,
   and an allocation that needs it can be granted at edge k+2 at the earliest.
6. **No bypass into allocation.** A queue entry freed by a done at edge k can be
   allocated at edge k+1 at the earliest, so with 32 exports open the 33rd waits one
   edge longer than a bypass would make it.
7. **The shader sequencer holds an offered beat.** ``rf_valid`` stays high with the
   same beat until it is taken. The deadlock of design review row 3 needs it, because a
   shader sequencer that could withdraw a parameter export and offer a memory export
   instead would close the open line.
8. **Burst FIFO pointers survive ``rst_n``.** The pointers of the burst FIFO and the
   tag FIFO belong to the AXI side and are reset only by ``por_n``. When the AXI side
   sees ``rst_n`` it moves the write pointer back to the first row whose AW was never
   offered, which drops those rows.
9. **Bursts offered while the reset is synchronized.** The AXI side sees ``rst_n``
   through ``core_rst_seen``, two edges late, and may offer AW for a waiting row in
   those edges. Such a burst is finished in the drain like any other. A burst can
   therefore still start at the first or second ``clk`` edge after ``rst_n`` asserts,
   and none starts later.
10. **B attribution.** Each burst's done-queue tag enters a FIFO when its AW is
    offered and leaves with its B. AW waits while that FIFO is full. It is as deep as
    the burst FIFO (64). During the drain B responses are taken and not attributed.
11. **Inputs during reset.** Credits and completion pulses are ignored while
    ``core_rst`` is high, the drain included. No legal source drives them then,
    because primitive setup and every back end are reset with the core.
12. **Read side after reset.** ``ring_req_ready`` rises 2 edges after ``rst_n``
    rises, which can be before the drain ends, so the read side of ``exp_ring`` must be
    released by the reset without the drain extension. Otherwise it would accept a
    request while in reset. Primitive setup has nothing done to read until then.
13. **AHB during the drain.** The interface gives an ERROR response while the core
    domain is in reset "or in the 2 clk cycles after". The core registers stay in
    reset until the drain ends, so the ERROR window should last until ``core_rst``
    falls. This was noticed while writing the reset rules and is not modelled.
14. **Burst rows reserved at E1.** A memory pass carries at most 32 bytes, so it
    touches at most two lines. With two lines open it can push one out and, as the
    export's last pass, close two more, so it may need three burst rows. The
    coalescer's ``mem_ready_e1`` must count free rows, three a pass, rather than
    passes. Not modelled.


Counterexamples
---------------

Each trace is given at the ports. Model sizes are scaled where a test needs it.

**1. A credit before the response lets a new export overwrite the entry.** Message
model, with primitive setup allowed to credit entries whose request has been accepted:

1. Parameter export A (S = 1) is accepted and gets entries 0 to 3. Parameter export B
   (S = 2, 8 entries) is offered and waits for space.
2. A's entries are written and its done leaves with ``done_base`` 0.
3. A request for entries 0 and 1 is accepted and read. A request for entries 2 and 3
   is accepted, and its bank read waits.
4. Primitive setup returns 4 credits (entries 0 to 3). They are added, and B is
   accepted into entries 0 to 7 and writes them.
5. The waiting bank read returns B's data for a request that asked for A's.

Test (bench run workload): the bench's primitive setup asserts that no credit covers an
entry whose response it has not taken. A directed case reads the last pair of an
export while sustained FP32 parameter exports write the same banks, with
``ring_rsp_ready`` low for 10 cycles on that response. Credits for the earlier pairs are
returned meanwhile, and for the last pair only after the response is taken. The
response must carry the export's data.

**2. W waiting for the AW handshake deadlocks against a W-first slave.** Message model,
with the W holding register loaded only after ``axi_awready``, L2 in W-first mode:

1. An aligned memory export (one line) is accepted and its line is closed.
   ``axi_awvalid`` rises.
2. Two parameter exports follow. The first is accepted and fills the done queue, the
   second waits at its first beat.
3. L2 keeps ``axi_awready`` low until ``axi_wvalid`` is high, the block keeps
   ``axi_wvalid`` low until ``axi_awready``. Nothing moves again.

The same happens in the drain when ``rst_n`` asserts with ``axi_awvalid`` high and not
yet accepted. Test (bench runs backpressure and axi_drain): an L2 responder that drives
``axi_awready`` high only in cycles where ``axi_wvalid`` is high or W data without an
address is held. Run an aligned FP32 memory export followed by 33 parameter exports,
and expect every done. Repeat with ``rst_n`` asserted in the cycle after
``axi_awvalid`` rises, and expect the drain to end and ``rf_ready`` to rise.

**3. Three exports done together.** Pipeline model, edges counted from the first
grant:

======= =================================================================================
edge    event
======= =================================================================================
1       color export C is granted at E1 (one pass in the model), tag 0
8       memory export M is granted, tag 1
13      C's last word is sent and M's last B is taken
14      discarded export D is granted with its first pass, tag 2. ``col_done`` and
        ``mem_done`` are sampled.
15      D's last pass leaves E1 (its last beat was accepted at edge 13), ``drop_done``.
        The done of C leaves.
16      the done of M leaves
17      the done of D leaves, 4 edges after D and every export before it were done
======= =================================================================================

Test (bench run done_order): send a color export C, a memory export M and an export D
with format 7, back to back. Hold C's last word by withholding ``col_credit`` and M's
last B by holding ``axi_bvalid`` low, and release both so that the last word is sent
and the last B is taken at the edge at which D's sixteenth beat is accepted. Expect the
dones of C, M and D on three consecutive edges, in that order, and check each against
the rule of decision 3.

**4. A registered ``drop_done`` is one edge late.** Pipeline model, a discarded export
alone from idle: its last pass leaves E1 at edge 2, two edges after its last beat was
accepted, the registered pulse is sampled at edge 3, and the done leaves at edge 4.
Test (bench runs illegal and latency): from idle, one export with an illegal descriptor,
and ``done_valid`` high no later than 3 edges after its sixteenth beat is accepted.

**5. A partial last line left open (design review row 3).** Message model, with the
coalescer closing the lower line at the last beat and keeping a partial highest line
open for the next export to merge into:

1. A memory export M (S = 1) starts in the second half of a line. Its first line is
   closed and sent, and its second line, half written, stays open.
2. Parameter export P1 is accepted and fills the done queue. P2 waits at its first
   beat.
3. M's done waits for a B that only a later memory export could cause, P1's done waits
   for M's, and primitive setup has nothing to credit.

Test (bench run done_order): an FP32 vec4 memory export at 0x1020 followed by 40
parameter exports, with primitive setup crediting only what it has read. Expect every
done, M's first, with the burst of line 0x1000 strobed on bytes 32 to 63 and the burst
of line 0x1400 on bytes 0 to 31.

**6. Resetting the AXI side with the core (design review row 5).** Message model, with
``rst_n`` clearing the burst FIFO, the AXI registers and the tag FIFO:

1. A memory export to one aligned line is accepted. AW and both W beats are accepted.
2. ``rst_n`` asserts before the B response. The block forgets the burst.
3. L2 returns the B, and the block has no burst outstanding.

Test (bench run axi_drain): assert ``rst_n`` in the cycle after the second W beat of a
burst is accepted, with L2 holding its B for 20 cycles. ``rf_ready`` must stay low until
the B is taken. Offer a new export in the first cycle in which ``rf_ready`` is high.
Expect its done, ``ERR.AXI`` clear, and no W beat of the new export paired with the old
burst. Repeat with ``rst_n`` between the two W beats.

Counterexamples 2, 5 and 6 come from variants of the message model that follow the
design choices that the design review and decision 2 rejected. Counterexamples 3 and
4 come from variants of the pipeline model with the latency rule as first written and
with a registered ``drop_done``. Counterexample 1 comes from a variant of primitive
setup. None of these variants is kept in the repository. The committed models pass
with the choices above.

Differences from the RTL as built
---------------------------------

Three decisions above were taken differently in the RTL, and the models were not
rerun on them:

* Decision 10: the coalescer keeps one address and tag entry per export, 32 deep,
  rather than a 64-deep tag FIFO filled when AW is offered. Rows are freed only by their
  B responses and at most 32 exports are open, so AW never waits on the tag store.
* Decision 12: the ring's read side is held in reset through the AXI drain, together
  with the rest of the core, and ``ring_req_ready`` rises only when the drain has ended.
  No port then accepts a request while the logic behind it is in reset.
* Decision 4: ``drop_done`` is a registered pulse, but it leaves the issue stage on the
  edge on which the last beat is taken there, so a lone discarded export is still
  reported within 3 edges of its last beat. ``ring_done`` and ``mem_done`` are each
  registered once more than in the model, so those dones leave 2 edges after the last
  entry is written and 3 edges after the last B, within the same rule.
