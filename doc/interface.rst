.. ============================================================================
.. interface.rst    Nsanje-BIE ports, handshakes and registers
.. ============================================================================

====================
Nsanje-BIE Interface
====================

``nsanje_bie`` meets the slice on three edges. The west edge faces the LLC pipeline (intake, lookup
and hit return), the east edge faces the mesh stop (snoops, responses and memory writes), and the
south edge carries the register port, scan, clocks and resets. All ports but those of the register
port and scan are synchronous to ``clk``. The function behind the ports is given in the Nsanje-BIE
Specification.


1. Conventions
==============

Cycle numbers and edge names (Ek ends cycle k) follow the Nsanje-BIE Specification, section 2.

The fields of a channel are defined only in a cycle in which its valid is high. Data outputs are not
reset and can hold any value while their valid is low. The parameter ``ENTRIES`` (32 unless changed,
legal from 32 to 64) sets the number of buffer entries, numbered from 0 to ``ENTRIES``-1.
``RSP_DEPTH`` is 4, ``SNP_CREDITS`` is 8 and ``CREDIT_START_DELAY`` is 16.


2. Ports
========

2.1 West edge
-------------

The west edge faces the LLC pipeline. Its ports are listed below.

=================  ===  =====  =============================================================
Name               Dir  Width  Meaning
=================  ===  =====  =============================================================
``vic_valid``      in   1      A victim is offered.
``vic_ready``      out  1      The block can take a victim (section 4.1).
``vic_addr``       in   40     Line address of the victim.
``vic_cv``         in   64     Core-valid vector, bit c for core c.
``vic_line``       in   576    The line with its check bits (section 3).
``lkp_valid``      in   1      A lookup request.
``lkp_addr``       in   40     Line address looked up.
``lkp_core``       in   6      Requesting core.
``lkp_ready``      out  1      The block takes lookups. Low only in reset and just after it.
``lkp_ans_valid``  out  1      Answer valid, three cycles after the request.
``lkp_ans``        out  2      MISS, STALL or HIT (section 3).
``hit_valid``      out  1      Hit data valid, six cycles after a request answered HIT.
``hit_data``       out  512    Corrected data of the line.
=================  ===  =====  =============================================================

2.2 East edge
-------------

The east edge faces the mesh stop across the slice. Its ports are listed below, where K is the
channel number (0 or 1).

===============  ===  =====  =======================================================
Name             Dir  Width  Meaning
===============  ===  =====  =======================================================
``snp0_valid``   out  1      A snoop on channel 0.
``snp0_addr``    out  40     Line address, the entry's tag.
``snp0_core``    out  6      Core to snoop.
``snp0_entry``   out  6      Entry, echoed in the response.
``snp0_credit``  in   1      One snoop credit for each cycle high.
``snp1_*``                   Channel 1, as channel 0.
``rsp0_valid``   in   1      A response on channel 0.
``rsp0_entry``   in   6      Entry of the snoop answered.
``rsp0_core``    in   6      Core that answers.
``rsp0_kind``    in   2      CLEAN, DIRTY or FILLPEND (section 3).
``rsp0_data``    in   576    Modified line with its check bits, read for DIRTY only.
``rsp0_credit``  out  1      One response credit for each cycle high.
``rsp1_*``                   Channel 1, as channel 0.
``mw_valid``     out  1      A memory-write beat is offered.
``mw_ready``     in   1      The mesh stop takes the beat. Used before a register.
``mw_addr``      out  40     Line address.
``mw_data``      out  512    Corrected data of the line.
===============  ===  =====  =======================================================

2.3 South edge
--------------

The south edge carries the register port, scan, clocks and resets, listed below. The register port
is synchronous to ``reg_clk``, and the scan ports are used in shift mode.

=============  ===  =====  ============================================================
Name           Dir  Width  Meaning
=============  ===  =====  ============================================================
``reg_req``    in   1      Register access request.
``reg_wr``     in   1      1 for a write, 0 for a read.
``reg_addr``   in   8      Byte address of the register.
``reg_wdata``  in   32     Write data.
``reg_ack``    out  1      Access acknowledge.
``reg_rdata``  out  32     Read data, valid while ``reg_ack`` is high.
``scan_en``    in   1      Scan shift enable.
``scan_in``    in   16     Scan chain inputs.
``scan_out``   out  16     Scan chain outputs, tied low in the RTL until the chains are
                           stitched in layout.
``clk``        in   1      Core clock, 1.0 GHz.
``rst_n``      in   1      Core reset, active low, shared with the LLC pipeline and the
                           mesh stop.
``reg_clk``    in   1      Register port clock, 100 MHz, asynchronous to ``clk``.
``reg_rst_n``  in   1      Register port reset, active low.
=============  ===  =====  ============================================================


3. Codes and line format
========================

A lookup answer takes one of the codes below.

====  ======  ================================================================
Code  Answer  Meaning to the LLC
====  ======  ================================================================
0     MISS    No victim of the address is held, or the last memory write of
              the one held has been accepted. The LLC reads memory and may
              install the line.
1     STALL   A victim of the address is held and its line is not final. The
              LLC retries later.
2     HIT     The line is final. ``hit_data`` follows, for the requesting core
              alone.
3             Never driven.
====  ======  ================================================================

A response carries one of the kinds below.

====  ========  ===============================================================
Code  Kind      Meaning
====  ========  ===============================================================
0     CLEAN     The core held no modified copy and has dropped any copy it had.
1     DIRTY     The core held a modified copy, has dropped it, and sends it in
                ``rspK_data``.
2     FILLPEND  A fill of the line was on its way to the core when the snoop
                arrived. The core is snooped again.
3               Reserved. Treated as CLEAN.
====  ========  ===============================================================

A line is eight words of a (72,64) SEC-DED code, laid out in ``vic_line`` and ``rspK_data`` as
below. The code is defined in the Nsanje-BIE Specification, section 4.2. ``hit_data`` and
``mw_data`` carry bits 511 to 0 after correction.

==================  ============================================================
Bits                Content
==================  ============================================================
64k+63 to 64k       Data word k, for k from 0 to 7.
512+8k+7 to 512+8k  Check byte of word k, with bit 512+8k+j holding check bit j.
==================  ============================================================


4. Handshakes
=============

4.1 Intake
----------

A victim is transferred in a cycle in which ``vic_valid`` and ``vic_ready`` are both high. The block
does not depend on ``vic_valid`` or the fields staying stable between transfers.

``vic_ready`` comes from a register. It is high in cycle t+1 when all of the following hold in cycle
t:

- The core logic runs (section 6.1).
- CTRL.INTAKE_EN is set, as synchronized into ``clk``.
- No BIST request is seen, and no BIST run or acknowledge is in progress.
- Q + A - L is less than 2, where Q is the number of victims in the intake queue in cycle t, A is 1
  when a victim is transferred in cycle t, and L is 1 when the queue head is written into the buffer
  in cycle t.

``vic_valid`` reaches the ``vic_ready`` register through the few gates that form A. Apart from the
enable of the intake capture registers, this is the only logic it meets before a register. While
the write port is free, ``vic_ready`` stays high and the block takes a victim each cycle.

4.2 Lookup and hit return
-------------------------

A lookup accepted in cycle 0 is answered at fixed cycles, contended or not, as below.

=====  ===============================================================
Cycle  At the port
=====  ===============================================================
0      ``lkp_valid`` high with ``lkp_addr`` and ``lkp_core``.
3      ``lkp_ans_valid`` high with ``lkp_ans``.
6      ``hit_valid`` high with ``hit_data``, when ``lkp_ans`` was HIT.
=====  ===============================================================

``lkp_ans_valid`` is high in no other cycle, and ``hit_valid`` only after a HIT, so answers and hit
data return in lookup order. ``lkp_valid`` while ``lkp_ready`` is low is ignored. ``lkp_ready`` is
high from the cycle after the core logic starts to run (section 6.1) until the next core reset,
including while intake is closed and during BIST. The answer follows the resolve rules of the
Nsanje-BIE Specification, section 3.4.

4.3 Snoop and response channels
-------------------------------

The snoop and response channels are credited. The receiver grants credits as pulses on its credit
output, one credit for each cycle high, and the sender sends only against a credit it holds. Senders
hold no credit after reset. Each receiver starts granting ``CREDIT_START_DELAY`` = 16 cycles after
its own reset release and then grants its depth at one pulse a cycle.

The block grants ``RSP_DEPTH`` = 4 on each response channel. Its first four pulses on
``rsp0_credit`` and ``rsp1_credit`` are in cycles R+16 to R+19, where R is the first cycle in which
the core logic runs (section 6.1). After that the block returns one credit for each response it
takes, stray or not, in the cycle after the response leaves its buffer. It sends at
most one pulse a cycle, so a return due in a cycle that already carries a pulse follows in the next
one.

The mesh stop grants ``SNP_CREDITS`` = 8 on each snoop channel. The block counts a pulse on
``snpK_credit`` in cycle c as usable for a snoop on the port in cycle c+2 or later, so for every
cycle t the snoops on channel K up to cycle t never exceed the pulses on ``snpK_credit`` up to cycle
t-2. A snoop is one cycle of ``snpK_valid`` with its fields. The block sends at most one snoop per
channel per cycle, and which channel carries a snoop is free.

The mesh stop sends a response as one cycle of ``rspK_valid`` with its fields, only against a
credit, and the block takes each such response. ``rspK_data`` is read for DIRTY responses only.

The block captures a response in its channel's buffer and, when the buffer is empty, also in the
channel's head register, which holds the head of the buffer with its entry and core decoded to
one-hot vectors. On the way to that register ``rspK_valid``, ``rspK_entry``, ``rspK_core`` and
``rspK_kind`` pass a select and a few gates of decode, within the input budget of the east edge.
Apart from capture enables, the path of ``vic_valid`` (section 4.1) and the compare of ``vic_addr``
with the live tags, whose result is registered beside the intake queue (specification, section 2),
this is the only logic that an input other than ``mw_ready`` meets before a register.

4.4 Memory write
----------------

A beat is transferred in a cycle in which ``mw_valid`` and ``mw_ready`` are both high. Once
``mw_valid`` is high, the block holds it, ``mw_addr`` and ``mw_data`` unchanged until the beat is
accepted, and it can offer the next beat in the cycle after an acceptance. ``mw_ready`` may change
in any cycle. Beats leave in the order of their memory-write reads. A line can be written more than
once (Nsanje-BIE Specification, section 3.6), and the last write of a line carries its final data.
An acceptance in cycle a is registered before the block uses it, so the entry of a line's last
write frees at the edge that ends cycle a+1 at the earliest (section 7).

4.5 Register port
-----------------

The register port is a four-phase request and acknowledge on ``reg_clk``. An access runs as follows:

1. The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable, and holds
   them until it sees ``reg_ack`` high.
2. The block raises ``reg_ack`` from a register, with ``reg_rdata`` valid while ``reg_ack`` is high.
   ``reg_rdata`` has no meaning for a write.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master raises ``reg_req`` for the next access only after it has
   seen ``reg_ack`` low.

``reg_req`` is captured in a register before use, so ``reg_ack`` rises two or more ``reg_clk``
cycles after ``reg_req``. A register of the register domain answers without a crossing. A register
of the core domain is read or cleared across a four-phase crossing into ``clk`` (Nsanje-BIE
Specification, section 6.1), which takes several more cycles. No fixed latency is promised, but
every access is acknowledged, also while the core domain is in reset. The latency of each kind of
access is to be measured in run test=regs_bist, which does not measure it yet.


5. Registers
============

The registers are 32 bits wide at byte addresses, as below. WC marks a counter that a write of any
value clears, and the domain is the clock whose logic holds the register.

====  ===========  ======  ==========  ======  =======================================
Addr  Name         Access  Reset       Domain  Fields
====  ===========  ======  ==========  ======  =======================================
0x00  ID           RO      0x42490001  reg     31:0 constant 0x42490001.
0x04  CTRL         RW      0x00000003  reg     0 INTAKE_EN, 1 CORRECT_EN.
0x08  STATUS       RO      none        reg     0 CORE_UP, 1 BIST_BUSY.
0x0C  BIST_CTRL    RW      0x00000000  reg     0 START.
0x10  BIST_RESULT  RO      0x00000000  reg     16 DONE, 8:0 FAIL, bit k for macro k.
0x14  ECC_CE       RO, WC  0x00000000  core    15:0 reads with a correctable error.
0x18  ECC_UE       RO, WC  0x00000000  core    15:0 reads with an uncorrectable error.
0x1C  RSP_DROP     RO, WC  0x00000000  core    15:0 dropped responses.
====  ===========  ======  ==========  ======  =======================================

Bits not listed read 0 and ignore writes. Any other value of ``reg_addr``, including one with bit 1
or bit 0 set, is unmapped. It reads 0, ignores writes and is acknowledged like any other access.
Writes to read-only registers are ignored, apart from the clearing of the counters. The fields
behave as follows.

- CTRL.INTAKE_EN opens intake while set. Clearing it drives ``vic_ready`` low within four ``clk``
  cycles of the change of CTRL, counted from the ``reg_clk`` edge at which ``reg_ack`` rises for
  the write, and victims already taken are handled normally.
- CTRL.CORRECT_EN, while set, corrects single-bit data errors on each read. While it is clear the
  data passes unchanged, and errors are still counted. Both CTRL bits are quasi-static and take
  effect within three ``clk`` cycles of the ``reg_clk`` edge at which ``reg_ack`` rises for the
  write.
- STATUS has no reset value and shows the current state. STATUS.CORE_UP is 1 while the core logic
  runs, as seen through a two-flop synchronizer. It follows a core reset within three ``reg_clk``
  cycles, and a core reset shorter than that may not show.
- STATUS.BIST_BUSY is 1 while the BIST request is up and its acknowledge has not been seen.
- BIST_CTRL.START. A write of 1 sets START and clears BIST_RESULT. The BIST request rises once the
  acknowledge of any earlier run has fallen, stays up until the acknowledge is seen, and START then
  returns to 0 by itself. A write of 0 drops the request and aborts a run in progress. A write of 1
  while START is 1 changes nothing.
- The register side clears START, and so drops the request, when it sees the core domain in reset
  (STATUS.CORE_UP at 0). A core reset therefore returns BIST to idle, and no new run starts until
  START is written with 1 again. A write of 1 to START while STATUS.CORE_UP is 0 is ignored and
  leaves BIST_RESULT as it was. A core reset shorter than about three ``reg_clk`` cycles may not
  show in STATUS.CORE_UP. START and the request then stay as they were, and a request still up
  starts a new run once the core logic runs again, unless its run had already finished. This is a
  known limitation.
- BIST_RESULT captures DONE and FAIL when the acknowledge is seen while the request is up. A run
  that passes reads DONE = 1 and FAIL = 0. A run that has finished keeps its acknowledge and its
  FAIL bits over a core reset until the request falls, so BIST_RESULT never takes them while they
  change.
- ECC_CE, ECC_UE and RSP_DROP are counts of 16 bits held in the ``clk`` domain, which saturate at
  0xFFFF (Nsanje-BIE Specification, sections 3.5 and 4.3). A read returns the count as sampled in
  one ``clk`` cycle between the rise of ``reg_req`` and the rise of ``reg_ack``, which includes every
  counted read and every dropped response from five or more cycles before it. The core side keeps
  its acknowledge and the count it took over a core reset until the request falls, so a read across
  a core reset of any length returns 0, the count before the reset or the count after it. While
  STATUS.CORE_UP is 0 they read 0 and ignore writes.
- ECC_UE counts a read when any of its words has an error that cannot be corrected. This is a word
  with even overall parity and a non-zero syndrome, or a word with odd overall parity and a
  syndrome of 72 to 127, which names no bit of the codeword. Such a word is passed unchanged.


6. Resets at the ports
======================

6.1 Core reset
--------------

``rst_n`` is sampled at each rising edge of ``clk`` through a two-flop synchronizer. A low level
sampled at one edge resets the core logic. If ``rst_n`` is first sampled low at Ea, the core logic
is in reset from cycle a+2, and from cycle a+3 the outputs ``vic_ready``, ``lkp_ready``,
``lkp_ans_valid``, ``hit_valid``, ``snp0_valid``, ``snp1_valid``, ``rsp0_credit``, ``rsp1_credit``
and ``mw_valid`` are low. Transfers in cycles a to a+2 are lost with everything else in flight,
because the LLC pipeline and the mesh stop are reset by the same ``rst_n``.

If ``rst_n`` is first sampled high again at Er, the core logic runs from cycle R = r+2.
``lkp_ready`` is high from cycle R+1, and ``vic_ready`` from cycle R+1 at the earliest, by the rule
of section 4.1. A core reset leaves the synchronized copies of CTRL as they are, so ``vic_ready`` is
high from cycle R+1 when the synchronized CTRL.INTAKE_EN is set and no BIST request is up. The first response credit pulses are in cycle R+16, and no snoop leaves before the
mesh stop has granted snoop credits. A lookup accepted in cycle R+1 answers MISS, because all
entries are free.

While the core logic is in reset the register port keeps running, as section 5 and section 7 give.
The register side clears BIST_CTRL.START when it sees the core domain in reset, so no BIST run
starts after the reset until START is written again (section 5).

6.2 Register reset
------------------

``reg_rst_n`` is sampled at each rising edge of ``reg_clk`` through a two-flop synchronizer, and its
cycles are counted as for ``rst_n`` in ``reg_clk`` cycles. While the register logic is in reset,
``reg_ack`` is low and no access is taken. A request held across the reset, or raised in the first
cycle after ``reg_rst_n`` rises, is taken once the register logic runs and is acknowledged normally.
An access in progress when the reset acts is dropped without an acknowledge, and the master starts
it again.

A register reset alone returns CTRL, BIST_CTRL and BIST_RESULT to their reset values. The BIST
request falls, so the core side aborts a run in progress, and intake reopens once its acknowledge is
low. The core domain keeps running and the counters keep their counts. If software had cleared
CTRL.INTAKE_EN or CTRL.CORRECT_EN, the return of CTRL to 0x00000003 sets them again within three
``clk`` cycles.


7. Where requests meet
======================

Requests that meet on one address or one resource have the outcomes below. Where the order is free,
the table says so.

+------------------------------------+--------------------------------------------------------------------------------------+
| Case                               | Outcome                                                                              |
+====================================+======================================================================================+
| Lookup against the last response   | A response applied in the resolve cycle (cycle 2) counts as follows. A last CLEAN    |
| of its entry.                      | response applied in cycle 2 gives HIT. A last DIRTY response written in cycle 2      |
|                                    | gives STALL, and the next lookup, resolving in cycle 3 or later, finds D set and     |
|                                    | gives HIT. A FILLPEND response applied in cycle 2 gives STALL while D is clear,      |
|                                    | because it arms its core again. A response applied in cycle 3 or later is not seen.  |
+------------------------------------+--------------------------------------------------------------------------------------+
| Lookup against a victim in the     | STALL, ahead of any live entry of the address. A lookup accepted in the handover     |
| intake queue.                      | cycle h or later sees the victim. One accepted in h-1 or earlier does not.           |
+------------------------------------+--------------------------------------------------------------------------------------+
| Lookup against an entry that       | An entry frees at the earliest at the edge that ends the cycle after its last memory |
| frees.                             | write is accepted. A lookup whose entry frees at E2 or earlier (its last write       |
|                                    | accepted in cycle 1 or earlier) gives MISS, also when the entry is written again for |
|                                    | another victim in cycle 2, and no read of the row is issued. The write has been      |
|                                    | accepted, and the mesh stop orders it before the LLC's read (section 8.2). A lookup  |
|                                    | that resolves before the cycle of the free, including the cycle of the acceptance,   |
|                                    | finds the line live and final and gives HIT. Its arm keeps the entry live, the core  |
|                                    | is snooped, and the line is written again after the core answers.                    |
+------------------------------------+--------------------------------------------------------------------------------------+
| Two lookups of one final line in   | The first gives HIT. Its core is armed and D is cleared in the next cycle, in which  |
| consecutive cycles, or D after a   | the entry is held not final. Any later lookup of the address, from any core, gives   |
| HIT.                               | STALL until N returns to 0 or a new DIRTY response is written.                       |
+------------------------------------+--------------------------------------------------------------------------------------+
| Arm and snoop issue of one bit in  | The snoop leaves, the P bit stays set and N increments. The core is snooped once     |
| one cycle.                         | more later.                                                                          |
+------------------------------------+--------------------------------------------------------------------------------------+
| Several arms of one core on one    | Counted once. The P bit is set and N increments by one at most.                      |
| entry in one cycle (the HIT of the |                                                                                      |
| lookup resolved in the cycle       |                                                                                      |
| before, and FILLPEND responses).   |                                                                                      |
+------------------------------------+--------------------------------------------------------------------------------------+
| Intake against a live address.     | The head waits while the entry is live and writes in the cycle after the entry frees |
|                                    | at the earliest. The victim behind it waits too, and lookups of the address answer   |
|                                    | STALL meanwhile. The LLC never does this (section 8.1), so this is a guard.          |
+------------------------------------+--------------------------------------------------------------------------------------+
| Two DIRTY responses and intake on  | One write a cycle. DIRTY responses go first and alternate between the channels when  |
| the write port.                    | both heads hold one, so the second is written in the next cycle. The intake head     |
|                                    | waits until no DIRTY response is ready, and ``vic_ready`` falls when the queue is    |
|                                    | full. Which channel goes first is free.                                              |
+------------------------------------+--------------------------------------------------------------------------------------+
| HIT read against a DIRTY write to  | The DIRTY response waits a cycle when the lookup in resolve matched its entry and D  |
| the same entry.                    | is set, which makes that lookup a HIT. The write port serves the other channel or    |
|                                    | the intake head meanwhile. A lookup that matches the entry while D is clear answers  |
|                                    | STALL and does not hold the DIRTY response back. In the cycle after a HIT of the     |
|                                    | entry, D counts as clear for this check.                                             |
+------------------------------------+--------------------------------------------------------------------------------------+
| HIT read against a memory-write    | The HIT read goes ahead and the hit data stays in cycle 6. The memory-write read     |
| read.                              | waits for a cycle without a HIT read and with a free queue slot.                     |
+------------------------------------+--------------------------------------------------------------------------------------+
| Memory-write read against a write  | The read waits. A read of the entry written in the same cycle is never issued.       |
| to the same entry.                 |                                                                                      |
+------------------------------------+--------------------------------------------------------------------------------------+
| A response in the cycle in which   | A response of the protocol cannot meet it, because N counts that response and the    |
| its entry frees.                   | entry frees only with N at 0. A stray (the entry live with N at 0) in that cycle is  |
|                                    | dropped, counted in RSP_DROP and its credit returned, and the entry frees. A later   |
|                                    | response is a stray until the entry is written again, no earlier than the cycle      |
|                                    | after the free, and from then on it counts against the new victim.                   |
+------------------------------------+--------------------------------------------------------------------------------------+
| Two responses to one entry in one  | Both are applied and N falls by two. When N is 1, the response on channel 0 is       |
| cycle.                             | applied. The one on channel 1 is a stray in the same cycle when channel 0's is CLEAN |
|                                    | or FILLPEND. When channel 0's is DIRTY, the one on channel 1 waits until the DIRTY   |
|                                    | response is written and becomes a stray in the next cycle, so its drop and its       |
|                                    | credit come one cycle later.                                                         |
+------------------------------------+--------------------------------------------------------------------------------------+
| A response in the cycle after a    | The HIT arms its core in the cycle after its resolve. A response that finds the      |
| HIT of its entry.                  | entry at N = 0 in that cycle waits one cycle, until the arm has raised N, and is     |
|                                    | then applied. Apart from that cycle, the outcome is as if the arm had been applied   |
|                                    | in the resolve cycle.                                                                |
+------------------------------------+--------------------------------------------------------------------------------------+
| Responses on the two channels.     | Each channel's responses are applied in arrival order. The order between the         |
|                                    | channels is free.                                                                    |
+------------------------------------+--------------------------------------------------------------------------------------+
| Credit return against the initial  | Both are pulses on the same output. The block sends one pulse a cycle and keeps      |
| grant.                             | count of those it owes, so no credit is lost.                                        |
+------------------------------------+--------------------------------------------------------------------------------------+
| Register access while the core     | Acknowledged. The core-domain registers read 0 and ignore writes, the                |
| domain is in reset.                | register-domain registers behave as usual, and STATUS.CORE_UP reads 0. A write of 1  |
|                                    | to BIST_CTRL.START is ignored. An access under way when the register side sees the   |
|                                    | reset begin is abandoned and reads 0.                                                |
+------------------------------------+--------------------------------------------------------------------------------------+
| Counter clear and counter event in | The clear acts first and the event is counted, so the counter reads 1.               |
| one cycle.                         |                                                                                      |
+------------------------------------+--------------------------------------------------------------------------------------+
| CTRL write against traffic.        | Takes effect within three ``clk`` cycles. A victim or a read in flight at that       |
|                                    | moment can see either value.                                                         |
+------------------------------------+--------------------------------------------------------------------------------------+
| BIST request under traffic.        | ``vic_ready`` falls in the cycle after the request is seen in the ``clk`` domain. A  |
|                                    | victim taken in the closing cycle is queued and handled normally. Lookups, snoops,   |
|                                    | responses and memory writes go on until the queue is empty and all entries are free, |
|                                    | and only then does the run start. During the run lookups answer MISS, ``vic_ready``  |
|                                    | stays low, and responses are dropped and counted. Intake reopens once the request    |
|                                    | and the acknowledge have fallen.                                                     |
+------------------------------------+--------------------------------------------------------------------------------------+
| Core reset during a BIST run.      | The core side returns to idle with its acknowledge low, and the register side clears |
|                                    | BIST_CTRL.START when STATUS.CORE_UP falls. BIST_RESULT shows no DONE, and no run     |
|                                    | starts after the reset until START is written again. A core reset too short to show  |
|                                    | in STATUS.CORE_UP leaves START up, and the run starts again once the core logic      |
|                                    | runs.                                                                                |
+------------------------------------+--------------------------------------------------------------------------------------+


8. Integration rules
====================

8.1 LLC pipeline
----------------

- The LLC raises ``lkp_valid`` only when ``lkp_ready`` is high, for at most one lookup a cycle.
- HIT data is forwarded to the requesting core only. The LLC must not install a line whose lookup
  answered HIT or STALL, and may install it only after a lookup of that address has answered MISS.
  So the LLC never hands over a victim whose address is live or queued in the block.
- The LLC hands a line over only when none of its lookups of that address is in flight (accepted and
  not yet answered). A MISS that arrives after the LLC has installed the line joins that install
  and does not install the line again. The install-after-MISS rule alone is not enough, because a
  lookup requested before a later handover of the line could otherwise answer MISS after it and
  install the line a second time.
- After a STALL the LLC retries the lookup later. The block keeps no record of stalled lookups.

8.2 Mesh stop and cores
-----------------------

- A core answers each snoop exactly once, on either response channel, echoing ``snpK_entry`` and
  ``snpK_core`` in ``rspK_entry`` and ``rspK_core``.
- A core answers FILLPEND only when a fill of the line is on its way to it. That is the case once
  the LLC has answered its request with HIT (from the cycle in which the answer is on ``lkp_ans``),
  or with MISS and serves the line to it, until the data has arrived. A request that got STALL is
  not a fill in flight. A core that answered FILLPEND on a stale core-valid bit for a stalled
  request would be snooped again without end, and the entry would never free.
- A core with an outstanding request for the line must answer FILLPEND once the fill is committed
  as above, also when the snoop arrives before the hit data. The snoop that a HIT arms is on the
  port in cycle 5 at the earliest, so it can leave before the hit data, which leaves in cycle 6, and
  it can reach the core before the fill that the LLC forwards (finding R13 of the Nsanje-BIE Design
  Review). A core that answered CLEAN would then receive a line that the block no longer tracks.
- The mesh stop must order a memory write accepted on the memory-write port before any later read of
  the same address.
- The mesh stop must keep memory writes to one address in the order in which they are accepted,
  because a line can be written more than once.
- For the sustained rate the mesh stop returns the credit of a snoop within 8 cycles of the snoop on
  the port (Nsanje-BIE Specification, section 9.3). A slower return costs throughput, not
  correctness.

8.3 Resets
----------

- ``rst_n`` is shared with the LLC pipeline and the mesh stop. Their reset releases, each after its
  own synchronizer, must differ from that of the block by less than ``CREDIT_START_DELAY`` = 16
  cycles.
- ``reg_rst_n`` may be asserted alone. The register master is reset with it or starts again any
  access it had under way.

8.4 Physical integration
------------------------

- The slice's tree drives the block's ``clk`` pin ahead of the slice's arrays by the block's own
  insertion delay at each corner, which the timing models give. That insertion has a cap of 350 ps
  and no floor, and the port budgets count from the block's mean clock arrival (Nsanje-BIE
  Specification, section 8.5).
- The slice's side of each port on ``clk`` and ``reg_clk`` meets the port budgets of the Nsanje-BIE
  Specification, section 9.1. The west edge abuts the LLC pipeline, and the east edge faces the mesh
  stop across the slice.
- The drop figures hold for the bump alignment of the Nsanje-BIE Specification, section 8.4, with a
  VSS bump at the centre of the core. A placement of the block at another offset from the bump grid
  is not covered by its drop analysis, so every copy must stand at that offset, with the centre of
  its core on a VSS bump of the shared 50 um array.
- M8 and M9 over the block carry its power straps. Signals of the block stay on M1 to M7.