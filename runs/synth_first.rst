.. ============================================================================
.. synth_first.rst    First syntheses and the entry count
.. ============================================================================

==========================================
Run synth_e48 and synth_e32: entry count
==========================================

The first full-size syntheses ran with the flow's settings of that time (Yosys with ``read_slang``,
the ABC speed script at 1000 ps, LVT first, an empty adder map, ``DFFHQx4`` not used). The same RTL
snapshot was synthesized at three sizes. ``yosys stat`` gave the counts below.

=======  ======  ==========  ===========
ENTRIES  Cells   Area (um2)  Run
=======  ======  ==========  ===========
32       71,773  12,500      ``snap32``
48       88,569  14,900      ``snap48``
=======  ======  ==========  ===========

The full-RTL base run used for the first placement (``synth_e48``, a later RTL) gave 89,101 cells
and 14,883 um2. The cost is about 1,050 cells an entry, mostly P vectors, tags, comparators and the
per-entry counts, so no legal size reaches 50,000 cells. ``ENTRIES`` was set to 32, the legal size
nearest 50,000, in the RTL default, the bench constants and the reference model. The bench passed
all twelve runs at 32.

The ABC mapping took 25 to 55 minutes of one thread (``1_2_yosys.log``: 24:47 for 32 entries on a
quiet machine, 55:42 for 48 entries with the machine fully loaded), which sets most of the time of
the CI flow step.

Not done here: a count at 64 entries (the run was stopped) and any synthesis with other ABC scripts.
