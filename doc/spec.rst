.. ============================================================================
.. spec.rst    Nsanje-BIE block specification
.. ============================================================================

========================
Nsanje-BIE Specification
========================

Nsanje-BIE is the back-invalidation eviction engine of one slice of an inclusive last-level cache
(LLC). It takes each victim from the slice's tag pipeline, snoops every core that may hold a copy,
collects the answers and any dirty data, and writes the line to memory as one 512-bit beat. While a
victim is held, the LLC pipeline can look its address up and forward the line to the requesting
core. The block is built on ASAP7 for 1.0 GHz, hardened once as a single flat level, and placed 32
times on the die, once beside the tag pipeline of each slice.

Ports, handshakes and registers as seen from outside are given in the Nsanje-BIE Interface.


1. Function
===========

A victim arrives on the west edge with its 40-bit line address, its 64-bit core-valid vector and the
full 576-bit line (512 data bits and 64 SEC-DED check bits). It waits in a two-slot intake queue
until the write port of the victim buffer is free, and then takes the lowest-numbered free entry.
The snoop issuer sends a back-invalidation snoop to each core named in the core-valid vector, over
two credited snoop channels on the east edge. Each core answers on one of two response channels with
CLEAN, with DIRTY and its modified line, or with FILLPEND when a fill of the line was still on its
way to it. DIRTY data overwrites the line in the buffer. When all its snoops have been answered, the
line is read, corrected and sent to memory on the east edge, and the entry is freed once the memory
write has been accepted.

Each new LLC request is looked up against the held victims. The answer (MISS, STALL or HIT) comes
three cycles after the request. On a HIT the corrected line follows three cycles later, and the
requesting core becomes a new holder, which is snooped in its turn.

The number of entries is the parameter ``ENTRIES``, 32 by default and legal from 32 to 64. The
default was set from the first synthesis (section 9.6). The rules of this document hold over that
range. Figures that depend on the entry count are given at 32, and those of the first estimate,
which was made at 48 entries, say so.

The block is built from the units below, one module each.

===============  ==================  ================================================================
Module           Unit                Owns
===============  ==================  ================================================================
``bie_intake``   Intake              Two-slot intake queue, free list, intake write request.
``bie_match``    Address match       Tags, lookup pipeline, intake address check, HIT read request.
``bie_snoop``    Snoop issuer        P vectors, entry and core pickers, snoop credits, snoop outputs.
``bie_collect``  Response collector  Response buffers and their select, N, D and W of each entry,
                                     fill race, memory-write accounting.
``bie_vbuf``     Victim buffer       Nine SRAMs, write and read arbiters, SEC-DED correction, ECC
                                     counters.
``bie_mwrite``   Memory write        Four-beat queue, output register, address read-out.
``bie_regs``     Register port       Registers on ``reg_clk`` and the crossings to ``clk``.
``bie_mbist``    Memory BIST         March C- controller and nine comparators on ``clk``.
===============  ==================  ================================================================

The SRAM, the clock gate and the synchronizers sit behind the wrappers ``bie_sram``,
``bie_clock_gate`` and ``bie_sync``. The top level ``nsanje_bie`` instantiates the units and names
the signals between them.


2. Pipelines
============

Cycle numbers count cycles of ``clk``. Cycle 0 of a transfer is the cycle in which it is on the port
and accepted, and Ek is the rising edge that ends cycle k, so a register loaded at Ek is visible in
cycle k+1. All outputs are driven from registers, and all inputs except ``mw_ready`` are captured in
registers before any logic. Apart from an enable mux in front of a capture register, there are three
exceptions:

- The few gates by which ``vic_valid``, with ``vic_ready``, selects the next value of ``vic_ready``
  (Nsanje-BIE Interface, section 4.1).
- The compare of ``vic_addr`` with the tags of the live entries, whose result is registered beside
  the intake slot that captures the victim (section 2.2).
- The decode in front of the head register of each response channel (section 2.3). That register
  loads the arriving response when the buffer is empty, so ``rspK_valid``, ``rspK_entry``,
  ``rspK_core`` and ``rspK_kind`` pass a select and a few gates of decode on their way in.

These paths are held within the input budget of their edge (section 9.1).

2.1 Lookup and HIT read
-----------------------

A lookup accepted in cycle 0 moves through the stages below.

=====  ================================================================
Cycle  Lookup and HIT read
=====  ================================================================
0      Address and core captured at E0.
1      Address compared with the tags of all live entries and with both
       intake slots. Match registered at E1.
2      Resolve (section 3.4), answer registered at E2. On HIT the read
       address goes to all nine macros, which capture it at E2, and
       the HIT is registered at E2.
3      ``lkp_ans_valid`` and ``lkp_ans`` on the port. Raw read data
       registered at E3. On HIT the requesting core is armed and D is
       cleared at E3, and the entry is held not final and not freeing
       in this cycle.
4      Syndromes and data registered at E4.
5      Corrected data registered at E5 in the ``hit_data`` register at
       the west edge.
6      ``hit_valid`` and ``hit_data`` on the port.
=====  ================================================================

The answer is in cycle 3 and the hit data in cycle 6 whatever other traffic is present, because the
HIT read has the read port whenever no BIST run is active.

2.2 Intake and write port
-------------------------

A victim handed over in cycle h moves as below.

=====  ================================================================
Cycle  Intake
=====  ================================================================
h      ``vic_valid`` and ``vic_ready`` high. The victim is captured in
       an intake slot at Eh, with the list of live entries whose tag
       equals its address.
h+1    The victim is in the queue and is seen by the lookups compared
       in this cycle. The head requests the write port.
w      Write granted (w is h+1 or later). The line is written into the
       nine macros at Ew, the entry's tag, live bit, P and N are loaded
       at Ew, and the victim leaves the queue.
w+1    The tag is live and the pending snoops are visible to the snoop
       issuer.
w+3    First snoop on the port, at the earliest.
=====  ================================================================

The two intake slots keep each victim where it was captured, and a head pointer names the older one.
The list of matching live entries that each slot takes at capture loses an entry when that entry
frees. The only entry that can go live while a victim waits is the one written from the head in
front of it. Its address, still in the slot just left, is compared with the waiting victim's in the
next cycle and then added to the list. The head's check of section 3.2 is the OR of its list and
that one compare, so it starts from registers.

The write port takes one write a cycle, covering all nine macros. It serves, in order of priority:

1. The BIST controller, while a run is active.
2. A DIRTY response at the head of a response buffer. When both channels hold one, the port
   alternates between them. A DIRTY response whose entry is HIT-read in this cycle waits a cycle,
   and the port then serves the other channel's DIRTY response or the intake head. This happens when
   the lookup in resolve matched the entry and D of the entry is set, because a pending DIRTY
   response keeps N above 0 and only D can make that lookup a HIT. The condition is known from
   registers at the start of the cycle. In the cycle after a HIT of the entry, D counts as already
   clear for this check, because the HIT clears it at the end of that cycle. A lookup that matches
   without D set does not hold the DIRTY response back, so lookups retried in every cycle cannot
   starve it.
3. The intake head, when a free entry exists and no live entry holds its address (section 3.2).

A read and a write of one entry are never issued in one cycle, because the macro's result is then
undefined. In a cycle without a write, the row and data at the macros are those of the intake head
unless a DIRTY response requests the port or ``head_conflict`` holds the head, and the macros ignore
them.

2.3 Responses
-------------

A response that arrives on channel K in cycle q moves as below.

=====  ================================================================
Cycle  Response on channel K
=====  ================================================================
q      ``rspK_valid`` and its fields on the port, captured in the
       channel's four-slot buffer at Eq, and in its head register as
       well when the buffer is empty.
q+1    At the head of the buffer, at the earliest. A CLEAN or FILLPEND
       response is applied at E(q+1) and its slot freed. A DIRTY
       response requests the write port.
g      DIRTY response granted the write port (g is q+1 or later). The
       line is written, N is decremented and D and W are set at Eg, and
       the slot is freed.
f+1    Credit pulse on ``rspK_credit``, later only while earlier
       pulses are due, where Ef is the edge that freed the slot.
=====  ================================================================

Each buffer applies one response a cycle from its head, in arrival order, so a DIRTY response that
waits for the write port holds back the responses behind it. The two response buffers are merged by
one 576-bit select beside them, and a single response bus crosses to the write mux.

Each channel has a head register that always holds the entry, core and kind of the response at the
head of its buffer, with the entry and the core decoded to one-hot vectors, so the updates of N and
P start from registers. It loads the next slot when the head leaves, and the arriving response when
the buffer is empty or runs empty. The response keeps its slot until it leaves the head, so the head
register adds neither a slot nor a credit.

The one-hot entry is held in two copies. One drives the snoop issuer's row lookups and row gates,
and the other only the collector's own logic, so the collector's reductions over all entries do not
wait behind the issuer's loads. Each P-vector row takes the FILLPEND arm of a channel from that
channel's head bit and its own entry's flags, without the reduction that forms the arm's valid.

2.4 Snoop issue
---------------

A snoop picked in cycle t leaves as below.

=====  ================================================================
Cycle  Snoop on channel K
=====  ================================================================
t      P[e][c] set and a credit held for channel K. The pair is picked,
       P[e][c] is cleared (section 3.3 gives the exception), the snoop
       register is loaded and the credit count decremented at Et.
t+1    ``snpK_valid`` with ``snpK_addr`` (the entry's tag),
       ``snpK_entry`` and ``snpK_core`` on the port.
=====  ================================================================

Ahead of the pick, the issuer moves the pending bits of one entry at a time into a stage register of
each channel. A pair held there still counts as set in P for the rules of section 3.3. The stage
delays a new pending pair, so the first snoop of a victim written in cycle w is on the port in cycle
w+3 at the earliest (section 2.2).

An arm sets its bit of P only when its pair is not held in a stage, and that test reads the stage
registers and the registered arm alone. It compares the arm's entry with the entry of each stage and
masks the stage bits into the arm's one-hot core, so the rows do not wait for a select by the core.
A held pair that is picked in the cycle of its arm stays in its stage instead of leaving it, which
is the bit of P staying set that section 3.3 gives. So the late pick never reaches the P vectors
through an arm.

At most one snoop leaves on each channel per cycle, and only against a credit. A pulse on
``snpK_credit`` in cycle c can pay for a snoop on the port in cycle c+2 at the earliest. How pending
pairs are shared between the channels, and in which order they leave, is free, but every pending
pair must be sent eventually. A snoop created by a HIT resolved in cycle 2 is on the port in cycle 5
at the earliest, so it can leave before the hit data, which leaves in cycle 6. It can reach the core
before the fill that the LLC forwards, so the core answers FILLPEND and is snooped again (finding
R13 of the Nsanje-BIE Design Review).

2.5 Memory write
----------------

A memory-write read issued in cycle r moves as below.

=====  ================================================================
Cycle  Memory write
=====  ================================================================
r      Read address captured at Er. W is cleared and the entry's count
       of outstanding writes incremented at Er.
r+1    Raw read data registered at E(r+1).
r+2    Syndromes and data registered at E(r+2).
r+3    Corrected data enters the four-beat memory-write queue at the
       east edge at E(r+3).
r+4    The output register loads from the queue head at E(r+4) if it is
       empty or ``mw_ready`` is high.
r+5    ``mw_valid``, ``mw_addr`` and ``mw_data`` on the port, at the
       earliest. The beat is accepted in the first cycle with
       ``mw_ready`` high.
=====  ================================================================

The read port takes one read a cycle. It serves BIST while a run is active, else the HIT read, else
a memory-write read. The memory-write read goes to the next entry with W set, round robin over the
entries. The pick is registered, so an entry whose W is set at Ek is read in cycle k+2 at the
earliest. The read is issued only when the queue has a free slot, counting the reads still in
flight, and never to the entry written in the same cycle. Beats leave in the order of their reads.
Beyond these bounds the cycle of each read is free.
``mw_addr`` is the entry's tag, which stays valid because the entry cannot free before its last
write is accepted. Acceptance (``mw_valid`` and ``mw_ready`` high) in cycle a is registered at Ea
and reaches the collector in cycle a+1, so the entry of the last write frees at E(a+1) at the
earliest (section 3.6). ``mw_ready`` drives the load of the output register directly, so a beat can
leave each cycle while the queue holds one.

Note that lookups which HIT in every cycle hold off memory writes. A HIT makes later lookups of its
address stall, and the LLC issues at most one lookup a cycle, so this lasts only while the LLC keeps
finding different final lines.


3. Entry protocol
=================

3.1 Entry state
---------------

Each entry holds one victim from the write of its line until its last memory write has been accepted
and no snoop is outstanding. Its state is listed below.

======  ====  ===============================================================
Field   Bits  Meaning
======  ====  ===============================================================
tag     40    Line address of the victim.
live    1     The entry holds a victim. Set when the line is written, cleared
              when the entry frees.
P       64    Pending snoops, one bit per core.
N       8     Outstanding snoops, pending or in flight (at most 128).
D       1     A DIRTY response has been written since the allocation or the
              last HIT.
W       1     The line must be written to memory.
writes  3     Memory-write reads issued and not yet accepted.
======  ====  ===============================================================

N always equals the number of bits set in P plus the snoops of the entry that have been sent and not
yet answered. The rules below keep it true.

3.2 Allocation
--------------

1. The intake queue holds up to two victims in its capture registers. A victim handed over in cycle
   h is in the queue from cycle h+1. ``vic_ready`` follows the queue count as the Nsanje-BIE
   Interface, section 4.1, gives.
2. The head takes the lowest-numbered free entry and requests the write port. In the cycle w in
   which the write is granted, the macros capture the line at Ew, and the tag, the live bit, P =
   ``vic_cv`` and N = popcount(``vic_cv``) are loaded at Ew and D is cleared. The tag is live from
   cycle w+1, and the head leaves the queue at Ew. A victim with an all-zero core-valid vector also
   gets W set at Ew, because its N is 0 from the start. D must be cleared here because a D left from
   the entry's previous use would let a lookup HIT before the holder of the modified copy has
   answered.
3. The head does not request the port while a live entry holds its address, counting an entry
   written in the cycle before. When that entry frees at Et, the head can write in cycle t+1 at the
   earliest. The LLC never hands over a victim whose address is live (Nsanje-BIE Interface, section
   8.1), so this rule is a guard, and at most one live entry holds any address.

3.3 Snoops and arms
-------------------

The snoop issuer sends a snoop for any (entry, core) pair whose P bit is set, and clears the bit at
the edge that loads the snoop register.

A core is armed on an entry by a HIT (the requesting core ``lkp_core``, in the cycle after the
resolve) or by a FILLPEND response (the answering core ``rspK_core``, in the cycle in which the
response is applied). An arm of core c on entry e sets P[e][c] at the edge that ends the cycle. N
increments by one when P[e][c] is clear after this cycle's snoop issue. So when a snoop of (e, c)
leaves in the same cycle, the bit stays set and N increments, counting both the snoop in flight and
the new pending bit. Several arms of one (e, c) in one cycle count once. A cycle can hold three
arms, the HIT of the lookup resolved in the cycle before and one FILLPEND on each response channel.

3.4 Lookup resolve
------------------

The resolve in cycle 2 takes the match registered at E1 and the state of cycle 2, with the updates
that take effect at E2. The first line below that applies gives the answer.

1. A BIST run is active: MISS.
2. The address matched an intake slot in cycle 1: STALL, ahead of any live entry.
3. The address matched no entry: MISS.
4. The matched entry e is not live in cycle 2, or frees at E2: MISS.
5. Entry e is final: HIT.
6. Otherwise: STALL.

Entry e is final when either of these holds:

- D is set, as registered at the start of cycle 2.
- N is 0 after the CLEAN responses of e applied in cycle 2, and no FILLPEND response of e is applied
  and no DIRTY response of e is written in cycle 2.

Neither makes e final in the cycle after a HIT of e, whose arm is applied in that cycle.

A DIRTY response written in the resolve cycle therefore never makes a HIT in that cycle. The lookup
answers STALL, and the next lookup of the address finds D set. A HIT that counted the write would
read the row in the cycle in which it is written. A FILLPEND response applied in the resolve cycle
makes the answer STALL unless D is set, because its core is armed again and will receive the line.
This gives the same answer as counting this cycle's FILLPEND arms into N, as the protocol models do,
because an armed core keeps N above 0.

The DIRTY write to e waits a cycle only when the lookup in resolve matched e and D of e is set, which
is known from registers at the start of the cycle (section 2.2). That lookup answers HIT, and the
wait keeps its read apart from the write of the same row. A lookup that matches e while D is clear
does not hold the DIRTY response back, so an LLC that retries a stalled address in every cycle
cannot starve it.

A HIT issues the HIT read in cycle 2, and the match unit registers the HIT at E2. The requesting
core is armed on e (section 3.3) and D is cleared at E3, which keeps the resolve out of the updates
of N and P. In cycle 3 the entry is held as follows:

- It is not final, so a lookup resolving in cycle 3 answers STALL.
- It does not free.
- A response that finds it at N = 0 waits one cycle, until the arm has raised N.
- The DIRTY hold of section 2.2 treats D of the entry as already clear.

A lookup resolving in cycle 3 or later therefore sees the HIT as if it had been applied at E2. It
answers STALL until N returns to 0 or a new DIRTY response is written.

A victim handed over in cycle h is seen by every lookup accepted in cycle h or later, in its intake
slot until its write and by its tag after it. A lookup accepted in cycle h-1 or earlier does not see
it.

3.5 Responses
-------------

Each applied response decrements N of its entry by one. CLEAN and FILLPEND responses are applied
from the head of their buffer without the write port, and a FILLPEND also arms its core. A DIRTY
response is applied in the cycle in which the write port writes its line. N decrements and D and W
are set at that edge, so the line in the buffer is final when N reaches 0. Responses of one channel
are applied in arrival order, and the order between the two channels is free.

A response is a stray when its entry is not live, or is live with N at 0, except in the cycle after
a HIT of the entry, when it waits for the arm (section 3.4). A stray is dropped without a write or
an arm. A stray DIRTY response does not request the write port. Its credit is returned and RSP_DROP
counts it. Responses during a BIST run are strays, and so is a response that names an entry at or
above ``ENTRIES``.

When both buffer heads name one entry whose N is 1, the response on channel 0 goes first, so N
cannot wrap. If it is CLEAN or FILLPEND, the response on channel 1 is a stray in the same cycle. If
it is DIRTY, the response on channel 1 waits until the DIRTY response is written and becomes a stray
in the next cycle, so its drop and its credit come one cycle later. This keeps the grant of the
write port, which is known late in the cycle, out of the arms.

3.6 Write flag and free
-----------------------

W is set when N reaches 0 and by every DIRTY write. It is cleared when the memory-write read of the
entry is issued. When N reaches 0 in the cycle that issues that read, W ends clear, because the read
already takes the final line (a CLEAN response leaves the line as it is, and no DIRTY write to the
entry shares a cycle with its read). Each time N reaches 0 a memory write follows, so a HIT whose
core answers CLEAN still costs one.

W is set when N after the edge is 0 and was not 0 before it. A HIT arm applied in the cycle in which
the last response is applied therefore leaves W clear, and the memory write follows the answer of
the new holder.

Each entry counts its memory-write reads that have been issued and not yet accepted. An acceptance
in cycle a is registered at Ea and counted off in cycle a+1. The entry frees at the edge that ends
the cycle in which, after that cycle's events, N is 0, W is clear and no memory write is
outstanding, so it frees at E(a+1) at the earliest after its last write is accepted in cycle a. At
that edge the live bit clears and the entry returns to the free list. A lookup resolving in cycle a
still finds the line live and final, and can HIT. The entry is then held from freeing in cycle a+1
(section 3.4), its arm raises N at E(a+1), and the line is written again after the new holder
answers. Whether an entry frees is decided without the HIT of the lookup resolving in the same
cycle, and that lookup answers MISS.


4. Memories and ECC
===================

4.1 Victim buffer
-----------------

The buffer is nine ``fakeregfile_64x64`` macros of the ASAP7 platform. Each is a two-port register
file of 64 words of 64 bits, 8.36 um by 28 um, with its signal pins on M4 along one long edge. Row e
of each macro belongs to entry e, and the line is spread over the macros as below.

======  ===============================================================
Macro   Row e holds
======  ===============================================================
0 to 7  Data word k of the line of entry e in macro k (line bits 64k+63
        to 64k).
8       The eight check bytes, the byte of word k in bits 8k+7 to 8k
        (line bits 512+8k+7 to 512+8k).
======  ===============================================================

Rows 0 to ``ENTRIES``-1 hold entries, and the rows above them are used by BIST alone. A macro
captures its read address at a rising edge and presents the data after it, and the read path
registers that data at the next edge. A read and a write of one row in one cycle give an undefined
result and are not issued.

The platform gives the macro a typical-only Liberty, so its arcs take a 10% derate. The macro has no
GDS and is a black box in DRC and LVS, and the project models it with the pins of its LEF. Each
macro counts as 4 mW at one read and one write per cycle. This is an estimate, because the macro has
no characterized power.

4.2 SEC-DED code
----------------

Each of the eight 64-bit words of a line is a (72,64) extended Hamming codeword. Data bit i (0 to
63) sits at code position pos(i), the i-th integer from 3 to 71, counting from 0, that is not a
power of two. So pos(0) = 3, pos(1) = 5, pos(2) = 6, pos(3) = 7, pos(4) = 9 and pos(63) = 71. Check
bit j (0 to 6) sits at position 2^j and is the XOR of the data bits whose position has bit j set.
Check bit 7 is the XOR of the 64 data bits and check bits 0 to 6, so the 72 bits have even parity.
Bit j of a word's check byte is check bit j.

The check bytes of a few data words are listed below as examples.

==================  ==========
Data word           Check byte
==================  ==========
0x0000000000000000  0x00
0x0000000000000001  0x83
0x8000000000000000  0xC7
0x0123456789ABCDEF  0x9C
0xFFFFFFFFFFFFFFFF  0xFF
==================  ==========

All eight words of a HIT read or a memory-write read are decoded. The syndrome s is the 7-bit XOR of
check bits 0 to 6 as recomputed from the stored data and as stored. The parity p is the XOR of all
72 stored bits. The outcome follows from p and s as below.

=  =========  =============  ================================================================
p  s          Counted as     Outcome
=  =========  =============  ================================================================
0  0          no error       Data unchanged.
1  0          correctable    Check bit 7 in error. Data unchanged.
1  2^j        correctable    Check bit j in error. Data unchanged.
1  pos(i)     correctable    Data bit i in error. It is inverted when CTRL.CORRECT_EN is set.
1  72 to 127  uncorrectable  The syndrome names no position of the codeword, so three or more
                             bits are in error. Data passed unchanged.
0  not 0      uncorrectable  Two bits in error. Data passed unchanged.
=  =========  =============  ================================================================

The block does not generate check bits. The LLC sends them with each victim and a core with each
DIRTY response, and the block stores them as received. ``hit_data`` and ``mw_data`` carry the 512
data bits alone. No error flag travels with the data, so an uncorrectable word leaves unchanged and
shows only in ECC_UE.

4.3 Error counters
------------------

ECC_CE and ECC_UE count reads, not words. A read adds one to ECC_CE when any of its words had a
correctable error and none an uncorrectable one, and one to ECC_UE when any word had an
uncorrectable error. HIT reads and memory-write reads count alike, and BIST reads do not count.
Correctable errors are counted also while CTRL.CORRECT_EN is clear. Both counters are 16 bits wide,
live in the ``clk`` domain and saturate at 0xFFFF.

4.4 Memory BIST
---------------

``bie_mbist`` runs March C- on all 64 rows of all nine macros at the speed of ``clk``. The march's 0
and 1 are the all-zero and all-ones 64-bit words, and each read is compared. The start is a
four-phase request and acknowledge between the register port and the core side (section 6.1).

The core side honours a request only when all of these hold:

- Intake is closed. ``vic_ready`` is driven low from the cycle after the request is seen in the
  ``clk`` domain.
- No victim taken in the closing cycle is still outside the queue.
- The intake queue is empty.
- All entries are free.

Lookups, snoops, responses and memory writes go on normally while the block drains. While the run is
active, ``vic_ready`` stays low, lookups answer MISS, both ports of all nine macros belong to BIST,
and responses are dropped and counted in RSP_DROP. At the end the core side raises the acknowledge
with DONE and one FAIL bit per macro, and holds them until the request falls. Intake reopens when
both the request and the acknowledge have fallen. A request that falls before the end (a write of 0
to BIST_CTRL.START, or a register reset) aborts the run, and the core side returns to idle.

A core reset returns the core side to idle as well. The register side clears BIST_CTRL.START, and so
drops the request, when it sees the core domain in reset (STATUS.CORE_UP at 0). No new run starts
after a core reset until software writes 1 to START again, and a write of 1 to START while the core
domain is in reset is ignored. The register side sees the core reset through a two-flop
synchronizer, so a core reset shorter than about three ``reg_clk`` cycles may not be seen. START and
the request then stay as they were, and a request that is still up starts a new run once the core
logic runs again. This is a known limitation of the block.

The length of a run is measured in run test=regs_bist.


5. Register map
===============

The register port runs on ``reg_clk`` with a four-phase request and acknowledge. Settings and the
BIST result are held in the register domain, and the counters are held in the ``clk`` domain and
read across the crossing. The map is summarized below, and the fields, reset values and access rules
are given in the Nsanje-BIE Interface, section 5.

=======  ===========  ===========  ====================================
Address  Name         Domain       Purpose
=======  ===========  ===========  ====================================
0x00     ID           ``reg_clk``  Constant identifier.
0x04     CTRL         ``reg_clk``  Intake enable and correction enable.
0x08     STATUS       ``reg_clk``  Core domain running, BIST busy.
0x0C     BIST_CTRL    ``reg_clk``  BIST start and abort.
0x10     BIST_RESULT  ``reg_clk``  BIST done and a fail bit per macro.
0x14     ECC_CE       ``clk``      Reads with a correctable error.
0x18     ECC_UE       ``clk``      Reads with an uncorrectable error.
0x1C     RSP_DROP     ``clk``      Dropped responses.
=======  ===========  ===========  ====================================


6. Clocks and resets
====================

6.1 Clocks and crossings
------------------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each other. ``clk`` is the
memory controllers' clock, so memory writes leave without a crossing. ``reg_clk`` clocks the
register port alone. Signals cross between the domains as below.

===============================  ===========  ===========  ==============================================================
Signal                           From         To           Scheme
===============================  ===========  ===========  ==============================================================
CTRL.INTAKE_EN, CTRL.CORRECT_EN  ``reg_clk``  ``clk``      Quasi-static levels, two-flop synchronizers.
BIST request                     ``reg_clk``  ``clk``      Request of a four-phase handshake, two-flop synchronizer.
BIST acknowledge, DONE, FAIL     ``clk``      ``reg_clk``  Acknowledge through a two-flop synchronizer. DONE and FAIL are
                                                           held while it is up.
Counter access request           ``reg_clk``  ``clk``      Four-phase handshake, request synchronized, address and clear
                                                           held.
Counter acknowledge and data     ``clk``      ``reg_clk``  Acknowledge synchronized, 16-bit count held while it is up.
Core running (STATUS.CORE_UP)    ``clk``      ``reg_clk``  Two-flop synchronizer.
``rst_n``                        outside      ``clk``      Two-flop reset synchronizer.
``reg_rst_n``                    outside      ``reg_clk``  Two-flop reset synchronizer.
===============================  ===========  ===========  ==============================================================

A synchronized signal is seen two to three cycles of the receiving clock after it changes. A change
of CTRL therefore takes effect in the ``clk`` domain within three cycles, and a victim or a read in
flight at that moment can see either value.

6.2 Resets
----------

Both resets are synchronous, behind a two-flop synchronizer in its own domain (``bie_sync`` on
``rst_n`` gives the core reset, on ``reg_rst_n`` the register reset). There are no asynchronous
flip-flops, because the ASAP7 scan flip-flops have no asynchronous reset. Only control state is
reset. Wide data registers (lines, tags, P vectors, queue and buffer data) keep their contents and
are used only behind a valid or live bit. ``vic_ready`` and ``lkp_ready`` are registered, low in
reset, and rise only once the logic behind them runs.

``rst_n`` is the slice's core reset, which the LLC pipeline and the mesh stop share. A core reset
discards everything in flight on both sides of the ports. Each credit receiver starts granting
``CREDIT_START_DELAY`` = 16 cycles after its own reset release, so a neighbour that leaves reset up
to 15 cycles later loses no credit. The cycles at the ports are given in the Nsanje-BIE Interface,
section 6.

6.3 Reset of one domain alone
-----------------------------

Either reset can be asserted while the other domain runs. The effect of each on the block's state is
listed below.

+------------------------------------+----------------------------------------------+----------------------------------------------+
| State                              | ``rst_n`` alone                              | ``reg_rst_n`` alone                          |
+====================================+==============================================+==============================================+
| Intake queue, live bits, N, D, W   | Cleared, so all entries are free.            | Kept. Traffic goes on.                       |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| Response buffers and credits       | Cleared. Snoop credits restart at zero and   | Kept.                                        |
|                                    | response credits are granted again 16 cycles |                                              |
|                                    | after the release.                           |                                              |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| Lookup, read and memory-write      | Cleared.                                     | Kept.                                        |
| pipelines                          |                                              |                                              |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| ECC_CE, ECC_UE, RSP_DROP           | Cleared.                                     | Kept, still counting.                        |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| BIST controller                    | Idle, acknowledge low. The request falls     | The request falls. A run in progress is      |
|                                    | when the register side sees the reset, and   | aborted and the controller returns to idle.  |
|                                    | no run starts after the release until START  |                                              |
|                                    | is written again (section 4.4).              |                                              |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| CTRL, BIST_CTRL, BIST_RESULT       | CTRL and BIST_RESULT kept. BIST_CTRL.START   | Back to 0x00000003, 0 and 0.                 |
|                                    | cleared when the register side sees the      |                                              |
|                                    | reset, and a write of 1 to it ignored while  |                                              |
|                                    | the reset lasts. A reset shorter than about  |                                              |
|                                    | three ``reg_clk`` cycles may not be seen,    |                                              |
|                                    | and START is then kept.                      |                                              |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| Register port                      | Keeps running. Core-domain registers read 0  | ``reg_ack`` low. An access in progress is    |
|                                    | and ignore writes.                           | dropped.                                     |
+------------------------------------+----------------------------------------------+----------------------------------------------+
| Ports on ``clk``                   | Valid, ready and credit outputs low.         | Unaffected.                                  |
+------------------------------------+----------------------------------------------+----------------------------------------------+


7. Modes
========

The block is timed in the three modes below.

=========  ===============================  ===================================  ============================================================
Mode       Clocks                           Settings                             Paths timed
=========  ===============================  ===================================  ============================================================
``func``   ``clk`` 1 ns, ``reg_clk`` 10 ns  ``scan_en`` low, BIST idle           Mission paths, ports at their budgets.
``shift``  both clocks 10 ns                ``scan_en`` high                     Scan shift through the 16 chains.
``mbist``  ``clk`` 1 ns, ``reg_clk`` 10 ns  ``scan_en`` low, BIST path selected  The BIST controller to both ports of the macros and back, at
                                                                                 speed.
=========  ===============================  ===================================  ============================================================

In ``mbist`` the BIST controller drives both ports of the macros, and in ``func`` the mission logic
does. Setup is met at SS (0.63 V, 100 C) with 30 ps of uncertainty and 5% OCV, and hold at FF with
10 ps of uncertainty. Placed timing must come within 5% of the period before routing.


8. Floorplan and clocking
=========================

8.1 Outline and macros
----------------------

The block is one flat level, because its cells and nine small macros fit one place-and-route run on
eight threads, planned at about two hours for 50,000 cells, and a single clock tree is the simplest
way to meet the insertion cap. The outline is a rectangle 1.5 times taller than wide at 52%
utilization (cells, taps and macros over the core area). The first estimate (section 9.6), made at
48 entries, gives a core of about 123 um by 184 um, which the synthesized area replaces.

The macros stand in two columns on either side of a central datapath channel about 20 um wide, with
their pins facing the channel. Macros in a column are 36.0 um apart (28 um macros and gaps of
8 um, a pitch that keeps their pins on the M4 tracks). The gaps hold no cells, because they
are the only way across a column on M2 and M4 (section 8.3). The columns hold the macros below.

======  ===========  ======================  ====================================
Column  Orientation  Macros, south to north  Height
======  ===========  ======================  ====================================
West    MY           1, 3, 4, 6              136.0 um (three pitches and a macro)
East    R0           0, 2, 8, 5, 7           172.0 um (four pitches and a macro)
======  ===========  ======================  ====================================

The east column is centred in height, with macro 8 in its middle so that the check bytes sit near
the middle of the channel. The west column sits half a pitch higher, so that each west macro is
level with a gap of the east column. The macro centres then step by 18 um in the order 0, 1, 2, 3,
8, 4, 5, 6, 7 from south to north. The columns sit west of the middle of the core, because the east
side holds about twice the flip-flops of the west side (P vectors, response buffers, memory-write
queue). At the first estimate (48 entries) the west column starts about 29 um from the west edge and
the east region is about 57 um wide. The split is set again from the synthesized area. On the
frozen core it puts the channel's centre at x = 45.792 um, the west column at x = 27.432 um and
the east column at x = 55.792 um, with the east column's base at y = 17.664 um (run ``gap8``). The
base is snapped to the 0.048 um grid of the M4 tracks, so every macro pin lies on a track. The
``clk`` pin at the middle of the south edge then lies east of the east column, below the east
region.

8.2 Regions
-----------

The units are placed by data flow, in the regions below.

==========  ===============================================================
Region      Contents
==========  ===============================================================
West        Intake queue, tags, lookup pipeline, ``hit_data`` register.
Channel     Write registers and mux, raw read and syndrome registers, eight
            correctors.
East        Response buffers and their select, collector, snoop issuer,
            memory-write queue and output register.
South band  Register port, BIST controller, clock and reset entry.
==========  ===============================================================

8.3 Pins and layers
-------------------

Signals route on M1 to M7, and M8 and M9 carry power alone. Pins sit on M4 and M6 on the west and
east edges and on M5 and M7 on the south edge. The pins of the 576-bit and 512-bit buses are ordered
by word along their edge, level with the macro of that word, so each word runs straight to its
macro, and the check-bit pins are level with macro 8. The word bands therefore follow the order of
the macro centres (section 8.1). The control pins sit in the band of macro 8, at the middle of each
edge: intake and lookup control on the west edge, and both snoop and response channels with the
memory-write control on the east edge. The snoop issuer and the collector serve both channels, so
control pins at the ends of the edge stretched them over the full core height, and their vertical
wiring filled M3 and M5 over a third of the core (run ``gds1``). With the control pins at the middle,
the placement's vertical wire fell by 18% and its setup slack rose from -76.0 ps to -31.8 ps
(run ``rty_pins``).
``clk`` enters at the middle of the south edge.

Only M5 to M7 cross a macro, and M6 is the only horizontal layer among them, so M6 over the macros
is kept for signals. The buses cross the columns on M6 and through the gaps between macros. With
gaps of 4 um, about 2,900 nets of the placement crossed the east column against about 2,700 tracks
there, and global route did not converge (run ``hb2``). Gaps of 8 um without cells add about 740
tracks on M2, M4 and M6, and the route converged (run ``gap8``).

8.4 Power grid and bumps
------------------------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, M7 straps, and wide M8 and M9
straps for power alone. Each macro is fed from M6 straps in the gaps at both of its ends and from
two M5 straps about 1.5 um wide per rail across it, which reach its M4 supply pins. Two M7 straps
0.544 um wide per rail over each macro join those straps and the ring to M8. M6 over the macros then
stays free for signals. M8 and M9 straps are 1.6 um wide and each rail repeats every 5.2 um, since
straps every 10 um dropped 22.5 mV at macro 4 from the macros alone (run ``grid_drop``).

The block is fed from bumps on one 50 um array that VDD and VSS share as a checkerboard, so
neighbouring bumps of the two rails are 50 um apart and bumps of one rail 70.7 um apart on the
diagonals. The drop runs place a VSS bump at the centre of the core and keep the sites of the array
that fall inside the core, which on the core of 133.5 um by 203.0 um gives 7 VSS and 8 VDD bumps.
Each bump's pad is 16 um square and feeds the M9 straps of its own rail beneath it, at least three
of them at the 5.2 um pitch of each rail, and the M8 straps below them. The drop budget by layer is
derived in section 9.7, and a grid-only drop run checks the grid before placement.

8.5 Clock tree
--------------

A placed trunk carries ``clk`` from the middle of the south edge to the centre of an H-tree, whose
taps drive the local trees. Clock wires run on M5 and above. The 18 macro clock pins (``wclk`` and
``rclk`` of each macro) hang on the same tree as the registers and are balanced with them. Each
macro has a leaf-level buffer of its own, driven from the net that feeds the nearest register leaf,
so that it is clocked at the leaves' latency. Registers with a load enable are clocked through
``bie_clock_gate``, which ``scan_en`` opens in shift.

A clock gate takes its clock ahead of its registers by the delay of the gated branch, so a late
enable loses that delay from its cycle. The gates of the P-vector rows, the tags, the intake slots
and the data banks of the response buffers therefore open on a superset of their registers' changes
that comes straight from registers, and no port reaches a gate enable. A row gate opens for the
entry on offer for allocation, for the rows that the three arms name and for the rows that either
entry stage may take. A row that the gate opens without a change keeps its value. A tag gate opens
whenever its entry is on offer and not live, and the tag of an entry that is not live is read
nowhere. The gates of an intake slot open whenever ``vic_ready`` is high and the slot is the one
that takes the next victim, which is then empty. The data banks of a response slot open whenever
the slot is empty and is the next to take a response on its channel, and they are read only behind
a DIRTY response in the slot. Those slots are therefore clocked in every such cycle, not only on a
transfer, which costs clock power in the sustained workload. Assertions check these arguments in the
bench.

``reg_clk`` has a separate small tree in the south band. The targets of the ``clk`` tree are listed
below.

======================================================================  ==============  ================
Figure                                                                  Target          Limit
======================================================================  ==============  ================
Insertion delay, latest arrival at a register or macro, at each corner  300 ps or less  350 ps
Skew over the registers and the 18 macro clock pins, at each corner      60 ps or less   80 ps
======================================================================  ==============  ================

The slice's tag and data arrays are balanced to an insertion delay of 350 ps. The slice's tree
drives the block's ``clk`` pin ahead of its arrays by the block's own insertion delay at each
corner, which the block's timing model and the Nsanje-BIE Integration Notes give, so the block's
registers are clocked in line with the slice's arrays at every corner. Port budgets therefore count
from the block's mean clock arrival, and the insertion delay has a cap at every corner and no floor
(finding S5 of the Nsanje-BIE Design Review).

Clock buffers crowded at the macro clock pins are both a drop hot spot and the main risk to the
insertion cap. They are spread along the channel, and straps and vias are added where the drop map
at virus power shows a hot spot, with timing kept closed.

8.6 Threshold voltages and scan
-------------------------------

Flip-flops and clock cells are LVT, RVT cells serve for power recovery, and SLVT is held to 25% of
the cells. Scan is full, in 16 chains whose lengths differ by one flip-flop at most, and all clock
gates are enabled by ``scan_en``. Flip-flops are swapped to SDFH scan flip-flops in the database,
because OpenROAD's scan_replace fails on ASAP7. A chain that passes between ``clk`` and ``reg_clk``
flip-flops gets a lockup latch at the change, and no chain ends on the first stage of a
synchronizer. ``scan_in`` and ``scan_out`` are ports of the RTL, with ``scan_out`` tied low until
the chains are stitched in layout. Scan shift runs at 100 MHz.


9. Budgets
==========

9.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, with a BUFx2 LVT driver on each
input and a load of 4 fF (8 fF on the east edge) on each output. The time left inside the block is
the period less the outside delay and the 30 ps setup uncertainty, before setup time,
clock-to-output delay and 5% OCV. The budgets are listed below.

=====  ===========  ===========  ============  =================  ==================
Edge   Clock        Input delay  Output delay  Left for an input  Left for an output
=====  ===========  ===========  ============  =================  ==================
West   ``clk``      400 ps       450 ps        570 ps             520 ps
East   ``clk``      500 ps       550 ps        470 ps             420 ps
South  ``clk``      500 ps       500 ps        470 ps             470 ps
South  ``reg_clk``  4 ns         4 ns          5.97 ns            5.97 ns
=====  ===========  ===========  ============  =================  ==================

On the south edge ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are timed on ``clk`` and the
register port and ``reg_rst_n`` on ``reg_clk``.

Because each port has a register beside it, the west and east budgets hold at any placement of the
logic behind them. The head registers of the response channels are placed with the response buffers
in the east region, and the select and decode in front of them (section 2.3) stay within the 470 ps
of the east edge. ``mw_ready`` is the one input that drives wide logic before a register. It forms
the pop of the memory-write queue, which enables the nine clock gates of the output register (eight
data words, and the address with the entry, 557 flip-flops) and loads the queue count, the
occupancy, ``mw_valid`` and the flip-flop that moves the queue head on in the next cycle.
``mw_ready`` also loads the register that reports an acceptance to the collector. These nine are the
only clock-gate enables that a port reaches. Each gate takes its clock ahead of the output register
by the delay of the gated branch (section 8.5), so the enables have 470 ps less that delay, and the
flip-flops the full 470 ps. The acceptance is registered before the collector uses it (section 2.5),
so ``mw_ready`` does not reach the write counts, the free or the lookup answer. This path is watched
from the first placement. ``vic_valid`` passes a few gates on its way to the ``vic_ready`` register
(section 2), within the 570 ps of the west edge. ``vic_addr`` passes the compare with the tags of
all entries on its way to the match list of the intake slot that captures it (section 2.2). The tags
and the intake lie together in the west region, and that compare, with each address bit fanned out
to every tag, must be held within the same 570 ps.

9.2 Loads
---------

The sustained target is one victim every two cycles, each with up to three core-valid bits, and one
DIRTY response in every two victims, with no lookups. The loads it puts on each resource are listed
below.

=================  ==============================================  ========================================================
Resource           Sustained load                                  Capacity
=================  ==============================================  ========================================================
Intake             0.5 victims a cycle                             1 a cycle while the write port is free
Write port         0.75 writes a cycle (0.5 intake, 0.25 DIRTY)    1 a cycle
Snoop channels     1.5 snoops a cycle, 0.75 on each                1 a cycle on each
Response channels  0.75 responses a cycle on each                  1 a cycle on each with 4 credits (section 9.3)
Read port          0.5 memory-write reads a cycle, plus HIT reads  1 a cycle
Memory write       0.5 beats a cycle, plus rewrites                0.8 beats a cycle sustained, 1 a cycle from a full queue
                                                                   (section 9.5)
=================  ==============================================  ========================================================

The sustained victim rate is measured in run test=workload (figure victims_per_kcycle, at least
500).

9.3 Credit depths
-----------------

A response on the port in cycle q frees its buffer slot at E(q+1) at the earliest, and its credit
pulse is on the port in cycle q+2. A mesh stop that captures the pulse in a register and drives its
responses from a register sends the next response on that credit in cycle q+4. The loop is therefore
4 cycles for CLEAN and FILLPEND responses, and 5 for a DIRTY response that waits one cycle for the
write port. ``RSP_DEPTH`` = 4 credits carry 4/4 = 1.0 and 4/5 = 0.8 responses a cycle on each
channel, above the 0.75 needed. A DIRTY response that waits two cycles (a lost turn and a HIT read
of its entry) drops its loop to 0.67 while it lasts, which the buffer absorbs. A mesh stop that
spends a credit in the cycle after the pulse shortens the loop by one cycle.

A pulse on ``snpK_credit`` in cycle c pays for a snoop on the port in cycle c+2 at the earliest. If
the mesh stop returns the credit of a snoop d cycles after the snoop is on the port, the loop is d+2
cycles and ``SNP_CREDITS`` = 8 carry 8/(d+2) snoops a cycle. The sustained 0.75 snoops a cycle on
each channel therefore hold while d is 8 cycles or less, and a burst of one snoop a cycle while d is
6 or less.

9.4 Stay bound
--------------

The number of entries in use equals the victim rate times the average time an entry is held. At 0.5
victims a cycle, ``ENTRIES`` entries carry the rate only while the average stay of a victim, from
handover to its accepted memory write, is under twice ``ENTRIES`` cycles (64 cycles at the default
of 32, and 128 at 64). An entry is taken no earlier than the cycle after handover and freed in the
cycle after its last write is accepted, so it is held for no longer than the stay. With the write
port free the block itself adds at least 12 cycles to each stay, 4 from handover to the first snoop
on the port (section 2.2) and 8 from the last response on the port to the accepted write. A CLEAN
response on the port in cycle q is applied at E(q+1), which sets W, the read is issued in q+3 at the
earliest (section 2.5), and the beat is on the port in q+8. The cores and the mesh stop therefore
have, on average, less than 2 x ``ENTRIES`` - 12 cycles from the first snoop to the last response
(52 cycles at 32). The longest stay is measured in run test=workload.

9.5 Queue depths
----------------

Intake queue, 2 slots. With a registered ``vic_ready``, a single slot could take a victim only every
other cycle, and each cycle in which a DIRTY response wins the write port would be lost for good
(about 0.43 victims a cycle). Two slots take a victim each cycle while the write port is free, and
absorb a lost cycle.

Response buffers, ``RSP_DEPTH`` = 4 slots on each channel, as derived in section 9.3.

Memory-write queue, 4 beats and the output register. A read counts against the queue from the cycle
after it is issued until its beat moves to the output register, which is 4 cycles while the output
register is free. A read is issued only while fewer than 4 are counted, so at most 4 reads leave in
every 5 cycles, and the sustained rate is 0.8 beats a cycle. Because reads in flight are counted,
the beats already in the pipeline always find a slot when ``mw_ready`` falls, and none is lost.

9.6 Area and pins
-----------------

The first estimate counted flip-flops from the widths in this document, at ``ENTRIES`` = 48. The
table gives that count, and the count at 32 for the groups that scale with ``ENTRIES``. It does not
list the head registers of the response channels (section 2.3), the match lists of the intake slots
(section 2.2) or the stage registers of the snoop issuer (section 2.4).

=======================================================================  ============  ============
Group                                                                    At 48         At 32
=======================================================================  ============  ============
Response buffers, 2 x 4 slots of 591 bits                                4,728         4,728
P vectors, ENTRIES x 64                                                  3,072         2,048
Memory-write queue (4 x 518) and output register (559)                   2,631         2,631
Tags, ENTRIES x 40                                                       1,920         1,280
Read path: raw read, syndromes and data, ``hit_data``                    about 1,690   about 1,690
Intake queue, 2 slots of 681 bits                                        1,362         1,362
Entry control (live, N, D, W, writes), ENTRIES x 14                      672           448
Lookup pipeline, snoop outputs, credits, registers, BIST, synchronizers  about 600     about 600
Total                                                                    about 16,700  about 14,800
=======================================================================  ============  ============

Each entry costs about 118 flip-flops, with the compare, pick and count logic beside them. The area
of the first estimate uses round figures, 17,000 scan flip-flops at 0.36 um2 (an SDFHx1) and 36,000
other cells at 0.10 um2, which give 9,700 um2, and the nine macros add 2,100 um2. At 52% the core is
about 22,700 um2, or about 123 um by 184 um at 1.5 times taller than wide. These area and outline
figures hold for the first estimate at 48 entries and have not been redone for 32.

The first synthesis gave 88,569 cells at 48 entries and 71,773 at 32, about 1,050 cells an entry.
Both counts lie above 50,000 cells, so 32, the smallest legal size, is the one nearest to that
figure and is the default.

The edges carry the pins below, along the edge lengths of the first estimate. Slots count every
second routing track of the pin layers along the edge.

=====  =====  ======  ======  ===========
Edge   Pins   Length  Layers  Slots
=====  =====  ======  ======  ===========
West   1,246  184 um  M4, M6  about 3,350
East   1,846  184 um  M4, M6  about 3,350
South  112    123 um  M5, M7  about 2,240
=====  =====  ======  ======  ===========

9.7 IR drop by layer
--------------------

Static drop is held to 3% of the supply on each rail at 1.25 times the virus power. Static drop is
linear in current, so the bar at the virus power itself is 3% / 1.25 = 2.4%, or 16.8 mV at the
nominal 0.70 V. The block is fed straight from bumps, so the whole bar is its own. It is shared out
by layer on each rail as below.

=======================================================  =====  =========
Part of the supply path                                  Share  At 0.70 V
=======================================================  =====  =========
Bump to M7: M9 and M8 straps and their vias              0.6%   4.2 mV
M7 straps and the vias down to M6                        0.3%   2.1 mV
M6 and M5 straps, with the macro feeds to their M4 pins  0.7%   4.9 mV
Via stacks down to M2, and the M2 and M1 rails           0.6%   4.2 mV
Held for hot-spot repair                                 0.2%   1.4 mV
Total                                                    2.4%   16.8 mV
=======================================================  =====  =========

The top straps carry the current of the whole block from a few bumps, and the M6 and M5 share
includes the macro feeds, where the virus draws most. The rails carry the current of a cell only as
far as the nearest strap. The grid-only drop run (``make grid-drop``) loads each macro with the
5.5 mW that its Liberty gives it under the virus and spreads the cells' virus power of 42.33 mW
evenly over the rows, before any cell is placed. The drop it shows at each macro supply pin should
stay within the shares of the layers above M4 (1.6%), and the drop anywhere within 2.2%. The
sign-off drop check at the virus power decides. The virus power is measured in run test=virus.

The figures on the shared 50 um array are listed below.

==============================  =========================  =========================
Run                             VDD                        VSS
==============================  =========================  =========================
Grid-only drop, ``grid_drop5``  15.7 mV, 2.24%, macro 1    15.0 mV, 2.14%, macro 4
Sign-off drop, run ``m2``       15.1 mV, 2.16%, macro 1    14.4 mV, 2.06%, macro 4
==============================  =========================  =========================

Both rails meet the 2.4% bar in both runs. The sign-off drop of run ``m2`` is that of the routed
layout at the power of the virus run (93.98 mW at TT, 49.98 mW of it in the macros). The grid-only
run misses the 1.6% share at the macro pins on both rails and, on VDD, the 2.2% of the whole grid.
With every M9 node held at the supply the worst VDD macro pin still drops 1.38%, so the share at
the macro pins cannot be met by the M8 and M9 straps alone.


10. Test plan
=============

10.1 Bench runs
---------------

The self-checking testbench has twelve runs, selected by plusarg, each with a watchdog on its cycle
count. Every run checks the ports against the testbench's own models of the LLC, the cores, the mesh
stop and memory. The directed sequences carry the answers and response kinds that the reference
model gives for them under each of 48 timings of the testbench's models, keeping those that all
timings agree on. The runs differ in their stimulus and in what they must show, as below, where
findings are numbered as in the Nsanje-BIE Design Review. Items marked "not in the bench yet" belong
to the plan but are not yet part of the run.

+------------------------+--------------------------------------------------+----------------------------------------------------+
| Run                    | Stimulus                                         | Must show                                          |
+========================+==================================================+====================================================+
| ``+test=workload``     | One victim every two cycles, each with one to    | Each line reaches memory with its final data.      |
|                        | three core-valid bits, and a modified core in    | Prints FIGURE victims_per_kcycle over 4,000 cycles |
|                        | every second victim, with no lookups. Responses  | after an 800-cycle start, at least 500. The        |
|                        | come 4 to 12 cycles after their snoops, the      | longest and mean stay of a victim, against 2 x     |
|                        | testbench's mesh model returns snoop credits 3   | ENTRIES cycles, are reported at the end of this    |
|                        | to 8 cycles after the snoop, and ``mw_ready``    | run, as of every run. Its activity is the          |
|                        | stays high.                                      | sustained workload that the virus is compared      |
|                        |                                                  | with.                                              |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=virus``        | A victim offered in every cycle, each with two   | Passes its data checks, and reports the writes     |
|                        | to four core-valid bits and a modified core, and | (victims and DIRTY responses) and reads (memory    |
|                        | a lookup offered in every cycle, most of them of | writes and HITs) seen at the ports in a            |
|                        | held or final lines. Addresses and data          | 2,000-cycle window. Its activity gives sign-off's  |
|                        | alternate between complementary patterns,        | power and drop. Its standard-cell power is at      |
|                        | responses come 2 to 4 cycles after their snoops, | least 1.3 times that of test=workload, compared    |
|                        | and ``mw_ready`` stays high.                     | from the activity of the two runs outside the      |
|                        |                                                  | bench.                                             |
|                        |                                                  |                                                    |
|                        |                                                  | Not in the bench yet: a check that all nine macros |
|                        |                                                  | are read and written in every cycle of the window. |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=latency``      | Twelve rounds on an otherwise idle block with    | Answer in cycle 3 and hit data in cycle 6 for each |
|                        | ``mw_ready`` held low. Each round looks up a     | lookup. The only run that prints FIGURE            |
|                        | final line (HIT), the same line two cycles later | lookup_answer_cycles (at most 3) and FIGURE        |
|                        | (STALL), a free address (MISS) and a line whose  | hit_data_cycles (at most 6), the worst case seen.  |
|                        | responses are held (STALL).                      |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=fill_race``    | The sequence of finding R6 with the old snoop    | Each holder is snooped, no snoop is lost or sent   |
|                        | answered at each of eleven cycles from the HIT's | twice, each entry frees with N at 0, and at least  |
|                        | request on, to cover its same-cycle form, and    | 50 FILLPEND responses are sent.                    |
|                        | three arms of one entry in one cycle (a HIT and  |                                                    |
|                        | a FILLPEND on each channel) at three alignments. | The twin answers count once: a lookup after the    |
|                        | Then two FILLPEND answers of one core to one     | fill answers MISS and the entry frees.             |
|                        | entry in one cycle, one on each channel, from a  |                                                    |
|                        | core with two snoops outstanding. Then the       | The held-FILLPEND rounds and the stage-arm sweep   |
|                        | held-FILLPEND rounds and the stage-arm sweep     | must show what is described below the table.       |
|                        | described below the table, and 3,000 cycles of   |                                                    |
|                        | random traffic with fills in flight, stale       |                                                    |
|                        | core-valid bits, lookups and the reserved        |                                                    |
|                        | response kind.                                   |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=dirty_burst``  | A victim every two cycles, each with two to four | Both channels progress in each of four 1,000-cycle |
|                        | core-valid bits and a modified core, so that     | rounds, the block takes no response beyond the     |
|                        | DIRTY responses load both channels and intake    | credits it granted and sends no snoop beyond the   |
|                        | competes for the write port. The mesh model      | credits it received, intake resumes, and no        |
|                        | holds responses for 40 cycles and then releases  | memory-write beat is lost, doubled or reordered.   |
|                        | them for 60, so that the channels run against    | The starved-channel phase must show what is        |
|                        | their credits. ``mw_ready`` is low for 30 to 120 | described below the table.                         |
|                        | cycles and high for 10 to 60, and some lookups   |                                                    |
|                        | are made.                                        |                                                    |
|                        |                                                  |                                                    |
|                        | Then the starved-channel phase described below   |                                                    |
|                        | the table, with snoop channel 0 starved and the  |                                                    |
|                        | held answers returned on response channel 1.     |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=buffer_full``  | A victim offered in every cycle with             | Exactly ENTRIES + 2 victims taken before           |
|                        | ``mw_ready`` held low until ``vic_ready`` stays  | ``vic_ready`` stays low (the entries and the two   |
|                        | low, a lookup of each held line, then            | intake slots), lookups answer by the rules,        |
|                        | ``mw_ready`` released under traffic. The same    | nothing is lost, and the buffer drains. The        |
|                        | follows with the responses held and ``mw_ready`` | starved-channel phase must show what is described  |
|                        | high.                                            | below the table.                                   |
|                        |                                                  |                                                    |
|                        | Then the starved-channel phase described below   |                                                    |
|                        | the table, with snoop channel 1 starved and the  |                                                    |
|                        | held answers returned on response channel 0.     |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=ecc``          | Lines from the reference model, each read once   | Corrected data with CTRL.CORRECT_EN set and        |
|                        | by its memory write. They hold single-bit errors | unchanged data without, one count per read in      |
|                        | at every data position of one word and at every  | ECC_CE or ECC_UE equal to the model's counts,      |
|                        | check bit of every word, double-bit errors of    | saturation of ECC_CE, ECC_UE and RSP_DROP at       |
|                        | each kind, three-bit errors whose syndrome names | 0xFFFF, and clearing by a write.                   |
|                        | a data bit, a check bit or no position (72 to    |                                                    |
|                        | 127), and errors in several words of one line.   |                                                    |
|                        | The same lines follow with CTRL.CORRECT_EN       |                                                    |
|                        | cleared, then HIT reads of errored lines,        |                                                    |
|                        | errored DIRTY data, and enough errored reads to  |                                                    |
|                        | take both counters past 0xFFFF. Last, strays of  |                                                    |
|                        | all four kinds that name entries ENTRIES to 63   |                                                    |
|                        | fill every free response slot of both channels   |                                                    |
|                        | until RSP_DROP has passed 0xFFFF too.            |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=core_reset``   | ``rst_n`` alone in mid-traffic three times: a    | No transfer taken in reset, outputs low within     |
|                        | long reset with the mesh model released 15       | three cycles of the reset, response credits from   |
|                        | cycles before the block and register accesses    | cycle R+16, no snoop before a credit, core-domain  |
|                        | during it, a reset of three ``clk`` cycles with  | registers read as 0 and acknowledged, a counter    |
|                        | the mesh model released 15 cycles after the      | read across the reset reading 0 or the count, the  |
|                        | block, and a reset during a counter read. After  | first lookup answering MISS and the first victim   |
|                        | each, a lookup and a victim in the first cycle   | handled normally.                                  |
|                        | that their ready is high. In this run and in     |                                                    |
|                        | test=reg_reset ``reg_clk`` runs at 10.03 ns, so  | After a one-cycle reset only the cores of the new  |
|                        | that its phase against ``clk`` drifts.           | victims are snooped, each once. Every counter read |
|                        |                                                  | is acknowledged and returns 0, the count before    |
|                        | Then resets of one ``clk`` cycle: eight victims  | the reset or the count after it, BIST_RESULT reads |
|                        | of eight cores each with snoops still pending    | no DONE or DONE with FAIL at 0, and the RTL's      |
|                        | and no snoop credit returned, ``rst_n`` low at   | assertions on the two acknowledges hold.           |
|                        | one edge, and eight victims naming core 60       |                                                    |
|                        | alone, again with two new victims and with a     | A short reset that STATUS.CORE_UP does not show    |
|                        | reset of two cycles, then one-cycle resets swept | starts the run again, with DONE and no FAIL bit a  |
|                        | over the queue and under traffic. Then 288       | full run after the release, within two ``reg_clk`` |
|                        | counter reads with a core reset of 1 to 20       | periods. A reset that it shows clears START,       |
|                        | cycles starting 0 to 71 cycles after ``reg_req`` | leaves BIST_RESULT at 0 and lets intake reopen,    |
|                        | rises, and 44 BIST runs with a core reset of 1   | and no run follows until START is written again. A |
|                        | to 20 cycles placed cycle by cycle over the end  | write of 1 to START during a core reset is         |
|                        | of the march.                                    | ignored, and a finished run keeps its DONE over a  |
|                        |                                                  | later core reset.                                  |
|                        | Last, on an idle block, an undisturbed BIST run  |                                                    |
|                        | as reference, twelve core resets of 1 to 4       |                                                    |
|                        | cycles placed over the march, a long core reset  |                                                    |
|                        | 150 cycles into a run with a write of 1 to START |                                                    |
|                        | during it, and a long core reset after a         |                                                    |
|                        | finished run, again with a write of 1 to START.  |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=reg_reset``    | Random traffic, with CTRL.CORRECT_EN cleared and | Core traffic undisturbed, CTRL back to 0x00000003, |
|                        | three strays counted in RSP_DROP first. Then     | the counter read dropped without an acknowledge    |
|                        | ``reg_rst_n`` alone in mid-traffic, during a     | and the count kept, the BIST run aborted and       |
|                        | counter read and during a BIST run, with a       | intake reopened well before a full run would end,  |
|                        | register access in the first ``reg_clk`` cycle   | BIST_CTRL and BIST_RESULT at 0, and the first      |
|                        | after the reset ends.                            | access acknowledged with the right data.           |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=regs_bist``    | All registers read after reset and written,      | Reset values and access rules hold, intake closes  |
|                        | unmapped addresses and writes to read-only       | in time after CTRL.INTAKE_EN is cleared, lookups   |
|                        | registers, CTRL.INTAKE_EN cleared and set under  | answer MISS and responses are dropped and counted  |
|                        | traffic, counters cleared by writes, and a full  | during the idle run, DONE rises with no FAIL bit   |
|                        | BIST run on an idle block.                       | and START returns to 0.                            |
|                        |                                                  |                                                    |
|                        | Then BIST requests that are withdrawn by a write | A request withdrawn while the block drains shows   |
|                        | of 0 to BIST_CTRL.START. In each, one line of an | STATUS.BIST_BUSY while it is up, leaves BIST_CTRL  |
|                        | empty core-valid vector is held by a low         | and BIST_RESULT at 0, and lets intake reopen,      |
|                        | ``mw_ready``, so its entry keeps the block from  | while lookups of the held line answer HIT or STALL |
|                        | draining. The first request is withdrawn while   | and never MISS. A withdrawal at the end of the     |
|                        | the block drains, with lookups of the held line  | march gives either no DONE or DONE with no FAIL    |
|                        | meanwhile. For the next sixteen, ``mw_ready``    | bit, once one has given DONE every later one does  |
|                        | rises in a chosen cycle, which lets the run      | too, and intake reopens each time.                 |
|                        | start, and the withdrawal follows 362 to 377     |                                                    |
|                        | cycles later, one count a run, so that the       | Under traffic, the queued victim is written and    |
|                        | request falls in the last cycles of the march or | its entry drained before the run starts, and       |
|                        | just after them.                                 | intake reopens after the handshake. Reports the    |
|                        |                                                  | cycles from the START write to DONE, at the        |
|                        | Last, a BIST request under traffic with a victim | resolution of register polling.                    |
|                        | handed over in the closing cycle.                |                                                    |
|                        |                                                  | Not in the bench yet: the latency of each kind of  |
|                        |                                                  | register access.                                   |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=review``       | Directed sequences with answers and response     | The outcome given for each case in the Nsanje-BIE  |
|                        | kinds from the reference model: lookups of two   | Interface, section 7, the answers and kinds of the |
|                        | victims in every cycle around their handover     | reference model for the directed sequences, and    |
|                        | (finding R4), the cases of findings R5, S1 and   | each stray counted in RSP_DROP. A FILLPEND on      |
|                        | S3, lookups resolving from one cycle before to   | channel 1 beside the last answer on channel 0 is a |
|                        | two cycles after the acceptance of an entry's    | stray, so its core is never snooped (section 3.5). |
|                        | only memory write, and strays (responses naming  | A DIRTY stray takes no write-port cycle, so the    |
|                        | a free entry, entry ENTRIES or 63, a live entry  | credit of the DIRTY answer beside it comes in the  |
|                        | with N at 0, and an entry in the cycles around   | second cycle after both arrive and its line is     |
|                        | its free). Two responses to one entry with N at  | written first.                                     |
|                        | 1 in one cycle follow, then three cases in which |                                                    |
|                        | channel 1 carries a FILLPEND of another core     |                                                    |
|                        | beside the entry's only answer on channel 0      |                                                    |
|                        | (CLEAN, DIRTY or FILLPEND), then a DIRTY stray   |                                                    |
|                        | to entry 40 beside a DIRTY answer on the other   |                                                    |
|                        | channel, with a second DIRTY answer behind the   |                                                    |
|                        | stray, once on each channel, then 1,500 cycles   |                                                    |
|                        | of random traffic with lookups.                  |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+
| ``+test=lookup_sweep`` | Workload traffic with some empty core-valid      | STALL from the lookup accepted in the handover     |
|                        | vectors, fills in flight, reused addresses and   | cycle on, never MISS for a queued victim, and hit  |
|                        | ``mw_ready`` low in about one cycle of ten.      | data equal to the final line. Reports the extra    |
|                        | Every third victim is looked up in every cycle   | snoops that HITs cause (finding R13), as every run |
|                        | from its offer until ten cycles after its        | with HITs does.                                    |
|                        | handover, and held lines are looked up at random |                                                    |
|                        | through the rest of their stay.                  |                                                    |
+------------------------+--------------------------------------------------+----------------------------------------------------+

The starved-channel phase ends test=dirty_burst and test=buffer_full. Each of the ENTRIES entries
takes a victim whose core-valid vector names all 64 cores, one of them modified, while the mesh
model grants no credits on one snoop channel, so part of each line's snoops stay pending in P. The
mesh model holds the answers of half the cores of each line, the even or the odd ones by turns from
line to line, and the fill of a HIT takes 400 cycles to reach its core. Once the modified core of a
line has answered, a core of the held half looks the line up and gets a HIT. Where that core was
snooped before the credits ran out, its held answer is then released and arrives as FILLPEND while
the arm of the HIT is still pending. Otherwise the HIT arms a core whose bit is already set in P.
The phase must give at least ENTRIES/2 HITs of these two kinds and at least one FILLPEND answer with
the arm of its HIT pending. The starved channel then gets its credits back, and every line must
free.

The intake-guard phase of test=review hands over victims of an address that a live or queued entry
still holds, which the LLC may not do (interface, section 8.1), because no legal sequence reaches
the guard of section 3.2. In 71 cases the older entry's last memory write is accepted between three
cycles before and three after the handover, eight of them freeing the entry at the handover edge,
with the new victim alone, with two victims behind it, with the address handed over three times in
a row, with lookups of it just before the handover, and with two victims of one address back to
back. Four cases are the legal form, a handover in the cycle after a MISS. The later victim's first
snoop must come at least 5 cycles and its first memory write at least 9 cycles after the older
entry's last accepted write, lookups must answer STALL while it waits, and the victims behind it
must wait too. These checks use the bench's own models, not the reference model.

The held-FILLPEND rounds of test=fill_race land a FILLPEND arm on a pair that cannot leave. Each
of 64 rounds starts from an empty block, so the victim takes entry 0. The victim names sixteen
cores, and no snoop credit is returned until the round ends, so its snoops spend every credit of
both channels. A core with a stale core-valid bit then looks the line up and gets a HIT, which arms
its pair again, and the answer to its first snoop is released 0, 1, 3 or 8 cycles after the answer
to the lookup, as FILLPEND. Because the pair is still pending, the two arms count once (sections
2.4 and 3.3). When the credits return after the fill has reached the core, the core must be snooped
exactly once more and answer CLEAN, two snoops in all. Every core takes that part once. Odd cores
answer on response channel 0 and even cores on channel 1, so that with the present sharing of
pairs between the snoop channels the pair waits in the entry stage of the other channel. The rounds
fail when any of them leaves its plan (entry 0, one snoop of the core until the credits return).

The stage-arm sweep of test=fill_race starves one snoop channel in each of 32 rounds, so that part
of entry e's row waits in the issue stage and entry e+1 waits in the entry stage, and lands a HIT
on a waiting pair and on the pair beside it, or in alternate rounds a FILLPEND on a pair waiting in
the entry stage, over every entry and both channels. It steers the stages through the present issue
order (lowest core first, entries in turn), which this specification leaves free, and fails when
fewer than half of the rounds reach their planned stage contents.

Sign-off measures the line and branch coverage of the RTL over all twelve runs, against a bar of
90% for each. The one exclusion, given with its reason in the sign-off configuration, is the compare
failure of the memory BIST, which only a faulty macro can cause and no port can reach.
That failure is shown by a planted fault instead. The sign-off run patches a copy of the macro
model so that bit 37 of row 21 in the macro of bank 4 reads as 1, and run test=regs_bist must then
fail on a FAIL bit in BIST_RESULT while it passes on the unchanged model.

10.2 Assertions
---------------

Assertions in the RTL or the testbench hold in all runs:

- No read and write of one macro row are issued in one cycle.
- The snoops sent on a channel up to cycle t never exceed the credits received on it up to cycle
  t-2.
- The responses taken on a channel never exceed the credits granted on it.
- N of each live entry equals the bits set in its P plus its snoops in flight (checked by the
  testbench's model).
- A BIST run is active only with an empty intake queue and no live entry.
- No port takes a transfer while the logic behind it is in reset.
- The intake head's check from its match list agrees with a compare of its address with every live
  tag.
- The gates of the P-vector rows and of the response data banks open for every change of their
  registers, an intake slot whose gates open is empty, and an allocation never names a live entry.
- The FILLPEND arm that each P-vector row forms on its own equals the channel's arm valid masked by
  its one-hot head entry, and the issuer's copy of that entry equals the collector's while the head
  is valid.

10.3 Protocol models
--------------------

The entry protocol was model-checked in Murphi with rumur before the RTL of the collector, the snoop
issuer and the address match was written, and both models have run and pass. ``make model`` runs
them outside CI, each verifier compiled with -O2 -mcx16 and held to 300 s. Both use one line address
and two cores, the smallest size at which requests collide, and check ownership, data, order and
deadlock. Their properties, results and counterexamples, and the rules they needed, are given in the
Nsanje-BIE Protocol Model Findings. The two full runs, on the 15-core build machine with four
threads, gave the results below.

+-------------------------------+------------------------------------------------------+-----------+-------+----------+
| Model                         | Scope                                                | States    | Time  | Result   |
+===============================+======================================================+===========+=======+==========+
| Message model                 | The messages between the LLC, the block and the      | 89,558    | 1.6 s | no error |
| (``model/murphi/messages.m``) | cores at 2 cores, 2 entries and 1 address. Every     |           |       |          |
|                               | event is one atomic step, and a message that its     |           |       |          |
|                               | receiver does not expect is an error.                |           |       |          |
+-------------------------------+------------------------------------------------------+-----------+-------+----------+
| Pipeline model                | The lookup and count pipeline of the entry of the    | 1,723,989 | 127 s | no error |
| (``model/murphi/pipeline.m``) | address, cycle by cycle, with the tables of sections |           |       |          |
|                               | 2 and 3 and only the stalls and bypasses they state. |           |       |          |
+-------------------------------+------------------------------------------------------+-----------+-------+----------+

Eight further runs follow the sequences of findings R5, R6 (also in one cycle), S1 and S3 step by
step, and each ends with the entry free and memory holding the newest version. Each rule that has a
switch in the models is also turned off once in a copy, and each of those 25 runs must fail on the
property that the rule protects. ``make model`` runs all 35 verifiers in about three minutes. Each
counterexample is to become a bench case. The R6 sequences are in run test=fill_race and those of
R5, S1 and S3 in run test=review, and the others are not in the bench yet (section 10.1).

Deadlock is checked in two ways. In the message model, rumur's liveness check proves that every
entry frees and every core can obtain the line. In the pipeline model that check was stopped,
because its final phase runs on one thread and proved about 2,000 of 3.5 million constraints a
second. A drain check stands in for it. From every reachable state, a fixed fair schedule without
new requests or victims must free the entry within 16 cycles. The longest drain found is 16 cycles,
and a bound of 15 fails. Both models also stop on a state in which no rule is enabled.

The models leave out the following, and these points rest on the testbench alone:

- Both models: more than one address, credits, both resets, the register port, BIST and its start
  with a victim in the intake queue, ECC, the RSP_DROP counter, a core's upgrade from S, and a
  core's writeback of a modified line that crosses a snoop.
- The message model: the LLC's own coherence, which is abstracted so that its core-valid bits can
  be stale, the lookup pipeline (a lookup is one step), more than three writes of the line and a
  memory-write queue deeper than two beats. It leaves the order of responses within one channel
  free, so it covers more orders than the block allows.
- The pipeline model: every entry but the one of the address, which appear only as lost
  arbitrations, so fairness between entries and the starvation of memory writes by back-to-back
  HITs are not checked. It also leaves out response buffers deeper than two per channel, more than
  two writes of the line, and liveness beyond the drain schedule.

The models also differ from the block as now specified in three points:

- The pipeline model holds a DIRTY write back when the lookup in resolve HITs its entry, and the
  block when that lookup matched the entry with D set. Such a lookup answers HIT, so the two hold
  the same writes back.
- In the pipeline model a response that finds N at 0 is an error. The block lets such a response
  wait in the cycle of a HIT arm and drops it otherwise, so that wait is not model-checked.
- The models' cores answer FILLPEND while any request for the line is outstanding, and a STALL ends
  the request. The rule of the Nsanje-BIE Interface, section 8.2, lets a core answer FILLPEND only
  for a fill committed to it, so a core whose lookup is still unanswered answers a snoop as if no
  fill were on its way. That behaviour is not model-checked.

The rules that the models needed are stated where listed below.

+------------------------------------------------------------------------+------------------------------------------------+
| Rule the models needed                                                 | Stated in                                      |
+========================================================================+================================================+
| The resolve does not count a DIRTY write of the same cycle.            | Section 3.4                                    |
+------------------------------------------------------------------------+------------------------------------------------+
| A FILLPEND response applied in the resolve cycle keeps N from making   | Section 3.4                                    |
| the line final.                                                        |                                                |
+------------------------------------------------------------------------+------------------------------------------------+
| D is cleared at allocation.                                            | Section 3.2                                    |
+------------------------------------------------------------------------+------------------------------------------------+
| The resolve uses the registered match only while the entry is still    | Section 3.4                                    |
| live in cycle 2.                                                       |                                                |
+------------------------------------------------------------------------+------------------------------------------------+
| Arms of one core in one cycle count once, and an arm in the cycle of   | Section 3.3                                    |
| the core's snoop issue keeps the bit and increments N.                 |                                                |
+------------------------------------------------------------------------+------------------------------------------------+
| A FILLPEND response decrements N and arms its core.                    | Section 3.5                                    |
+------------------------------------------------------------------------+------------------------------------------------+
| W holds the entry, and W is set only when N reaches 0 from above 0.    | Section 3.6                                    |
+------------------------------------------------------------------------+------------------------------------------------+
| A HIT clears D.                                                        | Section 3.4                                    |
+------------------------------------------------------------------------+------------------------------------------------+
| Memory writes leave in read order, and the mesh stop keeps writes to   | Section 2.5, Nsanje-BIE Interface, section 8.2 |
| one address in order.                                                  |                                                |
+------------------------------------------------------------------------+------------------------------------------------+
| A core answers FILLPEND once a fill of the line is committed to it,    | Nsanje-BIE Interface, section 8.2              |
| also before the hit data leaves, and a request that got STALL is not a |                                                |
| fill in flight.                                                        |                                                |
+------------------------------------------------------------------------+------------------------------------------------+
| The LLC hands an address over only when none of its lookups of it are  | Nsanje-BIE Interface, section 8.1              |
| in flight, and a later MISS joins the install.                         |                                                |
+------------------------------------------------------------------------+------------------------------------------------+

10.4 Flow checks
----------------

The flow checks below cover the physical findings of the Nsanje-BIE Design Review. The region
check passed on the placement of run place_scan (57.4% and 54.9% at global placement). The
grid-only drop run missed, with 22.5 mV (3.21%) at macro 4 (run grid_drop), and has not been
repeated on the denser grid that followed it. The first global route overflowed, with 384 of its
555 overflows on M6 over the east column (run congestion_grt1), and the route of run route_sefix
had none, with M6 over the east column at 81.4%. The mean arrival after the tree was 365.1 ps at SS
and 222.1 ps at FF with placement wires (run cts_sefix). The routed trees are measured by the
clock tree check in every sign-off run (section 11 and the run records).

+------------------------------------------+------------------------------------------------------------------------------+
| Check                                    | What it must show                                                            |
+==========================================+==============================================================================+
| Grid-only drop run                       | Before placement, on the shared 50 um bump array, with each macro at 5.5 mW  |
|                                          | and the cells' virus power spread over the rows, each macro supply pin       |
|                                          | within 1.6% and the whole grid within 2.2% (section 9.7).                    |
+------------------------------------------+------------------------------------------------------------------------------+
| Placement utilization by region check    | At the first placement, the west and east regions each near 52%.             |
+------------------------------------------+------------------------------------------------------------------------------+
| First global route congestion map        | No overflow on M6 over the macro columns. The map is kept with the run       |
|                                          | record.                                                                      |
+------------------------------------------+------------------------------------------------------------------------------+
| Clock tree check                         | On the routed layout, insertion delay at most 350 ps and skew at most 80 ps  |
|                                          | over the registers and the 18 macro clock pins at each corner.               |
+------------------------------------------+------------------------------------------------------------------------------+

10.5 Equivalence of RTL changes
-------------------------------

``make rtl-equivalence`` proves that the present RTL and the RTL of commit 99da787, the last one
before the changes of the zero-wire runs ``synth_zw0`` to ``synth_zw6``, behave alike in every cycle
from every state in which they agree. The reference carries the later mends of the snoop issuer's
``nonempty`` reset, the collector's write select for stray DIRTY heads and the acknowledges of the
counter and BIST crossings (``tests/cases/equivalence_reference_mends.patch``), so the proof covers
only the restructuring. Both copies take the same inputs, and every output must be
equal in every cycle. The macros are cut out. Both copies read the same free data from each macro,
and the enables of each macro must be equal, its row and data whenever it writes and its row
whenever it reads. Clock gates are modelled as enables of their registers (ENA or SE) on the
ungated clock, and ``clk`` and ``reg_clk`` step together, so the crossings are not covered by this
proof. The RTL's own assertions are not used.

Registers of one name and width in both copies are merged, and their next states must be equal. The
registers that the changes added or removed are tied by the relations below, which must hold in the
first state and are then proved in every cycle.

===========================================  ===================================================
Register of the present RTL                  Relation
===========================================  ===================================================
``u_mbist.bist_idle``                        Equals the inverse of ``bist_active``.
``u_collect.head_dirty``, ``head_fill``,     Equal the frozen RTL's head valid bit ANDed with
``head_clean``                               its kind flags, which are never both set.
``u_match.hit_arm_set``                      Equals ``hit_arm_row`` masked by ``hit_arm_valid``.
``u_vbuf.read_bist_1``                       With ``read_hit_1`` and ``read_mw_1``, ORs to the
                                             frozen RTL's ``read_any_1``.
===========================================  ===================================================

The proof is unbounded (PDR of sby's ABC engine) and takes about three minutes at the built size of
32 entries. ``make rtl-equivalence EQUIVALENCE_ENTRIES=64`` proves both copies at 64 entries, the
largest size that section 1 allows, in about ten minutes. Only a proof that ends in PASS passes. ``make rtl-equivalence-bad`` applies the one-line change of
``tests/cases/equivalence_reserved_kind.patch`` (the reserved kind 3 no longer taken as CLEAN) and
must see the proof fail.


11. RTL freeze
==============

The RTL is frozen at commit abad12d. The first run that reached routing (run ``route_sefix``, on
the synthesis and floorplan of run ``full1``) used that RTL at ``ENTRIES`` 32 on a die of 137.808 um
by 207.360 um with a core of 133.488 um by 203.040 um, and that outline stands with the freeze. The
flow takes it from ``BIE_CORE_SIZE`` instead of computing it from the synthesized area. A later
change to ``rtl/`` needs a reason from a run report, a design review or a failing test, and its
commit names that reason.

The reports of runs ``full1``, ``cts_sefix``, ``route_sefix``, ``nim3`` and ``full5``, the
review of the arm change and the zero-wire timing of the synthesis runs ``synth_zw0`` to
``synth_zw6``, gave the reasons for the changes below, which were made after the freeze.
None of them changes what is seen at the ports, and the pipelines of section 2 keep their cycles.
The last five rows are proved equivalent to the RTL before them (section 10.5).

+------------------------------------------------+--------------------------------------------------+
| Path in the report                             | Change made                                      |
+================================================+==================================================+
| Intake head address to the P-vector rows and   | Each intake slot keeps the live entries that     |
| the entry counts, through the compare with all | matched its address at capture, compared from    |
| 32 tags (-188.6 ps after placement in          | ``vic_addr``, and drops an entry when it frees.  |
| ``full1``; -327.6 ps at global route in        | The entry written from the head in front is      |
| ``route_sefix``, also to the snoop issuer's    | compared on its own in the next cycle (section   |
| ``nonempty`` flags, the tail gate and the      | 2.2).                                            |
| counts)                                        |                                                  |
+------------------------------------------------+--------------------------------------------------+
| ``next_bits`` of the entry stages to the       | The arms' held test reads the stage registers    |
| P-vector rows, through the arm lookup          | and the registered arm alone. A held pair picked |
| (-240.0 ps after the tree in ``full1``,        | in the cycle of its arm stays in its stage       |
| -369.1 ps at global route in ``route_sefix``;  | instead of setting its bit of P (section 2.4).   |
| from the collector's head entry -150.7 ps and  |                                                  |
| the HIT arm's entry -140.1 ps in               |                                                  |
| ``cts_sefix``)                                 |                                                  |
+------------------------------------------------+--------------------------------------------------+
| Memory-write read pointer to the output        | The head slot is held one-hot, in one copy for   |
| register (-202.0 ps after the tree in          | each output word and one for the entry. Each     |
| ``full1``)                                     | copy moves on a registered pop, so ``mw_ready``  |
|                                                | loads one flip-flop for them.                    |
+------------------------------------------------+--------------------------------------------------+
| Tags to the intake head and bank gates         | The intake slots stay where they are captured,   |
| (-218.7 ps after the tree in ``full1``; the    | with a head pointer, and a slot's gates open on  |
| HIT arm's row to the head gate -133.7 ps in    | ``vic_ready`` while it takes the next victim     |
| ``cts_sefix``)                                 | (section 8.5).                                   |
+------------------------------------------------+--------------------------------------------------+
| ``rsp1_kind`` to the collector's bank-gate     | The data banks of a response slot open while the |
| enables (-113.7 ps after the tree in           | slot is empty and takes the next response on its |
| ``cts_sefix``)                                 | channel, from registers alone (section 8.5).     |
+------------------------------------------------+--------------------------------------------------+
| The collector's one-hot head entry to the head | The one-hot head entry is held in a second copy  |
| registers, the write counts and the P-vector   | for the snoop issuer, and each P-vector row      |
| rows, through reductions over all entries      | takes its FILLPEND arms from its own entry's     |
| behind a buffer of fanout 13 (-128.7 ps after  | flags (section 2.3).                             |
| placement in ``nim3``, unpacked netlist; the   |                                                  |
| same start to a P-vector row -193.2 ps in the  |                                                  |
| sign-off of ``full5``)                         |                                                  |
+------------------------------------------------+--------------------------------------------------+
| ``next_bits`` of the entry stages to the       | The held test compares the arm's entry with each |
| P-vector rows through the held test after the  | stage's entry and masks the stage bits into the  |
| change above (-184.5 ps, a data path of        | arm's one-hot core, beside the row select        |
| 0.959 ns against 0.944 ns, found when that     | instead of in front of it (section 2.4).         |
| change was reviewed)                           |                                                  |
+------------------------------------------------+--------------------------------------------------+
| ``bist_active`` to the macro read enables,     | The collector takes an inverted copy of the run  |
| through the collector's open entries, the      | flag (``bist_idle``) and applies it after its    |
| DIRTY write request and the arbiters' BIST     | reductions over all entries. The arbiters select |
| selects (-310.9 ps at zero wire load at SS in  | the mission sources by the DIRTY write request   |
| ``synth_zw0``; to the write counts -59.8 ps;   | and give BIST the ports at the last mux level    |
| from the copy through the reductions -22.2 ps  | (section 2.2).                                   |
| in ``synth_zw6``)                              |                                                  |
+------------------------------------------------+--------------------------------------------------+
| A response head's valid bit and kind to the    | The head's kind is held as DIRTY, FILLPEND and   |
| macro read enables, through the finality of    | CLEAN flags qualified by its valid bit (section  |
| every entry (-21.7 ps in ``synth_zw1``)        | 2.3).                                            |
+------------------------------------------------+--------------------------------------------------+
| The HIT arm's valid bit to the macro read      | The HIT row qualified by the HIT is held in a    |
| enables, through the finality of every entry,  | register of its own for the collector's hold of  |
| where synthesis merged it with the read        | the HIT entry (section 3.4).                     |
| pipeline's HIT flag (-43.2 ps in               |                                                  |
| ``synth_zw2``)                                 |                                                  |
+------------------------------------------------+--------------------------------------------------+
| The entry counts to the macro read enables,    | The macros' row and data are the intake head's   |
| through the DIRTY write request and the buffer | unless a DIRTY response requests the port or     |
| tree of its 576 write-data selects (-38.9 ps   | ``head_conflict`` holds the head, which differs  |
| in ``synth_zw3``)                              | from the grant only in cycles without a write    |
|                                                | (section 2.2).                                   |
+------------------------------------------------+--------------------------------------------------+
| The entry counts to the register of the read   | The raw read registers load from the registered  |
| enable, behind the load of the nine read       | HIT, memory-write and BIST reads.                |
| enable pins (-5.3 ps in ``synth_zw5``)         |                                                  |
+------------------------------------------------+--------------------------------------------------+
