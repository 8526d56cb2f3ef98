Floorplan and power grid
========================

Barasat-SQ is placed as one flat block with its twelve macros in two bank rows. Bank 0 (even slots) runs along the
top edge and bank 1 (odd slots) along the bottom edge, with the tracker, home engine, completion tracker and
arbiter in the central band between them. The link pipes fill a strip along the west edge and the descriptor port
registers a strip along the east edge, next to their pins. The scripts find the macros by instance name and check
each one's master, so the numbers below are the only fixed inputs.

Core size
---------

The core is sized from the first synthesis of the RTL with ``TRACKER_ENTRIES`` at 64. Every flip-flop is later
replaced by its scan twin, so the standard-cell area is counted with the scan flip-flops.

=========================================================== ============
item                                                        area (um2)
=========================================================== ============
standard cells after synthesis (87,413 cells, 21,067 flops) 11,840
scan flip-flops, 21,067 times 0.0729 (SDFHx1 over DFFHQNx1) 1,536
macros: 8 of 256x128, 2 of 256x64, 2 of 256x32              13,342
total                                                       26,718
core at 53% utilization                                     50,411
=========================================================== ============

With an aspect of 1.2 (height over width) the core is 204.96 um wide and 245.95 um tall. Rounded down to the site
(0.054 um) and row (0.27 um) grids it is 204.984 by 245.97 um, 50,420 um2, for 53.0% utilization. The die adds
1.08 um on each side, so that the outer rails keep their vias, and is 207.144 by 248.13 um. The core size is set in
the flow settings and must be derived again when ``TRACKER_ENTRIES`` or the RTL changes the synthesized area by
more than a few percent. The floorplan check fails outside 50 to 56%. Setting ``TRACKER_ENTRIES`` to 48 took the synthesized
area from 25,253 to 24,855 um2 (1.6% less), so the core stands.

Macro rows
----------

Each bank row holds, from west to east, the columns below. All macro signal pins are on one vertical edge on M4, so
the data macros stand in face-to-face pairs with the west macro mirrored (MY), and a channel between the two holds
the pair's write, merge and capture registers. The byte-enable and record macros stack in one column, unmirrored,
with their pins facing a channel next to the link strip that holds the byte-enable merge and completion logic.

================================= =========== ============ =========================================
column                            width (um)  orientation  pins face
================================= =========== ============ =========================================
link strip                        44.0                     west edge pins
column channel                    10.0
byte-enable over record macro     16.72       R0           column channel
D0                                16.72       MY           D0/D1 channel
D0/D1 channel                     16.0
D1, D2 back to back               33.44       R0, MY       D0/D1 and D2/D3 channels
D2/D3 channel                     16.0
D3                                16.72       R0           D2/D3 channel
dispatch strip                    34.95                    east edge pins
================================= =========== ============ =========================================

Macros that stand back to back keep a gap of 0.216 um, which the row cut around each macro covers. The data rows are
84 um tall and start one row (0.27 um) inside the top and bottom core edges, because ``place_macro`` moves each macro
onto the M4 track grid by up to one track and must not leave the core. In each column the byte-enable macro takes
the outer half and the record macro the inner half, two rows further in for the same reason. The central band is
then about 77 um tall.

Rows are cut 1 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), so that detailed placement keeps every
cell off the macro edges and pins, and a hard placement blockage over the same ring is counted as occupied by
global placement. The channels are left open to placement.

Pins
----

======= =================================================================== ======= ==========
edge    ports                                                               pins    layer
======= =================================================================== ======= ==========
west    ``m2s_*`` and ``s2m_*`` link channels                               1,484   M4
east    ``dispatch_*``                                                      520     M4
south   ``reg_*``, ``core_clk``, ``core_rst_n``, ``mgmt_clk``, ``mgmt_rst_n``, 121     M5
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======= =================================================================== ======= ==========

The west edge has 5,124 M4 tracks at 0.048 um, about 3.5 for each link pin. The side of each pin is set as a
constraint in the floorplan and kept in the database, and the pins are placed after a first global placement
without them, so that each bus lines up with its port registers.

Power grid
----------

VDD and VSS bumps alternate on a 50 um grid over the block, centred on the core. A bump line that would fall within
10 um of the core edge moves in by half a pitch, which gives four bump columns at x = 28.57 + 50i um and five bump
rows at y = 24.07 + 50j um (die coordinates), with VDD where i + j is even. Each bump feeds the M9 strap of its net
under the pad, and sign-off takes three feed points on that strap, at the bump's y and 6 um either side.

===== ============================ ========== ========== =============================================
layer use                          width (um) pitch (um) placement
===== ============================ ========== ========== =============================================
M1    rails                        0.018      0.54       follow the cell rows
M2    rails                        0.018      0.54       follow the cell rows
M5    straps over core and macros  0.12       5.4        cross the macros' M4 supply rails
M6    straps                       0.288      5.4
M7    straps                       0.544      10.8
M8    VDD and VSS pairs            2.0        10         a pair under each bump row, 2.2 um below and above it
M9    VDD and VSS pairs            2.0        10         a pair under each bump column, 2.2 um west and east of it
===== ============================ ========== ========== =============================================

M8 and M9 carry power only. Sign-off gives them 0.4 ohm a square, so a single pair of straps under each bump line
cannot spread a bump's current (4.6% of static drop in run ``full_pass``). The pairs therefore repeat every 10 um,
2 um wide, which is the widest strap the rule deck allows on these layers. Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um, and between
M8 and M9 0.114 um, because the generator's default via arrays break the V6 spacing rule and the GDS check of V8.
The macros' M4 rails connect to every M5 strap that crosses them.
