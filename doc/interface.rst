=============================
uop_cache: Interface
=============================

1. Overview
===========

``uop_cache`` sits between decode and rename in one core. The branch predictor
sends it fetch block addresses, and each address is looked up in the cache.
The outcome of each lookup is returned to decode, which then sends the decoded
instructions of the blocks that missed. A hit is delivered to rename from the
cached lines. A miss is cracked by the pair (vtype, VL) of its lookup,
delivered and installed. The back end sends pair updates and redirects. A
register port on ``rp_clk`` reaches the template store, the control register
and two counters. The 296-bit refill bus passes through in two register stages.

The content of each micro-op follows from the formats and cracking rules in
sections 4 to 6 of "uop_cache: Micro-Op Cache Block Specification". This
document gives what is seen at the ports of the base revision. Section 11 gives
the changes made by the two ECO revisions.

An edge is a rising edge of the port's clock, and a signal is high at edge
``e`` when it is sampled high there. On a valid/ready interface a transfer
happens at an edge where both are high. All outputs are driven by registers.
All inputs are registered before use, except ``ren_ready`` and ``refill_in``.

2. Ports
========

The ports are listed below with their clock and the value of each output while
its domain is in reset.

================ ===== === ======== ======== ======================================
Port             Width Dir Clock    In reset Function
================ ===== === ======== ======== ======================================
core_clk         1     in  --       --       Core clock, 1.176 ns
core_rst_n       1     in  core_clk --       Core reset, active low
rp_clk           1     in  --       --       Register-port clock, 5.0 ns
rp_rst_n         1     in  rp_clk   --       Register-port reset, active low
fetch_valid      1     in  core_clk --       Fetch request
fetch_addr       48    in  core_clk --       Fetch block address, bit 0 ignored
fetch_ready      1     out core_clk 0        Fetch request can be taken
dec_lookup_valid 1     out core_clk 0        Lookup outcome present
dec_lookup_hit   1     out core_clk --       Outcome, 1 hit and 0 miss
dec_valid        4     in  core_clk --       Decode slot valid
dec_inst         384   in  core_clk --       Four 96-bit decode slots
dec_credit       3     out core_clk 0        Credits returned, 0 to 4
be_vset_valid    1     in  core_clk --       Pair update
be_vtype         8     in  core_clk --       New vtype
be_vl            9     in  core_clk --       New VL
be_vset_ready    1     out core_clk 0        Pair update can be taken
be_redirect      1     in  core_clk --       Redirect, one-cycle pulse
ren_valid        8     out core_clk 0        Group slot valid
ren_uop          512   out core_clk --       Eight 64-bit micro-op slots
ren_ready        1     in  core_clk --       Rename takes the group
rp_req           1     in  rp_clk   --       Request level
rp_write         1     in  rp_clk   --       1 write, 0 read
rp_addr          12    in  rp_clk   --       Register address
rp_wdata         64    in  rp_clk   --       Write data
rp_ack           1     out rp_clk   0        Acknowledge level
rp_rdata         64    out rp_clk   held     Read data, valid while rp_ack is high
refill_in        296   in  core_clk --       Refill bus from L2
refill_out       296   out core_clk none     Refill bus to the instruction cache
scan_en          1     in  --       --       Scan shift enable
scan_in          40    in  --       --       Scan chain inputs
scan_out         40    out --       --       Scan chain outputs, low in the RTL
================ ===== === ======== ======== ======================================

Slot ``s`` is bits ``[96s+95:96s]`` of ``dec_inst`` and bits ``[64s+63:64s]``
of ``ren_uop``. Slot 0 is the oldest. The scan ports are connected by scan
insertion after synthesis.

3. Fetch and Lookup
===================

3.1 Fetch
---------

A fetch request is taken at an edge where ``fetch_valid`` and ``fetch_ready``
are high, and that edge is called ``t`` for its lookup. Bits 6 to 1 of
``fetch_addr`` select one of 64 sets, and bits 47 to 7 form the 41-bit tag.
``fetch_ready`` is low during reset, while the line builder holds the tag
macros, and while the 8-entry outcome queue may fill. The fetch source may
withdraw or change a request before it is taken, because ``fetch_addr`` is
sampled only at a transfer.

A hit that finds the stream idle, with rename ready, reaches rename six edges
after its fetch. The edges are shown below. The stage names are internal and
are given only for reference.

=============== ===== ===== ===== ===== ===== ===== =====
Edge            t     t+1   t+2   t+3   t+4   t+5   t+6
=============== ===== ===== ===== ===== ===== ===== =====
fetch transfer  yes
stage           F     T     W     D     X     O
ren transfer                                        yes
=============== ===== ===== ===== ===== ===== ===== =====

Blocks are delivered in program order. A miss waits until all older hits have
left the stream. A hit behind a miss waits until the miss has been delivered
and its install has ended or been dropped.

3.2 Lookup outcome
------------------

Each lookup gives one outcome on ``dec_lookup_valid`` and ``dec_lookup_hit``,
in fetch order and at most one at an edge. The outcome of a fetch taken at edge
``t`` is given at edge ``t+3``, later only by the cycles in which the line
builder holds the tag macros. The outcome has no ready, and decode must take it
when it is given. A lookup hits only when its set holds a valid head with the
address tag and the lookup's context. A lookup also misses while the cache is
disabled (section 7.2). A block of more than four lines always misses, because
it is not installed.

Decode must send the instructions of the blocks whose outcome is a miss, in
outcome order, and must drop the instructions of the blocks that hit. The
outcomes that decode drops after a redirect are given in section 5.2.

4. Decode
=========

4.1 Slots
---------

Decode sends up to four slots at an edge. A slot holds a decoded instruction
or a redirect marker. A marker has bit 95 set, and its other bits are ignored.
A fetch block ends with the instruction whose ``last`` bit (bit 94) is set.
The slots of a beat follow these rules:

* ``dec_valid`` is contiguous from slot 0.
* One beat may carry the end of one fetch block and the start of the next.
* Slots are taken in slot order, and a marker may share a beat with
  instructions.

4.2 Credits
-----------

The decode queue holds 24 slots. Decode holds no credits after reset and may
send a slot only with a credit, which the slot uses up. ``dec_credit`` returns
0 to 4 credits at each edge as slots leave the queue. A slot returns its credit
whether it is cracked or dropped, and a marker uses and returns a credit like
an instruction.

After ``core_rst_n`` is released the block returns all 24 credits, four at each
of six edges. The reset is registered at its pin, so the first credits come
one edge later than the release alone would give. The table below shows a
release at edge ``r``, the first edge at which ``core_rst_n`` is high.

=============== ===== ===== ===== ===== ===== ===== ===== ===== =====
Edge            r-1   r     r+1   r+2   r+3   r+4   r+5   r+6   r+7
=============== ===== ===== ===== ===== ===== ===== ===== ===== =====
core_rst_n      0     1     1     1     1     1     1     1     1
dec_credit      0     0     0     4     4     4     4     4     4
=============== ===== ===== ===== ===== ===== ===== ===== ===== =====

When decode registers its credits, the loop from a credit to the slot that
uses it and back is five cycles, so the credits never hold decode below four
slots a cycle. Kept instructions leave the queue at ``CRACK_WIDTH`` (2) a
cycle, as the cracker takes them, and slots dropped while a marker is owed
leave at four a cycle. The cracker emits at most one line a cycle and expands
a long form at one micro-op a cycle. On back-to-back misses of
single-micro-op instructions it takes two instructions a cycle.

5. Back End
===========

5.1 Pair update
---------------

A pair update is taken at an edge where ``be_vset_valid`` and
``be_vset_ready`` are high. ``be_vset_ready`` is low only during reset, and one
update can be taken at each edge. The pair is the value of ``be_vtype`` and
``be_vl`` together.

The context table holds eight pairs in least-recently-used order. An update
that matches a held pair makes that pair current. Any other update gives the
new pair the least-recently-used context and makes it current, and at the same
edge all lines of that context are cleared. This recycle counts as a flush for
builds in progress. After reset the reset pair (vtype 0x00, VL 0) is held and
current, and the other seven contexts are empty. Empty contexts are taken
before any held pair is recycled. Taking one is handled as a recycle that
clears no line but still counts as a flush. A context made current moves to the
most-recently-used position.

The pair of a lookup is the current pair at edge ``t+1``. A fetch taken at the
edge of an update, or earlier, is looked up and cracked with the previous pair,
and a fetch taken later with the new pair. Each micro-op of the block carries
that pair in its vtype and vl fields, whether the block hits or misses. The
table below shows an update to pair P at edge ``u``.

==================== ======== ======== ========
Edge                 u-1      u        u+1
==================== ======== ======== ========
be_vset_valid        0        1 (P)    0
pair of a fetch here previous previous P
==================== ======== ======== ========

An update alone changes only later lookups. The back end must send a redirect
with every update that changes the pair of fetches already made.

5.2 Redirect
------------

``be_redirect`` is a one-cycle pulse. It has no ready and is never refused. A
redirect at edge ``t`` discards every fetch taken at edges up to and including
``t``, and all work for them. Its effect at the ports is listed below.

================ =============================================================
Port             After a redirect at edge t
================ =============================================================
fetch            Transfers from t+1 are the new path.
dec_lookup_valid Outcomes at edges up to t+1 are old path and must be dropped
                 by decode. Later outcomes are new path.
ren_valid        Groups taken at edges up to t+1 may be old path. From t+2
                 only new-path groups are offered.
dec_valid        Slots are dropped and their credits returned until decode's
                 marker for the redirect has arrived.
================ =============================================================

The same rule is shown by edge below.

============== ========= ========= ========= =========
Edge           t-1       t         t+1       t+2
============== ========= ========= ========= =========
be_redirect    0         1         0         0
fetch          old       old       new       new
outcome        old       old       old       new
ren transfer   may be    may be    may be    new
               old       old       old
============== ========= ========= ========= =========

A cell marked new holds only new-path transfers, if there are any at that edge.

Decode sends one marker for each redirect, after its last old-path instruction
and at an edge later than ``t``. The block drops the slots in its queue at the
redirect and all slots that arrive while a marker is owed. Slots after the
last owed marker are kept, including those in the marker's own beat. The
block counts up to 31 owed markers, and decode must not owe more.

A pair update and a redirect at one edge apply in that order (section 10,
case 3). Pair updates during a core reset are ignored. With ``e`` and ``r`` as
in section 9.1, a redirect sampled at edges ``e`` to ``r`` is ignored and owes
no marker. One sampled at ``r+1`` or later owes one. Decode and the back end
are reset with the block, so no marker is owed when the reset ends.

6. Rename
=========

6.1 Groups
----------

A group is taken at an edge where ``ren_ready`` and any ``ren_valid`` bit are
high. A group of n micro-ops fills slots 0 to n-1, with n from 1 to 8.
Micro-ops reach rename in program order. For each fetch that is not discarded,
rename receives all micro-ops of its block, cracked with the lookup's pair,
whether the lookup hit or missed. Which ways the cache uses does not change
what rename sees.

A miss is delivered one line per group. A hit streams its lines in pairs. A
group is the rest of the first line from the current offset followed by the
start of the second line, up to 8 micro-ops. The second line is not used, and
the group is short, when it is in the same bank as the first, when no next line
is ready, or when the next block is a miss. The split of the stream into groups
is otherwise free in the base revision.

On a loop of hits whose lines alternate banks across block boundaries, 8
micro-ops are delivered at each edge. Blocks of one full line followed by a
line of 4 micro-ops are such a loop.

6.2 Stalls
----------

``ren_ready`` drives only the clock-gate enables of the output register and the
skid buffer, and one register. The stream and the cracker stop on that
registered copy, and the skid buffer holds the groups already in flight. No
group is dropped or delivered twice. The output register loads whenever it
holds no valid group, whatever ``ren_ready`` is, so rename may wait for
``ren_valid`` before raising ``ren_ready``. A valid group stays unchanged while
``ren_ready`` is low, unless a redirect or a core reset removes it. The table
below shows a stall of two edges.

============== ===== ===== ===== ===== =====
Edge           e     e+1   e+2   e+3   e+4
============== ===== ===== ===== ===== =====
ren_valid      G1    G2    G2    G2    G3
ren_ready      1     0     0     1     1
group taken    G1                G2    G3
============== ===== ===== ===== ===== =====

7. Register Port
================

7.1 Handshake
-------------

The register port uses a four-phase level handshake on ``rp_clk``. The request
level crosses to ``core_clk`` and the acknowledge level back through two-flop
synchronizers, and an access takes several cycles of both clocks. The phases are
listed below, with ``a`` to ``d`` as rising ``rp_clk`` edges in that order.

===== ======= ======= =========================================================
Edge  rp_req  rp_ack  Rule
===== ======= ======= =========================================================
a     rises   low     ``rp_write``, ``rp_addr`` and ``rp_wdata`` are stable
                      from here while ``rp_req`` is high.
b     high    rises   The access has been carried out. ``rp_rdata`` holds the
                      read data while ``rp_ack`` is high.
c     falls   high    The master has taken the result.
d     low     falls   A new request may rise after this edge.
===== ======= ======= =========================================================

All addresses are acknowledged, including unmapped ones. Each access is
idempotent, so an access repeated after a reset of either side is harmless. A
template access waits while a long form is expanding. With rename ready, an
access takes at most 6 ``rp_clk`` cycles plus 80 ``core_clk`` cycles from the
edge at which ``rp_req`` is sampled high to the edge at which ``rp_ack`` is
sampled high. ``rp_rdata`` changes only where ``rp_ack`` rises for a read,
except that the first acknowledge after a read abandoned by ``rp_rst_n`` may
load that read's data.

After ``rp_rst_n`` the front end takes no request for two ``rp_clk`` edges.
After ``core_rst_n`` the core serves no request for 16 ``core_clk`` cycles and
then carries out a request that is still pending. An access whose request fell
while the core waited for the template store is finished but not acknowledged.
These rules keep a stale acknowledge from answering a later request. The
crossing relies on the core reacting to a change of the request level within
4 ``core_clk`` cycles, so ``core_clk`` must be faster than twice ``rp_clk``
(4 ``core_clk`` cycles within 2 ``rp_clk`` cycles) while the register port is
in use.

7.2 Registers
-------------

The registers are listed below. Unlisted addresses read as zero and ignore
writes, and writes to read-only registers are ignored.

============== ====== ===== ===================================================
Address        Access Reset Contents
============== ====== ===== ===================================================
0x000 - 0x0FF  RW     --    Template store entry ``rp_addr[7:0]``, one
                            micro-op template in the micro-op format
0x100          RW     0x1   Control
0x102          RO     0     Hit count, 32 bits, wraps. Bits 63:32 read as 0
0x103          RO     0     Miss count, 32 bits, wraps. Bits 63:32 read as 0
============== ====== ===== ===================================================

The fields of the control register are below.

==== ====== ====== ===== =======================================================
Bit  Name   Access Reset Function
==== ====== ====== ===== =======================================================
0    enable RW     1     While 0, every lookup misses and nothing is installed.
1    flush  W1     0     A write of 1 flushes the cache. Reads as 0.
63:2 --     RO     0     Read as 0. Writes are ignored.
==== ====== ====== ===== =======================================================

The counters count the outcomes given on ``dec_lookup_valid``, old-path
outcomes included, and a lookup while the cache is disabled counts as a miss.
The template store's contents are undefined after power-up and are not changed
by either reset. A template write flushes the cache, and a template read has no
side effect. A flush or a change of the enable bit made by a register write is
in force for every fetch taken after ``rp_ack`` rises for that write. The line
builder reads the enable bit when it takes a block's last line and again when
it would set the chain's valid bits. A block looked up while the bit is 0 is
installed if the bit is 1 at both of those points. Clearing the enable bit is
not a flush. Lines installed earlier stay valid and hit again once the bit is
set, unless a flush, a recycle or the evictions of a build that had taken its
last line before the write have cleared them.

8. Refill Bus
=============

``refill_in`` is sampled at each edge and appears on ``refill_out`` two edges
later, with no reset and no other logic. The bus therefore also runs during a
core reset. The table below shows the delay.

============== ===== ===== ===== =====
Edge           e     e+1   e+2   e+3
============== ===== ===== ===== =====
refill_in      A     B     C     D
refill_out                 A     B
============== ===== ===== ===== =====

9. Resets
=========

9.1 Core reset
--------------

Both resets are active low. Each is synchronous to its clock and acts on that
domain only, and no port takes a transfer while the logic behind it is in
reset. Each reset must be asserted for at least 8 cycles of its clock, with the
clock running. The two resets may be asserted and released in any order.

``core_rst_n`` is registered at its pin, so the core enters and leaves reset
one cycle after the port. With ``e`` the first edge at which it is sampled
low, a transfer at edge ``e`` or ``e+1`` may still be taken and is then
discarded, and from edge ``e+2`` no core port is ready. With ``r`` the first
edge at which it is sampled high, the core outputs can change from edge
``r+1`` and are seen by the neighbours from edge ``r+2``. The effect of
``core_rst_n`` is listed below.

================== ============================================================
Item               During core reset and after its release
================== ============================================================
fetch_ready        Low during reset.
be_vset_ready      Low during reset.
dec_lookup_valid   Low during reset.
dec_credit         Low during reset. Then 24 credits as in section 4.2.
ren_valid          Low during reset. No group offered before the reset is
                   offered after it.
cache lines        All valid bits are cleared.
context table      The reset pair is held and current, the rest are empty.
control register   Returns to 0x1.
counters           Return to 0.
template store     Kept.
register port      The core side drops its acknowledge and raises none during
                   reset. A request still pending when the core leaves reset
                   is then carried out.
refill bus         Not reset.
================== ============================================================

9.2 Register-port reset
-----------------------

``rp_rst_n`` clears the front end's request and ``rp_ack``. An access that the
core has already seen completes in the core, and its acknowledge is absorbed.
A write can therefore take effect without being acknowledged. The front end
takes a new request only once the core's acknowledge is low. A request raised
just after the release can therefore wait longer than usual. The address,
write-data and read-data holding registers have no reset, so a reset of one
side does not change data that the other side may be sampling. ``rp_rdata``
keeps its last value and is valid only while ``rp_ack`` is high.

9.3 First access after a reset
------------------------------

After either reset a port can be used at the first edge that its handshake
allows. A fetch is taken once ``fetch_ready`` is high and a decode slot once a
credit has been returned. A register request may be raised at the first
``rp_clk`` edge after ``rp_rst_n`` is released, or held across a core reset.

10. Requests That Meet
======================

The table below gives the outcome wherever two requests meet on one address or
resource. Where the outcome is not fixed at the ports, the table says which
parts are free.

=== ========================= ==================================================
No. Requests                  Outcome
=== ========================= ==================================================
1   A lookup and an install   The install holds lookups while it reads and
    on one set                writes the tag macros, and ``fetch_ready`` is low
                              then. A lookup of the block being installed
                              misses before the chain's valid bits are set and
                              can hit after. Which of the two a lookup gets is
                              free. A lookup of another block in the set misses
                              if the install has evicted that block's chain.
                              Chains are evicted only while lookups are held
                              and no lookup is between the fetch register and
                              the outcome queue, and never while an
                              outcome-queue entry or the stream holds them.
                              Rename receives the same micro-ops in all cases.
2   The same block missing    Decode sends the block twice, and rename
    twice                     receives its micro-ops twice in order.
                              At most one chain is installed. The second build
                              is not started while the first is installing, or
                              is dropped because the set already holds a valid
                              head with that tag and context.
3   A pair update and a       The update applies first. Fetches taken up to the
    redirect at one edge      redirect's edge are discarded, and later fetches
                              use the new pair. A recycle caused by the update
                              clears its context's lines and drops the builds
                              in progress.
4   A pair update while a     The block is cracked with its lookup's pair. An
    missed block waits to be  update changes only later lookups unless a
    cracked                   redirect comes with it.
5   A flush write or a        All valid bits (for a recycle, those of one
    recycle during a build    context) are cleared at once, and the build is
                              dropped at install because its block was looked
                              up before the flush. Rename still receives the
                              block from the cracker.
6   A flush, a recycle or a   A chain held by the outcome queue or the stream
    template write while a    still delivers its old lines, because a flush
    hit is held               does not change the data macros and held ways are
                              not reused. After a template write these lines
                              hold micro-ops made with the old templates. A
                              lookup after the flush misses.
7   Enable cleared during a   The build is dropped. Chains that it has already
    build                     evicted stay cleared, and all other lines are
                              kept.
8   A template write during   The write waits until the long form being
    cracking                  expanded has finished. Each long form uses the
                              templates from before or after the write, never a
                              mixture, and different long forms of one block
                              can use different versions. The write flushes, so
                              the block is not installed. A block looked up
                              after the flush is cracked with the new
                              templates.
9   A template read during    The read waits until the long form has finished.
    cracking                  Nothing is flushed.
10  An install and a hit      Data and link writes are made only while the
    stream on the data and    stream is idle, and a hit behind a miss waits
    link macros               for the install to end or be dropped. Rename
                              sees program order.
11  A rename stall with the   The stream and the cracker stop, and the group on
    skid buffer full          the port stays until it is taken. Lookups go on
                              until ``fetch_ready`` falls, and decode slots
                              until the 24 credits are used. When
                              ``ren_ready`` returns, delivery resumes in order,
                              with nothing lost or repeated.
12  A redirect during a       Groups taken up to t+1 may be old path. Old-path
    rename stall              groups still held are removed, and from t+2 only
                              new-path groups are offered.
13  A redirect while decode   Slots are dropped, with their credits returned,
    still sends old-path      until decode's marker arrives. Slots after the
    instructions              marker are kept.
14  Several redirects before  Each redirect owes a marker, and slots are
    a marker                  dropped until the last owed marker has arrived.
15  A redirect during         The cracker abandons the block, the build is
    cracking or install       dropped, and none of its lines is offered after
                              t+1.
16  A register access while   The request waits, and no acknowledge is raised
    the core is in reset      during the reset. The access is carried out after
                              the release, on the reset state. A control write
                              then replaces the reset value, and a counter read
                              returns the count since the release.
17  A core reset during a     The core drops its acknowledge. A request still
    register access           high when the core leaves reset is carried out
                              again, which is harmless because each access is
                              idempotent. The repeated access never
                              acknowledges a later request. A repeated flush or
                              template write flushes again, and a control
                              register written just before the reset can read
                              back as its reset value or as the written value.
18  A register-port reset     ``rp_ack`` and the front end's request are
    during a register access  cleared. An access that the core has already
                              seen completes, and its acknowledge is absorbed.
                              The master repeats the access to learn its
                              result.
19  A counter read during     The read returns the count at one edge during the
    lookups                   access. Its order against the lookups is free.
=== ========================= ==================================================

11. Revisions
=============

Three revisions are built. Their differences at the ports are listed below.
Everything not named here is as in the base revision, and the changes of
``eco_a`` also hold in ``eco_ab``.

======== =====================================================================
Revision Change at the ports
======== =====================================================================
base     As described in sections 1 to 10.
eco_a    A group ends after any micro-op that writes vtype or VL, and its
         later slots are empty (section 11.1).
eco_ab   As eco_a, with the store bypass in bit 2 of the control register.
         While it is set, blocks that hold an overflow store are not installed
         and are delivered from the cracker (section 11.2).
======== =====================================================================

11.1 Groups in eco_a
--------------------

In ``eco_a`` a micro-op with ``vset`` set (bit 63) is always in the highest
valid slot of its group, and the next micro-op in program order is in slot 0
of the next group. The micro-ops, their order and their contents are those of
the base revision, and none is lost or delivered twice. The rules of
section 6.1 change as below.

* A miss is delivered one line per group, as in the base revision, because a
  line already ends after such a micro-op.
* In a hit, a first line of a pair that ends with a vset micro-op is not paired
  with a second line. The group is the rest of that line from the current
  offset, and the next line opens the next group at its slot 0. This also
  holds when the next line is the head of the next block, and when the line is
  entered at an offset.
* A second line that ends with a vset micro-op enters a group only whole, and
  its vset micro-op is then the last of the group.
* The output register and the skid buffer hold whole groups, so a rename stall
  never splits or merges them. After a redirect or a core reset the rule holds
  for every group offered.

The split of the hit stream into groups is otherwise free, as in the base
revision. The table below shows a block of three lines in alternate banks with
no block after it. Line A holds 5 micro-ops and ends with a vsetvli, line B
holds 8 and line C holds 3.

===== ======================== ========================
Group Base                     eco_a
===== ======================== ========================
1     A0 to A4, B0 to B2       A0 to A4
2     B3 to B7, C0 to C2       B0 to B7
3     --                       C0 to C2
===== ======================== ========================

The loop of section 6.1 holds no vset micro-op, and it delivers 8 micro-ops at
each edge in every revision. The hit latency of section 3.1 is unchanged. A
loop whose lines end with vset micro-ops can deliver fewer, because such a
line cannot share a group with the next line.

11.2 Store bypass in eco_ab
---------------------------

In ``eco_ab`` the control register holds the store bypass in bit 2. The
fields are listed below.

==== ====== ====== ===== =======================================================
Bit  Name   Access Reset Function
==== ====== ====== ===== =======================================================
0    enable RW     1     As in the base revision.
1    flush  W1     0     As in the base revision. Reads as 0.
2    bypass RW     0     When 1, blocks that hold an overflow store are not
                         installed.
63:3 --     RO     0     Read as 0. Writes are ignored.
==== ====== ====== ===== =======================================================

An overflow store is a segment store (form 18) of n x (nf + 1) > 8 micro-ops,
where n is the register count of the lookup's pair. Its position in its line
does not matter. A block that holds one is not installed while the bit is set, so each of
its lookups after the write that set the bit misses, and it is delivered from
the cracker. Other blocks are cached as in ``eco_a``.

Every write to the control register loads the bit from ``rp_wdata[2]``,
whatever bits 0 and 1 are, so a flush or a disable that must keep the bypass
writes bit 2 as 1. A read after a write of 0x7 returns 0x5. A write that sets
the bit while it is 0 flushes the cache, as a write of 1 to bit 1 does, and a
write that finds the bit set flushes only when its bit 1 is set. Clearing the
bit is not a flush, so lines installed while it was set stay valid. A template
write and a recycle keep the bit.

The table below gives the outcome where a lookup or a reset meets a control
write in ``eco_ab``. A fetch is before a write when it is taken before
``rp_req`` rises, after it when it is taken after ``rp_ack`` rises, and
during it otherwise. Rename receives the same micro-ops in every case, and
only the outcomes, the counters and the groups differ.

=== ========================= ==================================================
No. Requests                  Outcome
=== ========================= ==================================================
20  A lookup before a write   As in ``eco_a``. A hit can still stream a block
    that sets the bit         that holds an overflow store, and a chain that
                              the lookup installs is cleared by the flush.
21  A lookup during a write   The lookup sees the cache before or after the
    that sets the bit         flush. A block that holds an overflow store can
                              be installed before the flush and is then
                              cleared, and it is not installed after the
                              flush. Whether another block is installed is
                              free.
22  A lookup after a write    The cache is flushed. A block that holds an
    that sets the bit         overflow store misses and is not installed.
23  A lookup before or during A block that holds an overflow store is not
    a write that clears the   installed when rename takes its last micro-op
    bit                       before ``rp_req`` rises. Otherwise whether it is
                              installed is free.
24  A lookup after a write    Every block is cached as in ``eco_a``.
    that clears the bit
25  Two control writes close  A fetch follows row 22 or 24 for the last write
    together                  whose ``rp_ack`` rose before it, and rows 20, 21
                              or 23 for every later write. Where they differ,
                              the later write governs.
26  A core reset during or    The bit is 0 after the reset, and every block is
    after a write that sets   cached as in ``eco_a``. If ``rp_req`` is still
    the bit                   high from edge ``e`` to edge ``r+20``
                              (section 9.1), the core carries the write out
                              after the reset, and it sets the bit and flushes
                              by edge ``r+20``. A fetch after edge ``r+20`` then
                              follows row 22.
27  A register-port reset     The write may or may not have changed the bit.
    during a control write    Repeating a write that sets the bit and has
                              taken effect does not flush again.
=== ========================= ==================================================

While the bit is set, a loop that meets the conditions for certain hits in
section 7.7 of "uop_cache: Micro-Op Cache Block Specification", except that
some of its blocks hold an overflow store, misses on every lookup of those
blocks. Its other blocks hit as that section gives, with the write that set
the bit counted as a flush.
