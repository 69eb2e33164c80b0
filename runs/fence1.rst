.. ============================================================================
.. fence1.rst    Run fence1, a placement fence for the P-vector rows
.. ============================================================================

===============================================
Run fence1: a placement fence for P-vector rows
===============================================

Of the 3,939 endpoints that miss setup at SS on the global route of run ``gap8``, 2,035 are
P-vector row registers (``u_snoop.g_row[e].row[c]``). Their startpoints, counted over one path an
endpoint in the run's global-route report, are these.

=======================================================  =========
Startpoint                                               Endpoints
=======================================================  =========
``u_vbuf.read_hit_1``                                    820
``u_snoop.next_bits[*]``                                 607
``u_snoop.next_valid[*]``                                228
``u_snoop.row_busy[*]``                                  189
``u_match.hit_arm_row[*]`` (and ``hit_arm_entry``)       203
=======================================================  =========

Each path is 20 to 25 cells deep, and the take, keep and arm terms fan out to all 2,048 row
registers. The placement spreads those registers: between the 10th and 90th percentile they cover
x from 24.8 to 87.3 um and y from 40.2 to 198.2 um (``gap8`` placed database), over the west side,
the channel and the east side. The fan-out nets therefore span most of the core, and each row's
clock leaves reach registers far apart: the 64 registers of one row spread by 36.7 ps on average
and up to 79.3 ps at SS on the extracted layout. After the tree the row registers were clocked
267 ps against 342 ps at the east registers that launch into them (``u_snoop.g_row[10].row[26]``,
placement parasitics), 75 ps of skew against the path.

The run was meant to hold the rows in a square fence during global placement alone and to free
them before repair and legalization. Its members were the row registers, their clock gates and
the logic whose output reaches a row register first (11,870 cells, 1,856 um2), in a fence of
58 um by 58 um at 55% fill, from (71.0, 121.0) to (129.0, 179.0) um east of the east column. It
started from the synthesis of ``gap8`` with that run's flow.

Result
======

Global placement did not start. The placer read the fence as a region of 3,375.1 um2 holding
3,930.2 um2 of fixed instances, a utilization of -402.4%, and stopped with GPL-0305 (diverged
step length) in the placement without the pins, with the region's type left at its default and
again as an exclusive region. The fence trial of the session before, with the registers of every
unit in their planned regions, stopped with GPL-0301 (748% in the top-level region). With those
two attempts the placer's regions are set aside for this block. Net weights or a seeded placement
are the next ways to keep the rows together; neither has been tried.

Unchecked
=========

No stage ran past the placement without the pins, so the fence's effect on timing and congestion
is unknown. The reason for the fixed area that the placer counts inside the fence was not found.
