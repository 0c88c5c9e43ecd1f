=============================================
uop_cache: Micro-Op Cache Block Specification
=============================================

1. Overview
===========

``uop_cache`` caches the micro-ops of RISC-V fetch blocks between decode and
rename in one core of a 96-core server processor. Every fetch address from the
branch predictor is looked up. A hit streams up to four chained lines of cached
64-bit micro-ops and delivers 8 micro-ops per cycle to rename. A miss waits for
the block's decoded instructions, cracks them by the block's vector type and
vector length, delivers the micro-ops and installs them as lines. The 296-bit
L2-to-instruction-cache refill bus passes through the block in two register
stages of its own.

The block is one flat level (top module ``uop_cache``) in ASAP7 at 850 MHz
(1.176 ns) at SS, 0.63 V, 100 C. It holds 12 fakeram macros and about 47,000
standard cells. Three revisions are built from one checkout: ``base``,
``eco_a`` and ``eco_ab``.

The decoded-instruction cache of the AT&T Hobbit CPU, described in
"Hobbit Enables Personal Communicators" (section "The Hobbit CPU"), keeps the
next address of each entry inside the entry. The link array of this block
follows that idea: each line carries its successors, so a chain streams without
a new lookup.

2. Terms
========

The following terms are used throughout.

============== ==============================================================
Term           Meaning
============== ==============================================================
fetch block    The instructions from one fetch address up to and including
               the first instruction marked ``last`` by decode.
pair           A (vtype, VL) value. ``be_vtype[7:0]`` and ``be_vl[8:0]``.
context        One of eight table entries naming a recent pair (3 bits).
line           Up to 8 micro-ops in slots 0 to n-1, with its count n.
chain          The 1 to 4 lines of one cached fetch block, all in one set.
head           The first line of a chain. Only heads are looked up.
group          The micro-ops that rename takes in one handshake.
flush          Clearing every valid bit at once.
============== ==============================================================

3. Ports
========

All ports are synchronous to ``core_clk`` except the register port and
``rp_rst_n``, which are synchronous to ``rp_clk``. Handshakes are valid/ready
and transfer on a rising edge where both are high, except where noted. Every
output is driven by a register, and every input is registered before use,
except ``ren_ready`` (section 8.3) and the refill bus (section 12).

The ports are listed by interface below.

================ ========= ===== ============================================
Port             Width     Dir   Description
================ ========= ===== ============================================
core_clk         1         in    Core clock, 1.176 ns
core_rst_n       1         in    Core reset, active low, synchronous
rp_clk           1         in    Register-port clock, 5.0 ns, asynchronous
rp_rst_n         1         in    Register-port reset, active low, synchronous
scan_en          1         in    Scan shift enable
scan_in          40        in    Scan chain inputs
scan_out         40        out   Scan chain outputs
fetch_valid      1         in    Fetch request valid
fetch_addr       48        in    Fetch block address (bit 0 ignored)
fetch_ready      1         out   Fetch request accepted when high
dec_valid        4         in    Decoded instruction slot valid
dec_inst         384       in    Four 96-bit decoded instruction slots
dec_credit       3         out   Credits returned this cycle (0 to 4)
dec_lookup_valid 1         out   Lookup outcome valid
dec_lookup_hit   1         out   Lookup outcome: 1 hit, 0 miss
be_vset_valid    1         in    Pair update valid
be_vtype         8         in    New vtype
be_vl            9         in    New VL
be_vset_ready    1         out   Pair update accepted when high
be_redirect      1         in    Redirect, one cycle pulse, never refused
ren_ready        1         in    Rename takes a group when high
ren_valid        8         out   Group slot valid, slots 0 to n-1
ren_uop          512       out   Eight 64-bit micro-op slots
rp_req           1         in    Register-port request level
rp_write         1         in    1 write, 0 read
rp_addr          12        in    Register address
rp_wdata         64        in    Write data
rp_ack           1         out   Register-port acknowledge level
rp_rdata         64        out   Read data, valid while rp_ack is high
refill_in        296       in    Refill bus from L2
refill_out       296       out   Refill bus to the instruction cache
================ ========= ===== ============================================

Slot ``s`` of a bus is bits ``[96s+95:96s]`` of ``dec_inst`` and
``[64s+63:64s]`` of ``ren_uop``. Slot 0 is the oldest.

The scan ports are present in the RTL with ``scan_out`` driven low. Scan
insertion connects them after synthesis.

4. Formats
==========

4.1 Decoded instruction
-----------------------

Decode sends each instruction as the 96-bit word below. Bits 52 to 0 carry
decode's own information and are ignored by the block.

======== =========== ========================================================
Bits     Field       Meaning
======== =========== ========================================================
95       marker      Redirect marker (section 7.3). Other fields are ignored.
94       last        Last instruction of its fetch block
93:88    form        Instruction form (section 5.2)
87:83    vd          Destination register
82:78    vs1         First source register (or scalar rs1)
77:73    vs2         Second source register
72:70    nf          Segment field count minus one
69:53    imm         Immediate and function bits
52:0     --          Ignored
======== =========== ========================================================

4.2 Micro-op
------------

Each micro-op is the 64-bit word below.

======== =========== ========================================================
Bits     Field       Meaning
======== =========== ========================================================
63       vset        The micro-op writes vtype or VL
62       first       First micro-op of its instruction
61       last        Last micro-op of its instruction
60:55    op          Operation
54:50    vd          Destination register
49:45    vs1         First source register
44:40    vs2         Second source register
39:37    field       Template step ``j`` (long forms), else 0
36:34    reg         Register step ``r`` (or ``k`` for widening forms)
33:26    vtype       vtype of the pair used for cracking
25:17    vl          VL of the pair used for cracking
16:0     imm         Immediate and function bits
======== =========== ========================================================

Register fields wrap modulo 32.

4.3 Pair
--------

``vtype[2:0]`` is vlmul and ``vtype[5:3]`` is vsew. Bits 7:6 (vma, vta) are
carried but do not change the expansion. The element width is
SEW = 8 << vsew for vsew 0 to 3, and 64 for vsew 4 to 7. The register group
size is LMUL = 1, 2, 4 or 8 for vlmul 0 to 3, and 1 for every other vlmul.
VLEN is 256 bits.

The register count of a pair is::

    n = min(LMUL, max(1, ceil(VL * SEW / 256)))

so n lies between 1 and 8. A pair is reset to vtype 0x00 and VL 0 (n = 1).

5. Cracking
===========

5.1 Expansion
-------------

Every instruction of a fetch block is cracked by the pair of the block's
lookup (section 7.2), never by a pair that arrives later. Its micro-ops are
numbered in order, and ``first`` and ``last`` mark the ends. The fields of a
micro-op are set by the instruction's kind.

========= ============ =========================================================
Kind      Micro-ops    Fields of micro-op i
========= ============ =========================================================
ONE       1            op = form, vd, vs1, vs2, imm from the instruction
VSET      1            as ONE, and vset = 1
VEC       n            as ONE, with r = i. vd + r, vs2 + r, vs1 + r only
                       where the form groups vs1. reg = r
WIDE      min(8, 2n)   as ONE, with k = i. vd + k, vs2 + (k >> 1),
                       vs1 + (k >> 1) only where the form groups vs1.
                       reg = k
LONG      n x len      r = i / len, j = i mod len. Template word
                       T = store[base + j]. vset, op and imm from T.
                       vd = T.vd + vd + r, vs1 = T.vs1 + vs1,
                       vs2 = T.vs2 + vs2 + r. field = j, reg = r
========= ============ =========================================================

Every micro-op carries the pair's vtype and VL. Fields not named are zero.
The fault-only-first load (form 8) sets ``vset`` on its last micro-op,
because it writes VL.

5.2 Form table
--------------

The common-form table is fixed in the cracker. Forms 21 to 63 are reserved and
cracked as kind ONE.

==== ================== ===== ============= ================================
Form Instruction        Kind  vs1 grouped   Long form base and length
==== ================== ===== ============= ================================
0    scalar             ONE   --            --
1    vsetvli            VSET  --            --
2    vsetivli           VSET  --            --
3    vsetvl             VSET  --            --
4    vle (unit stride)  VEC   no            --
5    vse (unit stride)  VEC   no            --
6    vlse (strided)     VEC   no            --
7    vsse (strided)     VEC   no            --
8    vleff              VEC   no            -- (vset on last micro-op)
9    integer .vv        VEC   yes           --
10   integer .vx        VEC   no            --
11   integer .vi        VEC   no            --
12   float .vv          VEC   yes           --
13   vwadd.vv           WIDE  yes           --
14   vwmul.vx           WIDE  no            --
15   mask logical       ONE   --            --
16   vmv.x.s            ONE   --            --
17   vlseg              LONG  --            base 0x00, len nf + 1
18   vsseg              LONG  --            base 0x08, len nf + 1
19   vredsum            LONG  --            base 0x10, len 2
20   vfredosum          LONG  --            base 0x18, len 4
==== ================== ===== ============= ================================

An instruction has at most 64 micro-ops (form 17 or 18 with nf = 7 and n = 8).
Forms 5, 7 and 18 are stores. A store of more than 8 micro-ops is an overflow
store, whatever its position in its line.

5.3 Template store
------------------

The 256 x 64 template store holds long-form micro-op templates in the
micro-op format. It is written and read over the register port (section 9).
Its contents are undefined after power-up and are not changed by either reset.
A template write flushes the cache.

6. Lines and Chains
===================

6.1 Packing
-----------

The micro-ops of a fetch block are packed into lines in order, from slot 0.
A line closes when it holds 8 micro-ops, after a micro-op with ``vset`` set,
or at the end of the block. The next micro-op of the block opens a new line.
A block therefore starts on a new line, and no micro-op follows a ``vset``
micro-op in its line. A line's count is 1 to 8, and its ``vset_end`` flag is
set when its last micro-op has ``vset`` set.

A block of at most four lines is cacheable. A longer block is delivered from
the cracker every time and is never installed.

6.2 Storage
-----------

The cache has 64 sets of 8 ways. A fetch address maps to set
``fetch_addr[6:1]`` and tag ``fetch_addr[47:7]`` (41 bits). Way ``w`` is in
bank ``w[2]``. Every line of a chain is in the set of its head, and lines of a
chain alternate between the banks. The arrays are shown below.

============== =========================== ===================================
Array          Storage                      Contents
============== =========================== ===================================
valid          flip-flops, 512 x 7 bits     per line: valid, context[2:0],
                                            head way[2:0] (own way for a head)
tag            2 x fakeram7_64x256          word = set. Macro b holds ways
                                            4b to 4b+3, 64 bits a way
link           1 x fakeram7_64x256          word = set, 32 bits a way
data           8 x fakeram_256x128          bank b, macro m: word
                                            {set, way[1:0]}, bits
                                            [16s+15:16s] = bits
                                            [16m+15:16m] of slot s
template       1 x fakeram_256x64           256 micro-op templates
============== =========================== ===================================

A line pointer holds valid (1), way (3), count (4) and vset_end (1). Its set is
that of the chain. The tag and link entries are below. Unlisted bits are zero.

=========== ====== ==========================================================
Entry       Bits   Field
=========== ====== ==========================================================
tag         40:0   tag
tag         44:41  head line's count
tag         45     head line's vset_end
tag         54:46  next pointer (line 2 of the chain)
link        8:0    next pointer
link        17:9   next-but-one pointer
=========== ====== ==========================================================

A pointer field is ``{vset_end, count[3:0], way[2:0], valid}`` from its top
bit down. Only a head's tag entry is written. The link entry of every line of
a chain is written.

6.3 Chain validity
------------------

A valid line belongs to the chain whose head way it records. The valid bits of
a chain are changed only together, in one cycle, within one row of the valid
array, so a chain never loses a line while another stays valid. An invalid line
keeps the head way that it last recorded, which is way 0 after a core reset
(section 10.2). It is held, and not free for reuse, when the line in that head
way is invalid too and an entry of the outcome queue or the stream holds that
way as a head. This keeps the lines of a chain that a flush or a recycle
cleared while it was held, so no pointer can lead into a reused way. Every
other invalid line is free.

A lookup hits only a valid head (head way equal to its own way) whose context
equals the lookup's and whose tag equals the address tag. At most one head in
a set matches an address and context.

7. Operation
============

7.1 Pipeline
------------

A hit with the stream idle and rename ready takes six cycles from the fetch
handshake at edge t to the first rename handshake at edge t+6. The stages are
shown below.

====== ===== =================================================================
Edge   Stage Work
====== ===== =================================================================
t      F     fetch address into the fetch register
t+1    T     tag macros and valid row read by set; context captured
t+2    W     compare, hit way, outcome entry written with the head's next
              pointer from its tag entry
t+3    D     data macros read: head line in one bank, next line in the other;
              link macro read with the pair's second line
t+4    X     rotate and compaction in each slice, slice register
t+5    O     delivery select, output register at the north edge
t+6    --    rename takes the group
====== ===== =================================================================

7.2 Lookup and outcome
----------------------

``fetch_ready`` is low while the outcome queue (8 entries) may fill, while the
line builder holds the tag macros or is about to take them, and during reset.
The line builder takes the tag macros only at an edge where the fetch
register is empty, so stage T and the line builder never use them at one
edge. The context of a lookup is
the current context at edge t+1, so a fetch accepted at the edge of a pair
update, or earlier, uses the previous pair, and one accepted later uses the
new pair.

The fetch source may withdraw or change a request before it is taken, because
the block samples ``fetch_addr`` only at a transfer.

Each lookup gives at most one outcome on ``dec_lookup_valid`` and
``dec_lookup_hit``, in fetch order, and every lookup that no redirect
discards gives exactly one. Decode sends the instructions of exactly
the blocks whose outcome is a miss, in the same order, and drops the
instructions of blocks that hit. The outcome queue keeps every block in program
order, a hit with its head and a miss with its pair. A lookup while the cache
is disabled is a miss. A flush or a change of the enable bit made by a register
write is in force for every fetch taken after ``rp_ack`` rises for that
write.

Decode's slots follow these rules:

* ``dec_valid`` is contiguous from slot 0.
* One beat may carry the end of one fetch block and the start of the next.
* Slots are taken in slot order. A marker may share a beat with instructions,
  and the slots after it are kept when no further marker is owed.

7.3 Redirects
-------------

``be_redirect`` sampled at edge t discards every fetch accepted at edges up to
and including t, and all work for them. Its effect is seen as below.

============================ ================================================
Port                         After ``be_redirect`` at edge t
============================ ================================================
fetch                        handshakes from t+1 are the new path
dec_lookup_valid             outcomes at edges up to t+1 are old path and
                             must be dropped by decode
ren_valid                    groups taken at edges up to t+1 may be old path,
                             from t+2 only new-path groups
dec_valid                    instructions are dropped, their credits
                             returned, until decode's marker for this redirect
============================ ================================================

Decode sends one marker slot for each redirect, after its last old-path
instruction and at an edge later than t. The block counts redirects against
markers and drops every instruction while any marker is owed. The slots in the
decode queue when the redirect is sampled are dropped too. Markers take a
credit like any slot. The count holds 31, and decode must never owe more.

A pair update and a redirect at one edge apply in that order. Pair updates
during core reset are ignored. With e and r as in section 10.2, a redirect
sampled at edges e to r is ignored and owes no marker. One sampled at r+1 or
later owes one. Decode and the back end are reset with the block, so no marker
is owed when the reset ends. The back end sends a redirect with every update
that changes the pair of fetches already made. An update alone applies to
later lookups only.

7.4 Contexts
------------

The context table holds eight pairs with a least-recently-used order. A pair
update that matches a held pair makes its context current. Otherwise the
least-recently-used context takes the new pair and becomes current, and in the
same cycle every line of that context is cleared. This counts as a flush for
builds in progress (section 7.8). After reset context 0 holds the reset pair and is current, and the
other seven are empty. Empty contexts are taken before any held pair is
recycled, and taking one is handled as a recycle (it clears no line but counts
as a flush). A context made current moves to the most-recently-used position.
``be_vset_ready`` is high except during reset, so one update a cycle is
accepted.

7.5 Hit streaming
-----------------

The stream reads a pair of lines each cycle, the first from one bank and the
second from the other. The group is the rest of the first line from the offset
and the start of the second, up to 8 micro-ops. The pair advances by two
lines when both are used up, else by one, with the offset in the new first
line. Each cycle the link macro is read once with the pair's second line, and
its entry gives the next and next-but-one lines, so the advance needs one SRAM
read and the select within a cycle.

After a chain's last line the stream continues with the next chain's head from
the outcome queue, without a bubble, when the next block hits. The second
line of a pair is not used, and the group is short, when it is in the same
bank as the first, when no next line is ready, or when the next block is a
miss. The group is also short when the rest of the first line and the whole
second line hold fewer than 8 micro-ops, because a group takes from two lines
at most. The sustained rate is 8 micro-ops a cycle on a loop of hits of blocks
made of one full line and one line of 4 micro-ops, whose lines alternate banks
across block boundaries. This is the workload that defines the figure
``hit_uops_per_cycle``.

Micro-ops reach rename in program order in slots 0 to n-1 of a group. A group
that holds any micro-op of a missed block is exactly one line of that block.
The split of the hit stream into groups is otherwise free in the base
revision.

7.6 Misses
----------

A miss waits at the head of the outcome queue until every older hit has left
the stream. The cracker then takes the block's instructions from the decode
queue, up to ``CRACK_WIDTH`` a cycle, and emits its lines in order, one
line a cycle at most. Each line is one group to rename. A long form expands one
micro-op a cycle from the template store. On back-to-back misses of
single-micro-op instructions the cracker takes ``CRACK_WIDTH`` instructions a
cycle. ``CRACK_WIDTH`` is 2 in this implementation, set from the cell count
(section 14).

A hit behind a miss waits until the miss has been delivered and its install
has ended or been dropped.

7.7 Install
-----------

The line builder collects the lines of one block at a time. A block that
starts while an earlier build is still installing is delivered but not built.
The install runs in this order:

1. The tag words of the set are read from both tag macros and the valid row is
   read, with lookups held. The build is dropped if a valid head with the same
   tag and context is already in the set.
2. The head's bank is opposite to the bank of the last line delivered before
   the block in program order, and later lines alternate.
3. Free ways are taken first. A way is free when its line is invalid, unless
   the line in the head way that it records is invalid too and that head way
   is held by an entry of the outcome queue or the stream (section 6.3).
   Otherwise whole chains whose heads are not held are evicted, one a cycle,
   in a rotating order. When the free ways and the lines of those chains are
   too few in either bank, the build is dropped before any chain is evicted.
   Ways are chosen and chains evicted only while lookups are held and stages
   T and W are empty, so every lookup in flight is already in the outcome
   queue and holds its chain.
4. The data lines and the link word are written while the stream is idle, and
   the head's tag entry by read-modify-write of its macro, with lookups held.
5. The valid bits of all lines of the chain are set in one cycle, unless a
   flush has occurred since the block's lookup, a redirect has discarded the
   block, or the cache is disabled. In those cases the build is dropped. A
   flush at the edge at which the valid bits would be set also drops the
   build, so no valid bit is set at the edge of a flush. The line builder
   reads the enable bit when it takes the block's last line and again at this
   step. A block looked up while the bit is 0 is installed if the bit is 1 at
   both of those points.

Which ways are chosen does not change what rename sees. Hits are certain in
two cases, which verification relies on. In both, the loop's n fetch blocks
are distinct and cacheable, and no flush, recycle, redirect, template write,
disable or reset happens once the first pass has begun. Every fetch of its
first pass, and the first fetch of every later pass up to the first pass that
must hit, is made at least 24 cycles after every earlier block has been
delivered.

* A loop whose first pass starts right after a flush, with at most four of its
  lines in each bank of a set, hits on every lookup from its second pass on,
  because every build finds free ways.
* Any other loop with at most four of its lines in each set hits on every
  lookup from its (n+1)th pass on.

7.8 Flushes
-----------

A flush clears every valid bit in one cycle, and it takes priority over an
install at the same edge. Every outcome-queue entry,
including one written in the cycle of the flush, and the build in progress
record that a flush has occurred, whatever its context, so every build of a block
looked up before the flush is dropped at step 5 of section 7.7. A flush comes from a
write of 1 to the control register's flush bit, from a template write, and from
a context recycle (which clears only that context's lines). Chains held by the
outcome queue or the stream still stream their old lines, because a flush does
not change the data macros and held ways are not reused.

8. Flow Control
===============

8.1 Decode credits
------------------

The decode queue holds 24 slots. Decode sends a slot (instruction or marker)
only with a credit, and ``dec_credit`` returns 0 to 4 credits a cycle as slots
leave the queue. Decode holds no credits after reset. The block returns all 24
in the six cycles after ``core_rst_n`` is released, 4 a cycle. With r the
first edge at which ``core_rst_n`` is sampled high, decode samples
``dec_credit`` as 0 at edges r and r+1 and as 4 at edges r+2 to r+7. Decode's
credit loop is five cycles when decode registers its credits, so the credits
never hold decode below four slots a cycle. Kept instructions leave the queue
at ``CRACK_WIDTH`` a cycle, and slots dropped while a marker is owed at four a
cycle.

8.2 Pair update
---------------

``be_vset_ready`` is low only during reset.

8.3 Rename
----------

``ren_valid`` and ``ren_uop`` are driven by the output register. A group is
taken at an edge where ``ren_ready`` and any ``ren_valid`` bit are high. The
output register loads whenever it holds no valid group, whatever
``ren_ready`` is. A valid group stays unchanged while ``ren_ready`` is low,
unless a redirect (section 7.3) or a core reset removes it.
``ren_ready`` drives only the clock-gate enables of the output register and the
skid buffer, and one register. The stream and the cracker stop on that
registered copy, and the skid buffer holds every group already in flight, so
no group is dropped or delivered twice.

9. Register Port
================

9.1 Handshake
-------------

The register port uses a four-phase level handshake on ``rp_clk``:
``rp_req`` rises with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable,
``rp_ack`` rises when the access is done (with ``rp_rdata`` valid for a read),
``rp_req`` falls, and ``rp_ack`` falls. The address and data must stay stable
while ``rp_req`` is high. A new request may rise only after ``rp_ack`` has
fallen. Every access is idempotent, so an access repeated after a reset of
either side is harmless. With rename ready an access takes at most 6 ``rp_clk``
cycles plus 80 ``core_clk`` cycles, because a template access waits for the
long form being expanded. The time counts from the ``rp_clk`` edge at which
``rp_req`` is sampled high to the edge at which ``rp_ack`` is sampled high.
``rp_rdata`` changes only where ``rp_ack`` rises for a read, except that the
first acknowledge after a read abandoned by ``rp_rst_n`` may load that read's
data. An
acknowledge already given stays high until ``rp_req`` falls, even across a
core reset.

The crossing follows these rules, each needed against a failing case of the
handshake model (section 15):

* The front end starts an access on the level of ``rp_req``, not on its rising
  edge, so a master that keeps ``rp_req`` high through ``rp_rst_n`` still gets
  its access.
* After ``rp_rst_n`` is released, the front end loads no request for two
  ``rp_clk`` edges, and then only while the synchronized core acknowledge is
  low.
* After ``core_rst_n`` is released, the core serves no request for 16
  ``core_clk`` cycles, so that its dropped acknowledge reaches the front end.
  It then carries out a request that is still pending.
* An access that the core has taken but not yet acknowledged is finished but
  not acknowledged if the request level was seen low while it waited. The core
  then takes the request level afresh.
* ``rp_rdata`` is a front-end register, loaded from the core's read-data
  holding register at the edge at which ``rp_ack`` rises and held until the
  next load.

These rules rely on the core reacting to a change of the request level
within 4 ``core_clk`` cycles. ``core_clk`` must therefore be faster than twice
``rp_clk`` (4 ``core_clk`` cycles within 2 ``rp_clk`` cycles) while the
register port is in use.

A read returns the value of the last acknowledged write, with two exceptions
across resets. A write abandoned by ``rp_rst_n``, to any register, may or may
not have taken effect. After a core reset that falls inside or after a write's
handshake, the control register reads either its reset value or the written
value, because the core repeats a write still pending when it leaves reset.

9.2 Registers
-------------

The registers are listed below. Other addresses, and writes to read-only
registers, read as zero or are ignored, and are still acknowledged. The
counters count every outcome given on ``dec_lookup_valid``.

============== ====== ======= ===========================================
Address        Access Reset   Contents
============== ====== ======= ===========================================
0x000 - 0x0FF  RW     --      Template store entry ``rp_addr[7:0]``
0x100          RW     0x1     Control. Bit 0 enable: while 0 every lookup
                              misses and nothing is installed. Bit 1
                              flush: a write of 1 flushes, reads as 0.
                              Bits 63:2 read as 0
0x102          RO     0       Hit count, 32 bits, wraps. Bits 63:32
                              read as 0
0x103          RO     0       Miss count, 32 bits, wraps. Bits 63:32
                              read as 0
============== ====== ======= ===========================================

A template access waits while a long form is expanding, so every long form
uses the templates from before or after a write, never a mixture. For a block
looked up before ``rp_ack`` rises for the write, each long form may use either
contents. A block looked up after it uses the new contents. Lines built
across a template write are dropped, because the write flushes.

10. Clocks and Resets
=====================

10.1 Clocks
-----------

``core_clk`` (1.176 ns) clocks everything except the register-port front end,
which runs on ``rp_clk`` (5.0 ns, asynchronous). The request level crosses
into ``core_clk`` and the acknowledge level back to ``rp_clk``, each through a
two-flop synchronizer. Address, write data and read data cross as qualified
data, held stable by the handshake. In mode ``shift`` both clocks run at
10 ns with ``scan_en`` high.

10.2 Resets
-----------

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. Each acts on its own domain only. The clock-gate enable of every
register that has a reset includes its domain's reset, so gated registers are
cleared too. ``rp_rdata`` and the front end's holding registers have no reset,
and their gate enables are held low while ``rp_rst_n`` is low, so no
``rp_clk`` edge in reset loads them. No port accepts a transfer while the
logic behind it is in reset.

================= =============================================================
Reset             Effect
================= =============================================================
core_rst_n        Clears every valid bit, the context table, the outcome queue,
                  the stream, the cracker, the decode queue, the line builder
                  and the output register. Every line records context 0 and
                  head way 0. ``fetch_ready``,
                  ``be_vset_ready``, ``dec_credit``, ``dec_lookup_valid`` and
                  ``ren_valid`` are low during reset. The core side of the
                  register port drops its internal acknowledge and raises
                  none while in reset. An acknowledge that it raised before
                  the reset can still reach ``rp_ack`` through the
                  synchronizer, and ``rp_ack`` then stays high until
                  ``rp_req`` falls (section 9.1). A request still pending
                  when the core leaves reset is then carried out. The control
                  register returns to 0x1 and the counters to 0. The template
                  store keeps its contents.
rp_rst_n          Clears the front end's request and ``rp_ack``. An access
                  already seen by the core completes in the core, and its
                  acknowledge is absorbed. The front end accepts a new request
                  only once the core's acknowledge is low.
================= =============================================================

The address, write-data and read-data holding registers of the register port
have no reset, so a reset of one side never changes data that the other side
may be sampling. The refill stages have no reset.

``core_rst_n`` is registered at its pin, because it reaches every core flop,
so the core logic enters and leaves reset one cycle after the port. With e the
first edge at which ``core_rst_n`` is sampled low, a transfer at edge e or
e+1 may still be taken and is then discarded by the reset, and from edge e+2
until the reset ends no core port is ready and ``ren_valid`` is low. With r the
first edge at which it is sampled high, the core outputs leave their reset
values at edge r+1 at the earliest, so decode and the other neighbours see them
from edge r+2. ``rp_rst_n`` drives the front end's few registers directly.

Each reset must be asserted for at least 8 cycles of its own clock with the
clock running. The two resets may be asserted and released in any order.

10.3 Clock Tree
---------------

Port budgets count from the mean clock arrival at the registers, and sign-off
holds every port register of ``core_clk`` to within 5% of the period (59 ps)
of that mean at each corner. The tree is therefore built to put the port
registers, which lie in every unit and in the refill columns, at the mean,
and the rest of the registers close to them so that hold repair stays small.

The tree builder makes the first tree with clock wires estimated on M5. It
balances the 630 gated subtrees against the free registers only coarsely,
and it leaves the refill columns about 100 ps after the mean leaf arrival. The
flow then sets each leaf in turn, as listed below.

=========================== ====================================================
Step                        Action
=========================== ====================================================
Fakeram clocks              The macro clock pins are detached before the tree
                            and each gets its own buffer afterwards. Every
                            macro is clocked 40 ps ahead of the register
                            target, which gives its 50 ps hold requirement
                            room and helps the read paths.
Late branches               Buffers that feed only leaves more than 10 ps after
                            the target become SLVT.
Target                      The latest register leaf arrival at SS (100th
                            percentile), which keeps the west refill
                            registers within the port-skew window at FF.
Delay above a gate          A clock gate whose leaves are all early gets their
                            common delay ahead of its clock pin, so that the
                            gating checks of ``ren_ready`` keep their time.
Delay at a leaf             Every other early leaf gets delay buffers ahead of
                            its driver, the delay per buffer measured in the
                            pass before.
Scan order                  Each chain keeps its flops and its last flop and is
                            reordered along a depth-first walk of the tree, so
                            that neighbours share most of their clock path.
=========================== ====================================================

The SDC is then read again, so that every port delay refers to the register
nearest the new mean, and timing is repaired at both corners.

11. Scan and Clock Gating
=========================

Every flop is a mux-D scan flop. Chains are separate for each clock domain,
hold at most 400 flops, and never end on a synchronizer's first stage. The
scan ports are 40 chains. Chain 39 is the ``rp_clk`` chain. Clock gates are
ICGx1_ASAP7_75t_R behind the ``clock_gate`` wrapper, with SE on ``scan_en``.
Gating covers the decode queue slots, the line buffer, the valid array rows,
the slice and output registers and the control registers.

12. Refill Bus
==============

``refill_in`` is registered in stage one at the west edge, and stage one
drives stage two at the east edge, which drives ``refill_out``. The bus is
delayed by exactly two ``core_clk`` cycles, with no reset and no other logic.

13. Floorplan
=============

The core is a rectangle at 45% utilization, counting macros. Its width is set
by the data row and its height by area. The area is the 26,048 um2 of cells,
taps and macros that run 10 placed at RTL freeze, so the core is 301.8 x
192.0 um and the die, with 1.08 um margins, 304.0 x 194.1 um (59,009 um2).

The eight data macros form one row across the upper core as four facing pairs,
one per 16-bit slice, with a 28 um channel in each pair that holds that
slice's ``xbar_slice``. The row is two 20 um refill columns, eight 16.72 um
macros, four 28 um channels and 2 um halos, about 302 um. A 10.8 um band above
the row takes the rename pins and their output buffers. The channels, the
band and the refill columns were widened after run 08, whose detailed routing
left most of its violations at the ends of 22 um channels, under a 5.4 um
band, and whose west refill column of 15 um overflowed with hold delay cells.
The tag, link and template macros form a second row below, with the link
macro at the centre and the template macro nearest the cracker. The decode
queue, cracker, context table and register-port unit sit in the south band
under their pins.

Fences keep each slice in its channel and the refill stages in their columns
during global placement. They are removed before legalization, because the
legalizer packs a whole fence against its corners once any one of its cells
finds no site, which put run 10's slice logic at both ends of the channels.

Pins are placed by interface: rename on the north edge in slice order over the
channels; decode, fetch, back end, register port, clocks, resets and scan on
the south edge; ``refill_in`` on the west edge and ``refill_out`` on the east
edge at the height of the data row. Signals route on M1 to M7, and M8 and M9
carry power.

13.1 Slice Channel Routing
--------------------------

The table below counts the nets of slice 0 in run 10's placement against the
tracks of its channel, which is 28 um wide between the macro edges and 84 um
long. Vertical nets run along the channel on M3, M5 and M7, and the macro pins
and the nets that cross the row run on M2, M4 and M6. The fakerams block M1
to M4, so a net that crosses a macro uses M5 to M7.

====================================== ========= =========================
Nets                                   Count     Tracks
====================================== ========= =========================
``rd_out`` pins, both macros           256       762 M4 a macro edge, in
                                                 the top 36.6 um
``wd_in`` pins, both macros            256       762 M4 a macro edge, below
Address, enable and clock pins         21        in the bottom 6 um
Leaving north to the rename pins       315       777 M3, 583 M5, 437 M7
Leaving south to the row gap           388       777 M3, 583 M5, 437 M7
Crossing the pair, refill and repeat   269       1,312 M6 over each macro
Inside the channel only                3,076     --
====================================== ========= =========================

Each mouth carries fewer than a quarter of the vertical tracks, and the macro
pins take under a quarter of the M4 tracks at their edges, before the M5
power straps (one 0.12 um strap every 5.4 um) are taken off. The channel is
therefore limited by the density of its cells, not by its tracks, and the
slice logic must spread along its full length.

14. Budgets
===========

Timing at SS with 5% OCV and 35 ps setup uncertainty leaves about 1,140 ps a
cycle. The fakeram views are typical only and carry a 10% derate, so every
SRAM figure below is an estimate.

====================================================== ==========
Path                                                   Budget
====================================================== ==========
link loop: clock-to-q, way and bank select, wire,       700 ps
data setup
tag read, 41-bit compare, next pointer select          700 ps
data read, 16:1 compaction select, slice register      500 ps
refill stage one to stage two, 282 um, repeated        300 ps
====================================================== ==========

The first full synthesis (run 01 in ``runs/``) counted the cells below. The
width is set to the value that comes nearest the planned 47,000 cells, which
is 2, and the planned size is corrected to about 56,000 cells. The valid array
and the line builder are larger than planned, because every line has its own
clock gate and the builder keeps a four-line buffer with its own read ports.

================ ================== ==================
Unit             CRACK_WIDTH 4      CRACK_WIDTH 2
================ ================== ==================
valid_array      12,892             12,892
line_builder     9,049              9,049
cracker          9,026              5,507
decode_queue     8,989              5,276
fetch_lookup     5,272              5,272
xbar_slice x 4   12,330             12,348
other units      5,338              5,338
total            62,896             55,682
================ ================== ==================

Port budgets are 530 ps (fetch), 470 ps (decode), 640 ps (back end), 590 ps
(rename), 470 ps (refill) and 2.5 ns (register port), each way, from the mean
clock arrival at the port registers.

15. Protocol Models
===================

Two Murphi models check the protocols of the block before and beside the RTL.
``make model`` runs both. The register-port model covers the four-phase
handshake across the two clocks with independent resets of both domains, and
gives the crossing rules of section 9.1. The set-pipeline model covers lookup,
install, replacement, flush, context recycle and redirect on two sets. What
each model checks, what it leaves out and its results are given in
"uop_cache: Protocol Models".

16. Revision eco_a
==================

16.1 Groups
-----------

Revision ``eco_a`` ends a group after each micro-op that writes vtype or VL,
that is a micro-op with ``vset`` set. The micro-ops, their order and their
contents are those of the base revision. Only the split of the hit stream into
groups changes, and the ports and registers are those of the base revision.

In every group a micro-op with ``vset`` set is in the last valid slot, so its
``ren_valid`` bit is the highest one set. The next micro-op in program order
is in slot 0 of the next group, and no micro-op is lost or delivered twice.
The empty slots of a short group have their ``ren_valid`` bits low, and their
``ren_uop`` bits are not defined, as in the base revision.

A line already closes after a vset micro-op (section 6.1), so that micro-op is
the last of its line and the line's ``vset_end`` flag is set. The stream
control reads the flag of the pair's first line, which it already holds, and
applies the rules below in addition to those of section 7.5.

* When the first line of a pair has its ``vset_end`` flag set, the second line
  is not used. The group is the rest of the first line from the offset, and it
  ends with the vset micro-op.
* The pair then advances by one line. The second line becomes the first line
  with offset 0, and its slot 0 opens the next group.
* The rule is the same when the second line is the head of the next chain, and
  when the first line is entered at an offset because the group before took
  its start.
* A second line whose ``vset_end`` flag is set is used as in the base
  revision. Its vset micro-op can enter the group only with the whole line,
  and it is then the last micro-op of the group.

The other rules of section 7.5 hold unchanged, including the other cases of a
short group. Apart from the rule above, the split of the hit stream into groups
is free, as in the base revision.

The example below is one chain of three lines in alternate banks with no block
after it. Line A holds 5 micro-ops and ends with a vsetvli, line B holds 8 and
line C holds 3.

===== ======================== ========================
Group Base                     eco_a
===== ======================== ========================
1     A0 to A4, B0 to B2       A0 to A4
2     B3 to B7, C0 to C2       B0 to B7
3     --                       C0 to C2
===== ======================== ========================

16.2 Misses, Stalls and Redirects
---------------------------------

A group that holds micro-ops of a missed block is one line of that block
(section 7.6), and a line ends after a vset micro-op, so the groups of a miss
are those of the base revision. The stream forms each group before the output
register and the skid buffer hold it, and these hold whole groups
(section 16.4), so a rename stall neither splits nor merges groups. The rule
of section 16.1 therefore holds whatever the timing of ``ren_ready``.
Redirects and core resets remove groups as in sections 7.3 and 10.2, and the
rule holds for every group offered after them.

16.3 Rates
----------

On a loop without vset micro-ops the groups are those of the base revision.
The workload of section 7.5 holds no micro-op with ``vset`` set. It must give
8.0 micro-ops a cycle (``hit_uops_per_cycle``) in this revision, and a hit with
the stream idle and rename ready must reach rename at most 6 cycles after its
fetch (``hit_latency_cycles``, section 7.1). A loop that holds lines ending
with a vset micro-op can deliver fewer micro-ops a cycle, because such a line
cannot share a group with the next line.

16.4 Changes to Earlier Sections
--------------------------------

For this revision the sections below read as changed. All other sections hold
as written.

======= =======================================================================
Section Change in eco_a
======= =======================================================================
7.5     The second line of a pair is also not used when the first line's
        ``vset_end`` flag is set (section 16.1). The split of the hit stream
        into groups is free apart from that rule.
8.3     The output register and the skid buffer hold whole groups, and never
        split or merge them.
3, 9.2  None. The ports and registers are those of the base revision.
======= =======================================================================

17. Revision eco_ab
===================

17.1 Store Bypass
-----------------

Revision ``eco_ab`` is revision ``eco_a`` with a store bypass bit, bit 2 of the
control register. While the bit is set, a fetch block that holds an overflow
store is not installed, so every lookup of it taken after the write that set
the bit misses, and the block is delivered from the cracker. Other blocks are
cached as in ``eco_a``. The ports are those of the base revision.

Forms 5, 7 and 18 are stores, and an overflow store has more than 8 micro-ops
(section 5.2). A form 5 or form 7 store has n micro-ops, at most 8, so only a
segment store (form 18) can be an overflow store. It is one when
n x (nf + 1) > 8, with n the register count of the block's pair (section 4.3).
For example, nf = 4 gives an overflow store at n = 2 (10 micro-ops), and
nf = 7 gives none at n = 1 (8 micro-ops), even when an earlier instruction of
the block pushes part of the store into the next line. One overflow store
keeps the whole block out of the cache, whichever of its lines it falls in.

17.2 Control Register
---------------------

In this revision the control register row of section 9.2 reads as below.

============== ====== ======= ===========================================
Address        Access Reset   Contents
============== ====== ======= ===========================================
0x100          RW     0x1     Control. Bit 0 enable, bit 1 flush, bit 2
                              store bypass. Bits 63:3 read as 0
============== ====== ======= ===========================================

The fields of the control register are listed below.

==== ======= ====== ===== =====================================================
Bit  Name    Access Reset Function
==== ======= ====== ===== =====================================================
0    enable  RW     1     As in section 9.2.
1    flush   W1     0     As in section 9.2. Reads as 0.
2    bypass  RW     0     When 1, blocks that hold an overflow store are not
                          installed. A write that changes the bit from 0 to 1
                          flushes the cache.
63:3 --      RO     0     Read as 0. Writes are ignored.
==== ======= ====== ===== =====================================================

A write to the control register sets or clears the bypass bit with its bit 2,
together with the other fields. A write that sets the bit while it is 0
flushes the cache in the same cycle, in the same way as a write of 1 to the
flush bit (section 7.8). A write that finds the bit already set flushes only
when its bit 1 is set. Clearing the bit is not a flush, so lines installed while
it was set stay valid. As for the enable bit, each change is in force for every
fetch taken after ``rp_ack`` rises for its write, until a core reset
(section 17.5). The reset value 0 gives the
behaviour of revision ``eco_a``.

17.3 Install Check
------------------

The cracker marks a block that holds an overflow store. The line builder reads
the bypass bit when it takes the block's last line, and when the bit is set it
drops the build of a marked block there, as it drops a block of more than four
lines. The bit is read only at that point, so a build dropped there stays
dropped when the bit is cleared before its install would have ended. A build
that has passed that point when the bit is set is dropped at step 5 of
section 7.7, because the write that sets the bit flushes, and a flush at the
edge of step 5 drops the build too. A chain installed before that flush is
cleared by it. From the flush on, and while the bit stays set, no chain that
holds an overflow store is valid, so a build begun before the bit was set
leaves no chain either.

17.4 Lookups Around a Write
---------------------------

The table below gives what a lookup sees around a write that sets the bypass
bit and around one that clears it. A fetch is before the write when it is
taken before ``rp_req`` rises for the write, after it when it is taken after
``rp_ack`` rises, and during it otherwise. A core reset ends the effect of
every write acknowledged before it (section 17.5). In all cases rename
receives the same micro-ops, and only the outcomes, the counters and the split
into groups differ.

======== ================================== ==================================
Fetch    Write that sets the bit            Write that clears the bit
======== ================================== ==================================
before   As in ``eco_a``. A hit can still   A block that holds an overflow
         stream the lines of a block that   store is not installed when rename
         holds an overflow store. A chain   takes its last micro-op before
         that the lookup installs is        ``rp_req`` rises for the write.
         cleared by the flush.              Otherwise it may be installed.
during   The lookup sees the cache before   Whether a block that holds an
         or after the flush. A block that   overflow store is installed is
         holds an overflow store may be     free. Other blocks are cached as
         installed before the flush and is  in ``eco_a``.
         then cleared by it, and it is not
         installed after the flush.
         Whether another block is
         installed is free.
after    The lookup sees the flushed        Every block is cached as in
         cache. A block that holds an       ``eco_a``.
         overflow store misses and is not
         installed. Other blocks are
         cached as in ``eco_a``.
======== ================================== ==================================

When writes follow one another, a fetch follows the row "after" of the last
write whose ``rp_ack`` rose before the fetch, together with the rows "before"
and "during" of every later write. Where these differ, the row of the later
write governs.

Chains held by the outcome queue or the stream when the flush occurs still
stream their old lines (section 7.8). The cases of section 7.7 in which hits
are certain also hold while the bit is set, with the write that sets the bit
counted as a flush, for a loop that meets their conditions except that some
of its blocks hold an overflow store. Every lookup of such a block misses. The
other blocks hit as section 7.7 gives, and only their lines count toward the
lines of a set.

17.5 Flushes and Resets
-----------------------

The bypass bit across flushes and resets is given below.

===================== ========= ===============================================
Event                 Bit       Lines and pending accesses
===================== ========= ===============================================
Control write,        Bit 2 of  Cleared by a write that flushes (section 17.2),
including a flush     the write else kept. A flush or a disable that must
or a disable                    keep the bypass writes bit 2 as 1.
Template write,       Kept      Cleared as in section 7.8.
context recycle
core_rst_n            0         Cleared, except that a pending write is
                                carried out, as given below.
rp_rst_n              Kept      Kept. A write abandoned by ``rp_rst_n`` may or
                                may not have taken effect (section 9.1).
                                Repeating a write that sets the bit and has
                                taken effect finds the bit set and does not
                                flush again.
===================== ========= ===============================================

After a core reset the bit is 0, and every block is cached as in ``eco_a``
until a write sets the bit again. A write that sets the bit and whose
``rp_req`` is high from edge e to edge r+20, with e and r as in section 10.2,
is carried out when the core leaves reset, again if it had already taken
effect (section 9.1). It sets the bit and flushes by edge r+20, so a fetch
taken after edge r+20 follows the row "after" of section 17.4, and a chain
installed between the reset and that flush is cleared by it. A write whose
``rp_req`` rises during the reset follows section 17.4 from its own ``rp_req``
and ``rp_ack``.

17.6 Rates
----------

The workload of section 7.5 holds no overflow store. In this revision it must
give 8.0 micro-ops a cycle (``hit_uops_per_cycle``) and a hit latency of at
most 6 cycles (``hit_latency_cycles``), with the bypass bit clear and with it
set. A block kept out of the cache is cracked on every fetch, and a segment
store expands at one micro-op a cycle (section 7.6).

17.7 Changes to Earlier Sections
--------------------------------

The changes of section 16.4 apply to this revision, and so do those below.

======= =======================================================================
Section Change in eco_ab
======= =======================================================================
6.1     A block is cacheable when it has at most four lines and, while the
        bypass bit is set, holds no overflow store.
7.7     A block that holds an overflow store is dropped when the builder takes
        its last line while the bypass bit is set, as a block of more than
        four lines is (section 17.3).
7.8     A write that sets the bypass bit is also a flush.
9.1     Both exceptions apply to the bypass bit. A control write abandoned by
        ``rp_rst_n`` may or may not have changed it, and after a core reset it
        reads as 0 or as the written value (section 17.5).
9.2     The control register holds the bypass bit in bit 2 (section 17.2).
10.2    A core reset also clears the bypass bit.
======= =======================================================================
