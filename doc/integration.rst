Diver-DBN integration notes
===========================

The chip carries four instances of Diver-DBN, one per 960-column strip of the
3,840-column panel. Each instance receives its strip with 32 guard columns on
either side (1,024 columns) and returns the 960 columns of its strip. The ports
and registers are specified in *Diver-DBN interface*; this page collects what
the chip team needs around them.

Strips and seams
----------------

Instance ``k`` (0 to 3, west to east) outputs panel columns ``960 k`` to
``960 k + 959`` and receives panel columns ``960 k - 32`` to ``960 k + 991``.
Strip 0's left guard columns and strip 3's right ones lie outside the panel,
and the chip must fill them, for example by repeating the panel's edge column.

Software must set ``CONTROL.SEAM_RIGHT`` on the three instances whose right
edge faces another strip and clear it on strip 3, then commit:

========  ======================  ===================
instance  panel columns output    ``SEAM_RIGHT``
========  ======================  ===================
0         0 to 959                1
1         960 to 1919             1
2         1920 to 2879            1
3         2880 to 3839            0
========  ======================  ===================

With these settings a band that crosses a seam is ramped continuously, as the
plan's section on strip seams describes, which also gives the one case that
can still step at a seam. The field resets to 0, which keeps each strip's own
ramp and leaves a visible step at the seams.

Stream alignment
----------------

Latency is fixed for every pixel: four input line periods plus 40 clocks, as
long as the input lines arrive as 512 back-to-back transfers, the line period
stays within the limit in *Diver-DBN interface* (Input stream) and
``out_ready`` stays high. The timing generator should therefore start output
line ``r`` 56 clocks after the first transfer of input line ``r + 4``. The first 16
transfers of each input line are guard columns, which accounts for the
difference between 56 and 40.

Between frames the upstream must leave at least four line periods plus 40
clocks of blanking, because the block flushes the last four rows at the input
line period. ``in_ready`` is held low through the flush until the pipeline
has drained, as *Diver-DBN interface* (Input stream) gives, so a shorter gap
costs throughput but no data.

A strip at 60 Hz needs 133 Mpixel/s on average (1,024 x 2,160 x 60), and the
block takes 236 Mpixel/s within a line.

Clocks and resets
-----------------

=============  ======  =========  ================================================
clock          period  shift      note
=============  ======  =========  ================================================
``clk``        8.47    40 ns      enters at the south edge where the macros meet
                                  the logic
``apb_clk``    20 ns   40 ns      asynchronous to ``clk``
=============  ======  =========  ================================================

``rst_n`` and ``apb_rst_n`` may be asserted at any time, alone or together.
Their minimum low times are 4 cycles of their own clock. Each domain's reset is
released through a two-flop synchroniser, which ``test_mode`` bypasses. After
``rst_n`` alone the committed set is sent to the core again without a commit.
After ``apb_rst_n`` the registers and the committed set are back at their reset
values, so software must write the registers and commit again.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers.

=====================  ===========  ============  ======================
ports                  input delay  output delay  clock
=====================  ===========  ============  ======================
``in_*`` (west)        5.5 ns       5.5 ns        ``clk``
``out_*`` (east)       3.8 ns       3.8 ns        ``clk``
``apb_p*`` (north)     8.0 ns       8.0 ns        ``apb_clk``
every port in shift    16 ns        16 ns         of its chain's clock
=====================  ===========  ============  ======================

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with
20 fF. The west inputs leave about 2.4 ns from pin to capture, so the upstream
scaler's output mux must not take more than its 5.5 ns.

Test
----

``scan_en`` and ``test_mode`` select the modes: both 0 in functional mode, both
1 for shift at 25 MHz. There are eight chains of ``sg13g2_sdfrbpq_1`` flops,
stitched by location: chains 0 to 6 shift on ``clk`` and chain 7 on
``apb_clk``. Clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. The SRAMs' BIST pins are tied inactive.

Power
-----

The block's supplies ``VDD`` and ``VSS`` have their pins on TopMetal1 straps.
TopMetal2 is left empty for the chip, whose TopMetal2 straps must cross the
block's TopMetal1 straps and drop vias at the crossings. The block holds its own
static drop to 3% on each rail, measured from those pins. The chip's own drop
on TopMetal2 comes on top of that, so the chip budget must allow for both.

Fill and density
----------------

The GDS holds filler cells in every free row site but no metal or active fill,
and the block's sign-off has no density deck. The chip must run the kit's
fill over the block's area on Activ, GatPoly and Metal1 to Metal5 and its
density checks over the whole die. TopMetal1 carries only the supply straps,
so it needs fill there as well, and TopMetal2 is left to the chip. Fill over
the block adds capacitance to its wires, so the chip's fill rules should keep
the spacing to signal wires that the kit's fill script uses.

The kit's density deck (``run_drc.py --density_only``) was run outside
sign-off on release 1.5's GDS (run release-m). It breaks no maximum rule,
global or in any 800 um window. Without fill the global densities are:

==========  ========  ===========
layer       density   kit range
==========  ========  ===========
Activ       34.4%     35% to 55%
GatPoly     23.3%     at least 15%
Metal1      27.0%     35% to 60%
Metal2      17.4%     35% to 60%
Metal3      20.9%     35% to 60%
Metal4      18.6%     35% to 60%
Metal5      15.2%     35% to 60%
TopMetal1   8.5%      25% to 70%
TopMetal2   0.0%      25% to 70%
==========  ========  ===========

The minimum rules broken are the global ones of Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c, TM2.c) and the 800 um
window minimum of Metal1 to Metal5 (M1Fil.h to M5Fil.h), which is what the
chip's fill must make up. The Activ window minimum (AFil.g2) holds.

SRAM edges and antennas
-----------------------

The block's sign-off reads the kit's SRAMs as black boxes: its DRC checks
spacing to their pins and obstructions, and its antenna check reads their
pins from the LEF. Two checks of the project stand in for what that leaves
out, on the GDS of both databases (README, Commands). The first cuts a
band from 6 um outside to 3 um inside every SRAM edge out of the flattened
GDS and runs the kit's main and extra DRC rules on it. The second runs the
kit's antenna deck with a diode counted only from the metal that joins it,
which also counts the SRAM's own wire: the kit's SRAM has up to 16.4 um2
of Metal2 on an input of 0.20 um2 of gate (its LEF), 41% of the limit of
200.

Line buffers 1 and 2 stand back to back 2 um apart, since their own NWell
and Metal2 reach their north edges and broke NW.b and M2.b where the two
outlines touched. Every SRAM input, and every cell input that an SRAM
output drives, has an ``sg13g2_antennanp`` of its own on its net within
40 um. The chip's full DRC reads the SRAMs' shapes with the block's and
should find nothing of either kind; a chip-level cell or wire placed
against the block's edge is outside these checks.

Kit update
----------

The block is signed off twice, on the kit as released and on the updated kit.
The kit update bans ``sg13g2_nand2b_1``, ``sg13g2_nor2b_1`` and
``sg13g2_dlygate4sd1_1`` and raises wire capacitance on Metal1 to Metal5 by
12%, and the block takes it by an ECO that keeps the outline, pins and
macros. Only the views of the ECO database belong to the chip. Both
sign-offs pass, and the README gives the release, its run and the figures. The
ECO database's Liberty views and SPEF use the updated kit, and the chip must
time the block with the updated kit's cells and extraction rules too. The
instance report lists what the ECO changed.

Hand-off views
--------------

The chip team receives the views of the kit-update ECO database once it has
signed off. ``make handoff`` writes them into ``build/handoff/`` in about two
minutes, with the cells' timing taken from the updated kit's Liberty.

==================================  ==============================================  =================
file                                content                                         corner or mode
==================================  ==============================================  =================
``diver_dbn.gds``                   layout
``diver_dbn.lef``                   abstract with pins, obstructions and the
                                    ``VDD`` and ``VSS`` pins on TopMetal1
``diver_dbn_slow_1p08V_125C.lib``   timing model                                    slow, func
``diver_dbn_typ_1p20V_25C.lib``     timing model                                    typical, func
``diver_dbn_fast_1p32V_m40C.lib``   timing model                                    fast, func
``diver_dbn.v``                     final netlist
``diver_dbn_pg.v``                  final netlist with supply connections
``diver_dbn_slow_1p08V_125C.spef``  parasitics                                      slow
``diver_dbn_typ_1p20V_25C.spef``    parasitics                                      typical
``diver_dbn_fast_1p32V_m40C.spef``  parasitics                                      fast
``diver_dbn_func.sdc``              constraints                                     func
``diver_dbn_shift.sdc``             constraints                                     shift
``diver_dbn_instance_report.txt``   instances that the kit-update ECO changed
==================================  ==============================================  =================

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow clock-to-output. It is
timed from the func constraints without ``set_driving_cell``, since
``write_timing_model`` would otherwise add the driver into every arc. The
chip's own drivers therefore come on top of the model, and the clock latency
inside the block is part of every arc.

The two SDC files stand alone. Every budget is a number and nothing is
sourced. As described under Port budgets, the budgets count from the clock at
one register near the mean arrival of its tree (``-reference_pin``). The first
lines of each file name that register and give its clock arrival at each
corner, so that a budget can be moved to the block's clock pin. For example,
an ``in_*`` input delay of 5.5 ns is 5.5 ns plus the listed ``clk`` arrival
after the edge at ``clk``.

``write_abstract_lef`` merges the TopMetal1 straps into one obstruction over
the whole block, which also covers the supply pins. The make step cuts the pin
shapes out of it, so that the chip's vias from TopMetal2 land on open pins.

The small text views (LEF, Liberty, SDC and the instance report) are copied
into ``handoff/`` by ``make handoff_commit``, and sign-off compares the
committed files with a fresh build. Two builds from the same database gave
identical files, with one thread and with two. ``make handoff_sums`` prints
the size and SHA-256 of the GDS, the netlists and the SPEF files.
