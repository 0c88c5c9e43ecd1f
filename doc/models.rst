=============================
uop_cache: Protocol Models
=============================

1. Overview
===========

Two protocols of ``uop_cache`` are checked with the explicit-state model
checker Rumur before their RTL is final. The register-port model covers the
four-phase handshake of "uop_cache: Micro-Op Cache Block Specification",
section 9.1, across ``rp_clk`` and ``core_clk`` with the resets of section
10.2. The set-pipeline model covers lookup, outcome queue, hit streaming,
install, flush, context recycle and redirect (sections 6 and 7) cycle by cycle
on two sets. Both models are in ``model/murphi`` and run with ``make model``.

Each model is built at the smallest size at which requests collide. A state
that receives an input it does not expect stops the run with an assertion, and
every field that is not in use is held undefined, so that idle contents do not
multiply the states.

2. Register-Port Model
======================

2.1 Structure
-------------

The model ``rp_handshake.m`` has one rule for an ``rp_clk`` edge and one for a
``core_clk`` edge. The two rules interleave freely, so either clock can run
any number of edges between two edges of the other. A two-flop synchronizer is
two registers in the receiving domain, and its delay is set by the order of
the edges. Metastability resolving either way is the same as the edge falling
just before or just after the change.

The state of the model is listed below.

================= ============ ================================================
Part              Clock        State
================= ============ ================================================
Master            rp_clk       phase, ``rp_req``, write, address, write data
Front end         rp_clk       phase, request to the core, ``rp_ack``,
                               ``rp_rdata`` register, quiet count
Ack synchronizer  rp_clk       two stages
Holding registers rp_clk       write, address, write data (no reset)
Req synchronizer  core_clk     two stages
Core side         core_clk     phase, acknowledge, dropped bit, captured access,
                               read-data holding register (no reset)
Registers         core_clk     template entry (no reset), control bit (reset 1)
================= ============ ================================================

The master reads and writes two addresses with one-bit data. Address 0 stands
for a template entry and address 1 for the control register. An access on the
core side can wait any number of cycles, as a template access does while a
long form expands. Each reset is a pulse that can come at any edge. On
``rp_rst_n`` the master either abandons its access or, when it is outside that
reset, keeps ``rp_req`` high.

2.2 Properties
--------------

The checks are listed below. The first five are assertions at the point where
the value is used.

=========================================== ===================================
Check                                       Where
=========================================== ===================================
Acknowledge only after the access was       master, at the edge it sees
carried out for this request                ``rp_ack``
Read data belong to this request            master, same edge
Read returns an allowed value               core, when it reads for the
                                            current request
Holding registers do not change while the   core, when it captures them
core's second request stage is high
Read data do not change while the front end front end, when it loads
captures them, and ``rp_rdata`` stays       ``rp_rdata``, and master while
constant while ``rp_ack`` is high           ``rp_ack`` is high
Handshake completes once resets stop        liveness property
=========================================== ===================================

An allowed read value is the last acknowledged write to the address. A write
abandoned by ``rp_rst_n`` may or may not have taken effect. After a
``core_rst_n`` inside or after a write's handshake, the control register may
also read as its reset value, because the core repeats a write that is still
pending when it leaves reset.

2.3 Decisions
-------------

The specification leaves open how the two sides recover from a reset of one
of them. The model settled the points below, and each one was removed once to
confirm that the model then fails.

1. The core side keeps a dropped bit from capture to completion. It is set
   whenever the synchronized request is low. A dropped access is finished but
   not acknowledged, and the core then takes the request level again. Without
   it, an access waiting for the template store acknowledges a newer request
   that arrived after an ``rp_rst_n``.
2. After ``rp_rst_n`` the front end loads no request at the first two
   ``rp_clk`` edges. With one quiet edge the old acknowledge is still in the
   second synchronizer stage and is taken for the new request. With none the
   holding registers change while the core still sees the old request.
3. After ``core_rst_n`` the core serves no request for 16 ``core_clk`` cycles,
   until its dropped acknowledge has left both ``rp_clk`` stages. Without it a
   repeated read rewrites the read-data register while the front end captures
   it on the old acknowledge.
4. ``rp_rdata`` is a front-end register loaded when ``rp_ack`` rises. Driven
   straight from the core's holding register it changes under ``rp_ack`` when
   the core repeats a read after its reset.
5. The front end starts on the level of ``rp_req``, so a master that holds its
   request through ``rp_rst_n`` is served.

The model relies on one timing fact. The core reacts to a change of the
front end's request within four ``core_clk`` cycles (4.7 ns), which is inside
two ``rp_clk`` cycles. An ``rp_clk`` edge that would come later is held back
until the core has settled. Items 2 and 3 depend on this fact, so they hold
only while ``core_clk`` is faster than twice ``rp_clk`` (4 ``core_clk`` cycles
within 2 ``rp_clk`` cycles).

2.4 Left Out
------------

The model has one template entry and one control bit with one-bit data. The
counters and the flush bit are not modelled. Scan shift is not modelled.

3. Set-Pipeline Model
=====================

3.1 Structure
-------------

The model ``set_pipeline.m`` has one rule for a ``core_clk`` edge. At each
edge the environment may offer a fetch and one of: a template write, a pair
update that selects the other context, a pair update that recycles a context,
a redirect, or a recycle together with a redirect. The pipeline stages follow
section 7.1. Stage T reads the valid row and the tag entries and captures the
context. Stage W writes the outcome entry. The stream reads the lines of the
chains it holds, and a miss at the head of the outcome queue is cracked and
installed in the steps of section 7.7.

The victim step follows step 3 of section 7.7 and is taken once an edge. The
builder first looks for a free way in each bank that the chain needs. When a
bank lacks one, the build is dropped if that bank also holds no line of a
chain whose head is not held. Otherwise one such chain with a line in a short
bank is evicted, and the step is taken again at the next edge. The model
evicts the chain with the lowest head way, where the RTL rotates, because the
choice of ways does not change what the stream delivers.

The sizes are listed below.

====================== ======================================================
Item                   Size
====================== ======================================================
Sets                   2
Ways                   2 a set, one in each bank
Addresses              3 (two in set 0, one in set 1)
Chain length           1 or 2 lines
Outcome queue          2 entries
Contexts               2, over 3 pairs
Stream                 2 held chains (current and next)
Builds                 1 at a time
====================== ======================================================

The length of a block depends on its address, its pair and the template
contents, so a recycle or a template write changes what a block must look
like. Each line holds its address, pair, template version and line index in
place of micro-ops.

3.2 Properties
--------------

The checks are listed below.

=========================================== ===================================
Check                                       Kind
=========================================== ===================================
Every line read by the stream is the next   assertion at the data read
line of the block, pair and template
version of the lookup, and the chain ends
after the block's last line
Every valid line holds its context's        invariant
current pair and the current templates
Valid chains are whole and every            invariant
continuation line belongs to a valid head
One valid head for an address and context   invariant
in a set
Lines of every held chain are unchanged     invariant
(no pointer into a reused way)
Tag macro used by one client an edge        assertion
Pipeline drains once the inputs stop        stuttering deadlock check
=========================================== ===================================

Program order is kept by construction. The queue is in fetch order, the
stream takes only the head entry, and a miss is cracked only when the stream
is empty. After the inputs stop, the model adds a tick to the drained state,
so any other state that no edge changes is reported as a deadlock.

3.3 Decisions
-------------

The points below were settled by the model. Each one was removed once, and the
model then failed.

1. A chain hit by the lookup in stage W is pinned like one in the outcome
   queue. Otherwise a lookup whose valid read came before an eviction writes
   its entry after the victims are chosen, and the builder overwrites the
   chain that it will stream. Holding lookups from the builder's tag read until
   the victims are chosen is an equal fix.
2. The builder uses the tag macros only at an edge where the fetch register is
   empty, because stage T reads them at every edge where it is full.
3. A build is dropped at step 5 after any flush since its lookup, including a
   template write at the edge of its tag write.
4. A recycle marks every outcome entry flushed, including the entry that stage
   W writes at the same edge. Two pair updates with new pairs on the two edges
   after a fetch otherwise install that block's lines under a context that
   now names another pair.
5. The data and link write of step 4 waits only for an idle stream. A miss at
   the queue head keeps every younger hit out of the stream, so the wait ends.

The lookup in stage W needs no flush mark of its own. A recycle takes the
least recently used context, which is never the context current at that edge,
and the lookup is in the queue before the next update.

3.4 Left Out
------------

The cracker delivers a whole block in the edge after the miss reaches the
queue head and the stream is empty, so decode stalls are not modelled. Lines
carry no micro-ops, so compaction, the output register and rename stalls are
out of scope. Chains of three and four lines, and with them the link macro
reads, are not modelled. The cache enable bit, the outcome report to decode,
``core_rst_n`` and blocks longer than four lines are left out.

A way is free in the model when its line is invalid and no held lookup or
chain names it as its head or second line. Section 6.3 decides it from the
head way that the invalid line records instead. That rule keeps every line of
a chain cleared while held from reuse, as the model does, and also keeps any
other invalid line that records the same head way, such as a line of an older chain
or a line never installed since a core reset. The model clears the recorded
head way with the valid bit to keep the states down, so those extra lines are
free in the model. The rule of section 6.3 was run once on a copy of the model
that keeps the head way of invalid lines and starts every line at way 0. It
found no error and no deadlock in 23,699,040 states, but took 735 s, past the
300 s limit, so ``make model`` does not run it.

The victim step runs while lookups continue, because the model pins stage W
in place of holding lookups (section 3.3, item 1). A lookup can then pin a
chain after the first eviction of a build, and the build is dropped at a later
edge although it has evicted a chain. A copy of the model with an assertion
against such a drop failed after 3,538,828 states. With lookups also held
through the victim step, as the RTL holds them from its tag read until the
ways are chosen, the same assertion held over 6,179,972 states.

The model keeps a miss at the queue head until its install has ended or been
dropped. The RTL takes the miss off the queue when the cracker starts the block,
and holds every younger hit out of the stream until the install has ended, so
the order of installs and hits is the same. The model was not rerun with the
RTL's order, so that difference is unchecked.

A version with two ways in each bank (four a set) was run with four threads.
It was stopped at the 300 s limit after 10.1 million states, with 0.41 million
still queued and no error found, so the checked model has one way in each
bank.

4. Results
==========

The runs of ``make model THREADS=2`` on the final models gave the figures
below. A layout run shared the machine, so the times are only a guide.

============== ========== =========== ======= =====================================
Model          States     Rules fired Time    Result
============== ========== =========== ======= =====================================
rp_handshake   888,244    4,575,960   29 s    no error, liveness proved
set_pipeline   4,585,872  23,684,162  155 s   no error, no deadlock
============== ========== =========== ======= =====================================

The runs with one rule removed are listed below. Each was made on a copy of
the model with the one change shown.

===================== ============================================= ======================================
Run                   Change                                        Result
===================== ============================================= ======================================
rp_no_sticky          no dropped bit on the core side               acknowledge without the access
rp_no_quiet           front end loads at the first edge after reset holding registers changed under a
                                                                    live request
rp_quiet_0            one quiet edge only                           acknowledge without the access
rp_no_holdoff         core serves at once after ``core_rst_n``      read data captured while changing
rp_rdata_wired        ``rp_rdata`` from the core's register         ``rp_rdata`` changed while ``rp_ack``
                                                                    high
rp_ack_sync_reset     ``rp_rst_n`` clears the ack synchronizer      no error (789,840 states)
sp_no_pin             stage W not pinned                            held chain lost its lines
sp_tag_port           builder ignores the fetch register            tag macro claimed twice
sp_no_flush_drop      no drop at step 5                             valid line with a stale pair
sp_no_queue_mark      recycle marks no outcome entry                valid line with a stale pair
sp_no_mark_on_write   entry written at the recycle edge unmarked    valid line with a stale pair
sp_stuck_install      data write waits for an empty queue           deadlock
sp_no_dup_check       no duplicate check at step 1                  two heads for one address and context
sp_hold_lookups       stage W not pinned, lookups held from the     no error (4,191,960 states)
                      tag read to the tag write
sp_evict_first        one chain evicted before the check that       no error (4,585,520 states)
                      enough ways can be freed
sp_spare_head_only    drop check counts the head bank only          deadlock
===================== ============================================= ======================================

The set-pipeline runs up to ``sp_hold_lookups`` were made before the victim
step had its drop check. No property of the model sees whether a build evicts
a chain before it is dropped (``sp_evict_first``), because an evicted chain
was not held and only costs later hits, which the model does not count. The
check is still needed for progress. In ``sp_spare_head_only`` a two-line build finds
the other bank's way held by a hit queued behind the miss, evicts nothing and
never ends.

The ``make model`` target was also run once with the core's dropped check
removed from ``rp_handshake.m``. The verifier stopped with an error trace after
372,072 states and make returned an error. The file was then restored and the target
passed.

5. Running
==========

``make model`` at the top of the repository calls ``make -C model/murphi``.
The target generates each verifier with ``rumur``, compiles it with
``gcc -O2 -mcx16`` and runs it with a 300 s limit. It fails when a verifier
reports an error, runs out of time, or leaves no summary line. Build products
go to ``build/murphi``. The thread count is set by ``THREADS`` (default 4).
