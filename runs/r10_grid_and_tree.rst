Run 10: a grid for the leaf channels, smaller tree buffers and a gap in each SRAM stack
======================================================================================

Run 10 is the whole flow from a clean build folder on the frozen RTL and outline with three changes that sign-off
S8 and S9 of run 8 called for. Its figures are the flow logs' own lines and ``make clock-report``. Stages ran on six
threads, beside other work.

Causes and changes
------------------

Static IR drop. S9 measured 8.35% (VDD) and 7.09% (VSS) at BUFx24 clock buffers in the east leaf channels. With
OpenROAD's ``analyze_power_grid`` fed from the M9 pins, and sign-off's own power per instance, the drop of run 8's
final database came out at sign-off's figures to 0.003 mV for every instance, which made a breakdown possible by
taking the resistance out of one layer group at a time:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD worst
     - VSS worst
   * - M1 and M2 rails between the buffer and its stack
     - 48.4 mV (83%)
     - 41.6 mV (84%)
   * - Stacks from M2 to M7
     - 8.1 mV
     - 7.2 mV
   * - M7 straps
     - 1.5 mV
     - 0.8 mV
   * - M8
     - 0.5 mV
     - 0.0 mV

The rails stop at the macro keep-outs. Where the last M7 strap of a net fell inside a keep-out, a channel's rail
ran up to 14 um past its last stack (VDD at the strap at 463.6 um, which misses the p4 and p5 channel), and 408
BUFx24 sat on a VDD rail end fed from one side only. The grid now has a VDD and VSS strap pair just inside each
rail end, M7 straps at 11.34 um (one and a half times the M9 pitch) instead of 15.12 um, and rail stacks one cut
wide, which blocks fewer M3 and M5 tracks than the old two cuts. On run 8's placement at 200 mW this gave 1.70%
and 1.85%; the old grid gave 9.26% and 7.85% there.

Clock tree. Given no buffer list, the tree builder took BUFx24_ASAP7_75t_L for every clock buffer. Rebuilt from run
8's placement, BUFx8 leaves under BUFx12f (``CTS_ARGS``, ``flow/config_post.mk``) drew 17.1 mW in the clock
group against 25.5 mW, halved the largest clock buffer's current, and cut latency from 626 to 911 ps to 566 to
768 ps, with positive hold after the repair on that placement. The same variant with dummy loads cost 2.7 mW and
gained nothing measured.

SRAM stacks. The router's 8 M4 spacing markers sat at the joint of each leaf's stacked SRAMs, where the upper
SRAM's ``rd_out[0]`` lies 48 nm above the lower one's obstruction. The two now stand 0.96 um apart (20 M4
tracks). ``make check-floorplan`` passes on the new placement.

Slew at global routing. Run 8's repair met 320 ps on global routing's estimate, yet 236 pins reached up to 405 ps
(1.27 times) on the routed wires at SS. Repair at global routing now aims 25% under the slew and capacitance
limits (``flow/grt_pre.tcl``).

Placement
---------

The same flow as run 8 on the new floorplan: 1 hour 46 minutes. The flow's own repair ended at +0.04 ps; the
placement report (slow corner, ``func``, ideal clocks) reads:

.. code-block:: text

    cells 108409, cell area 19625 um2, macros 28010 um2, taps 233 um2
    utilization 54.5% of the 87833 um2 core
    SLVT 8059 of 108409 cells, 7.4%
    worst slack max -13.48
    tns max -155.17

Clock tree
----------

The tree took 35 minutes. After the repair at both corners setup stood at -0.03 ps and the worst hold at -33.85
ps, with 4,580 clock buffers and 10,216 hold buffers. Slow corner, ``func``, placement parasitics
(``make clock-report``):

.. code-block:: text

    clk clock_gate                        172 sinks  min   460.2  mean   547.0  max   608.6  spread  148.3 ps
    clk gated_register                  19528 sinks  min   608.1  mean   650.8  max   700.0  spread   91.9 ps
    clk register                         9223 sinks  min   632.0  mean   668.1  max   719.1  spread   87.1 ps
    clk sram                               18 sinks  min   607.7  mean   633.9  max   666.0  spread   58.3 ps
    clk port registers, all               577 sinks  min   622.8  mean   648.6  max   677.2  spread   54.4 ps
    Mean register arrival for the port budgets: clk 656.3 ps, mgmt_clk 119.4 ps
    Port registers against that mean: -33.5 to +20.9 ps

Latency is 565 to 768 ps (run 8: 626 to 911 ps) and the skew 203 ps (run 8: 284 ps).

Static IR drop on the tree's database, estimated with ``analyze_power_grid`` from the M9 pins, OpenSTA's default
activity scaled to 200 mW with each SRAM at 6 mW as sign-off counts them, and the cells added after the grid step
joined to the supplies in memory:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD worst
     - VSS worst
   * - Run 10, after the tree
     - 7.31 mV (1.04%) at ``clkbuf_4_1__f_clock_tap_net_3_regs``, above stack p4
     - 8.63 mV (1.23%) at ``delaybuf_114_clk``, above stack p1
   * - Run 8, final, same method
     - 57.09 mV (8.16%)
     - 50.12 mV (7.16%)

With the SRAMs at 3 mW and the rest of the power in the logic, run 10 reads 1.47% and 1.70%. The tree's database
has no signal wires and none of global routing's repair buffers, and the power is an estimate, so sign-off's figure
on the routed layout is still to come.

Global routing
--------------

Global routing with its repairs took 85 minutes (run 8: 114). The repair of slew and capacitance, aiming 25% under
the limits, inserted 739 buffers in 383 nets (run 8: 296 in 167 nets). Setup repair took the 1,484 failing endpoints
to +0.033 ps, and hold repair inserted 1,314 buffers for a worst hold of +15.0 ps against the margin of 15 ps
(run 8: 2,092 endpoints under the margin, 872 buffers). No overflow, with 125,674 cells:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              741041        304312           41.07%             0 /  0 /  0
    M3             1420181        542781           38.22%             0 /  0 /  0
    M4             1302272        542510           41.66%             0 /  0 /  0
    M5             1929135        392813           20.36%             0 /  0 /  0
    M6             1838226        504846           27.46%             0 /  0 /  0
    M7             1716388         92743            5.40%             0 /  0 /  0
    Total          8947243       2380005           26.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1638569 um

The denser M7 straps and rail-end pairs cost no overflow: M7's resource fell from 1,780,404 to 1,716,388 (3.6%)
and its use rose from 4.92% to 5.40%, while M2 to M4 carry a little less than in run 8 (42.24%, 40.59% and 43.42%). The congestion
picture in ``doc/images/congestion.png`` is run 10's.

Detailed routing trial
----------------------

``make route ROUTE_END_ITERATION=1`` on twelve threads let the router run its passes 0 and 1 and stop, to see what
the denser grid costs before a full route. Pin access took 5 minutes, pass 0 39 minutes and pass 1 49 minutes, with a
peak of 47.8 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 44618.
    [INFO DRT-0199]   Number of violations = 4495.

Run 8 had 42,574 and 4,650 after the same passes (59 minutes for pass 1). The trial's stamp names its early stop, so
``make route`` routes again to the end.

What is open
------------

Detailed routing to the end, the ECO, the GDS and a whole sign-off run of run 10. The drop, the hold at the scan inputs, the port
skew and the slews are known only from the flow's own view or the estimates above until sign-off measures them.
