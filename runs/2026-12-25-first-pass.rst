First full pass: scan, clock tree, routing, GDS and the whole sign-off run
=========================================================================

The placed trial netlist was taken through scan stitching, the clock tree,
routing, fill and GDS with ``make finish`` (flow at commit 9733e5d, 8 threads),
and the whole sign-off run was made on the result with
``signoff run signoff/diver_dbn.toml`` at commit e736b95. The RTL is that of
commit 27ff981. The figures below come from ``build/diver_dbn`` and from the
sign-off report of that run.

.. image:: 2026-12-25-first-pass-route.png
   :width: 600

Flow figures
------------

=========================  ==========  ==========  ==========  ===========
stage                      setup (ns)  TNS (ns)    hold (ns)   instances
=========================  ==========  ==========  ==========  ===========
synthesis                  n/a         n/a         n/a         30,639 logic
placement, ideal clocks    +0.073      0           n/a         35,202
clock tree                 +0.021      0           +0.050      n/a
routing (flow estimate)    +0.053      0           -0.672      39,791
sign-off, extracted        -0.063      -0.101      -0.147      39,791
=========================  ==========  ==========  ==========  ===========

Tie sharing took the placed count from 43,229 to 35,202. The routing row
was timed on global-route estimates after detailed routing, with some routes
missing (EST-0026), so its hold figure means nothing. The flow now extracts
the routed wires for that report instead.

Global routing had no overflow. Usage was 36.9% on Metal2, 36.0% on Metal3,
8.7% on Metal4 and 8.9% on Metal5, with 3.39 m of global wire. Detailed
routing reached 0 violations in its fifth pass and antenna repair found
nothing left. Routing took 999 s of the 1,330 s run. Utilization rose from
53.2% at the floorplan to 56.4% with the tree, hold buffers and repairs.

Sign-off verdict
----------------

``SIGNOFF FAIL``, with 22 checks passed and 7 failed (equiv, rtl, structure,
drc, slack, clocks, electrical). ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge. Static IR drop was 0.121% on
VSS and 0.116% on VDD (limit 3%), with the supplies ideal at every TopMetal1
pin shape. Power on the ``workload`` run was 110 mW at the typical corner,
39 mW of it in the clock network and 36 mW in the SRAMs.

Worst setup and hold path of each mode and corner::

    func  slow  setup -0.063  u_line_buffers.win_row[0] -> u_filter.u_vrun.end_following_0[8]/D
    func  slow  hold  +0.023  u_line_buffers.write_pixels[4] -> u_lb1_even.u_macro/A_DIN[4]
    func  typ   setup +1.797  in_valid -> u_in_port.input_valid/D
    func  typ   hold  -0.095  u_line_buffers.write_pixels[53] -> u_lb3_odd.u_macro/A_DIN[23]
    func  fast  setup +2.092  in_valid -> u_in_port.input_valid/D
    func  fast  hold  -0.147  u_line_buffers.write_pixels[53] -> u_lb3_odd.u_macro/A_DIN[23]
    shift slow  setup +7.365  u_cfg_cdc.transfer_height[7] -> u_cfg_cdc.received_height[7]/D
    shift slow  hold  +0.023  u_line_buffers.write_pixels[4] -> u_lb1_even.u_macro/A_DIN[4]
    shift fast  hold  -0.147  u_line_buffers.write_pixels[53] -> u_lb3_odd.u_macro/A_DIN[23]

Failures, causes and fixes
--------------------------

=============  ==========================================  ==========================================
check          report line                                 cause and fix
=============  ==========================================  ==========================================
equiv, rtl     4 of 3120 macro inputs differ:              The flow hung each SRAM's clock beside its
               ``u_vs_odd.u_macro/A_CLK`` and three more   capture flops. The vertical state's capture
                                                           flops sit behind a clock gate, so the two
                                                           SRAMs ended up on the gated clock. Each
                                                           SRAM buffer now hangs on the parent of
                                                           the nearest leaf that no gate feeds.
rtl            18 of 6839 registers' next states differ,   Yosys merged the ``distance_3`` registers
               18 RTL registers without a partner          into the read ports of the view-fraction
               (``u_ramp_h.distance_3[11]`` and more)      ROMs and recreated them under new names.
                                                           Synthesis now runs with ``-nordff``.
structure      15 constant outputs, 20 unread inputs       Unused bits of the register map. Listed
                                                           under ``[[allow]]`` with their reason.
drc            147 of NW.b1 (p-well width 1.8 um)          Cell rows 2 um from an SRAM's west or east
                                                           edge. The macro halo is now 4 um.
slack          setup -0.063 ns (2 endpoints), hold         The flow timed the routed block on
               -0.147 ns (22 endpoints, fast corner)       nominal capacitance, and sign-off on
                                                           1.12 and 0.88 times it. The flow now
                                                           scales each corner the same way, and a
                                                           timing ECO stage repairs the routed
                                                           database on extracted parasitics.
clocks         typical corner: 466.84 ps clock slew on     A leaf of the line buffers' gated clock
               ``write_pixels[50]/CLK``, 8 pins over       spans 229 by 688 um to reach write
               (at most 150)                               registers beside every SRAM row. The tree
                                                           step now runs ``repair_clock_nets``.
electrical     slew: 115 pins over, worst                  No slew or capacitance repair after the
               ``u_lb2_odd.u_macro/A_WEN`` 1.465 ns;       clock tree. ``repair_design`` now runs
               capacitance: ``u_lb2_even`` ``B_DOUT[2]``   on the global routes and again in the
               77.89 fF; fanout: ``clkbuf_0_apb_clk`` 16   ECO. A clock net over the fanout limit of
                                                           8 is split after the tree.
=============  ==========================================  ==========================================

With the flow's corners scaled, its own extraction of this database gave
setup -0.063 ns and hold -0.146 ns, which agree with sign-off to the
picosecond. A trial of the ECO stage on the same database then met setup and
hold in the flow's timing with 73 hold buffers and 44 repair buffers.

Project checks
--------------

==================  ======  ==========================================================
check               result  figures
==================  ======  ==========================================================
scan shift          pass    8 chains (960 or 961 flops, chain 7 87 flops on apb_clk), 1,226 shifts
reset X             pass    7 control outputs sampled 167 times up to 1,073 ns
clock report        run     clk skew 0.723 ns slow and 0.577 ns fast; apb_clk 0.030 and 0.037 ns
TopMetal2           pass    0 shapes on TopMetal2 or TopVia2, 0 TM2.bR violations
floorplan targets   fail    56.4% utilization on the final DEF, against 53% +- 3% for the start
bad inputs          pass    every own check rejects its broken input
==================  ======  ==========================================================

The floorplan check's utilization rule is written for the placed design,
and ``make signoff`` now runs it on the placed DEF. The SRAM clock pins sat
within 0.13 ns of the mean of their capture flops at the slow corner, except
for line buffer 2 odd and line buffer 3 odd, whose flops spread from 0.51 and
0.36 ns before the SRAM.

Not checked
-----------

Sign-off did not check metal density ("density was not checked"), and did
not look inside the SRAMs. The SDC sets no clock-pin slew limit, so the
project's clock-pin slew check has no limit to hold. No ``[[fault]]`` was
listed.
