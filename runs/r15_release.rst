Run 15: ``make signoff`` on the 32-entry decision queue
=======================================================

Run 15 is ``make signoff`` in a fresh clone with an empty build folder, started at 20:06 on commit 7f0a0f9 (the
32-entry decision queue and the shift mode that leaves ``scan_en`` free); the clone later took commit fc203df,
which changed only the testbench and documents, so its stages are those of 7f0a0f9. It was stopped in detailed
routing at 02:09, at 30% of its first pass, so that the session's work could land, and it gave no routed database
and no sign-off. Figures are the logs' own lines.

.. code-block:: text

    stage                          ended      time        peak memory   setup (ps, SS)
    synthesis                      20:11      4.9 min     0.7 GB        112,711 cells (S17: 109,097)
    global placement               20:30     13.9 min     2.1 GB        beside a CI run
    placement (3_4 repair 56.6 min) 21:36    66 min       1.6 GB        -1.36
    tree, setup session            22:02     25.8 min     2.8 GB        -54.47 (run 13: +20.08)
    tree, hold session             22:11      9 min                     5,086 hold buffers, hold +14.67
    global routing                 23:31     79.3 min     5.0 GB        -34.74; no overflow (25.85%)
    global routing, hold session   23:42     11 min                     setup -39.67, hold -3.80

Setup at global routing missed on 45 endpoints. Thirty are bit 10 of the decision queue's slots (the dense
flag), down to -34.7 ps. Each starts at the core's threshold register, beside the register logic, crosses the die
in three wire buffers (about 130 ps of wire) and ends at slots clocked 150 ps earlier (768.7 against 617.2 ps):

.. code-block:: text

    u_core_registers.threshold[0]$_SDFFE_PN0P_/CLK     768.7
    wire14616/Y, wire8844/Y                             881.2, 942.4
    compare and push mux                                1559.8 arrival
    u_formatter.u_decision_queue.slot[29][10]/CLK      617.2 + 941.2
    slack                                               -34.7

Commit a65d652 starts that path at a copy of the threshold beside the window writer (design review F11). The
worst endpoint, the egress pin gate's enable (-39.67 ps from ``tx_ready``), carries three hold buffers (about 106
ps) on a segment that it shares with other egress registers. Traced after the run on its databases: the gate is
clocked 271 ps before the register that the port budget counts from (466 against 737 ps), and the hold repairs,
which weigh a buffer against the setup slack of register paths and not of clock gating checks, put delay on the
NOR2 and AO21 that the enable shares with the egress port registers, whose hold they mended: at the tree an HB4
(120 ps, enable -25.0 ps), at global routing the three BUFx2 after setup repair had taken the HB4 out. With the
three buffers taken out and hold repaired again with the enables' fan-in kept from hold buffers
(``r15_gate_enable_trial.tcl``, commit 0b7149d), the enable read +31.93 ps, ``tx_count[1]`` +26.78 ps of hold
and the worst hold +13.22 ps over 0 endpoints (was -3.80 ps); worst setup stayed at -34.74 ps, on the dense flag.
The window reader's row gates (-19.06 and -15.58 ps) carry no hold buffer: their enables end 25 cells from the
reader's queue count, against gates clocked 262 ps before it. The tree also left the
port registers from -11.8 to +57.2 ps of the mean late arrival (723.9 ps), above the 44 ps that the flavor ECO
aims at, and detailed routing left 35,098 violations at 30% of its first pass.

Paths from ``scan_en`` in shift mode
------------------------------------

``runs/r15_scan_en_probe.tcl`` read run 15's tree database (placement parasitics) with the SDC of commit 7f0a0f9
and with the SDC before it. Before, the shift mode held ``scan_en`` at 1 and OpenSTA reported "No paths found"
from it for setup and for hold at SS and FF. With ``scan_en`` free the worst hold paths to the scan muxes read
+278.5 ps at SS and +147.6 ps at FF, and setup is timed at 10 ns. The probe also showed that ``scan_en``'s loads
on ``mgmt_clk`` (chain 15 and the register port's gates) were timed only under the crossing's maximum delay, with
no hold check. Commit 26bfdc2 gives ``scan_en`` a second budget against ``mgmt_clk``, after which hold there read
+543.8 ps at SS and +351.8 ps at FF. No sign-off has read a layout with these constraints yet.

Not done
--------

No routed database, GDS, flavor ECO, sign-off, late change or ECO sign-off came from run 15, and neither commit
26bfdc2's constraints nor commit a65d652's threshold copy has been through a layout.
