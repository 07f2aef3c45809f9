Integration notes
=================

These notes are for the SmartNIC top. They hold for release 1.0 at RTL freeze. The outline and the pin order are
fixed, and the timing model will follow with the first signed-off layout.

Clocks and budgets
------------------

The port budgets of the Sardonyx-ARE interface document (375 ps for ingress and credits, 420 ps for egress, 2.0 ns
for the register port, 30% of the period for scan) count from the mean clock arrival over the block's registers of
each clock, midway between early and late. The top must balance the neighbors' registers to that arrival. On the
first clock tree (run 4, the run 3 placement, slow corner, placement parasitics) that mean was 723 ps from the pin for
``clk`` and 143 ps for ``mgmt_clk``, and the port registers' late arrivals lay between 750 and 810 ps. The figures for
the top come with the timing model. ``clk`` and ``mgmt_clk`` are asynchronous, and the block needs no relation between them.

Resets
------

``rst_n`` and ``mgmt_rst_n`` may be asserted at any time, each alone or together, for at least 16 ``clk`` cycles and
4 ``mgmt_clk`` cycles, with both clocks running. The receive packet processor must treat an assertion of ``rst_n`` as
the loss of every credit and abandon its open chunks and lists.

Neighbors
---------

The receive packet processor abuts the north edge and drives the ``rx_`` ports from registers, with the credit
rules of the interface document. The transmit packet builder abuts the south edge. The register port's requester is
across the die on ``mgmt_clk``. Pins sit on M5 and M7 only, on the long edges. The die is 593.622 x 149.310 um (88,633.7 um2), and the pin order
page gives every pin's edge, layer and position for both neighbors.
