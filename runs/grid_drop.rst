.. ============================================================================
.. grid_drop.rst    Grid-only static drop before placement
.. ============================================================================

=====================================
Run grid_drop: drop of the bare grid
=====================================

This run loaded the power grid of the floorplan database (flow at commit ef7a587, 32 entries,
64,712 cells, die 137.808 um by 207.360 um, core 133.488 um by 203.040 um) and solved its static
drop with OpenROAD's ``analyze_power_grid``, fed at the bumps alone, before any cell is placed.
Each of the nine ``fakeregfile_64x64`` macros drew 4 mW. The standard cells drew a uniform
current, spread over the rows through the taps and end caps, which are the only cells placed at
this stage. The supply is the 0.70 V of the TT corner (TT Liberty, 0.70 V, 25 C). Resistances are
the platform's (``setRC.tcl``) with M8 and M9 at 8.4e-3 and 8.9e-3 kohm/um, which the analysis
takes as 0.336 and 0.356 ohm a square.

.. image:: grid_drop.png
   :width: 275

VDD drop on the M1 rails at the virus power (run ``virus_x1``). The macros are the black
rectangles, the west column on the left.

Bumps and load
==============

Each rail has its own 50 um bump grid. A VSS bump sits at the centre of the core (68.904 um,
103.680 um) and every 50 um from it, and a VDD bump 25 um from each VSS grid point in x and in y.
Bumps whose centre falls inside the core are kept, which gives 15 VSS bumps and only 8 VDD bumps
(2 columns by 4 rows) on this core. Each bump is a 16 um square pad, fed at points every 2 um along
the one or two M9 straps of its net beneath it, 144 points for VDD and 222 for VSS. The same points
are the sign-off sources in ``signoff/power_sources.toml``.

The standard-cell power at the virus load is an estimate. The TT Liberty power of the floorplan
netlist at 1 GHz, with every input toggling once a cycle as alternating data does, is 73.5 mW
(55.9 mW in flip-flops, 16.4 mW in logic, 1.2 mW at clock pins) from pin capacitance alone, and
every one of the 15,571 flip-flops is taken as clocked in every cycle. With 30% added for the wires
and the clock tree, which the floorplan does not have yet, the cells draw 95 mW. The virus then
draws 131 mW with the macros, or 4.6 W/mm2 over the die.

Results
=======

The tool reported the following for VDD at the virus power.

::

    [INFO FLW-0931] Load: 9 macros at 4.000 mW, cells 95.000 mW over 4703 carriers and 23515 um2 of rows, scale 1.00
    ########## IR report #################
    Net              : VDD
    Total power      : 1.31e-01 W
    Supply voltage   : 7.00e-01 V
    Worstcase voltage: 6.72e-01 V
    Average IR drop  : 1.00e-02 V
    Worstcase IR drop: 2.83e-02 V
    Percentage drop  : 4.04 %

The bars come from the specification's drop budget. At the virus power the macro supply pins may
drop 1.6% (the layers above M4), and the whole grid 2.2% (2.4% less the 0.2% held for hot-spot
repair). Both bars scale with the load, so at 1.25 times the virus power they are 2.0% and 2.75%.
The table below gives the worst drop of each rail, at the worst macro and at the taps in the rows.
The last three runs use the grid change proposed below.

===================  ===========  =========  ===================  ===================  ===================  ===================  ======
Run                  Bumps        Load       VDD worst            VDD worst macro      VSS worst            VSS worst macro      Bars
===================  ===========  =========  ===================  ===================  ===================  ===================  ======
``macros_x1``        own grids    36 mW      22.5 mV, 3.21%       3.21% (macro 4)      17.3 mV, 2.47%       2.47% (macro 1)      missed
``macros_x125``      own grids    45 mW      27.6 mV, 3.94%       3.94% (macro 4)      21.2 mV, 3.03%       3.03% (macro 1)      missed
``virus_x1``         own grids    131 mW     28.3 mV, 4.04%       4.04% (macro 4)      18.8 mV, 2.69%       2.69% (macro 1)      missed
``virus_x125``       own grids    164 mW     34.8 mV, 4.97%       4.97% (macro 4)      23.1 mV, 3.30%       3.31% (macro 1)      missed
``alt_macros_x125``  alternating  45 mW      28.2 mV, 4.03%       4.03% (macro 4)      24.7 mV, 3.53%       3.53% (macro 3)      missed
``alt_virus_x125``   alternating  164 mW     36.8 mV, 5.26%       5.25% (macro 6)      31.6 mV, 4.51%       4.52% (macro 4)      missed
``fix_macros_x1``    own grids    36 mW      7.8 mV, 1.11%        1.11% (macro 1)      6.7 mV, 0.95%        0.95% (macro 5)      met
``fix_virus_x1``     own grids    131 mW     13.8 mV, 1.97%       1.37% (macro 1)      13.7 mV, 1.96%       1.08% (macro 5)      met
``fix_virus_x125``   own grids    164 mW     17.3 mV, 2.47%       1.69% (macro 1)      17.1 mV, 2.44%       1.32% (macro 5)      met
===================  ===========  =========  ===================  ===================  ===================  ===================  ======

The grid as built misses both bars. The macros alone at 36 mW, the run that the specification
names, drop 22.5 mV at macro 4, twice the 11.2 mV allowed. At the virus power the cell rows reach
21.1 mV (3.0%) on VDD, so the bar is missed away from the macros too.

Cause
=====

The drop of VDD at the worst macro (macro 4 as built, macro 1 with the change below) was followed
down the grid at the virus power, as the worst node within 3 um of the macro on each layer. The
budget column adds up the specification's shares from the bump.

================  ==============  ==============  ==============
Layer             Budget, summed  As built        Proposed
================  ==============  ==============  ==============
M8                ..              13.4 mV         4.8 mV
M7                4.2 mV          21.4 mV         5.8 mV
M6                6.3 mV          26.1 mV         6.5 mV
M4 (macro pins)   11.2 mV         28.3 mV         9.6 mV
================  ==============  ==============  ==============

Two parts of the path take most of the drop. First, each macro is crossed by exactly one M7 strap
of each rail, 0.544 um wide at the 10.8 um pitch, and that strap carries the whole macro current
from the M8 straps down to the ring's M6 sides, 8 mV at the macros' load alone. Second, the 8 VDD
bumps feed 187 mA through M9 and M8 straps that cover 16% of the area per rail, which costs 13 mV
before M7 at the virus power. VSS, with 15 bumps, drops 4.8 mV there.

Proposed change
===============

The following change to ``flow/scripts/pdn.tcl`` was tried on a copy of the database and is not
applied. The macro grid gets two M7 straps of each rail over every macro, on the pattern of its M5
straps and extended to the ring, connected to M8. M6 over the macros stays free for the buses,
while about half of the M7 tracks over the columns are taken. M8 and M9 move from a 10 um to a
5.2 um pitch per rail, 1.6 um wide with the 1.0 um spacing that the technology LEF requires of
wide metal. They carry power alone, so no signal track is lost.

::

    add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000
    add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000

    add_pdn_stripe -grid macro -layer M7 -width 1.000 -spacing 1.000 -pitch 4.000 -offset 1.430 \
      -starts_with POWER -extend_to_core_ring
    add_pdn_connect -grid macro -layers {M7 M8}

With it, every bar is met (runs ``fix_*``). VDD drops 9.6 mV at its worst macro and 13.8 mV in the
rows at the virus power. The bump-to-M7 part still takes 5.8 mV against its 4.2 mV share, which
the macro feed makes up. Each change alone was not enough. The denser M8 and M9 alone left the
macros at 13.1 mV, and the M7 straps alone left them at 13.6 mV. M7 straps 0.544 um wide in place
of 1.0 um met the macro bar with 0.02% to spare. The bump feed points must be generated again after
the change, because the M9 straps move.

Design review findings
======================

Finding R11 estimated 48 mV for a macro fed through sparse M6 straps at 1.25 times its 4 mW,
against 21 mV for the whole budget. With the planned feed (ring and two M5 straps per rail) the
worst macro drops 27.6 mV at 1.25 times the macro load (run ``macros_x125``). That is less than
estimated but still above 21 mV and twice the macros' share of 14 mV. The finding stands until
the change above is made.

Finding R12 estimated 3.7% from the macros alone at 1.25 times the virus power with VDD and VSS
alternating on one 50 um grid. The alternating grid gave 4.03% on VDD and 3.53% on VSS (run
``alt_macros_x125``), close to the estimate. The separate grids brought VSS to 3.03% but left VDD
at 3.94%, because on this core the VDD grid, offset from a centred VSS grid, keeps only 8 bumps,
as many as the alternating grid. Separate grids alone do not meet the target. The grid change
above does.

Not run
=======

- The sign-off drop check, which needs the routed database and the power of the virus run. It
  reads M8 and M9 at about 0.4 ohm a square, 12 to 19% above the values used here.
- Placed cells. Their current is spread evenly over the rows, so hot spots such as the clock
  buffers at the macro clock pins are not represented, and each tap carries about 18 um of its row
  at one point.
- The cell power of the virus itself. The 95 mW is an estimate.
- DRC and routing of the proposed grid, and its cost in M7 tracks over the columns.
- Other positions of the block under the die's bump array. Only the origin above was run, and it
  gives VDD the fewer bumps.
- Current density. ASAP7 gives no limits.
