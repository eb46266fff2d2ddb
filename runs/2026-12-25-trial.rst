Trial netlist: first synthesis and placement
============================================

The whole RTL was synthesized and placed at full size for the first time, with
``make place`` (flow at commit 922f91f, 4 threads). The pictures and figures
below are from ``build/diver_dbn/lead`` and ``build/diver_dbn/w24``.

.. image:: 2026-12-25-trial-place.png
   :width: 600

Size and LOOKAHEAD
------------------

We synthesized at both ends of the range that the specification allows for the
look-ahead. Logic cells exclude buffers and ties. Placed instances include
every cell that placement leaves, macros too.

=========  ===========  =========  =================  ===============
LOOKAHEAD  logic cells  registers  placed instances   placed setup
=========  ===========  =========  =================  ===============
32         30,639       6,812      44,747             +0.59 ns
24         31,386       6,584      45,417             +0.29 ns
=========  ===========  =========  =================  ===============

A shorter look-ahead saves 228 registers in the horizontal window, but the
filter pads its shorter depth with delay stages (``D = 40 - W/2``), and the
synthesized logic came out slightly larger. The look-ahead therefore stays at
32. The synthesized count is on the plan's 30,000. The placed count is well
above it, and most of the difference is not logic:

* 9,190 tie cells, one for each tied pin. Every flop of this kit has a reset
  pin, so the 5,000 or so flops that carry no reset tie it high, and each SRAM
  ties 64 mask and about 160 BIST pins. Sharing one tie among up to eight
  loads (the kit's fanout limit) would remove about 8,000 of them.
* 3,852 ``sg13g2_buf_1`` from ``repair_design``, mostly the trees of
  ``scan_en`` and the two resets (about 6,800 loads each).

Scan enable budget
------------------

The first placements failed on ``scan_en`` alone. The flow SDC launched it
from both clocks, and its branch to the ``clk`` flops from ``apb_clk`` fell
under the 8.47 ns crossing bound with the 8 ns APB budget in front of it::

    Startpoint: scan_en (input port clocked by apb_clk)
    Endpoint: u_line_buffers.transport_pixels[1]$_DFF_P_
                                     -4.91   slack (VIOLATED)

Timed on ``clk`` alone with 40% of the period, it still missed by 0.45 ns,
because an unbuffered net of 6,800 loads cannot settle in 3.4 ns. ``scan_en``
changes only between shift and capture, with idle tester cycles around the
change, so the flow SDC now gives its tree the whole cycle. The sign-off modes
hold it by case analysis, so this affects only the flow's repair.

==========================================  =========  =========
flow SDC                                    WNS (ns)   TNS (ns)
==========================================  =========  =========
``scan_en`` on both clocks, 40% budget      -4.91      -22,199
``scan_en`` on ``clk``, 40% budget          -0.45      -28.3
``scan_en`` on ``clk``, whole cycle         +0.59      0
==========================================  =========  =========

Timing at placement
-------------------

Slow corner, ideal clocks, 5% derates, 0.25 ns setup uncertainty. The worst
register paths are in the vertical ramp and the horizontal fractions::

    Startpoint: u_filter.u_ramp_v.g_offset[0].slope[1]$_SDFF_PP0_
    Endpoint: u_filter.u_ramp_v.offset[41]$_DFF_P_           0.59 slack (MET)
    Startpoint: u_line_buffers.u_lb2_even.u_macro
    Endpoint: u_line_buffers.capture_buffers[124]$_DFF_P_    0.65 slack (MET)
    u_filter.u_ramp_h.g_offset[0].difference[20]$_DFF_P_/D   0.67 (MET)
    u_filter.u_ramp_h.g_fraction[1].head_product[18]$_DFF_P_/D 0.73 (MET)

Each SRAM's read data goes straight into its capture flops. The worst bit of
each macro (``scripts/path_report.tcl``):

==============  ==========
macro           slack (ns)
==============  ==========
``lb0_even``    0.97
``lb0_odd``     0.98
``lb1_even``    0.89
``lb1_odd``     0.89
``lb2_even``    0.65
``lb2_odd``     0.84
``lb3_even``    0.97
``lb3_odd``     0.98
``vs_even``     0.97
``vs_odd``      0.96
==============  ==========

The west inputs reach their registers with 2.07 ns to spare
(``in_valid`` to ``u_in_port.input_valid``), and ``in_ready`` leaves its flop
with 1.76 ns to spare against its 5.5 ns budget. 153 port registers were
placed at their pins by script.

Hold shows -0.65 ns at the slow corner before the clock tree, on the SRAM
inputs, which need up to 1.4 ns. The flow repairs hold after the tree.

Checks
------

The place stage found no unmatched constraint, no unconstrained endpoint, all
ten macros legal and no unconnected supply pin. ``scripts/check_floorplan.py``
passed all six rules at 54% utilization. ``signoff run --early`` on the
LOOKAHEAD 24 database passed ``lock``, ``sdc``, ``constrained`` and
``exceptions``.

Not done or failed
------------------

* ``scripts/reset_x_sim.py`` fails on this netlist: chains 1 to 6 end on
  datapath flops without reset, so ``scan_out[1]`` to ``scan_out[6]`` are
  unknown after reset.
* Routing, extraction and the whole sign-off run were not part of this run.
* Hold is unrepaired at placement, as said above.
