Second full pass: the first pass's failures fixed in the flow
=============================================================

The second pass rebuilt the block from synthesis with the fixes that the first
whole sign-off run called for (see the first-pass record), and found on the
way more faults of the flow's own making. It took three whole sign-off runs:
second-pass-a on the flow of commit c1d9afb, second-pass-b on 93be419 and
second-pass-c on 193f2de, all with ``make finish`` at 8 threads. The RTL is
unchanged since commit 27ff981. The picture is that of second-pass-c, the
flow figures those of second-pass-b unless a row says otherwise.

.. image:: 2026-12-25-second-pass-finish.png
   :width: 600

What changed and why
--------------------

Synthesis now keeps the ROM address registers out of the read ports
(``-nordff``), so that every RTL register has a partner in the netlist. This
cost 2,152 logic cells (30,639 to 32,791, or 7%) and 3.4% of cell area, and
the die grew to 2,523.36 by 1,682.10 um. Scaling each corner's wire
capacitance as sign-off does made placement read setup -0.061 ns instead of
+0.073 ns, well inside the -0.42 ns allowed at that stage. One scan stripe
(chain 5) held no register with a reset, and it now takes one from chain 6.

The clock tree took five tries, each judged at the tree and at global route
before detailed routing was started:

=====================================  ====================  ============  ============================
SRAM clock buffer                      SRAM to capture (ns)  hold buffers  global route, before repair
=====================================  ====================  ============  ============================
above the topmost gate                 -2.53 to -1.50        622           not tried
parent of nearest free leaf, at SRAM   -0.45 to +0.33        13            setup -2.38, repair crashed
same, gated roots beside their gates   -0.06 to +0.13        809           hold -0.58, 485 endpoints
beside the parent's driver, gates      -0.51 to +0.02        792           setup -0.88, hold -0.27
buffered (run second-pass-a)
parent on the SRAM's own tree          -0.51 to +0.08        761           setup -0.87 (repaired)
(run second-pass-b)
=====================================  ====================  ============  ============================

The first try put the two vertical state SRAMs on the free clock, but so far
up the tree that their write paths needed 622 hold buffers. The second
clocked each SRAM from the parent of the nearest leaf that no gate feeds,
with its buffer at the SRAM. At global route the line buffers' clock gate,
``sg13g2_slgcp_1`` and the kit's only size, turned out to drive a 0.35 pF wire
to its tree's root buffer::

    1  0.352  2.215  1.719  2.755 ^ u_line_buffers.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

which cost 2.4 ns of setup, and the incremental global route inside repair
then stopped with GRT-0228. Moving each gated root buffer beside its gate
shifted the gated trees after they were balanced, and hold repair at global
route did not converge in 25 minutes on 485 endpoints. We stopped that run.
Moving the gates to the centre of their registers left the line buffers'
gate still driving 0.17 pF (1.1 ns), because its registers stand beside every
SRAM row. The kept solution gives each gate a ``sg13g2_buf_16`` beside it and
puts each SRAM's buffer beside the driver of its parent net, so that large
buffers drive both long wires. Global-route repair then took 8 minutes.

Run second-pass-a's whole sign-off run then failed equiv, rtl and gatesim
(``stalls`` and ``framing`` on the final netlist) on the line buffer SRAMs::

    fail macros: 16 of 3120 macro inputs differ from the synthesised netlist:
      u_line_buffers.u_lb3_odd.u_macro/A_CLK, ...

The RTL clocks them from the line buffers' gated clock, and the tries above
had all moved them to the free clock, on the belief that every SRAM ran on
``clk``. Each SRAM now hangs on a register leaf of the tree that its own
netlist clock starts, which also puts the line buffer SRAMs within 0.08 ns
of their capture flops. The same run failed electrical on SRAM inputs that
hold repair had given weak delay cells (``u_lb0_odd.u_macro/B_REN`` at
0.93 ns against 0.595), and clocks on a 282 ps leaf slew at the typical
corner. Slew and capacitance are now repaired again after hold repair at
global route, with a 25% slew and 20% capacitance margin, and clock wires
over 400 um get buffers (57 wires, 91 buffers).

Extraction drops the router's patches. The route stage first extracted and
then wrote its database, and the ECO's detailed routing stopped on
non-orthogonal wires (DRT-1010). Route and ECO now write first.

Flow figures
------------

=========================  ==========  ==========  ==========  ===========
stage                      setup (ns)  TNS (ns)    hold (ns)   instances
=========================  ==========  ==========  ==========  ===========
synthesis                  n/a         n/a         n/a         32,791 logic
placement, ideal clocks    -0.061      -0.091      n/a         37,956
clock tree                 +0.013      0           +0.050      n/a
routing, extracted         +0.415      0           -0.252      n/a
timing ECO, extracted      +0.412      0           +0.040      43,179
c: placement               -0.061      -0.091      n/a         38,614
c: timing ECO, extracted   +0.313      0           +0.007      43,701
=========================  ==========  ==========  ==========  ===========

Global routing had no overflow (Metal2 37.0%, Metal3 37.1%, Metal4 9.1%,
Metal5 9.1%), and detailed routing ended with 0 violations. Routing took
1,266 s and the ECO 467 s. Hold at the fast corner read -0.252 ns (TNS
-2.45 ns) on the routed wires, and the ECO's 5 hold buffers closed it.

Whole sign-off runs
-------------------

======================  =================================  ==================================
check                   second-pass-a (c1d9afb)            second-pass-b (93be419)
======================  =================================  ==================================
verdict                 FAIL, 24 passed                    FAIL, 27 passed
equiv, rtl, gatesim     fail (line buffer SRAM clocks)     pass
electrical              38 slew pins at slow, 1 cap pin    2 slew pins at slow, worst 0.5985
                                                           against 0.5952 ns
clocks                  typical leaf slew 282 ps           port skew 0.521 ns (limit 0.5),
                                                           2 of 215 port registers
slack                   pass, setup +0.408, hold +0.048    pass, setup +0.412, hold +0.042
drc                     pass (NW.b1 gone)                  pass, 862 rules
lvs, routing, antenna   pass                               pass
ir                      pass                               0.185% VDD, 0.137% VSS
power (typical)         111.2 mW                           112.6 mW
======================  =================================  ==================================

Both runs passed lock, design, size, structure, bench, coverage, mutants,
crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions and goals. ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` had nothing to judge. Worst paths of run second-pass-b::

    func  slow  setup +0.412  u_vs_odd.u_macro/B_DOUT[29] -> u_filter.u_vrun.state_1[61]/D
    func  slow  hold  +0.132  u_line_buffers.write_pixels[11] -> u_lb2_even.u_macro/A_DIN[11]
    func  typ   setup +1.854  in_valid -> u_in_port.input_valid/D
    func  fast  hold  +0.042  u_line_buffers.win_pixels[149] -> win_pixels[209]/SCD
    shift slow  setup +7.227  u_cfg_cdc.report[2] -> u_apb_regs.status[2]/D
    shift fast  hold  +0.042  u_line_buffers.win_pixels[149] -> win_pixels[209]/SCD

The remaining slew misses are SRAM inputs driven by tie cells whose eight
pins spread over 235 by 447 um (``u_lb2_odd.u_macro/B_DIN[7]``, 0.43 ns at the
fast corner against 0.38), and one data net that feeds two SRAMs across
channel A. The flow now bounds each tie cell's pins to 40 um and repairs slew
with a 35% margin at global route. The port skew miss was 21 ps on two
``u_out_port.skid_data`` registers, which sat 0.52 ns before the mean arrival
of 2.827 ns at the slow corner.

Run second-pass-c
-----------------

With tie cells bounded to 40 um (1,806 tie cells instead of 1,148, placed
instances 38,614) and the 35% slew margin, both misses went. The whole run
then failed only because the two rows of ``signoff/pending`` had nothing left
under them::

    fail pending/*: nothing fails under the pending row diver_dbn:electrical: remove the row
    fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ...

The rows were removed, and ``signoff run --only electrical,clocks`` then
passed both checks on the same build. The worst SRAM input slew is now
0.544 ns at the slow corner (limit 0.595) and 0.273 ns at the fast corner
(limit 0.38). The port skew is 0.466 ns (limit 0.5), and the skew on ``clk``
fell to 0.94 ns at the slow corner. Margins are thin in two places, which the
next pass should widen: hold is +0.008 ns at the fast corner on
``u_vrun.state_write[1]`` to ``u_vs_even.u_macro/A_DIN[1]``, and port skew is
34 ps inside its limit. Worst paths of run second-pass-c::

    func  slow  setup +0.314  u_line_buffers.win_row[0] -> u_filter.u_vrun.end_following_0[0]/D
    func  slow  hold  +0.023  u_filter.u_vrun.state_write[1] -> u_vs_even.u_macro/A_DIN[1]
    func  typ   setup +1.658  in_data[8] -> u_in_port.input_word[8]/D
    func  fast  hold  +0.008  u_filter.u_vrun.state_write[1] -> u_vs_even.u_macro/A_DIN[1]
    shift slow  setup +7.211  u_cfg_cdc.report[2] -> u_apb_regs.status[2]/D
    shift fast  hold  +0.008  u_filter.u_vrun.state_write[1] -> u_vs_even.u_macro/A_DIN[1]

All other checks of run second-pass-c passed, DRC included (862 rules, in
1,586 s). Static IR drop was 0.156% on VDD and 0.119% on VSS, and power on the
``workload`` run 112.4 mW at the typical corner. The project's checks passed
on the same build: scan shift through all 8 chains, reset X, TopMetal2, the
floorplan and scan targets, and every check's broken input.


Project checks on second-pass-b: scan shift passed through all 8 chains
(1,227 shifts), no control output was unknown after reset, TopMetal2 was
empty, the floorplan and scan targets held on the placed design, and every
check rejected its broken input. The clock report gives 1.28 ns of skew on
``clk`` at the slow corner, against 0.76 ns in run second-pass-a, as the 91
buffers on long clock wires came in. Timing passes with it, but it is wider
than it needs to be.

Run second-pass-d
-----------------

With the two rows gone, the whole sign-off run was made again on the build of
second-pass-c (commit 5bc63f1)::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of second-pass-c (setup +0.314 ns, hold +0.008 ns,
112.4 mW) and stand in ``runs/signoff.csv``. The seam between strips
(``strip_seam``) is still open as a design point that sign-off does not
judge.
