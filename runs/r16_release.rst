Run 16: ``make signoff`` on the threshold copy and the clock gate enable guard
=============================================================================

Run 16 is ``make signoff`` in a fresh clone with an empty build folder. Synthesis and placement ran on the stages of
commit 889e27b (the RTL and constraints of commits 7f0a0f9, 26bfdc2 and a65d652); the run was then resumed from its
placement stamp with the tree and later stages of commit ff70412, which keeps hold repair off the fan-in of clock
gate enables with little setup slack (``flow/gate_enable_guard.tcl``). It was in global routing when the session
ended, and the machine that ran it was then replaced, so it left no database, log or sign-off. Its figures are the
logs' lines as read during the run.

.. code-block:: text

    stage                      result
    synthesis                  111,853 cells
    placement, 3_4 repair      2,772 s, ending at setup -70.08 ps (run 15: -1.36 ps)
    placement, report          -91.13 ps over 886 endpoints, both corners, ideal clocks
    tree, setup session        -61.28 ps, TNS -341.0 ps, 20 endpoints; port registers -16.0 to +20.1 ps
                               of the mean late arrival (697.2 ps; run 15: -11.8 to +57.2 ps)
    tree, hold session         18 of 173 clock gate enables guarded (worst enable +17.79 ps), 4,709 hold
                               endpoints repaired, hold -12.27 ps after it, setup unchanged at -61.28 ps

The worst paths at placement and at the tree all end in the run writer, at the fill counters, first rows and
handover counts of channels 1 to 3 (worst ``u_run_writer.channel[3].fill_entries[0][8]`` at the tree). They start at
the band registers that carry each beat's side, count, last and end-of-list bits above the channels. The four
channels' copies took the same inputs, and synthesis merged them in spite of their keep attribute, so the loads of
the survivors were dealt among the channels without regard to place: in runs 15 and 16 the register named
``channel[0].band_side`` sat at x = 473 to 489 um, while channel 0's fill counters sit at x = 76 to 83 um, and it
drove the counters of channels 1 and 2 across the die through about 400 ps of wire buffers. Run 15 had the same
merge and got away with it at placement (-1.36 ps); run 16's netlist dealt the loads worse.

Commit 55d51f8 holds each channel's control fields at zero unless the beat is for that channel, so that no two
copies take the same inputs (design review F12). Every use of the fields is qualified by the channel's
``band_valid``. The ingress unit bench (``tb/unit/ingress_path_tb.sv``, rx_ingress and run_writer with the leaf
SRAMs) and the bench, coverage and mutant checks pass on that commit (run table, B5). Runs 17 and 18 carry the change.

The clock gate enable guard did what the trial on run 15's databases showed: at the tree's hold session the worst
guarded enable read +17.79 ps of setup, and no gate enable was among the worst setup endpoints there.

Not done
--------

Run 16 gave no global routing result, routed database, GDS, flavor ECO, sign-off, late change or ECO sign-off.
