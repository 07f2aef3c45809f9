Integration notes
=================

These notes are for the SmartNIC top. The outline and the pin order are fixed since RTL freeze, and the figures
below come from the sign-off run that each names. Sign-off S21 (run 19's routed layout with its flavor ECO, see the
README) passed; the layout that release 1.0 hands off may still come from a later run, whose figures then replace
these.

Clocks and budgets
------------------

The port budgets of the Sardonyx-ARE interface document (375 ps for ingress and credits, 420 ps for egress, 2.0 ns
for the register port, 30% of the period for scan) count from the mean clock arrival over the block's registers of
each clock, midway between early and late. The top must balance the neighbors' registers to that arrival. Sign-off
S21 (run 19's routed layout with its flavor ECO) measured these means from the clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (1.0625 GHz)
     - 600.5 ps
     - 460.7 ps
     - 381.7 ps
   * - ``mgmt_clk`` (250 MHz)
     - 110.7 ps
     - 80.5 ps
     - 64.2 ps

The block's port registers lie within 5% of the period of that mean at every corner (sign-off's port skew check,
47.06 ps for ``clk``). ``clk`` and ``mgmt_clk`` are asynchronous, and the block needs no relation between them.

Ports
-----

Every data input is timed as driven by a BUFx2 (R flavor) cell and the clock and reset pins by a BUFx4, and the
outputs drive 3 fF (credits and egress) or 10 fF (register port and scan outputs; 3 fF for the register port in
shift mode). Hold is checked against a minimum delay of zero outside the block on every port. The Liberty models
of the hand-off views give each port's setup, hold and output delay at each corner and mode.

Supplies and power
------------------

``VDD`` and ``VSS`` reach the block on M9 only, as the pin shapes of the block's grid (234 for ``VDD`` and 237 for
``VSS`` in sign-off S21), which the top's grid lands on directly. Signal pins sit on M5 and M7. Sign-off S21 counted
174.9 mW on the workload run at TT in functional mode, SRAMs included, with a static drop of 1.06% at worst from those
pins, against 3% allowed.

Scan
----

The block has 16 chains of mux-scan flops. Chains 0 to 14 run on ``clk``, 1,947 to 1,957 registers each in run 19, from
``scan_in[n]`` to ``scan_out[n]``, and chain 15 runs on ``mgmt_clk`` with 125 registers. ``scan_en`` selects shift for
all chains and is held low in functional operation. The reset synchronizers' flops have asynchronous resets and no
scan twin, so they are not on any chain. Shift is timed at 10 ns on both clocks (the ``shift`` mode), with ``scan_en``
free, so that its paths to every scan mux and clock gate are timed for setup and hold with the scan inputs' budget,
and the ``func`` mode holds it at 0. Each chain's
first and last register take their clock within a few ps of the mean arrival, so the scan ports keep the same budgets
as the data ports.

Resets
------

``rst_n`` and ``mgmt_rst_n`` may be asserted at any time, each alone or together, for at least 16 ``clk`` cycles and
4 ``mgmt_clk`` cycles, with both clocks running. The receive packet processor must treat an assertion of ``rst_n`` as
the loss of every credit and abandon its open chunks and lists. Each reset reaches only its reset synchronizers inside
the block, which release it on their own clock. The block bounds the path from each reset pin to one period of that
clock (941.18 ps for ``rst_n``, 4 ns for ``mgmt_rst_n``) and has no hold check on it.

Neighbors
---------

The receive packet processor abuts the north edge and drives the ``rx_`` ports from registers, with the credit
rules of the interface document. The transmit packet builder abuts the south edge. The register port's requester is
across the die on ``mgmt_clk``. The die is 593.622 x 149.310 um (88,633.7 um2), and the pin order page gives every
pin's edge, layer and position for both neighbors.

Hand-off views
--------------

``make views`` writes the views of the final layout into the flow's ``views`` folder: the GDS, the Verilog netlist,
a LEF abstract (signal pins on M5 and M7, supplies on M9, every routing layer blocked over the block), one SPEF for
the three corners (the kit has one set of extraction rules), the SDC of ``func`` and ``shift`` as sign-off reads them,
and a Liberty timing model for each mode and corner, each written in a session with that corner alone and from an
SDC without driving cells. ``make views-check`` reads each view back with the tool that consumes it (OpenSTA for the
netlist, SPEF, SDC and models, OpenROAD for the LEF, KLayout for the GDS). The views of S21's database (run 19) were built
by ``make views-check`` in ``make signoff`` and read back so (VIEWS CHECK PASS).

Late change
-----------

The ECO revision (the specification, Late change) clamps the combine's sums to the signed 32-bit limits and adds the
sticky overflow flag, ``ERRORS`` bit 3, with the outline, the pins, the pin order and the SRAM macros where they
are. It is not yet signed off on run 19's database. ``make late-eco`` made it on S17's database (run 12) of the earlier RTL: it removed 768 cells that fed only the changed logic cones
and 12,933 fill cells around the new cells, added 2,083 cells (27 scan flops among them, stitched into the nearest
``clk`` chains: chain 3 has 1,951 registers, the others 1,931 to 1,940), left every other start cell in its place and
size, routed the 3,012 changed nets in three windows of the database (moving 136 kept nets beside them), and then
swapped one cell's flavor to meet setup. Sign-off's frozen check found the pins, the pin order and the outline
unchanged. In its sign-off (E2) the mean ``clk`` arrival had moved by under 0.5 ps (600.1, 458.8 and 379.3 ps at SS, TT and FF; ``mgmt_clk``
unchanged), it drew 175.0 mW with a static drop of 1.15%, and its port budgets, pins, supplies, scan ports and resets
are those above; its own figures are in the
README and the run table (rows ``sardonyx_are_eco``). Its hand-off views come from ``make eco-views`` into the ECO
work folder's ``views`` folder, built and read back like the closed block's (18 of 18 items).
