Diver-DBN integration notes
===========================

The chip carries four instances of Diver-DBN, one per 960-column strip of the
3,840-column panel. Each instance receives its strip with 32 guard columns on
either side (1,024 columns) and returns the 960 columns of its strip. The ports
and registers are specified in *Diver-DBN interface*; this page collects what
the chip team needs around them.

Stream alignment
----------------

Latency is fixed for every pixel: four input line periods plus 40 clocks, as
long as the input lines arrive as 512 back-to-back transfers and ``out_ready``
stays high. The timing generator should therefore start output line ``r``
56 clocks after the first transfer of input line ``r + 4``. The first 16
transfers of each input line are guard columns, which accounts for the
difference between 56 and 40.

Between frames the upstream must leave at least four line periods plus 40
clocks of blanking, because the block flushes the last four rows at the input
line period. ``in_ready`` is held low until the flush has finished, so a
shorter gap costs throughput but no data.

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
released through a two-flop synchroniser, which ``test_mode`` bypasses. The
settings are sent to the core again after either reset, so software only needs
to commit once.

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

Hand-off views
--------------

``make handoff`` writes the views from the signed-off database into
``build/handoff/``: GDS, LEF abstract, Liberty timing models at the three
corners, the final netlist, SPEF at each corner, and the SDC of each mode.
