.. ============================================================================
.. design_review.rst    Design review findings and their coverage
.. ============================================================================

========================
Nsanje-BIE Design Review
========================

The architecture plan was reviewed before design work by working concrete cases through it step by
step: area and pins against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each entry below gives a failing case, its severity,
the fix that now stands in the Nsanje-BIE Specification or the reason for none, and the test or run
that covers it. The covering bench runs are named by their plusargs.

The two protocol models have run and pass, as the Nsanje-BIE Protocol Model Findings record. Every
bench run named below passes at the commit that last changed this table (``signoff --only
design,bench``, 16 of 16 items). The Status column records this for each entry, for the models and
the bench apart where a row names both.

The flow runs gave these results. The placement check by region (R10) passes in run place_scan,
with the sides at 57.4% and 54.9% of their free area at global placement. The first global route
(R9, run congestion_grt1, before the clock tree) overflowed: 555 overflows, 384 of them on M6,
and M6 over the east column runs at 92.9% of the tracks that the router may use, with 332 gcells
over. The grid-only drop run (R11 and R12, run grid_drop) misses: the macros alone at 36 mW drop
22.5 mV (3.21%) on VDD at macro 4, against 11.2 mV allowed. S5 is settled without a floor on the
insertion delay, as its row gives.


1. Findings of the plan review
==============================

The review of the plan gave the thirteen findings below.

+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| No.  | Failing case                             | Severity  | Fix, or reason for none                | Covered by                       | Status      |
+======+==========================================+===========+========================================+==================================+=============+
| R1   | With two response credits per channel    | serious   | RSP_DEPTH = 4 per channel, covering    | ``+test=workload``, with the     | run, passes |
|      | and a credit loop of three cycles or     |           | the credit loop and one cycle of a     | mesh model returning credits     |             |
|      | more, a channel carries 0.67 responses a |           | DIRTY response waiting for the write   | after a realistic delay, FIGURE  |             |
|      | cycle against the 0.75 that three cores  |           | port (Nsanje-BIE Specification,        | victims_per_kcycle at least 500. |             |
|      | in every two cycles need. Once the       |           | section 9.3).                          |                                  |             |
|      | entries fill, intake falls to about 0.44 |           |                                        |                                  |             |
|      | victims a cycle.                         |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R2   | A registered ``mw_ready`` lets a beat    | serious   | ``mw_ready`` loads the output register | ``+test=dirty_burst``            | run, passes |
|      | leave only every other cycle, the bare   |           | directly. A four-beat queue feeds it,  | (``mw_ready`` low in bursts      |             |
|      | rate of the workload, and one skid       |           | and a memory-write read is issued only | under load, no beat lost,        |             |
|      | register cannot hold the beats already   |           | against a free slot, counting reads in | doubled or reordered),           |             |
|      | in the read pipeline when ``mw_ready``   |           | flight.                                | ``+test=buffer_full``.           |             |
|      | falls.                                   |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R3   | One intake register behind a registered  | serious   | A two-slot intake queue, with          | ``+test=workload``, FIGURE       | run, passes |
|      | ready takes a victim every other cycle   |           | ``vic_ready`` following its count.     | victims_per_kcycle at least 500. |             |
|      | at best, and each DIRTY write that wins  |           |                                        |                                  |             |
|      | the write port costs a cycle that is     |           |                                        |                                  |             |
|      | never made up, about 0.43 victims a      |           |                                        |                                  |             |
|      | cycle in all.                            |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R4   | A victim taken but not yet written is    | serious   | Lookups compare both intake slots as   | ``+test=lookup_sweep`` (a lookup | run, passes |
|      | invisible to lookups. A lookup of its    |           | well and answer STALL on a match,      | of each victim's address in      | (models)    |
|      | address in those cycles answers MISS, or |           | ahead of any live entry. A tag is live | every cycle from handover to tag |             |
|      | HITs an older entry of the address, and  |           | from the cycle after its line is       | write), the pipeline model.      | run, passes |
|      | the LLC reads a stale line.              |           | written.                               |                                  | (bench)     |
|      |                                          |           |                                        | The pipeline model includes the  |             |
|      |                                          |           |                                        | intake STALL and passes. No      |             |
|      |                                          |           |                                        | model run removes the rule.      |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R5   | The free rule loses a rewritten dirty    | serious   | A write-needed flag W, set when N      | The message model,               | run, passes |
|      | line. A HIT adds a holder after the      |           | reaches 0 and by every DIRTY write and | ``+test=review`` (a HIT and a    | (models)    |
|      | first memory-write read, that core       |           | cleared by the memory-write read. The  | DIRTY answer after the first     |             |
|      | answers DIRTY, and the acceptance of the |           | entry frees only with its last write   | memory-write read, with          | run, passes |
|      | first write frees the entry before the   |           | accepted, W clear and N at 0, in any   | ``mw_ready`` held low).          | (bench)     |
|      | second write leaves.                     |           | order.                                 |                                  |             |
|      |                                          |           |                                        | Both models: without W the entry |             |
|      |                                          |           |                                        | frees at the first acceptance    |             |
|      |                                          |           |                                        | with the old version in memory.  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R6   | FILLPEND merged with the arm of a HIT    | serious   | Every response decrements N. A HIT and | The message model and the        | run, passes |
|      | leaves N one high. With cores 1 and 9    |           | a FILLPEND both arm the core, setting  | pipeline model (this sequence    | (models)    |
|      | holding the line, core 1 answers DIRTY,  |           | its P bit and incrementing N only when | and its same-cycle form),        |             |
|      | core 9 HITs (N becomes 2), its old snoop |           | the bit is clear. Several arms of one  | ``+test=fill_race``.             | run, passes |
|      | returns FILLPEND with P[9] already set   |           | core in one cycle count once.          |                                  | (bench)     |
|      | (N stays 2), and one snoop then brings   |           |                                        | Both models: the old rule leaves |             |
|      | CLEAN. N sticks at 1, the entry never    |           |                                        | N at 2 with only the re-armed    |             |
|      | frees, and the next victim of the        |           |                                        | core's P bit outstanding, and    |             |
|      | address blocks intake.                   |           |                                        | the fixed rule frees the entry,  |             |
|      |                                          |           |                                        | also in the same-cycle form.     |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R7   | A reset of the core domain alone breaks  | serious   | ``rst_n`` is the slice's core reset,   | ``+test=core_reset``             | run, passes |
|      | the credited ports. The snoop credit     |           | shared with the LLC pipeline and the   | (mid-traffic, with a lookup and  |             |
|      | count restarts while credits for earlier |           | mesh stop. Receivers grant after reset | a victim in the first cycle      |             |
|      | snoops still return, buffered responses  |           | and senders start at zero, the ready   | after the reset ends).           |             |
|      | vanish without their credits, responses  |           | outputs stay low until the logic runs, |                                  |             |
|      | name reused entries, and a lookup in the |           | and a response naming a free entry is  |                                  |             |
|      | first cycle after reset meets logic      |           | dropped and counted.                   |                                  |             |
|      | still held.                              |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R8   | BIST can start while entries are live. A | serious   | A four-phase BIST request that either  | ``+test=reg_reset`` (register    | run, passes |
|      | register reset flips a toggle start,     |           | reset returns to idle. The core side   | reset alone in traffic and       |             |
|      | March C- overwrites live lines with a    |           | starts only with intake closed and     | during a run),                   |             |
|      | valid all-zero codeword, and memory      |           | every entry free, and lookups answer   | ``+test=regs_bist`` (request     |             |
|      | writes carry zeros without an ECC error. |           | MISS during the run.                   | under traffic), assertion that a |             |
|      |                                          |           |                                        | run is active only with no live  |             |
|      |                                          |           |                                        | entry.                           |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R9   | M6 over the east column carries about    | serious   | One 576-bit select merges the two      | Global route of run gap8 (no     | run, passes |
|      | 1,900 crossing wires (two response       |           | response buffers beside them, so a     | overflow after 20 rounds) and    |             |
|      | buses, memory-write data, control)       |           | single response bus crosses. The gaps  | its detailed route (no           |             |
|      | against 1,640 usable tracks, 116% before |           | between the macros are 8 um wide and   | violation), with the crossing    |             |
|      | any strap.                               |           | hold no cells, so M2 and M4 cross      | counts of make column-crossings. |             |
|      |                                          |           | there too. With 4 um gaps, 2,950 nets  |                                  |             |
|      |                                          |           | crossed the east column and global     |                                  |             |
|      |                                          |           | route did not converge (run hb2).      |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R10  | Columns in the middle of the core leave  | moderate  | The columns sit west of the middle so  | Placement utilization by region  | run, passes |
|      | about 71% of the east side's area in     |           | that both sides come near 52%, and the | check at the first placement.    |             |
|      | cells and 32% of the west side's.        |           | split is set again from the first      |                                  |             |
|      |                                          |           | synthesis.                             |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R11  | A macro fed through sparse M6 straps and | serious   | Each macro is fed from M6 straps in    | Grid-only drop run with the      | run, misses |
|      | the stock M5 grid drops about 48 mV at   |           | the gaps at both ends and from two M5  | macros at 36 mW, before          |             |
|      | 1.25 times its 4 mW, against 21 mV for   |           | straps about 1.5 um wide per rail      | placement.                       |             |
|      | the whole budget.                        |           | across it, which leaves M6 over the    |                                  |             |
|      |                                          |           | macros to signals.                     |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R12  | With VDD and VSS alternating on one 50   | serious   | VDD and VSS share one 50 um array as a | Grid-only drop run, then the     | run, misses |
|      | um grid, the bumps of each rail are 70.7 |           | checkerboard, a VSS bump at the core   | sign-off drop check at the virus |             |
|      | um apart, and the macros alone drop      |           | centre (7 VSS and 8 VDD bumps over the | power of ``+test=virus``.        |             |
|      | about 3.7% at 1.25 times the virus       |           | core), which is the requirement's      |                                  |             |
|      | power.                                   |           | pitch. The drop is shared out by layer |                                  |             |
|      |                                          |           | and checked on the grid alone before   |                                  |             |
|      |                                          |           | placement. M8 and M9 straps are wide   |                                  |             |
|      |                                          |           | and close.                             |                                  |             |
|      |                                          |           |                                        |                                  |             |
|      |                                          |           | On that array sign-off's drop check    |                                  |             |
|      |                                          |           | gives 2.16% on VDD and 2.06% on VSS at |                                  |             |
|      |                                          |           | the virus power on the routed layout   |                                  |             |
|      |                                          |           | (run m2), under 2.4%. The grid-only    |                                  |             |
|      |                                          |           | drop is 2.24% and 2.14% (run           |                                  |             |
|      |                                          |           | grid_drop5), over the 1.6% share at    |                                  |             |
|      |                                          |           | the macro pins.                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| R13  | In the plan a snoop created by a HIT     | moderate  | None. FILLPEND keeps it correct, the   | ``+test=lookup_sweep`` reports   | run, passes |
|      | leaves in cycle 4, before the hit data   |           | sustained target has no lookups, and a | the extra snoops per HIT under   |             |
|      | leaves in cycle 6, so the core answers   |           | delay queue for HIT snoops would add a | workload traffic.                |             |
|      | FILLPEND and is snooped again. Each HIT  |           | third way to arm a core and break the  |                                  |             |
|      | costs at least one extra snoop round     |           | count of R6.                           |                                  |             |
|      | trip.                                    |           |                                        |                                  |             |
|      |                                          |           | The pipeline model showed that this    |                                  |             |
|      |                                          |           | needs a core with a committed fill to  |                                  |             |
|      |                                          |           | answer FILLPEND also before the hit    |                                  |             |
|      |                                          |           | data arrives (Nsanje-BIE Interface,    |                                  |             |
|      |                                          |           | section 8.2).                          |                                  |             |
|      |                                          |           |                                        |                                  |             |
|      |                                          |           | In the block the snoop is on the port  |                                  |             |
|      |                                          |           | in cycle 5 at the earliest, so it can  |                                  |             |
|      |                                          |           | leave before the hit data, which       |                                  |             |
|      |                                          |           | leaves in cycle 6. It can reach the    |                                  |             |
|      |                                          |           | core before the fill that the LLC      |                                  |             |
|      |                                          |           | forwards, so the case stands.          |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+


2. Cases of the second review
=============================

The second review of the plan gave the six cases below. Each was a fault of the plan as it then
stood, and each is settled in the Nsanje-BIE Specification or the Nsanje-BIE Interface.

+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| No.  | Failing case                             | Severity  | Fix, or reason for none                | Covered by                       | Status      |
+======+==========================================+===========+========================================+==================================+=============+
| S1   | D stays set after a HIT. Core 3 answered | serious   | A HIT clears D at the edge that ends   | The pipeline model,              | run, passes |
|      | DIRTY (D set, N at 0), core 5 HITs and   |           | the cycle after its resolve, and the   | ``+test=review`` (two lookups of | (models)    |
|      | is armed, and core 7 then HITs with core |           | entry is held not final in that cycle, | one dirty line in consecutive    |             |
|      | 3's data before core 5 has answered.     |           | so the next lookup sees the clear.     | cycles, the second answering     | run, passes |
|      | Cores 5 and 7 both hold the line and a   |           | Later lookups STALL until N is 0 or a  | STALL).                          | (bench)     |
|      | store can be lost.                       |           | new DIRTY response is written.         |                                  |             |
|      |                                          |           |                                        | Both models: without the clear   |             |
|      |                                          |           | The models found that D must also be   | the second lookup HITs with the  |             |
|      |                                          |           | cleared at allocation, because a D     | old line.                        |             |
|      |                                          |           | left from the entry's previous use     |                                  |             |
|      |                                          |           | gives a HIT before the modified copy   | The models clear D one cycle     |             |
|      |                                          |           | has answered (Nsanje-BIE               | earlier than the block           |             |
|      |                                          |           | Specification, section 3.2).           | (Nsanje-BIE Specification,       |             |
|      |                                          |           |                                        | section 10.3).                   |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| S2   | The plan left open whether the LLC       | serious   | Integration rule: HIT data goes to the | The message model (the LLC       | run, passes |
|      | reinstalls a line after a HIT. If it     |           | requesting core only, and the LLC      | installs only after MISS), the   | (models)    |
|      | does, a core's later DIRTY data is       |           | installs a line only after a lookup of | pipeline model (fails without    |             |
|      | written and the entry freed while the    |           | it answered MISS (Nsanje-BIE           | the hand-over rule), assertion   | run, passes |
|      | LLC still answers reads from its stale   |           | Interface, section 8.1).               | in the testbench's LLC model     | (bench      |
|      | copy.                                    |           |                                        | that no victim is handed over    | assertion)  |
|      |                                          |           | The pipeline model found that this     | while its address is live or     |             |
|      |                                          |           | rule alone is not enough. The LLC      | queued.                          |             |
|      |                                          |           | installed the line a second time on    |                                  |             |
|      |                                          |           | the MISS of a lookup requested before  |                                  |             |
|      |                                          |           | it handed the line over again. The LLC |                                  |             |
|      |                                          |           | now hands a line over only with none   |                                  |             |
|      |                                          |           | of its lookups of the address in       |                                  |             |
|      |                                          |           | flight, and a later MISS joins the     |                                  |             |
|      |                                          |           | install (Nsanje-BIE Interface, section |                                  |             |
|      |                                          |           | 8.1).                                  |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| S3   | A core armed in the cycle its snoop      | serious   | Whether the bit was clear is judged    | The pipeline model,              | run, passes |
|      | leaves. The issue clears the P bit and   |           | after this cycle's snoop issue. The    | ``+test=review`` (a HIT of a     | (models)    |
|      | the arm sets it again, but N does not    |           | bit stays set and N increments.        | core whose snoop leaves in the   |             |
|      | increment, so the first response takes N |           |                                        | resolve cycle).                  | run, passes |
|      | to 0 and the entry can free with a snoop |           |                                        |                                  | (bench)     |
|      | still due. The second DIRTY answer is    |           |                                        | Pipeline model: with the bit     |             |
|      | then dropped or lands in the next        |           |                                        | judged before the issue, N is 1  |             |
|      | victim.                                  |           |                                        | where the P bit and the new      |             |
|      |                                          |           |                                        | snoop make 2, and the count      |             |
|      |                                          |           |                                        | check fails.                     |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| S4   | Credits granted while the neighbour is   | serious   | Each receiver starts granting          | ``+test=core_reset`` (the mesh   | run, passes |
|      | still in reset are lost for good. A      |           | CREDIT_START_DELAY = 16 cycles after   | model released up to 15 cycles   |             |
|      | release one cycle apart costs one of     |           | its own release, and neighbours'       | before and after the block),     |             |
|      | four response credits, four cycles cost  |           | releases must differ by less than 16   | assertion that snoops never      |             |
|      | all, and every snooped entry hangs.      |           | cycles.                                | exceed credits.                  |             |
|      |                                          |           |                                        |                                  |             |
|      |                                          |           |                                        | Not in the protocol models,      |             |
|      |                                          |           |                                        | which leave out credits.         |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| S5   | Clock insertion had no lower bound. A    | serious   | No floor. The slice's tree drives      | Clock tree check (own script,    | settled     |
|      | tree at 240 ps meets every target, yet   |           | the block's ``clk`` pin ahead by the   | caps at every corner) and the    | no floor    |
|      | west outputs launched at 240 ps reach a  |           | block's own insertion at each corner,  | block's timing model, which      |             |
|      | slice register clocked at 350 ps about   |           | which the timing model and the         | carries the insertion of each    |             |
|      | 60 ps too early. Budgets counted from    |           | integration notes give, so port        | corner.                          |             |
|      | the block's own mean arrival hide it, in |           | budgets count from the block's mean    |                                  |             |
|      | all 32 copies.                           |           | arrival and the caps of 350 ps and     |                                  |             |
|      |                                          |           | 80 ps hold at every corner             |                                  |             |
|      |                                          |           | (Nsanje-BIE Specification, section     |                                  |             |
|      |                                          |           | 8.5).                                  |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| S6   | BIST can start with a victim still in    | serious   | The start waits until intake is        | ``+test=regs_bist`` (a victim    | run, passes |
|      | the intake queue. A victim taken in the  |           | closed, no transfer of the closing     | handed over in the closing       |             |
|      | last cycle with ``vic_ready`` high waits |           | cycle is outside the queue, the queue  | cycle), assertion that a run is  |             |
|      | in the queue through the run while       |           | is empty and every entry is free.      | active only with an empty queue. |             |
|      | lookups answer MISS, and the LLC reads a |           |                                        |                                  |             |
|      | stale line.                              |           |                                        | Not in the protocol models,      |             |
|      |                                          |           |                                        | which leave out BIST.            |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+


3. Cases of the third review
============================

The architecture changes made after the review of the plan went to a third review, which had only
the requirements and the Nsanje-BIE Specification and looked for failing cases. They are those of
commit e2d8257, the last change to the RTL. It compares ``vic_addr`` with the live tags into a match
list of each intake slot, opens the response slot bank gates and the intake slot gates from
registers, takes the held test of the snoop arms from the stage registers alone, and selects the
memory-write output words from a one-hot head. The review gave the three findings below. Their gate
figures were counted on the RTL over the power windows of the two runs (cycles 1,000 to 4,800 of
``+test=workload`` and 800 to 2,600 of ``+test=virus``), by a monitor bound into the collector and
the intake outside the testbench.

+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| No.  | Failing case                             | Severity  | Fix, or reason for none                | Covered by                       | Status      |
+======+==========================================+===========+========================================+==================================+=============+
| T1   | The response slot bank gates open        | moderate  | Open each bank only for a write into   | The virus-to-workload power      | run, misses |
|      | whenever the next slot of their channel  |           | its slot, and the intake slot gates    | check of ``make check-own``,     |             |
|      | is empty. They were open in every cycle  |           | only for ``vic_valid`` and             | which fails at 1.25 (run full5). |             |
|      | of both windows on both channels, so     |           | ``vic_ready`` together. Gated on DIRTY | The assertion that the bank      |             |
|      | 1,152 bank flip-flops are clocked each   |           | captures, the banks of the two         | gates open for every capture     |             |
|      | cycle. In the workload window the        |           | channels would be clocked in 12.8% and | guards the change. No test       |             |
|      | channels take a response in 1,900 and    |           | 12.2% of the workload's cycles and in  | measures how often the gates     |             |
|      | 1,884 of the 3,800 cycles, and a DIRTY   |           | 28.5% and 30.3% of the virus's. The    | open.                            |             |
|      | one in 488 and 463. The intake slot      |           | intake slot gates were open in the     |                                  |             |
|      | gates open on ``vic_ready`` and were     |           | virus window only in its 741 handover  |                                  |             |
|      | open in 3,673 of those cycles (97%),     |           | cycles, so that change saves power in  |                                  |             |
|      | against 1,900 handovers.                 |           | the workload alone.                    |                                  |             |
|      |                                          |           |                                        |                                  |             |
|      | The virus-to-workload ratio of           |           | Both enables then come from a port, so |                                  |             |
|      | standard-cell power is 1.25 in run       |           | the change needs the exception of T2.  |                                  |             |
|      | full5, against at least 1.3. It was 1.40 |           |                                        |                                  |             |
|      | in run gds1, before commit e2d8257.      |           |                                        |                                  |             |
|      | Between the two runs the workload rose   |           |                                        |                                  |             |
|      | by 5.8 mW and the virus by 3.0 mW. The   |           |                                        |                                  |             |
|      | gates are the likely main cause, but no  |           |                                        |                                  |             |
|      | power run separates them from the flow   |           |                                        |                                  |             |
|      | changes made in between.                 |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| T2   | The enable of T1, decoded from the port. | moderate  | Enables from registered state only, or | Sign-off's sdc check (port       | open        |
|      | A bank gate that opens on a DIRTY        |           | an exception for these ports with a    | budgets) and slack check (setup  |             |
|      | capture takes ``rspK_valid`` and         |           | written budget in sections 2, 9.1 and  | at each gate enable), on a       |             |
|      | ``rspK_kind`` to the enables of all 36   |           | 11 of the Nsanje-BIE Specification,    | routed run of the change. No     |             |
|      | bank gates of the channel (4 slots of 9  |           | which takes the gated branch's delay   | check tests the rule of section  |             |
|      | banks), and ``vic_valid`` would reach    |           | off the 470 ps of the east edge and    | 8.5 itself.                      |             |
|      | the 20 gates of the intake slots.        |           | the 570 ps of the west edge.           |                                  |             |
|      | Section 8.5 of the Nsanje-BIE            |           |                                        |                                  |             |
|      | Specification lets no port reach these   |           |                                        |                                  |             |
|      | gate enables, because a gate takes its   |           |                                        |                                  |             |
|      | clock ahead of its registers by the      |           |                                        |                                  |             |
|      | delay of the gated branch. The enable    |           |                                        |                                  |             |
|      | before commit e2d8257 was of this kind   |           |                                        |                                  |             |
|      | and missed setup by 113.7 ps after the   |           |                                        |                                  |             |
|      | tree (run cts_sefix, ``rsp1_kind`` to    |           |                                        |                                  |             |
|      | the bank gates, three levels and 355.5   |           |                                        |                                  |             |
|      | ps of data path).                        |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| T3   | Section 9.1 of the Nsanje-BIE            | minor     | Section 9.1 now lists these loads and  | Sign-off's slack check, at the   | spec fixed  |
|      | Specification understated the loads of   |           | the budget of the gate enables.        | east input budget that its sdc   |             |
|      | ``mw_ready``. It named a load enable of  |           |                                        | check holds, times these paths.  |             |
|      | the output register and queue head, and  |           |                                        | No run record gives their slack  |             |
|      | the acceptance register. In the block    |           |                                        | yet.                             |             |
|      | ``mw_ready`` forms the pop of the        |           |                                        |                                  |             |
|      | memory-write queue, which enables the    |           |                                        |                                  |             |
|      | nine clock gates of the output stage     |           |                                        |                                  |             |
|      | (557 flip-flops) and loads the queue     |           |                                        |                                  |             |
|      | count, the occupancy, ``mw_valid`` and   |           |                                        |                                  |             |
|      | the flip-flop that moves the one-hot     |           |                                        |                                  |             |
|      | head on a cycle later. The gate enables  |           |                                        |                                  |             |
|      | have the east budget less the gated      |           |                                        |                                  |             |
|      | branch's delay, which the section did    |           |                                        |                                  |             |
|      | not give.                                |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+

The cases below were worked through the changed design as well, and each held.

+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| No.  | Case that held                                                                 | Covered by                                    | Status      |
+======+================================================================================+===============================================+=============+
| H1   | Install after MISS. A victim of X is handed over in the cycle after a lookup   | Intake-guard phase of ``+test=review`` (4     | held        |
|      | of X answered MISS, its older entry already free. The compare of ``vic_addr``  | cases).                                       |             |
|      | finds no live entry, and the head writes without waiting.                      |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H2   | Handover race. The older entry of X has its last write accepted from three     | Intake-guard phase of ``+test=review`` (71    | held        |
|      | cycles before to three cycles after the handover of a new victim of X. An      | cases, 40 with the head waiting, 8 freeing at |             |
|      | entry that frees at the capture edge is left out of the list, and a later free | the handover edge), and the assertion that    |             |
|      | clears its bit, so the head writes in the cycle after the free at the          | the list agrees with a compare against every  |             |
|      | earliest.                                                                      | live tag.                                     |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H3   | Two victims of X back to back. The second is captured before the entry of the  | Back-to-back cases of the intake-guard phase  | held        |
|      | first is live. That entry goes live at the edge of the first victim's write,   | (11 offsets), and the assertion of H2.        |             |
|      | and in the next cycle the compare of the two slot addresses adds it to the     |                                               |             |
|      | second victim's list.                                                          |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H4   | Slot reopened after its write. With the queue full, ``vic_ready`` rises with   | The assertion of H2 in all runs. No directed  | held        |
|      | the pop, and the slot just written opens in the next cycle without a handover. | case aims at it.                              |             |
|      | It loads at the end of that cycle, after the compare of H3 has read its        |                                               |             |
|      | address.                                                                       |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H5   | Lookup and handover in one cycle. A lookup of X accepted in the handover cycle | The R4 sequence of ``+test=review``,          | held        |
|      | is compared with the intake slot of X and answers STALL. A lookup accepted one | ``+test=lookup_sweep``.                       |             |
|      | cycle earlier does not see the victim.                                         |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H6   | Response and lookup in one cycle. A DIRTY response written, or a FILLPEND      | The pipeline model. The bench has no directed | held        |
|      | response applied, in the resolve cycle of a lookup of its entry makes the      | case.                                         |             |
|      | answer STALL unless D was already set.                                         |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H7   | Arm of a held pair. A HIT or FILLPEND arm of a pair waiting in a snoop stage,  | Stage-arm sweep of ``+test=fill_race`` (32    | held        |
|      | also of one picked in the cycle of the arm, leaves P clear and keeps the pair  | rounds, all as planned), and the testbench's  |             |
|      | in its stage, so N counts it once.                                             | check of N against P and the snoops in        |             |
|      |                                                                                | flight.                                       |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H8   | Response into the last free slot. A response that arrives while its channel    | The assertion that the bank gates open for    | held        |
|      | holds three others finds the next slot empty and its bank gate open. A fifth   | every capture, ``+test=dirty_burst``,         |             |
|      | cannot arrive against four credits.                                            | ``+test=ecc``.                                |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H9   | Snoop credit at zero. A channel without credits gets a pulse in cycle c and    | The assertion of snoops against credits in    | held        |
|      | sends its next snoop in cycle c+2 at the earliest.                             | all runs, ``+test=dirty_burst`` and the       |             |
|      |                                                                                | starved-channel phases.                       |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H10  | Memory-write head moved on a registered pop. With ``mw_ready`` low in bursts,  | ``+test=dirty_burst``, and the assertion that | held        |
|      | every output word selects the slot that the entry's copy names, and no beat is | each word's head copy equals the entry's and  |             |
|      | lost, doubled or reordered.                                                    | is one-hot.                                   |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+
| H11  | Victim in the first cycle after a core reset. The lists load from the compare  | ``+test=core_reset`` (three resets).          | held        |
|      | in every cycle in which their slot is empty, no entry is live, and the victim  |                                               |             |
|      | is written without waiting.                                                    |                                               |             |
+------+--------------------------------------------------------------------------------+-----------------------------------------------+-------------+


4. Cases of the fourth review
=============================

The floorplan change that widened the gaps between the macros of a column from about 4 um to about
10 um and kept them free of cells went to a fourth review, with only the requirements and the
Nsanje-BIE Specification. It found the four cases below and no failing case for the fill of the
regions, the south band under the columns, the pin bands, the crossing tracks, the macro feed at
the virus power or the macro clock pins. The flow then took gaps of 8 um, whose global route
converged (run ``gap8``), and the cases hold for them too. The figures of G3 are those of the
10 um gaps that were reviewed; with 8 um gaps the east column's base is at 17.664 um.

+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| No.  | Failing case                             | Severity  | Fix, or reason for none                | Covered by                       | Status      |
+======+==========================================+===========+========================================+==================================+=============+
| G1   | The drop runs place a VSS bump at the    | moderate  | Every copy stands at the analysed      | Grid-only drop run grid_drop5 on | held        |
|      | centre of the core, which gives VSS 15   |           | offset, the centre of its core on a    | the shared array: 2.24% on VDD   |             |
|      | bumps, 6 of them 1.52 um inside the      |           | VSS bump of the shared 50 um array     | and 2.14% on VSS, under 2.4%.    |             |
|      | south and north edges. A copy placed 1.6 |           | (Nsanje-BIE Interface, section 8.4,    | The own 1.6% bar at the macro    |             |
|      | um further in y keeps 12 VSS bumps, and  |           | and the integration notes, section     | pins is missed.                  |             |
|      | one shifted by 25 um keeps 8. Nothing    |           | 4.2).                                  |                                  |             |
|      | fixed where the 32 copies sit on the     |           |                                        |                                  |             |
|      | die's 50 um bump grid.                   |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| G2   | With M8 and M9 straps of each rail every | minor     | Each bump's pad is 16 um square and    | The bump sources of the sign-off | held        |
|      | 5.2 um, bump columns 50 um apart fall    |           | covers at least three straps of its    | drop check, written from the     |             |
|      | 3.2 um and 1.2 um off a strap's centre,  |           | rail, which the drop runs feed every 2 | straps under each pad.           |             |
|      | so the sentence that puts a strap of its |           | um along their length. The             |                                  |             |
|      | own rail under each bump cannot hold for |           | specification now gives the pad size.  |                                  |             |
|      | a point contact.                         |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| G3   | A column centred in the core puts its    | minor     | The base is snapped to the 0.048 um    | The floorplan check of macro     | held        |
|      | base 11.488 um up, a third of an M4      |           | grid (13.632 um on the frozen core),   | level and pin bands, run         |             |
|      | pitch off the 0.048 um track grid, and   |           | which the specification now states.    | ``gap8``.                        |             |
|      | every macro pin would then lie off its   |           |                                        |                                  |             |
|      | track.                                   |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| G4   | Section 8 gave no column positions for   | minor     | The specification now gives the        | The clock tree check of the      | held        |
|      | the frozen core. On the first estimate's |           | positions on the frozen core. The      | sign-off run.                    |             |
|      | split the middle of the core falls on    |           | channel's centre is at 45.792 um, so   |                                  |             |
|      | the east column, with ``clk`` below      |           | ``clk`` at 68.880 um lies east of the  |                                  |             |
|      | macro 0 and no repeater site along a     |           | east column, and the trunk runs along  |                                  |             |
|      | trunk over the cell-free gaps.           |           | the south edge below the columns.      |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+

5. Cases of the fifth review
============================

The RTL change for setup at SS (commit 2fbea65, the Nsanje-BIE Specification, section 11) and its
equivalence proof (section 10.5) went to a fifth review, with the requirements, the specification
and the RTL. It worked BIST starts and aborts amid traffic, a DIRTY and an intake write in one
cycle, ``head_conflict``, a HIT in the cycle an entry frees, the raw register's load after a BIST
read, the reset values of the new registers and every clock-gate enable through the new RTL, and
found no difference at the ports. It ran the proof again (PASS in 152 s) and two planted changes,
one to the macro write row and one to the reset value of ``bist_idle``, both of which the proof
caught in its first frame. It gave the four cases below.

+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| No.  | Failing case                             | Severity  | Fix, or reason for none                | Covered by                       | Status      |
+======+==========================================+===========+========================================+==================================+=============+
| E1   | In a cycle with no write (intake queue   | minor     | Nothing changes at the ports, because  | The equivalence proof, which     | held        |
|      | empty, no response at either head, BIST  |           | the write enable is low and the macros | compares row and data whenever a |             |
|      | idle), dw_request, iw_request and        |           | ignore row and data then. The three    | macro writes.                    |             |
|      | head_conflict are all low, so the macros |           | texts now say that row and data are    |                                  |             |
|      | get the intake head's row and data.      |           | the intake head's unless a DIRTY       |                                  |             |
|      | Section 2.2, the row of section 11 and   |           | response requests the port or          |                                  |             |
|      | the comment in the write arbiter said    |           | head_conflict holds the head.          |                                  |             |
|      | they get the DIRTY response.             |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| E2   | The equivalence proof runs at ENTRIES 32 | minor     | The miter passes ENTRIES to both       | make rtl-equivalence             | held        |
|      | only, while the specification allows 32  |           | copies, and make rtl-equivalence       | EQUIVALENCE_ENTRIES=64 passes in |             |
|      | to 64. A run at 64 ran out of memory     |           | EQUIVALENCE_ENTRIES=64 proves the      | 10.5 minutes, and its bad case   |             |
|      | while its model was built, so it is      |           | largest size. CI proves the built size | fails.                           |             |
|      | undecided.                               |           | of 32.                                 |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| E3   | Only the bad case of the proof ran in    | minor     | make rtl-equivalence now runs in CI    | CI.                              | held        |
|      | CI, so a change to rtl/ that broke the   |           | beside its bad case.                   |                                  |             |
|      | equivalence would not have failed CI.    |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
| E4   | After a scan load with no core reset, a  | minor     | The integration notes, section 7.3,    | None.                            | held        |
|      | state that mission mode never reaches    |           | now require rst_n low after every scan |                                  |             |
|      | (bist_idle low with bist_active low in   |           | test and before mission traffic.       |                                  |             |
|      | the idle state) drops every response     |           |                                        |                                  |             |
|      | until the next reset. The frozen RTL     |           |                                        |                                  |             |
|      | could lock the same way (bist_active     |           |                                        |                                  |             |
|      | high in the idle state), so the change   |           |                                        |                                  |             |
|      | adds no new risk, but no document asked  |           |                                        |                                  |             |
|      | for a core reset after scan test.        |           |                                        |                                  |             |
+------+------------------------------------------+-----------+----------------------------------------+----------------------------------+-------------+
