==========================
uop_cache: Design Review
==========================

1. Reviews
==========

The plan of ``uop_cache`` was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of
the design itself. Each finding is a fault shown by a failing case. The later
changes to the architecture had a second review, and the two functional ECOs
had one of their own. All findings are settled in "uop_cache: Micro-Op Cache
Block Specification" or, where an ECO bench did not run a case, in that bench,
and the tables give the section that now holds each fix or rule.

A finding is serious when its case gives wrong micro-ops, loses data or misses
a target of the specification. It is minor when it only costs performance that
no target covers. A case that a bench did not run takes the severity of the
fault that it let pass.

2. Review of the Plan
=====================

The findings on the plan are listed below.

=== ================================== ======== ================================ =======================
Id  Failing case                       Severity Fix (specification section)      Covered by
=== ================================== ======== ================================ =======================
R1  The second line of a chain (set 9, serious  All lines of a chain are in the  replace, set_pipeline
    way 6) is reused by a later miss            head's set and record its head
    while its head (set 5, way 1)               way. Chains are evicted whole,
    stays valid, and the next fetch of          and chains held by the outcome
    the chain streams the other                 queue or the stream are not
    block's micro-ops after its first           evicted (6.2, 6.3, 7.7).
    line. A hit waiting behind a miss
    loses its line the same way.
R2  With ``ren_ready`` low on one edge serious  A skid buffer holds the groups   stalls
    in four, a cracker group is lost,           in flight, and the stream and
    and each rewind of the stream               the cracker stop on the
    costs two bubbles. Hits fall to             registered ``ren_ready`` (8.3).
    about 2 micro-ops a cycle.
R3  Blocks of 8 + 4 micro-ops deliver  serious  The link entry holds the next    workload (8.0), replace
    8, 4, 8, 4 (6.0 a cycle), because           and next-but-one pointers, so    (two heads in one bank)
    one pointer is found a cycle and a          the pair advances by two lines.
    chain's last line can share a bank          A new head goes in the bank
    with the next head.                         opposite the last line delivered
                                                before it. The sustained figure
                                                is defined on loops whose lines
                                                alternate banks (6.2, 7.5, 7.7).
R4  With three fetches back to back,   serious  Lookups take the head's next     SRAM assertions (all
    the third lookup reads the link             pointer from its tag entry and   runs), workload, misses
    macro while the first chain                 do not read the link macro. Data
    streams from it. Each tag                   and link writes are made only
    read-modify-write also blocks all           while the stream is idle, and
    sets.                                       lookups are held during each tag
                                                read-modify-write (6.2, 7.5,
                                                7.7).
R5  An 8-instruction loop at LMUL 1    serious  Decode is given each outcome and workload (decode at 4 a
    could hit at 8 micro-ops a cycle,           sends only the blocks that       cycle)
    but each outcome waits for decode,          missed, so hits do not wait for
    at 4 instructions a cycle, to send          decode (7.2). This replaces the
    its block for dropping. Delivery            plan's drop count (S1).
    settles at 4.
R6  A template write at cycle 104      serious  Outcome entries and the build in longforms, flush,
    flushes at 105, but a build begun           progress record each flush, and  set_pipeline. ECO B
    at 103 sets its head valid at 108           a build of a block looked up     only on eco_ab
    with the old expansion. Setting             before a flush is dropped at
    the ECO B bit during a build                install (7.7, 7.8). The ECO B
    leaves an overflow store cached.            bit is checked at install.
R7  With ``ren_ready`` low, the        serious  Every clock-gate enable includes reset_core
    clock-gated output register keeps           its domain's reset (10.2).
    ``ren_valid`` at 8'hFF through
    ``core_rst_n``, and rename takes a
    stale group after the release.
    Gated valid rows keep stale bits
    the same way.
R8  Two 15 um refill columns, eight    serious  Width from the data row (about   floorplan script,
    16.72 um macros and four 22 um              268 um) and height from area.    ``signoff run --early``
    channels need 251.76 um of a 252            The template macro moves to the
    um core before halos, and 267.76            tag and link row, and each
    um with 2 um halos. A flop cannot           refill bit is repeated in the
    drive the 253 um refill run within          channels (13, 14).
    the slew limit.
R9  Credits out, ``dec_valid``, port   minor    The queue has 24 slots (8.1).    misses (2.0), credits
    register, queue write and credit
    return take five cycles, so a
    16-slot queue holds decode to 3.2
    instructions a cycle on misses.
=== ================================== ======== ================================ =======================

3. Review of the Architecture Changes
=====================================

The findings on the changed architecture are listed below.

=== ================================== ======== ================================ =======================
Id  Failing case                       Severity Fix (specification section)      Covered by
=== ================================== ======== ================================ =======================
S1  On a loop of cached 8-instruction  serious  Each outcome goes to decode in   workload, misses
    blocks, hits retire a block a               fetch order on
    cycle while decode sends half a             ``dec_lookup_valid`` and
    block. The count of hit blocks              ``dec_lookup_hit``, and decode
    still to drop grows without limit           sends only the blocks that
    and overflows.                              missed. There is no drop count
                                                (7.2).
S2  A pair update between a block's    serious  A block is cracked with its      contexts, redirects,
    lookup and its cracking makes the           lookup's pair, held in the       set_pipeline
    cracker use the new pair, and the           outcome queue. An update that
    lines are cached under the old              changes the pair of fetches
    context.                                    already made comes with a
                                                redirect, and a recycle flushes
                                                builds in flight (5.1, 7.3,
                                                7.4).
S3  A continuation line stays valid    serious  All lines of a chain are in the  replace, set_pipeline
    after its head is evicted. When             head's set and record the head
    the head's way holds another chain          way in the valid array. A
    and the stale line is later chosen          chain's valid bits change only
    as victim, clearing its recorded            together, in one cycle (6.2,
    head invalidates that other chain.          6.3).
S4  ECO A ends a group after a         serious  In the base a line ends after    contexts, misses. Group
    micro-op that writes vtype or VL,           such a micro-op and its pointer  end only on eco_a
    but the stream has already                  carries a vset_end flag, so the
    advanced past the micro-ops after           ECO only stops pairing after a
    it, and they are lost.                      flagged first line (6.1, 6.2).
S5  After a redirect, old-path         serious  Decode sends one marker slot per redirects
    instructions still arrive from              redirect after its last old-path
    decode and cannot be told from the          instruction, and the block drops
    new path, so they are cracked.              all slots while a marker is owed
                                                (7.3).
S6  A reset of one domain clears a     serious  The holding registers have no    reset_rp, reset_core,
    register-port address, write-data           reset, and after an ``rp_clk``   rp_handshake
    or read-data register while the             reset a new request is loaded
    other domain samples it. A write            only once the core's acknowledge
    lands at a wrong address or a read          is low (10.2).
    returns wrong data.
=== ================================== ======== ================================ =======================

4. Review of the Specification
==============================

Writing the interface document and the protocol models worked further cases
through the specification. The faults they showed are listed below, each with
the model run or testbench run that failed on the case before the fix.

=== ================================== ======== ================================ =======================
Id  Failing case                       Severity Fix (specification section)      Covered by
=== ================================== ======== ================================ =======================
D1  A core reset falls after the core  serious  The core serves no request for   rp_handshake,
    acknowledged a read. The master             16 cycles after its reset,       reset_core, reset_rp
    moves on, and the core repeats the          ``rp_rdata`` is a front-end
    old read after its reset, so its            register loaded when ``rp_ack``
    late acknowledge answers the next           rises, and an access whose
    request with the old data.                  request fell while it waited is
                                                not acknowledged (9.1).
D2  A lookup that has read the valid   serious  Ways are chosen and chains       set_pipeline, replace
    row in stage T but not yet written          evicted only while lookups are
    its outcome entry holds no chain.           held and stages T and W are
    The builder evicts that chain and           empty (7.7).
    reuses its ways, and the lookup
    streams the new block's lines.
D3  A context recycle in the same      serious  The outcome entry written in the set_pipeline, contexts
    cycle as a lookup's outcome write           cycle of a flush records it too
    leaves that entry unmarked, and             (7.8).
    its build is installed under the
    recycled context.
D4  The line builder takes the tag     serious  The builder takes the tag macros set_pipeline, SRAM
    macros at an edge at which stage T          only at an edge at which the     assertions
    reads them for a lookup.                    fetch register is empty (7.2).
D5  After ``rp_rst_n`` the front end   serious  The front end loads no request   rp_handshake, reset_rp
    loads a new request while an old            at the first two ``rp_clk``
    acknowledge is still in the                 edges after its reset (9.1).
    synchronizer, and takes it as the
    new request's acknowledge.
=== ================================== ======== ================================ =======================

5. Review of the ECO Changes
============================

Cases worked through sections 16 and 17, the RTL patches and the eco_a and
eco_ab benches gave the findings below, and each run in the last column fails
on the lower revision or on the wrong RTL that its row names.

=== ================================== ======== ================================ =======================
Id  Failing case                       Severity Fix (specification section)      Covered by
=== ================================== ======== ================================ =======================
E1  Line A ends with a vsetvli and is  serious  A first line whose vset_end flag misses, redirects,
    entered at offset 5, or is the              is set is not paired, at any     stalls, reset_core on
    last line of its chain. Paired              offset and across chains. The    eco_a and eco_ab,
    with the next line of the chain,            output register and the skid     failing on the base RTL
    or with the next chain's head, its          buffer hold whole groups (16.1,
    group carries micro-ops after the           16.2, 16.4).
    vset micro-op.
E2  The wording "do not fit in one     minor    An overflow store has more than  longforms on eco_ab,
    line (more than 8)" also makes a            8 micro-ops, wherever it starts. failing with 8
    vse of 3 micro-ops that starts at           Only a vsseg can be one, when n  micro-ops taken as
    slot 6 an overflow store.                   x (nf + 1) > 8 (5.2, 17.1).      overflow
E3  With the bypass set, software      serious  Every control write loads bit 2, flush, reset_rp on
    flushes with a write of 0x3 and             only a change from 0 to 1        eco_ab, failing with a
    ends the bypass unknowingly.                flushes, and clearing keeps the  flush on every setting
    Whether a setting write repeated            lines. A write abandoned by      write and with clearing
    after ``rp_rst_n`` flushes again,           ``rp_rst_n``, to any register,   as a flush
    and whether an abandoned one took           may or may not take effect (9.1,
    effect, was not stated.                     17.2, 17.5).
E4  With the bit checked at install,   serious  The bit is read when the builder flush on eco_ab,
    as first planned, the cracker has           takes the block's last line. A   failing with the check
    already dropped its mark for the            later setting write flushes, and at install. The flush
    block, and the block is cached. A           a flush at the valid-set edge    edge is E5
    flush at the edge at which the              drops the build (7.7, 7.8,
    valid bits are set had no stated            17.3).
    outcome.
E5  In no run is a build dropped only  serious  None in the RTL (7.7). A recycle contexts on eco_a and
    by a flush or recycle at the edge           is swept across the install      eco_ab, failing on that
    at which it sets its valid bits,            edge, after an install under     builder
    because the recycle sweep ends two          another context has left that
    cycles short of that edge. A                context in the ways.
    builder that ignores that edge
    passes. A recycle there leaves the
    chain valid under the recycled
    context, and the next pair to take
    it hits micro-ops of the old VL.
E6  A block whose overflow store ends  serious  None in the RTL, which keeps the longforms on eco_ab,
    before the block's last line is             mark to the block's last line    failing on that cracker
    never built and then looked up              (17.1, 17.3). Such a block joins
    again while the bit is set. A               the boundary loops.
    cracker that clears its mark at
    every line passes, and caches the
    block.
E7  No run sets the bit with the       serious  None in the RTL (17.2). A write  longforms on eco_ab,
    enable bit 0. A control unit that           of 0x4 and one of 0x5 follow an  failing on that control
    flushes only when the write also            install loop.                    unit
    enables passes, and a chain cached
    before a write of 0x4 still
    streams its overflow store after
    0x5.
E8  No loop holds blocks with an       minor    None in the RTL, which drops the longforms on eco_ab,
    overflow store while the bit is             build at its last line (17.3,    failing on that builder
    set, although 17.4 makes the other          17.4). The generator counts only
    blocks of such a loop certain               installed blocks against a
    hits. A builder that drops such a           loop's set and bank limits, and
    build only at install, after                one loop fills a set beside two
    taking ways, evicts the other               overflow blocks.
    chains and passes.
E9  No redirect falls while the        minor    None in the RTL (17.3). A        redirects on eco_ab,
    cracker marks a block with an               redirect is swept across the     failing on that cracker
    overflow store. A cracker that              cracking of such a block, and
    keeps the mark across the redirect          the next block must hit.
    passes, and drops the build of the
    next block.
E10 While the bit is set, no block     minor    None in the RTL, which marks     longforms on eco_ab,
    with a segment load or reduction            form 18 only (17.1). Such blocks failing on that cracker
    of more than 8 micro-ops is                 join the boundary loops.
    checked to hit. A cracker that
    marks every long form passes, and
    keeps those blocks out of the
    cache.
E11 No run holds a setting write       minor    None in the RTL (17.5). The      reset_core on eco_ab,
    across a core reset, and the                testbench takes the bit as set   failing on the eco_a
    testbench took the bit as unknown           after edge r+20 when ``rp_req``  RTL
    after such a reset, so the rule             stayed high, and three writes
    that the write is carried out by            are held across a reset.
    edge r+20 went unchecked.
=== ================================== ======== ================================ =======================

6. Coverage
===========

A name in the last column refers to one of the following:

- a testbench run, started as ``+test=NAME`` (workload, misses, contexts,
  redirects, stalls, credits, longforms, replace, flush, refill, reset_core and
  reset_rp), which sign-off also runs on the netlists
- a Murphi model run by ``make model`` (rp_handshake and set_pipeline)
- the assertions against two users of one SRAM in a cycle, placed in the units
  that own the SRAM ports
- the floorplan script, and ``signoff run --early`` on the placed database

A figure in parentheses is the one that the run must print, such as
``FIGURE hit_uops_per_cycle 8.0`` for workload and
``FIGURE miss_insts_per_cycle 2.0`` for misses at the chosen
``CRACK_WIDTH`` of 2. The ECO B part of R6 and the
group end of S4 belong to the eco_ab and eco_a revisions, and the base runs do
not cover them.
